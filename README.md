# Ellwangen-PRX

Ellwangen-PRX is the four-channel pulsed S-parameter receiver core of a
network analyzer, in IHP SG13G2 at 115 MHz. Four copies of the receiver
partition `prx_rx` (a1, b1, a2, b2) mix, decimate and gate-integrate one
converter lane each. The top `prx_top` averages their waves in eight banks of
two-port SRAMs (sixteen macros), applies the twelve-term error correction and
streams corrected S-parameters over a 48-bit valid/ready link. Configuration
arrives over a request/acknowledge register port on its own 25 MHz clock.

![placed top, run R3](runs/pictures/prx_top_place.png)

The design is **not signed off**. Both levels are placed at full size; the
partition has been taken to GDS, and the top does not route yet. See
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
| accumulate latency | at most 6 cycles | 4 (by design; monitor pending) | F1 |
| engine read latency | at most 7 cycles | 3 (by design; monitor pending) | F1 |
| partition cells | about 16,000 | 19,475 (DELAY_DEPTH 32) | R2 |
| top's own cells | about 17,000 | 31,569 | R3 |
| partition placed setup, 8.70 ns | WNS no worse than -0.44 ns | +0.532 ns | R2 |
| top placed setup, 8.70 ns | WNS no worse than -0.44 ns | +0.107 ns | R3 |
| partition utilization | 60% start | 60.7% floorplan, 62% placed | R2 |
| top utilization | 52% start | 52.0% | R3 |
| channels between partitions | at most 40 um | 40.00 um | R3 |
| top global route | no overflow | 9,928 tiles overflow | R3 |
| coverage | 90% lines and branches | 98.98% / 97.97% | C1 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | M2 |

Runs are listed in `runs/runs.rst`, with a record of each that decided
something.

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

- The top's global route overflows in the side gaps and the bank column
  (R3); the top has no clock tree, routing or GDS yet.
- The partition is 22% and the top's own logic 86% over their planned
  sizes (R2, R3). No function was cut.
- The full sign-off of `prx_rx` and the items in `signoff/pending`.
