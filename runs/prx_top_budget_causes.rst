Strobe and read-data budgets at the west partitions
===================================================

W5 met the partition budgets of B4 for lane, wave and scan, but the top's
share missed the strobe budget of 2.50 ns at ``u_rx_a1`` (2.612 ns) and
``u_rx_b1`` (2.565 ns), and the read-data budget of 3.50 ns at ``u_rx_a1``
(3.536 ns), at the slow corner in functional mode (B6). The whole run W6
repeats W5's layout, so we read the cause on W6's placement and tree
databases and tried two fixes on side builds of the top (R52, R53) that
read W6's partition views. Neither side build was routed.

The figures below come from ``make top-strobe-probe``
(``flow/scripts/top_strobe_probe.tcl``) on each stage database, with
placement wire estimates at the slow corner. They are comparisons between
builds of the same floorplan, not budget figures: the budget check reads
sign-off's extraction and counts from the mean clock arrival at the
partition's registers, about 1.44 ns behind its ``clk`` pin.

Strobes
-------

The sequencer registers each strobe once per partition
(``rx_wake[3:0]`` and so on), but the top is synthesized with every
module's hierarchy kept, and inside ``u_sequencer`` the four equal bits
of each register were merged into one flop. W6's placement holds only
``u_sequencer/rx_wake[0]``, ``gate_start[0]`` and ``nco_reset[0]``, at
x = 1,640 to 2,210 um, and that flop drives all four partitions. The
west partitions' pins lie at x = 811 um, so each strobe reaches them
through four repeaters:

.. code-block:: text

   W6, tree stage, to u_rx_a1/rx_wake
     0.271    0.563    4.899 ^ u_sequencer/rx_wake[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     0.096    0.269    5.168 ^ wire14793/X (sg13g2_buf_8)
     0.090    0.249    5.418 ^ wire14792/X (sg13g2_buf_8)
     0.093    0.243    5.661 ^ wire14791/X (sg13g2_buf_8)
     0.102    0.223    5.884 ^ wire14790/X (sg13g2_buf_8)
              0.058    5.942 ^ u_rx_a1/rx_wake (prx_rx)

The fix (R52) moves the last strobe register into a module of its own,
``prx_strobe_stage``, with one instance per partition. Synthesis does not
merge registers across instances, so each partition gets its own three
flops. The floorplan's fence keeps ``u_sequencer`` in the engine band, so
the placer puts them at the band's ends nearest their partition: at
x = 1,071 um for a1 and b1 and x = 2,245 to 2,301 um for a2 and b2, 334 to
433 um from the pins. The register count from the sync inputs to every
partition pin is unchanged, and the top gains nine scan flops.

.. code-block:: text

   R52, tree stage, to u_rx_a1/rx_wake
     0.140    0.460    4.838 ^ u_sequencer/g_strobe[0].u_stage/rx_wake$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     0.103    0.206    5.043 ^ wire14820/X (sg13g2_buf_8)
              0.057    5.100 ^ u_rx_a1/rx_wake (prx_rx)

Latest strobe arrival minus the rising clock at the partition's ``clk``
pin, worst of the three strobes:

.. list-table::
   :header-rows: 1

   * - partition
     - W6 tree
     - R52 tree
     - W6 global route
     - R52 global route
   * - ``u_rx_a1``
     - 3.847 ns (gate_start)
     - 2.370 ns
     - 3.882 ns
     - 2.537 ns
   * - ``u_rx_b1``
     - 3.828 ns
     - 2.355 ns
     - 3.837 ns
     - 2.373 ns
   * - ``u_rx_a2``
     - 2.657 ns
     - 2.239 ns
     - not listed
     - not listed
   * - ``u_rx_b2``
     - 2.877 ns
     - 2.234 ns
     - not listed
     - not listed

At the west partitions the strobes arrive 1.3 to 1.5 ns earlier, which is
more than ten times the 0.112 ns by which B6 missed. On the changed RTL, sign-off's lock, design, bench, coverage and
mutants checks of the top and its lock, design and bench of the partition
pass, and so do the latency and strobe monitor and the four-state check
(design review S1).

The rest of R52's top did not hold. Global route ended with 265
overflowed tiles against W6's 184, and after repair it read -0.814 ns
(TNS -27.4 ns) against W6's -0.175 ns (TNS -0.574 ns). The worst path is a
wave into bank 4 (``u_rx_a2/wave_q[16]``), far from the new flops; at the
tree stage R52 read +0.046 ns against W6's -0.001 ns. The change moves
nine flops and re-rolls the whole placement, and this floorplan's global
route is sensitive to that. Whether R52's detailed routing and ECO round
would recover it, as they recovered W5's -0.392 ns, was not measured.

Read data
---------

``u_rx_a1``'s read data leaves the partition's east edge at x = 810.7 um
and runs to ``u_regs`` at x = 2,100 to 2,230 um, where a four-to-one
multiplexer and two gates lead to ``access_rdata``. W6's tree stage shows
the partition pin driving 0.165 pF at 1.03 ns of slew, because the first
repeater stands about 210 um from the pin.

R53 (R52 with a ``sg13g2_buf_8`` inserted at each of the 32 read-data
pins right after the port buffers) did not help: there are no rows
beside the partitions' east edges, so legalization put the drivers at the
partition's north-east corner, about 380 um from the pins, and the first
repeater stayed where it was. ``u_rx_a1``'s read path read +3.434 ns of
slack against R52's +3.465 ns. R53 is not kept.

Not done
--------

- Neither build was routed, extracted or run through the budget check, so
  the 2.50 ns strobe budget is not yet shown met. R52's routing was started
  at 4 threads beside W6 and stopped in its first pass to give W6 the
  cores.
- The read-data share still needs a fix. Two candidates are a stronger
  output driver on ``cfg_rdata`` inside the partition, which rebuilds the
  partition, or a register stage in the top close to each partition,
  which needs a check that the register port still returns the same data
  on the same cycle.
