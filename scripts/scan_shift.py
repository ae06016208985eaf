#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains of a final netlist, traced and shifted
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

NAME = "scan_shift"
BUFFER_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label:<34} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{NAME}: {self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 and self.passed > 0 else 1


class NetlistError(Exception):
    pass


# ============================================================================
# Structural Verilog
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, msb, lsb) in order
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []          # (left bits, right bits)

    def port_bits(self, direction=None):
        bits = []
        for name, kind, msb, lsb in self.ports:
            if direction and kind != direction:
                continue
            bits.extend(expand(name, msb, lsb))
        return bits


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: '{expected}' expected, '{value}' found "
                               f"at token {self.position}")
        self.position += 1
        return kind, value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.source}: number expected, '{value}' found")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif kind == "other":
                raise NetlistError(f"{self.source}: stray text '{value}'")
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        _, name = self.take()
        module = Module(name)
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in module {name}")

    def declaration(self, module):
        _, kind = self.take()
        if self.peek()[1] == "wire":
            self.take()
        msb, lsb = self.range()
        while True:
            _, name = self.take()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports.append((name, kind, msb, lsb))
            if self.take()[1] == ";":
                return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
        module.assigns.append((left, right))

    def instance(self, module):
        _, cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on {cell} are not expected "
                               "in a final netlist")
        _, name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return [f"'{value}"]
        if kind != "name":
            raise NetlistError(f"{self.source}: net expected, '{value}' found")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return expand(value, msb, lsb) if msb != lsb else [f"{value}[{msb}]"]
        if value in module.ranges:
            return expand(value, *module.ranges[value])
        return [value]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as channel:
            modules.update(Parser(channel.read(), path).modules())
    return modules


# Pin directions of the cell models, from their module headers and bodies
def read_directions(paths):
    directions = {}
    header = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
    port = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[[^\]]*\])?\s*(\w+)")
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for chunk in text.split("endmodule"):
            found = header.search(chunk)
            if not found:
                continue
            pins = directions.setdefault(found.group(1), {})
            for kind, pin in port.findall(chunk):
                pins[pin] = kind
    return directions


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self):
        self.flops = 0
        self.inverted = 0
        self.segments = []         # (instance, tile chain bit, flops)
        self.end = None
        self.fault = None


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.index = {}
        self.cache = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            for name, kind, _, _ in self.modules[cell].ports:
                if pin == name or pin.startswith(name + "["):
                    return kind
            return None
        return self.directions.get(cell, {}).get(pin)

    # Loads of every net, with assigns folded into the nets they drive
    def loads(self, module):
        if module.name in self.index:
            return self.index[module.name]
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(left, right):
                if root(target) != root(source):
                    alias[root(target)] = root(source)
        table = {}
        outputs = {}
        for position, (cell, name, pins) in enumerate(module.instances):
            hierarchical = cell in self.modules
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 and not hierarchical else \
                    self.pin_bits(cell, pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    kind = self.direction(cell, pin_bit if hierarchical else pin)
                    if kind is None:
                        raise NetlistError(f"{module.name}: no direction for {cell}.{pin}")
                    if kind == "input":
                        table.setdefault(root(net), []).append((position, pin_bit))
                    else:
                        outputs[(position, pin_bit)] = root(net)
        ports = {root(bit): bit for bit in module.port_bits("output")}
        self.index[module.name] = (table, outputs, ports, root)
        return self.index[module.name]

    def pin_bits(self, cell, pin, width):
        for name, _, msb, lsb in self.modules[cell].ports:
            if name == pin:
                bits = expand(name, msb, lsb)
                if len(bits) != width:
                    raise NetlistError(f"{cell}.{pin} is {len(bits)} bits wide, "
                                       f"connected with {width}")
                return bits
        raise NetlistError(f"{cell} has no port {pin}")

    # Chain elements that a net reaches through buffers and inverters
    def reach(self, module, net):
        table, outputs, ports, root = self.loads(module)
        found = []
        queue = [(root(net), 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports and ports[net].startswith("scan_out["):
                found.append(("port", ports[net], inverted))
            for position, pin in table.get(net, []):
                cell, name, _ = module.instances[position]
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("tile", (position, pin), inverted))
                elif pin == "SI":
                    found.append(("flop", position, inverted))
                elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell) or name.startswith("scan_out_gate_"):
                    # The output gate passes the chain while scan_en is high
                    flip = 1 if INVERTER_CELL.match(cell) else 0
                    for out_pin in self.cell_outputs(cell):
                        out_net = outputs.get((position, out_pin))
                        if out_net is not None:
                            queue.append((out_net, inverted ^ flip))
        return found

    def cell_outputs(self, cell):
        return [pin for pin, kind in self.directions.get(cell, {}).items() if kind == "output"]

    # Walk one chain of a module from an input port bit to an output port bit
    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        outputs = self.loads(module)[1]
        chain = Chain()
        net = start
        visited = set()
        while True:
            found = self.reach(module, net)
            if len(found) != 1:
                what = "stops" if not found else f"forks to {len(found)} elements"
                chain.fault = f"{what} after {chain.flops} flops, at net {net}"
                break
            kind, target, inverted = found[0]
            chain.inverted ^= inverted
            if kind == "port":
                chain.end = target
                break
            if kind == "flop":
                if target in visited:
                    chain.fault = f"loops back at {module.instances[target][1]}"
                    break
                visited.add(target)
                chain.flops += 1
                cell = module.instances[target][0]
                nets = [(pin, outputs[(target, pin)]) for pin in self.cell_outputs(cell)
                        if (target, pin) in outputs]
                if len(nets) != 1:
                    chain.fault = f"flop {module.instances[target][1]} drives {len(nets)} outputs"
                    break
                pin, net = nets[0]
                chain.inverted ^= 1 if pin.endswith("N") else 0
                continue
            position, pin = target
            cell, name, _ = module.instances[position]
            inner = self.trace(cell, pin)
            if inner.fault:
                chain.fault = f"inside {name}: {inner.fault}"
                break
            chain.segments.append((name, pin, inner.flops))
            chain.flops += inner.flops
            chain.inverted ^= inner.inverted
            net = outputs.get((position, inner.end))
            if net is None:
                chain.fault = f"{name}.{inner.end} is not connected"
                break
        self.cache[key] = chain
        return chain


# ============================================================================
# Shift simulation
# ============================================================================

BENCH = """\
// Generated for one run of the scan shift check
module scan_shift_bench;

  localparam int BITS   = {bits};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{width}-1:0] scan_in = '0;
  wire  [{width}-1:0] scan_out;

  int length [{width}] = '{{{lengths}}};
  bit parity [{width}] = '{{{parities}}};
  int matched [{width}];
  int first_miss [{width}];

  {top} dut (
{connections}
  );

  function automatic bit pattern(int chain, int shift);
    logic [31:0] value;
    value = 32'(shift) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  initial begin
    for (int k = 0; k < {width}; k++) begin
      matched[k] = 0;
      first_miss[k] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int k = 0; k < {width}; k++) begin
        if (length[k] >= 0 && cycle >= length[k] && cycle < length[k] + BITS) begin
          if (scan_out[k] == (pattern(k, cycle - length[k]) ^ parity[k]))
            matched[k]++;
          else if (first_miss[k] < 0)
            first_miss[k] = cycle;
        end
        scan_in[k] = pattern(k, cycle);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (int k = 0; k < {width}; k++)
      $display("CHAIN %0d matched %0d of %0d, first miss at cycle %0d", k, matched[k], BITS,
               first_miss[k]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def write_bench(path, top, chains, bits):
    width = len([bit for bit in top.port_bits("input") if bit.startswith("scan_in[")])
    lengths = []
    parities = []
    for k in range(width):
        chain = chains.get(f"scan_in[{k}]")
        usable = chain is not None and chain.fault is None
        lengths.append(str(chain.flops) if usable else "-1")
        parities.append(str(chain.inverted) if usable else "0")
    ties = {"clk": "clk", "scan_en": "1'b1", "rst_n": "1'b1",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, kind, msb, lsb in top.ports:
        if name in ties:
            value = ties[name]
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name} ({value})")
    longest = max([chain.flops for chain in chains.values() if chain.fault is None] or [0])
    with open(path, "w") as channel:
        channel.write(BENCH.format(bits=bits, cycles=longest + bits + 2, width=width,
                                   lengths=", ".join(lengths), parities=", ".join(parities),
                                   top=top.name, connections=",\n".join(lines)))


def simulate(folder, bench, netlists, models, report):
    simulator = os.environ.get("CHECK_SIM")
    if not simulator:
        report.item(False, "simulation", "CHECK_SIM is not set, no simulator to run")
        return None
    limit = float(os.environ.get("SCAN_TIMEOUT", "1800"))
    try:
        build = subprocess.run([simulator, "compile", folder, "scan_shift_bench",
                                *models, *netlists, bench], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, timeout=limit)
        if build.returncode != 0:
            last = build.stdout.strip().splitlines()[-1:] or ["no output"]
            report.item(False, "simulation build", last[0])
            return None
        run = subprocess.run([os.path.join(folder, "run")], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        report.item(False, "simulation", f"timed out after {limit:.0f} s")
        return None
    with open(os.path.join(folder, "run.log"), "w") as channel:
        channel.write(run.stdout)
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        report.item(False, "simulation run", f"exit {run.returncode}, no end line")
        return None
    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) matched (\d+) of (\d+), first miss at cycle (-?\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    return results


# ============================================================================
# Main
# ============================================================================

def tile_index(name):
    found = re.search(r"\[(\d+)\]", name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--chains", type=int, required=True, help="chains of the level")
    parser.add_argument("--row-chains", type=int, default=0,
                        help="chains of the level that join the tiles in a row")
    parser.add_argument("--tiles", type=int, default=0, help="tile instances on a row chain")
    parser.add_argument("--limit", type=int, default=800, help="most flops of a segment")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked per chain")
    options = parser.parse_args()
    report = Report()

    # Inputs
    missing = [path for path in options.netlist + options.models if not os.path.isfile(path)]
    if missing:
        report.item(False, "inputs", "missing " + " ".join(missing))
        return report.close()
    try:
        modules = read_netlists(options.netlist)
        directions = read_directions(options.models)
    except (NetlistError, OSError) as error:
        report.item(False, "netlist", str(error))
        return report.close()
    if options.top not in modules:
        report.item(False, "netlist", f"no module {options.top} in {' '.join(options.netlist)}")
        return report.close()
    top = modules[options.top]
    report.item(True, "netlist", f"{options.top}, {len(top.instances)} instances, "
                f"{len(modules)} modules read")

    # Structure of each chain
    tracer = Tracer(modules, directions)
    starts = sorted((bit for bit in top.port_bits("input") if bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    report.item(len(starts) == options.chains, "chain count",
                f"{len(starts)} scan inputs, {options.chains} chains specified")
    chains = {}
    for start in starts:
        k = int(re.search(r"\[(\d+)\]", start).group(1))
        row = k >= options.chains - options.row_chains
        try:
            chain = tracer.trace(options.top, start)
        except NetlistError as error:
            chain = Chain()
            chain.fault = str(error)
        chains[start] = chain
        label = f"chain {k} structure"
        if chain.fault:
            report.item(False, label, chain.fault)
            continue
        expected_end = f"scan_out[{k}]"
        faults = []
        if chain.end != expected_end:
            faults.append(f"ends on {chain.end}")
        if row:
            order = [tile_index(name) for name, _, _ in chain.segments]
            bits = {pin for _, pin, _ in chain.segments}
            own = chain.flops - sum(flops for _, _, flops in chain.segments)
            if order != list(range(options.tiles)):
                faults.append(f"tiles in order {order}")
            if bits != {f"scan_in[{k - options.chains + options.row_chains}]"}:
                faults.append(f"enters tiles on {sorted(bits)}")
            if own:
                faults.append(f"{own} block flops on a tile row chain")
            longest = max([flops for _, _, flops in chain.segments] or [0])
            shape = f"{chain.flops} flops in {len(chain.segments)} tile segments, " \
                    f"longest {longest}"
        else:
            longest = chain.flops
            if chain.segments:
                faults.append(f"passes {len(chain.segments)} tiles")
            shape = f"{chain.flops} flops"
        if longest > options.limit:
            faults.append(f"segment of {longest} flops over {options.limit}")
        if chain.flops == 0:
            faults.append("holds no flop")
        parity = "inverting" if chain.inverted else "not inverting"
        report.item(not faults, label, f"{start} to {chain.end}, {shape}, {parity}"
                    + ("; " + "; ".join(faults) if faults else ""))
        if faults:
            chain.fault = "; ".join(faults)

    # Shift a pattern through every chain at once
    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(options.work, "scan_shift_bench.sv")
    write_bench(bench, top, chains, options.bits)
    results = simulate(options.work, bench, options.netlist, options.models, report)
    for start in starts:
        k = int(re.search(r"\[(\d+)\]", start).group(1))
        chain = chains[start]
        label = f"chain {k} shift"
        if chain.fault:
            report.item(False, label, "not shifted, its structure failed")
        elif results is None or k not in results:
            report.item(False, label, "no result from the simulation")
        else:
            matched, bits, miss = results[k]
            sense = "inverted" if chain.inverted else "as sent"
            detail = f"{matched} of {bits} bits {sense} after {chain.flops} shifts"
            if miss >= 0:
                detail += f", first miss at cycle {miss}"
            report.item(matched == bits == options.bits, label, detail)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
