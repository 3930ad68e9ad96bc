SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-gds

PRX_TOP_BUILD ?= build/prx_top
PRX_TOP_SDC ?= constraints/prx_top.sdc
PRX_RX_VIEWS ?= build/prx_rx/views
PRX_RX_GDS ?= build/prx_rx/final/prx_rx.gds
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
	{ time $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/prx_top/config.mk WORK_HOME=$(CURDIR)/$(PRX_TOP_ORFS) \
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

# FLOORPLAN AND PLACEMENT SETTINGS
export TOP_CENTRE_GAP := 120
export TOP_EDGE_STRIP := 30

# The longest net that design repair leaves without a repeater, in um.
export TOP_MAX_WIRE := 800
# Slew target of design repair in the placement, tree and global-route stages, in ns (see top_load.tcl).
export TOP_MAX_SLEW := 0.6
# Setup margin of the repair after placement, in ns.
export TOP_PLACE_SETUP_MARGIN := 0.3
# Setup repair's runs of single-fanout buffers that are removed before the next repair, by length.
export TOP_REBUFFER_CHAIN := 8

# CLOCK TREE, ROUTING AND FINAL SETTINGS
export TOP_CTS_BUFFERS := sg13g2_buf_16
export TOP_CTS_CLUSTER_SIZE := 8
export TOP_CTS_CLUSTER_DIAMETER := 60
export TOP_CTS_BUF_DISTANCE := 150
export TOP_PARTITION_CLOCK_TOLERANCE := 0.05
# The partitions' registers are clocked this much before the top's, in ns at the slow corner. A lane input
# reaches a partition from a top port whose delays count from the top's mean register arrival, and its hold
# budget of -0.15 ns allows the partition's registers no later than that arrival less the port's buffer.
export TOP_PARTITION_CLOCK_LEAD := 0.08
# The partitions' input budgets, which the stages after the tree set as max delays at the partition pins (see
# top_budgets.tcl): pin patterns and the input delays of constraints/prx_rx.sdc in functional mode, in ns.
export TOP_BUDGET_INPUTS := rst_n 3.50 cfg_we 3.50 cfg_addr* 3.50 cfg_wdata* 3.50 rx_wake 2.50 gate_start 2.50 \
    nco_reset 2.50 adc_data* 5.30
# The outputs' budgets, which the same stages set as max delays from the partition pins.
export TOP_BUDGET_OUTPUTS := cfg_rdata* 3.50 wave_* 6.70
# Margin of those max delays on the estimates of the tree and global-route stages, and on the ECO stage's
# corner parasitics, in ns. On W8's final database the flow read the input shares 0.19 ns above the budget
# check's figures and the output shares 0.21 ns below them (E34, E35), so the outputs get an offset on top.
export TOP_BUDGET_MARGIN := 0.1
export TOP_ECO_BUDGET_MARGIN := 0.0
export TOP_BUDGET_OUTPUT_OFFSET := 0.25
export TOP_SETUP_MARGIN := 0.05
# Hold is repaired to 0.1 ns on the estimates: with 0.05 ns sign-off's extraction left -0.016 ns at an SRAM
# write address at the fast corner (R35, S8), and the timing round on the routed database is off.
export TOP_HOLD_MARGIN := 0.1
export TOP_GRT_ITERATIONS := 15
# Metal2 and Metal4 carry every vertical route past the banks, in the gaps. With 0.65 and 0.15 and the
# gaps' region adjustments the check route of the gap-crossing placement overflowed by 6,654; with 0.3 and
# 0.1 and no region adjustments by 331 (R34, GR tests A to C). Region adjustments are not used: they
# replaced rather than added to the layer's value and gave resource counts that do not match the area.
export TOP_LAYER_ADJUSTMENTS := Metal2 0.3 Metal3 0.5 Metal4 0.1 Metal5 0.15
export TOP_DIODE := sg13g2_antennanp
# A macro input or a gate that a macro drives has a diode on its net within this distance (um); see
# top_edge_diodes.tcl.
export TOP_EDGE_DIODE_REACH := 25
# Macros with a diode of their own inside each input.
export TOP_DIODED_MACROS := prx_rx
export TOP_ANTENNA_ITERATIONS := 5
# Antenna repair on the global routes: jumpers, then diodes, with the congestion left as it is (see
# top_global_route.tcl; E27).
export TOP_GRT_ANTENNA := 1
export TOP_ANTENNA_MARGIN := 20
export TOP_ROUTE_ITERATIONS := 20
# Each round of antenna repair after routing adds diodes and routes again with the main pass's iterations:
# on R35's routed database one round took the antenna nets from 236 to 54 (462 diodes, 0 router violations
# after 10.4 minutes at 8 threads), where a routing pass bounded at 5 iterations had left 206 violations;
# a second round took them to 13 (95 diodes, 10.9 minutes), all long gap trunks at load-buffer inputs.
# Each round reroutes most of the top (its first pass started from 16,722 violations in R44; R43's first
# round took 44 minutes at 14 threads), and the ECO stage below adds the same rounds after its timing round. The
# route stage therefore leaves the antenna rounds to the ECO stage, so that they run once, after the last
# change to the netlist.
export TOP_ROUTE_ANTENNA_ROUNDS := 0
export TOP_ANTENNA_ROUTE_ITERATIONS := 20
export TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The ECO stage times the routed database with sign-off's corner parasitics and repairs slew, capacitance,
# setup and hold in up to three rounds, each while setup gains 10 ps or more, then adds antenna rounds. The
# route stage's extraction lacks the slow corner's capacitance scaling of 1.12: one path read +0.041 ns there
# and -0.361 ns on the ECO stage's corner parasitics (sign-off S40: -0.160 ns).
export TOP_ECO_TIMING_ROUNDS := 3
# Setup margin of the ECO round's repair on its estimates, in ns. On R46's routing a margin of 0.05 ns
# reached +0.049 ns on the estimates and -0.057 ns routed; 0.2 ns reached +0.216 ns and -0.059 ns (E24).
export TOP_ECO_SETUP_MARGIN := 0.05
# Hold slack that the round's repair aims at on its estimates: 0.05 ns left -0.073 ns after routing (E14),
# 0.1 ns left +0.060 ns (E15).
export TOP_ECO_HOLD_SLACK := 0.1
# Slew margin of the ECO round's design repair, in percent of the library's limit (see top_eco.tcl): R46's
# round, at 10%, ended with an SRAM address pin at 0.730 ns against 0.595 ns (S16).
export TOP_ECO_SLEW_MARGIN := 20
# Registers whose clock the ECO round may make later by one buffer, when their inputs miss setup and their
# outputs and hold leave room (see top_eco.tcl): the adder's shift counts, clocked 0.47 ns before the
# exponent register that starts their path (R46, S16: -0.057 ns).
export TOP_ECO_LATE_CLOCK := u_engine/u_adder/a_shift* u_engine/u_adder/b_shift*
export TOP_ECO_LATE_BUFFER := sg13g2_buf_4
export TOP_ECO_LATE_SETUP := 0.1
# Four rounds left 12 antenna nets in R45 (242, 68, 42, 27, 12), 11 of them gap trunks; the later rounds
# are short, since they route around a few diodes.
export TOP_ECO_ANTENNA_ROUNDS := 8
# Slew rounds after the antenna rounds: each repairs the nets over their slew or capacitance limit on the
# extracted layout, reroutes them, and runs the antenna rounds again (see top_eco_antenna.tcl; R47).
export TOP_ECO_SLEW_ROUNDS := 2
# The buffer that a slew round puts in front of a macro input still over its limit.
export TOP_ECO_SLEW_BUFFER := sg13g2_buf_4
# The repeater that a slew round puts halfway along a gap trunk to a load still over its limit.
export TOP_ECO_TRUNK_BUFFER := sg13g2_buf_8
# A register behind the engine's micro-op clock gate, and how many of its delay buffers the tree stage removes.
export TOP_CTS_EARLY_CLOCK := u_engine/uop_mul_real$$_DFF_P_
export TOP_CTS_EARLY_BUFFERS := 2
PRX_TOP_ROUTE_THREADS ?= 12

PRX_TOP_OPENROAD = openroad -no_init -exit -threads 4

PRX_TOP_NETLIST ?= $(PRX_TOP_BUILD)/synth/prx_top.v

top-floorplan: $(PRX_TOP_BUILD)/prx_top_pdn.odb

# Every stage reads the partition's fast view and sign-off its typical one, so all views are built first (a
# clean build reached the floorplan before the fast view existed).
$(PRX_TOP_BUILD)/prx_top_floorplan.odb: $(PRX_TOP_NETLIST) flow/scripts/top_floorplan.tcl flow/scripts/top_load.tcl \
    flow/scripts/top_blockages.tcl $(PRX_RX_VIEWS)/prx_rx.lef $(PRX_RX_VIEWS)/prx_rx_fast.lib $(PRX_RX_VIEWS)/prx_rx_typ.lib
	mkdir -p $(PRX_TOP_BUILD)/reports $(PRX_TOP_BUILD)/logs
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_NETLIST=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_floorplan.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/floorplan.log

$(PRX_TOP_BUILD)/prx_top_pdn.odb: $(PRX_TOP_BUILD)/prx_top_floorplan.odb flow/scripts/top_pdn.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_pdn.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/pdn.log

top-place: $(PRX_TOP_BUILD)/placed.odb

$(PRX_TOP_BUILD)/placed.odb: $(PRX_TOP_BUILD)/prx_top_pdn.odb flow/scripts/top_place.tcl flow/scripts/top_scan.tcl \
    flow/scripts/top_crossings.tcl flow/scripts/top_trapped.tcl flow/scripts/top_chains.tcl flow/scripts/top_port_nets.tcl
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

# CLOCK TREE AND ROUTING
top-cts: $(PRX_TOP_BUILD)/cts.odb

$(PRX_TOP_BUILD)/cts.odb: $(PRX_TOP_BUILD)/placed.odb flow/scripts/top_cts.tcl flow/scripts/top_budgets.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_cts.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/cts.log

top-global-route: $(PRX_TOP_BUILD)/grt.odb

$(PRX_TOP_BUILD)/grt.odb: $(PRX_TOP_BUILD)/cts.odb flow/scripts/top_global_route.tcl flow/scripts/top_budgets.tcl \
    flow/scripts/top_edge_diodes.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_global_route.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/grt.log

top-route: $(PRX_TOP_BUILD)/route.odb

$(PRX_TOP_BUILD)/route.odb: $(PRX_TOP_BUILD)/grt.odb flow/scripts/top_route.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) TOP_THREADS=$(PRX_TOP_ROUTE_THREADS) \
	    $(PRX_TOP_OPENROAD) flow/scripts/top_route.tcl; } 2>&1 | tee $(PRX_TOP_BUILD)/logs/route.log

# Resumes the route stage after its main pass, from route_main.odb, with the antenna rounds.
.PHONY: top-route-resume
top-route-resume:
	rm -f $(PRX_TOP_BUILD)/route.odb
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $(PRX_TOP_BUILD))/route_main.odb TOP_ROUTE_FROM_MAIN=1 \
	    TOP_THREADS=$(PRX_TOP_ROUTE_THREADS) $(PRX_TOP_OPENROAD) flow/scripts/top_route.tcl; } 2>&1 \
	    | tee $(PRX_TOP_BUILD)/logs/route_resume.log

# FINAL AND ECO
# The ECO stage works on the filled, extracted database, and its antenna rounds in a session of their own
# write the files that sign-off reads, even when neither changes anything.
top-final: $(PRX_TOP_BUILD)/final/prx_top.odb

$(PRX_TOP_BUILD)/final_routed.odb: $(PRX_TOP_BUILD)/route.odb flow/scripts/top_final.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) $(PRX_TOP_OPENROAD) flow/scripts/top_final.tcl; } \
	    2>&1 | tee $(PRX_TOP_BUILD)/logs/final.log

$(PRX_TOP_BUILD)/eco_routed.odb: $(PRX_TOP_BUILD)/final_routed.odb flow/scripts/top_eco.tcl flow/scripts/top_parasitics.tcl flow/scripts/top_budgets.tcl \
    flow/scripts/top_edge_diodes.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) TOP_THREADS=$(PRX_TOP_ROUTE_THREADS) \
	    $(PRX_TOP_OPENROAD) flow/scripts/top_eco.tcl; } 2>&1 | tee $(PRX_TOP_BUILD)/logs/eco.log

$(PRX_TOP_BUILD)/final/prx_top.odb: $(PRX_TOP_BUILD)/eco_routed.odb flow/scripts/top_eco_antenna.tcl flow/scripts/top_extract.tcl \
    flow/scripts/top_port_nets.tcl flow/scripts/top_parasitics.tcl flow/scripts/top_edge_diodes.tcl
	rm -f $@
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $<) TOP_THREADS=$(PRX_TOP_ROUTE_THREADS) \
	    $(PRX_TOP_OPENROAD) flow/scripts/top_eco_antenna.tcl; } 2>&1 | tee $(PRX_TOP_BUILD)/logs/eco_antenna.log

# Resumes the antenna rounds on the final database, up to TOP_ECO_ANTENNA_ROUNDS more, and writes the final
# files again.
.PHONY: top-eco-antenna-resume
top-eco-antenna-resume:
	cp $(PRX_TOP_BUILD)/final/prx_top.odb $(PRX_TOP_BUILD)/final_before_resume.odb
	{ time env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $(PRX_TOP_BUILD))/final_before_resume.odb \
	    TOP_THREADS=$(PRX_TOP_ROUTE_THREADS) $(PRX_TOP_OPENROAD) flow/scripts/top_eco_antenna.tcl; } 2>&1 \
	    | tee $(PRX_TOP_BUILD)/logs/eco_antenna_resume.log

# GDS
# The partition's and the SRAMs' layouts are merged in. The .lyt is written beside the DEF, because KLayout
# counts its LEF paths from the DEF's folder.
top-gds: $(PRX_TOP_BUILD)/final/prx_top.gds

$(PRX_TOP_BUILD)/final/prx_top.gds: $(PRX_TOP_BUILD)/final/prx_top.odb $(PRX_RX_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PRX_TOP_PLATFORM)/sg13g2.lyt \
	    --output $(@D)/prx_top.lyt --reference-dir $(abspath $(@D)) \
	    --lef-files $(PRX_TOP_PLATFORM)/lef/sg13g2_tech.lef $(PRX_TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(PRX_TOP_SRAM)/lef/$(PRX_TOP_SRAM_NAME).lef $(abspath $(PRX_RX_VIEWS))/prx_rx.lef \
	    --map-files $(PRX_TOP_PLATFORM)/sg13g2.map
	{ time klayout -zz -rd design_name=prx_top -rd in_def=$(@D)/prx_top.def \
	    -rd in_files="$(PRX_TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(PRX_TOP_SRAM)/gds/$(PRX_TOP_SRAM_NAME).gds $(abspath $(PRX_RX_GDS))" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/prx_top.lyt -rd layer_map=$(PRX_TOP_PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py; } 2>&1 | tee $(PRX_TOP_BUILD)/logs/gds.log || true
	# The SRAM's LEF also holds its bit-cell kit, which has no GDS of its own and is not instantiated. The
	# streamer counts those cells as errors in its exit status, so the log is judged instead.
	! grep -E 'ERROR|WARNING' $(PRX_TOP_BUILD)/logs/gds.log | grep -v "LEF Cell 'RM_IHPSG13_2P_BITKIT_"
	grep -q 'No orphan cells in the final layout' $(PRX_TOP_BUILD)/logs/gds.log
	test -s $@

# STROBE AND READ-DATA PROBE
# Arrivals and slacks at the partitions' strobe and read-data pins on one top stage database (see
# flow/scripts/top_strobe_probe.tcl). It reads the database only.
PROBE_ODB ?= $(PRX_TOP_BUILD)/cts.odb
PROBE_REPORT ?= build/reports/strobe_probe.txt

.PHONY: top-strobe-probe
top-strobe-probe:
	test -f $(PROBE_ODB) || { echo "no database $(PROBE_ODB)"; exit 1; }
	mkdir -p $(dir $(PROBE_REPORT))
	env $(PRX_TOP_STAGE) TOP_ODB=$(abspath $(PROBE_ODB)) PROBE_REPORT=$(abspath $(PROBE_REPORT)) \
	    $(PRX_TOP_OPENROAD) flow/scripts/top_strobe_probe.tcl > $(PROBE_REPORT:.txt=.log) 2>&1 \
	    || { tail -20 $(PROBE_REPORT:.txt=.log); exit 1; }
	cat $(PROBE_REPORT)
