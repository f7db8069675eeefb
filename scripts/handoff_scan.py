#!/usr/bin/env python3
"""Write the scan description of the hand-off netlist from its traced chains."""

import argparse
import re

APB_CHAIN = 16

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chains.txt of scan_chains.py")
parser.add_argument("--order", required=True, help="order.txt of scan_chains.py")
parser.add_argument("--func", required=True, help="functional SDC")
parser.add_argument("--shift", required=True, help="shift-mode SDC")
arguments = parser.parse_args()


def case_values(path):
    values = []
    for line in open(path):
        match = re.match(r"\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            values += [f"{port}={match.group(1)}" for port in match.group(2).split()]
    return values


chains = [line.split() for line in open(arguments.chains) if line.strip()]
print("# Scan chains of mersey_bvg.v, traced from scan_in to scan_out")
print("design mersey_bvg")
print("scan_enable scan_en active_high")
print(f"mode shift {' '.join(case_values(arguments.shift))}")
print(f"mode func {' '.join(case_values(arguments.func))}")
print(f"chains {len(chains)} flops {sum(int(length) for _, length, _ in chains)}")
print("# chain scan_in scan_out clock edge length inverters_between_flops output_inverted")
for index, length, inverters in chains:
    clock = "pclk" if int(index) == APB_CHAIN else "clk"
    # Each scan flop drives the chain from its QN, so it inverts too.
    inverted = "yes" if (int(length) + int(inverters)) % 2 else "no"
    print(f"chain {index} scan_in[{index}] scan_out[{index}] {clock} rise {length} {inverters} {inverted}")
print("# order: chain position inverters_before flop, from scan_in")
for line in open(arguments.order):
    if line.strip():
        print(f"flop {line.strip()}")
