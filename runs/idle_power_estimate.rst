Idle power estimate and fine-grained clock gating in the partition
==================================================================

Runs P1 and P2 are ``make check-power``: the sustained workload's first
pulse (full load) and a gap between pulses (idle) replayed on the netlists
in Icarus, and ``report_power`` at the typical corner on the placed
partitions (four instances) and the synthesized top. Every partition pin
and 96.2% of the top's pins carried simulated activity. Neither run has a
clock tree or extracted parasitics, so both are estimates.

P1 ran on the partition of R2, whose only clock gates were those in the
RTL (the root gate of the gated branch and one per delay-line row). Idle
was 20.0% of full load against the 15% limit, and about 76% of a
partition's idle power was in flip-flops. Of the flops on the ungated clock,
the configuration registers (223 flops) were clocked every cycle although
they change only on register writes.

We added Yosys's ``clockgate`` to the partition's synthesis, as the top
already had it: registers that share an enable get one ``sg13g2_slgcp_1``,
whose test enable the scan stage joins to ``scan_en``. The partition went
from 19,475 to 18,890 logic cells with 47 gates (run R5), and the
floorplan check confirmed every gate's test enable on ``scan_en``.

.. code-block:: text

   level    instance    full mW   idle mW   ratio        (P2)
   prx_rx   u_rx_a1      20.070     3.222   16.1%
   prx_rx   u_rx_b1      19.637     3.272   16.7%
   prx_rx   u_rx_a2      18.808     3.358   17.9%
   prx_rx   u_rx_b2      19.798     3.162   16.0%
   prx_top  dut          10.718     1.182   11.0%
   design                89.031    14.196   15.9%

.. list-table::
   :header-rows: 1

   * - run
     - partition idle / full
     - design idle / full
     - ratio
   * - P1
     - 4.1 to 4.3 mW / 19.1 to 20.3 mW
     - 18.0 / 89.9 mW
     - 20.0%
   * - P2
     - 3.2 to 3.4 mW / 18.8 to 20.1 mW
     - 14.2 / 89.0 mW
     - 15.9%
   * - P3
     - as P2
     - 14.2 / 88.9 mW
     - 16.0%

The design is still 0.9 points over the limit. What remains in idle is the
delay line, the NCO accumulator and the pin registers, which must run
between pulses, and the delay line's row gates, which are clocked every
cycle. The figure has not been measured with a clock tree, which adds to
idle on the ungated branch and to full load on the gated one.

P3 repeats P2 with the top placed as in R14, where the control logic sits in
the engine band. The top's own ratio stays at 11.1% (10.618 and 1.181 mW),
and the design's rises to 16.0% because the placed top's full-load power is
slightly lower.
