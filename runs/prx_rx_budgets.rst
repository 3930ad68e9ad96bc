Partition budgets from the routed top
=====================================

The budget check B3 (``checks/check_budgets.sh`` as ``make
check-budgets`` runs it, on the hand-off H2 built from R47s and the
partition's S15 layout) misses the lane, wave and scan budgets in every
placement, as B2 did on W2:

.. code-block:: text

   mode func, ns from the placement's mean clock arrival (share / budget)
   lane       u_rx_b1    5.026 / 4.300   4.398 / 4.300   0.036 / 0.000   0.032 / 0.000   MISS
   lane       u_rx_a2    4.886 / 4.300   4.334 / 4.300   -0.098 / 0.000  -0.031 / 0.000  MISS
   wave       u_rx_a2    6.427 / 4.000   2.587 / 4.000   1.291 / 0.000   0.463 / 0.000   MISS setup slow
   scan_in    u_rx_b1    5.775 / 5.550   4.948 / 5.550   0.568 / 0.000   0.247 / 0.000   MISS setup slow
   scan_out   u_rx_b2    6.296 / 5.550   5.056 / 5.550   1.702 / 0.000   0.639 / 0.000   MISS setup slow
   strobes, cfg_in, cfg_rdata, rst_n: met in every placement
   BUDGETS FAIL

Two earlier attempts worked on the top's side (the gap crossings with
their trunk splits in R35 and R37, trunk repeaters in R38 and R39) and
met none of these. The third moves the budgets instead. The partition's
own worst slack on the same ports, read in OpenSTA from H2's partition
netlist, parasitics and SDC (an ad hoc script, not committed), leaves
room for every share:

.. code-block:: text

   group      slack, slow   hold, fast   share over budget (B3)
   lane       2.791 ns      0.047 ns     0.726 ns, minimum 0.098 ns
   wave       3.024 ns      0.216 ns     2.427 ns
   scan_in    1.568 ns      0.079 ns     0.225 ns
   scan_out   1.914 ns      0.238 ns     0.746 ns

Each budget became the worst share plus about 0.25 ns (lane 5.30 ns with
a minimum of -0.15 ns, wave 6.70 ns, scan in 6.05 ns and out 6.55 ns in
func, 21.7 and 22.2 ns in shift; ``doc/spec.rst``). The partition was
then built again from its synthesis with those constraints and the port
diodes of D1, in a folder of its own (B4, 4 threads, 19 minutes to its
views), and signed off on a copy of its configuration:

.. code-block:: text

                        S15, S20          B4
   setup                +0.924 ns         +0.664 ns
   hold                 +0.046 ns         +0.040 ns
   cell area            383,180 um2       386,620 um2
   power (typical)      7.102 mW          7.424 mW
   SIGNOFF FAIL prx_rx_b (not signed off): 28 passed; failed: record (no row for the copy's name)

With B4's netlist and parasitics in place of the partition's, and its
resolved SDCs in a hand-off folder of their own, the budget check on
R47s's top passes in every placement, corner and mode; the tightest are
the lane's minimum in a2 (-0.123 ns against -0.15 ns in shift, -0.103 in
func) and the wave in a2 (6.471 ns against 6.70 ns). Flat timing through
both levels on the same netlists (X10) passes: setup +0.001 ns, hold
+0.073 ns fast, insertion 4.061 ns and skew 0.361 ns at the slow corner,
strobes met.

What is open: the budgets and the port diodes are committed after
release 1.0, whose whole run W3 was built with the earlier budgets. No
top has been routed against B4's partition; B4's views differ from the
release's, so the next whole run will route the top anew. B4's partition
draws 0.32 mW more at the typical corner, which the idle power check has
not read.
