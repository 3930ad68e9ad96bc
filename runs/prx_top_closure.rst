Top closure: setup, electrical, antenna and NWell (E1 to E9, R36, R37)
=======================================================================

Starting point: sign-off S8 of R35 (``runs/prx_top_gap_crossings.rst``)
failed the top on setup (-1.602 ns slow, 240 endpoints), hold (-0.016 ns
fast), 20 slew, 10 capacitance and 1 fanout pins, 236 antenna nets and 4
NW.b1 deck violations. Each class was read at its cause on R35's databases
before the flow changed. The experiments E1 to E9 ran in folders of their
own under ``build/`` from the same scripts with one setting changed, as
named below; R36 and R37 are ``make top-gds`` in ``build/prx_top``.

Setup
-----

S8's worst path (``u_engine/convert_wave[0]`` to
``u_engine/u_normalizer/held_im[11]``, -1.602 ns) and the next four all
run through one chain of 26 ``sg13g2_buf_1`` cells named ``rebuffer*``,
all within 15 um of each other, each with a single load:

.. code-block:: text

   1  100.6842  1.8069  1.4707   8.5597 v u_engine/_11221_/Y (sg13g2_nand4_1)
   2   14.3332  0.2949  0.3196   8.8793 ^ u_engine/_11224_/Y (sg13g2_nand2_2)
   1    7.2832  0.0682  0.2212   9.1006 ^ u_engine/u_normalizer/rebuffer14785/X (sg13g2_buf_1)
   ...                                    (24 more buf_1, 0.10 to 0.16 ns each)
   3   20.2770  0.1394  0.1825  12.4117 ^ u_engine/u_normalizer/rebuffer14701/X (sg13g2_buf_1)
                                        -1.6022   slack (VIOLATED)

The chain is not in the placed database and is in the tree stage's
database (``rebuffer14760`` exists in ``cts.odb``, not in ``placed.odb``):
the setup repair after the clock tree strung it, and the chain removal of
``flow/scripts/top_chains.tcl`` ran after placement only. Before any tree,
the placed R35 still missed by 0.460 ns with ideal clocks, through a
36-stage chain of ``nand2`` cells in the normalizer: its leading-sign
count is a priority loop over 39 bits, which the flow's ABC area script
(``ABC_AREA = 1``) maps as a ripple.

Fixes:

- Synthesis uses ABC's speed script (``ABC_AREA = 0`` in
  ``flow/prx_top/config.mk``). E1 (speed script, otherwise R35's flow):
  -0.158 ns at placement against -0.460 ns, synthesized area
  5,260,860 um2 against 5,249,091 um2 (with the macros, 0.2% more).
  Lowering ``ABC_CLOCK_PERIOD_IN_PS`` to 6000 gave a netlist identical to
  E1's: the flow takes the period from the SDC.
- The tree stage removes rebuffer chains after its setup repair and
  repairs again without buffer moves; the global-route stage's setup
  repair makes no buffer moves (``remove_buffers`` crashed there in R35).
- The placement's setup repair keeps a margin of 0.3 ns over all
  violating endpoints (``TOP_PLACE_SETUP_MARGIN``), for the skew between
  the engine's registers (up to 0.4 ns in R35) that the tree adds.
- A timing-driven global placement (E4, ``-timing_driven`` with the
  regions) no longer diverged, but its placement needed more gap crossings
  than the gaps hold (``no free site in a gap near slot 0 for
  gap_crossing_3362``, against 2,555 buffers in the wirelength-driven
  placement) and was dropped.

R36 (these fixes, and those below up to the trunk split for fanout):
placement -0.059 ns with ideal clocks (345 chained rebuffer cells removed),
tree stage +0.047 ns setup and +0.084 ns hold on its estimates.

Hold
----

S8's only hold miss is an SRAM write address at the fast corner
(-0.016 ns), repaired to +0.05 ns on the estimates. The timing round on the
routed database is still off (RSZ-0074 in R35), so the repair margin of the
tree and global-route stages rises to 0.1 ns (``TOP_HOLD_MARGIN``); R36's
tree stage then added 1,796 hold buffers (1,180 in R35), most on scan data
inputs.

Electrical
----------

The capacitance pins were drivers of long nets inside one slot that the
placement estimates undercounted: ``u_write_xbar/_3664_`` (``inv_1``)
in the east strip beside its trunk head, with two loads 1,000 um away in
the channel (652.9 fF against 300 fF at sign-off), and engine nets of
900 um. Design repair now puts repeaters on every net longer than 800 um
(``repair_design -max_wire_length``, ``TOP_MAX_WIRE``) in the placement,
tree and global-route stages.

The fanout pin and the slew pins at gap-crossing inputs were trunks, which
repair leaves alone: ``pulse_dir`` (one head, 11 loads) and ``scan_en``
(one head at its north port driving four partition pins and five load
buffers down the column's whole height). The crossing step now splits a
trunk's loads between two heads at their median height when it has more
than 8 loads, or more than 4 over more than 1,500 um, and gives the
southern head a repeater in the gap of the slot nearest to its loads when
they lie more than 1,200 um away. Splitting every long trunk with loads on
both sides of its head instead (E5) split 245 trunks, filled the gaps and
left 60 nets without a gap route, and was reverted.

At R37's global route (after its repairs) 16 pins were still over the slew
limit: gap trunks whose load buffers lay up to 1,754 um from their
``buf_16`` head (``wave_pos[20]``: 4.50 ns), which are RC-limited on Metal2
to Metal4 (the resizer puts the best repeater distance at 1,471 um,
RSZ-0065), and a hold buffer in bank 4 at the head of a long net to an SRAM
pin (5.21 ns), added by the hold repair after design repair had run. From
R38 on, every trunk load more than 1,400 um from its head hangs on a
repeater in the gap of the slot midway to it, and design repair runs again
after hold repair in the tree and global-route stages. A first version
that put the repeater in the slot of the far loads themselves (E10a) left
the trunk to the repeater as long as before (3.33 ns at placement).

.. code-block:: text

   run   splits  repeaters  crossing buffers  nets without gap route  pins over a limit (placement)
   R35        0          0             2,490                       2  not reported
   E5       245          0             2,798                      60  4 slew (scan_en 4.16 ns)
   R36        2          0             2,555                      25  3 slew (scan_en 3.57 ns)
   R37        6          4             2,563                      29  0 (16 slew at global route)
   E10a       6        184             2,743                      27  1 slew (3.33 ns)
   R38        6        190             2,749                      26  0 (60 slew at global route)

R38 (repeaters at 1,400 um in the slot midway) was worse at its global
route than R37: 60 pins over the slew limit, overflow 107 against 66, and
the worst pins (6.60 and 5.90 ns on ``wave_pos[35]``, 4.87 ns on
``wave_pos[33]``, 3.89 ns on ``wave_q[34]``) all on trunks whose head had
fallen back to the centre gap while its repeater stood in a side strip, so
that the trunk crossed the engine band. R38 was stopped in detailed
routing. From R39 on a repeater stands in its head's gap, in the slot
midway or the next one, or is left out; loads more than 1,200 um from their
head get one.

Antenna
-------

S8's 236 antenna nets are long Metal4 runs, most of them gap trunks. On
R35's routed database (``route_main.odb``) one round of
``repair_antennas`` followed by a routing pass of 20 iterations (E3)
inserted 462 diodes and took the antenna nets to 54 with 0 router
violations (626 s at 8 threads); a second round (E3b) inserted 95 and took
them to 13, again with 0 violations (656 s). The 13 left are gap trunks
at load-buffer inputs with ratios of 203 to 793. Repair on the global
routes with a single iteration (E6, on a global route of R35's placement)
inserted 334 diodes for 301 nets and then did not finish its reroute
within 12 minutes, and was stopped. The route stage now runs up to four
rounds, each with the main pass's 20 iterations, and stops when no net
is left.

NWell at the SRAM edges
-----------------------

The four NW.b1 violations lie where a row's NWell faces an SRAM edge: rows
stop 2 um short of a macro, and row 662 (R0, NWell at its top) ends
2.18 um below the SRAMs of bank 1, with cells from x = 2,395.20 um, at the
SRAM's corner (2,395.25 um); row 565 (MX, NWell at its bottom) starts
2.15 um above the Q SRAM of bank 3, under the SRAM's control block at its
middle. The floorplan now cuts every row whose NWell half faces an SRAM
edge within 3 um, over the SRAM's width and 3 um beyond each corner, so
that the next row faces it with its PWell half (14 row segments cut).

R37
---

``make top-gds`` with speed synthesis, the chain removal after the tree,
placement repair with a 0.3 ns margin, repeaters on nets over 800 um, the
fanout split of trunks, the NWell row cut and the hold margin of 0.1 ns
(commit ``8f777d4``), from synthesis:

.. code-block:: text

   placement      setup -0.059 ns (ideal clocks), 345 chained rebuffer cells removed,
                  29 nets without a gap route, no pin over a limit
   tree           setup +0.065 ns, hold +0.084 ns (placement parasitics), 35 chained
                  rebuffer cells removed, 1,797 hold buffers
   global route   overflow 66 after 15 iterations (Metal5 47, Metal3 16);
                  setup -0.631 ns after repair (u_engine/add_a_exp[0] to
                  u_engine/u_adder/sum_re[21]), hold +0.100 ns; 18 pins over a limit
   detailed route 0 violations after 8 iterations (main pass); 215 antenna nets

The worst path at global route is the engine's aligning adder: 30 cell
stages (exponent difference, shift, 23-bit sum) take 8.68 ns, and the
capture register's clock arrives 0.34 ns before the launch register's
(4.225 against 3.881 ns), both inside the engine's gated tree. R37 was
stopped in its first antenna round, since R38 and R39 replace its
crossing step.

R39
---

``make top-gds`` from R37's placement input (its synthesized netlist,
floorplan and grid, which the later commits do not change; copied into a
fresh ``build/prx_top``), with the repeaters of commit ``cb52518``:

.. code-block:: text

   placement      2,831 crossing buffers, 6 trunks split, 272 repeaters, 19 far load
                  groups left without one (gap full); 65 nets without a gap route;
                  setup -0.064 ns (ideal clocks); no pin over a limit
   tree           setup +0.030 ns, hold +0.084 ns (placement parasitics), 35 chained
                  rebuffer cells removed, 1,795 hold buffers

Its global-route stage stopped in the setup repair on ODB-0372: the
repair tried to disconnect ``u_write_xbar/_2453_/A``, an input on the kept
trunk ``pulse_dir_gap_trunk_south``. Without pin swaps (commit ``9adf00e``)
it stopped on the same pin, since resizing a cell also disconnects its
pins for a moment. The global-route stage now releases the trunks for its
timing repairs, which only size cells and add hold buffers, and keeps them
again for the design repair after them (commit ``5c1b02b``); the run went
on from the tree's database.

.. code-block:: text

   global route   overflow 56 after 15 iterations; before repair setup -7.453 ns,
                  hold -1.230 ns (R37: -5.811 and -0.027 ns); after the sizing
                  repair setup -0.721 ns (u_engine/u_normalizer/held_exp[5]); hold
                  repair found 759 endpoints from -1.404 ns
                  (u_engine/u_multiplier_1/partial_high[31]/SCD) and stopped at
                  -0.652 ns with 11 buffers and 91 resized cells (RSZ-0064)

The hold miss was there before any repair of this stage, on scan data
inputs, while the tree stage had measured +0.084 ns on placement
parasitics; its cause was not found in the time left. R39 was stopped at
the end of its global-route stage. The trunk repeaters did not pay for
themselves: 65 nets without a gap route against 29, and the scan paths
above.

R37, resumed
------------

R37's main routing pass (0 violations) was resumed with the antenna rounds
(``make top-route-resume``, commit ``d0c82a2``, 14 threads), then the
final, ECO and GDS stages of ``make top-gds``, and sign-off S12. The
crossing, tree and global-route stages were then set back to R37's
(commit ``2db2335``), so that ``make`` rebuilds the design that S12
judged; the repeaters, the design repair behind hold repair and the
released trunks are in the history (``cb52518``, ``5c1b02b``) with the
results above.

.. code-block:: text

   antenna rounds  215 nets, 530 diodes -> 51 nets, 79 diodes -> 27, 33 -> 17, 27 -> 5;
                   each routing pass ended with 0 violations (7 to 9 iterations);
                   70.7 minutes at 14 threads for the four rounds
   final (flow extraction)  setup -0.369 ns (TNS -10.953 ns), hold +0.042 ns;
                   the ECO stage made no timing round (TOP_ECO_ROUNDS = 0)
   pins over a limit (flow's check)  3 slew: the hold buffer in bank 4 and its
                   two SRAM-pin repeaters (up to 5.17 ns); 1 capacitance; 40 fanout:
                   gap-crossing buffers whose trunks took antenna diodes (up to 20
                   loads against 8)

The diodes of the antenna rounds sit on the trunks, and the fanout check
counts each as a load: the trunks that met the fanout limit after the
crossing step (at most 8 loads) now carry up to 20 pins. Diodes at the
load buffers' own inputs, placed with the crossing, would avoid both the
long antenna rounds and this count; that is not done.

The routed top, rendered from its GDS (``make top-picture``), and the
global-route congestion map (56 tiles with overflow, all near the centre
gap):

.. image:: pictures/prx_top_r37_layout.png
   :width: 400

.. image:: pictures/prx_top_r37_congestion.png
   :width: 300

The pin order written from R37's final database (``make pin-order``) is
the same as R35's, byte for byte, and ``make check-pin-order`` passes.

An accidental ``make top-picture pin-order`` with the stage databases held
by ``-o`` but not the synthesized netlist started the top's synthesis
again in ``build/prx_top`` and was stopped within a minute; it removed
the flow's synthesis folder (``build/prx_top/orfs``) and left the
synthesized netlist, whose checksum still matches R37's copies. The
picture was then rendered by the rule's own command.

Sign-off S12 and flat timing X6
-------------------------------

``signoff run signoff/prx_top.toml -j 14`` on R37:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, equiv, bench,
         parasitics, corners, grid, coverage, macros, gatesim, constrained,
         exceptions, clocks, sdc, power, routing, ir, mutants, rtl
   OPEN  slack: setup -0.86315 ns slow func, u_engine/uop_q_sel[1] to
         u_engine/add_b_re[3]; 141 of 12805 endpoints miss, by 56.15 ns in
         all; hold and shift mode met
   OPEN  electrical: 3 slew pins and 1 capacitance pin, all on
         g_bank[4].u_bank/hold17807's net (822.6 fF, 5.785 ns slow)
   OPEN  antenna: 5 nets (wave_q[1], wave_q[18], wave_i[79], scan_in[22],
         bank_request[4] trunks), worst ratio 355.59 against 200
   PASS  lvs (partitions and SRAMs black boxes), levels, goals
   FAIL  drc: no deck violation; the one failed item is the pending row of
         R35's NW.b1 violations, which now matches nothing and is removed
   OPEN  record: no row for prx_top in runs/signoff.csv
   SIGNOFF FAIL prx_top (not signed off): 26 passed; failed: drc; open:
         antenna, slack, electrical, record (45 minutes at -j 14)

Equivalence passes on the speed-script netlist. The worst path leaves the
operand-select register ``uop_q_sel[1]``, which sits behind a second clock
gate and is clocked 0.42 ns after the operand register it feeds, and fans
out through five ``buf_1`` and ``buf_2`` stages (2.2 ns) before the operand
multiplexer: repair sized the buffers of a fanout tree built at placement
and did not rebuild it after the tree and the global routes. Rebuilding the
select's fanout with strong buffers, or a copy of the select register per
half of the engine, is the next step; neither was tried.

Flat timing through both levels (``make check-flat``, X6, with the R32
partition) gives the same setup miss and passes everything else: hold
+0.071 ns slow and +0.039 ns fast, clk insertion 4.023 ns slow and
1.757 ns fast, skew 0.406 and 0.183 ns over 18,330 sinks, clock-pin slew
0.088 ns, strobe hold slack at least +0.421 ns.

Idle power P7
-------------

``make check-power`` on R37 and the R32 partition replays the sustained
workload on the routed netlists before it reads their power. On R37 the
replay gave X in the result data from the first beat on (``REPLAY FAIL
with 16 errors``, e.g. beat 0 ``0xxxxxxxxxxx`` against ``0fe75c7d9690``),
so the check failed without a figure. Sign-off's own gate-level benches
(gatesim) pass on the same netlist. A four-state effect of the speed
script's netlist in the replay is suspected and not confirmed; the idle
power row keeps P6's figure on R35.

Hand-off H1 and budgets B1
--------------------------

``make handoff`` built the 23 views of both levels from R37 (S12) and the
R32 partition (S6); every checksum matches the file that the sign-off run
read, and the four stand-alone SDCs read back in OpenSTA without a
warning. ``make check-budgets`` on them (B1) fails in every placement, by
less than on R16: at the slow corner in func wave 6.426 ns against 4.0 ns,
lane 4.966 ns against 4.3 ns, scan_in 5.801 ns against 5.55 ns, lane
minimum -0.068 ns against 0; at the fast corner the lane 4.353 ns against
4.3 ns. Strobes, configuration, read data, reset and scan_out are met.

ECO on the routed top (E11 to E15)
----------------------------------

S12's setup miss was 0.5 ns larger than the flow's own final report
(-0.863 against -0.369 ns on the same layout). Both extract with the kit's
rules, and the SPEF files differ only in their header: sign-off writes
``*C_UNIT 1.12 PF`` for the slow corner and ``0.88 PF`` for the fast one,
so it times the slow corner with 12% more wire capacitance and the fast
corner with 12% less. The via resistances were not the cause (setting the
LEF's values before extraction changed no figure). The ECO stage now reads
one scaled copy of its SPEF per corner and reads exactly sign-off's
-0.863 ns, hold +0.039 ns and the 3 slew and 1 capacitance pins of S12.

The timing round on the routed database had been off since RSZ-0074 in
R35. The first trials on R37's final database showed why: with only the
detailed routes loaded, repair stopped in the global router
(``GRT-0703`` with ``global_route -start_incremental`` before repair, a
crash in ``GlobalRouter::getPinGridPositions`` from the unbuffer move and
one in ``GlobalRouter::addDirtyNet`` from a resize). The round therefore
routes globally first, as the global-route stage does, reads the corner
parasitics over the estimates, repairs with the global router's
incremental mode open, legalises only new and resized cells, removes the
wires of every net whose pins, cells or their places changed, and routes
those nets again. Nets that carry antenna diodes are kept from design
repair, since the flow counts a diode as a load and sign-off does not
(40 trunks would have been split). A second round on the database of the
first stopped on RSZ-0074 in design repair (E13: a net made by the first
round, ``u_engine/u_adder/net14395``, whose global route reached 2 of its 3
pin positions), also with pin access run again first, so the stage runs
one round.

.. code-block:: text

   run  change (from R37's final database)           repair estimate  after routing        hold      antenna
   E11  one round, unscaled estimates for new nets   -0.353 ns        -0.567 ns (107 ep.)  +0.062 ns  7 -> 0 nets in one round (12 diodes)
   E12  estimates scaled per corner as well          -0.451 ns        -0.571 ns            +0.062 ns  6 nets before its antenna round
   E14  E12 and all four delay buffers of the        -0.451 ns        -0.402 ns            -0.073 ns  6 nets before its antenna round
        micro-op registers' clock removed
   E15  E12, the two delay buffers nearest the       -0.451 ns        -0.400 ns            +0.060 ns  not run to its end
        gate removed, hold repaired to 0.1 ns

E11 resized 162 cells, added 253 buffers and 4 hold buffers, swapped pins
on 191 cells and rerouted 1,077 nets; the routing pass ended with 0
violations after 8 iterations, and the round with one antenna round took
28 minutes at 8 threads. Slew and capacitance pins went to 0. The paths
left after E12 are long chains inside the engine (30 stages from
``slot_second`` to ``u_multiplier_0/partial_high[32]``, 33 from
``convert_wave[0]`` to ``u_normalizer/held_exp[12]``), where repair
reported RSZ-0062 (unable to repair all setup violations).

The micro-op registers (``uop_p_sel``, ``uop_q_sel`` and 16 more, 26 in
all) sit behind a second clock gate, ``u_engine/_8767_``, which the tree
balanced with four ``buf_4`` delay buffers; they are clocked 0.37 ns after
the operand registers they feed. Their inputs had 4.04 ns of setup slack
and the paths from them 0.107 ns of hold slack. Removing all four buffers
(E14) took their paths out of the worst ones, but left hold misses after
routing (-0.053 ns from ``uop_dest[3]`` to ``mul_dest[3]``, a direct
wire) that the repair had met on its estimates. Removing the two buffers
nearest the gate and repairing hold to 0.1 ns on the estimates (E15) kept
the setup gain and met hold (+0.060 ns); E15 added 60 hold buffers and
rerouted 1,373 nets, and was stopped in its antenna round, since E11 had
shown that round. The ECO stage runs E15's settings
(``TOP_ECO_EARLY_CLOCK``, ``TOP_ECO_EARLY_BUFFERS``,
``TOP_ECO_HOLD_SLACK``). The 23 endpoints left on E15's estimates are the
multiplier's and normalizer's long chains; they need a change of the
logic, not of the layout.

Idle power P8
-------------

P7's X came from the check, not from the layout. On the first pulse of an
average, a bank reads port A and discards the word (``sum = w3_first ?
wave : read + wave``). The kit's SRAM model starts with every word
unknown, and R37's speed-mapped Q sum passes that X through on bit 24
where the logic cancels it (``g_bank[1].u_bank``: ``_0740_`` and
``_0742_`` give r24 and its inverse, both X, and ``_0743_``, an
``a21oi_1``, computes NOT(r24 AND NOT r24), which the simulator leaves X).
The X was written back and reached every data bit through the
normalizer; the RTL's two-state run cannot see it. A netlist of the same
bank from an older synthesis writes clean words. The check's copy of the
SRAM model now starts from 512 random known words (fixed seed), so that a
netlist which really adds a stale word still fails (a copy with bank 1's
``w3_first`` tied to 0 gave ``REPLAY FAIL with 12 errors``; zero-filled
macros would have let it pass). Once the replay passed, OpenSTA's VCD
reader stopped on the model's two unused real variables (an identifier
beginning with ``#`` taken for a timestamp); the check's copy drops them.

``checks/check_power.sh`` on R37 and the R32 partition (P8, 6 min 42 s):

.. code-block:: text

   level      instance   full mW   idle mW   ratio
   prx_rx     u_rx_a1     38.238     5.577   14.6%
   prx_rx     u_rx_b1     37.815     5.629   14.9%
   prx_rx     u_rx_a2     37.034     5.714   15.4%
   prx_rx     u_rx_b2     37.971     5.518   14.5%
   prx_top    dut         48.246     5.833   12.1%
   design                199.304    28.271   14.2%
   POWER FAIL: prx_rx u_rx_a2: idle is 15.4% of full load

The design's ratio, which the requirement limits, is 14.2%. The check also
holds each partition and the top to 15% on their own, and ``u_rx_a2``
misses that by 0.4 points. The top's share fell from 17.1% (R35) to 12.1%.

Whole run W2
------------

``make signoff`` in a clean clone of ``7362a8b`` with an empty build link,
started at 19:59:52. The partition was built from its sources (synthesis
to views 17 minutes) and passed sign-off, with the same figures as S6
(setup +0.924 ns, hold +0.046 ns). The top's synthesized netlist and its
placement (``placed.def``) are identical to R37's, and so are its
global-route figures and the main routing pass (215 antenna nets). Its
antenna rounds ran on 12 threads where R37's ran on 14, and took another
course (215, 80, 25, 17, then 6 nets; each routing pass ended with 0
violations); the route stage took 175 minutes, while the ECO trials
E11 to E15 ran beside it.

The ECO stage's script and settings (``1e2406f``, ``8f0454c``) and the
power check's fix (``ae6b2b4``) were pulled into the clone while the
route stage ran; no earlier stage's input changed. The ECO's timing round
gave setup -0.404 ns, hold +0.058 ns and no slew or capacitance pin, and
its antenna round then stopped on DRT-0352 (congested guides after the
round's global routes). ``make`` went on with the other targets: the
latency and strobe monitor (accumulate at most 4 cycles, engine read at
most 3) and the four-state reset simulation passed, and the partition's
scan chains shifted. The antenna rounds moved to a session of their own
(``8cfca35``); that session then stopped on DRT-1010 (non-orthogonal
wires at SRAM pins), because the round had written its database after
extraction, which drops the router's patches (``43177cb``). Both fixes
were pulled into the clone and the run resumed with ``make top-signoff
checks check-scan`` (with the routed top and the partition's GDS held by
``-o``), which ran the ECO stage again from the route stage's database.

The resumed ECO stage repeated the first one's timing round exactly
(setup -0.404 ns, hold +0.058 ns, 1,193 nets rerouted, 15 minutes at 12
threads). Its antenna session took the 6 antenna nets to 0 in two rounds
(6 diodes, then 1), each routing pass ending with 0 violations, and the
flow's final extraction read setup -0.398 ns and hold +0.058 ns in func.

.. image:: pictures/prx_top_w2_layout.png
   :width: 400

Sign-off S13 (``signoff run signoff/prx_top.toml -j 8`` by ``make
top-signoff`` in the clone):

.. code-block:: text

   PASS  design, size, structure, equiv, bench, crossings, parasitics,
         placement, corners, coverage, constrained, clocks, exceptions, sdc,
         gatesim, grid, power, routing, macros, ir, rtl, lvs, mutants
   OPEN  slack: setup -0.39801 ns slow func, u_engine/convert_wave[0] to
         u_engine/u_normalizer/held_re[10]; 78 of 12805 endpoints miss, by
         16 ns in all; hold +0.058 ns fast, +0.148 ns slow
   FAIL  electrical, antenna: each only on its pending row, which now
         matches nothing (no slew, capacitance, fanout or antenna miss);
         both rows are removed
   PASS  drc (no deck violation, 46 minutes), levels, goals
   OPEN  record: no row for prx_top in runs/signoff.csv
   N/A   lock: the clone has no ../shared/lock beside it
   SIGNOFF FAIL prx_top (not signed off): 26 passed; failed: antenna,
         electrical; open: slack, record

Against S12 on R37, the ECO stage cleared the antenna nets (5 to 0), the
slew and capacitance pins (4 to 0) and the operand-select paths, and
setup rose from -0.863 to -0.398 ns (141 to 78 endpoints). What is left
lies in the engine's arithmetic: 54 endpoints from ``convert_wave`` into
the normalizer's held registers, 14 in the aligning adder, 6 in the
multipliers and 9 from the normalizer into the multiplier's operands, all
chains of about 30 cell stages.

The run's own checks then ran in the clone (``make checks check-scan``,
part of the resumed command; 104 minutes for the resumed part in all):

.. code-block:: text

   check              result  figures
   latency monitor    PASS    accumulate at most 4 cycles (limit 6), engine read at most 3 (limit 7)
   four-state reset   PASS    no unknown sample on any watched output
   idle power (P9)    FAIL    design 14.2%, top 12.1%, u_rx_a2 15.4% against the per-partition 15%
   flat timing (X7)   FAIL    setup -0.398 ns slow func; hold +0.148 / +0.054 ns, insertion 4.024 ns,
                              skew 0.401 ns, clock-pin slew 0.088 ns, strobes pass
   TopMetal2 spacing  PASS
   budgets (B2)       FAIL    wave 6.202 ns against 4.0 ns, lane 4.958 against 4.3 ns, scan_in 5.794
                              against 5.55 ns (slow); lane minimum -0.074 ns slow, -0.019 ns fast
   top floorplan      PASS    utilization 53.1%, partitions and SRAMs in their orientations
   scan shift         PASS    prx_rx 4 chains, prx_top 24 chains

The hand-off views that the budget check reads were built from W2's
databases on the way. W2 is the first run that took both levels from a
clean checkout to GDS and sign-off, though not in one go: it stopped twice
in the new ECO stage and was resumed from it. What keeps the top from
SIGNOFF PASS is setup in the engine's arithmetic (-0.398 ns), and the
budgets and the per-partition idle ratio keep two own checks failing.
