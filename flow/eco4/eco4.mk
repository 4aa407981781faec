# Release 1.3 (tpg_eco4): the link window check, the gated buffer read and
# the core copy of each link reset asserted at a core_clk edge, by
# functional ECO on the final database of tpg_eco3. Included from the
# Makefile. It reads build/tpg_eco3 and writes only under its own build
# folder.

ECO4_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco4
ECO4_STAMPS = $(ECO4_BUILD)/stamps
ECO4_SRC = $(ECO4_BUILD)/src
ECO4_RTL_PATCHES = $(ECO3_RTL_PATCHES) eco/rtl_1_3.patch
ECO4_PATCHES = $(ECO3_PATCHES) eco/rtl_1_3.patch eco/bench_1_3.patch

.PHONY: eco4 eco4-src eco4-synth

$(eval $(call patched_release,$(ECO4_BUILD),$(ECO4_PATCHES),$(ECO4_RTL_PATCHES)))
eco4-src: $(ECO4_SRC)/patched
eco4-synth: $(ECO4_BUILD)/synth.v

# The update's files, as tpg_eco made them
ECO4_KIT = $(ECO4_BUILD)/banned_cells.txt $(ECO4_BUILD)/rc/setRC.tcl $(ECO4_BUILD)/rcx/IHP_rcx_patterns.rules
$(ECO4_KIT): $(ECO4_BUILD)/%: $(ECO_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# Cones of the changed registers from the resynthesized netlist, each
# stopping where release 1.2's final netlist already has the function. The
# registers sit on several clock and reset nets, so each group names a
# reference register of its own unit and domain that the patch leaves alone.
ECO4_GROUPS = $(foreach link,0 1 2 3, \
    u_elastic_buffer_$(link)\.(read_word\[\d+\]|read_loaded|crossing_position_ok|aligned|wait_count\[\d+\])=u_elastic_buffer_$(link).pending \
    u_elastic_buffer_$(link)\.link_error=u_elastic_buffer_$(link).ever_aligned \
    u_link_core_reset_$(link)\.stage[12]=u_elastic_buffer_$(link).ever_aligned)
comma = ,
space = $(eval) $(eval)
ECO4_REFERENCES = $(subst $(space),$(comma),$(strip $(ECO4_GROUPS)))
$(ECO4_BUILD)/objects/patch_cones.tcl: $(ECO4_BUILD)/synth.v $(ECO3_BUILD)/final.v flow/eco2/patch_cones.py flow/eco4/patch_registers.txt
	@mkdir -p $(@D)
	yosys -q -p "$(ECO2_READ_LIBERTY) read_verilog $(ECO4_BUILD)/synth.v; write_json $(ECO4_BUILD)/objects/synth.json"
	yosys -q -p "$(ECO2_READ_LIBERTY) read_verilog $(ECO3_BUILD)/final.v; write_json $(ECO4_BUILD)/objects/start.json"
	$(PYTHON) flow/eco2/patch_cones.py $(ECO4_BUILD)/objects/synth.json flow/eco4/patch_registers.txt \
	    '$(ECO4_REFERENCES)' $@ $(ECO4_BUILD)/objects/start.json $(firstword $(ECO2_LIBERTY))

# Stage, previous stamps, script, other inputs
ECO4_ENV = TPG_BUILD=$(ECO3_BUILD) TPG_ECO_BUILD=$(ECO4_BUILD) TPG_GUIDE_DB=$(ECO2_BUILD)/final.odb
define eco4_step
$(ECO4_STAMPS)/$(1).sum: $(2) flow/eco4/$(3) flow/eco2/procs.tcl flow/eco/load.tcl $(4) FORCE
	$$(eco2_stamp)
endef

$(eval $(call eco4_step,eco4_1_patch,$(ECO4_STAMPS)/synth.sum $(ECO3_STAMPS)/eco3_final.sum,eco4_1_patch.tcl,flow/eco2/patch_cones.py flow/eco4/patch_registers.txt flow/eco4/link_trees.tcl))
$(ECO4_BUILD)/eco4_1_patch.odb: $(ECO4_STAMPS)/eco4_1_patch.sum $(ECO3_BUILD)/final.odb $(ECO2_BUILD)/final.odb $(ECO4_BUILD)/objects/patch_cones.tcl $(ECO4_KIT)
	@mkdir -p $(ECO4_BUILD)/logs
	$(ECO4_ENV) $(OPENROAD) -log $(ECO4_BUILD)/logs/eco4_1_patch.log flow/eco4/eco4_1_patch.tcl

$(eval $(call eco4_step,eco4_2_route,$(ECO4_STAMPS)/eco4_1_patch.sum,eco4_2_route.tcl,flow/eco/route_rounds.tcl flow/eco2/eco2_antenna.tcl flow/eco/eco_post_repair.tcl flow/eco/extract.tcl flow/tree.tcl flow/scan_hold.sdc constraints/func.sdc))
$(ECO4_BUILD)/eco_4_route.odb: $(ECO4_STAMPS)/eco4_2_route.sum $(ECO4_BUILD)/eco4_1_patch.odb
	$(ECO4_ENV) $(OPENROAD) -log $(ECO4_BUILD)/logs/eco4_2_route.log flow/eco4/eco4_2_route.tcl

# The final stage of tpg_eco serves as it is
$(ECO4_STAMPS)/eco4_final.sum: $(ECO4_STAMPS)/eco4_2_route.sum flow/eco/eco_5_final.tcl FORCE
	$(eco2_stamp)
$(ECO4_BUILD)/final.odb: $(ECO4_STAMPS)/eco4_final.sum $(ECO4_BUILD)/eco_4_route.odb
	$(ECO4_ENV) $(OPENROAD) -log $(ECO4_BUILD)/logs/eco4_3_final.log flow/eco/eco_5_final.tcl

$(ECO4_BUILD)/final.def $(ECO4_BUILD)/final.v: $(ECO4_BUILD)/final.odb

$(eval $(call stream_gds,$(ECO4_BUILD),eco4_gds,$(ECO4_BUILD)/final.odb))

eco4: $(ECO4_BUILD)/final.gds $(ECO4_BUILD)/final.v $(ECO4_SRC)/patched

# Timing of the final database by mode, on its own parasitics
$(ECO4_BUILD)/objects/final_typ.spef: $(ECO4_BUILD)/final.odb
	$(ECO4_ENV) EXTRACT_DB=$(ECO4_BUILD)/final.odb EXTRACT_NAME=final \
	    $(OPENROAD) -log $(ECO4_BUILD)/logs/eco4_extract_final.log flow/eco/extract.tcl

.PHONY: eco4-timing
eco4-timing: $(ECO4_BUILD)/objects/final_typ.spef
	for mode in func shift; do \
	    $(ECO4_ENV) ECO_MODE=$$mode $(OPENROAD) -log $(ECO4_BUILD)/logs/eco4_report_$$mode.log flow/eco/eco_report.tcl || exit 1; \
	done
	cat $(ECO4_BUILD)/reports/final_func_slack.txt $(ECO4_BUILD)/reports/final_shift_slack.txt

# Own checks of release 1.3, those of release 1.1 that still apply. Each
# runs whatever the others gave, and check-eco4 fails if any did.
ECO4_CHECK_DB ?= $(ECO4_BUILD)/final.odb
ECO4_CHECKS = check-eco4-banned check-eco4-synth-banned check-eco4-macros check-eco4-changes check-eco4-scan \
    check-eco4-floorplan check-eco4-hold check-eco4-tm2 check-eco4-fourstate check-link-gap-tpg_eco4
.PHONY: check-eco4 $(ECO4_CHECKS)

check-eco4-banned: $(ECO4_BUILD)/banned_cells.txt
	$(PYTHON) scripts/check_eco_banned.py $(ECO4_BUILD)/final.v $(ECO4_BUILD)/banned_cells.txt

check-eco4-synth-banned: $(ECO4_BUILD)/banned_cells.txt
	$(PYTHON) scripts/check_eco_banned.py $(ECO4_BUILD)/synth.v $(ECO4_BUILD)/banned_cells.txt

check-eco4-macros:
	TPG_FROZEN_DB=$(ECO3_BUILD)/final.odb TPG_CHECK_DB=$(ECO4_CHECK_DB) $(OPENROAD) scripts/check_eco_macros.tcl

# At most 1% of release 1.2's standard cells change
check-eco4-changes: $(ECO4_BUILD)/banned_cells.txt
	TPG_FROZEN_DB=$(ECO3_BUILD)/final.odb TPG_CHECK_DB=$(ECO4_CHECK_DB) TPG_BANNED=$(ECO4_BUILD)/banned_cells.txt \
	    TPG_CHANGE_LIMIT_PCT=1.0 $(OPENROAD) scripts/check_eco_changes.tcl

check-eco4-scan:
	tests/scan/run.sh $(ECO4_CHECK_DB) build/scan_eco4

check-eco4-floorplan:
	TPG_CHECK_DB=$(ECO4_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-eco4-hold:
	TPG_CHECK_DB=$(ECO4_CHECK_DB) $(OPENROAD) scripts/check_hold_share.tcl

check-eco4-tm2:
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(ECO4_BUILD)/final.gds

check-eco4-fourstate:
	tests/fourstate/run.sh $(ECO4_BUILD)/synth.v build/fourstate_eco4

# A check that fails counts as a listed miss only where signoff/pending has
# a row under its name without "check-"
check-eco4: $(ECO4_BUILD)/final.gds $(ECO4_BUILD)/synth.v
	@failed=""; \
	for check in $(ECO4_CHECKS); do \
	    $(MAKE) --no-print-directory $$check && continue; \
	    if grep -q "^$${check#check-} " signoff/pending; then echo "$$check: a listed miss, see signoff/pending"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "all release 1.3 checks passed"

# Picture of release 1.3 with the patch marked
ECO4_MARKED = $(ECO4_BUILD)/reports/marked_eco4.txt
.PHONY: image-eco4
image-eco4: $(ECO4_BUILD)/final.odb $(ECO4_BUILD)/final.gds
	@mkdir -p $(dir $(ECO4_MARKED))
	TPG_MARK_DB=$(ECO4_BUILD)/final.odb TPG_MARK_BOXES=$(ECO4_MARKED) \
	    TPG_MARK_CLASSES='{patch eco4_* *read_loaded* *crossing_position_ok*}' $(OPENROAD) scripts/marked_image.tcl
	$(PYTHON) scripts/marked_image.py --gds $(ECO4_BUILD)/final.gds --boxes $(ECO4_MARKED) --output runs/layout_eco4.png \
	    --size patch=12
