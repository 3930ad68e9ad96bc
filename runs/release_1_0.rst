Release 1.0: the whole run W3
=============================

W3 is ``make signoff`` in a clean clone of ``4d07b02`` with an empty
build link (``/work/release``, build folder under ``/var/cache``), in one
go: both levels from their sources to GDS and sign-off, then the
project's own checks. The partition's sign-off ran beside the top's flow.

A first start on ``a465795`` stopped in the partition's synthesis within
a minute: the new ``-j2`` of ``make signoff`` reached the flow's own
make, which then ran its canonicalize and synthesis steps at once (the
second failed on the first's missing output). Both synthesis rules now
call the flow's make with ``-j1`` (``4d07b02``), and W3 was started
again from a new clone.

Timeline
--------

W3 started at 21:03. Elapsed times from the stage logs (partition at
4 threads, top at 4 threads with routing at 12):

.. code-block:: text

   prx_rx   synthesis to views                         about 15 minutes
   prx_rx   sign-off (beside the top's flow, -j 4)     10 minutes, SIGNOFF PASS (S20)
   prx_top  synthesis 0.9, floorplan and grid 0.1, placement 4.0, tree 7.7,
            global route with antenna repair 16.1, main routing pass 68.1,
            final 1.0, ECO round 49.0, antenna and slew rounds 77.9,
            GDS 0.2                                     225 minutes, GDS at 01:05
   prx_top  sign-off (-j 12)                           60 minutes, 54 of them in the DRC deck,
                                                       SIGNOFF PASS (S24)
   own checks                                          22 minutes; make ended at 02:26 (323 minutes)

The partition's netlist, placement and layout figures, and the top's
placement (``placed.def`` byte for byte), global route (setup -5.311 ns
before repair, 274 antenna nets), main routing pass (the same violation
counts in every iteration, 21 at the end), ECO round (setup +0.000 ns,
hold +0.073 ns) and antenna rounds (73, 13, 4, 7, 3, 2, 0 nets) repeat
R47's exactly: the flow is deterministic at its pinned thread counts,
and R47 had been built from the same scripts stage by stage. The slew
rounds, which R47s ran in two passes of two script versions, ran here
once as committed:

.. code-block:: text

   slew round 1   3 nets over their limit on the extracted layout (the gap trunk net18784,
                  the sg13g2_buf_1 net18795, the SRAM address port_a_addr[6]); design repair
                  on them, then slew_buffer_1_1 (sg13g2_buf_4) in front of
                  g_bank[3].u_bank/u_ram_i/u_macro/A_ADDR[6]; 6 nets rerouted (26, 20, 0
                  router violations); 0 antenna nets
   then           the extracted layout has no pin over its limit, so no second round
   final (func)   setup WNS +0.002 ns, TNS 0, hold WNS +0.073 ns (the flow's extraction)

This is what R47s reached in its two passes, in one.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (S20)
   setup_slack_ns=0.92376 hold_slack_ns=0.046069 ir_drop_pct=0.070 synth_cells=20403

   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults                      (S24)
   slack    setup +0.002095 ns slow func (shift +2.434 ns), hold +0.073234 ns fast
   drc      3 of 3 items passed, 3268 s (main and extra rules, no marker)
   lvs      11 of 11 items passed (partitions and SRAMs black boxes)
   record   22 of 22 items passed (within bounds of S19's row)
   die_area_um2=1.0904e+07 cell_area_um2=9.421e+05 wire_length_um=6.3205e+06 power_mw=71.19
   ir_drop_pct=0.076 clock_skew_ns=0.349 utilisation_pct=54.4

With the build in place, ``signoff run signoff/NAME.toml --release`` ran
on both configurations in the clone (S23: partition, 8 minutes; S25:
top, 8 jobs beside S24's DRC deck, 18 minutes, since a release of over
10,000 cells leaves out the deck's extra rules):

.. code-block:: text

   SIGNOFF PASS prx_rx: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (S23)
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults                      (S25)

The top's setup holds by 2 ps. The path is the one that R47 ended on,
the adder's shift count, whose clock the ECO round makes one buffer
later.

Own checks
----------

.. code-block:: text

   check                     result   figures
   latency monitor (F3)      PASS     accumulate at most 4 cycles (limit 6), engine read at most 3 (limit 7),
                                      strobes at all four partitions in one cycle
   four-state reset (F3)     PASS     no unknown sample on any watched output
   idle power (P11)          FAIL     design 14.2% (201.146 mW full, 28.516 mW idle), top 12.1%,
                                      u_rx_a2 15.4% against the per-partition 15%
   flat timing (X11)         PASS     setup +0.002 ns, hold +0.229 ns slow and +0.054 ns fast, insertion
                                      4.053 ns, skew 0.353 ns, clock pin slew 0.113 ns, strobes met
   TopMetal2 spacing (X12)   PASS     86 wide lines, no violation
   budgets (B5)              FAIL     as B3: wave 6.427 ns against 4.0 ns, lane 5.026 ns against 4.3 ns
                                      and minimum -0.098 ns against 0, scan_in 5.775 and scan_out 6.296 ns
                                      against 5.55 ns (slow corner)
   top floorplan (X12)       PASS     utilization 53.2% placed, orientations, 40.00 um channels
   scan shift (X12)          PASS     prx_rx 4 chains in 3,132 cycles, prx_top 24 chains in 3,384 cycles

``make signoff`` therefore ended with exit status 2, on ``check-power``
and ``check-budgets``. The pin order written from W3's final database
differs from the committed ``doc/pin_order.csv`` (written from R37, whose
die was 3.8 um smaller) in 169 pin positions, and passes its check once
written again (X12).

What the release is
-------------------

Release 1.0 is commit ``4d07b02``: both levels pass sign-off and its
release bars from one clean ``make signoff``. The design is not signed
off as a whole, since two own checks miss, each after three attempts:
the idle power of ``u_rx_a2`` (15.4% against the check's 15% per
partition; the design meets the requirement at 14.2%) and the partition
budgets (B5; the budgets derived again since are met in B4 by R47s's top
with a rebuilt partition). Both stand in ``signoff/pending``.

A stricter antenna deck than the kit's finds gates inside the partitions
at ratios of 302 to 1,131 on this layout, the same gates as on R47s (A3,
``runs/prx_rx_port_diodes.rst``).
Sign-off and the kit's deck pass them; the fix, a diode on every
partition input, is on the main branch after the release.
