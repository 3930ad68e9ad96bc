Whole run W11: the first top layout with edge diodes, failed in sign-off on their orientation
============================================================================================

W11 is ``make signoff`` in one clone of ``main`` with its build folder
under ``/var/cache``. It was restarted twice as the flow changed, so it is
not a run from an empty folder: make kept every stage whose inputs had not
changed, by their content stamps. It gave the first top GDS since W8 and
the first of the edge diodes, and the top's sign-off failed on those
diodes.

How it ran
----------

- 01:33, ``b4524c1``: the partition built and signed off (29 passed), the
  top built through its tree stage.
- ``0eecd41`` (diodes placed by the legalizer): the global-route stage ran
  as E38 and the run was stopped in its routing pass.
- 02:43, ``8af276c``: make kept the partition, its sign-off inputs and the
  top's stages through the tree, and ran the global-route stage of
  ``dd8c81a`` (diodes on free sites, as E39), routing, the ECO and antenna
  stages and the GDS. At about 03:55 the clone was brought to ``57c3517``,
  whose changes (bench, fault patch, sign-off configuration, documents)
  touch no stage of the layout, before the top's sign-off started.
- GDS at 05:19; the top's sign-off (12 jobs) and the strict antenna deck
  (3 threads) ran side by side to 06:03 and 05:39; the own checks ran to
  07:12. The make log did not survive the end of the session: the figures
  below are read from the result files in W11's build folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition sign-off (S48)
     - SIGNOFF PASS, 29 passed; setup +0.613 ns, hold +0.078 ns, power 4.281 mW, IR drop 0.037%
   * - top routing
     - 53 minutes, 0 router violations
   * - ECO timing rounds
     - setup -0.528 ns (func) before, -0.052 ns after round 1, +0.126 ns after round 2; hold +0.088 ns; 0 slew or capacitance pins
   * - antenna and slew rounds
     - 84, 14, 2 and 5 violations in sign-off's view, with 137, 22, 5 and 6 diodes added
   * - top sign-off (S49)
     - SIGNOFF FAIL: grid, routing, IR, DRC and LVS failed; the other checks passed: setup +0.122 ns (func, slow), +2.347 ns (shift), hold +0.087 ns, faults 6 of 6, record within bounds
   * - strict antenna deck (A7)
     - ANTENNA PASS: no gate over its rule; 3 gates at 200.1 on Metal4 stand between 200 and 220
   * - partition budgets (B9)
     - every share met in every placement, corner and mode; ``cfg_rdata`` at ``u_rx_a1`` 2.617 ns against 3.50 ns (W8: 3.590), at ``u_rx_b1`` 2.564 ns; ``rst_n`` at most 3.068 ns (``u_rx_a1``; W8: 3.840 at ``u_rx_a2``); lane minimum delay at least -0.079 ns (``u_rx_b2``) against -0.150 ns
   * - own checks (X21)
     - FOUR-STATE PASS, LATENCY PASS on the RTL and the netlists, FLAT PASS with strobes PASS, TopMetal2 PASS (86 wide lines), RX RESTART PASS; idle power read from ``power.txt``: design 8.0%, top 12.1%, partitions 6.3% to 6.7%

Cause of the sign-off failure
-----------------------------

The top's sign-off reported:

.. code-block:: text

   grid    connected/VSS  1561 pins and shapes are cut off: edge_diode_1533/VSS, ...
   routing shorts         1 shorts: VDD to VSS on Metal1 at 25.440 1243.620 um
   drc     NW.a 2718, NW.c 4915, NW.d 11890, pSD.a 4699, Cnt.g1 36, ... (34,697 in all)
   lvs     shorts         VDD with VSS

The global-route stage of ``dd8c81a`` put each edge diode on a free site
and locked it there, but left the new instance in R0. Rows alternate R0
and MX, so the 843 diodes on MX rows (of 1,693) had their VDD pin on the
VSS rail and their well outside the row's; a locked cell is not moved or
turned by detailed placement, and check_placement does not test the
orientation. ``82fcf33`` gives each sited diode its row's orientation and
stops the stage when a diode is off its row or turned (E40).

Not done
--------

- W11 is no run from an empty folder and its top is not signed off.
  Its budget and strict-deck figures are of a layout whose diodes were
  turned; the diodes' antenna protection does not depend on their
  orientation, but the next layout routes anew.
