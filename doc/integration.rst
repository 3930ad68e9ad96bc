Ellwangen-PRX integration notes
===============================

``prx_top`` is a hard block in IHP SG13G2, 3,298.36 um square (R16), on one
supply pair (VDD at 1.2 V and VSS). It contains four placements of the
receiver partition ``prx_rx`` (779.52 um square, R32), sixteen
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros in a centre column, and the
top's own logic. ``u_rx_a1`` and ``u_rx_b1`` sit on the west side in R0,
``u_rx_a2`` and ``u_rx_b2`` on the east side in MY. The ports, the register
map and the result format are specified in ``doc/interface.rst``. These
notes cover what the chip around the block must provide and what the block
presents at its boundary.

The design is not signed off. The partition passes its own sign-off
(SIGNOFF PASS, R32, sign-off S6, and again in the whole run W2). The top
of W2 is routed to GDS with no router violation, and its sign-off (S13)
passes structure, equivalence, the gate-level benches, routing, clocks,
LVS, IR, hold, antenna, the electrical limits and the kit's DRC deck, but
misses setup inside the engine by 0.398 ns; ``signoff/pending`` lists
every miss. As long as that file lists a miss, the design is not signed
off. Top-level figures below that name R16, R35, R37 or S1 come from older
layouts and have not been re-measured on W2 unless a run of W2 is named.

Runs are named as in ``runs/runs.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in func
     - period in shift
     - relation
   * - ``clk``
     - south edge, Metal2, x 1,590.72 um
     - 8.70 ns (115 MHz)
     - 40 ns
     - sample clock, also clocks the partitions and every SRAM port
   * - ``reg_clk``
     - south edge, east half (floorplan since R20); east edge, Metal3,
       y 1,631.70 um in the routed R16
     - 40 ns (25 MHz)
     - 40 ns
     - asynchronous to ``clk``

The block contains no divider or PLL. The only crossings between the two
clocks are the register port's request and acknowledge levels, which pass
two-flop synchronizers, the held address, data and read data that those
levels qualify, and the reset synchronizers. The SDC bounds each direction
to 8.70 ns without clock latency and drops the hold check between the
clocks.

The SDC sets no clock latency. Sign-off propagates both clocks, and every
port budget counts from the mean arrival of the clock at the block's own
registers, not from the clock pin. The chip's clock tree must therefore be
balanced so that the registers outside the block see their edge at that
mean arrival. The block presents this insertion delay:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean at the top's registers (S1)
     - ``clk``, earliest and latest sink through both levels (X1)
     - ``reg_clk``, mean at its registers (S1)
   * - slow, 1.08 V, 125 C
     - 4.97 ns
     - 4.621 and 5.780 ns
     - 1.20 ns
   * - typical, 1.20 V, 25 C
     - 3.30 ns
     - not measured
     - 0.75 ns
   * - fast, 1.32 V, -40 C
     - 2.34 ns
     - 2.162 and 2.896 ns
     - 0.50 ns

Inside the block, each partition's own tree has its registers between
1.265 and 1.435 ns behind its ``clk`` pin at the slow corner and 0.568 and
0.654 ns at the fast corner (R26 views). The top's tree brings each
partition pin's arrival plus the middle of that range to the mean of the
top's own registers. The limits through both levels are 5.1 ns insertion
delay and 0.8 ns skew. At the tree stage of the new top (R31, placement
parasitics) the clock lies between 3.782 and 4.183 ns at slow (skew
0.401 ns). The only routed top (R16, with the R9 partition's tree) missed
both in flat timing, with 5.780 ns and 1.159 ns (X1).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum low time
     - released through
   * - ``rst_n``
     - the clk domain, partitions included
     - 16 ``clk`` cycles and 3 ``reg_clk`` cycles (139.2 ns)
     - two-flop synchronizer on ``clk``
   * - ``reg_rst_n``
     - the reg_clk side of the register port
     - 3 ``reg_clk`` cycles (120 ns)
     - two-flop synchronizer on ``reg_clk``

- Both resets are active low, assert asynchronously and may be released at
  any time. A domain leaves reset on the second edge of its own clock after
  its pin rises.
- Both clocks must run during the minimum low time, because the lengths
  cover the synchronizers, the four-stage strobe pipelines and the register
  port's handshake, which clear on clock edges.
- The release order is free. If ``reg_rst_n`` is released first, a request
  waits until the clk domain leaves reset. If ``rst_n`` is released first,
  the first request after ``reg_rst_n`` ends is served normally.
- No ``reg_req`` is acknowledged while either domain is in reset. While the
  clk domain is in reset, ``sync_pulse`` is ignored and ``res_valid`` is
  low. Bank contents are kept through ``rst_n``.
- ``test_mode`` must be 0 in functional operation, because it bypasses both
  synchronizers.
- In functional mode the SDC bounds the reset pins by a maximum delay of
  8.70 ns and drops their hold check.

The outcome of a reset during a transfer is given case by case in
``doc/interface.rst``.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with a 16-bit word address and 32-bit data. The register map
and the conflict cases are in ``doc/interface.rst``.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises
   ``reg_req`` and holds all of them stable until ``reg_ack`` rises.
2. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, at
   most 7 ``reg_clk`` cycles after ``reg_req`` rises.
3. The master drops ``reg_req``. ``reg_ack`` falls at most 4 ``reg_clk``
   cycles later, and the next request waits for it.

``reg_rdata`` has no reset and is defined only while ``reg_ack`` is high
after a read. Every input and output of the port has a 20 ns budget against
``reg_clk``. ``reg_req`` drives the front end's request logic directly
rather than a flop at the pin.

Data ports
----------

- **Converter lanes.** ``adc_a1`` and ``adc_b1`` enter on the west edge,
  ``adc_a2`` and ``adc_b2`` on the east edge, 16 bits of two's complement
  each, one sample per ``clk`` cycle. Each lane bit passes through buffers
  only to its partition's pin, where it is registered, and its top pin is
  level with that partition pin.
- **Pulse sync.** ``sync_pulse``, ``sync_dir`` and ``sync_nco_reset`` enter
  on the north edge and are registered at the pins. The strobes they cause
  reach all four partitions four cycles later, on the same cycle.
- **Result stream.** ``res_data[47:0]`` and ``res_valid`` leave, and
  ``res_ready`` enters, on the west half of the south edge (floorplan since
  R20; the routed R16 has them on the west edge between a1 and b1).
  A beat is taken in a cycle in which ``res_valid`` and ``res_ready`` are
  both high. ``res_valid`` never depends on ``res_ready`` in the same cycle.
  Each position gives four beats (S11, S21, S12, S22), and the engine needs
  69.03 cycles per position with ``res_ready`` high against a limit of 96
  (F1). The engine has no time-out, so a sink that holds ``res_ready`` low
  stops the correction, and pulses are refused while the engine still has
  banks to read. ``res_ready`` drives the output stage's hold logic without
  a flop at its pin.

Scan and test
-------------

The block has full scan with 24 chains, on ``scan_in[23:0]`` and
``scan_out[23:0]`` at the north edge. No chain mixes clocks. The lengths were measured by
``make check-scan`` on R9 and R16 (X2).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - location
     - flops per chain
   * - 0 to 15
     - ``clk``
     - partition k (a1 0, b1 1, a2 2, b2 3) holds chains 4k to 4k+3
     - 783
   * - 16 to 21
     - ``clk``
     - top
     - 825
   * - 22
     - ``clk``
     - top
     - 820
   * - 23
     - ``reg_clk``
     - top, every flop on ``reg_clk``
     - 89

A load of the longest chain takes 825 shift cycles, 33 us at 40 ns. The
tester must hold these conditions for the whole load:

- ``scan_en`` = 1 and ``test_mode`` = 1.
- ``clk`` and ``reg_clk`` both at 40 ns.
- ``rst_n`` and ``reg_rst_n`` high. ``test_mode`` bypasses the reset
  synchronizers, so a reset pin that falls during the load clears flops
  directly.

``scan_en`` opens every clock gate (``sg13g2_slgcp_1``, test enable on
``scan_en``) and holds both ports of every SRAM disabled. In the shift
simulation on the routed top (X2) every chain passed over 3,300 cycles of
40 ns, and all sixteen SRAMs' enables stayed low throughout. The partition
alone passed over 3,132 cycles.

The SDC has a functional and a shift mode only. No capture mode is
constrained, and no ATPG patterns or fault coverage exist. The chains are
inserted in layout, so ``scan_out`` is low in the RTL.

SRAM test pins
--------------

``rtl/top/prx_bank_ram.sv`` wraps each macro. Port A only reads and port B
only writes, both on ``clk``.

.. list-table::
   :header-rows: 1

   * - pins
     - tied to
     - reason
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - functional inputs selected, no memory BIST
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and their ``B_``
       counterparts
     - 0
     - unused
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the kit's datasheet requires 1
   * - ``A_BM``, ``B_BM``
     - all ones
     - whole-word access
   * - ``A_WEN``, ``A_DIN``, ``B_REN``
     - 0
     - port A never writes and port B never reads
   * - ``B_DOUT``
     - open
     -
   * - ``A_MEN``, ``A_REN``, ``B_MEN``, ``B_WEN``
     - the access enable AND NOT ``scan_en``
     - no access while shifting

No macro pin reaches a top port. The only test access to the memories is
the raw readback of the accumulators over the register port.

Supply
------

Each level has its own grid, and the top joins the partitions' and the
SRAMs' supply pins from above. The macros' ``VDD!`` and ``VDDARRAY!`` pins
are tied to VDD and ``VSS!`` to VSS, so the block has one supply domain.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width
     - pitch
   * - ``prx_rx``
     - Metal1
     - follow-pin rails
     - 0.44 um
     - every row
   * - ``prx_rx``
     - Metal4
     - straps
     - 1.84 um
     - 50.4 um
   * - ``prx_rx``
     - Metal5
     - straps, the partition's supply pins
     - 2.20 um
     - 50.4 um
   * - ``prx_top``
     - Metal1
     - follow-pin rails
     - 0.44 um
     - every row
   * - ``prx_top``
     - TopMetal1 and TopMetal2
     - core rings, VDD and VSS 5 um apart, 2 um outside the core
     - 5.0 um
     -
   * - ``prx_top``
     - TopMetal1
     - vertical straps, landing on the partitions' Metal5 straps
     - 4.0 um
     - 75.6 um, VDD and VSS alternating every 37.8 um
   * - ``prx_top``
     - TopMetal2
     - horizontal straps, the block's supply pins
     - 8.0 um
     - 75.6 um, VDD and VSS alternating every 37.8 um
   * - ``prx_top``
     - Metal5
     - SRAM grid over the macros' Metal4 supply pins, joined to TopMetal1
     - 2.0 um
     - 50 um (20 um in R16)

The chip connects VDD and VSS to the TopMetal2 straps, 45 pin shapes of
each net in R16 (S1). TopMetal2 lines wider than 5 um keep 5 um to every
parallel line that runs beside them for over 50 um, and the rings at 5 um
are not wider than that. ``make check-topmetal2`` found 86 such wide lines
and no violation on R16 (X2). The workload draws 74.2 mW at the typical
corner (S1), 34.4 mW of it in the sixteen SRAMs.

The 3% static drop of each rail is split between the levels, because
their drops add. Each level is analysed with ideal supplies at its own
supply pins, so a drop outside the TopMetal2 pins is in neither figure.

.. list-table::
   :header-rows: 1

   * - level
     - limit (``signoff/*.limits.toml``)
     - VDD
     - VSS
     - run
   * - ``prx_rx``
     - 1%
     - 0.059% (0.708 mV)
     - 0.057% (0.686 mV)
     - R9 (not read again for R32)
   * - ``prx_top``
     - 2%
     - 0.100% (1.20 mV)
     - 0.076% (0.913 mV)
     - S1 on R16
   * - both levels added
     - 3%
     - 0.159%
     - 0.133%
     -

The top's figures come from the R16 grid with Metal5 SRAM straps every
20 um, which the current grid replaces by 50 um.

Port budgets
------------

Top
~~~

The budgets below are those of ``constraints/prx_top.sdc``. Each counts
from the mean arrival of its clock at the block's registers, as described
under "Clocks". Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - func
     - shift
   * - converter lanes
     - ``adc_a1``, ``adc_b1``, ``adc_a2``, ``adc_b2`` in
     - ``clk``
     - 3.90 ns input
     - 20 ns
   * - pulse sync
     - ``sync_pulse``, ``sync_dir``, ``sync_nco_reset`` in
     - ``clk``
     - 4.30 ns input
     - 20 ns
   * - result stream
     - ``res_data``, ``res_valid`` out, ``res_ready`` in
     - ``clk``
     - 3.50 ns output and input
     - 20 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 20 ns
     - 20 ns
   * - test on ``clk``
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]`` in, ``scan_out[22:0]``
       out
     - ``clk``
     - 4.35 ns (half the period)
     - 20 ns, ``scan_en`` and ``test_mode`` held at 1
   * - test on ``reg_clk``
     - ``scan_in[23]`` in, ``scan_out[23]`` out
     - ``reg_clk``
     - 20 ns
     - 20 ns
   * - resets
     - ``rst_n``, ``reg_rst_n`` in
     -
     - maximum delay 8.70 ns, no hold check
     - held at 1

Inputs are driven by ``sg13g2_buf_4`` and every output carries 50 fF. The
clocks have 0.25 ns setup and 0.05 ns hold uncertainty, and cell and net
delays are derated by 5% either way.

Partition
~~~~~~~~~

One set of budgets serves all four placements of ``prx_rx``. They are set in
``constraints/prx_rx.sdc`` and derived in ``doc/spec.rst``, and count from
the mean arrival of ``clk`` at the partition's own registers. Every minimum
delay is 0 ns except the lane's.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``adc_data`` in
     - 5.30 ns, minimum -0.15 ns
     - 21.2 ns, minimum -0.15 ns
   * - ``rx_wake``, ``gate_start``, ``nco_reset`` in
     - 2.50 ns
     - 20 ns
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``rst_n`` in
     - 3.50 ns
     - 20 ns
   * - ``cfg_rdata`` out
     - 3.50 ns
     - 20 ns
   * - ``wave_valid``, ``wave_pos``, ``wave_i``, ``wave_q`` out
     - 6.70 ns
     - 20 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` in
     - 6.05 ns
     - 21.7 ns (``scan_in``)
   * - ``scan_out`` out
     - 6.55 ns
     - 22.2 ns

The lane, wave and scan budgets were derived again from the routed top of
R47s after release 1.0. That release was built with the earlier set (lane
4.30 ns with a minimum of 0, wave 4.00 ns, scan ports 5.55 ns in func and
21.2 ns in shift), which its top misses.

The table of the top's share against these budgets is produced by
``make check-budgets``. It times the assembled top in OpenSTA from the
netlists and extracted parasitics of both levels' last sign-off runs, with
the hand-off SDCs, at the slow and fast corners in both modes. For every
port group and each of the four placements it prints the share and the
budget on the setup side (at most the maximum delay) and on the hold side
(at least the minimum delay), and it fails on a miss, a missing input or a
session that does not finish. Run B1 (routed top of R37 with the R32
partition, hand-off H1) gives, at the slow corner in func, the share in ns
as maximum (minimum) delay against the check's budget; the check counts the
budgets from its resolved hand-off SDCs:

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - x_a1
     - x_b1
     - x_a2
     - x_b2
   * - lane
     - 4.300 ns
     - 4.944 (-0.024) MISS
     - 4.966 (-0.016) MISS
     - 4.929 (-0.051) MISS
     - 4.923 (-0.068) MISS
   * - strobes
     - 2.500 ns
     - 1.665 (0.969)
     - 1.856 (1.087)
     - 1.403 (0.686)
     - 1.409 (0.746)
   * - cfg_in
     - 3.500 ns
     - 2.433 (0.651)
     - 2.014 (0.752)
     - 1.789 (0.457)
     - 1.336 (0.549)
   * - cfg_rdata
     - 3.500 ns
     - 2.983 (1.638)
     - 2.971 (1.708)
     - 2.826 (1.665)
     - 2.853 (1.738)
   * - rst_n
     - 3.500 ns
     - 3.216 (2.371)
     - 2.804 (1.990)
     - 3.251 (2.400)
     - 2.778 (1.962)
   * - wave
     - 4.000 ns
     - 6.426 (0.928) MISS
     - 5.458 (0.911) MISS
     - 6.073 (0.972) MISS
     - 5.789 (1.182) MISS
   * - scan_in
     - 5.550 ns
     - 5.128 (0.259)
     - 5.727 (0.518) MISS
     - 5.169 (0.236)
     - 5.801 (0.445) MISS
   * - scan_out
     - 5.550 ns
     - 4.865 (0.679)
     - 5.298 (0.904)
     - 4.861 (0.679)
     - 5.432 (0.998)

At the fast corner in func only the lane misses (4.346 to 4.353 ns against
4.3 ns, minimum -0.009 to -0.018 ns); in shift the scan_in ports of b1 and b2
and the lane's minimum delay miss. The tables are in ``build/budgets/``.

Pin order
---------

``doc/pin_order.csv`` is the top-level pin order for the pad ring. It is a
generated file, and its first line names its generator. It lists the 254
signal pins counter-clockwise from the north-west corner (west edge north
to south, then the south, east and north edges), 82 on the west edge, 2 on
the south edge, 117 on the east edge and 53 on the north edge. Each row
gives the position, edge, pin, direction, layer, pin centre in um, and the
clock, maximum and minimum delay in each mode, with a note for the clocks,
the resets and the test controls.

The committed file comes from the routed R37 database (it is the same as
R35's), with the result stream and the register port on the south edge as
required, and ``checks/check_pin_order.py`` passes on it. Lane pins are on Metal3. These pins and the lane pins are 1.0 um by 0.2 um. North and south
pins are on Metal2.

``make pin-order`` writes the file from the final top database
(``build/prx_top/final/prx_top.odb``) and ``constraints/prx_top.sdc``, first
into ``build/pins/``. ``make check-pin-order`` writes it again and fails if
``doc/pin_order.csv`` differs, if a pin lies off its edge or on the wrong
edge, if the order turns back, if two pins overlap on one layer, or if a
row does not parse. The committed file comes from R37's final database,
the one that S12 judged.

Views and rebuilding
--------------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make signoff``
     - builds both levels from the sources to GDS, runs ``signoff`` on each
       and then the project's checks, and carries on past a failure
   * - ``make rx-views``
     - the partition's abstract, Liberty views at three corners and GDS
   * - ``make top-gds``
     - the top through the ECO stage to the assembled GDS
   * - ``make handoff``
     - packages the hand-off views into ``build/handoff/`` with
       ``SHA256SUMS``
   * - ``make handoff-read-sdc``
     - reads a hand-edited SDC against the handed-off netlist and
       parasitics (``HANDOFF_READ_LEVEL``, ``HANDOFF_READ_SDC``)
   * - ``make pin-order``, ``make check-pin-order``
     - write and check ``doc/pin_order.csv``
   * - ``make check-flat``, ``make check-scan``, ``make check-topmetal2``
     - flat timing, scan shift and TopMetal2 spacing
   * - ``make check-budgets``
     - the partition budget table

``make handoff`` never reruns the flow. It copies only files whose SHA-256
equals the one that the last sign-off run of their level recorded, and the
netlists and parasitics only while the final database is still the one
that sign-off read. It writes, for each of ``prx_rx`` and ``prx_top``:

- The GDS (the top's with the partitions and SRAMs merged in) and a LEF
  abstract.
- The netlist (the top's beside a copy of ``prx_rx.v``).
- Liberty views and SPEF at the slow, typical and fast corners.
- An SDC for each of ``func`` and ``shift``, resolved so that it needs
  neither ``/opt/signoff/sdc.tcl`` nor the environment. Each is read back in
  OpenSTA against the handed-off netlist and parasitics at all three
  corners, and any warning fails the target.

It also prints each level's sign-off verdict and whether its SDC has
changed since that sign-off run. ``constraints/prx_top.sdc`` has changed
since S1, because the resets are now held at 1 in shift.

Note that the partition's abstract carries no antenna data, so the nets
into a partition are protected on the top's side only (R4). The top's DRC
and LVS treat ``prx_rx`` and the SRAMs as black boxes, and metal density
was not checked (S1, S12, S13). The hand-off run H1 built every view from
R37 and the R32 partition; R37 is not signed off.

Open items
----------

Every row of ``signoff/pending`` is open, and the block is not signed off
while any remains. Each row there carries its figure and run; in short
(R37 and R32 unless named):

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top setup
     - setup -0.398 ns at the slow corner in func (78 endpoints, all in
       the engine's normalizer, aligning adder and multipliers); shift
       mode and hold met.
     - S13 (W2)
   * - idle power
     - 14.2% of full load for the design (limit 15%); the check's own limit of 15% for each partition alone is missed by ``u_rx_a2`` (15.4%); top 12.1%.
     - P8
   * - partition budgets
     - the top's share misses the partition port budgets in every placement: at the slow corner wave 6.202 ns against 4.0 ns, lane 4.958 ns against 4.3 ns, scan_in 5.794 ns against 5.55 ns, and the lane's minimum delay -0.074 ns against 0; at the fast corner the lane 4.352 ns and its minimum -0.019 ns; strobes, configuration, read data, reset and scan_out are met.
     - B2 (W2)
   * - sign-off record
     - no row for the top in ``runs/signoff.csv``.
     - S13 (W2)

Beyond the pending list:

- The top's ECO stage runs one timing round with sign-off's corner
  parasitics and then antenna rounds in a session of its own; a second
  timing round stops on RSZ-0074 (E13).
- ``make signoff`` has not run end to end in one go from one clean
  checkout: the whole run W2 stopped twice in the ECO stage and was
  resumed from it after each fix.
- The hand-off views were built from R37 and the R32 partition (``make handoff``, H1, 23 files and their checksums in ``build/handoff/``), from the databases that S12 and S6 judged; the four SDCs read back in OpenSTA against the handed-off netlists and SPEF without a warning. They come from a top that is not signed off.
