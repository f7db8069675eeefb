#!/usr/bin/env python3
"""Copy of a netlist whose vw_valid flop has lost its reset."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# The clear pin takes the tie-high net of the set pin, so the flop powers up
# unknown and no reset reaches it.
match = re.search(r"^\s*DFFASR\w+\s+\\u_merge\.vw_valid\$\S*\s*\(.*?\);", text, re.S | re.M)
if not match:
    raise SystemExit("drop_reset: no asynchronous-reset flop for vw_valid")
statement = match.group(0)
tie = re.search(r"\.SETN\s*\(\s*(.*?)\s*\)", statement).group(1)
statement = re.sub(r"(\.RESETN\s*\()\s*.*?\s*(\))", lambda found: found.group(1) + tie + " " + found.group(2),
                   statement, count=1)
open(arguments.output, "w").write(text[:match.start()] + statement + text[match.end():])
print(f"drop_reset: {arguments.output}, vw_valid flop cleared by {tie}")
