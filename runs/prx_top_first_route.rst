First routed top
================

Run R16 takes placement E (R14) through the clock tree, global routing,
detailed routing, fill, extraction, the ECO stage and the GDS stream, all by
``make -f flow/prx_top.mk build/prx_top/final/prx_top.gds``. It is the first
top at full size with a GDS, and it is dirty: the router leaves 2,467
violations over the SRAMs next to the engine band.

Clock tree
----------

The tree builder reads each partition's earliest and latest clock tree path
from its view (1.94 and 2.47 ns, slow) and drove the partition pins at 1.52
to 1.70 ns, while the top's registers arrived at 3.75 to 4.37 ns. The tree
stage now adds buffers beside each partition pin until the middle of the two
paths meets the mean of the top's registers:

.. code-block:: text

   u_rx_a1/clk arrives at 1.829 ns for a target of 1.863 ns, 2 buffers added
   u_rx_a2/clk arrives at 1.846 ns for a target of 1.863 ns, 3 buffers added
   u_rx_b1/clk arrives at 1.846 ns for a target of 1.863 ns, 1 buffers added
   u_rx_b2/clk arrives at 1.905 ns for a target of 1.863 ns, 3 buffers added

The first attempt built the tree with the builder's default non-default
rule. Global routing then dropped the rule net by net while congestion
remained, and restarted its 15 iterations after each one:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_176_clk

The tree is now built with ``-apply_ndr none``.

Global and detailed routing
---------------------------

Global routing with 15 congestion iterations ended with a total overflow of
1,494, nearly all of it vertical over bank 3 (y 1,900 to 2,200 um) and in
the side gaps at the height of a1's and a2's pins, on the waves, the read
data of pairs P0 and P1 and the read crossbar:

.. code-block:: text

   Metal2          508572        106266           20.89%             0 /  3 / 693
   Metal4         1248785        160488           12.85%             1 /  5 / 674
   Total          4373715        684901           15.66%             7 / 11 / 1494

With that congestion left, ``repair_antennas`` in the global-route stage
re-routed the nets near each congested tile and had not ended after 25
minutes, so antennas are now repaired after detailed routing only.

Detailed routing (20 iterations, 12 threads, 40 minutes) fell from 19,734
violations to 1,901 at iteration 16 and ended at 2,467, of them 2,100 shorts
on Metal4 and Metal5 over the SRAMs of bank 3 and its neighbours. A round
of antenna repair with 5 more iterations left 6 antenna nets but raised the
violations to 4,778, so the flow keeps the database from before that round
and has the round switched off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed (R14)
     - +0.033 ns
     - 0
     - not repaired
   * - clock tree
     - +0.064 ns
     - 0
     - +0.040 ns
   * - global route, repaired
     - -0.556 ns
     - -5.191 ns
     - +0.051 ns
   * - final, extracted (nominal RC)
     - -2.547 ns
     - -100.361 ns
     - -0.028 ns

All in functional mode with the test controls held, slow corner for setup.
Setup after routing is 2 ns worse than at global routing, because the
routes round the shorts detour.

Sign-off
--------

S1 is ``signoff run signoff/prx_top.toml`` with every check. Lock, design,
bench, coverage, mutants, size, gatesim, structure, placement, macros,
grid, power, ir, corners, parasitics, constrained, exceptions and sdc pass
(several print FAIL in S1 only because their pending rows from before the
routed top were still listed). These miss:

.. code-block:: text

   routing      1,681 Metal4 and 481 Metal5 shorts, 145 and 165 spacing, 39 cut spacing, 140 via shorts,
                nearly all with VDD over bank 3
   antenna      233 nets, worst ratio 275.04 against 200
   slack        setup/func/slow -3.5135 ns, u_rx_b1/wave_valid to g_bank[1].u_bank/w1_q[7]; 254 endpoints
                hold/func/fast -0.043532 ns, g_bank[0].u_bank/w1_addr[5] to the macro's A_ADDR[5]
                recovery/shift/slow -19.425 ns, rst_n to u_frontend/u_ack_sync/stage1
   electrical   slow: 614 pins over slew (4.71 ns against 2.507), 312 over capacitance (886 fF against 600)
   clocks       clock-pin slew 353.62 ps against 150 at typical, pair_enable[3]
   lvs          1 short: VDD with VSS with bank_data_q[64]
   drc          M4.b 45, M4.e 17, M5.b 86, M5.e 2, V4.b 24, all over the SRAMs beside the engine band
   record       runs/signoff.csv has no row for prx_top yet

The whole run took 56 minutes, most of it in the DRC deck (3,334 s).

S1 ran without ``[[inserted]]`` for the top's own scan chains and without
``[[crossing]]`` entries, so equiv, rtl and crossings failed on scan paths
and 2,566 unlisted crossings. With both added, S2 (equiv, crossings) and S3
(rtl) pass; rtl rests on random cycles for 2 of 22,921 compare points.

The recovery miss in shift mode is a constraint fault: there ``rst_n`` is
an input of ``clk`` with a 20 ns input delay, and its path into the reg_clk
domain is also bounded by the 8.70 ns limit of the clock crossing.

Own checks on R16
-----------------

- Flat timing (X1, ``make check-flat``): setup -3.617 ns (TNS -273.2 ns) at
  the slow corner, hold -0.044 ns at the fast corner, both in func; clk
  insertion 5.780 ns and skew 1.159 ns over 18,330 sinks at the slow corner
  (2.896 and 0.734 ns at the fast corner); worst clock-pin slew 0.431 ns.
  The check also failed, as it should, when the partition's sign-off files
  were missing.
- TopMetal2 spacing (X2): 86 wide lines, no violation.
- Scan shift (X2): 24 chains, 3,300 cycles of 40 ns, all 16 SRAMs' enables
  low throughout.

Not done
--------

- The ECO stage wrote the outputs without a timing round
  (``TOP_ECO_ROUNDS = 0``), because each round costs a detailed route and
  the routing is not clean yet.
- No second global-route attempt with a different floorplan was made in
  this pass.
