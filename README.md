# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![placed top, run R3](runs/pictures/prx_top_place.png)

The design is **not signed off**. Both levels are placed at full size. The
partition `prx_rx` has passed its own sign-off (SIGNOFF PASS, run R9); the
top does not route yet. See
"Open items".

## Test command

```
make ci
```

It runs `signoff` on the RTL of both levels (lock, design, bench, and at the
top coverage and mutants), the partition's flow through global placement with
its floorplan check and early sign-off, and the top's synthesis and floorplan
with its floorplan check and early sign-off. `.ci/run` installs what it needs
and calls it.

## Sign-off

`make signoff` builds every level from a clean checkout and runs `signoff` on
each, then the project's own checks (`make checks check-scan`: latency
monitor, four-state reset simulation, idle power, scan shift). It has not yet
run end to end from a clean checkout: the partition's flow and sign-off took
about an hour (R4), and the top stops at placement.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| averaging throughput | 4 updates per cycle | 4.0 | F1, M2 |
| correction | at most 96 cycles per position | 69.03 | F1 |
| accumulate latency | at most 6 cycles | 4 (monitor, 38,040 updates) | check-latency |
| engine read latency | at most 7 cycles | 3 (monitor, 2,392 reads) | check-latency |
| idle standard-cell power | at most 15% of full load | 15.9% (estimate) | P2 |
| partition cells | about 16,000 | 18,890 (DELAY_DEPTH 32) | R5 |
| top's own cells | about 17,000 | 31,569 | R3 |
| partition setup at 8.70 ns, placed | WNS no worse than -0.44 ns | +0.532 ns | R2 |
| top setup at 8.70 ns, placed | WNS no worse than -0.44 ns | +0.107 ns | R3 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.871 ns, hold +0.027 ns) | R9 |
| partition clock | insertion 5.1 ns, skew 0.8 ns through both levels | 2.33 ns, 0.52 ns in the partition alone | R9 |
| partition utilization | 60% start | 60.7% floorplan | R2 |
| top utilization | 52% start | 52.0% | R3 |
| channels between partitions | at most 40 um | 40.00 um | R3 |
| top global route | no overflow | 9,928 overflowing tiles | R3 |
| static IR drop, partition | 1% | 0.059% | R9 |
| coverage | 90% lines and branches | 98.98% / 97.97% | C1 |
| mutants, top draw | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | M2 |
| scan chains | 4 per partition, 8 in the top | 4 x 783 flops; 24 top chains shift | check-scan |

Runs are listed in `runs/runs.rst`, with a record of each that decided
something. The power figure is an estimate from placed netlists without a
clock tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `rx/` partition, `top/`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test cases (do not edit; `model/gen_cases.py`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration, our own Tcl stages, make fragments, floorplan checks |
| `checks/` | the project's own checks (scan shift, four-state reset, latency, power) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, run records and layout pictures |

`build/` holds every generated file and is not committed.

## Open items

Every open item stands in `signoff/pending` with its figure. The main ones:

- The top does not route: global routing of the placed top overflows in the
  side gaps and the SRAM column (R3). Keeping the crossbars in the pair
  channels cleared the gaps but lost setup (R6, R7). The top has no clock
  tree, routing, GDS or sign-off yet, so flat timing and the clock figures
  through both levels are not measured.
- Idle power is 15.9% of full load against 15% (P2, estimate).
- The partition is 18% and the top's own logic 86% over their planned
  sizes. No function was cut.
- Only `SIGNOFF PASS` counts as signed off; the partition has it (R9), the
  top does not.
