import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
SCAN_FLOP_MASTER = re.compile(r"\bSDF([HL])x\w+_ASAP7_75t_R\b")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed netlist text: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def statement_end(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # An expression is a net, a bit or part of a bus, a constant or a concatenation.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            width, _, digits = token.partition("'")
            value = digits.lstrip("sS")[1:].replace("_", "")
            return [f"1'b{value[-1] if value else '0'}"] * max(int(width or 1), 1)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if token != "wire":
                        for bit in module.bits(name):
                            module.directions[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    nets = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    pins[pin] = nets
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(Path(path).read_text()))
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
            elif token != "`timescale":
                raise CheckError(f"{path}: unexpected {token!r} outside a module")
            else:
                parser.statement_end()
    return modules


# CHAIN TRACING
class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.connections = {}
        self.port_paths = {}

    def nets(self, module):
        if module.name in self.connections:
            return self.connections[module.name]
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                alias[root(left_bit)] = root(right_bit)
        loads = defaultdict(list)
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                if master in self.modules:
                    pin_bits = self.modules[master].bits(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}#{index}" for index in range(len(nets))]
                for pin_bit, net in zip(pin_bits, nets):
                    loads[root(net)].append((master, name, pin_bit, pins))
        outputs = {root(bit): bit for bit, direction in module.directions.items() if direction == "output"}
        self.connections[module.name] = (root, loads, outputs)
        return self.connections[module.name]

    def is_scan_out(self, bit):
        return bit.startswith(self.scan_out + "[") or bit == self.scan_out

    # Every scan input, scan output, submodule scan port or scan flop reached from
    # a net through buffers and inverters, with the inversions on the way.
    def endpoints(self, module, start):
        root, loads, outputs = self.nets(module)
        found = []
        queue = deque([(root(start), 0)])
        seen = set()
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and self.is_scan_out(outputs[net]):
                found.append(("port", outputs[net], inverted))
            for master, name, pin, pins in loads[net]:
                if master in self.modules:
                    if self.modules[master].directions.get(pin) == "input":
                        path = self.port_path(self.modules[master], pin)
                        if path is not None:
                            found.append(("instance", (master, name, pin, pins), inverted))
                elif FLOP.match(master) and pin == "SI":
                    found.append(("flop", (master, name, pins), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    step = 1 if INVERTER.match(master) else 0
                    queue.append((root(pins["Y"][0]), inverted ^ step))
        return found

    # Walks from an input bit of a module to the scan output it reaches.
    # Returns (output bit, flops, inversions), or None where the input reaches
    # no scan flop or scan output, and raises on a broken chain.
    def port_path(self, module, bit):
        key = (module.name, bit)
        if key in self.port_paths:
            return self.port_paths[key]
        self.port_paths[key] = None
        net = bit
        flops = 0
        inversions = 0
        last = f"input {bit}"
        visited = set()
        while True:
            found = self.endpoints(module, net)
            if not found:
                if flops == 0:
                    return None
                raise CheckError(f"{module.name}: chain from {bit} stops after {last}")
            if len(found) > 1:
                names = ", ".join(describe(entry) for entry in found)
                raise CheckError(f"{module.name}: chain from {bit} forks after {last} into {names}")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                result = (target, flops, inversions)
                self.port_paths[key] = result
                return result
            if kind == "flop":
                master, name, pins = target
                if name in visited:
                    raise CheckError(f"{module.name}: chain from {bit} loops at {name}")
                visited.add(name)
                flops += 1
                inversions += 1
                last = name
                net = pins["QN"][0]
            else:
                master, name, pin, pins = target
                output, sub_flops, sub_inversions = self.port_paths[(master, pin)]
                flops += sub_flops
                inversions += sub_inversions
                last = f"{name}/{output}"
                net = pins_bit(self.modules[master], pins, output)


def pins_bit(module, pins, bit):
    port = bit.split("[")[0]
    return pins[port][module.bits(port).index(bit)]


def describe(entry):
    kind, target, _ = entry
    if kind == "port":
        return target
    return f"{target[1]}/{target[2]}" if kind == "instance" else f"{target[1]}/SI"


# SHIFT SIMULATION
def write_bench(path, module, clocks, highs, scan_in, scan_out, cycles):
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        direction = module.directions[module.bits(port)[0]]
        if port == scan_in:
            connections.append(f"    .{port}(scan_in_value)")
        elif port == scan_out:
            connections.append(f"    .{port}(scan_out_value)")
        elif direction != "input":
            connections.append(f"    .{port}()")
        elif port in clocks:
            connections.append(f"    .{port}(scan_clock)")
        elif port in highs:
            connections.append(f"    .{port}({width}'b1)")
        else:
            connections.append(f"    .{port}({width}'b0)")
    chains = len(module.bits(scan_in))
    joined = ",\n".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg scan_clock = 1'b0;
  reg [{chains - 1}:0] scan_in_value = {chains}'b0;
  wire [{chains - 1}:0] scan_out_value;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer record;

  {module.name} dut (
{joined}
  );

  always #5 scan_clock = ~scan_clock;

  initial begin
    $readmemb("pattern.mem", pattern);
    record = $fopen("shift.out", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge scan_clock);
      $fdisplay(record, "%b", scan_out_value);
      scan_in_value = pattern[cycle];
    end
    $fclose(record);
    $finish;
  end
endmodule
""")


# Finds the one delay at which a chain's output repeats its input.
def shift_delay(inputs, outputs, inversions, longest):
    for delay in range(0, longest + 1):
        if all(outputs[cycle] == inputs[cycle - delay] ^ inversions
               for cycle in range(delay, len(outputs))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=["test_mode", "scan_en"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    name = f"scan-shift {args.top}"

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        tracer = Tracer(modules, args.scan_in, args.scan_out)
        for port in (args.scan_in, args.scan_out):
            if top.ranges.get(port, (0, 0))[1] != 0:
                raise CheckError(f"{port} must be declared [N-1:0]")
        scan_inputs = list(reversed(top.bits(args.scan_in)))
        scan_outputs = list(reversed(top.bits(args.scan_out)))
    except (CheckError, OSError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # TRACE
    traced = {}
    problems = []
    for chain, bit in enumerate(scan_inputs):
        try:
            path = tracer.port_path(top, bit)
            if path is None:
                raise CheckError(f"{bit} reaches no scan flop")
            output, flops, inversions = path
            if output != scan_outputs[chain]:
                raise CheckError(f"{bit} comes out at {output}")
            traced[chain] = (flops, inversions % 2)
        except CheckError as error:
            problems.append(f"chain {chain}: {error}")

    # SIMULATE
    longest = max([flops for flops, _ in traced.values()], default=0)
    cycles = longest + 200
    generator = random.Random(7)
    inputs = [[generator.getrandbits(1) for _ in scan_inputs] for _ in range(cycles)]
    (build / "pattern.mem").write_text(
        "".join("".join(str(value) for value in reversed(row)) + "\n" for row in inputs))
    write_bench(build / "scan_shift_tb.v", top, args.clock, args.high, args.scan_in, args.scan_out, cycles)

    cell_netlists = []
    for index, netlist in enumerate(args.netlist):
        # The kit's models are RVT only, and its scan flops go behind a wrapper
        # with a clock-to-output delay.
        text = THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", Path(netlist).read_text())
        text = SCAN_FLOP_MASTER.sub(lambda match: "scan_flop_" + ("high" if match[1] == "H" else "low"), text)
        copy = build / f"netlist_{index}.v"
        copy.write_text(text)
        cell_netlists.append(str(copy.resolve()))
    sources = [str((build / "scan_shift_tb.v").resolve())] + cell_netlists \
        + [str(Path(model).resolve()) for model in args.model]
    try:
        with open(build / "compile.log", "w") as log:
            subprocess.run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb"] + sources,
                           cwd=build, stdout=log, stderr=subprocess.STDOUT, check=True,
                           timeout=args.timeout)
        with open(build / "sim.log", "w") as log:
            subprocess.run(["vvp", "-n", "shift.vvp"], cwd=build, stdout=log,
                           stderr=subprocess.STDOUT, check=True, timeout=args.timeout)
        rows = (build / "shift.out").read_text().split()
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, FileNotFoundError) as error:
        print(f"{name}: FAIL, simulation did not complete ({error}), see {build}")
        return 1
    if len(rows) != cycles or any(len(row) != len(scan_inputs) for row in rows):
        print(f"{name}: FAIL, simulation recorded {len(rows)} of {cycles} cycles")
        return 1

    # COMPARE
    lengths = []
    for chain in range(len(scan_inputs)):
        column = [row[len(scan_inputs) - 1 - chain] for row in rows]
        outputs = [int(value) if value in "01" else -1 for value in column]
        chain_inputs = [row[chain] for row in inputs]
        if chain in traced:
            flops, inversions = traced[chain]
            delay = shift_delay(chain_inputs, outputs, inversions, cycles - 100)
            if delay != flops:
                seen = "no delay" if delay is None else f"a delay of {delay}"
                problems.append(f"chain {chain}: {flops} flops traced, simulation shows {seen}")
            lengths.append(str(flops))
        else:
            delays = [shift_delay(chain_inputs, outputs, inversions, cycles - 100) for inversions in (0, 1)]
            seen = [delay for delay in delays if delay is not None]
            problems.append(f"chain {chain}: simulation shows "
                            f"{'a delay of ' + str(seen[0]) if seen else 'no shift through'}")
            lengths.append("broken")

    failed = {problem.split(":")[0] for problem in problems}
    print(f"{name}: {len(scan_inputs) - len(failed)} of {len(scan_inputs)} chains shift in "
          f"exactly their length, flops per chain {' '.join(lengths)}, "
          f"{sum(flops for flops, _ in traced.values())} in all")
    for problem in problems:
        print(f"{name}: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
