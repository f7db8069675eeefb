#!/usr/bin/env python3
"""Trace the scan chains of a stitched flat netlist."""

import argparse
import re
import sys
from collections import defaultdict

CORE_CHAINS = 16
APB_CHAIN = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--flow-log", help="layout log with the chain lengths of the last stitch")
parser.add_argument("--chains", required=True, help="lengths and inversions, read by the testbench")
parser.add_argument("--order", required=True, help="flops of each chain from scan_in to scan_out")
parser.add_argument("--probes", help="testbench include that samples every flop on a chain")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
body = text[text.index(";", text.index("module")) + 1:]


def net_name(expression):
    return expression.strip()


# Cells and assignments
masters = {}
pins = {}
loads = defaultdict(list)
driver = {}
aliases = defaultdict(list)
instance_statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_connection = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
        continue
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        aliases[net_name(right)].append(net_name(left))
        driver[net_name(left)] = ("assign", net_name(right))
        continue
    match = instance_statement.match(statement)
    if not match:
        continue
    master, name, connections = match.groups()
    name = name.strip()
    masters[name] = master
    pins[name] = {}
    for pin, net in pin_connection.findall(connections):
        net = net_name(net)
        if not net:
            continue
        pins[name][pin] = net
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
problems = []


# Next stage of a chain: the SI pins and scan_out ports that a net reaches
# through buffers, inverters and assignments, with the inversions on the way
def reach(net, inversions, seen):
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), inversions))
    for alias in aliases.get(net, []):
        found += reach(alias, inversions, seen)
    for name, pin in loads.get(net, []):
        master = masters[name]
        if name in scan_flops and pin == "SI":
            found.append(("flop", name, inversions))
        elif pin == "A" and BUFFER.match(master) and "Y" in pins[name]:
            found += reach(pins[name]["Y"], inversions, seen)
        elif pin == "A" and INVERTER.match(master) and "Y" in pins[name]:
            found += reach(pins[name]["Y"], inversions + 1, seen)
    return found


# Clock of a flop: back through the tree's buffers, inverters and clock gates
def clock_of(name):
    net = pins[name].get("CLK")
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        source = driver.get(net)
        if source is None:
            return "none"
        if source[0] == "assign":
            net = source[1]
            continue
        cell, _pin = source
        master = masters[cell]
        if CLOCK_GATE.match(master):
            net = pins[cell].get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins[cell].get("A")
        else:
            return "none"
    return "none"


chains = []
on_chain = {}
for index in range(CORE_CHAINS + 1):
    flops = []
    extra_inversions = 0
    net = f"scan_in[{index}]"
    ending = None
    while True:
        targets = reach(net, 0, set())
        if len(targets) != 1:
            listed = ", ".join(str(target[1]) for target in targets) or "nothing"
            problems.append(f"chain {index}: {net} reaches {listed} after {len(flops)} flops")
            break
        kind, target, inversions = targets[0]
        extra_inversions += inversions
        if kind == "port":
            ending = target
            break
        if target in on_chain:
            problems.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
            break
        on_chain[target] = index
        flops.append((target, extra_inversions))
        net = pins[target].get("QN")
        if net is None:
            problems.append(f"chain {index}: {target} has no QN net")
            break
    if ending is not None and ending != index:
        problems.append(f"chain {index}: ends on scan_out[{ending}]")
    clocks = {clock_of(name) for name, _ in flops}
    wanted = "pclk" if index == APB_CHAIN else "clk"
    if clocks - {wanted}:
        problems.append(f"chain {index}: flops on {', '.join(sorted(clocks))}, all must be on {wanted}")
    chains.append((index, flops, extra_inversions))

# Spare flops (instances spare_g*) stand outside the chains until a
# metal-only change takes one in; they are counted apart.
spare_flops = {name for name in scan_flops if name.lstrip("\\").startswith("spare_g")}
missing = sorted(scan_flops - spare_flops - set(on_chain))
if missing:
    problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

# Lengths recorded by the stitching step
if arguments.flow_log:
    recorded = {}
    for line in open(arguments.flow_log):
        match = re.search(r"chain (\d+) holds (\d+) flops", line)
        if match:
            recorded[int(match.group(1))] = int(match.group(2))
    if len(recorded) != CORE_CHAINS + 1:
        problems.append(f"{arguments.flow_log} records {len(recorded)} chains")
    for index, flops, _ in chains:
        if index in recorded and recorded[index] != len(flops):
            problems.append(f"chain {index}: {len(flops)} flops, stitching recorded {recorded[index]}")

with open(arguments.chains, "w") as out:
    for index, flops, extra_inversions in chains:
        out.write(f"{index} {len(flops)} {extra_inversions}\n")
with open(arguments.order, "w") as out:
    for index, flops, _ in chains:
        for position, (name, inversions) in enumerate(flops):
            out.write(f"{index} {position} {inversions} {name}\n")
if arguments.probes:
    with open(arguments.probes, "w") as out:
        out.write(f"// Scan flop outputs by chain and position in {arguments.netlist}\n")
        out.write("task automatic sample_flops();\n")
        for index, flops, _ in chains:
            for position, (name, inversions) in enumerate(flops):
                plain = name.lstrip("\\")
                out.write(f"  check_flop({index}, {position}, {inversions}, dut.{name} .QN, \"{plain}\");\n")
        out.write("endtask\n")

for index, flops, extra_inversions in chains:
    print(f"scan_chains: chain {index} holds {len(flops)} flops, {extra_inversions} inverters between them")
for problem in problems:
    print(f"scan_chains: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"scan_chains: {len(on_chain)} of {len(scan_flops - spare_flops)} scan flops on {len(chains)} chains; "
      f"{len(spare_flops - set(on_chain))} spare flops on none")
