# ORFS settings for synthesis of tsu_tile; the later stages are the project's own scripts

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_CONFIG_DIR)/..)

export DESIGN_NAME = tsu_tile
export PLATFORM = ihp-sg13g2

# Sources
FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tsu_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views come from the PDK, since the platform lacks the two-port macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps at the slow corner, where the core clock has to close
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Flat netlist, mapped with the area script, which on this kit gives faster logic than the default one
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Arrays become flip-flops before the synthesis script widens them, so that they keep their names
export SYNTH_CANONICALIZE_TCL = $(FLOW_CONFIG_DIR)/synth_memories.tcl
