# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![routed top of whole run W14, rendered from its GDS](runs/pictures/prx_top_w14_layout.png)

The picture is the routed top of whole run W14, rendered from its GDS with
the partitions and SRAMs merged in (`flow/scripts/layout_render.py`, as
`make top-picture` runs it): the bank column in the middle, its centre gap
and side gaps carrying the vertical trunks, the engine band across its
middle, the four partitions at the sides.

## Status: not signed off as a whole

The last finished layout is that of whole run W14
(`runs/whole_run_w14.rst`): `make signoff` in an empty build folder on
`c273ea5` up to the top's routed database, resumed in the same folder on
`278f4a8` from the top's ECO stage on. It gave **SIGNOFF PASS for
`prx_rx` (S51) and for `prx_top` (S52)**: setup +0.047 ns and hold
+0.098 ns at 8.70 ns, faults 6 of 6, and the strict antenna deck passed
with no gate over 200 (A8). Main's flow files are those of `278f4a8`.

The design is not signed off as a whole: W14 is not one uninterrupted
`make signoff`, and its budget check and the own checks after the top's
sign-off were not read before its build folder was lost with its machine
(X22). No run of main's flow has yet gone from an empty folder through
sign-off without a stop. W15 (`runs/whole_run_w15.rst`), `make signoff`
of `292dad0` from an empty folder, repeated W14 figure for figure as far
as it went (partition SIGNOFF PASS, S53; the top's global route, routing
and ECO round) but ran about twice as slowly on its machine and was
stopped in the top's antenna stage, since its sign-off would have ended
after the session. So `partition_budgets` and `antenna_strict` stay
in `signoff/pending`. W11 (`runs/whole_run_w11.rst`), on the flow before
the edge diodes' orientation mend, met every partition budget in every
placement (B9) and the strict deck (A7), but its top failed sign-off on
those diodes (S49).

The three reset and restart mends of release 1.1's faults
(`runs/reset_faults.rst`) are in the RTL: `reg_ack` falls at most 4
`reg_clk` cycles after `reg_req` (3 in simulation), and each mend has a
test that fails on the RTL before it (the bench's handshake times,
`make check-reset-hazards`, `make check-rx-restart`; sign-off's faults
check caught 5 of 5 in S43). No release was made after release 1.1
(`0fb5f01`, tag `v1.1`, W6).

## Test command

```
make ci
```

It runs `signoff` on the RTL of both levels (lock, design, bench, and at the
top coverage and mutants), the partition's flow through global placement with
its floorplan check and early sign-off, and the top's synthesis and floorplan
with its floorplan check and early sign-off, and the reset-hazard monitor
(`make check-reset-hazards`) and partition restart bench
(`make check-rx-restart`) on the RTL, and the strict antenna deck on three
small layouts of known verdict (`make check-antenna-cases`). `.ci/run`
installs what it needs and calls it (9.5 minutes on `dea1bb1`).

## Sign-off and hand-off

`make signoff` builds every level from a clean checkout to GDS and runs
`signoff` on each, then the project's own checks (`make checks check-scan`:
latency and strobe monitor, four-state reset simulation, idle power on the
routed databases, flat timing with the strobe paths, TopMetal2 spacing,
the strict antenna deck on the top's GDS, the placed top's floorplan and
scan check, partition budgets, reset hazards, partition restarts, scan
shift).
The partition's sign-off runs beside the top's flow, and the strict
antenna deck and the latency monitor on the final netlists beside the top's
sign-off. In W14 the partition took 13 minutes to its views (4 threads);
the top took about 12 minutes to its tree, 18 to global route, 48 to route
(12 threads), 25.5 for the ECO timing round and 108 for the antenna and
slew rounds, and 55 for its sign-off at `-j 12`; the strict deck took 32
minutes beside it (A8). On the machine of W15 every stage took about
twice as long (partition 37 minutes to its views, global route 32,
routing 100, ECO round 48), so by that estimate `make signoff` takes
about ten hours there.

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

Each figure names its run (`runs/runs.rst`). Figures of S51, S52 and A8
are those of whole run W14 (`runs/whole_run_w14.rst`). W14's own checks
after the top's sign-off and its budget check were not read (X22), so the
figures of X18 and B8 are those of whole run W8 (RTL of `972aed3`, flow
and checks of `62f8602`), whose flow differs from main's in the budget
mends and edge diodes above; the cell counts, die area and global-route
figures are also W8's (S42, S43).

| target | limit | measured | run |
|---|---|---|---|
| averaging throughput | 4 updates per cycle | 4.0 | S43 (bench) |
| correction | at most 96 cycles per position | 69.03 | S43 (bench) |
| accumulate latency | at most 6 cycles | 4 (monitor on the RTL, 61,756 updates, and on the final netlists, 16,384) | X18 |
| engine read latency | at most 7 cycles | 3 (monitor on the RTL, 2,668 reads, and on the final netlists, 1,024) | X18 |
| strobes on the same cycle | all four partitions | together in every run; flat setup slack at least +5.667 ns, hold slack at least +0.294 ns | X18 |
| idle standard-cell power | at most 15% of full load | 8.2% for the design on the routed databases; top 12.0%, partitions 6.4% to 6.8% | X18 |
| partition cells | planned about 16,000, corrected to about 19,000 (ceiling 32,000) | 18,980 logic cells, 20,406 with buffers | S42 |
| top's own cells | planned about 17,000, corrected to about 31,600 with the engine (ceiling 34,000) | 26,921 logic cells, 30,023 with buffers | S43 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks; setup +0.613 ns, hold +0.078 ns) | S51 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (32 checks, record within its bounds, faults 6 of 6) | S52 |
| top setup at 8.70 ns, slow corner | no negative slack | +0.047 ns in func, +2.370 ns in shift | S52 |
| hold, fast corner | no negative slack | +0.098 ns (top); +0.077 ns flat through both levels (W8) | S52; X18 |
| clock insertion through both levels | at most 5.1 ns | 4.026 ns slow, 1.735 ns fast (flat, 18,495 pins) | X18 |
| clock skew through both levels | at most 0.8 ns | 0.392 ns slow, 0.152 ns fast (flat) | X18 |
| partition utilization | 60% start | 65.7% routed | S42 |
| top utilization | 52% start | 54.5% routed | S52 |
| top die area goal | at most 10,930,000 um2 | 10,854,257 um2 (3,294.58 um square) | S43 |
| top global route | no overflow | 174 tiles after 15 iterations, which detailed routing resolved | W8 |
| top detailed route | no violation | 0 after the ECO round and every antenna and slew round | W14, S52 |
| top DRC (kit deck) | no violation | no violation | S52 |
| top LVS | clean | clean (partitions and SRAMs black boxes) | S52 |
| top antenna | no violation | no violation in sign-off's check; the strict deck: no gate over 200 | S52, A8 |
| top electrical, slow corner | no violation | no violation | S52 |
| static IR drop | 1% partition, 2% top | 0.037% partition, 0.056% top | S51, S52 |
| TopMetal2 lines over 5 um | 5 um spacing over 50 um runs | no violation, 86 wide lines | X18 |
| coverage | 90% lines and branches | 98.80% / 98.09% | S52 |
| mutants | 26 of 30, 14 of 20 control | 86.7% of all, 80% of control mutants caught (top); 96.7% and 95% (partition) | S52, S42 |
| scan chains | 4 per partition, 8 in the top | 4 per partition; 24 top chains shift on the routed top | X18 |
| partition port budgets | shares of the specification in all four placements | met in every placement in W11 (cfg_rdata at most 2.617 ns, rst_n at most 3.068 ns, lane minimum delay at least -0.079 ns); W8 missed four shares; not read in W14 | B9, B8, X22 |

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

- Partition budgets: W8's top missed four shares at the slow corner
  (B8: `cfg_rdata` at `u_rx_a1` and `u_rx_b1` 3.590 and 3.718 ns against
  3.50 ns, `rst_n` at `u_rx_a2` 3.840 ns, lane hold at `u_rx_a2` -0.152 ns
  against -0.150 ns). W11's top, with main's budget mends, met every share
  in every placement (B9: `cfg_rdata` at most 2.617 ns, `rst_n` at most
  3.068 ns, lane minimum delay at least -0.079 ns), but W11's top is not
  signed off (S49), so the row `partition_budgets` stays.
- One `make signoff` of main from an empty folder has not yet gone
  through to sign-off without a stop: W12 and W14 stopped in the top's ECO
  stage, and W14 was resumed from it after the mend
  (`runs/whole_run_w14.rst`); W14's budget check and its own checks after
  the top's sign-off were not read (X22). W15, on a machine about twice as
  slow, was stopped in the top's antenna stage (`runs/whole_run_w15.rst`):
  at its stage times a whole run takes about ten hours there (estimate).
- Antennas: `make check-antenna-strict` runs a stricter copy of the kit's
  antenna deck (only a diode joined at a layer protects from it) on the
  top's GDS, and its miss stands in `signoff/pending` as `antenna_strict`:
  239 on Metal3 and 227 on Metal4 at two SRAM address inputs on the GDS of
  `b4524c1`, against 200 with up to 220 allowed to stand. The flow puts a
  diode beside every SRAM input, every partition input with a row within
  25 um and every gate that a macro drives (`doc/checks.rst`). On
  W11's GDS the deck passed (A7: 3 gates at 200.1 stand, none over 220),
  but W11's top failed sign-off on those diodes' orientation (S49, mended in
  `82fcf33`). On W14's GDS the deck passed with no gate over 200 (A8); W14
  was resumed at the top's ECO stage, so the row stays until one
  `make signoff` from an empty folder gives a signed-off layout that meets
  it. Sign-off and the
  kit's deck see none of these gates.
- Setup at the top held by 47 ps in W14 (S52), after one ECO timing round
  (setup -0.367 ns before it). The flow is deterministic at its pinned
  thread counts, but any change of its inputs routes the top anew.
- The interface has one hazard that the RTL leaves open: a timing-setting
  write between `RX_COMMIT` and the next pulse reaches the partitions but
  not the top's copy. `doc/interface.rst` forbids it. Three conflict
  cases on the partition ports are not covered by the bench, because the
  top never drives them.
