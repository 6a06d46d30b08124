#!/usr/bin/env python3
# Usage: scripts/power_breakdown.py INSTANCES_TSV NETLIST_V REPORT_RST [--activity ACTIVITY_TCL]
import argparse
import math
import re
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock", "register", "macro", "logic", "spare", "physical"]
KIND_TITLES = {
    "clock": "Clock network",
    "register": "Registers",
    "macro": "Macros",
    "logic": "Logic",
    "spare": "Spare cells",
    "physical": "Physical only",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_NAMES = re.compile(r"(clkbuf_|clkload|clock_local_|delaybuf_|clk_macro_)")


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def read_text(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def base_kind(master):
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_(sdf|dfr|dlh|dll)", master):
        return "register"
    if re.match(r"sg13g2_s?lgcp", master):
        return "gate"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "physical"
    return "logic"


# POWER TABLE

def read_power(path):
    lines = read_text(path, "power table").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not '{' '.join(HEADER)}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        name, master = fields[:2]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: not a number in '{line}'")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: value is not finite")
        if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of its parts")
        if name in rows:
            fail(f"{path}:{number}: instance {name} listed twice")
        rows[name] = (master, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.masters = []
        self.names = []
        self.pins = []                  # per cell: (pin, net ids)
        self.index = {}
        self.nets = {}
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()

    def net(self, name):
        return self.nets.setdefault(name, len(self.nets))


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                self.tokens.append((kind, value[1:] if kind == "escaped" else value))
                self.lines.append(line)
            line += match.group(0).count("\n")
        if position != len(text):
            self.position = len(self.tokens)
            self.error(f"unexpected text '{text[position:position + 20]}'", line)
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 1
        fail(f"cannot parse netlist {self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            self.error("file ends early")
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("word", "escaped"):
            self.error(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.error(f"expected an index, found '{value}'")
        return int(value)

    def bus_range(self):
        self.take("[")
        left = self.integer()
        self.take(":")
        right = self.integer()
        self.take("]")
        return left, right

    def net_names(self, netlist):
        kind, value = self.peek()
        if kind == "number":
            self.take()
            return []
        base = self.name()
        if self.peek()[1] != "[":
            if base in netlist.ranges:
                left, right = netlist.ranges[base]
                return [f"{base}[{bit}]" for bit in bit_range(left, right)]
            return [base]
        self.take("[")
        left = self.integer()
        right = left
        if self.peek()[1] == ":":
            self.take(":")
            right = self.integer()
        self.take("]")
        return [f"{base}[{bit}]" for bit in bit_range(left, right)]

    def expression(self, netlist):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] != "{":
            return self.net_names(netlist)
        self.take("{")
        names = self.net_names(netlist)
        while self.peek()[1] == ",":
            self.take(",")
            names += self.net_names(netlist)
        self.take("}")
        return names

    def declaration(self, netlist, keyword):
        if self.peek()[1] == "[":
            span = self.bus_range()
        else:
            span = None
        while True:
            name = self.name()
            if span:
                netlist.ranges[name] = span
                bits = [f"{name}[{bit}]" for bit in bit_range(*span)]
            else:
                bits = [name]
            if keyword == "input":
                netlist.inputs.update(netlist.net(bit) for bit in bits)
            elif keyword == "output":
                netlist.outputs.update(netlist.net(bit) for bit in bits)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, netlist, master):
        name = self.name()
        if name in netlist.index:
            self.error(f"instance {name} appears twice")
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if pins:
                self.take(",")
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [netlist.net(bit) for bit in self.expression(netlist)]
            self.take(")")
            pins.append((pin, nets))
        self.take(")")
        self.take(";")
        netlist.index[name] = len(netlist.names)
        netlist.names.append(name)
        netlist.masters.append(master)
        netlist.pins.append(pins)

    def parse(self):
        netlist = Netlist()
        aliases = []
        self.take("module")
        self.name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind != "word" and kind != "escaped":
                self.error(f"unexpected '{value}'")
            self.take()
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(netlist, value)
            elif value == "assign":
                target = self.net_names(netlist)
                self.take("=")
                source = self.net_names(netlist)
                self.take(";")
                if len(target) != len(source):
                    self.error("assign of unequal widths")
                aliases += zip(target, source)
            elif value in ("module", "parameter", "localparam", "always", "initial", "reg"):
                self.error(f"'{value}' in a flat netlist")
            else:
                self.instance(netlist, value)
        if self.peek()[0] != "end":
            self.error("more than one module")
        if aliases:
            merge_aliases(netlist, aliases)
        return netlist


def bit_range(left, right):
    step = 1 if right >= left else -1
    return range(left, right + step, step)


def merge_aliases(netlist, aliases):
    pairs = [(netlist.net(target), netlist.net(source)) for target, source in aliases]
    parent = list(range(len(netlist.nets)))

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for target, source in pairs:
        parent[root(target)] = root(source)
    netlist.pins = [[(pin, [root(net) for net in nets]) for pin, nets in pins] for pins in netlist.pins]
    netlist.inputs = {root(net) for net in netlist.inputs}
    netlist.outputs = {root(net) for net in netlist.outputs}


def read_netlist(path):
    return Parser(path, read_text(path, "netlist")).parse()


# CONNECTIVITY

class Graph:
    def __init__(self, netlist):
        count = len(netlist.names)
        self.fanin = [[] for _ in range(count)]
        self.fanout = [[] for _ in range(count)]
        self.loads = [[] for _ in range(count)]      # (cell, pin) per load, None for a port
        drivers = defaultdict(list)
        sinks = defaultdict(list)
        self.kinds = [base_kind(master) for master in netlist.masters]
        for cell, pins in enumerate(netlist.pins):
            if self.kinds[cell] == "physical":
                continue
            for pin, nets in pins:
                for net in nets:
                    if pin in OUTPUT_PINS:
                        drivers[net].append(cell)
                    else:
                        sinks[net].append((cell, pin))

        # An output pin missing from OUTPUT_PINS shows as a net without a driver.
        undriven = [net for net, loads in sinks.items() if net not in drivers and net not in netlist.inputs]
        if undriven:
            names = {number: name for name, number in netlist.nets.items()}
            fail(f"netlist: {len(undriven)} nets have loads but no driver, first {names[undriven[0]]}")
        for net in netlist.outputs:
            sinks[net].append((None, None))
        for net, cells in drivers.items():
            for driver in cells:
                for load, pin in sinks.get(net, ()):
                    self.loads[driver].append((load, pin))
                    if load is not None:
                        self.fanout[driver].append(load)
                        self.fanin[load].append(driver)
        self.has_input = [any(pin not in OUTPUT_PINS for pin, nets in pins if nets) for pins in netlist.pins]


def clock_pin(kind, pin):
    if kind == "register":
        return pin in ("CLK", "GATE", "GATE_N")
    if kind == "gate":
        return pin == "CLK"
    if kind == "macro":
        return pin.endswith("CLK")
    return False


def find_clock_cells(netlist, graph):
    kinds = graph.kinds
    clock = [kind == "gate" or (kind == "logic" and bool(CLOCK_NAMES.match(name)))
             for kind, name in zip(kinds, netlist.names)]
    by_name = sum(clock)

    # Driving only clock pins
    # A logic cell joins the tree once every load it drives is a clock pin
    # or a tree cell; tie cells have no input and never join.
    pending = [0] * len(kinds)
    found = set()
    for cell, loads in enumerate(graph.loads):
        if kinds[cell] != "logic" or not graph.has_input[cell]:
            continue
        pending[cell] = sum(1 for load, pin in loads
                            if load is None or not clock_pin(kinds[load], pin))
        if loads and pending[cell] == 0 and not clock[cell]:
            clock[cell] = True
            found.add(cell)
    queue = [cell for cell in range(len(kinds)) if clock[cell] and kinds[cell] == "logic"]
    while queue:
        cell = queue.pop()
        for driver in graph.fanin[cell]:
            if kinds[driver] != "logic" or not graph.has_input[driver]:
                continue
            pending[driver] -= 1
            if pending[driver] == 0 and not clock[driver]:
                clock[driver] = True
                found.add(driver)
                queue.append(driver)

    # Dummy loads
    for cell, loads in enumerate(graph.loads):
        if kinds[cell] == "logic" and not loads and graph.has_input[cell] and not clock[cell]:
            if graph.fanin[cell] and all(clock[driver] for driver in graph.fanin[cell]):
                clock[cell] = True
                found.add(cell)
    return clock, by_name, len(found)


# UNITS

def attribute_units(netlist, graph):
    kinds = graph.kinds
    sequential = [kind in ("register", "macro", "gate") for kind in kinds]
    prefixes = [name.split(".", 1)[0] if "." in name else None for name in netlist.names]
    units = sorted({prefix for prefix, seq in zip(prefixes, sequential) if prefix and seq})
    bit = {unit: 1 << number for number, unit in enumerate(units)}
    mask = [bit.get(prefix, 0) for prefix in prefixes]
    named = [value != 0 for value in mask]

    # An unnamed cell takes the units of the named cells its output reaches
    # in fewest stages, failing that of the nearest cells driving it, and
    # goes to top when that gives more than one unit or none.
    movable = [not named[cell] and kinds[cell] != "physical" for cell in range(len(kinds))]

    def spread(neighbours):
        frontier = [cell for cell, value in enumerate(mask) if value]
        while frontier:
            reached = defaultdict(int)
            for cell in frontier:
                for other in neighbours[cell]:
                    if mask[other] == 0 and movable[other]:
                        reached[other] |= mask[cell]
            for other, value in reached.items():
                mask[other] = value
            frontier = [cell for cell in reached if not sequential[cell]]

    spread(graph.fanin)
    forward = [value != 0 for value in mask]
    spread(graph.fanout)

    result = []
    reasons = []
    for cell, value in enumerate(mask):
        if value and value & (value - 1) == 0:
            result.append(units[value.bit_length() - 1])
            reasons.append("own" if named[cell] else "forward" if forward[cell] else "backward")
        else:
            result.append("top")
            reasons.append("shared" if value else "none")
    return units, result, reasons


# ACTIVITY

ACTIVITY_LINE = re.compile(r'set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}$')


def read_activity(path):
    # The file ends in the Tcl that applies the array, which is skipped.
    rates = {}
    for number, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        line = line.strip()
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
        try:
            rate = float(match.group(2))
            float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: not a number in '{line[:60]}'")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not rates:
        fail(f"{path}: no activity entries")
    return rates


# TABLES

def table(headings, rows, title):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]

    def line(row):
        parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    lines += [line(headings), rule]
    lines += [line(row) for row in cells[1:]]
    lines += [rule, ""]
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind of cell and by unit.")
    parser.add_argument("instances", help="sign-off power table, one row per instance")
    parser.add_argument("netlist", help="final flat netlist")
    parser.add_argument("report", help="reStructuredText tables to write")
    parser.add_argument("--activity", help="sign-off activity file, for the clock gates")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity) if arguments.activity else None

    # Table against netlist
    for name, (master, _) in power.items():
        cell = netlist.index.get(name)
        if cell is None:
            fail(f"{name} is in the power table but not in the netlist")
        if netlist.masters[cell] != master:
            fail(f"{name} is {master} in the power table but {netlist.masters[cell]} in the netlist")
    for cell, name in enumerate(netlist.names):
        if name not in power and base_kind(netlist.masters[cell]) != "physical":
            fail(f"{name} is in the netlist but not in the power table")
    total = sum(watts for _, watts in power.values())
    if total <= 0:
        fail(f"power total is {total} W")

    graph = Graph(netlist)
    clock, clock_by_name, clock_by_netlist = find_clock_cells(netlist, graph)
    units, unit_of, reasons = attribute_units(netlist, graph)

    # Spare cells count as their own kind, flops included, and belong to no unit.
    kind_of = []
    spare_flops = 0
    for cell, kind in enumerate(graph.kinds):
        if netlist.names[cell].startswith("spare_"):
            kind_of.append("spare")
            spare_flops += kind == "register"
        else:
            kind_of.append("clock" if clock[cell] else kind)

    count = Counter()
    watts = defaultdict(float)
    by_unit = defaultdict(float)
    registers = Counter()
    register_watts = defaultdict(float)
    clock_masters = Counter()
    clock_master_watts = defaultdict(float)
    reason_count = Counter()
    reason_watts = defaultdict(float)
    for cell, name in enumerate(netlist.names):
        kind = kind_of[cell]
        value = power[name][1] if name in power else 0.0
        count[kind] += 1
        watts[kind] += value
        if kind in ("physical", "spare"):
            continue
        unit = unit_of[cell]
        by_unit[unit, kind] += value
        if kind == "register":
            registers[unit] += 1
            register_watts[unit] += value
        if kind == "clock":
            clock_masters[netlist.masters[cell]] += 1
            clock_master_watts[netlist.masters[cell]] += value
        reason_count[reasons[cell]] += 1
        reason_watts[reasons[cell]] += value

    lines = []

    # By kind
    rows = [[KIND_TITLES[kind], count[kind], mw(watts[kind]), f"{100 * watts[kind] / total:.1f} %"]
            for kind in KINDS]
    rows.append(["Total", sum(count.values()), mw(total), "100.0 %"])
    lines += table(["Kind", "Cells", "mW", "Share"], rows, "Power by kind")
    lines += [f"The clock network holds {count['clock']} cells, {clock_by_name} of them clock gates or named "
              f"as tree cells and {clock_by_netlist} more found in the netlist driving only clock pins "
              f"or hanging on a clock net.", ""]

    if count["spare"]:
        lines += [f"The spare cells are {count['spare']} cells, {spare_flops} of them flops on the core clock, "
                  f"and take {mw(watts['spare'])} mW, {100 * watts['spare'] / total:.1f} % of the total. "
                  f"The tree buffers that clock them are counted with the clock network.", ""]

    # By unit and kind
    order = units + ["top"]
    shown = [kind for kind in KINDS if kind not in ("physical", "spare")]
    rows = []
    for unit in order:
        values = [by_unit[unit, kind] for kind in shown]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    sums = [sum(by_unit[unit, kind] for unit in order) for kind in shown]
    rows.append(["Total"] + [mw(value) for value in sums] + [mw(sum(sums))])
    lines += table(["Unit"] + [KIND_TITLES[kind] for kind in shown] + ["Total"], rows,
                   "Power by unit and kind (mW)")
    top_watts = reason_watts["shared"] + reason_watts["none"]

    def cells(reason):
        return f"{reason_count[reason]} cells ({mw(reason_watts[reason])} mW)"

    lines += [f"Units by name: {cells('own')}. Units by the registers, macros and clock gates reached "
              f"first: {cells('forward')}. Units by the driving cells: {cells('backward')}.", "",
              f"Left at top: {cells('shared')} whose nearest units are more than one and {cells('none')} "
              f"with no unit on either side, together {mw(top_watts)} mW or {100 * top_watts / total:.1f} % "
              f"of the total. Physical-only cells (fill, antenna) are given to no unit.", ""]

    # Registers by unit
    rows = [[unit, registers[unit], mw(register_watts[unit]),
             f"{1e6 * register_watts[unit] / registers[unit]:.2f}"]
            for unit in order if registers[unit]]
    rows.append(["Total", sum(registers.values()), mw(sum(register_watts.values())),
                 f"{1e6 * sum(register_watts.values()) / max(1, sum(registers.values())):.2f}"])
    lines += table(["Unit", "Registers", "mW", "uW each"], rows, "Registers by unit")

    # Clock gates
    if rates is not None:
        rows = []
        for cell, name in enumerate(netlist.names):
            if graph.kinds[cell] != "gate":
                continue
            pins = {}
            for pin in ("CLK", "GCLK"):
                if f"{name}.{pin}" not in rates:
                    fail(f"clock gate pin {name}.{pin} is not in the activity file")
                pins[pin] = rates[f"{name}.{pin}"]
            if pins["CLK"] <= 0:
                fail(f"clock gate pin {name}.CLK never toggles")
            rows.append([name, f"{pins['CLK'] / 2e6:.2f}", f"{pins['GCLK'] / 2e6:.2f}",
                         f"{100 * pins['GCLK'] / pins['CLK']:.1f} %", f"{1e6 * power[name][1]:.2f}"])
        lines += table(["Clock gate", "CLK (MHz)", "GCLK (MHz)", "Open", "uW"], sorted(rows),
                       "Clock gates")
        lines += ["Clock rates are toggle rates from the activity file halved, and the open share is "
                  "the GCLK toggle rate over the CLK toggle rate.", ""]

    # Clock cells by master
    rows = [[master, clock_masters[master], mw(clock_master_watts[master])]
            for master in sorted(clock_masters, key=lambda master: -clock_master_watts[master])]
    rows.append(["Total", sum(clock_masters.values()), mw(sum(clock_master_watts.values()))])
    lines += table(["Master", "Cells", "mW"], rows, "Clock network by master")

    try:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {arguments.report}: {error.strerror}")
    print(f"power_breakdown: {mw(total)} mW in {len(power)} instances, clock {mw(watts['clock'])} mW, "
          f"top {mw(top_watts)} mW, written to {arguments.report}")


if __name__ == "__main__":
    main()
