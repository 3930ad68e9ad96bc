SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4
OPENROAD := openroad -threads $(THREADS) -exit -no_init -no_splash
export PROJECT_DIR PLATFORM_DIR

# A stamp is rewritten only when the checksums of its files or the text of
# its settings change, so that stages follow content rather than dates.
define stamp
mkdir -p $(@D)
{ printf '%s\n' $(2); sha1sum $(1); } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage, with optional environment settings, and keep its
# log and elapsed time.
define openroad_stage
mkdir -p $(RX_BUILD)/logs
{ time $(3) $(OPENROAD) $(1); } 2>&1 | tee $(RX_BUILD)/logs/$(2).log
endef

# Stream a DEF to GDS with KLayout. The .lyt is written beside the DEF,
# because KLayout counts its LEF paths from the DEF's folder, and a GDS
# streamed from elsewhere loses its vias with only a warning.
define stream_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
    --output $(dir $(1))prx_rx.lyt --reference-dir $(dir $(1)) \
    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --map-files $(PLATFORM_DIR)/sg13g2.map
{ time klayout -zz -rd design_name=prx_rx -rd in_def=$(1) -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
    -rd seal_file= -rd out_file=$(2) -rd tech_file=$(dir $(1))prx_rx.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
    -r $(FLOW_HOME)/util/def2stream.py; } 2>&1 | tee $(RX_BUILD)/logs/$(3).log
! grep -E 'ERROR|WARNING' $(RX_BUILD)/logs/$(3).log
endef

.PHONY: all
all: rx-place

# ---------------------------------------------------------------------------
# PARTITION prx_rx
# ---------------------------------------------------------------------------
RX_BUILD := build/prx_rx
RX_DESIGN := designs/prx_rx.json
ifndef RX_RTL
RX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RX_DESIGN)"))["files"]))')
endif
RX_ORFS := $(RX_BUILD)/orfs
RX_ORFS_RESULTS := $(RX_ORFS)/results/ihp-sg13g2/prx_rx/base
RX_ORFS_REPORTS := $(RX_ORFS)/reports/ihp-sg13g2/prx_rx/base
RX_NETLIST := $(RX_BUILD)/synth/prx_rx.v
RX_SDC := constraints/prx_rx.sdc
RX_COMMON := flow/scripts/rx_common.tcl
export RX_BUILD RX_NETLIST

# FLOORPLAN SETTINGS
export RX_UTILIZATION := 60
export RX_MARGIN := 10
export RX_PIN_LAYER := Metal3
export RX_PIN_PITCH_TRACKS := 3
export RX_OUTER_PINS := adc_data*
RX_FLOORPLAN_SETTINGS := $(RX_UTILIZATION) $(RX_MARGIN) $(RX_PIN_LAYER) $(RX_PIN_PITCH_TRACKS) $(RX_OUTER_PINS)

# SCAN SETTINGS
export RX_SCAN_CHAINS := 4
export RX_SCAN_ENABLE := scan_en
RX_SCAN_SETTINGS := $(RX_SCAN_CHAINS) $(RX_SCAN_ENABLE)

# POWER GRID SETTINGS
export RX_SUPPLY_PIN_LAYER := Metal5
export RX_STRAP_PITCH := 50.4
RX_PDN_SETTINGS := $(RX_SUPPLY_PIN_LAYER) $(RX_STRAP_PITCH)

# PLACEMENT SETTINGS
export RX_MIN_ROUTING_LAYER := Metal2
export RX_MAX_ROUTING_LAYER := Metal4
export RX_PLACE_DENSITY := 0.68
export RX_SETUP_MARGIN := 0.05
# The buffer at each output port (see rx_global_place.tcl).
export RX_OUTPUT_BUFFER := sg13g2_buf_8
RX_PLACE_SETTINGS := $(RX_MIN_ROUTING_LAYER) $(RX_MAX_ROUTING_LAYER) $(RX_PLACE_DENSITY) $(RX_SETUP_MARGIN) \
    $(RX_OUTPUT_BUFFER)

# CLOCK TREE SETTINGS
# The fanout is the Liberty limit, which binds clock nets too. The wire limit
# is in microns, and the pad step is the slow-corner delay of one pad buffer
# driving one more. The tree is built of the largest size and each buffer is
# then cut to the smallest size that drives its net within the effort, with
# the wire estimated at the clock layers' capacitance per micron.
export RX_CTS_BUFFER := sg13g2_buf_16
export RX_CTS_FANOUT := 8
export RX_CTS_WIRE_LIMIT := 400
export RX_CTS_PAD_STEP := 0.12
export RX_CTS_WINDOW := 0.08
export RX_CTS_MAX_SKEW := 0.25
export RX_CTS_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RX_CTS_EFFORT := 6
export RX_CTS_WIRE_CAP := 0.000145
export RX_CTS_WIRE_FACTOR := 1.5
export RX_CTS_PAD_BUFFER := sg13g2_buf_2
export RX_HOLD_MARGIN := 0.05
RX_CTS_SETTINGS := $(RX_CTS_BUFFER) $(RX_CTS_FANOUT) $(RX_CTS_WIRE_LIMIT) $(RX_CTS_PAD_STEP) \
    $(RX_CTS_WINDOW) $(RX_CTS_MAX_SKEW) $(RX_HOLD_MARGIN) $(RX_CTS_SIZES) $(RX_CTS_EFFORT) \
    $(RX_CTS_WIRE_CAP) $(RX_CTS_WIRE_FACTOR) $(RX_CTS_PAD_BUFFER)

# ROUTING SETTINGS
export RX_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.15 Metal4 0.15
export RX_DIODE := sg13g2_antennanp
export RX_ANTENNA_ITERATIONS := 5
export RX_ANTENNA_MARGIN := 20
RX_ROUTE_SETTINGS := $(RX_LAYER_ADJUSTMENTS) $(RX_DIODE) $(RX_ANTENNA_ITERATIONS) $(RX_ANTENNA_MARGIN)

# FINAL SETTINGS
export RX_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RX_ECO_HOLD_MARGIN := 0.05
RX_FINAL_SETTINGS := $(RX_FILL_CELLS) $(RX_ECO_HOLD_MARGIN)

.PHONY: rx-synth rx-floorplan rx-place rx-cts rx-global-route rx-route rx-final rx-eco rx-views rx-signoff rx-check rx-early
rx-synth: $(RX_NETLIST)
rx-floorplan: $(RX_BUILD)/2_3_pdn.odb
rx-place: $(RX_BUILD)/3_2_place.odb
rx-cts: $(RX_BUILD)/4_cts.odb
rx-global-route: $(RX_BUILD)/5_1_grt.odb
rx-route: $(RX_BUILD)/5_route.odb
rx-final: $(RX_BUILD)/6_final.gds
rx-eco: $(RX_BUILD)/final/prx_rx.gds
rx-views: $(RX_BUILD)/views/prx_rx.lef $(foreach corner,slow typ fast,$(RX_BUILD)/views/prx_rx_$(corner).lib) \
    $(RX_BUILD)/final/prx_rx.gds

# SYNTHESIS
$(RX_BUILD)/stamps/synth: FORCE
	@$(call stamp,$(RX_RTL) flow/prx_rx/config.mk flow/scripts/clock_gate.tcl $(RX_SDC),$(RX_RTL))

$(RX_NETLIST): $(RX_BUILD)/stamps/synth
	rm -rf $(RX_ORFS)
	mkdir -p $(RX_BUILD)/logs
	{ time $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/prx_rx/config.mk \
	    WORK_HOME=$(PROJECT_DIR)/$(RX_ORFS) NUM_CORES=$(THREADS) \
	    VERILOG_FILES="$(abspath $(RX_RTL))" do-yosys-canonicalize do-yosys; } 2>&1 \
	    | tee $(RX_BUILD)/logs/1_synth.log
	mkdir -p $(@D)
	cp $(RX_ORFS_RESULTS)/1_2_yosys.v $@
	awk '$$NF ~ /^sg13g2_/ && $$1 ~ /^[0-9]+$$/ { total += $$1; if ($$NF !~ /^sg13g2_(buf|tie)/) logic += $$1 } \
	    END { printf "logic cells %d\nall cells %d\n", logic, total }' \
	    $(RX_ORFS_REPORTS)/synth_stat.txt | tee $(RX_BUILD)/synth/cells.txt

# FLOORPLAN
$(RX_BUILD)/stamps/floorplan: FORCE
	@$(call stamp,flow/scripts/rx_floorplan.tcl $(RX_COMMON) $(RX_SDC),$(RX_FLOORPLAN_SETTINGS))

$(RX_BUILD)/2_1_floorplan.odb: $(RX_NETLIST) $(RX_BUILD)/stamps/floorplan
	$(call openroad_stage,flow/scripts/rx_floorplan.tcl,2_1_floorplan)

$(RX_BUILD)/stamps/scan: FORCE
	@$(call stamp,flow/scripts/rx_scan.tcl $(RX_COMMON),$(RX_SCAN_SETTINGS))

# Scan flops go in before the power grid, because scan replacement on IHP
# fails once the grid is built.
$(RX_BUILD)/2_2_scan.odb: $(RX_BUILD)/2_1_floorplan.odb $(RX_BUILD)/stamps/scan
	$(call openroad_stage,flow/scripts/rx_scan.tcl,2_2_scan)

$(RX_BUILD)/stamps/pdn: FORCE
	@$(call stamp,flow/scripts/rx_pdn.tcl $(RX_COMMON),$(RX_PDN_SETTINGS))

$(RX_BUILD)/2_3_pdn.odb: $(RX_BUILD)/2_2_scan.odb $(RX_BUILD)/stamps/pdn
	$(call openroad_stage,flow/scripts/rx_pdn.tcl,2_3_pdn)

# PLACEMENT
$(RX_BUILD)/stamps/global_place: FORCE
	@$(call stamp,flow/scripts/rx_global_place.tcl $(RX_COMMON) $(RX_SDC),$(RX_PLACE_SETTINGS) $(RX_SCAN_SETTINGS))

$(RX_BUILD)/3_1_global_place.odb: $(RX_BUILD)/2_3_pdn.odb $(RX_BUILD)/stamps/global_place
	$(call openroad_stage,flow/scripts/rx_global_place.tcl,3_1_global_place)

$(RX_BUILD)/stamps/place: FORCE
	@$(call stamp,flow/scripts/rx_place.tcl $(RX_COMMON) $(RX_SDC),$(RX_PLACE_SETTINGS))

$(RX_BUILD)/3_2_place.odb: $(RX_BUILD)/3_1_global_place.odb $(RX_BUILD)/stamps/place
	$(call openroad_stage,flow/scripts/rx_place.tcl,3_2_place)

# CLOCK TREE
$(RX_BUILD)/stamps/cts: FORCE
	@$(call stamp,flow/scripts/rx_cts.tcl $(RX_COMMON) $(RX_SDC),$(RX_PLACE_SETTINGS) $(RX_CTS_SETTINGS))

$(RX_BUILD)/4_cts.odb: $(RX_BUILD)/3_2_place.odb $(RX_BUILD)/stamps/cts
	$(call openroad_stage,flow/scripts/rx_cts.tcl,4_cts)

# ROUTING
# Congestion and timing are judged at global routing, before the long
# detailed routing starts.
$(RX_BUILD)/stamps/global_route: FORCE
	@$(call stamp,flow/scripts/rx_global_route.tcl $(RX_COMMON) $(RX_SDC),$(RX_PLACE_SETTINGS) $(RX_CTS_SETTINGS) $(RX_ROUTE_SETTINGS))

$(RX_BUILD)/5_1_grt.odb: $(RX_BUILD)/4_cts.odb $(RX_BUILD)/stamps/global_route
	$(call openroad_stage,flow/scripts/rx_global_route.tcl,5_1_grt)

$(RX_BUILD)/stamps/route: FORCE
	@$(call stamp,flow/scripts/rx_route.tcl $(RX_COMMON),$(RX_PLACE_SETTINGS) $(RX_ROUTE_SETTINGS))

$(RX_BUILD)/5_route.odb: $(RX_BUILD)/5_1_grt.odb $(RX_BUILD)/stamps/route
	$(call openroad_stage,flow/scripts/rx_route.tcl,5_route)

# FINAL
$(RX_BUILD)/stamps/final: FORCE
	@$(call stamp,flow/scripts/rx_final.tcl $(RX_COMMON) $(RX_SDC),$(RX_FINAL_SETTINGS))

$(RX_BUILD)/6_final.odb: $(RX_BUILD)/5_route.odb $(RX_BUILD)/stamps/final
	$(call openroad_stage,flow/scripts/rx_final.tcl,6_final)

$(RX_BUILD)/6_final.gds: $(RX_BUILD)/6_final.odb
	$(call stream_gds,$(RX_BUILD)/6_final.def,$@,6_final_gds)

# ECO
# The round works on the final database and writes the files that sign-off
# and the top read, even when it changes nothing.
$(RX_BUILD)/stamps/eco: FORCE
	@$(call stamp,flow/scripts/rx_eco.tcl $(RX_COMMON) $(RX_SDC),$(RX_PLACE_SETTINGS) $(RX_FINAL_SETTINGS))

$(RX_BUILD)/final/prx_rx.odb: $(RX_BUILD)/6_final.odb $(RX_BUILD)/stamps/eco
	$(call openroad_stage,flow/scripts/rx_eco.tcl,7_eco)

$(RX_BUILD)/final/prx_rx.gds: $(RX_BUILD)/final/prx_rx.odb
	$(call stream_gds,$(RX_BUILD)/final/prx_rx.def,$@,7_eco_gds)

# VIEWS FOR THE TOP
$(RX_BUILD)/stamps/views: FORCE
	@$(call stamp,flow/scripts/rx_abstract.tcl flow/scripts/rx_timing_view.tcl $(RX_COMMON) $(RX_SDC),)

$(RX_BUILD)/views/prx_rx.lef: $(RX_BUILD)/final/prx_rx.odb $(RX_BUILD)/stamps/views
	$(call openroad_stage,flow/scripts/rx_abstract.tcl,views_lef)

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
$(RX_BUILD)/views/prx_rx_%.lib: $(RX_BUILD)/final/prx_rx.odb $(RX_BUILD)/stamps/views
	$(call openroad_stage,flow/scripts/rx_timing_view.tcl,views_$*,VIEW_CORNER=$* TIMING_VIEW=1)

# SIGN-OFF
rx-signoff: $(RX_BUILD)/final/prx_rx.gds $(RX_NETLIST)
	signoff run signoff/prx_rx.toml -j $(THREADS) --out build/signoff/prx_rx

# CHECKS
rx-check: $(RX_BUILD)/3_2_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

rx-early: $(RX_BUILD)/3_2_place.odb
	signoff run signoff/prx_rx.toml --early $< --out $(RX_BUILD)/early

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Other levels add their own early runs as prerequisites of ci.
.PHONY: ci ci-function ci-place ci-early ci-resets
ci: ci-function ci-place ci-early ci-resets check-antenna-cases

ci-function:
	signoff run signoff/prx_rx.toml --only lock,design,bench --out build/ci/prx_rx
	signoff run signoff/prx_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/prx_top

# The reset-hazard monitor and the partition restart bench run on the RTL.
ci-resets: check-reset-hazards check-rx-restart

# The flow stops on a constraint that matches nothing.
ci-place: $(RX_BUILD)/3_1_global_place.odb
	! grep -E 'STA-03(49|51|61|63|66)' $(RX_BUILD)/logs/3_1_global_place.log
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

ci-early: $(RX_BUILD)/3_1_global_place.odb
	signoff run signoff/prx_rx.toml --early $< --out build/ci/prx_rx.early

.PHONY: clean rx-clean
clean: rx-clean

rx-clean:
	rm -rf $(RX_BUILD)

# Levels that bring their own rules, such as the top, plug in here.
-include $(wildcard flow/*.mk)
