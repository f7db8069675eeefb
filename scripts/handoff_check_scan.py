#!/usr/bin/env python3
"""Check the scan description against chains traced in the layout's netlist and the SDC's test settings."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("description")
parser.add_argument("--chains", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--func", required=True)
parser.add_argument("--shift", required=True)
arguments = parser.parse_args()

failures = []
described = {}
flops = []
modes = {}
enable = None
for line in open(arguments.description):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "chain":
        described[words[1]] = words[2:]
    elif words[0] == "flop":
        flops.append(words[1:])
    elif words[0] == "mode":
        modes[words[1]] = sorted(words[2:])
    elif words[0] == "scan_enable":
        enable = words[1:]
    elif words[0] not in ("design", "chains"):
        failures.append(f"unread line: {line.strip()}")

# Chains against the trace
traced = [line.split() for line in open(arguments.chains) if line.strip()]
if len(traced) != len(described):
    failures.append(f"{len(described)} chains described, {len(traced)} traced")
for index, length, inverters in traced:
    if index not in described:
        failures.append(f"chain {index} not described")
        continue
    scan_in, scan_out, clock, edge, described_length, described_inverters, _inverted = described[index]
    if described_length != length:
        failures.append(f"chain {index} length {described_length}, traced {length}")
    if described_inverters != inverters:
        failures.append(f"chain {index} inverters {described_inverters}, traced {inverters}")
    if (scan_in, scan_out) != (f"scan_in[{index}]", f"scan_out[{index}]"):
        failures.append(f"chain {index} ports {scan_in} {scan_out}")
    if clock != ("pclk" if index == "16" else "clk") or edge != "rise":
        failures.append(f"chain {index} clock {clock} {edge}")
traced_order = [line.split() for line in open(arguments.order) if line.strip()]
if flops != traced_order:
    failures.append(f"flop order differs from the trace ({len(flops)} described, {len(traced_order)} traced)")

# Test settings against the SDC
if enable != ["scan_en", "active_high"]:
    failures.append(f"scan enable {enable}")
for mode, path in (("shift", arguments.shift), ("func", arguments.func)):
    values = []
    for line in open(path):
        match = re.match(r"\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            values += [f"{port}={match.group(1)}" for port in match.group(2).split()]
    if modes.get(mode) != sorted(values):
        failures.append(f"mode {mode} settings {modes.get(mode)}, SDC {sorted(values)}")
if "scan_en=1" not in modes.get("shift", []):
    failures.append("shift mode does not assert scan_en")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"handoff_check_scan: {len(failures)} failures")
print(f"handoff_check_scan: {len(described)} chains and {len(flops)} flops as traced, test settings as in the SDC")
