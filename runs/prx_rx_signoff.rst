Partition sign-off after inferred clock gates
=============================================

Run R5 synthesized the partition with inferred clock gates and took it
through the whole flow, and its sign-off failed on one item:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__16938_/X 16 (at most 8)

The tree builder had left the root buffer of one inferred gate's tree
driving 16 cluster buffers, above the Liberty fanout limit of 8. The clock
tree stage now splits any clock buffer output with more than eight loads
into groups of eight, each behind one more buffer, so every branch of that
net gets the same extra stage:

.. code-block:: text

   clock net clknet_0__16938_ split into groups of 8 (16 loads)

Run R9 rebuilt the partition from the clock tree onward and passed.

.. code-block:: text

   SIGNOFF PASS prx_rx: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (before inferred gates)
     - R9
   * - logic cells
     - 19,475
     - 18,890
   * - setup slack, every mode and corner
     - +1.443 ns
     - +0.871 ns
   * - hold slack
     - +0.051 ns
     - +0.027 ns
   * - clock latency (mean)
     - 1.88 ns
     - 2.33 ns
   * - clock skew
     - 0.28 ns
     - 0.52 ns
   * - clock-pin slew at typical
     - 52 ps
     - 69 ps
   * - utilization
     - 68.5%
     - 69.8%
   * - IR drop (limit 1%)
     - 0.055%
     - 0.059%
   * - power on the workload
     - 8.55 mW
     - 8.49 mW

The inferred gates add a level to the gated branches, so the partition's
skew rose to 0.52 ns. The limit of 0.8 ns holds through both levels, which
leaves the top 0.28 ns, and the top's tree has not been built yet.
The views for the top and runs/signoff.csv come from R9.
