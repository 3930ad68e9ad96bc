# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![routed top of release 1.1 (W6), rendered from its GDS](runs/pictures/prx_top_w5_layout.png)

The picture is the routed top of release 1.1 (whole run W6; its render
equals W5's byte for byte, so the file keeps W5's name), rendered from its
GDS with the partitions and SRAMs merged in
(`flow/scripts/layout_render.py`, as `make top-picture` runs it): the
bank column in the middle, its centre gap and side gaps carrying the
vertical trunks, the engine band across its middle, the four partitions
at the sides.

## Status: release 1.1

Release 1.1 is commit `0fb5f01` (tag `v1.1`). Its whole run W6 (`make
signoff` in a clean clone with an empty build link, in one go, 19:35 to
01:18, `runs/release_1_1.rst`) built both levels from their sources to GDS
and gave **SIGNOFF PASS for `prx_rx` (S35) and for `prx_top` (S36)**, and
`signoff run --release` passed on both (S37, S38). The top meets setup by
+0.053 ns and hold by +0.084 ns at 8.70 ns. `make handoff` wrote the
hand-off views from the signed-off databases (H5).

The design is **not signed off as a whole**, because one of the project's
own checks misses and stays in `signoff/pending`: the partition port
budgets (B7). The top meets the budgets for lane, wave and scan in every
placement, but its share of the strobes at `u_rx_a1` and `u_rx_b1` (2.612
and 2.565 ns against 2.50 ns) and of the read data at `u_rx_a1` (3.536
ns against 3.50 ns) is over budget at the slow corner. The strobes were
late because synthesis had merged the four copies of each strobe register
into one flop 1.4 mm from the west partitions. The read data crosses
1.3 mm from the partition's east edge, beside which there are no rows, to
the register block (`runs/prx_top_budget_causes.rst`).

Every other own check of W6 passes:

- idle power on the routed databases, with the check run exactly as P11
  ran it: the design idles at 8.0% of full load, the top at 11.9% and
  each partition at 6.3% to 6.7% (P16), against 14.2%, 12.1% and up to 15.4%
  in release 1.0;
- the latency monitor on the RTL and in the gate-level sustained run of
  the final top and partition netlists (L3): accumulate at most
  4 cycles (limit 6), engine read at most 3 (limit 7);
- flat timing through both levels (X15), four-state reset, TopMetal2
  spacing, the placed top's floorplan, and scan shift (X16).

Release 1.1 changes these against release 1.0:

- the receiver partition's idle power cut at its cause: a clock gate per
  group of eight delay-line rows with the samples passed only to that
  group, the read pointer held while the branch is stopped, the settings
  behind one gate, and the partition's tree rebuilt with its
  free-running registers on a subtree of their own and every buffer cut
  to its load (`runs/prx_rx_idle_power.rst`). Every partition port
  behaves as in release 1.0 on every cycle (design review P1, the
  partition lockstep L1, the locked testbench);
- antenna data on every pin of the partition's abstract, which the top's
  antenna repair and sign-off read (A4, `runs/prx_rx_abstract_antenna.rst`);
- a diode on every partition input, inside the partition (A1, D1, A2,
  `runs/prx_rx_port_diodes.rst`);
- partition budgets derived again from the routed top (lane 5.30 ns with
  a minimum of -0.15 ns, wave 6.70 ns, scan 6.05 and 6.55 ns; B4,
  `runs/prx_rx_budgets.rst`);
- the latency monitor on the final netlists (`make check-latency-netlist`);
- a directed testbench run `conflicts` that covers 25 of the 28
  conflict cases of `doc/interface.rst` that no run covered.

Since the release, the main branch gives each partition its own last
strobe register (`prx_strobe_stage`, design review S1), which cuts the
strobes' arrival at the west partitions by 1.3 to 1.5 ns at the tree
stage (R52). No whole run has built it, and in R52 the re-rolled global
route read -0.814 ns against W6's -0.175 ns, so it needs one before a
release. The budget check now writes the worst path of each missed group,
and `make top-strobe-probe` compares strobe arrivals on stage databases.

The main branch also mends three faults of the released RTL
(`runs/reset_faults.rst`): an `rst_n` that falls at the register port's
acknowledge edge, an `rst_n` during a bank write, and a partition
`rx_wake` that restarts a busy pulse and loads new settings. Each has a
test (`make check-rx-restart`, `make check-reset-hazards`) besides the 12
bench runs, which pass. The whole run W7 of the mended RTL (`4729236`)
built both levels to GDS but **did not pass sign-off**: the top misses
setup by 0.160 ns (34 endpoints in the engine's result path) and slew on
4 pins (S40), the partition's gate-level runs tripped a bank assertion
(mended in `4657932`, which leaves the netlist unchanged) and both records
moved; the latency monitor, flat timing and budgets failed too, and the
top floorplan check failed on a rounding fault of its own (mended in
`9b71a84`). So the figures in this README are still release 1.1's
(W6), and no layout of the mended RTL is signed off. The old layout needs
no ECO script or patch of its own, so none is kept for it.

RTL freeze is declared at commit `04052d1` (RTL) and `eab82d8` (testbench).
Any later RTL change needs a reason from a report, a review or a failing
test. There are four: the engine's retiming (`47655aa`, `9b87570`,
`f7ad2f8`) for the setup misses of sign-off S13 (design review E1,
`runs/prx_top_engine_retiming.rst`), the partition's clock gating for idle
power (P11; design review P1), the per-partition strobe registers (B6;
design review S1, not in a release yet) and the three reset and restart
mends (`4729236`, not in a release yet). The first three keep every
port's behaviour on every cycle with `scan_en` low (`doc/spec.rst`). The
mends change it only in the three fault cases.

## Test command

```
make ci
```

It runs `signoff` on the RTL of both levels (lock, design, bench, and at the
top coverage and mutants), the partition's flow through global placement with
its floorplan check and early sign-off, and the top's synthesis and floorplan
with its floorplan check and early sign-off, and the reset-hazard monitor
(`make check-reset-hazards`) and partition restart bench
(`make check-rx-restart`) on the RTL. `.ci/run` installs what it needs and
calls it.

## Sign-off and hand-off

`make signoff` builds every level from a clean checkout to GDS and runs
`signoff` on each, then the project's own checks (`make checks check-scan`:
latency and strobe monitor, four-state reset simulation, idle power on the
routed databases, flat timing with the strobe paths, TopMetal2 spacing,
the placed top's floorplan and scan check, partition budgets, reset
hazards, partition restarts, scan shift).
The partition's sign-off runs beside the top's flow. In W6 the partition
took 15 minutes from synthesis to its views; the top took 214 minutes to
its GDS (placement 4, tree 8, global route 17, main routing pass 76 and
the ECO round 53 on 12 threads, antenna and slew rounds 56) and 56 for its
sign-off at `-j 12`, 54 of them in the DRC deck. The own checks took 56 minutes
in the make, and about 20 when run beside it on W6's files. Side builds ran beside W6's routing, which W5 (the same
flow inputs) did in 58, 32 and 42 minutes. `signoff run
signoff/NAME.toml --release` then took 15 minutes for the partition and
33 for the top (a release leaves out the deck's extra rules above 10,000
cells).

`make handoff` (run after `make signoff`; under a minute for W6, H5) packs the views of both levels from their signed-off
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
given, the runs are those of release 1.1, the whole run W6 at `0fb5f01`:
sign-off S35 (partition) and S36 (top), the release runs S37 and S38,
and the own checks L3, P16, X15, B7 and X16 of the same run.

| target | limit | measured | run, commit |
|---|---|---|---|
| averaging throughput | 4 updates per cycle | 4.0 | S36 (bench) |
| correction | at most 96 cycles per position | 69.03 | S36 (bench) |
| accumulate latency | at most 6 cycles | 4 (monitor on the RTL and on the final netlists) | L3 |
| engine read latency | at most 7 cycles | 3 (monitor on the RTL and on the final netlists) | L3 |
| strobes on the same cycle | all four partitions | together in every run; flat setup slack at least +4.839 ns, hold slack at least +0.406 ns | L3, X15 |
| idle standard-cell power | at most 15% of full load | 8.0% for the design on the routed databases; top 11.9%, partitions 6.3% to 6.7% | P16 |
| partition cells | planned about 16,000, corrected to about 19,000 (ceiling 32,000) | 19,004 logic cells, 20,550 with buffers (DELAY_DEPTH 32) | S35 |
| top's own cells | planned about 17,000, corrected to about 31,600 with the engine (ceiling 34,000) | 26,939 logic cells, 30,073 with buffers | S36 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks; setup +0.419 ns, hold +0.084 ns); `--release` PASS | S35, S37 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, record within its bounds); `--release` PASS | S36, S38 |
| top setup at 8.70 ns, slow corner | no negative slack | +0.053 ns in func, +2.488 ns in shift | S36 |
| hold, fast corner | no negative slack | +0.084 ns (top); +0.084 ns flat through both levels | S36; X15 |
| clock insertion through both levels | at most 5.1 ns | 4.043 ns slow, 1.765 ns fast (flat, 18,484 pins) | X15 |
| clock skew through both levels | at most 0.8 ns | 0.350 ns slow, 0.169 ns fast (flat) | X15 |
| partition clock skew | at most 0.25 ns (our target) | 0.247 ns (sign-off's figure) | S35 |
| partition utilization | 60% start | 60.7% at the floorplan, 65.3% routed | R2; S35 |
| top utilization | 52% start | 52.5% placed (R29), 54.4% routed | R29; S36 |
| top die area goal | at most 10,930,000 um2 | 10,904,129 um2 (3,302.14 um square) | S36 |
| channels between partitions | at most 40 um | 40.00 um | R31; X16 |
| top pin sides | result and register ports south | south; pin order written from W6's database equals `doc/pin_order.csv` | X16 |
| top global route | no overflow | 184 tiles after 15 iterations, which detailed routing resolved | W6 |
| top detailed route | no violation | 0 after the ECO round and every antenna and slew round | W6, S36 |
| top DRC (kit deck) | no violation | no violation (extra rules in S36, not at a release) | S36, S38 |
| top LVS | clean | clean (partitions and SRAMs black boxes) | S36, S38 |
| top antenna | no violation | no violation in sign-off's check, with the partition's antenna data; a stricter deck finds no partition gate, and SRAM inputs in the bank column up to 269.0 (see open items) | S36; A6 |
| top electrical, slow corner | no violation | no violation | S36 |
| static IR drop | 1% partition, 2% top | 0.039% partition, 0.070% top | S35, S36 |
| TopMetal2 lines over 5 um | 5 um spacing over 50 um runs | no violation, 86 wide lines | X16 |
| coverage | 90% lines and branches | 98.80% / 98.10% | S36 |
| mutants | 26 of 30, 14 of 20 control | 86.7% of all, 80% of control mutants caught | S36 |
| scan chains | 4 per partition, 8 in the top | 4 per partition (783 and 784 flops); 24 top chains shift on the routed top | X16 |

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

Every open item of a project check stands in `signoff/pending` with its
figure.

- Partition budgets: W6's top meets the budgets of B4 for lane, wave and
  scan in every placement, but misses three shares at the slow corner by
  up to 0.112 ns: strobes at `u_rx_a1` and `u_rx_b1` (2.612 and 2.565
  ns against 2.50 ns) and `cfg_rdata` at `u_rx_a1` (3.536 against
  3.50 ns) (B7). Five attempts are recorded, and the row stays. The
  strobe fix on the main branch (R52) is not in a release, and the read
  data still needs one (`runs/prx_top_budget_causes.rst`).
- Antennas: a stricter copy of the kit's antenna deck (only a diode
  protects) finds no gate inside a partition on release 1.1, but in the
  bank column it reads 269.0, 256.9, 242.8, 232.9 and 222.0 at SRAM inputs
  and flops beside them (A6, as A5), against 200 with up to 220 allowed to
  stand. Sign-off and the kit's deck pass them. This is no project check,
  so it has no row in `signoff/pending`. Release 1.0 also has the
  partition input gates at 302 to 1,131 (A1, A3).
- Setup at the top holds by 53 ps (S36). The flow is deterministic at its
  pinned thread counts, but any change of its inputs routes the top anew,
  as R52 showed at global route.
- The interface has one hazard that the RTL leaves open: a timing-setting
  write between `RX_COMMIT` and the next pulse reaches the partitions but
  not the top's copy. `doc/interface.rst` forbids it. Three conflict
  cases on the partition ports are not covered by the bench, because the
  top never drives them.
- The per-partition strobe registers on the main branch add nine scan
  flops to the top's chains, so the chain lengths in `doc/integration.rst`
  (release 1.1's) change with the next whole run.
