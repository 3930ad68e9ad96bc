.PHONY: top-synth top-floorplan top-place

PRX_TOP_BUILD ?= build/prx_top
PRX_TOP_SDC ?= constraints/prx_top.sdc
PRX_RX_VIEWS ?= build/prx_rx/views
PRX_TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PRX_TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PRX_TOP_SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
PRX_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SYNTHESIS
# The flow's own synthesis, with prx_rx as a black box and the SRAMs as macros.
PRX_TOP_ORFS := $(PRX_TOP_BUILD)/orfs
PRX_TOP_YOSYS := $(PRX_TOP_ORFS)/results/ihp-sg13g2/prx_top/base/1_2_yosys.v

top-synth: $(PRX_TOP_BUILD)/synth/prx_top.v

$(PRX_TOP_BUILD)/synth/prx_top.v: $(PRX_TOP_RTL) $(PRX_TOP_SDC) flow/prx_top/config.mk flow/scripts/clock_gate.tcl \
    $(PRX_RX_VIEWS)/prx_rx_slow.lib
	rm -rf $(PRX_TOP_ORFS)
	mkdir -p $(@D) $(PRX_TOP_BUILD)/reports $(PRX_TOP_BUILD)/logs
	{ time $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/prx_top/config.mk WORK_HOME=$(CURDIR)/$(PRX_TOP_ORFS) \
	    PRX_ROOT=$(CURDIR) SDC_FILE=$(abspath $(PRX_TOP_SDC)) PRX_RX_VIEWS=$(abspath $(PRX_RX_VIEWS)) NUM_CORES=4 \
	    do-yosys-canonicalize do-yosys; } 2>&1 | tee $(PRX_TOP_BUILD)/logs/synth.log
	cp $(PRX_TOP_YOSYS) $@
	cp $(PRX_TOP_ORFS)/reports/ihp-sg13g2/prx_top/base/synth_stat.txt $(PRX_TOP_BUILD)/reports/synth_stat.txt

# PHYSICAL STAGES
PRX_TOP_STAGE = PRX_ROOT=$(CURDIR) PLATFORM_DIR=$(PRX_TOP_PLATFORM) \
    TOP_SDC=$(abspath $(PRX_TOP_SDC)) TOP_RESULTS=$(abspath $(PRX_TOP_BUILD)) TOP_REPORTS=$(abspath $(PRX_TOP_BUILD))/reports \
    TOP_SLOW_LIBS="$(PRX_TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $(PRX_TOP_SRAM)/lib/$(PRX_TOP_SRAM_NAME)_slow_1p08V_125C.lib $(abspath $(PRX_RX_VIEWS))/prx_rx_slow.lib" \
    TOP_FAST_LIBS="$(PRX_TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $(PRX_TOP_SRAM)/lib/$(PRX_TOP_SRAM_NAME)_fast_1p32V_m55C.lib $(abspath $(PRX_RX_VIEWS))/prx_rx_fast.lib" \
    TOP_LEFS="$(PRX_TOP_PLATFORM)/lef/sg13g2_tech.lef $(PRX_TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
        $(PRX_TOP_SRAM)/lef/$(PRX_TOP_SRAM_NAME).lef $(abspath $(PRX_RX_VIEWS))/prx_rx.lef"

PRX_TOP_OPENROAD = openroad -no_init -exit -threads 4

PRX_TOP_NETLIST ?= $(PRX_TOP_BUILD)/synth/prx_top.v

top-floorplan: $(PRX_TOP_BUILD)/prx_top_pdn.odb

$(PRX_TOP_BUILD)/prx_top_floorplan.odb: $(PRX_TOP_NETLIST) flow/scripts/top_floorplan.tcl flow/scripts/top_load.tcl \
    $(PRX_RX_VIEWS)/prx_rx.lef
	mkdir -p $(PRX_TOP_BUILD)/reports $(PRX_TOP_BUILD)/logs
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_NETLIST=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_floorplan.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/floorplan.log

$(PRX_TOP_BUILD)/prx_top_pdn.odb: $(PRX_TOP_BUILD)/prx_top_floorplan.odb flow/scripts/top_pdn.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_pdn.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/pdn.log

top-place: $(PRX_TOP_BUILD)/placed.odb

$(PRX_TOP_BUILD)/placed.odb: $(PRX_TOP_BUILD)/prx_top_pdn.odb flow/scripts/top_place.tcl flow/scripts/top_scan.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_place.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/place.log

top-place: $(PRX_TOP_BUILD)/reports/placed.png

$(PRX_TOP_BUILD)/reports/placed.png: $(PRX_TOP_BUILD)/placed.odb flow/scripts/top_image.py
	klayout -zz -r flow/scripts/top_image.py -rd def_file=$(PRX_TOP_BUILD)/placed.def \
	    -rd lefs="$(PRX_TOP_PLATFORM)/lef/sg13g2_tech.lef $(PRX_TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(PRX_TOP_SRAM)/lef/$(PRX_TOP_SRAM_NAME).lef $(abspath $(PRX_RX_VIEWS))/prx_rx.lef" \
	    -rd layer_map=$(PRX_TOP_PLATFORM)/sg13g2.map -rd layer_props=$(PRX_TOP_PLATFORM)/sg13g2.lyp -rd png=$@

.PHONY: top-early
top-early: $(PRX_TOP_BUILD)/placed.odb
	signoff run signoff/prx_top.toml --early $< --out $(PRX_TOP_BUILD)/early
