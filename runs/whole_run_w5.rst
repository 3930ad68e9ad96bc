Whole run W5: the main branch after release 1.0
================================================

W5 is ``make signoff`` in a clean clone of ``00a0bae`` with an empty build
link, started at 11:56: the partition with its clock-gating change and
rebuilt tree, the abstract with antenna data, the port diodes, the budgets
of B4 and the ``conflicts`` run. It is the candidate for release 1.1, but
not the release run: both sign-offs failed on their records alone, because
the records were those of earlier layouts, and the netlist latency check
came after its commit.

Timeline
--------

.. code-block:: text

   prx_rx   synthesis to views (4 threads)                 11:56 to 12:12
   prx_rx   sign-off beside the top's flow (S29)          SIGNOFF FAIL on the record alone
   prx_top  synthesis 1.0, placement 3.2, tree 5.3, global route 13.2,
            main routing pass 58.2, final 0.5, ECO round 31.8,
            antenna and slew rounds 41.6, GDS 0.1 (minutes) 12:11 to 14:46 (155 minutes; W3 225)
   prx_top  sign-off, 12 jobs (S30)                        34 of its minutes in the DRC deck
   own checks                                              to 15:42; make ended after 226 minutes
                                                           (W3: 323), with exit 2 for the records and B6

Sign-off
--------

.. code-block:: text

   S29 prx_rx   28 passed; failed: record (setup 0.419 ns against R49's 0.670, wire length)
                setup +0.419 ns, hold +0.084 ns, clock skew 0.247 ns, power_mw 4.173
   S30 prx_top  30 passed; failed: record (power_mw 59.347 against S19's 71.19)
                setup +0.0528 ns (func, slow), hold +0.084 ns; DRC, LVS, antenna,
                electrical, IR, clocks, gatesim, equiv, mutants, levels pass

Both records were renewed in W5's clone: the partition's with a full
``signoff run --record`` (S31, SIGNOFF PASS), the top's with ``--only
power --record`` (S32; the one figure that moved, since sign-off counts each
partition at its own run's power). The rows are in runs/signoff.csv
(``7c876fe`` and this record's commit). The top's power fell because each
partition now counts 4.17 mW instead of 7.11 mW.

Sign-off's antenna check read the top's final database, whose partition
master carries the abstract's antenna data, and found no violation. The
note of earlier runs that the abstract has no ``ANTENNAGATEAREA`` is gone.

Own checks
----------

.. code-block:: text

   latency (RTL)       PASS   accumulate at most 4 cycles, engine read at most 3, strobes together
   latency (netlists)  PASS   W5's final top and partition netlists (L2, run from main's
                              check-latency-netlist): 16,384 updates at most 4 cycles, 1,024 reads
                              at most 3
   four-state          PASS
   idle power          PASS   design 8.0% (175.442 mW full, 14.059 mW idle), top 11.9%,
                              partitions 6.3% to 6.7% (u_rx_a2 30.652 / 2.056 mW)   (P15)
   flat timing         PASS   clk insertion 3.693 to 4.043 ns slow (skew 0.350 ns), 1.596 to
                              1.765 ns fast (0.169 ns); strobes PASS                (X13)
   TopMetal2           PASS   86 wide lines
   budgets             FAIL   B4's set met for lane, wave and scan; missed: strobes 2.612 ns (a1)
                              and 2.565 ns (b1) against 2.50 ns, cfg_rdata 3.536 ns (a1) against
                              3.50 ns, slow corner, functional mode                  (B6)
   top floorplan       PASS
   scan shift          PASS   prx_rx 4 chains in 3,136 cycles, prx_top 24 chains in 3,384 cycles

P15 is the power check exactly as P11 ran it (same script, windows,
activity sources and typical corner). Against P11 the idle power fell from
28.516 mW to 14.059 mW, and full load from 201.146 mW to 175.442 mW, so the
ratio fell with the idle power.

The top
-------

Global route ended after 15 extra iterations with 184 overflowed tiles
(W3: 204), 127 of them on Metal5 and 37 on Metal3, which the main routing
pass resolved (6 router violations left after it, 0 after the ECO round).
Nearly all lie in the bank column's centre gap between x = 1,400 and
1,800 um and y = 800 and 1,200 um, where the partitions' wave trunks
(``wave_q[*]_gap_3`` and ``_gap_trunk``) climb into the write crossbar
and meet the port nets of banks 4 and 5 and their clock leaves. The
crossbar fans out to the banks there, so every wave bit and every bank's
write port cross the same few tiles, mostly horizontally.

.. image:: pictures/prx_top_w5_congestion.png
   :width: 400

The clock tree through both levels, from the tree stage: insertion 3.955
to 4.266 ns at the slow corner (skew 0.311 ns) and 1.815 to 1.998 ns at
the fast corner (0.183 ns), worst tree slew 0.126 ns. Flat timing on the
signed-off netlists reads 3.693 to 4.043 ns and 0.350 ns slow, 1.596 to
1.765 ns and 0.169 ns fast, against 5.1 ns and 0.8 ns.

Setup at global route was -0.175 ns after repair (the waves class,
``u_rx_b2/wave_q[19]`` into bank 2), -0.392 ns before the ECO round
(``u_engine/res_data[0]`` and the adder's shift counts) and +0.059 ns after
it. The antenna rounds needed four passes (62, 5, 3, 1 nets) against
seven in W3, and one slew round buffered two SRAM address pins. The ten
worst setup paths of each mode and corner (``flow/scripts/top_worst_paths.tcl``,
as ``make top-worst-paths`` runs it, on S30's netlist and parasitics) are in
``runs/whole_run_w5_paths.txt``. By class:

.. code-block:: text

   func  slow  +0.053 to +0.096 ns   all ten inside the engine: the normalizer's held
                                      operands into the result word, the adder's shift
                                      counts and operands and the multiplier's operands
   func  typ   +2.336 to +2.528 ns   partition scan ports to and from the top's ports
   func  fast  +2.967 ns and up      the same
   shift slow  +2.488 to +2.613 ns   register port: access address into u_regs counters
   shift typ, fast                   the same, +5.013 ns and +6.412 ns and up

The engine paths are those that the retiming (E1) and the ECO round's late
clock for the adder's shift counts were made for; they hold by 53 ps.

.. image:: pictures/prx_top_w5_layout.png
   :width: 500

W5's routed top, rendered from its GDS with the partitions and SRAMs
merged in (``flow/scripts/layout_render.py``).

A5: the strict antenna deck
---------------------------

The stricter copy of the kit's antenna deck (only a diode protects a gate)
on W5's GDS found no gate inside a partition (A3 found nine at 302 to
1,131 on release 1.0). What remains lies in the bank column, at SRAM
inputs and a few flops beside them: 269.0, 256.9, 242.8, 232.9 and 222.0,
then ten gates at 200.2 to 217.7, against the limit of 200 (up to 220 may
stand). A3 had four SRAM inputs at 229 to 270 and a flop at 201.4.

The pin order written from W5's final database by the command of ``make
pin-order`` equals ``doc/pin_order.csv`` in all 254 pins (only the
generator's note of the database path differed, since it was run from
outside the clone).

With the renewed records (the clone brought to ``d077743``, whose flow
inputs equal ``00a0bae``'s), ``signoff run --release`` passed on W5's
layouts: SIGNOFF PASS for prx_rx (S33, 29 passed, record within bounds)
and for prx_top (S34, 31 passed, 8 jobs, DRC 11 minutes without the
deck's extra rules). ``make handoff`` in the clone then wrote the 23 views
and their checksums (H4), but it copies the verdicts of S29 and S30, which
failed on the old records, so H4 is no release hand-off.

Not done
--------

- W5 is not a release run. Release 1.1 needs one ``make signoff`` of a
  commit that holds the renewed records, in a clean clone; since no flow
  input has changed since ``00a0bae`` and the flow is deterministic at its
  pinned thread counts, it should repeat W5 and pass the records.
- The budget misses of B6 stand in signoff/pending.
