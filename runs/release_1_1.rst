Release 1.1: the whole run W6
=============================

W6 is ``make signoff`` in a clean clone of ``0fb5f01`` with an empty
build link (``/work/w6``, build folder under ``/var/cache``), in one go:
both levels from their sources to GDS and sign-off, then the project's
own checks. No flow input differs from W5's ``00a0bae``; the commits in
between renewed the sign-off records from W5's layouts and added the
netlist latency check and documents. W6 repeats W5's layouts: the
partition's sign-off figures, the top's global route (184 overflowed
tiles), ECO round (+0.059 ns), antenna and slew rounds, sign-off figures
and worst paths are W5's, and the global-route congestion map and the
render of the GDS equal W5's byte for byte. The databases themselves were
not compared, since W5's build was no longer on the machine.

Timeline
--------

W6 started at 19:35. Elapsed times from the stage logs (partition at
4 threads, top at 4 threads with routing at 12). The main routing pass,
the ECO round and the antenna rounds took longer than in W5 because side
builds of the top (R52, R53) and a review's checks ran beside them.

.. code-block:: text

   prx_rx   synthesis to views                         15 minutes (19:35 to 19:50)
   prx_rx   sign-off beside the top's flow (S35)       SIGNOFF PASS
   prx_top  synthesis 0.9, floorplan and grid 0.1, placement 3.9, tree 7.5,
            global route 16.6, main routing pass 76.0, final 1.0, ECO round
            53.2, antenna and slew rounds 55, GDS 0.5 (minutes)
                                                       19:51 to 23:25
   prx_top  sign-off, 12 jobs (S36)                    56 minutes, 54 of them in the DRC deck
   own checks, beside the make on W6's files          00:37 to 00:58
   own checks in the make                              00:22 to 01:18; make ended after 343 minutes
                                                       with exit 2 for the budgets (B7)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (S35)
   setup_slack_ns=0.419133 hold_slack_ns=0.084201 clock_skew_ns=0.247 power_mw=4.173
   ir_drop_pct=0.039 synth_cells=20550 cell_area_um2=373451 utilisation_pct=65.3
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults                      (S36)
   slack    setup +0.05276 ns slow func (shift +2.488 ns), hold +0.084389 ns fast
   drc      3 of 3 items passed, 3224 s (main and extra rules, no marker)
   lvs      11 of 11 items passed (partitions and SRAMs black boxes)
   record   22 of 22 items passed
   die_area_um2=1.0904e+07 cell_area_um2=9.405e+05 wire_length_um=6.2914e+06 power_mw=59.347
   ir_drop_pct=0.070 clock_skew_ns=0.331 utilisation_pct=54.4 router_violations=0

With the build in place, ``signoff run signoff/NAME.toml --release`` ran
on both configurations in the clone, the partition's during the top's
antenna rounds and the top's beside S36 at 4 jobs:

.. code-block:: text

   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (S37, 15 minutes)
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults                      (S38, 33 minutes, DRC 24)

Own checks
----------

.. code-block:: text

   latency (RTL)       PASS   accumulate at most 4 cycles, engine read at most 3, strobes together
                              (60,952 updates, 2,668 reads; 304 rx_wake, 304 gate_start, 70 nco_reset)
   latency (netlists)  PASS   W6's final top and partition netlists in the sustained run: 16,384 updates at
                              most 4 cycles, 1,024 reads at most 3; strobes together
   four-state          PASS   no unknown sample on any watched output over 4,000 cycles
   idle power          PASS   design 8.0% (175.442 mW full, 14.059 mW idle), top 11.9%,
                              partitions 6.3% to 6.7% (u_rx_a2 30.652 / 2.056 mW)   (P16)
   flat timing         PASS   setup +0.053 ns, hold +0.224 ns slow and +0.084 ns fast; clk insertion
                              3.693 to 4.043 ns slow (skew 0.350 ns), 1.596 to 1.765 ns fast
                              (0.169 ns); strobes PASS                              (X15)
   TopMetal2           PASS   86 wide lines, no violation
   budgets             FAIL   B4's set met for lane, wave and scan; missed: strobes 2.612 ns (a1)
                              and 2.565 ns (b1) against 2.50 ns, cfg_rdata 3.536 ns (a1) against
                              3.50 ns, slow corner, functional mode                  (B7)
   top floorplan       PASS   utilization 53.2% placed, channels 40.00 um
   scan shift          PASS   prx_rx 4 chains in 3,136 cycles, prx_top 24 chains in 3,384 cycles

W6's ``make signoff`` runs these checks itself after S36. To have their
figures sooner, the same scripts were also run from the clone on W6's
files beside it (flat timing, idle power, budgets with the main branch's
path report, TopMetal2, the placed top's check, scan shift, and the
netlist latency from the main branch's make, which runs the same script).
The figures above are those runs'. W6's make then ran the same checks
itself from 00:22 and ended at 01:18 (343 minutes) with exit status 2,
from ``check-budgets`` alone: its budget report lists the same three
misses, and every other check passed (latency on the RTL and the
netlists, four-state, power, flat timing, TopMetal2 with 86 wide lines,
the placed top's check and scan shift at both levels).

P16 is the power check exactly as P11 ran it (same script, windows,
activity sources and typical corner); its figures equal W5's P15. Every
budget figure equals W5's B6, and the worst path of each missed group,
now written by the check, shows the cause:

.. code-block:: text

   u_rx_a1 strobes gate_start (slow, func, S36's extraction)
     0.176    0.476    4.606 ^ u_sequencer/gate_start[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     0.092    0.223    5.716 ^ wire14819/X (sg13g2_buf_8)
     0.068    0.190    5.907 ^ wire14818/X (sg13g2_buf_8)
     0.113    0.197    6.104 ^ wire14817/X (sg13g2_buf_8)
     0.188    0.269    6.372 ^ wire14816/X (sg13g2_buf_8)
     0.357    0.474    6.846 ^ u_rx_a1/input32/X (sg13g2_buf_1)

The sign-off records: the partition's rows in ``runs/signoff.csv`` (from
S31) already held W6's figures, and a ``--record`` run of the top's size,
placement, routing, parasitics and slack checks (S39) renewed the four of
its rows that W5's layout had moved: setup 0.05276 ns, hold 0.084389 ns,
cell area and wire length.

Each timing view of the partition is written in a session of its own
(``flow/scripts/rx_timing_view.tcl``, one corner loaded), so the fast
view carries the fast corner's clock-to-output.

The top
-------

Global route ended after 15 extra iterations with 184 overflowed tiles,
127 of them on Metal5 and 37 on Metal3, which the main routing pass
resolved (0 router violations after the ECO round). As in W5 nearly all
lie in the bank column's centre gap between x = 1,400 and 1,800 um and
y = 800 and 1,200 um, where the partitions' wave trunks climb into the
write crossbar and meet the port nets of banks 4 and 5 and their clock
leaves. W6's map equals W5's (``pictures/prx_top_w5_congestion.png``).

.. image:: pictures/prx_top_w5_congestion.png
   :width: 400

The clock through both levels, from flat timing on S35's and S36's
netlists and parasitics (X15): insertion 3.693 to 4.043 ns at the slow
corner (skew 0.350 ns) and 1.596 to 1.765 ns at the fast corner
(0.169 ns) over 18,484 ``clk`` pins, against 5.1 ns and 0.8 ns; clock pin
slew at most 0.107 ns. The partition's registers see ``clk`` a mean of
1.444 ns after its pin at the slow corner, with 0.247 ns of skew (S35).

Setup at global route was -0.175 ns after repair (the waves class,
``u_rx_b2/wave_q[19]`` into bank 2), and +0.059 ns after the ECO round,
as in W5. The ten worst setup paths of each mode and corner (``make
top-worst-paths`` on S36's netlist and parasitics) equal W5's line for
line (``runs/whole_run_w5_paths.txt``). By class:

.. code-block:: text

   func  slow  +0.053 to +0.096 ns   all ten inside the engine: the normalizer's held
                                      operands into the result word, the adder's shift
                                      counts and operands and the multiplier's operands
   func  typ   +2.336 to +2.528 ns   partition scan ports to and from the top's ports
   func  fast  +2.967 ns and up      the same, and one scan input into bank 7
   shift slow  +2.488 to +2.613 ns   register port: access address into u_regs counters
   shift typ, fast                   the same, +5.013 ns and +6.412 ns and up

.. image:: pictures/prx_top_w5_layout.png
   :width: 500

W6's routed top, rendered from its GDS with the partitions and SRAMs
merged in (``flow/scripts/layout_render.py``). The render equals W5's byte
for byte, so the picture keeps W5's name.

The pin order written from W6's final database by the command of ``make
pin-order`` equals the committed ``doc/pin_order.csv`` byte for byte (254
pins), and ``checks/check_pin_order.py`` passes on it.

The stricter copy of the kit's antenna deck (only a diode protects a
gate, as in A1) on W6's GDS took 27 minutes on one core (A6). It finds no
gate inside a partition. What remains lies in the bank column, at SRAM
inputs and flops beside them: 269.0, 256.9, 242.8, 232.9 and 222.0, then
gates at 217.7 and below, against the limit of 200 (up to 220 may stand).
These are W5's figures (A5) again. Sign-off's antenna check and the kit's
deck pass them.

What the release is
-------------------

Release 1.1 is commit ``0fb5f01``: both levels pass sign-off and their
release runs from one clean ``make signoff``. The design is not signed
off as a whole, because the partition budgets miss three shares (B7).
Their causes are in ``runs/prx_top_budget_causes.rst``: synthesis merged
the strobe registers, which the main branch has since fixed (R52, not yet
built by a whole run), and the read data of ``u_rx_a1`` runs 1.3 mm from
an edge without rows. The attempts on the budgets are gap crossings with
trunk splits (R35, R37), trunk repeaters (R38, R39), budgets derived
again from the routed top (B4), per-partition strobe registers (R52) and
read-data drivers at the pins (R53). The row stays in
``signoff/pending``.
