prx_rx first pass to GDS
========================

This run took the receiver partition from its placed database through the
clock tree, routing, fill and one ECO round to the GDS and the views for the
top, and then ran the whole sign-off on it. The partition is 782.88 um
square with DELAY_DEPTH 32, 19,475 logic cells and 3,132 registers. Every
stage ran with 4 threads (``make rx-cts`` to ``make rx-views``, then
``make rx-signoff``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS slow (ns)
     - hold WNS slow / fast (ns)
     - notes
   * - placement (3_2)
     - 0:33
     - 0.532
     - 0.299 / 0.091
     - ideal clocks, 62% utilization
   * - clock tree (4)
     - 0:33
     - 0.232 (1.62 between registers)
     - 0.178 / 0.054
     - 61 hold buffers, 68% utilization
   * - global route (5_1)
     - 3:37
     - 0.114 (0.82 between registers)
     - 0.205 / 0.049
     - no overflow, 5 diodes
   * - detailed route (5)
     - 18:25
     - not timed
     - not timed
     - 0 violations after 5 passes, 1 more diode
   * - final (6), extracted
     - 0:23
     - 0.412
     - 0.106 / 0.017
     - fill, GDS in 0:04
   * - ECO (7), extracted
     - 5:13
     - 0.410
     - 0.212 / 0.059
     - 14 hold buffers, 0 violations, GDS in 0:05
   * - sign-off
     - 12:23
     - 1.443
     - 0.222 / 0.051
     - every mode and corner

The flow times one mode with ``scan_en`` and ``test_mode`` free, so its
worst setup path is ``scan_en`` at half the period into the scan enables.
Sign-off holds ``scan_en`` by case analysis, which is why its setup slack
is the register figure (``u_cordic.cosine[1]`` to the mixer's partial sums).

Global routing used adjustments of 0.65 on Metal2 and 0.15 on Metal3 and
Metal4, with signals on Metal2 to Metal4:

.. code-block:: text

   Metal2           55086         36619           66.48%             0 /  0 /  0
   Metal3          161354         50111           31.06%             0 /  0 /  0
   Metal4          128550         16824           13.09%             0 /  0 /  0
   Total           344990        103554           30.02%             0 /  0 /  0

Detailed routing went from 5,777 markers to 0 in five passes. The diode
added after it cost another routing pass of 18 markers down to 0.

Clock tree
----------

The tree uses ``sg13g2_buf_16`` with leaf clusters of 8 sinks (the Liberty
fanout limit) and 100 um between buffers. The builder made a tree of path
depth 8 to 9 behind the root gate for 2,441 sinks of the gated branch, and
balanced the ungated registers and the delay line's row gates against it with
28 delay buffers and 165 dummy loads.

The first tree had a 232 ps edge at typical on ``clkbuf_0_clk/A``. The port
net fed both the delay chain beside the east pin and the root buffer of the
clock gates at (229, 249), some 600 um away. ``repair_clock_nets`` fixed the
edge but also cut the balanced nets of the tree, and the spread at slow went
from 0.24 to 1.66 ns. We now place one ``sg13g2_buf_16`` half way to any load
of the port net further than 200 um, and keep the builder's tree as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - with repeater, placed
     - final layout, sign-off
   * - insertion delay at slow (mean)
     - 1.94 ns
     - 1.94 ns
     - 1.88 ns
   * - skew at slow (all registers)
     - 0.24 ns
     - 0.31 ns
     - 0.28 ns
   * - worst tree pin slew at typical
     - 232 ps
     - 116 ps
     - 101 ps
   * - worst register clock pin slew at typical
     -
     -
     - 52 ps
   * - port registers from the mean at slow
     -
     -
     - 0.169 ns (474 registers)

The tree pin slews on the final layout come from our own reading of every
clock pin (buffers, gates and registers) with the nominal extraction. At slow
the worst is 148.8 ps at ``clkbuf_0_u_delay_line.g_row[29].row_clk/A``. The
insertion delay of 1.88 ns and the skew of 0.28 ns leave 3.2 ns and 0.52 ns of
the hierarchy's budgets to the top.

Hold at the lane inputs
-----------------------

After fill the extracted fast corner showed 17 ps of hold slack on
``adc_data[5]`` to ``adc_sample[5]``. The lane pins are on the west edge and
the input delay has a minimum of 0 against the mean clock arrival, so the
margin depends on the sample flop's clock arriving no later than the mean.
Sign-off reads the fast corner with minimum RC, so the ECO stage now runs a
timing round whenever extracted hold slack is under 0.05 ns. It inserted 14
hold buffers, locked every other cell during legalization, removed the wires
of the nets that changed and routed them again (0 markers). Hold at fast went
to 0.059 ns in the flow and 0.051 ns at sign-off, on the scan path from
``gate_pipe[6]`` into the delay line's row 0.

The first ECO attempt locked the new buffers with the rest, so legalization
moved no cell. It was stopped during detailed routing and the lock now skips
new and resized cells.

Views for the top
-----------------

The abstract, the three Liberty views (one session per corner, no driving
cell on ``clk``, source latency 0), the netlist, the SPEF and the GDS come
from the ECO's database. The abstract blocks Metal1 to Metal5 whole. We placed
it in a scratch top in R0 and in MY with a buffer on every signal pin and
routed it with the detailed router: both orientations routed with 0 markers,
so every pin is reached from outside. ``check_antennas`` then found 16 (R0) and
23 (MY) nets over the limit in that scratch top, because the abstract carries
no antenna values. The top must protect the nets into the partition as the
closing notes describe.

Clock-to-output of ``wave_i[0]`` in the views is 2.64 ns at slow, 1.70 ns at
typical and 1.16 ns at fast. The views rest on the nominal extraction of the
flow, not on sign-off's corner RC.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv
     - pass
   * - bench, coverage (97.0% lines, 94.0% branches), gatesim
     - pass
   * - mutants
     - fail, 23 of 30 (76.7%) and 12 of 20 in control logic (60%)
   * - rtl
     - fail on ``sync/rst_n`` only
   * - crossings, placement, grid, routing, antenna
     - pass
   * - power (8.55 mW), ir (0.055%, limit 1%)
     - pass
   * - drc (862 rules of the kit's deck), lvs (46,774 instances, 114 ports)
     - pass, density not checked
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - record
     - failed on the first run (no row in ``runs/signoff.csv``), written by a second run with ``--record``
   * - frozen, macros, rebuilt, levels, goals, faults
     - not applicable

The second run, with the pending list in place, ended in ``SIGNOFF OPEN``
with the same figures. The two misses stand in ``signoff/pending``. The mutants are a matter of the
top's testbench, whose survivors lie in the configuration decode, the CIC wake
and phase count, the wake hold count and the NCO phase. The ``rtl`` item
fails because the design description gives ``rst_n`` as a synchronous reset,
while the partition's registers take it on their asynchronous reset pins.
Neither calls for a change of the layout.

Not checked here: metal density (sign-off does not run it on this block),
flat timing with the top, and the top's antenna rules on the nets that cross
the partition's edge.
