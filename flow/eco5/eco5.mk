# Release 1.4 (tpg_eco5): the buffer entries kept through a link reset and
# the one-hot write select, by functional ECO on the final database of
# tpg_eco4. Included from the Makefile. It reads build/tpg_eco4 and writes
# only under its own build folder.

ECO5_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/tpg_eco5
ECO5_STAMPS = $(ECO5_BUILD)/stamps
ECO5_SRC = $(ECO5_BUILD)/src
ECO5_RTL_PATCHES = $(ECO4_RTL_PATCHES) eco/rtl_1_4.patch
ECO5_PATCHES = $(ECO4_PATCHES) eco/rtl_1_4.patch eco/bench_1_4.patch

.PHONY: eco5 eco5-src eco5-synth

$(eval $(call patched_release,$(ECO5_BUILD),$(ECO5_PATCHES),$(ECO5_RTL_PATCHES)))
eco5-src: $(ECO5_SRC)/patched
eco5-synth: $(ECO5_BUILD)/synth.v

# The update's files, as tpg_eco made them
ECO5_KIT = $(ECO5_BUILD)/banned_cells.txt $(ECO5_BUILD)/rc/setRC.tcl $(ECO5_BUILD)/rcx/IHP_rcx_patterns.rules
$(ECO5_KIT): $(ECO5_BUILD)/%: $(ECO_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# Cones of the changed registers from the resynthesized netlist, each
# stopping where release 1.3's final netlist already has the function. The
# reference of each register is one on its clock and reset nets. The write
# side's registers move to a reset net of their own in the stage, so theirs
# is the link's first write address bit.
ECO5_GROUPS = $(foreach link,0 1 2 3, \
    u_elastic_buffer_$(link)\.write_\w+(\[\d+\])?=u_elastic_buffer_$(link).write_address[0] \
    u_elastic_buffer_$(link)\.aligned=u_elastic_buffer_$(link).pending \
    u_link_core_reset_$(link)\.stage3=u_link_core_reset_$(link).load_stop)
ECO5_REFERENCES = $(subst $(space),$(comma),$(strip $(ECO5_GROUPS)))
$(ECO5_BUILD)/objects/patch_cones.tcl: $(ECO5_BUILD)/synth.v $(ECO4_BUILD)/final.v flow/eco2/patch_cones.py flow/eco5/patch_registers.txt
	@mkdir -p $(@D)
	yosys -q -p "$(ECO2_READ_LIBERTY) read_verilog $(ECO5_BUILD)/synth.v; write_json $(ECO5_BUILD)/objects/synth.json"
	yosys -q -p "$(ECO2_READ_LIBERTY) read_verilog $(ECO4_BUILD)/final.v; write_json $(ECO5_BUILD)/objects/start.json"
	$(PYTHON) flow/eco2/patch_cones.py $(ECO5_BUILD)/objects/synth.json flow/eco5/patch_registers.txt \
	    '$(ECO5_REFERENCES)' $@ $(ECO5_BUILD)/objects/start.json $(firstword $(ECO2_LIBERTY))

# Write enable of each entry in release 1.3's final netlist
$(ECO5_BUILD)/objects/write_enables.tcl: $(ECO5_BUILD)/objects/patch_cones.tcl flow/eco5/write_enables.py flow/eco5/patch_registers.txt
	$(PYTHON) flow/eco5/write_enables.py $(ECO5_BUILD)/objects/start.json flow/eco5/patch_registers.txt \
	    $(ECO5_BUILD)/objects/patch_cones.tcl $@ $(firstword $(ECO2_LIBERTY))

# Stage, previous stamps, script, other inputs
ECO5_ENV = TPG_BUILD=$(ECO4_BUILD) TPG_ECO_BUILD=$(ECO5_BUILD)
define eco5_step
$(ECO5_STAMPS)/$(1).sum: $(2) flow/eco5/$(3) flow/eco2/procs.tcl flow/eco5/procs.tcl flow/eco/load.tcl $(4) FORCE
	$$(eco2_stamp)
endef

$(eval $(call eco5_step,eco5_1_patch,$(ECO5_STAMPS)/synth.sum $(ECO4_STAMPS)/eco4_final.sum,eco5_1_patch.tcl,flow/eco2/patch_cones.py flow/eco5/write_enables.py flow/eco5/patch_registers.txt))
$(ECO5_BUILD)/eco5_1_patch.odb: $(ECO5_STAMPS)/eco5_1_patch.sum $(ECO4_BUILD)/final.odb $(ECO5_BUILD)/objects/patch_cones.tcl $(ECO5_BUILD)/objects/write_enables.tcl $(ECO5_KIT)
	@mkdir -p $(ECO5_BUILD)/logs
	$(ECO5_ENV) $(OPENROAD) -log $(ECO5_BUILD)/logs/eco5_1_patch.log flow/eco5/eco5_1_patch.tcl

$(eval $(call eco5_step,eco5_2_route,$(ECO5_STAMPS)/eco5_1_patch.sum,eco5_2_route.tcl,flow/eco/route_rounds.tcl flow/eco2/eco2_antenna.tcl flow/eco/eco_post_repair.tcl flow/eco/extract.tcl flow/tree.tcl flow/scan_hold.sdc constraints/func.sdc))
$(ECO5_BUILD)/eco_4_route.odb: $(ECO5_STAMPS)/eco5_2_route.sum $(ECO5_BUILD)/eco5_1_patch.odb
	$(ECO5_ENV) $(OPENROAD) -log $(ECO5_BUILD)/logs/eco5_2_route.log flow/eco5/eco5_2_route.tcl

# The final stage of tpg_eco serves as it is
$(ECO5_STAMPS)/eco5_final.sum: $(ECO5_STAMPS)/eco5_2_route.sum flow/eco/eco_5_final.tcl FORCE
	$(eco2_stamp)
$(ECO5_BUILD)/final.odb: $(ECO5_STAMPS)/eco5_final.sum $(ECO5_BUILD)/eco_4_route.odb
	$(ECO5_ENV) $(OPENROAD) -log $(ECO5_BUILD)/logs/eco5_3_final.log flow/eco/eco_5_final.tcl

$(ECO5_BUILD)/final.def $(ECO5_BUILD)/final.v: $(ECO5_BUILD)/final.odb

$(eval $(call stream_gds,$(ECO5_BUILD),eco5_gds,$(ECO5_BUILD)/final.odb))

eco5: $(ECO5_BUILD)/final.gds $(ECO5_BUILD)/final.v $(ECO5_SRC)/patched

# Timing of the final database by mode, on its own parasitics
$(ECO5_BUILD)/objects/final_typ.spef: $(ECO5_BUILD)/final.odb
	$(ECO5_ENV) EXTRACT_DB=$(ECO5_BUILD)/final.odb EXTRACT_NAME=final \
	    $(OPENROAD) -log $(ECO5_BUILD)/logs/eco5_extract_final.log flow/eco/extract.tcl

.PHONY: eco5-timing
eco5-timing: $(ECO5_BUILD)/objects/final_typ.spef
	for mode in func shift; do \
	    $(ECO5_ENV) ECO_MODE=$$mode $(OPENROAD) -log $(ECO5_BUILD)/logs/eco5_report_$$mode.log flow/eco/eco_report.tcl || exit 1; \
	done
	cat $(ECO5_BUILD)/reports/final_func_slack.txt $(ECO5_BUILD)/reports/final_shift_slack.txt

# Own checks of release 1.4, those of release 1.1 that still apply. Each
# runs whatever the others gave, and check-eco5 fails if any did.
ECO5_CHECK_DB ?= $(ECO5_BUILD)/final.odb
ECO5_CHECKS = check-eco5-banned check-eco5-synth-banned check-eco5-macros check-eco5-changes check-eco5-scan \
    check-eco5-floorplan check-eco5-hold check-eco5-tm2 check-eco5-fourstate check-link-gap-tpg_eco5 \
    check-reset-order-tpg_eco5
.PHONY: check-eco5 $(ECO5_CHECKS)

check-eco5-banned: $(ECO5_BUILD)/banned_cells.txt
	$(PYTHON) scripts/check_eco_banned.py $(ECO5_BUILD)/final.v $(ECO5_BUILD)/banned_cells.txt

check-eco5-synth-banned: $(ECO5_BUILD)/banned_cells.txt
	$(PYTHON) scripts/check_eco_banned.py $(ECO5_BUILD)/synth.v $(ECO5_BUILD)/banned_cells.txt

check-eco5-macros:
	TPG_FROZEN_DB=$(ECO4_BUILD)/final.odb TPG_CHECK_DB=$(ECO5_CHECK_DB) $(OPENROAD) scripts/check_eco_macros.tcl

# At most 1% of release 1.3's standard cells change
check-eco5-changes: $(ECO5_BUILD)/banned_cells.txt
	TPG_FROZEN_DB=$(ECO4_BUILD)/final.odb TPG_CHECK_DB=$(ECO5_CHECK_DB) TPG_BANNED=$(ECO5_BUILD)/banned_cells.txt \
	    TPG_CHANGE_LIMIT_PCT=1.0 $(OPENROAD) scripts/check_eco_changes.tcl

check-eco5-scan:
	tests/scan/run.sh $(ECO5_CHECK_DB) build/scan_eco5

check-eco5-floorplan:
	TPG_CHECK_DB=$(ECO5_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-eco5-hold:
	TPG_CHECK_DB=$(ECO5_CHECK_DB) $(OPENROAD) scripts/check_hold_share.tcl

check-eco5-tm2:
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(ECO5_BUILD)/final.gds

check-eco5-fourstate:
	tests/fourstate/run.sh $(ECO5_BUILD)/synth.v build/fourstate_eco5

# A check that fails counts as a listed miss only where signoff/pending has
# a row under its name without "check-"
check-eco5: $(ECO5_BUILD)/final.gds $(ECO5_BUILD)/synth.v
	@failed=""; \
	for check in $(ECO5_CHECKS); do \
	    $(MAKE) --no-print-directory $$check && continue; \
	    if grep -q "^$${check#check-} " signoff/pending; then echo "$$check: a listed miss, see signoff/pending"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "all release 1.4 checks passed"

# Picture of release 1.4 with the patch marked
ECO5_MARKED = $(ECO5_BUILD)/reports/marked_eco5.txt
.PHONY: image-eco5
image-eco5: $(ECO5_BUILD)/final.odb $(ECO5_BUILD)/final.gds
	@mkdir -p $(dir $(ECO5_MARKED))
	TPG_MARK_DB=$(ECO5_BUILD)/final.odb TPG_MARK_BOXES=$(ECO5_MARKED) \
	    TPG_MARK_CLASSES='{patch eco5_* *write_select* *write_armed* *stage3*}' $(OPENROAD) scripts/marked_image.tcl
	$(PYTHON) scripts/marked_image.py --gds $(ECO5_BUILD)/final.gds --boxes $(ECO5_MARKED) --output runs/layout_eco5.png \
	    --size patch=12
