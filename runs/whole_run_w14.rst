Whole run W14: make signoff from an empty folder, resumed once at the top's ECO stage
=====================================================================================

W14 is ``make signoff`` in an empty build folder (``/var/cache``) on a clean
clone of ``c273ea5``. It stopped in the top's ECO stage, and after the
mend it was resumed with ``make signoff`` in the same folder on
``278f4a8``: make kept every stage whose inputs had not changed, by their
content stamps, and rebuilt the top from its ECO stage on. No stage's
output was copied or touched by hand, but W14 is not one uninterrupted
``make signoff``.

Runs before it
--------------

- W11 (``runs/whole_run_w11.rst``): the top's sign-off failed on edge
  diodes left in R0 on MX rows; mended in ``82fcf33`` (E40).
- W12, on ``82fcf33`` from an empty folder: the ECO stage crashed in
  ``grt::GlobalRouter::removeNet`` when ``remove_buffers`` took the two
  early-clock delay buffers after the round's global route. The recipe's
  second phase then ran two makes that both remade the partition's stage
  stamps, and the partition began again from global placement. The early
  clock moved to the tree stage and the second phase to one make
  (``bfb2c6a``, ``c273ea5``, E41, E42).
- W13, on ``bfb2c6a``: stopped by hand in the partition's flow once E41
  showed that its ECO stage would stop.

How W14 ran
-----------

- 16:05 to 16:18: the partition to its views; its sign-off passed beside
  the top's flow (29 passed, the same figures as S48 and S50).
- The top: synthesis to 16:21, placement to 16:25, tree stage (with the
  early-clock buffers removed) to about 16:30, global route 17.9 minutes
  (1,690 edge diodes in their rows' orientation), routing 16:48 to 17:36.
- 17:36: the ECO stage stopped on ``EST-0104 inconsistent parasitics
  state`` at its first ``repair_design``, after the late-clock buffers had
  been made in the database after the round's estimates. On W14's routed
  database, with the buffers made before the round's global route, the
  first ``repair_design`` stopped on ``RSZ-0074`` (a global route of
  ``u_engine/u_normalizer/_0517_`` that reaches 1 of its 2 pins); with
  placement estimates in every round the round went through (E43). Both
  mends are ``278f4a8``.
- The recipe went on, as ``-k`` makes it, to the top's sign-off and the
  checks without a top layout; it was stopped at 17:55.
- 18:26: ``make signoff`` again in the same folder on ``278f4a8``. The
  partition's stages, the partition's views and the top's stages up to its
  routed database were up to date; the partition's sign-off ran again and
  the top was rebuilt from its ECO stage.
- The resumed ECO stage: before the round setup -0.367 ns (func), hold
  +0.061 ns, 29 slew pins, on the extracted parasitics; 3 late-clock
  buffers; after round 1 setup +0.056 ns, hold +0.100 ns, 12 slew and 7
  capacitance pins (25.5 minutes). The antenna and slew stage found 75,
  14, 6, 1 and 1 antenna violations in sign-off's view and added 113, 18,
  6, 1 and 1 diodes, then 8 trunk repeaters in its slew round; its last
  routing pass ended with 0 violations, and the extracted layout had no
  antenna violation (107.9 minutes, to 20:39).

Sign-off
--------

- The top's sign-off (S52, 12 jobs, 20:40 to 21:35): **SIGNOFF PASS
  prx_top: 32 passed; not applicable: frozen, rebuilt**; setup +0.047 ns
  (func, slow), hold +0.098 ns, faults 6 of 6, record within bounds.
- The partition's sign-off (S51): SIGNOFF PASS, 29 passed.
- The strict antenna deck on the top's GDS (A8): ANTENNA PASS, no gate over
  200.

Not done
--------

- W14 is not one uninterrupted ``make signoff``: it was resumed at the
  top's ECO stage on ``278f4a8``.
- The budget check and the own checks after the top's sign-off were still
  running when this record was written; their results were not read, and
  the build folder did not survive the session's machine (X22).
