#!/usr/bin/env python3
import re
import sys

# SIGNALS
# Harness signal, width, and its name in the flat top netlist. A register is
# found by its flops' instance names and read at the net on their Q pins.
REGISTERS = [
    ("gate_delay", 10, "u_sequencer/gate_delay"),
    ("rate_m1", 4, "u_sequencer/rate_m1"),
    ("rd_req", 1, "u_engine/rd_req"),
    ("rd_dir", 1, "u_engine/rd_dir"),
    ("rd_pos", 9, "u_engine/rd_pos"),
]
NETS = [
    ("rst_sync_n", 1, "rst_sync_n"),
    ("rd_valid", 1, "engine_rd_valid"),
    ("rd_i", 128, "lane_i"),
    ("rd_q", 128, "lane_q"),
]
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_PINS = [
    ("port_b_clk[{bank}]", "i", "B_CLK"),
    ("port_b_men_i[{bank}]", "i", "B_MEN"),
    ("port_b_wen_i[{bank}]", "i", "B_WEN"),
    ("port_b_men_q[{bank}]", "q", "B_MEN"),
    ("port_b_wen_q[{bank}]", "q", "B_WEN"),
    ("port_b_addr_i[{bank}]", "i", "B_ADDR"),
    ("port_b_addr_q[{bank}]", "q", "B_ADDR"),
    ("port_b_din_i[{bank}]", "i", "B_DIN"),
    ("port_b_din_q[{bank}]", "q", "B_DIN"),
]


def fail(message):
    print(f"LATENCY FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def reference(name):
    if name.startswith("\\"):
        return f"tb.dut.{name.rstrip()} "
    return f"tb.dut.{name}"


# NETLIST
text = open(sys.argv[1]).read()
modules = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)
top = [body for name, body in modules if name == "prx_top"]
if len(top) != 1:
    fail(f"{sys.argv[1]} holds {len(top)} modules prx_top")
body = top[0]

identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
instances = {}
for cell, instance, pins in re.findall(rf"^\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\);", body, re.S | re.M):
    instances[instance.strip().lstrip("\\")] = (cell, pins)

scalars = set()
vectors = {}
for width, names in re.findall(r"^\s*(?:wire|input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in re.findall(identifier, names):
        name = name.strip().lstrip("\\")
        if width:
            vectors[name] = width
        else:
            scalars.add(name)

lines = []

# REGISTERS
# Synthesis names a flop after its register bit and cell type (rd_pos[3]$_DFF_PN0_),
# and the tie cell beside it after the flop with a number appended.
flop = re.compile(r"^(?P<name>.+)\$_[A-Z]+_[A-Z0-9]+_$")
registers = {}
for instance, (cell, pins) in instances.items():
    match = flop.match(instance)
    if match and ".Q(" in pins:
        registers.setdefault(match["name"], []).append(instance)

# A register with an asynchronous set ($_DFF_PN1_) is held inverted in a
# flop that has only a reset, because the kit's flops in use have no set.
for signal, width, name in REGISTERS:
    for bit in range(width):
        bit_name = f"{name}[{bit}]" if width > 1 else name
        target = f"{signal}[{bit}]" if width > 1 else signal
        found = registers.get(bit_name, [])
        if len(found) != 1:
            fail(f"register {bit_name} matches {len(found)} flops in the netlist")
        cell, pins = instances[found[0]]
        q = re.search(rf"\.Q\(\s*({identifier}(?:\[\d+\])?)\s*\)", pins)
        if not q:
            fail(f"flop {found[0]} ({cell}) has no net on Q")
        inverted = ""
        if re.search(r"\$_DFFE?_[NP][NP]1[NP]?_$", found[0]):
            if ".RESET_B(" not in pins or ".SET_B(" in pins:
                fail(f"flop {found[0]} ({cell}) is not a reset flop holding the inverse of {bit_name}")
            inverted = "~"
        lines.append(f"assign {target} = {inverted}{reference(q.group(1))};")

# NETS
for signal, width, name in NETS:
    for bit in range(width):
        target = f"{signal}[{bit}]" if width > 1 else signal
        if width == 1 and name in scalars:
            source = reference(name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " ")
        elif f"{name}[{bit}]" in scalars:
            source = reference(f"\\{name}[{bit}] ")
        elif name in vectors:
            source = reference(f"{name}[{bit}]")
        else:
            fail(f"net {name}[{bit}] is not in the netlist" if width > 1 else f"net {name} is not in the netlist")
        lines.append(f"assign {target} = {source};")

# MACRO PINS
for bank in range(8):
    for signal, side, pin in MACRO_PINS:
        instance = f"g_bank[{bank}].u_bank/u_ram_{side}/u_macro"
        if instance not in instances or instances[instance][0] != MACRO:
            fail(f"macro {instance} is not in the netlist")
        lines.append(f"assign {signal.format(bank=bank)} = {reference(chr(92) + instance + ' ')}.{pin};")

print("\n".join(lines))
