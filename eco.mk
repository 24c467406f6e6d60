# Release 1.1 is a functional ECO on the routed top of release 1.0. The released RTL and bench stay as they are; the
# change is a set of patches in eco/ that make applies to a copy of the sources.
ECO_SOURCES = build/eco_src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
