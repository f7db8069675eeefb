#!/usr/bin/env python3
"""Check the block's LEF abstract against the pins and wiring of its DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# DEF: die, pins by port, and the layers that carry wires
die = None
design = None
units = None
def_pins = {}
wire_layers = set()
with open(arguments.def_file) as source:
    section = None
    pin = None
    shapes = []
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "PINS":
            if words[0] == "-":
                pin = {"direction": None, "use": None, "shapes": []}
                def_pins[words[1]] = pin
                shapes = []
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                numbers = [int(word) for word in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                shapes.append((words[words.index("LAYER") + 1], numbers[:4]))
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = int(words[at + 2]), int(words[at + 3])
                orientation = words[at + 5]
                if orientation != "N":
                    fail(f"pin {list(def_pins)[-1]} has orientation {orientation}, which this check does not read")
                for layer, (x0, y0, x1, y1) in shapes:
                    pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                shapes = []
        else:
            wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))

if die is None or units is None or not def_pins:
    sys.exit(f"handoff_check_lef: no die, units or pins read from {arguments.def_file}")

# LEF: size, pins and obstructions, in database units
lef_name = None
size = None
lef_pins = {}
obstructed = set()
with open(arguments.lef) as source:
    pin = None
    layer = None
    in_obs = False
    for line in source:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            lef_name = words[1]
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef_pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in lef_pins:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructed.add(layer)
        elif words[0] == "RECT" and pin is not None:
            corners = tuple(round(float(word) * units) for word in words[1:5])
            pin["shapes"].append((layer, corners))

if lef_name is None or size is None:
    sys.exit(f"handoff_check_lef: no MACRO or SIZE in {arguments.lef}")

# Outline
die_width = die[2] - die[0]
die_height = die[3] - die[1]
if lef_name != design:
    fail(f"macro {lef_name}, the DEF's design is {design}")
if size != (die_width, die_height):
    fail(f"size {size[0] / units} x {size[1] / units} um, die {die_width / units} x {die_height / units} um")


def edges(shapes):
    found = set()
    for _layer, (x0, y0, x1, y1) in shapes:
        if x0 <= die[0]:
            found.add("west")
        if x1 >= die[2]:
            found.add("east")
        if y0 <= die[1]:
            found.add("south")
        if y1 >= die[3]:
            found.add("north")
    return found


# Pins
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"pin {name} missing from the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"pin {name} in the LEF is no port of the layout")
by_edge = {}
for name in sorted(set(def_pins) & set(lef_pins)):
    layout = def_pins[name]
    abstract = lef_pins[name]
    if layout["direction"] != abstract["direction"]:
        fail(f"pin {name} direction {abstract['direction']}, layout {layout['direction']}")
    if layout["use"] != abstract["use"]:
        fail(f"pin {name} use {abstract['use']}, layout {layout['use']}")
    if sorted(layout["shapes"]) != sorted(abstract["shapes"]):
        layers = sorted({layer for layer, _ in abstract["shapes"]})
        fail(f"pin {name} shapes on {', '.join(layers) or 'no layer'} differ from the layout's")
    if layout["use"] == "SIGNAL":
        layout_edges = edges(layout["shapes"])
        abstract_edges = edges(abstract["shapes"])
        if len(layout_edges) != 1:
            fail(f"pin {name} touches {len(layout_edges)} edges of the layout's die")
        if abstract_edges != layout_edges:
            fail(f"pin {name} edge {'/'.join(sorted(abstract_edges)) or 'none'}, "
                 f"layout {'/'.join(sorted(layout_edges)) or 'none'}")
        for edge in layout_edges:
            by_edge[edge] = by_edge.get(edge, 0) + 1

# Supply pins on the top layer
supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
for name in ("VDD", "VSS"):
    if name not in supplies:
        fail(f"no supply pin {name}")
        continue
    layers = {layer for layer, _ in supplies[name]["shapes"]}
    print(f"supply {name}: {len(supplies[name]['shapes'])} shapes on {', '.join(sorted(layers))}")

# Obstructions: every layer that carries a wire in the layout
for layer in sorted(wire_layers - obstructed):
    fail(f"layer {layer} carries wires in the layout and has no obstruction")

print(f"outline {die_width / units} x {die_height / units} um, {len(lef_pins)} pins, "
      + ", ".join(f"{count} {edge}" for edge, count in sorted(by_edge.items())))
print(f"obstructed layers: {' '.join(sorted(obstructed))}")
if failures:
    print(f"handoff_check_lef: {len(failures)} failures")
    sys.exit(1)
print("handoff_check_lef: every port present with the layout's layer, shapes and edge")
