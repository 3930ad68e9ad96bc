Whole run W8: the reset mends signed off
========================================

W8 built the RTL of ``972aed3`` (the three reset and restart mends of
``4729236``, and the register front end's request level falling at the
read-data edge again) to GDS, with the ECO scripts as they stood at
``62f8602``, and ran sign-off and the own checks on ``62f8602``. Both
levels pass sign-off (S42, S43).

.. image:: pictures/prx_top_w8_layout.png

How it ran
----------

W8 is a clone of ``main`` with its own build folder. Its steps were those
of ``make signoff``, run as make targets of the same folder, and not one
``make signoff``:

- The partition's build was copied from W7 (same RTL, scripts and
  constraints). Its stamps matched, so make rebuilt none of its stages.
- A first ``make signoff`` was stopped after 15 minutes. Its ``-j2`` make
  had started the partition's sign-off, but never the top's synthesis
  beside it (a job slot appears to have been taken by a child of the
  sign-off and not returned; this was not read further).
- ``make build/prx_top/final/prx_top.gds`` ran from 18:27. Its ECO stage
  stopped in round 2 (below). The round-1 database that the stage had
  written was then taken as its output, which is what ``9c8ee80``'s loop
  rule gives, and the database was touched so that make took it as newer
  than that change. ``make`` then ran the antenna and slew stage and the
  GDS (from 21:19, restarted once after 5 minutes to take ``62f8602``).
- ``make rx-signoff`` (S42) ran beside the top's ECO stage, and
  ``make top-signoff`` (S43) from 22:05. The own checks ran as ``make
  check-latency-netlist check-topmetal2 check-top-placed check-scan
  check-latency check-four-state check-reset-hazards check-rx-restart``
  beside S43 and ``make check-flat check-power check-budgets`` once S43 had
  written its parasitics.
- A dry run (``make -n``) of the GDS target at 21:14 ran the synthesis
  recipe's inner ``make -n`` and overwrote ``logs/synth.log``. The netlist
  (18:27) was not touched. Synthesis had taken 1.2 minutes.

Top stage times: placement 5.6 minutes, tree 11.8, global route 19.4,
routing 85.2 (12 threads), ECO timing round 42.2, antenna and slew rounds
43.0.

Causes and fixes
----------------

W7's top missed setup by 0.160 ns on the engine's result path and slew on
two gap-trunk loads (S40). Both were read on W7's own databases before W8
(E29 to E32).

Setup. The route stage's own report reads the extraction without the slow
corner's capacitance scaling of 1.12, so W7's route ended at +0.041 ns
while the ECO round read -0.361 ns. One ECO round, with repair's default
sequence, reached -0.170 ns. A second round (E29, E30) read +0.067 ns on its
estimates and -0.203 ns once extracted, with the result path on the same
cells: its pin swaps and one buffer had left their nets to the estimates,
and the real path did not move. Sizing keeps a net's extracted parasitics,
so each round now sizes first (``25d8c1b``), aimed at 0.2 ns. On W7 that
gave -0.073 ns in one round at 0.05 ns (E32). W8's round read:

.. code-block:: text

   before the round: setup WNS -0.393 ns (func), hold WNS 0.049 ns, 42 slew and 1 capacitance pins
   [INFO RSZ-0051] Resized 62 instances: 62 up, 0 up match, 0 down, 0 VT
   after round 1: setup WNS 0.045 ns (func), hold WNS 0.077 ns, 1 slew and 1 capacitance pins
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_engine/_08876_/Y'
         and net 'u_engine/_03537_' at grid (1522800, 1515600): found route to 1 pins, expected 2

Round 2 had started only for the slew and capacitance pins, and stopped in
design repair. Later rounds now start only on a setup or hold miss
(``9c8ee80``), and the slew rounds catch a stop in design repair
(``62f8602``).

Slew. Design repair found W7's two gap-trunk loads over their limit and
changed nothing on them. The loads stood 1,770 um north of a head that
drove four loads over 2,370 um. A slew round now puts an sg13g2_buf_8
halfway in y, at the load's x, in front of a load still over its limit more
than 1000 um from its driver (``98e40d2``; E31 on W7's final database
cleared both). In W8 the first slew round found three nets, put a buffer in
front of one SRAM address pin and two repeaters on one trunk, and the
second found no pin over its limit:

.. code-block:: text

   gap_crossing_2137/A        2.507    2.673   -0.166 (VIOLATED)
   g_bank[6].u_bank/u_ram_i/u_macro/A_ADDR[6]    0.595    0.698   -0.103 (VIOLATED)
   gap_crossing_2135/A        2.507    2.519   -0.011 (VIOLATED)
   slew round 1: 8 nets to reroute      (eco_slew_1.txt then empty, no antenna violation)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - W7 (S40, S41)
     - W8 (S42, S43)
   * - top setup, func slow
     - -0.160 ns, 34 endpoints
     - +0.043 ns, 0 endpoints
   * - top hold
     - +0.100 ns
     - +0.077 ns
   * - slew pins over limit
     - 4
     - 0
   * - partition setup and hold
     - (gatesim failed)
     - +0.553 ns, +0.078 ns
   * - partition mutants, control mutants
     - not reached
     - 96.7%, 95.0%

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  faults       5 of 5 items passed, 299 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS prx_top: 32 passed; not applicable: frozen, rebuilt

The own checks (X18) pass: latency on the RTL and the final netlists,
four-state reset, reset hazards, partition restarts, flat timing with the
strobes, idle power, TopMetal2, the placed top's floorplan and scan
shift. The budget check (B8) still misses: ``cfg_rdata`` at ``u_rx_a1``
and ``u_rx_b1`` (3.590 and 3.718 ns against 3.50 ns), ``rst_n`` at
``u_rx_a2`` (3.840 ns against 3.50 ns) and lane hold at ``u_rx_a2``
(-0.152 ns against -0.150 ns), see ``signoff/pending``. The strobes, which
release 1.1 missed, are met. A first
call of ``make check-budgets`` ran before S43 had written its report and
stopped in the hand-off rule that reads it, and it was run again after S43.

Not done
--------

- No single ``make signoff`` from an empty build folder was run on this
  tree. The partition's layout is W7's, by matching stamps.
- The strict antenna deck (A6) was not run on W8's GDS.
- ``signoff run --release`` and ``make handoff`` were not run, so W8 is no
  release.
- Round 2 of the ECO stage is still untested after a sizing round; the
  loop no longer starts it when setup and hold are met.

