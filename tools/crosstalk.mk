# The layout tool's sessions of the crosstalk check (crosstalk.mk): each reads a level's layout, the parasitics that
# the sign-off run wrote and a mode's constraints, and writes two timing readings that differ only in the crosstalk
# term, and the drivers, edges and receivers of every net.
.PHONY: crosstalk-sessions

xt_sides = $(if $(filter SS,$(1)),max min,min)

# $(1): folder, $(2): corner, $(3): mode
xt_slice_session = mkdir -p $(1) && XT_OUT=$(1) XT_LEVEL=slice NUM_CORES=$(OWN_THREADS) XT_NETS=1 \
	XT_LIBS="$(call kit_corner_libs,$(2))" XT_LEFS="$(XT_CELL_LEFS) $(XT_KIT_LEF)/fakeram7_64x256.lef" \
	XT_DEF=$(SLICE_BUILD)/final.def XT_SPEF=$(XT_SLICE_SIGNOFF)/parasitics/$(2).spef \
	XT_SDC=constraints/dtu_slice/$(3).sdc XT_SIDES="$(call xt_sides,$(2))" \
	timeout $(XT_TIMEOUT) $(call own_session,tools/crosstalk.tcl,$(1)/session)
xt_top_session = mkdir -p $(1) && XT_OUT=$(1) XT_LEVEL=top NUM_CORES=$(OWN_THREADS) XT_NETS=1 \
	XT_LIBS="$(call kit_corner_libs,$(2)) $(XT_SLICE_VIEWS)/dtu_slice_$(2).lib" \
	XT_LEFS="$(XT_CELL_LEFS) $(XT_SLICE_VIEWS)/dtu_slice.lef" XT_DEF=$(XT_TOP_BUILD)/final.def \
	XT_SPEF=$(XT_TOP_SIGNOFF)/parasitics/$(2).spef XT_SDC=$(XT_TOP_CONSTRAINTS)/$(3).sdc \
	XT_SIDES="$(call xt_sides,$(2))" timeout $(XT_TIMEOUT) $(call own_session,tools/crosstalk.tcl,$(1)/session)
xt_flat_session = mkdir -p $(1) && XT_OUT=$(1) XT_LEVEL=flat NUM_CORES=$(OWN_THREADS) XT_NETS=0 \
	XT_LIBS="$(call kit_corner_libs,$(2))" XT_NETLISTS="$(SLICE_BUILD)/final.v $(XT_TOP_BUILD)/final.v" \
	XT_TOP=sirente_dtu XT_SLICE_NAME=dtu_slice XT_SPEF=$(XT_TOP_SIGNOFF)/parasitics/$(2).spef \
	XT_SLICE_SPEF=$(XT_SLICE_SIGNOFF)/parasitics/$(2).spef XT_SDC=$(XT_TOP_CONSTRAINTS)/$(3).sdc \
	XT_SIDES="$(call xt_sides,$(2))" timeout $(XT_TIMEOUT) $(call own_session,tools/crosstalk.tcl,$(1)/session)
xt_session_step = $(if $(filter $(1),$(XT_LEVELS)),{ $(call xt_$(2)_session,$(XT_DIR)/$(1)/$(4)_$(3),$(3),$(4)) || \
	{ echo "crosstalk session $(1) $(4) $(3) failed"; exit 1; }; };)
xt_sessions = $(call xt_session_step,dtu_slice,slice,$(1),$(2)) $(call xt_session_step,sirente_dtu,top,$(1),$(2)) \
	$(call xt_session_step,flat,flat,$(1),$(2))

crosstalk-sessions:
	@rm -rf $(XT_DIR) && mkdir -p $(XT_DIR)
	@$(call xt_each,xt_sessions) echo "crosstalk sessions: done"

# the built victims' sessions, the slow corner with both sides and the fast one with hold
# $(1): folder
xt_victim_sessions = for corner in SS FF; do \
	mkdir -p $(1)/func_$$corner && XT_OUT=$(1)/func_$$corner XT_LEVEL=slice NUM_CORES=$(OWN_THREADS) XT_NETS=1 \
	XT_LIBS="$$(echo $(call victim_libs,SS) | sed "s/_SS_/_$${corner}_/g")" \
	XT_LEFS="$(XT_KIT_LEF)/asap7_tech_1x_201209.lef $(XT_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef" \
	XT_DEF=$(VICTIM_DIR)/victim.def XT_SPEF=$(VICTIM_DIR)/parasitics/$$corner.spef XT_SDC=$(VICTIM_CASE)/func.sdc \
	XT_SIDES="$$([ $$corner = SS ] && echo max min || echo min)" \
	timeout $(XT_TIMEOUT) $(call own_session,tools/crosstalk.tcl,$(1)/func_$$corner/session) || exit 1; \
	done
