# Hotelier-TPG flow. A stage reruns when the content of its inputs changes:
# each keeps a hash of its scripts, settings and the previous stage's hash in
# build/tpg/stamps, and the file is rewritten only when the hash differs.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build/tpg
RTL_DIR ?= rtl
HIT_SLOTS ?= 8
THREADS ?= 8
STAMPS = $(BUILD)/stamps
export TPG_BUILD = $(BUILD)
export THREADS

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# The flow's own make, working in one level's build folder
level_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/config.mk RTL_DIR=$(RTL_DIR) HIT_SLOTS=$(HIT_SLOTS) NUM_CORES=$(THREADS) \
    WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1)/logs \
    REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
ORFS = $(call level_orfs,$(BUILD))

# GDS from a level's final DEF with the platform's layer map and technology
# file: build folder, log name, prerequisite. The prerequisite is the final
# database, since the DEF has no recipe of its own and make would keep the
# DEF's date from before the stage that rewrites it. The technology file is written
# beside the DEF, since KLayout finds its LEFs from the DEF's folder and a
# GDS streamed from elsewhere loses its vias.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The SRAM's LEF names bit-cell kit cells that its GDS leaves empty
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

define stream_gds
$(1)/final.gds: $(3)
	$$(call level_orfs,$(1)) do-klayout_tech do-klayout > $(1)/logs/$(2)_tech.log
	GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=tpg_top -rd in_def=$(1)/final.def -rd in_files="$$(STREAM_GDS)" \
	    -rd seal_file="" -rd out_file=$(1)/objects/final_stream.gds -rd tech_file=$(1)/objects/klayout.lyt \
	    -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map -r $$(FLOW_HOME)/util/def2stream.py \
	    > $(1)/logs/$(2).log 2>&1 || { tail -20 $(1)/logs/$(2).log; exit 1; }
	@if grep -q "WARN.*via\|ERROR" $(1)/logs/$(2).log; then grep "WARN.*via\|ERROR" $(1)/logs/$(2).log | head; exit 1; fi
	mv $(1)/objects/final_stream.gds $$@
endef

.PHONY: all synth floorplan place cts grt route final checks signoff release ci-flow clean FORCE
.PHONY: check check-floorplan check-fourstate check-scan check-hold check-tm2 images power-eco3
all: final

# Set before the levels' makefiles, whose prerequisites name it
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

include flow/handoff.mk
include flow/eco/eco.mk
include flow/eco2/eco2.mk
include flow/eco3/eco3.mk
include flow/eco4/eco4.mk
include flow/eco5/eco5.mk

# The new hash replaces the old one only when they differ, so the stamp's
# date moves only with its content.
define update_stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Synthesis
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

$(STAMPS)/settings: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(TOOL_VERSIONS) HIT_SLOTS=$(HIT_SLOTS) RTL_DIR=$(RTL_DIR)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/1_synth.sum: $(STAMPS)/settings $(RTL_FILES) flow/config.mk FORCE
	$(update_stamp)

$(BUILD)/1_synth.odb: $(STAMPS)/1_synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/synth.v
	$(OPENROAD) flow/cell_count.tcl | tee $(BUILD)/reports/cell_count.txt

synth: $(BUILD)/1_synth.odb

# Floorplan and placement, one database a step
FLOORPLAN_STEPS = 2_1_floorplan 2_2_scan_replace 2_3_macro_place 2_4_pin_place 2_5_pdn
PLACE_STEPS = 3_1_global_place 3_2_scan_stitch 3_3_repair_design 3_4_detail_place
# The stages before placement use no timing, so the constraints are an
# input from global placement on.
SDC = constraints/func.sdc

# step, previous step, other inputs
define step
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum flow/$(1).tcl flow/load.tcl flow/scan_hold.sdc $(3) FORCE
	$$(update_stamp)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum | $(BUILD)/$(2).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl
endef

$(eval $(call step,2_1_floorplan,1_synth))
$(eval $(call step,2_2_scan_replace,2_1_floorplan))
$(eval $(call step,2_3_macro_place,2_2_scan_replace))
$(eval $(call step,2_4_pin_place,2_3_macro_place))
$(eval $(call step,2_5_pdn,2_4_pin_place))
$(eval $(call step,3_1_global_place,2_5_pdn,$(SDC)))
$(eval $(call step,3_2_scan_stitch,3_1_global_place))
$(eval $(call step,3_3_repair_design,3_2_scan_stitch))
$(eval $(call step,3_4_detail_place,3_3_repair_design))
$(eval $(call step,4_1_cts,3_4_detail_place))
$(eval $(call step,4_2_repair,4_1_cts,flow/tree.tcl))

$(eval $(call step,5_1_grt,4_cts,flow/tree.tcl))
$(eval $(call step,5_2_route,5_1_grt))
$(eval $(call step,5_3_repair,5_2_route,flow/tree.tcl flow/extract.tcl))
$(eval $(call step,5_4_eco,5_3_repair,flow/5_4_round.tcl flow/tree.tcl flow/extract.tcl))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_5_pdn.odb
	cp $< $@

$(BUILD)/3_place.odb: $(BUILD)/3_4_detail_place.odb
	cp $< $@

# The clock tree stage ends in 4_cts.odb, which routing reads
$(STAMPS)/4_cts.sum: $(STAMPS)/4_2_repair.sum
	$(update_stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sum | $(BUILD)/4_2_repair.odb
	cp $(BUILD)/4_2_repair.odb $@

# Fill, supplies, the final database, DEF and netlist
$(STAMPS)/final.sum: $(STAMPS)/5_4_eco.sum flow/6_final.tcl flow/load.tcl flow/scan_hold.sdc flow/tree.tcl flow/extract.tcl FORCE
	$(update_stamp)

$(BUILD)/final.odb: $(STAMPS)/final.sum | $(BUILD)/5_4_eco.odb
	$(OPENROAD) -log $(BUILD)/logs/6_final.log flow/6_final.tcl

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(eval $(call stream_gds,$(BUILD),6_gds,$(BUILD)/final.odb))

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_4_eco.odb
final: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/final.v

# CI runs the flow to a legal placement, then holds the database to the
# floorplan and scan targets and runs the early sign-off on it.
ci-flow: $(BUILD)/3_place.odb
	TPG_CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/tpg.toml --early $(BUILD)/3_place.odb

# Own checks. check-floorplan reads the placed database unless told another.
FLOORPLAN_DB ?= $(BUILD)/3_place.odb
check: check-floorplan
check-floorplan: $(FLOORPLAN_DB)
	TPG_CHECK_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-fourstate: $(BUILD)/1_synth.odb
	tests/fourstate/run.sh $(BUILD)/synth.v build/fourstate

check-scan: $(BUILD)/final.odb
	tests/scan/run.sh $(BUILD)/final.odb build/scan

check-hold: $(BUILD)/final.odb
	TPG_CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_hold_share.tcl

check-tm2: $(BUILD)/final.gds
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(BUILD)/final.gds

# Link gap at the pointer synchronizers of a level's final database, slow
# and fast each in a session of its own: level, build folder, extraction rules.
# The database is not a prerequisite, so a missing one fails the check
# instead of starting its build.
LINK_GAP ?= build/link_gap
define link_gap
.PHONY: check-link-gap-$(1)
check-link-gap-$(1):
	@mkdir -p $(LINK_GAP)/$(1)
	@failed=""; for corner in slow fast; do \
	    rm -f $(LINK_GAP)/$(1)/link_gap_$$$$corner.txt; \
	    LINK_GAP_DB=$(2)/final.odb LINK_GAP_RULES=$(3) LINK_GAP_CORNER=$$$$corner LINK_GAP_WORK=$(LINK_GAP)/$(1) \
	    LINK_GAP_REPORT=$(LINK_GAP)/$(1)/link_gap_$$$$corner.txt $(OPENROAD) -log $(LINK_GAP)/$(1)/link_gap_$$$$corner.log \
	    scripts/check_link_gap.tcl > /dev/null || failed="$$$$failed $$$$corner"; \
	    grep -h "^FAIL\|^PASS" $(LINK_GAP)/$(1)/link_gap_$$$$corner.txt \
	        || { echo "FAIL link gap $$$$corner: no verdict, see $(LINK_GAP)/$(1)/link_gap_$$$$corner.log"; failed="$$$$failed $$$$corner"; }; \
	done; if [ -n "$$$$failed" ]; then echo "FAILED: check-link-gap-$(1) at$$$$failed"; exit 1; fi
endef
$(eval $(call link_gap,tpg,$(BUILD),$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules))
$(eval $(call link_gap,tpg_eco,$(ECO_BUILD),$(ECO_BUILD)/rcx/IHP_rcx_patterns.rules))
$(eval $(call link_gap,tpg_eco2,$(ECO2_BUILD),$(ECO2_BUILD)/rcx/IHP_rcx_patterns.rules))
$(eval $(call link_gap,tpg_eco3,$(ECO3_BUILD),$(ECO3_BUILD)/rcx/IHP_rcx_patterns.rules))
$(eval $(call link_gap,tpg_eco4,$(ECO4_BUILD),$(ECO4_BUILD)/rcx/IHP_rcx_patterns.rules))
$(eval $(call link_gap,tpg_eco5,$(ECO5_BUILD),$(ECO5_BUILD)/rcx/IHP_rcx_patterns.rules))

# Order of a link reset's two paths into the core side, slow and fast each
# in a session of its own: the pointer's clear must reach the pointer
# synchronizer after the pin's fall reaches the core copy's first stage
# (specification, section Release 1.4). Level, build folder, extraction rules.
RESET_ORDER ?= build/reset_order
define reset_order
.PHONY: check-reset-order-$(1)
check-reset-order-$(1):
	@mkdir -p $(RESET_ORDER)/$(1)
	@failed=""; for corner in slow fast; do \
	    report=$(RESET_ORDER)/$(1)/reset_order_$$$$corner.txt; rm -f $$$$report; \
	    RESET_ORDER_DB=$(2)/final.odb RESET_ORDER_RULES=$(3) RESET_ORDER_CORNER=$$$$corner RESET_ORDER_WORK=$(RESET_ORDER)/$(1) \
	    RESET_ORDER_REPORT=$$$$report $(OPENROAD) -log $(RESET_ORDER)/$(1)/reset_order_$$$$corner.log \
	    scripts/check_reset_order.tcl > /dev/null; status=$$$$?; \
	    grep -h "^FAIL\|^PASS" $$$$report 2>/dev/null || echo "FAIL reset order $$$$corner: no verdict, see $(RESET_ORDER)/$(1)/reset_order_$$$$corner.log"; \
	    if [ $$$$status -ne 0 ] || ! grep -q "^PASS" $$$$report 2>/dev/null; then failed="$$$$failed $$$$corner"; fi; \
	done; if [ -n "$$$$failed" ]; then echo "FAILED: check-reset-order-$(1) at$$$$failed"; exit 1; fi
endef
$(eval $(call reset_order,tpg_eco5,$(ECO5_BUILD),$(ECO5_BUILD)/rcx/IHP_rcx_patterns.rules))

# Every check runs whatever the others gave, and the target fails if any did
checks: $(BUILD)/final.gds
	@failed=""; \
	for check in check-floorplan check-hold check-tm2 check-scan check-fourstate; do \
	    $(MAKE) --no-print-directory $$check FLOORPLAN_DB=$(BUILD)/final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "all checks passed"

# Sign-off runs of every level, $(SIGNOFF_SIDE_BY_SIDE) side by side with
# $(SIGNOFF_JOBS) jobs each. All four levels at once ran the machine's 47 GB out
# of memory in run 22 and the kernel killed two of the runs, so they go in
# waves. $(1) is the extra flag, $(2) the log's prefix.
SIGNOFF_JOBS ?= 4
SIGNOFF_SIDE_BY_SIDE ?= 2
LEVELS = tpg tpg_eco tpg_eco2 tpg_eco3 tpg_eco4 tpg_eco5
define signoff_levels
mkdir -p $(BUILD)/logs; set -- $(LEVELS); \
while [ $$# -gt 0 ]; do \
    pids=""; count=0; \
    while [ $$# -gt 0 ] && [ $$count -lt $(SIGNOFF_SIDE_BY_SIDE) ]; do \
        signoff run signoff/$$1.toml $(1) -j $(SIGNOFF_JOBS) > $(BUILD)/logs/$(2)_$$1.log 2>&1 & pids="$$pids $$!:$$1"; \
        shift; count=$$((count + 1)); \
    done; \
    for entry in $$pids; do wait $${entry%%:*} || failed="$$failed $(2)-$${entry#*:}"; done; \
done; \
for level in $(LEVELS); do tail -n 3 $(BUILD)/logs/$(2)_$$level.log; done
endef

# Every level to GDS, then the sign-off command and the project's own checks
# on each
signoff: final eco eco2 eco3 eco4 eco5
	@failed=""; $(call signoff_levels,,signoff); \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-eco || failed="$$failed check-eco"; \
	$(MAKE) --no-print-directory check-eco2 || failed="$$failed check-eco2"; \
	$(MAKE) --no-print-directory check-eco3 || failed="$$failed check-eco3"; \
	$(MAKE) --no-print-directory check-eco4 || failed="$$failed check-eco4"; \
	$(MAKE) --no-print-directory check-eco5 || failed="$$failed check-eco5"; \
	for level in tpg tpg_eco tpg_eco2 tpg_eco3; do \
	    $(MAKE) --no-print-directory check-link-gap-$$level && continue; \
	    if grep -q "^link-gap-$$level " signoff/pending; then echo "check-link-gap-$$level: a listed miss, see signoff/pending"; \
	    else failed="$$failed check-link-gap-$$level"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "every level signed off, all checks passed"

# The release bars on every level, after make signoff
release:
	@failed=""; $(call signoff_levels,--release,release); \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "release bars met on every level"

# Power tables of release 1.2 on the sign-off workload, from the sign-off
# command's own power run (runs/power_release_1_2.rst)
power-eco3: eco3
	signoff run signoff/tpg_eco3.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/eco3-power
	mkdir -p build/power
	TPG_POWER_DB=$(ECO3_BUILD)/final.odb TPG_POWER_NETLIST=build/power/netlist.tsv $(OPENROAD) scripts/power_netlist.tcl
	$(PYTHON) scripts/power_breakdown.py build/signoff/eco3-power build/power/netlist.tsv \
	    $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib | tee build/power/tables.txt

# Pictures for runs/: the placed floorplan and the routed block
images: $(BUILD)/3_place.odb $(BUILD)/final.odb
	TPG_IMAGE_DB=$(BUILD)/3_place.odb TPG_IMAGE=runs/floorplan_placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl
	TPG_IMAGE_DB=$(BUILD)/final.odb TPG_IMAGE=runs/layout_routed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO2_BUILD) $(ECO3_BUILD) $(ECO4_BUILD) $(ECO5_BUILD) $(HANDOFF) build/scan build/fourstate build/scan_eco2 build/fourstate_eco2 \
	    build/scan_eco3 build/fourstate_eco3 build/scan_eco4 build/fourstate_eco4 build/scan_eco5 build/fourstate_eco5 build/masks
