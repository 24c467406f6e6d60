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

# CI's design check of the ECO reads the patched copy, so the copy is made first
design-sirente_dtu_eco: eco-sources

# The ECO starts from the routed top of release 1.0 as the unchanged flow rebuilds it, and leaves the slice as it
# is. Both are compared with the files of the release run's build of tag v1.0, by digests recorded then.
ECO_CHECKS = build/eco
.PHONY: release-1-0-views release-1-0-views-bad
release-1-0-views: export ALLOW_ROUTE_CONGESTION = 1
release-1-0-views: export DETAIL_ROUTE_TIME_LIMIT = 2400
release-1-0-views: route-top views-slice-routed
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/release_digest.py --reference runs/release_1_0_digests.txt --root build \
		--report $(ECO_CHECKS)/release_1_0_views.txt

release-1-0-views-bad:
	@mkdir -p $(ECO_CHECKS)
	! python3 scripts/release_digest.py --reference tests/cases/release_digest_bad/digests.txt \
		--root tests/cases/release_digest_bad --report $(ECO_CHECKS)/release_1_0_views_bad.txt > /dev/null
	cat $(ECO_CHECKS)/release_1_0_views_bad.txt
	grep -q '^FAIL cut.gds: .*no end of library' $(ECO_CHECKS)/release_1_0_views_bad.txt
	grep -q '^FAIL digests.txt: differs from release 1.0' $(ECO_CHECKS)/release_1_0_views_bad.txt
	grep -q '^FAIL missing.lib: ' $(ECO_CHECKS)/release_1_0_views_bad.txt

CI_EXTRA_STEPS += release-1-0-views-bad

# the steps that build the ECO's top, ahead of the project's own checks on it
ECO_TOP_STEPS = eco-sources eco-top
