# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![routed top of release 1.0 (W3), rendered from its GDS](runs/pictures/prx_top_w3_layout.png)

The picture is the routed top of release 1.0 (whole run W3), rendered
from its GDS with the partitions and SRAMs merged in
(`flow/scripts/layout_render.py`, as `make top-picture` runs it): the
bank column in the middle, its centre gap and side gaps carrying the
vertical trunks, the engine band across its middle, the four partitions
at the sides.

## Status: release 1.0

Release 1.0 is commit `4d07b02`. Its whole run W3 (`make signoff` in a
clean clone with an empty build link, in one go, 21:03 to 02:26,
`runs/release_1_0.rst`) built both levels from their sources to GDS and
gave **SIGNOFF PASS for `prx_rx` (S20) and for `prx_top` (S24)**, and
`signoff run --release` passed on both (S23, S25). The top meets setup by
+0.0021 ns and hold by +0.073 ns at 8.70 ns.

The design is **not signed off as a whole**, because two of the
project's own checks miss and stay in `signoff/pending`:

- idle power: the whole design idles at 14.2% of full load (the
  requirement's 15% is met), but the check also holds each partition to
  15%, and `u_rx_a2` reads 15.4% (P11, as in P8 to P10; three attempts
  made);
- partition port budgets: the top's share misses the budgets that W3
  was built with, in every placement (B5).

A third row, `netlist_latency`, says that the latency monitor has run on
the RTL only, not on the final top netlist.

Every other own check of W3 passes (latency and strobe monitor,
four-state reset, flat timing through both levels, TopMetal2 spacing,
the placed top's floorplan and scan, scan shift). The hand-off views of
W3 were built from its signed-off databases by `make handoff` (H3).

Since the release, the main branch carries these changes, aimed at
release 1.1:

- the receiver partition's idle power cut at its cause: a clock gate per
  group of eight delay-line rows with the samples passed only to that
  group, the read pointer held while the branch is stopped, the settings
  behind one gate, and the partition's tree rebuilt with its
  free-running registers on a subtree of their own and every buffer cut
  to its load. Partition `u_rx_a2` idles at 2.08 mW (6.8% of full load)
  against 6.07 mW (16.3%) before, with the same windows and corner as
  the power check but a synthesized top (P12 to P14,
  `runs/prx_rx_idle_power.rst`). Every partition port behaves as in
  release 1.0 on every cycle (design review P1, the partition lockstep
  L1, the locked bench);
- antenna data on every pin of the partition's abstract, which the top's
  antenna checker reads (A4, `runs/prx_rx_abstract_antenna.rst`);
- the latency monitor on the final netlists (`make check-latency-netlist`);
- partition budgets derived again from the routed top (lane 5.30 ns with
  a minimum of -0.15 ns, wave 6.70 ns, scan 6.05 and 6.55 ns; B4, X10,
  `runs/prx_rx_budgets.rst`);
- a diode on every partition input, inside the partition (A1, D1, A2,
  `runs/prx_rx_port_diodes.rst`);
- a directed testbench run `conflicts` that covers 25 of the 28
  conflict cases of `doc/interface.rst` that no run covered.

The whole run W5 (`make signoff` in a clean clone of `00a0bae`, 226
minutes, `runs/whole_run_w5.rst`) built both levels with all of these but
the netlist latency check. Every sign-off check passed on both levels
except the records, which were those of earlier layouts (S29, S30): the
top meets setup by +0.053 ns and hold by +0.084 ns. The records were
renewed from W5's own layouts (S31, S32). Its own checks all passed but
the partition budgets: idle power 8.0% for the design and at most 6.7% per
partition (P15, the check as P11 ran it), flat timing, latency on the RTL
and on W5's final netlists (L2), four-state, TopMetal2, floorplan and scan.
With the renewed records, `signoff run --release` passes on W5's layouts
at both levels (S33, S34). W5 is still not a release: release 1.1 needs
one whole run of a commit that holds the renewed records, then `make
handoff` and `signoff run --release`. No flow input has changed since
`00a0bae`, so that run should repeat W5. The integration notes still give
release 1.0's figures.

RTL freeze is declared at commit `04052d1` (RTL) and `eab82d8` (testbench).
Any later RTL change needs a reason from a report, a review or a failing
test. The only one is the engine's retiming (`47655aa`, `9b87570`,
`f7ad2f8`), made for the setup misses of sign-off S13: with `scan_en` low,
every engine port behaves as before on every cycle, which the engine
lockstep, a formal proof of the adder and an exact-product check of the
multiplier show (design review E1, `doc/spec.rst`,
`runs/prx_top_engine_retiming.rst`).

## Test command

```
make ci
```

It runs `signoff` on the RTL of both levels (lock, design, bench, and at the
top coverage and mutants), the partition's flow through global placement with
its floorplan check and early sign-off, and the top's synthesis and floorplan
with its floorplan check and early sign-off. `.ci/run` installs what it needs
and calls it.

## Sign-off and hand-off

`make signoff` builds every level from a clean checkout to GDS and runs
`signoff` on each, then the project's own checks (`make checks check-scan`:
latency and strobe monitor, four-state reset simulation, idle power on the
routed databases, flat timing with the strobe paths, TopMetal2 spacing,
the placed top's floorplan and scan check, partition budgets, scan shift).
The partition's sign-off runs beside the top's flow. In W3 the partition
took 15 minutes from synthesis to its views and its sign-off 10; the top
took 225 minutes to its GDS (placement 4, tree 8, global route with
antenna repair 16, main routing pass 68 and the ECO round 49 on 12
threads, antenna and slew rounds 78) and 60 for its sign-off at `-j 12`,
most of it in the DRC deck; the own checks took 22 minutes.
`signoff run signoff/NAME.toml --release` then took 8 minutes for the
partition and 18 for the top (a release leaves out the deck's extra rules
above 10,000 cells).

`make handoff` (run after `make signoff`; a minute for W3, H3, whose budget check had written the SDCs) packs the views of both levels from their signed-off
databases into `build/handoff/` (abstract LEF, GDS, Liberty and SPEF per
corner, netlists, stand-alone SDC per mode), checks them against the
checksums sign-off recorded, and reads every SDC back in OpenSTA.
`make pin-order` writes the top's pin order for the pad ring
(`doc/pin_order.csv`, generated), and `make check-pin-order` holds it to
the floorplan's edges. `doc/integration.rst` says what chip integration
must know and provide.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Targets and results

Each figure names its run (`runs/runs.rst`). Unless another commit is
given, the runs are those of release 1.0, the whole run W3 at `4d07b02`:
sign-off S20 (partition) and S24 (top), the release runs S23 and S25,
and the own checks F3, P11, X11, B5 and X12 of the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| averaging throughput | 4 updates per cycle | 4.0 | S24 (bench) |
| correction | at most 96 cycles per position | 69.03 | S24 (bench) |
| accumulate latency | at most 6 cycles | 4 (monitor) | F3 |
| engine read latency | at most 7 cycles | 3 (monitor) | F3 |
| strobes on the same cycle | all four partitions | together in every run; flat hold slack at least +0.399 ns, setup slack at least +5.124 ns | F3, X11 |
| idle standard-cell power | at most 15% of full load | 14.2% for the design on the routed databases; top 12.1%, partitions 14.5 to 15.4% (the check's own per-partition 15% is missed by u_rx_a2) | P11 (as P8 to P10) |
| partition cells | planned about 16,000, corrected to about 19,000 (ceiling 32,000) | 18,890 logic cells, 20,403 with buffers (DELAY_DEPTH 32) | S20 |
| top's own cells | planned about 17,000, corrected to about 31,600 with the engine (ceiling 34,000) | 26,939 logic cells, 30,073 with buffers | S24 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks; setup +0.924 ns, hold +0.046 ns); `--release` PASS | S20, S23 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, record within its bounds); `--release` PASS | S24, S25 |
| top setup at 8.70 ns, slow corner | no negative slack | +0.0021 ns in func, +2.434 ns in shift | S24 |
| hold, fast corner | no negative slack | +0.073 ns (top); +0.054 ns flat through both levels | S24; X11 |
| clock insertion through both levels | at most 5.1 ns | 4.053 ns slow, 1.785 ns fast (flat, 18,480 pins) | X11 |
| clock skew through both levels | at most 0.8 ns | 0.353 ns slow, 0.163 ns fast (flat) | X11 |
| partition clock skew | at most 0.25 ns (our target) | 0.170 ns (sign-off's figure) | S20 |
| partition utilization | 60% start | 60.7% at the floorplan, 67.0% routed | R2; S20 |
| top utilization | 52% start | 52.5% placed (R29), 54.4% routed | R29; S24 |
| top die area goal | at most 10,930,000 um2 | 10,904,129 um2 (3,302.14 um square) | S24 |
| channels between partitions | at most 40 um | 40.00 um | R31; X12 |
| top pin sides | result and register ports south | south; pin order checked against W3's database | X12 |
| top global route | no overflow | 204 tiles after 15 iterations, which detailed routing resolved | W3 (as R47) |
| top detailed route | no violation | 0 after the ECO round and every antenna and slew round (21 after the main pass) | W3, S24 |
| top DRC (kit deck) | no violation | no violation (extra rules in S24, not at a release) | S24, S25 |
| top LVS | clean | clean (partitions and SRAMs black boxes) | S24, S25 |
| top antenna | no violation | no violation in sign-off's check and the kit's deck; a stricter deck finds partition input gates up to 1,131 (see open items) | S24; A1 on R47s |
| top electrical, slow corner | no violation | no violation | S24 |
| static IR drop | 1% partition, 2% top | 0.070% partition, 0.076% top | S20, S24 |
| TopMetal2 lines over 5 um | 5 um spacing over 50 um runs | no violation, 86 wide lines | X12 |
| coverage | 90% lines and branches | 98.80% / 97.88% | S24 |
| mutants | 26 of 30, 14 of 20 control | 90% of all, 80% of control mutants caught | S24 |
| scan chains | 4 per partition, 8 in the top | 4 x 783 flops; 24 top chains shift on the routed top | X12 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `rx/` partition, `top/`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test cases (do not edit; `model/gen_cases.py`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration, our own Tcl stages, make fragments, floorplan checks |
| `checks/` | the project's own checks (scan shift, four-state reset, latency and strobes, power, flat timing, budgets, pin order, TopMetal2) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, pin order (generated), design review, verification, checks |
| `runs/` | run table, run records and layout pictures |

`build/` holds every generated file and is not committed.

## Open items

Every open item stands in `signoff/pending` with its figure.

- Idle power: release 1.0 misses the check's 15% per partition (P11,
  `u_rx_a2` 15.4%). The main branch meets it (P15: 6.3% to 6.7%, design
  8.0%), so the row is gone from `signoff/pending`.
- Partition budgets: W5's top meets B4's budgets for lane, wave and scan
  in every placement, but misses three shares at the slow corner by up to
  0.112 ns: strobes at `u_rx_a1` and `u_rx_b1` (2.612 and 2.565 ns against
  2.50 ns) and `cfg_rdata` at `u_rx_a1` (3.536 against 3.50 ns) (B6). Three
  attempts are recorded; the row stays.
- Setup at the top holds by 2 ps in release 1.0 (S24) and by 53 ps on
  the main branch (S30). The flow is deterministic at its pinned thread
  counts, but any change of its inputs routes the top anew.
- Antennas behind the partition's inputs: a stricter copy of the kit's
  antenna deck (only a diode protects) found nine gates inside the
  partitions at ratios of 302 to 1,131 on R47s and again on release 1.0
  (A1, A3); sign-off and the kit's deck pass them. The port
  diodes on the main branch remove them (A2, and W5's whole top in A5),
  but release 1.0 does not have them. In the bank column the same deck
  reads 269.0, 256.9, 242.8, 232.9 and 222.0 at SRAM inputs and flops
  beside them on W5 (A5), against 200 with up to 220 allowed to stand.
- The latency monitor on the final netlists (`make check-latency-netlist`)
  passed on W5's final top and partition netlists (L2), so the
  `netlist_latency` row is gone; release 1.0 was not measured this way.
- The interface has one hazard that the RTL leaves open: a timing-setting
  write between `RX_COMMIT` and the next pulse reaches the partitions but
  not the top's copy. `doc/interface.rst` forbids it. Three conflict
  cases on the partition ports are not covered by the bench, because the
  top never drives them.
