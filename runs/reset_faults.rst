Reset and restart faults: RTL mends and whole run W7
====================================================

Three RTL faults were mended in ``4729236``, with a test each, and the
design was laid out again in the whole run W7 (``make signoff`` in a clean
clone of ``4729236``, 08:19 to 14:29, 370 minutes). W7 did not reach sign-off, so the
signed-off layout is still release 1.1 (W6, RTL of ``0fb5f01``).

Mends
-----

- Register port: ``rst_n`` used to clear the acknowledge synchronizer at any
  phase of ``reg_clk``, so ``request_level``, ``reg_ack`` and ``reg_rdata``
  could resolve apart when it fell in the set-up window of the acknowledge
  edge. Now ``rst_n`` only blocks the acknowledge and holds ``reg_ack`` in
  reset while it is low. ``reg_ack`` is the one flop that decides, and
  ``request_level`` follows it a ``reg_clk`` edge later.
- Banks: the valid flops that drive the SRAM enables were cleared
  asynchronously. They now take a synchronous reset from two ``clk`` flops
  behind the clk reset synchronizer, the same edge in all eight banks.
- Partition: a loading ``rx_wake`` used to gate, decimate and shift the
  interrupted pulse's samples still in the pipeline with the new settings.
  Every wave that would leave before the wake marker reaches the gate
  integrator is now dropped.

``4657932`` moved the bank assertions onto the top's asynchronous reset,
because in W7's partition gate-level runs (random and all-ones starts)
``port_a_single_owner`` fired at 3 ns, before the synchronous reset had
reached the flops. Synthesis ignores assertions, and a synthesis of
``4657932`` equals W7's ``synth/prx_top.v`` apart from the checkout path.

Tests
-----

- ``make check-rx-restart`` (``tb/prx_rx_restart_tb.sv``): RX RESTART PASS
  on this tree (57 s). On the ``rtl/rx`` of ``2c5fa35`` it fails in the
  fault's own example (position 4 leaves in cycle 225 with its sum shifted
  by 6) and in 39 further cases.
- ``make check-reset-hazards`` (``checks/reset_hazards.sv`` around the bench,
  runs ``reset_ack`` and ``reset_writes`` added to ``tb/prx_tb.sv``): see the
  table in ``runs/runs.rst`` (row F2) for what ran.
- The 12 sign-off runs of the bench pass on every commit above
  (``signoff run --only design,bench``).

W7
--

The partition and the top were built to GDS. The top's route ended with
setup +0.041 ns and hold +0.073 ns (``final_tns.txt``), but sign-off S40
of the final top read:

.. code-block:: text

   slack | setup/func/slow_1p08V_125C | -0.15987 ns, u_engine/u_normalizer/held_im[0]
         to u_engine/res_data[38]; 34 of 13127 endpoints miss, by 2.206 ns in all
   electrical | slew/func/slow_1p08V_125C | 4 pins over; worst gap_crossing_2171/A
         2.722 ns (at most 2.507)
   SIGNOFF FAIL prx_top (not signed off): 27 passed; failed: slack, electrical,
         levels, record

The partition's sign-off failed on gatesim (the assertion above) and on its
record: the bench's time figures moved by 3,000 ns because ``reg_ack`` falls
one ``reg_clk`` cycle later. The own checks:

- LATENCY FAIL in ``reset_traffic``: ``bank 2 wrote address 7 with no wave
  pending`` at cycle 5434. The monitor clears its pending waves when
  ``rst_n`` falls, and the banks now finish writes already in their
  pipelines on the first three edges after it. The monitor, not the
  design, is behind the documented rule here, and it was not changed.
- FLAT FAIL (slow func, the same setup miss) and BUDGETS FAIL.
- TOP FLOORPLAN CHECK FAIL (partition margins blocked on Metal1 to Metal5,
  20 strips open). The cause was the check: with the smaller partition the
  strip edges summed in microns came out a rounding step beyond the
  blockages, which are written in database units. ``9b71a84`` compares the
  boxes to within 1 nm, and the check then passes on the CI floorplan
  database. W7's placed top was not checked again.
- FOUR-STATE, POWER, scan shift of both levels and the netlist latency
  passed.

Global route had read -3.768 ns after repair and legalization, on a wave
bit from ``u_rx_b2`` whose gap-crossing buffer drove 1.48 pF. Detailed
routing and the ECO round recovered most of it. None of the misses was
diagnosed further, and no second run was made.

Not done
--------

The items below were taken up in W8 (``runs/whole_run_w8.rst``), which
signed off both levels of the mended RTL.

- No layout of the mended RTL passes sign-off. The next work is a whole run
  of ``main`` after reading W7's setup and slew paths and its floorplan
  check, and the latency monitor brought to the bank reset rule.
- ``make check-rx-lockstep`` (partition against release 1.0) differs after
  restarting wakes, as the mend intends; it is not part of ``make signoff``.
- ``doc/verification.rst`` still lists a ``WAKE_HOLD`` mutant as surviving on
  the RTL of M2; with the drop window it would now change waves. Mutants
  were not run again on the mended RTL.
