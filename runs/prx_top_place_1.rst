First placement of the top
==========================

Run R3 placed ``prx_top`` on its computed floorplan (3,305.92 um square,
52% with SRAMs and partitions counted, partitions 40 um apart, pair
channels of 145 um and an engine band of 442 um), with the partitions'
placement views from R2 and scan flops and clock gates in the netlist.

Setup met after repair, and hold is left to the clock tree stage:

.. code-block:: text

   worst slack max 0.017        (before legalization repair)
   setup WNS +0.107 ns, TNS 0   (final, slow corner)
   hold worst -0.676 ns         (ideal clocks, SRAM B_DIN at fast -0.274 ns)
   logic cells 31569
   buffers, delay cells and ties 6536

Global routing overflowed badly (tiles with overflow / total overflow):

.. code-block:: text

   area        horizontal tiles/ovfl    vertical tiles/ovfl
   west_gap                      1/1                221/475
   east_gap                    50/59                295/509
   column                  1208/1339              2861/4754
   outside                 2716/2824              6623/7462

The nets in the overflowing tiles are mostly the banks' read data, the
crossbar's update buses and the engine's read address and result. Each
crossbar is one module, and once the seed-placement fences were dropped
for timing-driven placement its cells spread over the column, so about
512 read bits and 456 update bits run vertically where the plan budgets
128 read bits at any height. The engine also spills out of its band into
both side gaps.

The top's own logic is 31,569 cells against the planned 17,000, of which
the correction engine is about 11,800 (its double-buffered terms alone are
1,056 flops). We list it as open. The fix for the overflow is the next
run's work: keep each bank's part of the crossbars in its pair channel and
the engine in its band.
