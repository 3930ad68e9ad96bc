#!/usr/bin/env python3
import sys

lines = open(sys.argv[1]).read().split("\n")
limit = float(sys.argv[2])
annotated_min = float(sys.argv[3])
power = {}
failures = []
expected = [("prx_rx", "u_rx_a1"), ("prx_rx", "u_rx_b1"), ("prx_rx", "u_rx_a2"), ("prx_rx", "u_rx_b2"), ("prx_top", "dut")]

for line in filter(None, lines):
    words = line.split()
    try:
        level, scope, window = words[1], words[2], words[3]
        fields = dict(zip(words[4:18:2], words[5:19:2]))
        milliwatts = float(fields["stdcell_mw"])
        pins = int(fields["pins"])
        annotated = int(fields["simulated"]) + int(fields["free_clock"])
        gated_default = int(fields["gated_default"])
    except (IndexError, KeyError, ValueError):
        failures.append(f"unparsed line: {line}")
        continue
    power[(level, scope, window)] = milliwatts
    percent = 100.0 * annotated / pins if pins else 0.0
    if percent < annotated_min:
        failures.append(f"{level} {scope} {window}: {percent:.1f}% of standard-cell pins have simulated activity")
    if gated_default:
        failures.append(f"{level} {scope} {window}: {gated_default} gated clock pins kept the SDC clock's activity")
    if window == "idle":
        print(f"{level} {scope}: {annotated} of {pins} standard-cell pins annotated ({percent:.1f}%)")

print()
print(f"{'level':<8} {'instance':<9} {'full mW':>9} {'idle mW':>9} {'ratio':>7}")
full_sum = idle_sum = 0.0
for level, scope in expected:
    if (level, scope, "full") not in power or (level, scope, "idle") not in power:
        failures.append(f"no power figure for {level} {scope}")
        continue
    full = power[(level, scope, "full")]
    idle = power[(level, scope, "idle")]
    full_sum += full
    idle_sum += idle
    ratio = 100.0 * idle / full if full > 0 else float("inf")
    print(f"{level:<8} {scope:<9} {full:9.3f} {idle:9.3f} {ratio:6.1f}%")
    if ratio > limit:
        failures.append(f"{level} {scope}: idle is {ratio:.1f}% of full load")
if full_sum > 0:
    ratio = 100.0 * idle_sum / full_sum
    print(f"{'design':<8} {'':<9} {full_sum:9.3f} {idle_sum:9.3f} {ratio:6.1f}%")
    if ratio > limit:
        failures.append(f"design: idle is {ratio:.1f}% of full load")
print("Estimate from placed and synthesized netlists at the typical corner, without a clock tree or extracted parasitics.")

for failure in failures:
    print(f"POWER FAIL: {failure}")
if failures:
    sys.exit(1)
print("POWER PASS")
