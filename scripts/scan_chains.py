#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py
# Scan chain expectations from routed netlists and stitching reports
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ---- Netlist reading --------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"{source}: cannot read the end of the file")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text, source))
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: file ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        bits = None
        while self.peek() in DECLARATIONS:
            self.take()
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters of {cell} are not read")
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = instance

    # An expression is kept as a list of terms, most significant first: a
    # name, a name with one bit or a range, or a constant
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            terms = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                terms.extend(self.expression())
            self.take("}")
            return terms
        word = self.take()
        if "'" in word or word.isdigit():
            return [("constant", word)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [("range", word, high, low)]
            self.take("]")
            return [("bit", word, high)]
        return [("name", word)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")
        modules.update(Parser(Path(path).read_text(), path).modules())
    return modules


# Only the outputs of library cells are needed, so their files are searched
# rather than parsed
def read_library_outputs(paths):
    outputs = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"model {path} is missing")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", match.group(2)):
                for name in declaration.group(1).split(","):
                    word = name.split()[0] if name.split() else ""
                    if word in ("input", "output", "inout") or not word:
                        break
                    names.add(word)
            outputs[match.group(1)] = names
    return outputs


def bits_of(module, term):
    if term[0] == "constant":
        return [None]
    if term[0] == "bit":
        return [f"{term[1]}[{term[2]}]"]
    if term[0] == "range":
        step = -1 if term[2] >= term[3] else 1
        return [f"{term[1]}[{index}]" for index in range(term[2], term[3] + step, step)]
    name = term[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def pin_bits(module, pin_module, pin, expression):
    connected = [bit for term in expression for bit in bits_of(module, term)]
    if pin_module is not None and pin in pin_module.ranges:
        high, low = pin_module.ranges[pin]
        step = -1 if high >= low else 1
        indexes = list(range(high, low + step, step))
        if len(indexes) != len(connected):
            raise NetlistError(f"{module.name}: pin {pin} has {len(indexes)} bits, {len(connected)} connected")
        return {f"{pin}[{index}]": net for index, net in zip(indexes, connected)}
    if len(connected) != 1:
        return {f"{pin}[{index}]": net for index, net in enumerate(reversed(connected))}
    return {pin: connected[0]}


# ---- Connectivity -----------------------------------------------------------

class Design:
    def __init__(self, modules, library_outputs):
        self.modules = modules
        self.library = library_outputs
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell not in self.library:
            raise NetlistError(f"cell {cell} has no model")
        return pin in self.library[cell]

    def index(self, module):
        drivers = {}
        connections = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in bits_of(module, ("name", port)):
                    drivers[bit] = ("port", bit)
        for instance in module.instances.values():
            definition = self.modules.get(instance.cell)
            pins = {}
            for pin, expression in instance.pins.items():
                bits = pin_bits(module, definition, pin, expression)
                pins.update(bits)
                if self.is_output(instance.cell, pin):
                    for pin_bit, net in bits.items():
                        if net is not None:
                            drivers[net] = ("cell", instance.name, pin_bit)
            connections[instance.name] = pins
        for left, right in module.assigns:
            sources = [bit for term in right for bit in bits_of(module, term)]
            for net, source in zip([bit for term in left for bit in bits_of(module, term)], sources):
                drivers[net] = ("assign", source)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections


# ---- Chain tracing ----------------------------------------------------------

BUFFER     = re.compile(r"^(BUFx\w+|HB\w+)_ASAP7")
INVERTER   = re.compile(r"^(INVx\w+|CKINV\w+)_ASAP7")
SCAN_FLOP  = re.compile(r"^SDFH\w+_ASAP7")
PLAIN_FLOP = re.compile(r"^DFFHQN\w+_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7")


class Trace:
    def __init__(self):
        self.stages = []
        self.inverters = 0
        self.clocks = set()
        self.fault = None
        self.parts = []


def clock_port(design, module_name, net):
    drivers = design.drivers[module_name]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = design.modules[module_name].instances[driver[1]]
        pins = design.connections[module_name][driver[1]]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = pins.get("A")
        elif CLOCK_GATE.match(instance.cell):
            net = pins.get("CLK")
        else:
            return None
    return None


# Walks back from a scan output net to the port that feeds the chain,
# through buffers, inverters, scan and plain flops and partition instances
def trace_back(design, module_name, net, trace, prefix=""):
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    for _ in range(1_000_000):
        driver = drivers.get(net)
        if driver is None:
            trace.fault = f"net {prefix}{net} has no driver"
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            if driver[1] is None:
                trace.fault = f"a constant drives {prefix}{net}"
                return None
            net = driver[1]
            continue
        _, name, pin = driver
        instance = module.instances[name]
        pins = design.connections[module_name][name]
        if instance.cell in design.modules:
            inner = trace_back(design, instance.cell, pin, trace, f"{prefix}{name}/")
            if inner is None:
                return None
            trace.parts.append((f"{prefix}{name}", pin, inner))
            net = pins.get(inner)
        elif SCAN_FLOP.match(instance.cell) or PLAIN_FLOP.match(instance.cell):
            trace.stages.append(prefix + name)
            trace.inverters += 1
            trace.clocks.add(clock_port(design, module_name, pins.get("CLK")))
            net = pins.get("SI" if SCAN_FLOP.match(instance.cell) else "D")
        elif BUFFER.match(instance.cell):
            net = pins.get("A")
        elif INVERTER.match(instance.cell):
            trace.inverters += 1
            net = pins.get("A")
        else:
            trace.fault = f"chain passes {prefix}{name} ({instance.cell}) pin {pin}"
            return None
        if net is None:
            trace.fault = f"{prefix}{name} has an open input"
            return None
    trace.fault = "chain loops"
    return None


# ---- Stitching reports ------------------------------------------------------

REPORT_HEADER = re.compile(r"^chain\s+clock\s+flops\s+first \.\.\. last\s*$")
REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)\s*$")


def read_report(path):
    if not Path(path).is_file():
        raise NetlistError(f"stitching report {path} is missing")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or not REPORT_HEADER.match(lines[0]):
        raise NetlistError(f"{path}: no chain table header")
    chains = {}
    for line in lines[1:]:
        match = REPORT_LINE.match(line)
        if not match:
            raise NetlistError(f"{path}: cannot read '{line}'")
        index, clock, flops, first, last = match.groups()
        chains[int(index)] = {"clock": clock, "flops": int(flops),
                              "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


# The partition instance that owns each top scan port, from the top RTL
def rtl_scan_owners(path, partitions):
    text = Path(path).read_text()
    owners = {}
    for match in re.finditer(r"\b(\w+)\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
        cell, name, body = match.groups()
        if cell not in partitions:
            continue
        port = re.search(r"\.scan_in\s*\(\s*scan_in\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*\)", body)
        if not port:
            raise NetlistError(f"{path}: scan_in of {name} is not a range of scan_in")
        high, low = int(port.group(1)), int(port.group(2))
        for bit in range(low, high + 1):
            owners[bit] = (name, cell, bit - low)
    return owners


# ---- Expectations -----------------------------------------------------------

def expectations(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"module {args.top} is not in the netlists")
    library = read_library_outputs(args.library)
    design = Design(modules, library)
    top = modules[args.top]

    reports = {}
    for entry in args.report:
        module, _, path = entry.partition("=")
        reports[module] = read_report(path)
    if args.top not in reports:
        raise NetlistError(f"no stitching report for {args.top}")

    owners = rtl_scan_owners(args.rtl, reports) if args.rtl else {}
    if "scan_out" not in top.ranges or "scan_in" not in top.ranges:
        raise NetlistError(f"{args.top} has no scan_in and scan_out buses")
    width = top.ranges["scan_out"][0] + 1
    chains = []
    for index in range(width):
        if index in owners:
            instance, cell, local = owners[index]
            intended = reports[cell].get(local)
        else:
            instance, cell, local = None, args.top, index
            intended = reports[args.top].get(index)
        if intended is None:
            raise NetlistError(f"no report line for chain {local} of {cell}")

        port_registers = sum(f"scan_{side}_register_{index}" in top.instances for side in ("in", "out"))
        length = intended["flops"] + port_registers

        trace = Trace()
        start = trace_back(design, args.top, f"scan_out[{index}]", trace)
        trace.stages.reverse()
        faults = []
        if trace.fault:
            faults.append(trace.fault)
        elif start != f"scan_in[{index}]":
            faults.append(f"starts at {start}")
        if not trace.fault and len(trace.stages) != length:
            faults.append(f"netlist has {len(trace.stages)} stages, report and port registers {length}")
        owned = [stage for stage in trace.stages
                 if (stage.startswith(instance + "/") if instance else "/" not in stage)
                 and not re.search(r"scan_(in|out)_register_\d+$", stage)]
        if not trace.fault and owned:
            first = owned[0].split("/")[-1]
            last = owned[-1].split("/")[-1]
            if first != intended["first"] or last != intended["last"]:
                faults.append(f"runs {first} ... {last}, report {intended['first']} ... {intended['last']}")
        if instance and not trace.fault and not any(part[0] == instance for part in trace.parts):
            faults.append(f"does not pass {instance}")
        clocks = sorted(clock or "none" for clock in trace.clocks)
        if clocks and clocks != [intended["clock"]]:
            faults.append(f"clocked by {' '.join(clocks)}, report {intended['clock']}")

        chains.append({"index": index, "clock": intended["clock"], "length": length,
                       "inverts": (trace.inverters if not trace.fault else length) % 2,
                       "owner": f"{instance or args.top} chain {local}", "faults": faults})
    return top, chains


# ---- Testbench include ------------------------------------------------------

def write_includes(folder, top, chains, args):
    banner = f"// Generated by scripts/scan_chains.py from {' '.join(args.netlist)}"
    count = len(chains)
    width = max(len(chain["owner"]) for chain in chains)
    owners = [f'"{chain["owner"].ljust(width)}"' for chain in chains]
    lines = [
        banner,
        "",
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(chain['inverts']) for chain in chains)}}};",
        f"localparam bit CHAIN_RING [CHAINS] = '{{{', '.join('1' if chain['clock'] == args.ring_clock else '0' for chain in chains)}}};",
        f"localparam int CHAIN_FAULTS [CHAINS] = '{{{', '.join(str(len(chain['faults'])) for chain in chains)}}};",
        f"localparam string CHAIN_OWNER [CHAINS] = '{{{', '.join(owners)}}};",
    ]
    Path(folder, "scan_chains.svh").write_text("\n".join(lines) + "\n")

    lines = [banner, "", f"{top.name} dut ("]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port == args.core_clock:
            value = "clk"
        elif port == args.ring_clock:
            value = "ring_clk"
        elif direction == "output":
            value = ""
        elif port in args.high:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(folder, "scan_dut.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE")
    parser.add_argument("--rtl", help="top RTL, for the partition behind each scan port")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--high", nargs="*", default=[])
    parser.add_argument("--include-dir", required=True)
    args = parser.parse_args()

    try:
        top, chains = expectations(args)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {args.name} {error}")
        return 1

    faults = 0
    for chain in chains:
        for fault in chain["faults"]:
            print(f"netlist chain {chain['index']}: {fault}")
            faults += 1
    if faults == 0:
        print(f"netlist: all {len(chains)} chains match the stitching reports")
    write_includes(args.include_dir, top, chains, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
