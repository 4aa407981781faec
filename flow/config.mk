# Synthesis of tpg_top through OpenROAD-flow-scripts. The stages from the
# floorplan on are our own scripts in this folder.

export DESIGN_NAME = tpg_top
export DESIGN_NICKNAME = tpg
export PLATFORM = ihp-sg13g2

# Sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
HIT_SLOTS ?= 8
export VERILOG_TOP_PARAMS = HIT_SLOTS $(HIT_SLOTS)
export SDC_FILE = constraints/func.sdc

# Slice memories, all three corners
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Mapping
# The area script maps for delay on this kit and gave the faster logic. The
# ABC buffers are removed again at the floorplan, so cells are counted without them.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# sg13g2_slgcp_1 stays in the platform's don't-use list, so synthesis never
# infers one. The clock_gate wrapper instantiates it by name, and yosys keeps
# instantiated cells whatever the list says.
