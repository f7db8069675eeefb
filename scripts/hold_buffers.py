#!/usr/bin/env python3
"""Hold-repair buffers of a routed layout: how many each layout stage added, and where they sit.

Reads the final gate-level netlist of the layout (flat Verilog, one module)
and the DEF files of the layout stages, in flow order (COMPONENTS section
only). Hold buffers are the instances named hold<N>, the name the hold repair
gives the buffers it inserts.

Prints a table of hold buffers per stage (the first stage whose DEF holds the
instance) and per class of where the buffer sits, then the number of distinct
end load pins that the buffers pad in each class, and notes on anything
irregular found on the way (buffers in no stage, chains whose buffers fall in
more than one class, nets with no driver, ...). Optionally writes one row per
hold buffer to a TSV file.

Each buffer is classified by following its chain of hold buffers downstream
to the first loads that are not hold buffers (the end loads) and upstream to
the first driver that is not a hold buffer; first match wins:
  ports         the upstream driver is an input port or an input port buffer
                (input<N>), or an end load is an output port or an output port
                buffer (output<N>)
  scan hops     an end load is the SI pin of a scan flop (SDFH*)
  macro inputs  an end load is a pin of an SRAM macro (fakeram7_*)
  other         everything else (flop D pins and so on)

It does not judge timing: it does not say whether a buffer is needed, how much
delay it adds, or whether the hold margin is right; it counts and locates.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

PROGRAM = "hold_buffers"
HOLD_BUFFER = re.compile(r"hold[0-9]+")
# Names that look like hold buffers but do not follow the hold<N> naming
HOLD_LIKE = re.compile(r"(?:^|[./])hold_?[0-9]+", re.I)
INPUT_PORT_BUFFER = re.compile(r"input[0-9]+")
OUTPUT_PORT_BUFFER = re.compile(r"output[0-9]+")
SCAN_FLOP = re.compile(r"SDFH")
SRAM_MACRO = re.compile(r"fakeram7_")
# Output pins of the ASAP7 standard cells and of the SRAM macros; every other
# pin of an instance is taken as an input (a load on its net)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLASSES = ["ports", "scan hops", "macro inputs", "other"]
NO_STAGE = "not in any stage"


def fail(message):
    print(f"{PROGRAM}: {message}", file=sys.stderr)
    sys.exit(1)


def instance_key(name):
    """Instance name as Verilog and DEF both give it: no escape backslashes, no trailing space."""
    return name.strip().replace("\\", "")


def display_net(key):
    """Net name for printing: escaped names without their backslash and separating space."""
    return key.lstrip("\\").replace(" ", "")


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
SKIP = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*", re.S)
SPACE = re.compile(r"\s*")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
NET_REFERENCE = re.compile(r"(" + IDENTIFIER + r")(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")
CONSTANT = re.compile(r"(\d+)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*")
DECLARATION_KINDS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1"}
INSTANCE_HEAD = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(\s*")
PIN_HEAD = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(\s*")


class ParseError(Exception):
    def __init__(self, position, what):
        super().__init__(what)
        self.position = position
        self.what = what


class Netlist:
    """Instances, their pin connections and the module's ports, read from a flat netlist."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.vectors = {}              # declared vector name -> (msb, lsb)
        self.directions = {}           # port name -> input / output / inout
        self.header_ports = []         # port names in the module header
        self.masters = {}              # instance key -> master
        self.connections = {}          # instance key -> [(pin, net key)]
        self.positions = {}            # instance key -> offset in the file (hold-like names only)
        self.aliases = []              # (net key, net key) pairs joined by assign statements
        self.hold_like = []            # instances named like hold buffers but not hold<N>
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        try:
            self.parse()
        except ParseError as error:
            self.fail_at(error.position, f"cannot parse {error.what}")
        del self.text

    def fail_at(self, position, message):
        line_number = self.text.count("\n", 0, position) + 1
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        line = self.text[start:end if end >= 0 else len(self.text)].strip()
        fail(f"{self.path}:{line_number}: {message}: {line[:200]}")

    # Expressions: net, bit or part select, constant, or a concatenation of these.
    # Each is returned as its list of bits, most significant first; constant bits are None.

    def bits_of_reference(self, match):
        name, first, second = match.group(1), match.group(2), match.group(3)
        escaped = name.startswith("\\")
        joiner = " [" if escaped else "["
        if first is None:
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}{joiner}{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if second is None:
            return [f"{name}{joiner}{first}]"]
        msb, lsb = int(first), int(second)
        step = -1 if msb >= lsb else 1
        return [f"{name}{joiner}{index}]" for index in range(msb, lsb + step, step)]

    def parse_item(self, position):
        text = self.text
        constant = CONSTANT.match(text, position)
        if constant:
            width = int(constant.group(1)) if constant.group(1) else 1
            return [None] * width, constant.end()
        reference = NET_REFERENCE.match(text, position)
        if not reference:
            raise ParseError(position, "a net or constant")
        return self.bits_of_reference(reference), reference.end()

    def parse_expression(self, position):
        text = self.text
        if text.startswith("{", position):
            bits = []
            position = SPACE.match(text, position + 1).end()
            while True:
                item, position = self.parse_item(position)
                bits.extend(item)
                position = SPACE.match(text, position).end()
                if text.startswith(",", position):
                    position = SPACE.match(text, position + 1).end()
                elif text.startswith("}", position):
                    return bits, position + 1
                else:
                    raise ParseError(position, "a concatenation")
        return self.parse_item(position)

    def parse(self):
        text = self.text
        header = re.compile(r"\bmodule\s+(" + re.escape(self.top) + r")\s*").search(text)
        if not header:
            fail(f"{self.path}: no module {self.top}")
        position = self.parse_header(header.end())
        while True:
            position = SKIP.match(text, position).end()
            if position >= len(text):
                raise ParseError(position, "the module body: no endmodule")
            word = WORD.match(text, position)
            keyword = word.group(0) if word else ""
            if keyword == "endmodule":
                return
            if keyword in DECLARATION_KINDS:
                position = self.parse_declaration(position, keyword, word.end())
            elif keyword == "assign":
                position = self.parse_assign(word.end())
            else:
                position = self.parse_instance(position)

    def parse_header(self, position):
        """Port list of the module header, plain names or with their directions."""
        text = self.text
        if text.startswith("(", position):
            position = SKIP.match(text, position + 1).end()
            direction, bounds = None, None
            while not text.startswith(")", position):
                word = WORD.match(text, position)
                if word and word.group(0) in ("input", "output", "inout"):
                    direction, bounds = word.group(0), None
                    position = SKIP.match(text, word.end()).end()
                    continue
                if word and word.group(0) in ("wire", "signed"):
                    position = SKIP.match(text, word.end()).end()
                    continue
                declared_range = RANGE.match(text, position)
                if declared_range:
                    bounds = (int(declared_range.group(1)), int(declared_range.group(2)))
                    position = declared_range.end()
                    continue
                name = re.compile(IDENTIFIER).match(text, position)
                if not name:
                    raise ParseError(position, "the module header")
                self.declare(name.group(0), direction, bounds)
                self.header_ports.append(name.group(0))
                position = SKIP.match(text, name.end()).end()
                if text.startswith(",", position):
                    position = SKIP.match(text, position + 1).end()
                elif not text.startswith(")", position):
                    raise ParseError(position, "the module header")
            position = SKIP.match(text, position + 1).end()
        if not text.startswith(";", position):
            raise ParseError(position, "the module header")
        return position + 1

    def declare(self, name, kind, bounds):
        if bounds is not None:
            self.vectors[name] = bounds
        if kind in ("input", "output", "inout"):
            self.directions[name] = kind

    def parse_declaration(self, start, kind, position):
        text = self.text
        position = SPACE.match(text, position).end()
        for extra in ("wire", "signed"):
            word = WORD.match(text, position)
            if word and word.group(0) == extra:
                position = SPACE.match(text, word.end()).end()
        bounds = None
        declared_range = RANGE.match(text, position)
        if declared_range:
            bounds = (int(declared_range.group(1)), int(declared_range.group(2)))
            position = declared_range.end()
        identifier = re.compile(IDENTIFIER)
        while True:
            name = identifier.match(text, position)
            if not name:
                raise ParseError(position, f"a {kind} declaration")
            self.declare(name.group(0), kind, bounds)
            position = SPACE.match(text, name.end()).end()
            if text.startswith(",", position):
                position = SPACE.match(text, position + 1).end()
            elif text.startswith(";", position):
                return position + 1
            else:
                raise ParseError(position, f"a {kind} declaration")

    def parse_assign(self, position):
        text = self.text
        position = SPACE.match(text, position).end()
        left, position = self.parse_expression(position)
        position = SPACE.match(text, position).end()
        if not text.startswith("=", position):
            raise ParseError(position, "an assign statement")
        right, position = self.parse_expression(SPACE.match(text, position + 1).end())
        position = SPACE.match(text, position).end()
        if not text.startswith(";", position) or len(left) != len(right):
            raise ParseError(position, "an assign statement")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases.append((target, source))
        return position + 1

    def parse_instance(self, start):
        """CELL INSTANCE ( .PIN(expression), ... ); connections by name only."""
        text = self.text
        head = INSTANCE_HEAD.match(text, start)
        if not head:
            raise ParseError(start, "an instance")
        master, name = head.group(1), instance_key(head.group(2))
        if name in self.masters:
            raise ParseError(start, f"an instance: {name} is defined twice")
        self.masters[name] = master
        if not HOLD_BUFFER.fullmatch(name) and HOLD_LIKE.search(name):
            self.hold_like.append(name)
            self.positions[name] = start
        elif HOLD_BUFFER.fullmatch(name):
            self.positions[name] = start
        position = head.end()
        connections = []
        if not text.startswith(")", position):
            while True:
                pin = PIN_HEAD.match(text, position)
                if not pin:
                    raise ParseError(position, "a pin connection (by name)")
                pin_name = pin.group(1).strip()
                position = pin.end()
                if not text.startswith(")", position):
                    bits, position = self.parse_expression(position)
                    if len(bits) == 1:
                        if bits[0] is not None:
                            connections.append((pin_name, bits[0]))
                    else:
                        # Bus pin: bits are listed from the most significant, pin range [width-1:0]
                        width = len(bits)
                        for offset, bit in enumerate(bits):
                            if bit is not None:
                                connections.append((f"{pin_name}[{width - 1 - offset}]", bit))
                    position = SPACE.match(text, position).end()
                    if not text.startswith(")", position):
                        raise ParseError(position, "a pin connection")
                position = SPACE.match(text, position + 1).end()
                if text.startswith(",", position):
                    position = SPACE.match(text, position + 1).end()
                elif text.startswith(")", position):
                    break
                else:
                    raise ParseError(position, "a pin connection list")
        position = SPACE.match(text, position + 1).end()
        if not text.startswith(";", position):
            raise ParseError(position, "the end of an instance")
        if connections:
            self.connections[name] = connections
        return position + 1

    def port_bits(self, direction):
        bits = set()
        for name, kind in self.directions.items():
            if kind != direction:
                continue
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                joiner = " [" if name.startswith("\\") else "["
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    bits.add(f"{name}{joiner}{index}]")
            else:
                bits.add(name)
        return bits


# ---------------------------------------------------------------------------
# DEF reader (COMPONENTS section only, streamed)
# ---------------------------------------------------------------------------

COMPONENTS_START = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
COMPONENTS_END = re.compile(r"^\s*END\s+COMPONENTS\b")


def read_stage_components(path):
    """Hold-buffer names (and masters) placed in a DEF, and the number of components read."""
    holds = {}
    declared = None
    count = 0
    try:
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                if declared is None:
                    start = COMPONENTS_START.match(line)
                    if start:
                        declared = int(start.group(1))
                    continue
                if COMPONENTS_END.match(line):
                    if count != declared:
                        fail(f"{path}:{line_number}: COMPONENTS declares {declared} components, "
                             f"{count} read")
                    return holds, count
                fields = line.split()
                if fields and fields[0] == "-":
                    if len(fields) < 3:
                        fail(f"{path}:{line_number}: cannot parse component: {line.strip()}")
                    count += 1
                    name = instance_key(fields[1])
                    if HOLD_BUFFER.fullmatch(name):
                        holds[name] = fields[2]
                elif fields and fields[0].startswith("-"):
                    fail(f"{path}:{line_number}: cannot parse component: {line.strip()}")
    except OSError as error:
        fail(f"cannot read a stage DEF: {error}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    fail(f"{path}: COMPONENTS section has no END COMPONENTS")


# ---------------------------------------------------------------------------
# Hold-buffer chains
# ---------------------------------------------------------------------------


def end_load_kind(load, masters):
    """Kind of an end load, for the class and for the breakdown of padded pins."""
    instance, pin = load
    if instance is None:
        return "output port"
    if OUTPUT_PORT_BUFFER.fullmatch(instance):
        return "output port buffer"
    master = masters[instance]
    base_pin = pin.split("[")[0]
    if SCAN_FLOP.match(master):
        return f"scan flop {base_pin}"
    if SRAM_MACRO.match(master):
        return f"SRAM {base_pin}"
    return f"other cell {base_pin}"


def class_of_kinds(kinds, from_input_port):
    if from_input_port or any(kind.startswith("output port") for kind in kinds):
        return "ports"
    if "scan flop SI" in kinds:
        return "scan hops"
    if any(kind.startswith("SRAM ") for kind in kinds):
        return "macro inputs"
    return "other"


def load_name(load):
    instance, pin = load
    return f"port:{display_net(pin)}" if instance is None else f"{instance}/{pin}"


def main():
    parser = argparse.ArgumentParser(
        description="Count the hold-repair buffers of a routed layout per stage and per place they sit.")
    parser.add_argument("--netlist", required=True, help="final gate-level netlist of the layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of a layout stage; repeat in flow order")
    parser.add_argument("--top", default="mersey_bvg", help="module name (default: %(default)s)")
    parser.add_argument("--tsv", help="write one row per hold buffer to this file")
    arguments = parser.parse_args()

    stages = []
    for item in arguments.stage:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            fail(f"--stage takes NAME=DEF, got {item!r}")
        if name in [stage for stage, _ in stages] or name == NO_STAGE:
            fail(f"stage {name} is given twice")
        stages.append((name, path))
        # Fail on a missing DEF before the long read of the netlist
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read the DEF of stage {name}: {error}")

    netlist = Netlist(arguments.netlist, arguments.top)
    if not netlist.masters:
        fail(f"{arguments.netlist}: no instance in module {arguments.top}")
    undeclared = [port for port in netlist.header_ports if port not in netlist.directions]
    if undeclared:
        fail(f"{arguments.netlist}: header port(s) without input/output declaration: {', '.join(undeclared[:5])}")
    input_ports = netlist.port_bits("input") | netlist.port_bits("inout")
    output_ports = netlist.port_bits("output") | netlist.port_bits("inout")

    # Nets joined by assign statements share one name, the first of their group
    representative = {}

    def find(net):
        root = net
        while representative.get(root, root) != root:
            root = representative[root]
        while representative.get(net, net) != root:
            representative[net], net = root, representative[net]
        return root

    for target, source in netlist.aliases:
        first, second = find(target), find(source)
        if first != second:
            representative[second] = first
    if representative:
        input_ports = {find(net) for net in input_ports}
        output_ports = {find(net) for net in output_ports}

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for instance, connections in netlist.connections.items():
        for pin, net in connections:
            net = find(net) if representative else net
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net].append((instance, pin))
            else:
                loads[net].append((instance, pin))

    holds = sorted((name for name in netlist.masters if HOLD_BUFFER.fullmatch(name)),
                   key=lambda name: int(name[4:]))
    if not holds:
        if netlist.hold_like:
            example = netlist.hold_like[0]
            fail(f"{arguments.netlist}:{netlist_line(arguments.netlist, netlist.positions[example])}: "
                 f"no instance named hold<N>, but {len(netlist.hold_like)} named like a hold buffer "
                 f"otherwise (first: {example}); the hold-buffer naming does not match")
        print(f"No hold buffers (instances named hold<N>) in {arguments.netlist}.")

    # The one input net and one output net of each hold buffer
    hold_set = set(holds)
    hold_input = {}
    hold_output = {}
    for name in holds:
        pins = netlist.connections.get(name, [])
        inputs = [net for pin, net in pins if pin.split("[")[0] not in OUTPUT_PINS]
        outputs = [net for pin, net in pins if pin.split("[")[0] in OUTPUT_PINS]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"{arguments.netlist}:{netlist_line(arguments.netlist, netlist.positions[name])}: "
                 f"hold buffer {name} ({netlist.masters[name]}) does not have one input and one output net")
        hold_input[name] = find(inputs[0]) if representative else inputs[0]
        hold_output[name] = find(outputs[0]) if representative else outputs[0]

    notes = []

    # Upstream: the first driver that is not a hold buffer
    upstream = {}
    multiple_drivers = set()
    undriven = []
    for name in holds:
        current, seen = name, {name}
        while True:
            net = hold_input[current]
            net_drivers = drivers.get(net, [])
            if len(net_drivers) > 1:
                multiple_drivers.add(net)
            if net in input_ports:
                upstream[name] = ("input port", display_net(net))
                break
            if not net_drivers:
                upstream[name] = ("no driver", display_net(net))
                undriven.append(name)
                break
            driver = net_drivers[0][0]
            if driver in hold_set:
                if driver in seen:
                    fail(f"hold buffers form a loop through {driver}")
                seen.add(driver)
                current = driver
                continue
            kind = "input port buffer" if INPUT_PORT_BUFFER.fullmatch(driver) else "cell"
            upstream[name] = (kind, driver)
            break

    # Downstream: the end loads reached through chains of hold buffers
    end_loads = {}
    for name in holds:
        stack = [(name, False)]
        in_progress = set()
        while stack:
            current, expanded = stack.pop()
            if current in end_loads:
                continue
            net = hold_output[current]
            next_holds = [instance for instance, _ in loads.get(net, []) if instance in hold_set]
            if not expanded:
                if current in in_progress:
                    fail(f"hold buffers form a loop through {current}")
                in_progress.add(current)
                stack.append((current, True))
                stack.extend((following, False) for following in next_holds if following not in end_loads)
                continue
            reached = set()
            if net in output_ports:
                reached.add((None, net))
            for instance, pin in loads.get(net, []):
                if instance in hold_set:
                    reached |= end_loads[instance]
                else:
                    reached.add((instance, pin))
            end_loads[current] = frozenset(reached)

    # Class of each buffer
    classes = {}
    mixed = []
    for name in holds:
        kinds = {end_load_kind(load, netlist.masters) for load in end_loads[name]}
        from_input_port = upstream[name][0] in ("input port", "input port buffer")
        classes[name] = class_of_kinds(kinds, from_input_port)
        load_classes = {class_of_kinds({kind}, False) for kind in kinds}
        if len(load_classes) > 1:
            mixed.append((name, sorted(load_classes, key=CLASSES.index)))

    # Chains: groups of hold buffers connected buffer to buffer
    group = {name: name for name in holds}

    def group_of(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for name in holds:
        for instance, _ in loads.get(hold_output[name], []):
            if instance in hold_set:
                first, second = group_of(name), group_of(instance)
                if first != second:
                    group[second] = first
    chains = defaultdict(list)
    for name in holds:
        chains[group_of(name)].append(name)
    split_chains = [members for members in chains.values() if len({classes[m] for m in members}) > 1]

    # Stage of each buffer: the first stage DEF that holds it
    stage_of = {}
    stage_masters = {}
    stage_reports = []
    for stage, path in stages:
        placed, components = read_stage_components(path)
        new = 0
        for name in holds:
            if name not in stage_of and name in placed:
                stage_of[name] = stage
                stage_masters[name] = placed[name]
                new += 1
        gone = sorted(set(placed) - hold_set, key=lambda name: int(name[4:]))
        stage_reports.append((stage, path, components, len(placed), new, gone))
    for name in holds:
        stage_of.setdefault(name, NO_STAGE)
    resized = [name for name in holds if name in stage_masters and stage_masters[name] != netlist.masters[name]]

    # Table: stages by class
    rows = [stage for stage, _ in stages]
    if any(stage == NO_STAGE for stage in stage_of.values()):
        rows.append(NO_STAGE)
    table = {row: Counter() for row in rows}
    for name in holds:
        table[stage_of[name]][classes[name]] += 1

    padded = {cls: set() for cls in CLASSES}
    for name in holds:
        padded[classes[name]] |= end_loads[name]
    all_padded = set().union(*padded.values())

    width = max([len(row) for row in rows] + [len("end load pins (distinct)"), 5]) + 2
    columns = CLASSES + ["total"]

    def line(label, values):
        return label.ljust(width) + "".join(str(value).rjust(max(len(column), 6) + 2)
                                            for column, value in zip(columns, values))

    print(f"Hold buffers (instances named hold<N>) in {arguments.netlist}: {len(holds)}")
    print()
    print("stage".ljust(width) + "".join(column.rjust(max(len(column), 6) + 2) for column in columns))
    for row in rows:
        values = [table[row][cls] for cls in CLASSES]
        print(line(row, values + [sum(values)]))
    totals = [sum(table[row][cls] for row in rows) for cls in CLASSES]
    print(line("total", totals + [sum(totals)]))
    print(line("end load pins (distinct)", [len(padded[cls]) for cls in CLASSES] + [len(all_padded)]))
    print()
    in_no_stage = sum(1 for name in holds if stage_of[name] == NO_STAGE)
    if not stages:
        print(f"No stage DEF given: all {len(holds)} hold buffers are counted as {NO_STAGE}.")
    elif in_no_stage == 0:
        print(f"Hold buffers in none of the stage DEFs: 0 (every hold buffer of the netlist is placed in "
              f"a given DEF; with the final DEF given this must be 0).")
    else:
        print(f"Hold buffers in none of the stage DEFs: {in_no_stage}. This must be 0 when the final "
              f"layout's DEF is among the stages: if it is, the netlist and the DEF do not match.")
    print("Stage = first stage DEF whose COMPONENTS section holds the buffer.")
    print("Classes: ports = chain driven from an input port (buffer) or ending at an output port (buffer);")
    print("  scan hops = an end load is the SI pin of a scan flop; macro inputs = an end load is an SRAM pin;")
    print("  other = everything else. End loads are the first non-hold-buffer loads down the chain.")
    print()
    print("Stage DEFs read:")
    for stage, path, components, placed, new, gone in stage_reports:
        text = f"  {stage}: {path}: {components} components, {placed} hold buffers, {new} of them new"
        if gone:
            text += f"; {len(gone)} not in the netlist (e.g. {', '.join(gone[:3])})"
        print(text)
    print()
    print("End load pins padded, by kind (distinct pins per class):")
    for cls in CLASSES:
        kinds = Counter(end_load_kind(load, netlist.masters) for load in padded[cls])
        listing = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        print(f"  {cls}: {listing or 'none'}")
    upstream_kinds = Counter(upstream[name][0] for name in holds)
    print("Upstream drivers of the buffers: "
          + ", ".join(f"{kind} {count}" for kind, count in upstream_kinds.most_common()))
    lengths = Counter(len(members) for members in chains.values())
    if chains:
        print(f"Chains (hold buffers joined buffer to buffer): {len(chains)}, longest {max(lengths)} buffers; "
              "by length: " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))

    # Anything irregular
    if netlist.hold_like:
        notes.append(f"{len(netlist.hold_like)} instances are named like hold buffers but not hold<N> and are "
                     f"not counted (e.g. {', '.join(netlist.hold_like[:3])})")
    if mixed:
        combos = Counter(" + ".join(load_classes) for _, load_classes in mixed)
        notes.append(f"{len(mixed)} hold buffers have end loads that fall in more than one class, "
                     f"counted in the first that matches: " + "; ".join(f"{combo}: {count}" for combo, count
                                                                    in combos.most_common()))
        for name, load_classes in mixed[:5]:
            notes.append(f"  e.g. {name} ({classes[name]}): "
                         + " ".join(sorted(load_name(load) for load in end_loads[name])[:6]))
    if split_chains:
        notes.append(f"{len(split_chains)} chains hold buffers of more than one class "
                     f"(e.g. {', '.join(sorted(split_chains[0], key=lambda n: int(n[4:]))[:4])})")
    if undriven:
        notes.append(f"{len(undriven)} hold buffers trace up to a net with no driver that is not an input "
                     f"port (e.g. {undriven[0]}: net {upstream[undriven[0]][1]})")
    if multiple_drivers:
        notes.append(f"{len(multiple_drivers)} nets on hold-buffer chains have more than one driver "
                     f"(e.g. {display_net(sorted(multiple_drivers)[0])})")
    dangling = [name for name in holds if not end_loads[name]]
    if dangling:
        notes.append(f"{len(dangling)} hold buffers reach no load (e.g. {dangling[0]})")
    if resized:
        notes.append(f"{len(resized)} hold buffers have another master in the netlist than in their first "
                     f"stage DEF (e.g. {resized[0]}: {stage_masters[resized[0]]} -> {netlist.masters[resized[0]]})")
    print()
    print("Notes:" if notes else "Notes: none.")
    for note in notes:
        print(f"  {note}")

    if arguments.tsv:
        try:
            with open(arguments.tsv, "w") as stream:
                stream.write("name\tmaster\tstage\tclass\tend load pins\n")
                for name in holds:
                    pins = " ".join(sorted(load_name(load) for load in end_loads[name]))
                    stream.write(f"{name}\t{netlist.masters[name]}\t{stage_of[name]}\t{classes[name]}\t{pins}\n")
        except OSError as error:
            fail(f"cannot write the TSV: {error}")


def netlist_line(path, position):
    """Line number of an offset in the netlist, read again (only for failure messages)."""
    with open(path) as stream:
        return stream.read(position).count("\n") + 1


if __name__ == "__main__":
    main()
