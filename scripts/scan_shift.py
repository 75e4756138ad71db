#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_NAMES = [
    "asap7sc7p5t_AO_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_TT_nldm_220123.lib",
]
FLAVORS = ("R", "L", "SL")
MACRO_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]

CHAIN_LIMIT = 1000
SHIFT_CYCLES = 2 * CHAIN_LIMIT + 256
MATCH_WINDOW = 256
BUILD_SECONDS = 3600
RUN_SECONDS = 600


class CheckError(Exception):
    pass


# ============================================================================
# Structural netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError("%s: expected %s, found %s" % (path, expected, token))
        position += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "d": 10, "h": 16}[token.split("'")[1][0].lower()]
            value = int(digits, base)
            return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
        name = bare(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(bare(take()))
        if tokens[position] == "(":
            take("(")
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    module.order.append(bare(token))
            take(")")
        take(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = bare(take())
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.extend(zip(left, right))
            else:
                master = bare(keyword)
                name = bare(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = bare(take())
                    take("(")
                    pins[pin] = expression(module) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (master, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


# ============================================================================
# Cell models from Liberty
# ============================================================================

def liberty_expression(text):
    text = text.strip().strip('"')
    if "'" in text or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", text):
        raise CheckError("unsupported Liberty function %r" % text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def evaluate(expression, values):
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def read_liberty(wanted):
    cells = {}
    flavors = set()
    for name in wanted:
        match = re.match(r".*_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in FLAVORS:
            flavors.add(match.group(1))
    files = []
    for flavor in sorted(flavors):
        for pattern in LIBERTY_NAMES:
            path = os.path.join(LIBERTY_DIR, pattern.format(vt=flavor))
            if not os.path.exists(path):
                raise CheckError("Liberty file %s is missing" % path)
            files.append(path)

    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "ff": None, "latch": None, "gate": None, "statetable": False}
                        cells[name] = cell
                    pin = None
                    group = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    group = None
                    continue
                match = re.match(r"\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    group = {"states": (match.group(2), match.group(3))}
                    cell[match.group(1)] = group
                    pin = None
                    continue
                match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$", line)
                if not match:
                    if re.match(r"\s*statetable\s*\(", line):
                        cell["statetable"] = True
                    continue
                key, value = match.group(1), match.group(2).strip('"')
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif pin is not None and key in ("direction", "function") and pin[key] is None:
                    pin[key] = value
                elif group is not None and key in ("clocked_on", "next_state", "clear", "preset",
                                                   "enable", "data_in"):
                    group[key] = value
    return cells


def cell_model(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)

    if cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise CheckError("%s: clock gate %s not modelled" % (name, cell["gate"]))
        lines += ["  reg open;",
                  "  always_latch if (!CLK) open = ENA | SE;",
                  "  assign %s = CLK & open;" % outputs[0]]
    elif cell["ff"] is not None or cell["latch"] is not None:
        group = cell["ff"] or cell["latch"]
        if "clear" in group or "preset" in group:
            raise CheckError("%s: flop with clear or preset not modelled" % name)
        state, inverse = group["states"]
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state)]
        if cell["ff"] is not None:
            clock = liberty_expression(group["clocked_on"])
            edge = "negedge" if clock.startswith("~") else "posedge"
            lines.append("  always @(%s %s) %s <= %s;"
                         % (edge, clock.lstrip("~"), state, liberty_expression(group["next_state"])))
        else:
            lines.append("  always_latch if (%s) %s = %s;"
                         % (liberty_expression(group["enable"]), state,
                            liberty_expression(group["data_in"])))
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, liberty_expression(cell["pins"][pin]["function"])))
    elif cell["statetable"]:
        raise CheckError("%s: state table not modelled" % name)
    else:
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if function is None:
                raise CheckError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, liberty_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def scan_inversion(name, cell):
    """Whether the cell's output inverts SI with SE high, for a scan flop."""
    group = cell["ff"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(outputs) != 1:
        raise CheckError("%s: scan flop with %d outputs" % (name, len(outputs)))
    state, inverse = group["states"]
    next_state = liberty_expression(group["next_state"])
    function = liberty_expression(cell["pins"][outputs[0]]["function"])
    seen = []
    for scan_input in (0, 1):
        values = {pin: 0 for pin in cell["pins"]}
        values.update(SE=1, SI=scan_input)
        value = evaluate(next_state, values)
        seen.append(evaluate(function, {state: value, inverse: 1 - value}))
    if seen == [1, 0]:
        return True
    if seen == [0, 1]:
        return False
    raise CheckError("%s: output does not follow SI in shift" % name)


# ============================================================================
# Cell roles
# ============================================================================

class Library:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.inversion = {}
        for name, cell in cells.items():
            if cell["ff"] is not None and {"SI", "SE"} <= set(cell["pins"]):
                self.inversion[name] = scan_inversion(name, cell)

    def is_scan_flop(self, master):
        return master in self.inversion

    def is_plain_flop(self, master):
        return master in self.cells and self.cells[master]["ff"] is not None and master not in self.inversion

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(re.sub(r"\[\d+\]$", "", pin))
        if master in self.cells and pin in self.cells[master]["pins"]:
            return self.cells[master]["pins"][pin]["direction"]
        return None

    def single_input(self, master):
        """Input pin and inversion of a buffer or inverter, else None."""
        cell = self.cells.get(master)
        if cell is None or cell["ff"] or cell["latch"] or cell["gate"] or cell["statetable"]:
            return None
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = liberty_expression(cell["pins"][outputs[0]]["function"])
        seen = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if seen == [0, 1]:
            return inputs[0], outputs[0], False
        if seen == [1, 0]:
            return inputs[0], outputs[0], True
        return None


# ============================================================================
# Connectivity
# ============================================================================

class Connectivity:
    """Loads and drivers of every net bit in one module."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = {}
        self.drivers = {}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right

        def root(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        self.root = root
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers.setdefault(root(bit), []).append(("port", bit, None))
                elif direction == "output":
                    self.loads.setdefault(root(bit), []).append(("port", bit, None))
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                pin_bits = self.pin_bits(library, master, pin, len(nets))
                if nets and len(nets) != len(pin_bits):
                    raise CheckError("%s/%s: %d nets on %d pin bits" % (name, pin, len(nets), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, nets):
                    direction = library.direction(master, pin_bit)
                    if direction == "input":
                        self.loads.setdefault(root(net), []).append(("cell", name, pin_bit))
                    elif direction == "output":
                        self.drivers.setdefault(root(net), []).append(("cell", name, pin_bit))

    def pin_bits(self, library, master, pin, width):
        if master in library.modules and pin in library.modules[master].ranges:
            return library.modules[master].bits(pin)
        if width != 1:
            raise CheckError("%s/%s: %d bits on a scalar pin" % (master, pin, width))
        return [pin]

    def net_of(self, instance, pin):
        master, pins = self.module.instances[instance]
        for name, nets in pins.items():
            if name == pin:
                return self.root(nets[0])
            if re.sub(r"\[\d+\]$", "", pin) == name:
                index = int(re.search(r"\[(\d+)\]$", pin).group(1))
                return self.root(nets[self.pin_index(master, name, index)])
        return None

    def pin_index(self, master, name, index):
        bits = self.library.modules[master].bits(name)
        return bits.index("%s[%d]" % (name, index))


# ============================================================================
# Chain tracing
# ============================================================================

SCAN_PIN = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def chain_endpoints(net, connect, library, inverted=False, depth=0):
    """Chain loads of a net, through buffers and inverters."""
    found = []
    for kind, name, pin in connect.loads.get(net, []):
        if kind == "port":
            if SCAN_PIN.match(name) and name.startswith("scan_out"):
                found.append(("port", name, None, inverted))
            continue
        master = connect.module.instances[name][0]
        if library.is_scan_flop(master) and pin == "SI":
            found.append(("flop", name, pin, inverted))
        elif master in library.modules and pin.startswith("scan_in["):
            found.append(("block", name, pin, inverted))
        else:
            role = library.single_input(master)
            if role and depth < 64:
                output = connect.net_of(name, role[1])
                if output is not None:
                    found += chain_endpoints(output, connect, library, inverted ^ role[2], depth + 1)
    return found


def trace_chain(module_name, start_net, library, connections, prefix):
    """Follow one chain to a scan output port of the same module.

    Returns (flops, inversions, end port, blocks passed, problem)."""
    connect = connections[module_name]
    module = library.modules[module_name]
    net = start_net
    flops = []
    blocks = []
    inverted = False
    while True:
        endpoints = chain_endpoints(net, connect, library)
        if len(endpoints) != 1:
            where = ("%s%s" % (prefix, flops[-1])) if flops else "its input"
            return flops, inverted, None, blocks, "%d chain loads after %s" % (len(endpoints), where)
        kind, name, pin, flip = endpoints[0]
        inverted ^= flip
        if kind == "port":
            return flops, inverted, name, blocks, None
        if kind == "flop":
            if prefix + name in flops:
                return flops, inverted, None, blocks, "loop at %s%s" % (prefix, name)
            flops.append(prefix + name)
            master = module.instances[name][0]
            inverted ^= library.inversion[master]
            output = [p for p, d in library.cells[master]["pins"].items() if d["direction"] == "output"][0]
            net = connect.net_of(name, output)
        else:
            master = module.instances[name][0]
            inner = trace_chain(master, connections[master].root(pin), library, connections,
                                prefix + name + "/")
            inner_flops, inner_inverted, inner_end, _, problem = inner
            flops += inner_flops
            inverted ^= inner_inverted
            blocks.append((name, pin, inner_end))
            if problem:
                return flops, inverted, None, blocks, problem
            net = connect.net_of(name, inner_end)
        if net is None:
            return flops, inverted, None, blocks, "open output after %s" % name


def clock_source(module_name, net, library, connections, path, depth=0):
    """Port that a clock net comes from, through buffers and clock gates."""
    connect = connections[module_name]
    drivers = connect.drivers.get(net, [])
    if len(drivers) != 1 or depth > 64:
        return "unknown"
    kind, name, pin = drivers[0]
    if kind == "port":
        if not path:
            return name
        parent_name, instance = path[-1]
        parent = connections[parent_name]
        return clock_source(parent_name, parent.net_of(instance, name), library, connections,
                            path[:-1], depth + 1)
    master = connect.module.instances[name][0]
    cell = library.cells.get(master)
    if cell is not None and cell["gate"] is not None:
        return clock_source(module_name, connect.net_of(name, "CLK"), library, connections, path, depth + 1)
    role = library.single_input(master)
    if role:
        return clock_source(module_name, connect.net_of(name, role[0]), library, connections, path,
                            depth + 1)
    return "unknown"


def flop_clock(flop, top, library, connections):
    parts = flop.split("/")
    path = []
    module_name = top
    for instance in parts[:-1]:
        path.append((module_name, instance))
        module_name = library.modules[module_name].instances[instance][0]
    connect = connections[module_name]
    return clock_source(module_name, connect.net_of(parts[-1], "CLK"), library, connections, path)


def all_flops(module_name, library, prefix=""):
    scan, plain = [], []
    for name, (master, _) in library.modules[module_name].instances.items():
        if library.is_scan_flop(master):
            scan.append(prefix + name)
        elif library.is_plain_flop(master):
            plain.append(prefix + name)
        elif master in library.modules:
            inner_scan, inner_plain = all_flops(master, library, prefix + name + "/")
            scan += inner_scan
            plain += inner_plain
    return scan, plain


# ============================================================================
# Testbench
# ============================================================================

def write_testbench(path, module, width):
    connections = []
    for port in module.order:
        direction = module.ports[port]
        if port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction != "input":
            connections.append(".%s()" % port)
        elif port.startswith("clk"):
            connections.append(".%s(clock)" % port)
        elif port in ("scan_en", "test_mode") or "rst" in port:
            connections.append(".%s(1'b1)" % port)
        else:
            connections.append(".%s('0)" % port)
    text = """`timescale 1ns/1ps
module scan_shift_tb;

  logic             clock = 1'b0;
  logic [{msb}:0]   scan_in;
  wire  [{msb}:0]   scan_out;
  logic [{msb}:0]   pattern  [{cycles}];
  logic [{msb}:0]   response [{cycles}];

  {module} dut (
    {connections}
  );

  // Resets are held released. Every flop takes SI with scan_en high, so the
  // reset value never reaches a chain.
  initial begin
    $readmemb("pattern.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4 response[cycle] = scan_out;
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $writememb("response.txt", response);
    $finish;
  end

endmodule
""".format(msb=width - 1, cycles=SHIFT_CYCLES, module=module.name,
           connections=",\n    ".join(connections))
    with open(path, "w") as handle:
        handle.write(text)


def simulate(out, sources, width, seed, jobs):
    random_source = random.Random(seed)
    rows = ["".join(str(random_source.getrandbits(1)) for _ in range(width)) for _ in range(SHIFT_CYCLES)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)

    build = ["verilator", "--binary", "-j", str(jobs), "--top-module", "scan_shift_tb",
             "--Mdir", "obj_dir", "-o", "scan_shift_sim", "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "--output-split", "20000",
             "-CFLAGS", "-O1", "scan_shift_tb.sv"] + sources
    shift = ["obj_dir/scan_shift_sim", "+verilator+rand+reset+2", "+verilator+seed+%d" % (seed + 1)]
    for step, command, limit in (("verilator", build, BUILD_SECONDS), ("simulation", shift, RUN_SECONDS)):
        log_path = os.path.join(out, step + ".log")
        with open(log_path, "w") as log:
            try:
                status = subprocess.call(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                         timeout=limit)
            except subprocess.TimeoutExpired:
                raise CheckError("%s ran past %d s, see %s" % (step, limit, log_path))
        if status != 0:
            raise CheckError("%s failed, see %s" % (step, log_path))

    if not os.path.exists(response):
        raise CheckError("simulation wrote no response")
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith(("//", "@"))]
    if len(lines) != SHIFT_CYCLES or any(not re.fullmatch("[01]{%d}" % width, line) for line in lines):
        raise CheckError("response has %d lines, not %d of %d bits" % (len(lines), SHIFT_CYCLES, width))
    return rows, lines


def bit_stream(rows, bit, width):
    value = 0
    for cycle, row in enumerate(rows):
        if row[width - 1 - bit] == "1":
            value |= 1 << cycle
    return value


def measure(pattern, response):
    """Every shift (length, inverted) for which the response repeats the pattern."""
    found = []
    for length in range(SHIFT_CYCLES - MATCH_WINDOW + 1):
        span = SHIFT_CYCLES - length
        mask = (1 << span) - 1
        seen = (response >> length) & mask
        if seen == pattern & mask:
            found.append((length, False))
        if seen == ~pattern & mask:
            found.append((length, True))
    return found


# ============================================================================
# Main
# ============================================================================

def macro_module(path):
    with open(path) as handle:
        text = handle.read()
    macro = Module(re.search(r"module\s+(\w+)", text).group(1))
    for direction, span, names in re.findall(
            r"\b(input|output)\s+(?:reg\s+)?(\[\d+:\d+\])?\s*([\w\s,]+);", text):
        for port in [name.strip() for name in names.split(",") if name.strip()]:
            macro.ports[port] = direction
            if span:
                macro.ranges[port] = tuple(int(bound) for bound in span.strip("[]").split(":"))
    return macro


def write_netlist(database, path, out):
    script = os.path.join(out, os.path.basename(path) + ".tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(database), os.path.abspath(path)))
    with open(path + ".log", "w") as log:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(path):
        raise CheckError("OpenROAD could not write %s from %s" % (path, database))


def run(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    results = []

    def result(passed, check, detail):
        results.append(passed)
        print("%s %s %s" % ("PASS" if passed else "FAIL", check, detail), flush=True)

    # Netlists
    netlists = []
    for source, name in ((args.design, args.block), (args.lane, "mrx_lane")):
        if source is None:
            continue
        if not os.path.exists(source):
            raise CheckError("%s is missing" % source)
        if source.endswith(".odb"):
            path = os.path.join(out, name + ".v")
            write_netlist(source, path, out)
            netlists.append(path)
        else:
            netlists.append(os.path.abspath(source))
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if args.block not in modules:
        raise CheckError("no module %s in %s" % (args.block, " ".join(netlists)))

    # Masters
    masters = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            masters.add(master)
    masters -= set(modules)
    macro_sources = {}
    for path in MACRO_MODELS:
        macro = macro_module(path)
        if macro.name in masters:
            modules[macro.name] = macro
            macro_sources[macro.name] = os.path.abspath(path)
    cells = read_liberty(masters - set(macro_sources))
    library = Library(modules, cells)

    # Taps, fill and decaps have no function and no pins in the netlist.
    for master in sorted(masters - set(cells) - set(macro_sources)):
        for module in modules.values():
            for used, pins in module.instances.values():
                if used == master and pins:
                    raise CheckError("no model for %s" % master)
        cells[master] = {"pins": {}, "ff": None, "latch": None, "gate": None, "statetable": False}

    # Hierarchical flop names below join instance names with a slash.
    for module in modules.values():
        for name in module.instances:
            if "/" in name:
                raise CheckError("instance %s in %s holds a slash" % (name, module.name))

    # Chains traced in the netlist
    connections = {name: Connectivity(module, library) for name, module in modules.items()
                   if module.instances}
    top = modules[args.block]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise CheckError("%s has no scan_in or scan_out bus" % args.block)
    width = len(top.bits("scan_in"))
    lanes = sorted(name for name, (master, _) in top.instances.items() if master == "mrx_lane")
    traced = {}
    for bit in range(width):
        net = connections[args.block].root("scan_in[%d]" % bit)
        traced[bit] = trace_chain(args.block, net, library, connections, "")

    scan_flops, plain_flops = all_flops(args.block, library)
    result(not plain_flops, "plain_flops", "%d flops without scan" % len(plain_flops))

    # Shift
    sources = [os.path.join(out, "cells.v")] + netlists + list(macro_sources.values())
    with open(sources[0], "w") as handle:
        handle.write("// Cell models generated by scan_shift.py from the kit's Liberty\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
    write_testbench(os.path.join(out, "scan_shift_tb.sv"), top, width)
    rows, lines = simulate(out, sources, width, args.seed, args.jobs)

    # Chains by bit
    on_chains = {}
    for bit in range(width):
        flops, inverted, end, blocks, problem = traced[bit]
        for flop in flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
        found = measure(bit_stream(rows, bit, width), bit_stream(lines, bit, width))
        faults = []
        if problem:
            faults.append(problem)
        elif end != "scan_out[%d]" % bit:
            faults.append("ends at %s" % end)
        domains = sorted({flop_clock(flop, args.block, library, connections) for flop in flops})
        levels = sorted({flop.rsplit("/", 1)[0] if "/" in flop else "" for flop in flops})
        if flops and (len(domains) != 1 or "unknown" in domains):
            faults.append("clocks %s" % " ".join(domains))
        if len(levels) > 1:
            faults.append("levels %s" % " ".join(level or args.block for level in levels))
        # Lane chain c of lane j crosses the top from scan bit 4j + c.
        if lanes:
            wanted = []
            if bit < 4 * len(lanes):
                wanted = [("u_lane%d" % (bit // 4), "scan_in[%d]" % (bit % 4), "scan_out[%d]" % (bit % 4))]
            if blocks != wanted:
                faults.append("crosses %s, wanted %s" % (
                    " ".join("%s/%s to %s" % block for block in blocks) or "no lane",
                    " ".join("%s/%s to %s" % block for block in wanted) or "no lane"))
        if not 1 <= len(flops) <= CHAIN_LIMIT:
            faults.append("%d flops against 1 to %d" % (len(flops), CHAIN_LIMIT))
        if len(found) != 1:
            measured = "none" if not found else "ambiguous"
            faults.append("no single shift matches the pattern" if not found else "several shifts match")
        else:
            length, seen_inverted = found[0]
            measured = str(length)
            if length != len(flops):
                faults.append("measured %d against %d traced" % (length, len(flops)))
            if seen_inverted != inverted:
                faults.append("%s output where the netlist gives %s"
                              % ("inverted" if seen_inverted else "true",
                                 "inverted" if inverted else "true"))
        domain = "/".join(domains) if domains else "none"
        level = levels[0] if len(levels) == 1 and levels[0] else args.block
        detail = "%-9s %-9s traced %4d measured %4s %s" % (
            level, domain, len(flops), measured, "inverted" if inverted else "true")
        if faults:
            detail += ": " + ", ".join(faults)
        result(not faults, "chain %d" % bit, detail)

    missing = [flop for flop in scan_flops if flop not in on_chains]
    repeated = [flop for flop, count in on_chains.items() if count > 1]
    detail = "%d of %d scan flops on exactly one chain" % (
        len(scan_flops) - len(missing) - len(repeated), len(scan_flops))
    if missing:
        detail += ", %d on none (first %s)" % (len(missing), missing[0])
    if repeated:
        detail += ", %d on several" % len(repeated)
    result(not missing and not repeated, "scan_flops", detail)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("--block", required=True, choices=["mrx_lane", "mrx_top"])
    parser.add_argument("--design", required=True, help="database (.odb) or netlist (.v) of the level")
    parser.add_argument("--lane", help="the lane's database or netlist, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.block == "mrx_top" and args.lane is None:
        parser.error("the top needs --lane")
    try:
        passed = run(args)
    except CheckError as error:
        print("FAIL scan_shift %s" % error)
        return 1
    print("scan_shift: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
