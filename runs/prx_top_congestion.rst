Top congestion at placement
===========================

Run R3 met setup at placement (+0.107 ns) but its global route overflowed in
the side gaps, over the bank column and over the partitions. We re-synthesized
the top from the current RTL and placed it twice more (R6, R7) with the
partitions' views of 18:51. Neither run is routable yet, and both miss setup,
so the scripts are not finished.

Diagnosis
---------

Global placement reported its own estimate as hopeless from the start, and
the router gave up with congestion:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 83310 (39.54%)
   [WARNING GRT-0115] Global routing finished with congestion.

We counted the cells that R3 placed in the two side gaps and the nets whose
pins lie both above and below a horizontal cut through bank 4, where every
vertical route must use a gap:

.. code-block:: text

   west gap  u_engine 3302  u_write_xbar 63
   east gap  u_engine 1254  u_regs 547  u_sequencer 240  u_write_xbar 75
   cut at y = 1330 um   west 515 nets   east 521 nets

With Metal2 at a 0.65 adjustment and Metal4 at 0.15, a 152.64 um gap has
about 381 vertical routes, so both gaps were over by a third before the cells
in them took their share. The seed placement fences had been dropped for the
timing-driven placement, so the engine, the register block and the sequencer
spread into the gaps, and the write crossbar sent eight bank buses up and down
instead of four waves.

Changes
-------

- The regions stay through the whole placement.
- Every write crossbar gate whose fan-out ends at the W1 flops of one pair
  joins that pair's channel (about 790 cells a pair). The shared decode stays
  free.
- Buffers from repair join the nearest region within 120 um before each
  legalization, and free cells may move up to 800 um. Without this, 548 cells
  over the SRAMs could not be legalized (DPL-0036).
- In R7 the register block's raw readback select (449 cells) is placed in the
  engine band. In R6 it pulled all 256 lane bits to the south-east corner.
- Metal2 keeps half of its tracks (adjustment 0.5), which gives about 429
  vertical routes a gap. The adjustments are now set just before the global
  route, so that the placer does not read them.
- Routability mode is off, because it inflated nothing in R3. Timing-driven
  mode is off, because inside the fences it stopped with
  ``[CRITICAL RSZ-2008] buffering pin u_regs/_1821_/Y: wire step options empty``.
- The check route uses 10 congestion iterations instead of 30.

We also tried soft blockages over the gaps. The placer counted their area as
fixed area in every region (utilizations down to -125%) and diverged with
GPL-0305, so we removed them.

Results
-------

Overflow is given as tiles with overflow and total overflow, vertical then
horizontal. The router stops reporting after 10,000 tiles of one direction,
and every run reached that limit for vertical tiles, so those figures are
lower bounds. R3 used 30 congestion iterations, and R6 and R7 used 10.

.. list-table::
   :header-rows: 1

   * - area
     - R3 (before)
     - R6 (fences, crossbar in channels)
     - R7 (R6 and readback in engine band)
   * - west gap
     - 221/475, 1/1
     - 711/1,003, 0/0
     - 77/77, 1/1
   * - east gap
     - 295/509, 50/59
     - 787/1,215, 30/43
     - 262/274, 6/6
   * - bank column
     - 2,861/4,754, 1,208/1,339
     - 7,210/11,410, 371/460
     - 9,601/16,536, 7,760/30,304
   * - partitions and bands
     - 6,623/7,462, 2,716/2,824
     - 1,292/1,453, 602/634
     - 60/60, 26/29
   * - cells in the gaps, west and east
     - 3,409 and 2,164
     - 52 and 58
     - 49 and 38
   * - nets across bank 4, west and east
     - 515 and 521
     - 463 and 667
     - 395 and 545
   * - setup WNS and TNS, slow corner (ns)
     - +0.107, 0
     - -1.503, -203.1
     - -3.829, -418.7
   * - placement and route time
     - 37:49
     - 12:17
     - 12:52

The gaps and the partitions are nearly clear in R7. The overflow moved into
the bank column, with most of it in pair P1 and its banks (y = 1,950 to
2,400 um, horizontal) and at the edges of the engine band. The east gap still
carries about 545 nets at bank 4, of which 99 belong to the register block,
32 are ``engine_cycles`` and 31 come from the sequencer.

Setup got worse because placement is no longer timing driven. In R6 the worst
path runs through a string of about 35 ``rebuffer`` cells in the normalizer.
Removing the 55 buffers that drive only another such buffer, followed by
another repair without buffering, gave only -1.390 ns (TNS -63.4). In R7 the
worst path is bank 2's own adder (``w3_i`` to ``w4_i``), which reaches 5.9 ns
at its last gate and then passes a string of more than 20 ``rebuffer`` cells.
The same removal on R7 left it at -3.829 ns, and a repair without buffering
afterwards gave -2.181 ns. A placement with buffering left out of the setup
repair (R8) reached -17.938 ns (TNS -5,415), because the ``buf_1`` fan-out
trees from the design-rule repair then stay as they are. We stopped R8 during
its global route and went back to R7's settings.

Not done
--------

- The flow scripts were set back to R3's, which meet setup at placement,
  because R6 and R7 miss it by far more than their routing gains. R7's
  scripts are not part of the flow.
- No routed result after R7. Its fixes are untested with timing-driven
  placement, and setup is 3.4 ns short of the -0.44 ns that placement must keep.
- The record has no per-layer overflow table. The check route now prints one
  (``-verbose``), but R6 and R7 ran without it.
- Hold, the clock tree and detailed routing were not run.
- The testbench was not run, because the RTL is unchanged.
