Top placement with free side gaps
=================================

Beside the partitions every vertical route between the northern and
southern halves of the top has to pass one of the two side gaps, because the
SRAMs block Metal1 to Metal4 and Metal5 runs horizontally over them. R3 to R8
showed that the gaps overflowed as soon as the placer filled them with logic,
and that fencing the logic away from them cost setup. Runs R10 to R14 attack
the demand and the capacity of the gaps directly. All start from the same
synthesized netlist and the partition views of run R9, and each ends with a
check route on the placed database.

Diagnosis
---------

We counted, by module, the nets whose pins lie above and below a horizontal
cut through bank 4 and through bank 3 on placement A:

.. code-block:: text

   CUT 1250: {E ALL} 486 {W ALL} 431 {W u_engine} 139 {W u_write_xbar} 139 {E u_write_xbar} 117
             {E bank_data_q} 60 {W bank_data_i} 51 {E u_regs} 51 {E u_sequencer} 39 ...
   CUT 2050: {E ALL} 423 {W ALL} 412 ...

About 530 of these belong to the data flow itself (four waves, 232 bits, to
every pair and 256 read bits of the far pairs to the engine). The rest came
from the register block, the sequencer, the register front end and the result
stage, which sat in the corners, and from engine cells that the timing-driven
placement had spread into the pair channels.

Changes
-------

- The side gaps have no rows from 50 um below the lower partitions to 50 um
  above the upper ones. The rows are cut rather than blocked, because the
  placer counts a placement blockage as fixed area in every region:

  .. code-block:: text

     [INFO GPL-0017] Fixed instances area:       554253.840 um^2
     [ERROR GPL-0301] Utilization 340.550 % exceeds 100%.

- Metal2 and Metal4 keep 90% and 95% of their tracks in the gaps
  (``set_global_routing_region_adjustment``), against 35% and 85% elsewhere.
- The register block and the sequencer (A), and then also the register front
  end, the reset synchronizers and the result stage (E) sit in the engine band.
  In E the result stream leaves on the west edge and the register port enters
  on the east edge, both through the 40 um channel between the two
  partitions, with pins alternating between Metal3 and Metal5.
- The engine band is sized at 45% instead of 55% (C, E). At 55% the
  timing-driven placement spread the engine into the P1 and P2 channels.

Results
-------

Overflow is the router's total overflow after the stated number of congestion
iterations. Setup is the placed database in functional mode, slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS
     - check route
   * - R10 (A)
     - gaps without rows, register block and sequencer in a 55% band
     - +0.031 ns
     - 57,060 after 3 iterations; column 9,950 vertical tiles, gaps 37 and 13
   * - R11 (B)
     - A with the regions kept through timing-driven placement
     - stopped
     - ``[ERROR GPL-0307] RePlAce divergence detected``, with the routability
       mode's 24% inflation and also without it
   * - R12 (C)
     - A with a 45% band
     - +0.097 ns
     - 3,083 after 30 iterations (6,091 after 10)
   * - R13 (D)
     - C with the regions kept, no routability mode
     - stopped
     - converged, but -47.6 ns before repair; repair buffers could not join
       their regions within reach
   * - R14 (E)
     - C with all control logic in the band and the result and register pins
       in the channels between partitions
     - +0.033 ns
     - 2,259 after 10 iterations; gaps 163 and 169 vertical tiles
   * - R15 (F)
     - E, with the 1,676 cells that the timing-driven placement had pulled
       out of their regions put back at the nearest edge
     - -0.370 ns
     - 3,372 after 10 iterations

After E, the nets across bank 4 fell to 584 and across bank 3 to 651, nearly
all of them waves, read data and read addresses. The remaining overflow lies
over the SRAMs next to the engine band, where the router still takes some of
these nets straight across the macros instead of round them. Putting the
write crossbar's select gates back into the pair channels (F) made both
routing and timing worse, so the timing-driven placement's choice stands.
The flow continues from E (R16).

Not done
--------

- The per-net counts above rest on pin positions, not on routed wires.
- The check route of A with 30 iterations was stopped after 19, once C was
  known to be better.
