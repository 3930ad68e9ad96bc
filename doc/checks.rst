Project checks
==============

The targets that sign-off does not measure are checked by our own scripts
in ``checks/``. Each exits non-zero with a message when its figure misses,
and also when a tool, file or report line it needs is missing.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - run time
   * - ``make check-latency``
     - accumulate and engine read latency, every bench run
     - 6 and 7 cycles
     - under 1 minute, plus about 5 minutes to build
   * - ``make check-four-state``
     - unknown control outputs after reset, four-state
     - none
     - about 30 seconds
   * - ``make check-power``
     - idle against full-load standard-cell power
     - 15%
     - about 3.5 minutes
   * - ``make check-flat``
     - setup and hold across both levels, insertion delay and skew through
       both levels, clock-pin slew
     - no negative slack, 5.1 ns, 0.8 ns
     - a few minutes
   * - ``make check-topmetal2``
     - spacing of TopMetal2 lines wider than 5 um over a parallel run of more
       than 50 um
     - 5 um
     - under a minute

Latency monitor
---------------

``checks/prx_latency_harness.sv`` instantiates the testbench and watches the
design by hierarchical reference. It is built with Verilator like the bench
and runs every entry of the bench's run list in ``design.json``.

For every wave that leaves a partition (``wave_valid`` at the partition's
pins, cycle W0), the monitor works out the bank from the pulse direction and
the position, and waits for that bank's port B write of the same address at
the macro's own clock. The latency is the write cycle minus W0. The written
word must equal the wave or the previous word plus the wave. The pulse
direction is taken from ``sync_dir`` at the top's pins four cycles before
``rx_wake``.

For every engine read (``rd_req`` of ``u_engine``), the latency runs to the
cycle in which ``rd_valid`` brings the data to the engine. Each of the four
lanes is compared with a shadow of the bank words written at port B.

The check fails when a latency is over its limit, a write or read never
arrives, a write has no wave pending, data differ, a run does not end with
``BENCH PASS``, or the workload sees no update or no read. Waves and reads
cut short by ``rst_n`` are counted apart and are not latencies.

We measured a maximum of 4 cycles over 38,040 updates and 3 cycles over
2,392 reads, which equals the pipeline in the specification.

The monitor checks the RTL only. Gate-level latency follows from the same
registers, so we do not repeat it on netlists.

Four-state reset check
----------------------

Icarus Verilog cannot read the RTL, because it rejects the concurrent
assertions and ``inside``. The check therefore runs on the synthesized
netlists, ``build/prx_top/synth/prx_top.v`` with
``build/prx_rx/synth/prx_rx.v`` for the four partitions, with the kit's
cell models and the SRAM's functional model. Every flop and memory word
starts unknown.

Both resets are low from time 0. ``reg_rst_n`` is held for 3 reg_clk
periods and ``rst_n`` for 16 clk periods, but at least 120 ns, which are the
minimum lengths. From that moment on, these outputs are sampled at both
edges of both clocks for 4,000 clk cycles:

- ``res_valid``, ``reg_ack`` and ``scan_out`` at the top's pins;
- ``wave_valid``, ``rx_wake``, ``gate_start``, ``nco_reset`` and ``cfg_we``
  at each partition's pins.

The run reads ``ID``, writes the settings of a short point (R = 1, S = 2,
P = 4, N = 1) and sends one pulse in each direction, so that the engine
corrects the point and streams 16 beats. The check fails on any unknown
sample, on a wrong ``ID``, or when no access or no wave completes. The log
reports each signal's rising edges, so that a signal that never moved can
be seen.

The synthesized netlists hold no scan chains, so ``scan_out`` is a constant
there. Data outputs such as ``res_data`` are not checked.

Idle power ratio
----------------

The check runs the workload on RTL with the latency harness, which records
every change of the top's inputs and every result beat and read. The
netlists then replay that trace in Icarus, once for each window that the
workload prints (``full_start_ns`` to ``full_end_ns`` and ``idle_start_ns``
to ``idle_end_ns``), and dump every cell pin inside the window only. A
replay fails unless its beats and read data equal the recorded ones.

Power is computed by ``checks/prx_power.tcl`` in OpenROAD at the typical
corner:

- each partition from ``build/prx_rx/3_2_place.odb``, with wire loads
  estimated from the placement, once per instance scope;
- the top from ``build/prx_top/placed.odb`` when it exists, else from its
  synthesized netlist without wire loads.

Only ``sg13g2_*`` cells are summed, so the SRAMs and the partition views are
left out at the top. The ratio is printed per partition, for the top and
for the whole design, and each must be at most 15%.

Activity comes from the simulation on every standard-cell pin, gated clock
nets included. ``report_power`` gives a pin on a clock network the SDC
clock's activity unless the pin has an activity of its own. The script
therefore counts, for each pin, where its activity came from. Pins left at
the clock's activity are accepted only on the free-running clock. The check
fails if any pin behind a clock gate kept it, or if fewer than 95% of the
standard-cell pins carry simulated activity.

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - ratio
   * - ``u_rx_a1``
     - 20.29
     - 4.16
     - 20.5%
   * - ``u_rx_b1``
     - 19.86
     - 4.21
     - 21.2%
   * - ``u_rx_a2``
     - 19.05
     - 4.30
     - 22.6%
   * - ``u_rx_b2``
     - 20.02
     - 4.10
     - 20.5%
   * - top (synthesized)
     - 10.72
     - 1.19
     - 11.1%
   * - design
     - 89.94
     - 17.96
     - 20.0%

These first figures are an estimate, and the partitions miss the limit.
The partition is placed but has no clock tree yet, and the top has no
placement at all, so clock buffer power and most wire load are missing, and
parasitics are not extracted. Every partition pin carried simulated
activity. At the top, 96.2% of the standard-cell pins did. The rest are
mainly the tie cells and buffers that hold ``scan_out[23:16]`` low, which
Icarus leaves out of the dump, and some buffers in the synthesized
hierarchy. ``report_power`` gives them default or propagated activity in
both windows, which raises the idle figure slightly. In the idle window,
``report_power`` puts about three quarters of a partition's power in
flip-flops.

The check needs about 3.5 minutes: two replays of about 2.5 and 1.5 minutes
run side by side, followed by two OpenROAD sessions of about a minute.

Flat timing
-----------

``checks/check_flat.sh`` times the top and its four partitions as one
netlist in OpenSTA, once for each corner (slow, fast) and mode (func,
shift), each in a session of its own. It reads the netlists and the
per-corner parasitics that the last ``signoff run`` of each level wrote
(``build/signoff/NAME/layout/final.v`` and
``build/signoff/NAME/parasitics/CORNER.spef``), the partition's once for
each instance with ``read_spef -path``, and the top's SDC in the named mode
with propagated clocks.

Each session reports the worst setup and hold slack, and for each clock the
latest and earliest arrival at any register or SRAM clock pin, partitions
included, taken midway between early and late as the port budgets take
it. Insertion delay is the latest arrival and skew the difference between
latest and earliest, both held to the specification's 5.1 ns and 0.8 ns.
This skew is global over every sink of the clock, which is stricter than
the skew between the two ends of a timed path. The worst slew at a
register clock pin is reported for the record, because the SDC sets no
clock slew limit. The check fails on negative slack, on a clock figure over
its limit, on a missing input file, and when a session does not finish.

TopMetal2 spacing
-----------------

``checks/tm2_spacing.py`` reads the top's GDS in KLayout, merges
TopMetal2 (134/0 and 134/2), and finds the lines wider than 5 um by an
opening of just over half that width. It then runs a projection space check
of 5 um with a minimum parallel run of 50 um over all TopMetal2 and keeps
the pairs in which either edge belongs to a wide line. It fails on any such
pair, on a layout with no TopMetal2 and on a GDS with other than one top
cell. On a test layout it found the pair of 8 um lines 4 um apart over
100 um, and passed them 6 um apart.
