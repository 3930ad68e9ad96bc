.PHONY: checks check-latency check-latency-netlist check-four-state check-power check-top-placed check-reset-hazards

CHECKS_BUILD := build/checks
CHECKS_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_HARNESS := $(CHECKS_BUILD)/latency/Vharness
CHECKS_TOP_NETLIST := build/prx_top/synth/prx_top.v

# check-budgets comes from flow/handoff.mk and reads the hand-off's resolved SDCs.
checks: check-latency check-latency-netlist check-four-state check-power check-flat check-topmetal2 check-budgets check-top-placed \
    check-reset-hazards check-rx-restart check-antenna-strict

# LATENCY MONITOR
# The bench, built with our monitor around it. It is built at -O0 for the same
# reason as the reset-hazard harness below (17 to 26 minutes at -O1).
$(CHECKS_HARNESS): $(CHECKS_RTL) tb/prx_tb.sv tb/cells/sg13g2_slgcp_1.v checks/prx_latency_harness.sv $(CHECKS_SRAM_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prx_latency_harness \
	    -j $(THREADS) --threads 1 --output-split 4000 -MAKEFLAGS OPT_FAST=-O0 +define+FUNCTIONAL \
	    --Mdir $(@D) -o Vharness $(CHECKS_RTL) tb/prx_tb.sv tb/cells/sg13g2_slgcp_1.v $(CHECKS_SRAM_MODELS) \
	    checks/prx_latency_harness.sv > $(CHECKS_BUILD)/latency_build.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/latency_build.log; exit 1; }

check-latency: $(CHECKS_HARNESS)
	checks/check_latency.sh $< $(CHECKS_BUILD)/latency_runs

# The same monitor on the final netlists of both levels, in the workload run.
# Like the power check, it reads what the flow left and rebuilds neither level.
LATENCY_TOP_NETLIST ?= build/prx_top/final/prx_top.v
LATENCY_RX_NETLIST ?= $(RX_BUILD)/final/prx_rx.v

# A passing run leaves a stamp, so that make signoff can run it beside the top's sign-off and the checks
# after it do not repeat it.
LATENCY_THREADS ?= $(THREADS)
check-latency-netlist: $(CHECKS_BUILD)/latency_netlist/passed

$(CHECKS_BUILD)/latency_netlist/passed: $(LATENCY_TOP_NETLIST) $(LATENCY_RX_NETLIST) checks/check_latency_netlist.sh \
    checks/check_latency.sh checks/latency_probes.py checks/prx_latency_harness.sv tb/prx_tb.sv tb/cells/sg13g2_slgcp_1.v
	rm -f $@
	THREADS=$(LATENCY_THREADS) checks/check_latency_netlist.sh $(LATENCY_TOP_NETLIST) $(LATENCY_RX_NETLIST) \
	    $(CHECKS_BUILD)/latency_netlist
	touch $@

# RESET HAZARDS
# The bench with a monitor of the clocked nets that rst_n must not move between
# clock edges, in the two runs that place rst_n against an acknowledge and
# against bank writes.
# Verilator inlines every task of the bench into one process of about 17 MB of
# C++, which no output split divides. GCC takes over 20 minutes on it at -O1 and
# 2 at -O0, so this harness is built at -O0. Both runs still take under a minute.
RESET_HAZARDS_BUILD := $(CHECKS_BUILD)/reset_hazards
RESET_HAZARDS_HARNESS := $(RESET_HAZARDS_BUILD)/Vharness

$(RESET_HAZARDS_HARNESS): $(CHECKS_RTL) tb/prx_tb.sv tb/cells/sg13g2_slgcp_1.v checks/reset_hazards.sv $(CHECKS_SRAM_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reset_hazards \
	    -j 2 --threads 1 --output-split 4000 -MAKEFLAGS OPT_FAST=-O0 +define+FUNCTIONAL \
	    --Mdir $(@D) -o Vharness $(CHECKS_RTL) tb/prx_tb.sv tb/cells/sg13g2_slgcp_1.v $(CHECKS_SRAM_MODELS) \
	    checks/reset_hazards.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

check-reset-hazards: $(RESET_HAZARDS_HARNESS) checks/reset_hazards.sh
	checks/reset_hazards.sh $< $(RESET_HAZARDS_BUILD)/runs

# FOUR-STATE RESET
check-four-state: $(CHECKS_TOP_NETLIST) $(RX_NETLIST) checks/prx_four_state_tb.sv
	checks/check_four_state.sh $(CHECKS_TOP_NETLIST) $(RX_NETLIST) $(CHECKS_BUILD)/four_state

# IDLE POWER
# The rule reads the final databases of both levels and the typical-corner
# parasitics that sign-off extracted from them, and rebuilds neither level.
POWER_RX_ODB ?= $(RX_BUILD)/final/prx_rx.odb
POWER_RX_SPEF ?= build/signoff/prx_rx/parasitics/typ_1p20V_25C.spef
POWER_TOP_ODB ?= build/prx_top/final/prx_top.odb
POWER_TOP_SPEF ?= build/signoff/prx_top/parasitics/typ_1p20V_25C.spef

check-power: $(CHECKS_HARNESS)
	PLATFORM_DIR=$(PLATFORM_DIR) checks/check_power.sh $< $(POWER_RX_ODB) $(POWER_RX_SPEF) \
	    $(POWER_TOP_ODB) $(POWER_TOP_SPEF) $(CHECKS_BUILD)/power

# FLAT TIMING AND TOPMETAL2
# Flat timing reads the netlists and parasitics of the last sign-off run of each level.
.PHONY: check-flat check-topmetal2
check-flat:
	PLATFORM_DIR=$(PLATFORM_DIR) checks/check_flat.sh $(CHECKS_BUILD)/flat

check-topmetal2: build/prx_top/final/prx_top.gds
	klayout -b -r checks/tm2_spacing.py -rd gds=$< -rd report=$(CHECKS_BUILD)/topmetal2.txt
	cat $(CHECKS_BUILD)/topmetal2.txt

# STRICT ANTENNA DECK
# Sign-off's antenna check sees a macro only through its LEF, and the kit's antenna.drc credits a diode or
# driver to every layer once any metal joins it. The top's GDS, macros included, is read with a copy of
# the kit's deck that credits them only from the layer that joins them. check-antenna-cases runs that copy
# on three small layouts with known verdicts.
.PHONY: check-antenna-strict check-antenna-cases
# A passing run leaves a stamp, so that the checks after the top's sign-off do not repeat it.
ANTENNA_THREADS ?= $(THREADS)
check-antenna-strict: $(CHECKS_BUILD)/antenna/passed

$(CHECKS_BUILD)/antenna/passed: build/prx_top/final/prx_top.gds checks/antenna_strict.sh checks/antenna_report.py
	rm -f $@
	checks/antenna_strict.sh $< prx_top $(@D) $(ANTENNA_THREADS)
	touch $@

check-antenna-cases:
	checks/antenna_cases.sh $(CHECKS_BUILD)/antenna_cases

# PLACED TOP
# CI checks the top at its floorplan, before chains 16 to 23 are stitched and the grid is built. The placed
# database is held to the same check, which then traces those chains and reads its layers and grid.
check-top-placed: build/prx_top/placed.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_top_floorplan.tcl

# ENGINE LOCKSTEP
# The engine at LOCKSTEP_REFERENCE and the work tree's, driven alike and compared at
# every port on every cycle. It checks a retiming of the engine and is kept out of checks.
.PHONY: check-engine-lockstep
LOCKSTEP_REFERENCE ?= f5e575a
LOCKSTEP_BUILD ?= $(CHECKS_BUILD)/engine_lockstep

check-engine-lockstep: checks/engine_lockstep.sh checks/engine_lockstep_tb.sv
	THREADS=$(THREADS) checks/engine_lockstep.sh $(LOCKSTEP_BUILD) $(LOCKSTEP_REFERENCE)

# PARTITION LOCKSTEP
# The receiver partition of release 1.0 against the work tree's, in the same way. It checks
# the partition's clock gating for idle power and is kept out of checks as well. Since the restart
# mend (4729236) the partition drops the waves of a pulse that a new wake cuts short, which release
# 1.0 sent, so the two are expected to differ wherever the lockstep restarts a pulse.
.PHONY: check-rx-lockstep
RX_LOCKSTEP_REFERENCE ?= 4d07b02
RX_LOCKSTEP_BUILD ?= $(CHECKS_BUILD)/rx_lockstep

check-rx-lockstep: checks/rx_lockstep.sh checks/rx_lockstep_tb.sv
	THREADS=$(THREADS) checks/rx_lockstep.sh $(RX_LOCKSTEP_BUILD) $(RX_LOCKSTEP_REFERENCE)

# PARTITION RESTART
# Restarted pulses against pulses that the same partition runs from idle.
.PHONY: check-rx-restart

check-rx-restart: checks/rx_restart.sh tb/prx_rx_restart_tb.sv
	checks/rx_restart.sh $(CHECKS_BUILD)/rx_restart

# ENGINE ARITHMETIC
# The retimed adder against the frozen one (formal), and the carry-save multiplier against the
# exact product (random and corner operands). Like the lockstep, they are kept out of checks.
.PHONY: check-adder-equiv check-multiplier
ADDER_REFERENCE ?= f5e575a

check-adder-equiv: rtl/top/prx_engine_adder.sv checks/check_adder_equiv.sh
	REFERENCE=$(ADDER_REFERENCE) checks/check_adder_equiv.sh $(CHECKS_BUILD)/adder_equiv

check-multiplier: rtl/top/prx_engine_multiplier.sv checks/multiplier_exact_tb.sv checks/check_multiplier.sh
	checks/check_multiplier.sh $(CHECKS_BUILD)/multiplier
