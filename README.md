# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![routed top R35, rendered from its GDS](runs/pictures/prx_top_r35_layout.png)

The picture is the routed top of run R35, rendered from its GDS with the
partitions and SRAMs merged in (`make top-picture`): the bank column in
the middle, its centre gap and side gaps carrying the vertical trunks, the
four partitions at the sides.

The design is **not signed off**. The partition `prx_rx` is signed off
(SIGNOFF PASS, run R32, sign-off S6). The top now routes: every net between
two areas of the bank column gets a buffer in a gap at each end, so that its
vertical routes can only lie in the gaps (`flow/scripts/top_crossings.tcl`,
`runs/prx_top_gap_crossings.rst`). R35 routes globally with an overflow of 23 (the incremental route after
repair reports congestion left, without a count) and in detail without a
violation, and its sign-off (S8) passes structure,
equivalence, the gate-level benches, routing, clocks, LVS and IR. It fails
on setup (-1.602 ns inside the engine), a few slew and capacitance pins, 236
antenna nets and 4 NWell-spacing DRC violations at SRAM corners. See "Open
items".

RTL freeze is declared at commit `04052d1` (RTL) and `eab82d8` (testbench).
No RTL has changed since. Any later RTL change needs a reason from a
report, a review or a failing test.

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
It has not run end to end from one clean checkout. Its stages ran one by
one in this checkout: the partition from synthesis to its views takes 17
minutes and its sign-off 10 (R26, S5); the top from synthesis to GDS about
an hour and a half (R35: placement 6 minutes, tree 10, global route with
repair 13, detailed route 13 on 12 threads), and its sign-off 51 minutes
(S8, most of it in the DRC deck).

`make handoff` packs the views of both levels from their signed-off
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

Each figure names its run (`runs/runs.rst`) and the commit the run was
made from. The top's figures are of R35 (placed and routed with the flow of
`b878c71`, its final database rewritten with the port-net names of
`5ef6efb`; sign-off S8) unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| averaging throughput | 4 updates per cycle | 4.0 | F1, M2; S6 at `2d7bb69` |
| correction | at most 96 cycles per position | 69.03 | S6, `2d7bb69` |
| accumulate latency | at most 6 cycles | 4 (monitor) | X4, `f04ac4f` |
| engine read latency | at most 7 cycles | 3 (monitor) | X4, `f04ac4f` |
| strobes on the same cycle | all four partitions | together in every run; flat hold slack at least +0.391 ns fast, setup met | X4 at `f04ac4f`; X5 |
| idle standard-cell power | at most 15% of full load | 15.3% on routed databases (partitions 14.5 to 15.4%, top 17.1%) | P6 on R32 and R35 |
| partition cells | planned about 16,000, corrected to about 19,000 (ceiling 32,000) | 18,890 (DELAY_DEPTH 32) | R5 |
| top's own cells | planned about 17,000, corrected to about 31,600 with the engine (ceiling 34,000) | 31,632 | R16 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.924 ns, hold +0.046 ns) | R32, S6 at `2d7bb69` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, antenna, drc open; crossings fixed after (S9) | R35, S8 at `5ef6efb` |
| top setup at 8.70 ns, slow corner | no negative slack | -1.602 ns (240 endpoints, worst inside the engine) | R35, S8 |
| hold, fast corner | no negative slack | -0.016 ns (one SRAM write address) | R35, S8 |
| clock insertion through both levels | at most 5.1 ns | 4.081 ns slow, 1.783 ns fast (flat, 18,330 sinks) | X5 on R35 and R32 |
| clock skew through both levels | at most 0.8 ns | 0.563 ns slow, 0.256 ns fast (flat) | X5 on R35 and R32 |
| partition clock skew | at most 0.25 ns (our target) | 0.144 ns slow, 0.115 ns fast (tree stage) | R32 |
| partition utilization | 60% start | 60.7% floorplan | R2 |
| top utilization | 52% start | 52.5% placed | R29 |
| top die area goal | at most 10,930,000 um2 | 10,879,178 um2 (3,298.36 um square) | R31 |
| channels between partitions | at most 40 um | 40.00 um | R31 |
| top pin sides | result and register ports south | south; pin order written from R35 and checked | R35 |
| top global route | no overflow | 23 after 15 iterations; congestion left after the repairs' incremental route (not counted) | R35 at `5ef6efb` |
| top detailed route | no violation | 0 (main pass, 8 iterations) | R35 |
| top DRC (kit deck) | no violation | 4 NW.b1 at SRAM corners | R35, S8 |
| top LVS | clean | clean (partitions and SRAMs black boxes) | R35, S8 |
| top antenna | no violation | 236 nets, worst ratio 344.6 | R35, S8 |
| top electrical, slow corner | no violation | 20 slew, 10 capacitance, 1 fanout pins | R35, S8 |
| static IR drop | 1% partition, 2% top | 0.059% partition; 0.100% top | R9, S1 |
| TopMetal2 lines over 5 um | 5 um spacing over 50 um runs | no violation, 86 wide lines | X2 |
| coverage | 90% lines and branches | 98.98% / 97.97% | C1 |
| mutants | 26 of 30, 14 of 20 control | pass | M2, S6 |
| scan chains | 4 per partition, 8 in the top | 4 x 783 flops; 24 top chains shift on the routed top | X2 |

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

Every open item stands in `signoff/pending` with its figure. The main ones:

- Top setup misses by 1.602 ns (S8), inside the engine: since the gap
  crossings need the regions through placement, the top's placement is no
  longer timing driven, and the engine's operand-select paths lengthened
  (they met at placement in R31). A timing-driven placement of the engine
  band inside its region is the next step; the ECO timing round on the
  routed database stopped on RSZ-0074 and is off.
- 236 antenna nets remain: the post-route antenna round routes from
  scratch and, bounded at 5 iterations, left router violations, and
  repair on the global routes did not end, so both are off.
- 20 slew and 10 capacitance pins on write-crossbar nets and one
  gap-crossing buffer with 11 loads; 4 NW.b1 DRC violations where rows meet
  SRAM corners.
- Flat timing through both levels (X5, R35 with the R32 partition) meets
  the clock limits (insertion 4.081 ns, skew 0.563 ns at the slow corner)
  and the strobes, and misses setup and hold by the same paths as S8
  (`flat_timing`).
- Idle power is 15.3% of full load on the routed databases (P6, R35 and
  R32), held up by the top's clock tree ahead of the gates (5.29 mW) and
  the partitions' trees ahead of their gates and delay lines.
- The top's share misses the partition port budgets on R16; not measured
  on R35 (`partition_budgets`).
- The interface has one hazard that the RTL leaves open: a timing-setting
  write between `RX_COMMIT` and the next pulse reaches the partitions but
  not the top's copy. `doc/interface.rst` forbids it, and 23 conflict cases
  are not covered by the bench.
- `make signoff` has not run end to end from one clean checkout, and no
  release was made.
