Ellwangen-PRX integration notes
===============================

``prx_top`` is a hard block in IHP SG13G2, 3,302.14 um square (S36), on one
supply pair (VDD at 1.2 V and VSS). It contains four placements of the
receiver partition ``prx_rx`` (779.52 um square, S35), sixteen
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros in a centre column, and the
top's own logic. ``u_rx_a1`` and ``u_rx_b1`` sit on the west side in R0,
``u_rx_a2`` and ``u_rx_b2`` on the east side in MY. The ports, the register
map and the result format are specified in ``doc/interface.rst``. These
notes cover what the chip around the block must provide and what the block
presents at its boundary.

Release 1.1 is the whole run W6, ``make signoff`` in a clean clone of
``0fb5f01`` in one go. Both levels pass sign-off: ``prx_rx`` in S35 (and
S37 with ``--release``) and ``prx_top`` in S36, 31 checks (and S38 with
``--release``). Of the project's own checks, idle power (P16), flat timing
(X15), latency on the RTL and the final netlists with four-state reset
(L3), TopMetal2 spacing, the top floorplan and scan shift (X16) pass. The
partition budgets miss three shares (B7), and ``signoff/pending`` lists
them, so the design is not signed off as a whole.

Every figure below names its run as in ``runs/runs.rst``. A figure from an
earlier run is kept only where W6 did not measure it.

At the boundary, release 1.1 differs from release 1.0 (W3, ``4d07b02``) in
these points:

- The partition gates its delay line by groups of rows for idle power,
  and its tree was rebuilt. Its registers see ``clk`` a mean of 1.444 ns
  after its pin at the slow corner (S35), against 1.389 ns (S20).
- Each partition takes 4.173 mW at the typical corner in the workload
  (S35) instead of 7.102 mW (S20), and the top draws 59.35 mW (S36)
  instead of 71.19 mW (S24). The design idles at 8.0% of its full load
  (P16) against 14.2% (P11).
- The top meets setup by +0.053 ns (S36) against +0.002 ns (S24).
- The partition abstract carries antenna data on every pin, so the top's
  antenna check sees the gates behind the partition's inputs.
- Every partition input but ``clk`` has a port diode.
- The partition is built to the budgets of B4, given under "Port budgets".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin (S36)
     - period in func
     - period in shift
     - relation
   * - ``clk``
     - south edge, Metal2, x 1,593.12 um
     - 8.70 ns (115 MHz)
     - 40 ns
     - sample clock, also clocks the partitions and every SRAM port
   * - ``reg_clk``
     - south edge, Metal2, x 2,476.32 um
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
     - ``clk``, mean at the top's registers (S36)
     - ``clk``, earliest and latest sink through both levels (X15)
     - ``reg_clk``, mean at its registers (S36)
   * - slow, 1.08 V, 125 C
     - 3.906 ns
     - 3.693 and 4.043 ns
     - 1.728 ns
   * - typical, 1.20 V, 25 C
     - 2.482 ns
     - not measured
     - 1.143 ns
   * - fast, 1.32 V, -40 C
     - 1.706 ns
     - 1.596 and 1.765 ns
     - 0.807 ns

Inside the block, each partition's own tree puts its registers a mean of
1.444 ns behind its ``clk`` pin at the slow corner and 0.626 ns at the fast
corner, with 0.247 ns of skew (S35). The top's tree brings each partition
pin's arrival plus that latency to the mean of the top's own registers.
The limits through both levels are 5.1 ns insertion delay and 0.8 ns skew.
Flat timing over the 18,484 ``clk`` sinks of both levels reads 4.043 ns
and 0.350 ns at the slow corner and 1.765 ns and 0.169 ns at the fast
corner (X15). The 89 ``reg_clk`` sinks lie within 0.030 ns of each other
at either corner.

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
  cover the synchronizers, the bank pipelines, the four-stage strobe
  pipelines and the register port's handshake, which clear on clock edges.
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

The four-state simulation on the synthesized netlists holds ``rst_n`` for
16 ``clk`` edges and ``reg_rst_n`` for 3 ``reg_clk`` edges, and finds no
control output unknown after them (L3).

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
  ``res_ready`` enters, on the west half of the south edge. A beat is taken
  in a cycle in which ``res_valid`` and ``res_ready`` are both high.
  ``res_valid`` never depends on ``res_ready`` in the same cycle. Each
  position gives four beats, the corrected S11, S21, S12 and S22 in that
  order, and the engine needs 69.03 cycles per position with ``res_ready``
  high against a limit of 96 (S36). The engine has no time-out, so a sink
  that holds ``res_ready`` low stops the correction, and pulses are refused
  while the engine still has banks to read. ``res_ready`` drives the output
  stage's hold logic without a flop at its pin.

In the sustained workload, the latency monitor sees every wave
accumulated into its bank within 4 cycles (limit 6), every engine read
return within 3 cycles (limit 7), and every strobe reach all four
partitions in one cycle, on the RTL and in the gate-level run of W6's
final top and partition netlists (L3).

Scan and test
-------------

The block has full scan with 24 chains, on ``scan_in[23:0]`` and
``scan_out[23:0]`` at the north edge. No chain mixes clocks. The lengths
below are those of W8's final databases (X18).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - location
     - flops per chain
   * - 0 to 15
     - ``clk``
     - partition k (a1 0, b1 1, a2 2, b2 3) holds chains 4k to 4k+3
     - 783, and 784 in chain 4k+3
   * - 16 to 21
     - ``clk``
     - top
     - 848
   * - 22
     - ``clk``
     - top
     - 843
   * - 23
     - ``reg_clk``
     - top, every flop on ``reg_clk``
     - 89

A load of the longest chain takes 848 shift cycles, 33.9 us at 40 ns. The
tester must hold these conditions for the whole load:

- ``scan_en`` = 1 and ``test_mode`` = 1.
- ``clk`` and ``reg_clk`` both at 40 ns.
- ``rst_n`` and ``reg_rst_n`` high. ``test_mode`` bypasses the reset
  synchronizers, so a reset pin that falls during the load clears flops
  directly.

``scan_en`` opens every clock gate (``sg13g2_slgcp_1``, test enable on
``scan_en``) and holds both ports of every SRAM disabled. In the shift
simulation on W8's routed top every chain passed over 3,392 cycles of
40 ns with two seeds, and all sixteen SRAMs' enables stayed low
throughout. The partition alone passed over 3,136 cycles (X18).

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
     - 50 um

The chip connects VDD and VSS to the TopMetal2 straps, 45 pin shapes of
each net (S36). TopMetal2 lines wider than 5 um keep 5 um to every
parallel line that runs beside them for over 50 um, and the rings at 5 um
are not wider than that. ``make check-topmetal2`` found 86 such wide lines
and no violation in W6's top GDS (X16). The workload draws 59.35 mW at the
typical corner (S36), which counts each partition at the 4.173 mW of its
own sign-off run (S35).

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
     - 0.039% (0.472 mV)
     - 0.034% (0.404 mV)
     - S35
   * - ``prx_top``
     - 2%
     - 0.070% (0.834 mV)
     - 0.061% (0.732 mV)
     - S36
   * - both levels added
     - 3%
     - 0.109%
     - 0.095%
     -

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

Slack at each port group
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack in ns at each group of the top's own
ports, against the budgets above. ``make top-port-slack``
(``flow/scripts/top_port_slack.tcl``) reads it on S36's netlist and slow and
fast parasitics, with W6's partition Liberty views, the kit's standard-cell
and SRAM Liberty, and ``constraints/prx_top.sdc`` in each mode, one corner
and mode a session, so it is named S36. Over the whole design the sessions
give a worst setup slack of +0.053 ns at slow and a worst hold slack of
+0.084 ns at fast. The partitions are timed by their Liberty views, so a
lane path ends at the partition pin.

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - converter lanes ``adc_*``
     - func
     - 2.635
     - 3.766
     - 0.871
     - 0.287
   * - pulse sync ``sync_*``
     - func
     - 2.182
     - 3.216
     - 0.519
     - 0.236
   * - result stream ``res_*``
     - func
     - 2.345
     - 3.868
     - 0.600
     - 0.216
   * - register port ``reg_*``
     - func
     - 17.664
     - 18.884
     - 0.496
     - 0.174
   * - scan and test
     - func
     - 1.230
     - 2.967
     - 0.588
     - 0.214
   * - scan and test
     - shift
     - 16.880
     - 18.617
     - 0.588
     - 0.214
   * - resets
     - func
     - 7.187
     - 7.982
     - not checked
     - not checked

``scan_en`` and ``test_mode`` are constants in both modes, so every figure
of the scan and test rows comes from ``scan_in`` and ``scan_out``. The
smallest, 1.230 ns in func, is the path from ``u_rx_b1`` to
``scan_out[4]``. The reset figures are recovery slack under the 8.70 ns
maximum delay, and in shift both resets are held at 1.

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
R47s (B4), and release 1.1 is the first release built with them. Release
1.0 had the earlier set (lane 4.30 ns with a minimum of 0, wave 4.00 ns,
scan ports 5.55 ns in func and 21.2 ns in shift), which its top missed.

``make check-budgets`` gives the top's share against these budgets. It
times the assembled top in OpenSTA from the netlists and extracted
parasitics of both levels' last sign-off runs, with the hand-off SDCs, at
the slow and fast corners in both modes. For every port group and each of
the four placements it prints the share and the budget on the setup side
(at most the maximum delay) and on the hold side (at least the minimum
delay), and it fails on a miss, a missing input or a session that does not
finish. In W6 it fails on three shares (B7). At the slow corner in func
the share in ns, as maximum (minimum) delay, is:

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - ``u_rx_a1``
     - ``u_rx_b1``
     - ``u_rx_a2``
     - ``u_rx_b2``
   * - lane
     - 5.300 (-0.150) ns
     - 4.349 (0.001)
     - 4.354 (-0.004)
     - 4.279 (-0.068)
     - 4.293 (-0.065)
   * - strobes
     - 2.500 ns
     - 2.612 (1.085) MISS
     - 2.565 (1.272) MISS
     - 1.382 (0.720)
     - 1.605 (0.716)
   * - cfg_in
     - 3.500 ns
     - 2.426 (0.659)
     - 1.996 (0.462)
     - 1.679 (0.584)
     - 1.277 (0.452)
   * - cfg_rdata
     - 3.500 ns
     - 3.536 (2.457) MISS
     - 3.483 (2.443)
     - 3.094 (2.279)
     - 3.001 (2.237)
   * - rst_n
     - 3.500 ns
     - 2.495 (1.814)
     - 3.066 (2.238)
     - 2.853 (2.124)
     - 3.091 (2.254)
   * - wave
     - 6.700 ns
     - 6.585 (1.013)
     - 5.151 (0.991)
     - 6.098 (1.213)
     - 6.677 (1.272)
   * - scan_in
     - 6.050 ns
     - 5.179 (0.270)
     - 5.762 (0.540)
     - 5.176 (0.214)
     - 5.676 (0.521)
   * - scan_out
     - 6.550 ns
     - 5.377 (0.505)
     - 6.230 (0.798)
     - 5.468 (0.655)
     - 6.201 (0.978)

The strobes reach the west partitions late because synthesis merged the
four copies of each strobe register into one flop on the east side, and
the read data of ``u_rx_a1`` runs 1.3 mm from an edge without rows to the
register block (``runs/prx_top_budget_causes.rst``). W6's partition
still meets these paths (flat timing X15: strobe setup slack at least
4.839 ns), because its own part of each is shorter than its share of the
period, but a partition that used its whole budget would not.

At the fast corner in func and at both corners in shift every share is
met (B7).

Pin order
---------

``doc/pin_order.csv`` is the top-level pin order for the pad ring. It is a
generated file, and its first line names its generator. It lists the 254
signal pins counter-clockwise from the north-west corner (west edge north
to south, then the south, east and north edges), 32 on the west edge, 137
on the south edge, 32 on the east edge and 53 on the north edge. Each row
gives the position, edge, pin, direction, layer, pin centre in um, and the
clock, maximum and minimum delay in each mode, with a note for the clocks,
the resets and the test controls. Lane pins are on Metal3, 1.0 um by
0.2 um, and north and south pins on Metal2, 0.2 um by 0.72 um (S36).

``make pin-order`` writes the file from the final top database
(``build/prx_top/final/prx_top.odb``) and ``constraints/prx_top.sdc``, first
into ``build/pins/``. ``make check-pin-order`` writes it again and fails if
``doc/pin_order.csv`` differs, if a pin lies off its edge or on the wrong
edge, if the order turns back, if two pins overlap on one layer, or if a
row does not parse.

Every one of the 254 pins in W6's final DEF, the database that S36
judged, has the layer and centre that the file gives it, so no pin moved
between release 1.0 and release 1.1. The pin order written from W6's
final database by the command of ``make pin-order`` equals the committed
file byte for byte, and ``checks/check_pin_order.py`` passes on it (X16).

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
     - the table of the top's share against the partition budgets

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
changed since that sign-off run. Release 1.1's hand-off H5, written in
W6's clone after S35 and S36, holds the 23 files with their checksums,
each matching what S35 or S36 recorded, with both verdicts PASS and the
four resolved SDCs read back in OpenSTA without a warning.

The partition's abstract carries antenna data on every signal pin, with
the area of the port diode behind each input, so S36 checks antenna rules
on the nets into each partition with the partition's gates included.
The top's DRC and LVS treat ``prx_rx`` and the SRAMs as black boxes (the
partition is checked in its own sign-off, the SRAMs are the kit's), and
metal density was not checked (S35, S36).

Open items
----------

Every row of ``signoff/pending`` is open, and the block is not signed off
while any remains. The one row left is the project's own budget check:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``partition_budgets``
     - Strobes 2.612 ns (``u_rx_a1``) and 2.565 ns (``u_rx_b1``) against
       2.50 ns, ``cfg_rdata`` 3.536 ns (``u_rx_a1``) against 3.50 ns, at
       the slow corner in func; every other share is met
     - B7

Beyond the pending list:

- Setup at the top is met by +0.053 ns (S36). The flow is
  deterministic at its pinned thread counts, but any change of its inputs
  routes the top anew and can miss.
- A strict copy of the kit's antenna deck, in which only a diode protects a
  gate from the layers that join it, runs on the top's GDS as a project
  check (``make check-antenna-strict``, ``doc/checks.rst``); its miss
  stands in ``signoff/pending`` as ``antenna_strict`` until a signed-off
  layout meets it. On ``b4524c1``'s GDS it read 239 on Metal3 and 227 on
  Metal4 at two SRAM address inputs; on W11's GDS, the first with edge
  diodes, no gate was over 220 and 3 stood at 200.1 (A7). Release 1.0 had
  nine gates inside the partitions at 302 to 1,131 (A3); W6's partition
  had none (A6). Sign-off's check and the kit's deck pass all of these
  gates.
- The top's ECO stage runs one timing round with sign-off's corner
  parasitics and then antenna and slew rounds in sessions of their own. A
  second timing round stops on RSZ-0074 (E13).
