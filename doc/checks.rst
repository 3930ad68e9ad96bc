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
     - under 1 minute, plus 17 to 26 minutes to build
   * - ``make check-latency-netlist``
     - the same latencies in the workload run on the final netlists of both
       levels
     - 6 and 7 cycles
     - about 12 minutes to build, seconds to run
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
   * - ``make check-antenna-strict``
     - antenna ratio of every gate in the top's GDS, macros included, with a
       diode or driver counted only from the layer that joins it
     - 200, with gates up to 220 listed as standing
     - over half an hour
   * - ``make check-antenna-cases``
     - the strict antenna deck on three small layouts of known verdict
       (in CI)
     - the expected verdicts
     - under a minute
   * - ``make check-budgets``
     - each placement's share of the partition's port budgets, setup at
       slow and hold at fast, from the top's extracted timing
     - the budgets of ``constraints/prx_rx.sdc``
     - about 5.5 minutes
   * - ``make check-top-placed``
     - the placed top's floorplan and scan targets (utilization, keep-outs,
       pin sides, orientation, channels, chains and their clocks, layers)
     - as in ``flow/check_top_floorplan.tcl``
     - under a minute
   * - ``make check-pin-order``
     - ``doc/pin_order.csv`` against the final database and the
       floorplan's pin edges
     - every pin on its edge
     - seconds

Latency monitor
---------------

``checks/prx_latency_harness.sv`` instantiates the testbench and watches the
design by hierarchical reference. It is built with Verilator like the bench
and runs every entry of the bench's run list in ``design.json``, and also
the bench's ``reset_writes`` run. Sign-off leaves that run out, but it is the
only one that asserts ``rst_n`` while every bank write stage is full.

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
``BENCH PASS``, or the workload sees no update or no read. A bank write at
one of the first three ``clk`` edges after ``rst_n`` falls must be of a wave
that was pending and is judged like any other, and a bank write at a later
edge of the reset fails. Waves still unwritten after the third edge, and
engine reads pending when ``rst_n`` falls, are counted apart and are not
latencies.

``make check-latency`` at commit ``972aed3`` measured a maximum of 4
cycles over 61,756 updates and 3 cycles over 2,668 reads, which equals the pipeline in the specification. In the eight
cuts of ``reset_writes``, positions 6 to 8 (96 waves) were written at the
first three edges after ``rst_n`` fell and position 9 (32 waves) was
dropped, as the bench's own readback of the sums shows.

The check was seen to fail with ``tests/faults/late_bank_reset.patch``
applied, which gives the banks their reset one ``clk`` edge later.
``reset_writes`` then reports ``bank 0 wrote address 9 at clk edge 4 after
rst_n fell``, while the bench itself still passes.

Latency on the final netlists
-----------------------------

``checks/check_latency_netlist.sh`` builds the same harness around the final
top netlist (``build/prx_top/final/prx_top.v``) and the partition's final
netlist (``build/prx_rx/final/prx_rx.v``) for all four instances, and runs
the bench's workload run with the plusargs of ``design.json``. It then
judges the run in the same way as ``check_latency.sh`` judges the RTL runs.

Partition pins and SRAM pins keep their names in the top netlist, but the
engine and the sequencer are flattened. ``checks/latency_probes.py``
therefore finds each signal that the monitor reads there by its RTL name
and writes the probes that the harness includes when ``NETLIST`` is
defined:

.. list-table::
   :header-rows: 1

   * - signal
     - found in the flat netlist as
   * - ``gate_delay``, ``rate_m1``
     - the Q nets of the flops ``u_sequencer/gate_delay[N]$_*`` and
       ``u_sequencer/rate_m1[N]$_*``
   * - ``rd_req``, ``rd_dir``, ``rd_pos``
     - the Q nets of the flops ``u_engine/rd_req$_*`` and so on
   * - ``rd_valid``, ``rd_i``, ``rd_q``
     - the top-level nets ``engine_rd_valid``, ``lane_i`` and ``lane_q``
   * - ``rst_sync_n``
     - the top-level net ``rst_sync_n``
   * - port B of each bank
     - the pins of ``g_bank[N].u_bank/u_ram_i/u_macro`` and ``u_ram_q``

Bit 2 of ``gate_delay`` resets to 1. The kit's flops in use have only a
reset, so synthesis holds that bit inverted, and the probe inverts it back.
A keep attribute on ``gate_delay`` would have given the bit a net of its
own, but it changed the sequencer's mapping from 576 to 586 cells, so it
is not used. The check fails when a signal is missing, is matched twice,
or is an inverted flop that is not a plain reset flop.

The cells are modelled from the kit's typical Liberty by Yosys
(``read_liberty``), and the clock gate comes from ``tb/cells``. The kit's
Verilog models do not serve Verilator, because their flops read copies of
their inputs that only specify blocks drive. With those copies tied to the
pins and 10 ps on flop outputs, as in the power check, the same run gave
the same figures but took about 20 minutes instead of about one second.

We ran the check on the routed top netlists (``final_routed.v``, ahead of
the ECO stage) of the whole runs W4 and W5, each with the final partition
netlist of its own run. Both gave the RTL's figures for the workload:
16,384 updates, at most 4 cycles after W0, and 1,024 engine reads, at most
3 cycles after the request, with every word and lane equal to the bank
shadow and 8 strobes of each kind. The build took 11 to 12 minutes and the
run about one second. The check has not yet run on a final top netlist.

The check was seen to fail on three bad inputs: a top netlist with five
more flops between the read crossbar and ``engine_rd_valid`` (read latency
8 cycles), a top netlist in which the flop ``u_engine/rd_req`` was renamed,
and a run cut off by its time limit.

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
corner, on the routed databases of both levels with their clock trees
(``build/prx_rx/final/prx_rx.odb`` and ``build/prx_top/final/prx_top.odb``)
and the typical-corner SPEF that sign-off extracted for each. The check
fails when a SPEF is missing or older than its database, or when a driven
net has no parasitics. The netlists written from the routed databases
replay the recorded pins, with 10 ps on flop and latch outputs in a copy of
the kit's cell models, since a zero-delay replay behind a clock tree lost
data. The macros get no Liberty at the top, so that their outputs take the
simulated activity as start points.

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

The ratio is also split by group of cells (delay line, NCO, pin
registers, clock tree ahead of the root gates, and so on), so that a miss
shows where the idle power goes. The log also splits each group by kind
(tree cells by size, and gates, flops and logic elsewhere), which
``power_detail.txt`` collects. The groups of the partition's rebuild after
release 1.0 are in ``runs/prx_rx_idle_power.rst``. Run P4 measured the partition of R26
beside the routed top of R16, an older and dirty layout:

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - ratio
   * - four partitions
     - 150.51
     - 22.53
     - 15.0%
   * - top (R16)
     - 33.62
     - 7.96
     - 23.7%
   * - design
     - 184.13
     - 30.49
     - 16.6%

In P4 a partition spends 2.27 mW in idle on its clock tree ahead of the
root gate, 1.58 mW of it in 75 balancing buffers, and 2.12 mW in the delay
line. The top spends 6.55 mW of its 7.96 mW on its clock tree ahead of the
gates. The check took 7 minutes on 3 cores.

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

The func sessions also report the setup slack at slow and the hold slack
at fast of each strobe (``rx_wake``, ``gate_start``, ``nco_reset``) into
each partition, and fail on a negative slack or a strobe pin without a
timed path. The latency monitor checks that each strobe is high at all
four partitions in the same cycle, at its expected cycle.

Strict antenna deck
-------------------

Sign-off's antenna check sees a partition or an SRAM only through its LEF,
so a top route that reaches a macro input from upper metal can break the
rule behind the pin unseen. The kit's ``antenna.drc`` reads the whole GDS
but credits a diode or driver to a gate as soon as any metal joins them,
so it passes a gate whose lower metal was etched before the diode was
joined. ``checks/antenna_strict.sh`` writes a copy of the kit's deck at run
time that takes the diode's area into each layer's sum only where the
diode is joined at that layer, and applies Ant.b (200) to every gate. It
runs on ``build/prx_top/final/prx_top.gds``, and
``checks/antenna_report.py`` lists each gate once, at its lowest layer
over the rule. A gate up to 220 is listed as standing, and the check fails
on any gate above 220, on any other antenna rule, on a deck that no longer
takes the edits, and on a run that does not reach the deck's last rule.

``checks/antenna_cases.sh`` runs the same copy in CI on three layouts that
``checks/antenna_cases.py`` draws from the kit's cells: an inverter input
on a 10 x 10 um Metal2 plate (ratio 414), the same plate with a diode
joined on Metal2, and with the diode joined only through Metal3. The first
and third must fail on Metal2 and the second must pass. The kit's own deck
passes the third. With the ``has_diode`` edit left out of the copy, the
cases check failed on the third layout.

The flow puts a diode on a free row site within 25 um of every SRAM input,
of every partition input that has a row within that reach, and of every
gate that a macro drives (``flow/scripts/top_edge_diodes.tcl``), and tops
them up after each repair that can move a pin to a new net. The partition
inputs on the side gaps between the partitions have no row within reach
and get no diode at the top: they rely on the port diode that the
partition puts behind each of its inputs but ``clk``. Each sited diode
takes its row's orientation, and the stage stops on a diode that is off
its row or turned, which check_placement does not test.

Partition budgets
-----------------

``checks/check_budgets.sh`` reads the same netlists and parasitics as flat
timing, with the hand-off SDCs, and gives for each partition pin group
(lane, strobes, configuration, reset, waves, scan) in each placement the
top's share against its budget, counted from that placement's mean clock
arrival. It fails when a placement misses, and was seen to fail with the
budgets halved (``BUDGET_SCALE=0.5``).

Pin order
---------

``flow/scripts/pin_order.tcl`` writes every top pin in order round the die
with its layer, centre, clock and port delays per mode, read from the SDC
as OpenSTA applies it. ``checks/check_pin_order.py`` fails on a pin on the
wrong edge, a pin matched by no edge rule, overlapping pins, an order that
runs backwards, or a file that differs from a fresh write. It failed on a
database with ``sync_pulse`` moved to the south edge.

