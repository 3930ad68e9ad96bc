Whole run W9: one make signoff of the budget mends, stopped in the top's global route
=====================================================================================

W9 is one ``make signoff`` in an empty build folder, on a clean clone of
``e5b6488``. It rebuilt the partition and ran its sign-off beside the top's
flow, as the recipe of ``0910047`` does. The top's global-route stage
stopped in setup repair, so W9 has no top layout, no top sign-off and no
budget figures.

How it ran
----------

- A first ``make signoff`` of ``0910047`` (input budgets only) ran from
  04:02 and was stopped at 04:30, in the top's tree stage, to take the
  output budgets of ``e5b6488`` (E35). Nothing of it was kept: W9 started
  from an empty folder.
- W9 ran from 04:31 to 05:47 (75.5 minutes). The partition's flow took
  22 minutes to its views. Its sign-off (S44) and the top's flow then ran
  side by side, as two processes of the recipe: the top's synthesis started
  at 04:54, about a minute after the views, so the recipe change of
  ``0910047`` did what it was for.
- The top reached its global-route stage at 05:10 (placement 4.8 minutes,
  tree 10.3). The stage stopped after 14.2 minutes, and the recipe's second
  phase (``make -j1 -k top-signoff checks check-scan``) ran it once more and
  stopped at the same place after 12.8 minutes:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 195 endpoints with setup violations.
          0* | ... |   -0.761 |      -36.4 |      -28.0 |    195 | u_engine/u_adder/sum_re\[21\]$_DFF_P_/D
   [ERROR ODB-0372] Attempt to disconnect iterm u_write_xbar/_2442_/B of dont_touch net wave_valid\[0\]_gap_trunk
   Error: top_global_route.tcl, 80 ODB-0372

- The own checks then ran without a top layout (X19): netlist latency,
  idle power and flat timing failed on the missing top files, and make did
  not start TopMetal2 spacing or the budget check, whose inputs were not
  built. Latency on the RTL, four-state reset, reset hazards, partition
  restarts, the placed top's floorplan and scan shift (the top's on its
  tree database, the newest it had) passed. make ended with exit 2.

Cause of the stop
-----------------

The gap trunks are held (dont_touch) from placement to the end of the
global-route stage, so that repair does not split them. A pin swap moves
a load's pin to another net, and a swap on a cell that a held trunk drives
is refused by the database (ODB-0372). W8's repair made no such swap. In W9 the output budgets made the wave paths from
``u_rx_a1`` into the write crossbar violate (-0.200 ns at
``u_rx_a1/wave_valid`` on the global routes, at a margin of 0.35 ns), and
the repair reached ``u_write_xbar/_2442_``. The mend (``2ebd106``)
leaves pin swaps out of every setup repair that runs while the trunks are
held: placement, tree and global route. Repair's last gasp swaps pins
whatever the sequence, and ``9d867a0`` skips it in the same stages.

Figures that W9 did give
------------------------

The partition with sg13g2_buf_8 port buffers on its 70 outputs:

.. code-block:: text

   SIGNOFF FAIL prx_rx (not signed off): 28 passed; failed: record
       fail power_mw: 4.2808, recorded as 4.1726 (within 0.0835)
       fail setup_slack_ns: 0.61331, recorded as 0.41913 (within 0.174)
       fail wire_length_um: 7.4578e+05, recorded as 7.3067e+05 (within 1.46e+04)

Every other check of the partition passed (S44): setup +0.613 ns, hold
+0.078 ns, cell area 374,409 um2 (W8's partition: 373,451 um2 recorded).
The three figures moved with the stronger port buffers, and were renewed
with ``--only power,slack,routing --record`` in W9's clone (S45).

The top's budget figures on its estimates, worst slack of each placement
against the max delays of ``top_budgets.tcl``:

.. list-table::
   :header-rows: 1

   * - stage
     - inputs (margin 0.10 ns)
     - outputs (margin 0.35 ns)
   * - tree
     - +0.241 ns (``u_rx_a2/gate_start``) to +0.555 ns
     - +0.214 ns (``u_rx_a1/wave_pos[0]``) to +0.848 ns
   * - global route, before repair
     - +0.571 ns (``u_rx_a1/nco_reset``) to +0.712 ns
     - -0.200 ns (``u_rx_a1/wave_valid``) to +0.825 ns

The read data of ``u_rx_b1``, which read -0.221 ns on W8's tree database
at the same margin (E35), read +0.688 ns at W9's tree stage. The tree put
the partitions' registers at 3.844 to 4.116 ns against the top's target of
4.047 ns at the slow corner (W8: 3.987 to 4.170 ns), as the lead of
0.08 ns asks.

Not done
--------

- No top layout, so neither level is signed off by one run, and the
  budget check has no figures. The issue stays open.
- The mend was tried from placement to the end of the global-route stage
  on W9's partition: with ``2ebd106`` repair's last gasp still swapped pins
  on 13 instances, none on a held trunk (E36); with ``9d867a0``, which skips
  the last gasp too, it swapped none (E37). The rest of the flow was not
  run on it.
