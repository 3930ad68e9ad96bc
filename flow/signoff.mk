# WHOLE SIGN-OFF
# Every level from its sources to its sign-off, then the project's own
# checks. -k carries on past a failure, so one run shows every miss.
# The partition is built first. Its sign-off then runs beside the top's
# flow, as two processes of this recipe rather than jobs of one make: under
# a -j2 make the top's synthesis never started beside the partition's
# sign-off. The strict antenna deck and the latency monitor on the final
# netlists (49 minutes in W11, most of it the netlists' build) run beside
# the top's sign-off, as jobs of the same make: two makes would each remake
# the stamps of the stages they depend on, and one removed the other's. The
# other checks follow, since they read both levels' sign-off results.
.PHONY: signoff top-signoff
signoff:
	status=0; \
	$(MAKE) -j1 -k rx-views $(RX_NETLIST) || status=1; \
	if [ $$status = 0 ]; then \
	    signoff run signoff/prx_rx.toml -j $(THREADS) --out build/signoff/prx_rx & rx=$$!; \
	    $(MAKE) -j1 -k $(PRX_TOP_BUILD)/final/prx_top.gds & top=$$!; \
	    wait $$rx || status=1; \
	    wait $$top || status=1; \
	fi; \
	$(MAKE) -j3 -k top-signoff check-antenna-strict check-latency-netlist ANTENNA_THREADS=3 LATENCY_THREADS=2 || status=1; \
	$(MAKE) -j1 -k checks check-scan || status=1; \
	exit $$status

top-signoff: $(PRX_TOP_BUILD)/final/prx_top.gds
	signoff run signoff/prx_top.toml -j 12 --out build/signoff/prx_top

# WORST SETUP PATHS
# Ten a mode and corner on the top that sign-off read, named by class, for the run records.
.PHONY: top-worst-paths
top-worst-paths:
	mkdir -p build/reports
	rm -f build/reports/top_paths_*
	for mode in func shift; do for corner in slow typ fast; do \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_REPORT=build/reports/top_paths_$${mode}_$$corner.txt \
	    TOP_SIGNOFF=build/signoff/prx_top RX_VIEWS=$(RX_BUILD)/views TOP_SDC=constraints/prx_top.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	    sta -no_init -exit flow/scripts/top_worst_paths.tcl > build/reports/top_paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for mode in func shift; do for corner in slow typ fast; do \
	    test -s build/reports/top_paths_$${mode}_$$corner.txt || { echo "no paths for $$mode $$corner"; exit 1; }; \
	    cat build/reports/top_paths_$${mode}_$$corner.txt; done; done

# PORT SLACK
# Worst setup and hold slack at each group of the top's ports, for the integration notes. Each session
# loads the whole top, so only the slow and fast sessions of one mode run together.
TOP_SIGNOFF ?= build/signoff/prx_top
RX_VIEWS ?= $(RX_BUILD)/views
PORT_SLACK_DIR ?= build/reports/port_slack
.PHONY: top-port-slack
top-port-slack:
	mkdir -p $(PORT_SLACK_DIR)
	rm -f $(PORT_SLACK_DIR)/top_ports_*
	for mode in func shift; do \
	    for corner in slow fast; do \
	        PORTS_MODE=$$mode PORTS_CORNER=$$corner PORTS_REPORT=$(PORT_SLACK_DIR)/top_ports_$${mode}_$$corner.txt \
	        TOP_SIGNOFF=$(TOP_SIGNOFF) RX_VIEWS=$(RX_VIEWS) TOP_SDC=constraints/prx_top.sdc \
	        PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	        sta -no_init -exit flow/scripts/top_port_slack.tcl > $(PORT_SLACK_DIR)/top_ports_$${mode}_$$corner.log 2>&1 & \
	    done; wait; \
	done
	for mode in func shift; do for corner in slow fast; do \
	    test -s $(PORT_SLACK_DIR)/top_ports_$${mode}_$$corner.txt || { echo "no port slack for $$mode $$corner"; exit 1; }; \
	    cat $(PORT_SLACK_DIR)/top_ports_$${mode}_$$corner.txt; done; done
