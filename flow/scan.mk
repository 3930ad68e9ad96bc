# SCAN SHIFT SIMULATION
# Each level is simulated from its latest database. The top fills its
# partitions in with the partition netlist, so it runs after the partition.
.PHONY: check-scan check-scan-rx check-scan-top
check-scan: check-scan-rx check-scan-top

check-scan-rx:
	checks/scan_shift.sh prx_rx

check-scan-top: check-scan-rx
	checks/scan_shift.sh prx_top
