PRX_TOP_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PRX_ROOT ?= $(abspath $(PRX_TOP_CONFIG_DIR)../..)

export DESIGN_NAME = prx_top
export DESIGN_NICKNAME = prx_top
export PLATFORM = ihp-sg13g2

# SOURCES
PRX_TOP_RTL := $(shell cd $(PRX_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The partition comes in as its Liberty view, so its RTL is left out.
export VERILOG_FILES ?= $(addprefix $(PRX_ROOT)/,$(filter-out rtl/rx/%,$(PRX_TOP_RTL)))
export SDC_FILE ?= $(PRX_ROOT)/constraints/prx_top.sdc

# MACROS
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PRX_RX_VIEWS ?= $(PRX_ROOT)/build/prx_rx/views

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(PRX_RX_VIEWS)/prx_rx.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(PRX_RX_VIEWS)/prx_rx_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(PRX_RX_VIEWS)/prx_rx_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(PRX_RX_VIEWS)/prx_rx_typ.lib

# SYNTHESIS
# Map at the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8700
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The speed script: with the area script the engine's leading-sign count stayed a 39-stage chain and the
# placed top missed setup by 0.460 ns with ideal clocks; with the speed script by 0.158 ns (E1), at the same
# cell area.
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(PRX_ROOT)/flow/scripts/clock_gate.tcl
