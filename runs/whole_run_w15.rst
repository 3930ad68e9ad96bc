Whole run W15: make signoff of 292dad0 from an empty folder, stopped by the session's end
==========================================================================================

W15 is ``make signoff`` in an empty build folder (``/var/cache``) on a
clean clone of ``292dad0``, whose flow files are those of ``278f4a8``. It
ran from 06:25 on a machine of the same kind as W14's (15 cores, 48 GiB,
Intel Xeon at 2.00 GHz), on which every stage took about twice W14's time.
It was stopped by hand at 11:31 in the top's antenna and slew stage,
since the top's sign-off could not have ended within the session: at W15's
stage times a whole ``make signoff`` takes about ten hours on this machine.
Nothing in the flow changed while it ran, and no stage's output was copied
or touched.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - W15 (this machine)
     - W14 (earlier machine)
   * - partition, synthesis to views (4 threads)
     - 37 minutes (global route 6.8, routing 19.4, ECO 4.9), with the CI
       run of ``c5c4d3f`` beside it from 06:27 to 06:50
     - 13 minutes
   * - partition sign-off (S53, 4 jobs, beside the top's flow)
     - 25 minutes, 07:03 to 07:28
     - not timed
   * - top synthesis, placement
     - 1.7, 7.2 minutes
     - about 3 and 4 minutes
   * - top tree stage
     - 16.8 minutes
     - about 5 minutes
   * - top global route (with edge diodes and repair)
     - 31.9 minutes
     - 17.9 minutes
   * - top routing (12 threads)
     - 99.5 minutes
     - 48 minutes
   * - top ECO timing round
     - 47.6 minutes
     - 25.5 minutes
   * - top antenna and slew stage
     - stopped after 62 minutes, in the first round's routing
     - 107.9 minutes
   * - top sign-off, own checks
     - not reached
     - 55 minutes (S52); own checks not read (X22)

Figures
-------

Every figure that W15 reached equals W14's: the flow repeats exactly at its
pinned thread counts, and W14's top from its ECO stage on ran the same
scripts (``278f4a8``).

- Partition sign-off (S53): SIGNOFF PASS, 29 passed; setup +0.613 ns,
  hold +0.078 ns, power_mw 4.281, 20,406 cells, as S48, S50 and S51.
- Top global route: 1,690 edge diodes at the stage's start and 7 after
  repair, 100 partition pins without a row within reach; worst setup
  -6.378 ns and hold -0.006 ns before repair (W14: the same); 155 overflow
  tiles (5 horizontal, 5 vertical at their worst), which routing resolved.
- Top routing: 0 violations at the end of its last pass (96 minutes of
  detailed routing).
- ECO stage: before the round setup -0.367 ns (func), hold +0.061 ns, 29
  slew pins; 3 late-clock buffers; repair of 34 slew and 39 fanout
  violations, 78 setup endpoints (70 cells resized), 26 hold endpoints (24
  hold buffers); 358 nets rerouted; after round 1 setup +0.056 ns, hold
  +0.100 ns, 12 slew and 7 capacitance pins (W14: the same).
- Antenna and slew stage: the first round found 75 antenna violations and
  added 113 diodes (W14: the same); its routing was at 66 violations in
  its eighth pass when W15 was stopped.

Not done
--------

- W15 did not reach the top's GDS, its sign-off, the strict antenna deck,
  the budget check or the own checks, so it is no signed-off run and the
  rows ``partition_budgets`` and ``antenna_strict`` stay in
  ``signoff/pending``.
- At W15's stage times, with the later stages taken at twice W14's, the
  antenna and slew stage would have ended at about 14:05, the top's
  sign-off at about 16:00 and the own checks after it later still; the
  session ends eight hours after its start.

Excerpts
--------

.. code-block:: text

   worst slack max -6.378                                   (grt.log, before repair)
   worst slack min -0.006
   before the round: setup WNS -0.367 ns (func), hold WNS 0.061 ns, 29 slew and 0 capacitance pins (corner parasitics)
   round 1: 358 nets to reroute
   after round 1: setup WNS 0.056 ns (func), hold WNS 0.100 ns, 12 slew and 7 capacitance pins
   [INFO GRT-0012] Found 75 antenna violations.              (eco_antenna.log, round 1)
   [INFO GRT-0015] Inserted 113 diodes.
   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
