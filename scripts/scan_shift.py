#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [
    os.path.join(PROJECT, "sim/fakeregfile_64x64.sv"),
    os.path.join(PROJECT, "sim/fakeregfile_128x64.sv"),
]
CHAINS = 8
SHIFT_PERIOD_NS = 10

# The kit's cell models have zero delay, so a flop behind a deeper clock
# buffer would see the new value of its neighbour. Every flop and latch gets
# this output delay in its wrapper to keep shifting race free.
SEQUENTIAL_DELAY_NS = 0.05
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
TEST_PINS = ("test_mode", "scan_en")

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read netlist at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind:
            tokens.append(("name" if kind == "escaped" else kind, match.group(kind)))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        return [f"1'b{bit}" for bit in format(int(literal), "032b")]
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    radix = {"b": 1, "o": 3, "h": 4}.get(base)
    if radix is None:
        bits = format(int(digits), f"0{width}b")
    else:
        bits = "".join(
            digit * radix if digit in "xz" else format(int(digit, 16), f"0{radix}b")
            for digit in digits
        )
    bits = bits[-int(width):].rjust(int(width), "0")
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    """Flat structural netlist: ports, instances and aliases, bit by bit."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist at {path}")
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.module = None
        self.parse()

    # token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                break
        else:
            raise NetlistError("no module in netlist")
        self.module = self.take()[1]
        while self.take()[1] != ";":
            pass
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError("netlist ends inside the module")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            else:
                self.parse_instance()

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_declaration(self):
        direction = self.take()[1]
        bounds = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            self.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                self.ports[name] = (direction, bounds)
            if self.take()[1] == ";":
                break

    def bits_of(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] != "[":
            return self.bits_of(value)
        self.take()
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
            if self.take()[1] == ";":
                break

    def parse_instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on {cell} are not supported")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def cell_outputs():
    """Output pins of every kit cell and register-file model."""
    outputs = {}
    files = [os.path.join(CELL_MODELS, name) for name in sorted(os.listdir(CELL_MODELS))
             if name.endswith(".v")] if os.path.isdir(CELL_MODELS) else []
    if not files:
        raise NetlistError(f"no cell models under {CELL_MODELS}")
    for path in files + MACRO_MODELS:
        if not os.path.isfile(path):
            raise NetlistError(f"no model at {path}")
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
            names = set()
            for match in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;)\n]",
                                     body.group(2)):
                names.update(part.strip() for part in match.group(1).split(",") if part.strip())
            outputs[body.group(1)] = names
    return outputs


def kit_name(cell):
    """Name of the model that simulates a cell of any threshold flavour."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_R", cell)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Connectivity:
    """Drivers and loads of every net, with cell pin directions."""

    def __init__(self, netlist):
        self.netlist = netlist
        outputs = cell_outputs()
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for cell, name, pins in netlist.instances:
            model = kit_name(cell)
            if model not in outputs:
                raise NetlistError(f"no model for cell {cell} ({name})")
            self.instances[name] = (cell, pins)
            for pin, bits in pins.items():
                for bit in bits:
                    bit = netlist.resolve(bit)
                    if pin in outputs[model]:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.netlist.resolve(bits[0]) if len(bits) == 1 else None

    def buffered_port(self, bit):
        """Name the input port behind a net and its buffers, if there is one."""
        for _ in range(64):
            if bit in self.netlist.ports:
                return bit
            if bit not in self.drivers:
                return None
            name, _pin = self.drivers[bit]
            if not BUFFER.match(base_name(self.instances[name][0])):
                return None
            bit = self.pin(name, "A")
        return None

    def clock_port(self, bit):
        """Follow a clock pin back through buffers and clock gates to its port."""
        for _ in range(64):
            if bit in self.netlist.ports or re.sub(r"\[\d+\]$", "", bit) in self.netlist.ports:
                return bit
            if bit not in self.drivers:
                return None
            name, _pin = self.drivers[bit]
            cell, pins = self.instances[name]
            source = "CLK" if "CLK" in pins else "A"
            bit = self.pin(name, source)
            if bit is None:
                return None
        return None


def follow(connectivity, start, output_ports):
    """Find the next scan element behind a net, through buffers and inverters."""
    found = []
    frontier = [(start, 0)]
    visited = set()
    while frontier:
        bit, inversions = frontier.pop()
        if bit in visited:
            continue
        visited.add(bit)
        if bit in output_ports:
            found.append(("port", output_ports[bit], inversions))
        for name, pin in connectivity.loads.get(bit, []):
            cell = base_name(connectivity.instances[name][0])
            if pin == "SI" and SEQUENTIAL.match(cell):
                found.append(("flop", name, inversions))
            elif pin == "D" and re.match(r"^(DHL|DLL)", cell):
                found.append(("latch", name, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = connectivity.pin(name, "Y")
                if output is not None:
                    frontier.append((output, inversions + (1 if INVERTER.match(cell) else 0)))

            # Pass an AND2 whose other input is a test pin, which holds scan_out
            # low in functional mode.
            elif pin in ("A", "B") and cell.startswith("AND2"):
                other = connectivity.pin(name, "B" if pin == "A" else "A")
                output = connectivity.pin(name, "Y")
                if output is not None and connectivity.buffered_port(other) in TEST_PINS:
                    frontier.append((output, inversions))
    return found


def trace_chains(netlist, connectivity):
    """Walk each chain from scan_in[i] to scan_out[i]."""
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise NetlistError("netlist has no scan_in or scan_out port")
    output_ports = {netlist.resolve(bit): bit for bit in netlist.bits_of("scan_out")}

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = {"index": index, "elements": [], "inversions": 0, "errors": []}
        bit = netlist.resolve(f"scan_in[{index}]")
        while True:
            found = follow(connectivity, bit, output_ports)
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                chain["errors"].append(
                    f"after {len(chain['elements'])} elements the chain reaches {names}")
                break
            kind, name, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["errors"].append(f"chain ends at {name}")
                break
            if name in on_chain:
                chain["errors"].append(f"{name} is reached twice")
                break
            on_chain.add(name)
            clock = connectivity.clock_port(connectivity.pin(name, "CLK"))
            chain["elements"].append((kind, name, clock))
            if kind == "flop":
                chain["inversions"] += 1
                bit = connectivity.pin(name, "QN")
            else:
                bit = connectivity.pin(name, "Q")
            if bit is None:
                chain["errors"].append(f"{name} has no output net")
                break

        # Check that every change of clock along the chain has a lock-up latch,
        # open while the clock of the flop before it is low.
        previous = None
        for kind, name, clock in chain["elements"]:
            cell = base_name(connectivity.instances[name][0])
            if clock is None:
                chain["errors"].append(f"{name} has no clock port")
            elif kind == "latch":
                if previous is None or previous[2] != clock:
                    chain["errors"].append(f"lock-up latch {name} is not on the clock before it")
                if not cell.startswith("DLL"):
                    chain["errors"].append(f"lock-up latch {name} is a {cell}")
            elif previous is not None and previous[2] != clock and previous[0] != "latch":
                chain["errors"].append(f"{name} changes clock to {clock} without a lock-up latch")
            previous = (kind, name, clock)
        chains.append(chain)

    scan_flops = {name for cell, name, _ in netlist.instances
                  if base_name(cell).startswith("SDF")}
    missing = sorted(scan_flops - on_chain)
    return chains, missing


def pattern_bits(index, length):
    """Walking one, walking zero, then a PRBS-15 seeded per chain."""
    bits = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
    state = 0x1234 + 977 * index
    while len(bits) < length:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:length]


def netlist_file(path, build):
    """Take a Verilog netlist as it is, or write one from a database."""
    if not os.path.isfile(path):
        raise NetlistError(f"no design at {path}")
    if not path.endswith(".odb"):
        return path
    stem = os.path.splitext(os.path.basename(path))[0]
    output = os.path.join(build, f"{stem}.v")
    script = os.path.join(build, f"{stem}_write.tcl")
    if os.path.exists(output):
        os.remove(output)
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {output}\n")
    print(f"writing {output}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                             script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise NetlistError(f"openroad could not write a netlist from {path}")
    return output


def prepare_netlist(netlist_path, build, tag):
    """Write a copy of the netlist that the kit models can simulate."""
    with open(netlist_path) as handle:
        text = handle.read()
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.MULTILINE))
    sequential = sorted(cell for cell in cells if SEQUENTIAL.match(base_name(cell)))

    # Rename every cell to its RVT model, and every flop and latch to its wrapper.
    def rename(match):
        cell = match.group(2)
        if cell in sequential:
            return f"{match.group(1)}{cell}_delayed{match.group(3)}"
        return f"{match.group(1)}{kit_name(cell)}{match.group(3)}"

    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))(\s)", rename, text, flags=re.MULTILINE)
    netlist_copy = os.path.join(build, f"{tag}_netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)

    # Wrap each flop and latch model with its output delay.
    outputs = cell_outputs()
    with open(os.path.join(CELL_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as handle:
        sequential_models = handle.read()
    wrappers = ["`timescale 1ns/1ps", ""]
    for cell in sequential:
        model = kit_name(cell)
        header = re.search(rf"\bmodule\s+{model}\s*\(([^)]*)\)", sequential_models)
        if header is None:
            raise NetlistError(f"no model for {cell}")
        ports = [port.strip() for port in header.group(1).split(",")]
        cell_out = [port for port in ports if port in outputs[model]]
        cell_in = [port for port in ports if port not in outputs[model]]
        wrappers.append(f"module {cell}_delayed ({', '.join(ports)});")
        wrappers.append(f"  output {', '.join(cell_out)};")
        wrappers.append(f"  input {', '.join(cell_in)};")
        wrappers.append(f"  wire {', '.join(port + '_cell' for port in cell_out)};")
        connections = ", ".join(
            f".{port}({port}_cell)" if port in cell_out else f".{port}({port})" for port in ports)
        wrappers.append(f"  {model} model ({connections});")
        for port in cell_out:
            wrappers.append(f"  assign #{SEQUENTIAL_DELAY_NS} {port} = {port}_cell;")
        wrappers.append("endmodule")
        wrappers.append("")
    wrapper_file = os.path.join(build, f"{tag}_sequential.v")
    with open(wrapper_file, "w") as handle:
        handle.write("\n".join(wrappers))

    models = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    models.append(os.path.join(CELL_MODELS, "empty.v"))
    return [netlist_copy, wrapper_file] + models + MACRO_MODELS


def port_connections(netlist, fixed):
    """Connect every port of modinv, with unnamed inputs tied low."""
    lines = []
    for port, (direction, bounds) in sorted(netlist.ports.items()):
        if port in fixed:
            lines.append(f"    .{port}({fixed[port]})")
        elif direction == "input":
            width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
            lines.append(f"    .{port}({width}'d0)")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def run_simulation(sources, bench, build, tag, top):
    binary = os.path.join(build, f"{tag}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, bench] + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail(f"iverilog exit {result.returncode}")
    print(f"compiled in {time.time() - started:.1f} s", flush=True)

    started = time.time()
    output = []
    process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=build)
    for line in process.stdout:
        output.append(line.rstrip("\n"))
        if line.startswith("PROGRESS"):
            print(line.rstrip("\n"), flush=True)
    process.wait()
    if process.returncode != 0:
        print("\n".join(output[-20:]))
        fail(f"vvp exit {process.returncode}")
    print(f"simulated in {time.time() - started:.1f} s", flush=True)
    return output


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build/scan-sim"))
    parser.add_argument("--tag", default="scan")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)
    print(f"reading {arguments.netlist}", flush=True)
    try:
        arguments.netlist = netlist_file(arguments.netlist, arguments.build)
        netlist = Netlist(arguments.netlist)
        connectivity = Connectivity(netlist)
        chains, missing = trace_chains(netlist, connectivity)
    except NetlistError as error:
        fail(str(error))
    print(f"{len(netlist.instances)} instances in {netlist.module}", flush=True)

    # report the traced chains
    failed = False
    lengths = []
    for chain in chains:
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        latches = [element for element in chain["elements"] if element[0] == "latch"]
        clocks = {}
        for _kind, _name, clock in flops:
            clocks[clock] = clocks.get(clock, 0) + 1
        domains = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items(),
                                                                             key=str))
        chain["polarity"] = "inverted" if chain["inversions"] % 2 else "true"
        latch_word = "latch" if len(latches) == 1 else "latches"
        print(f"chain {chain['index']}: {len(flops)} flops ({domains}), {len(latches)} "
              f"lock-up {latch_word}, {chain['inversions']} inversions, "
              f"output {chain['polarity']}", flush=True)
        if chain["elements"]:
            print(f"chain {chain['index']}: from {chain['elements'][0][1]} "
                  f"to {chain['elements'][-1][1]}", flush=True)
        for error in chain["errors"]:
            print(f"chain {chain['index']}: {error}")
            failed = True
        lengths.append(len(flops))
    if missing:
        print(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        failed = True
    if max(lengths) == 0:
        fail("no chain found")
    if max(lengths) - min(lengths) > 1:
        print(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
        failed = True
    print(f"trace: {sum(lengths)} flops in {CHAINS} chains, {min(lengths)} to "
          f"{max(lengths)} each", flush=True)

    # A failed trace still shifts, so that the simulation shows its own misses.
    trace_failed = failed
    if arguments.trace_only:
        if trace_failed:
            fail("scan trace")
        print("PASS scan trace")
        return
    if trace_failed:
        print("scan trace failed, shifting with the traced lengths", flush=True)

    # patterns, longer than the longest chain
    length = max(lengths) + 64
    patterns = [pattern_bits(index, length) for index in range(CHAINS)]
    pattern_file = os.path.join(arguments.build, f"{arguments.tag}_pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(length):
            handle.write("".join(str(patterns[index][cycle])
                                 for index in reversed(range(CHAINS))) + "\n")

    # bench
    cycles = length + max(lengths) + 2
    half = SHIFT_PERIOD_NS / 2
    connections = port_connections(netlist, {
        "core_clk": "core_clk", "fabric_clk": "fabric_clk",
        "core_rst_n": "1'b1", "fabric_rst_n": "1'b1",
        "scan_en": "1'b1", "test_mode": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out",
    })
    bench = os.path.join(arguments.build, f"{arguments.tag}_bench.v")
    with open(bench, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps

module scan_shift_bench;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{length - 1}];
  integer cycle;

  modinv dut (
{connections}
  );

  // Both clocks run at the shift rate with their rising edges aligned.
  always #{half} core_clk = ~core_clk;
  always #{half} fabric_clk = ~fabric_clk;

  // Drive at the falling edge and print what the last rising edge shifted out.
  initial begin
    $readmemb("{os.path.basename(pattern_file)}", pattern);
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge core_clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = cycle + 1 < {length} ? pattern[cycle + 1] : 8'd0;
      if (cycle % 250 == 0) begin
        $display("PROGRESS cycle %0d of {cycles}", cycle);
      end
    end
    $finish;
  end

endmodule
""")

    print(f"shifting {length} bits through each chain at "
          f"{1000 // SHIFT_PERIOD_NS} MHz, {cycles} cycles", flush=True)
    sources = prepare_netlist(arguments.netlist, arguments.build, arguments.tag)
    output = run_simulation(sources, bench, arguments.build, arguments.tag, "scan_shift_bench")

    samples = {}
    for line in output:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            samples[int(fields[1])] = fields[2]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples of {cycles}")

    # compare, with the latency and polarity that the trace predicts
    shift_failed = False
    for chain, bits, flops in zip(chains, patterns, lengths):
        index = chain["index"]
        invert = chain["inversions"] % 2
        if flops == 0:
            print(f"chain {index}: FAIL, no flops traced")
            shift_failed = True
            continue
        misses = []
        for position, bit in enumerate(bits):
            cycle = position + flops - 1
            expected = str(bit ^ invert)
            seen = samples[cycle][CHAINS - 1 - index]
            if seen != expected:
                misses.append((position, expected, seen))
        if misses:
            shift_failed = True
            position, expected, seen = misses[0]
            print(f"chain {index}: FAIL, {len(misses)} of {len(bits)} bits wrong, first bit "
                  f"{position} expected {expected} at cycle {position + flops - 1}, seen {seen}")
        else:
            print(f"chain {index}: PASS, {len(bits)} bits after {flops} cycles, "
                  f"{chain['polarity']}")
    if trace_failed or shift_failed:
        stages = [name for name, stage_failed in (("scan trace", trace_failed),
                                                  ("scan shift", shift_failed)) if stage_failed]
        fail(" and ".join(stages))
    print("PASS scan shift")


if __name__ == "__main__":
    main()
