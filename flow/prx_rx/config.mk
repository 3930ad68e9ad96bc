# DESIGN
export DESIGN_NAME = prx_rx
export DESIGN_NICKNAME = prx_rx
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/prx_rx.sdc

# SYNTHESIS
# ABC maps against the slow corner, where setup is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# Registers with an enable get clock gates, so that the configuration and
# other held registers stop toggling between pulses.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/clock_gate.tcl
