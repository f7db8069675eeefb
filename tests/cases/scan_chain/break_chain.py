#!/usr/bin/env python3
"""Two copies of a stitched netlist with a broken scan chain each."""

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("order", help="chain order written by scripts/scan_chains.py")
parser.add_argument("out_dir")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
chains = {}
for line in open(arguments.order):
    chain, position, _, name = line.split()
    chains.setdefault(int(chain), []).append(name)


def instance(source, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);", source, re.S | re.M)
    if not match:
        raise SystemExit(f"break_chain: no instance {name}")
    return match


def pin_net(source, name, pin):
    return re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)", instance(source, name).group(0)).group(1)


def connect(source, name, pin, net):
    match = instance(source, name)
    statement = re.sub(r"(\." + pin + r"\s*\()\s*.*?\s*(\))", lambda found: found.group(1) + net + " " + found.group(2),
                       match.group(0), count=1)
    return source[:match.start()] + statement + source[match.end():]


os.makedirs(arguments.out_dir, exist_ok=True)

# Chain 3 skips its flop at position 500: the next flop takes that flop's SI
skipped, following = chains[3][500], chains[3][501]
broken = connect(text, following, "SI", pin_net(text, skipped, "SI"))
open(os.path.join(arguments.out_dir, "skip_flop.v"), "w").write(broken)
print(f"break_chain: skip_flop.v, chain 3 bypasses {skipped}")

# Chain 9 at position 200 takes its scan input from chain 10 at position 600
rewired, source_flop = chains[9][200], chains[10][600]
broken = connect(text, rewired, "SI", pin_net(text, source_flop, "QN"))
open(os.path.join(arguments.out_dir, "cross_chain.v"), "w").write(broken)
print(f"break_chain: cross_chain.v, {rewired} shifts from {source_flop}")
