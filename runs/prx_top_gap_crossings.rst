Gap crossings in the bank column
================================

Runs R34a, R34b and the global-route tests GA to GC decide how the top's
routing failure of R16 to R33 is cured. All use the netlist and floorplan of
R31 (120 um centre gap, 92 um side gaps, R32 partition views) and judge the
result at the placement stage's check route (10 congestion iterations).

Cause
-----

The SRAMs block every vertical routing layer (Metal2 and Metal4 by the
floorplan's blockages, Metal1 and Metal3 by their LEF), so inside the bank
column a vertical route can cross a bank row only in a gap: the centre gap
between the I and Q macros or a side gap. A global route's vertical
segments lie at the x of the net's pins (its Steiner points stand on their
grid), so a net between two areas of the column whose pins all lie over the
macros' width has no route inside its bounding box. That is what R17 to R33
showed: the read data from the pair channels to the engine band and the
crossbar nets crossed banks 3 and 4 straight through blocked tiles, because
the detour lay far outside their boxes, whatever the gaps' widths.

On R31's placement a count of such nets (signal nets that span a bank row
while no pin lies in a gap and their pins' width reaches none) gave 1,098,
327 of them read data (``bank_data_i``/``bank_data_q``) and 176 write
crossbar outputs (``update_i``/``update_q``); at bank 4, 608 nets crossed
with all their pins inside the column.

Fix
---

``flow/scripts/top_crossings.tcl`` runs in the placement stage, after a
placement in which the engine band's logic and each pair's banks and
crossbar gates are fenced into their areas. The column is cut by its bank
rows into slots (north band, four pair channels, engine band, south band).
For each signal net that spans a bank row and has pins in a slot, the
driver feeds a buffer in a gap of its own slot, and the loads of every other
slot are driven by a buffer in a gap of their slot. The trunk between those
buffers then has only gap pins, so every vertical segment of its route lies
in a gap. The gap is the side gap where all the net's pins outside the
column lie on one side (the partitions' buses), and the centre gap
otherwise. The buffers are placed by the script on row sites of the gap
(up to 60% of each row), near the middle of a pair channel and toward the
trunk's other end in the bands; the trunks are marked ``dont_touch`` so
that repair adds no buffer between two gaps. Clock nets are left to the
tree stage. ``flow/scripts/top_trapped.tcl`` counts, after the final legal
placement, the nets that still have no route inside their box.

Since the crossings fix where the nets run, the regions stay until the
crossings are in and the timing-driven global placement is dropped: with
the regions kept it diverged (GPL-0307, R21), and without them the
crossbars spread over the column. Detailed placement with the regions kept
after repair ran for over ten minutes and was stopped, so the regions are
dropped once the crossings are in.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - check-route overflow
     - nets without a route in their box
   * - R31
     - floorplan of R29, timing-driven placement, gap region adjustments
     - 6,004
     - 1,098
   * - R34a
     - gap crossings, 978 nets, 2,516 buffers; layer adjustments Metal2 0.65,
       Metal4 0.15 and the gap region adjustments (Metal2 0.1, Metal4 0.05)
     - 6,654
     - 0
   * - GA
     - global route of R34a's placement, same settings
     - 6,654
     -
   * - GB
     - same, without the region adjustments
     - 2,525
     -
   * - GC
     - same, without the region adjustments, Metal2 0.3 and Metal4 0.1
     - 331 (all at the band's centre, where 542 buffers were packed)
     -
   * - R34b
     - R34a with GC's settings, buffers spread by rows (half of each row)
       and toward the trunk's far end
     - 115
     - 12 (trunk ends shifted a few um out of the centre gap by detailed
       placement)

.. code-block:: text

   R34a  Vertical tiles of the west gap beside bank 4 (x 813 to 900 um):
         capacity 15, usage 16 to 18, every tile
   GC    Metal2  1027707  205937  20.04%   0 / 2 / 42
         Metal4  1340557  154671  11.54%   0 / 3 / 67
         Total   4975454  734524  14.76%   9 / 5 / 331
   R34b  Metal2  1027707  196082  19.08%   0 / 4 / 37
         Metal4  1340557  146721  10.94%   1 / 3 / 35
         Total   4975454  705384  14.18%   8 / 7 / 115
   R34b  setup -0.346 ns, hold -0.695 ns at placement (before the tree)

With the crossings in, the gaps' own capacity was the limit: every vertical
tile of the west gap beside bank 4 had a capacity of 15 (two layers of 15
tracks each, reduced) against 16 to 18 routes. The gap region adjustments,
which should have kept 90% of Metal2 and 95% of Metal4 there, made it worse
(GA against GB), in line with the void region tests of R27 and R28, so
they are no longer used. Lower layer adjustments on Metal2 and Metal4 for
the whole die (GC) left 331, all of it around the buffers packed at the
engine band's centre; spreading them (R34b) left 115, in the centre gap at
the channels' edges next to the band, where the channel buffers sat in the
trunks' way. The flow run then places channel buffers round the channel's
middle and keeps them 8 um clear of the macros' edges.

The congestion maps (vertical overflow red, horizontal green) of R34a and
R34b:

.. image:: pictures/prx_top_r34a_congestion.png
   :width: 300

.. image:: pictures/prx_top_r34b_congestion.png
   :width: 300

Setup at placement is -0.346 ns (R34b) against -0.003 ns in R31, since the
placement is no longer timing driven; the engine's operand select paths
are the worst. The tree and global-route stages repair it further.

Flow run R35
------------

R35 takes the gap crossings through the whole top flow (``make top-gds``
in ``build/prx_top``, synthesis to GDS) with the R32 partition views. Five
attempts stopped early and were fixed in the flow before the run went on:

- the crossing buffers could not all be placed with 40% of each row and a
  12 um margin from the macros (60% and 8 um since);
- the seed placement put one pair-enable flop (``pair_enable[2]``) in the
  south band, where the tree stage refuses a sink: each pair's enable flop
  now belongs to its pair's region;
- setup repair at placement had strung 60 single-fanout ``rebuffer`` cells
  on the normalizer path (-1.244 ns); chains are now removed after the
  repair and the repair is run again without new buffers (-0.460 ns);
- the tree stage stopped on EST-0104 (inconsistent parasitics state) when
  a trim round inserted a buffer after a swap: parasitics are estimated
  before each such buffer;
- a partition-edge diode and later antenna repair tried to join a
  ``dont_touch`` trunk (ODB-0373): the trunks are released once timing
  repair is done. Removing rebuffer chains on the global routes crashed in
  ``grt::GlobalRouter::removeNet`` and is done at placement only. Antenna
  repair on the global routes had not ended 25 minutes after its first 269
  diodes and is left to the post-route round.

.. code-block:: text

   placement   nets given gap crossings 978, buffers 2,516; 2 nets without
               a route in their box; check route overflow 238;
               setup -0.460 ns, hold -0.690 ns (before the tree)
   tree        setup -0.972 ns, hold +0.018 ns; clk 3.63 to 4.43 ns
               (top sinks, placement parasitics), reg_clk skew 0.26 ns
   global      Metal2 0 / Metal3 4 / Metal4 1 / Metal5 18, total 23 after
   route       15 iterations; the repairs' incremental route ends with
               congestion left (GRT-0115, no count in its report);
               setup -0.891 ns, hold +0.033 ns after repair
               waves +0.479 ns, SRAM reads +1.260 ns, engine reads
               +0.519 ns; the worst paths are inside the engine
   detailed    violations by iteration 23,056, 8,420, 7,288, 178, 11, 4,
   route       4, 0 (13 minutes, 12 threads)
               antennas after routing: 236 nets, 298 pins

The post-route antenna round (462 diodes, 236 to 66 antenna nets) started
its routing pass over and, bounded at 5 iterations, ended with 206
violations, and the ECO timing round stopped on RSZ-0074 (no tree from the
global routes of a net that detailed routing had changed). Both are off, so
the route stage's database is that of the main pass (``route_main.odb``,
copied by hand to ``route.odb`` for this run; ``make`` with
``TOP_ROUTE_ANTENNA_ROUNDS = 0`` writes the same database).

.. code-block:: text

   final (flow extraction)  setup -1.192 ns, hold -0.009 ns
                            clk 3.28 to 4.22 ns at the top's sinks (slow)

Sign-off
--------

S7 found that the crossings had left each output port's driver on a net
with the port's name and the port itself on the trunk, which the written
netlist reads as two drivers of the port (82 combinational loops, 82
outputs differing in equiv and rtl, gate-level benches failing at the first
cycle). ``flow/scripts/top_port_nets.tcl`` now gives each port's net the
port's name, in the crossing step and before the final outputs; the final
database of R35 was rewritten by the ECO stage with it (90 nets renamed, no
geometry changed) and signed off again (S8):

.. code-block:: text

   PASS  structure, equiv, bench, coverage, placement, grid, parasitics,
         corners, power, gatesim, exceptions, constrained, sdc, macros, ir,
         rtl, mutants
   PASS  routing, clocks, lvs (their pending rows are stale and removed)
   FAIL  crossings: the shift-mode reset entry matched no crossing, since
         sign-off does not search a mode that only shifts; entry removed,
         crossings then pass (S9)
   FAIL  slack: setup -1.602 ns slow func (240 of 12,805 endpoints),
         -0.059 ns shift (1 path); hold -0.016 ns fast (SRAM write address)
   FAIL  electrical: 20 slew, 10 capacitance and 1 fanout pins at slow
   FAIL  antenna: 236 nets, worst ratio 344.6 against 200

The worst setup paths lie inside the engine (operand select to the
normalizer and the adder); they met at placement in R31, whose placement
was timing driven. The next steps are a timing-driven placement of the
engine band inside its region, a post-route antenna round whose routing
pass gets the main pass's iterations, and an ECO timing round that
repairs on the extracted database without the global routes.

The routed top, rendered from its GDS (``make top-picture``), and the
global-route congestion map (17 tiles before repair):

.. image:: pictures/prx_top_r35_layout.png
   :width: 400

.. image:: pictures/prx_top_r35_congestion.png
   :width: 300

An accidental ``make pin-order`` after the flow scripts changed started
the flow over from placement in ``build/prx_top`` and was stopped in
detailed routing; it overwrote ``placed.odb``, ``cts.odb`` and ``grt.odb``
but left R35's final database, which S8 read, unchanged. The pin order
(``doc/pin_order.csv``) was then written from R35's final database by the
rule's own command, and ``check_pin_order.py`` passes on it.
