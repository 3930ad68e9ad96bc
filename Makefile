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
RX_PLACE_SETTINGS := $(RX_MIN_ROUTING_LAYER) $(RX_MAX_ROUTING_LAYER) $(RX_PLACE_DENSITY) $(RX_SETUP_MARGIN)

# CLOCK TREE SETTINGS
export RX_CTS_CLUSTER_SIZE := 8
export RX_CTS_CLUSTER_DIAMETER := 60
export RX_CTS_BUF_DISTANCE := 100
export RX_HOLD_MARGIN := 0.05
RX_CTS_SETTINGS := $(RX_CTS_CLUSTER_SIZE) $(RX_CTS_CLUSTER_DIAMETER) $(RX_CTS_BUF_DISTANCE) $(RX_HOLD_MARGIN)

.PHONY: rx-synth rx-floorplan rx-place rx-cts rx-route rx-final rx-eco rx-views rx-signoff rx-check rx-early
rx-synth: $(RX_NETLIST)
rx-floorplan: $(RX_BUILD)/2_3_pdn.odb
rx-place: $(RX_BUILD)/3_2_place.odb
rx-cts: $(RX_BUILD)/4_cts.odb
rx-views: $(RX_BUILD)/views/prx_rx.lef $(foreach corner,slow typ fast,$(RX_BUILD)/views/prx_rx_$(corner).lib)

# SYNTHESIS
$(RX_BUILD)/stamps/synth: FORCE
	@$(call stamp,$(RX_RTL) flow/prx_rx/config.mk $(RX_SDC),$(RX_RTL))

$(RX_NETLIST): $(RX_BUILD)/stamps/synth
	rm -rf $(RX_ORFS)
	mkdir -p $(RX_BUILD)/logs
	{ time $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/prx_rx/config.mk \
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

# VIEWS FOR THE TOP
$(RX_BUILD)/stamps/views: FORCE
	@$(call stamp,flow/scripts/rx_abstract.tcl flow/scripts/rx_timing_view.tcl $(RX_COMMON) $(RX_SDC),)

$(RX_BUILD)/views/prx_rx.lef: $(RX_BUILD)/3_2_place.odb $(RX_BUILD)/stamps/views
	$(call openroad_stage,flow/scripts/rx_abstract.tcl,views_lef)

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
$(RX_BUILD)/views/prx_rx_%.lib: $(RX_BUILD)/3_2_place.odb $(RX_BUILD)/stamps/views
	$(call openroad_stage,flow/scripts/rx_timing_view.tcl,views_$*,VIEW_CORNER=$* TIMING_VIEW=1)

# CHECKS
rx-check: $(RX_BUILD)/3_2_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

rx-early: $(RX_BUILD)/3_2_place.odb
	signoff run signoff/prx_rx.toml --early $< --out $(RX_BUILD)/early

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Other levels add their own early runs as prerequisites of ci.
.PHONY: ci ci-function ci-place ci-early
ci: ci-function ci-place ci-early

ci-function:
	signoff run signoff/prx_rx.toml --only lock,design,bench --out build/ci/prx_rx
	signoff run signoff/prx_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/prx_top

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
