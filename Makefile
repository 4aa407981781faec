# Hotelier-TPG flow. A stage reruns when the content of its inputs changes:
# each keeps a hash of its scripts, settings and the previous stage's hash in
# build/tpg/stamps, and the file is rewritten only when the hash differs.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build/tpg
RTL_DIR ?= rtl
HIT_SLOTS ?= 10
THREADS ?= 8
STAMPS = $(BUILD)/stamps
export TPG_BUILD = $(BUILD)

OPENROAD = openroad -exit -no_init -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/config.mk RTL_DIR=$(RTL_DIR) HIT_SLOTS=$(HIT_SLOTS) NUM_CORES=$(THREADS) \
    WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
    REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects

.PHONY: all synth floorplan place cts ci-flow check clean FORCE
all: place

# The new hash replaces the old one only when they differ, so the stamp's
# date moves only with its content.
define update_stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Synthesis
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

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
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum flow/$(1).tcl flow/load.tcl $(3) FORCE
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

$(BUILD)/2_floorplan.odb: $(BUILD)/2_5_pdn.odb
	cp $< $@

$(BUILD)/3_place.odb: $(BUILD)/3_4_detail_place.odb
	cp $< $@

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_1_cts.odb

# CI runs the flow to a legal placement, then holds the database to the
# floorplan and scan targets and runs the early sign-off on it.
ci-flow: $(BUILD)/3_place.odb
	TPG_CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/tpg.toml --early $(BUILD)/3_place.odb

check: $(BUILD)/3_place.odb
	TPG_CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
