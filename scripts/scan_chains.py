#!/usr/bin/env python3

import argparse
import os
import re
import sys

MAX_FLOPS = 1600
CLOCK_PORTS = ("clk", "reg_clk")
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "reg_rst_n")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


# NETLIST READING

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.aliases = {}
        self.instances = []

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep the port bit as the name of a joined net.
            if second.split("[")[0] in self.directions:
                first, second = second, first
            self.aliases[second] = first

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError("expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["1'b" + digit for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return module.bits(name)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token.lstrip("\\"))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                for target, source in zip(left, right):
                    module.join(target, source)
            else:
                cell = token.lstrip("\\")
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# CHAIN TRACING

def is_flop(cell):
    return re.match(r"SDF", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"INV", cell) is not None


class Tracer:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.sinks = {}
        self.pin_nets = {}
        self.cells = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = cell
            block = blocks.get(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if block is not None and pin in block.module.ranges:
                        pin_bit = block.module.bits(pin)[index]
                    elif len(bits) == 1:
                        pin_bit = pin
                    else:
                        pin_bit = "%s[%d]" % (pin, len(bits) - 1 - index)
                    net = module.find(bit)
                    self.sinks.setdefault(net, []).append((cell, instance, pin_bit))
                    self.pin_nets[(instance, pin_bit)] = net
        self.port_nets = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                self.port_nets.setdefault(module.find(bit), []).append(bit)

    def next_stop(self, net):
        """What the scan path from a net reaches through buffers and inverters: a list of stops, each
        (kind, instance or port, pin, inversions)."""
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            wire, inversions = frontier.pop()
            if wire in seen:
                continue
            seen.add(wire)
            for port in self.port_nets.get(wire, []):
                if self.module.directions.get(port.split("[")[0]) == "output" and port.startswith("scan_out"):
                    stops.append(("port", port, None, inversions))
            for cell, instance, pin in self.sinks.get(wire, []):
                if is_flop(cell) and pin == "SI":
                    stops.append(("flop", instance, cell, inversions))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", instance, pin, inversions))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, inversions + (1 if is_inverter(cell) else 0)))
        return stops

    def chain(self, index):
        """Flops, inversions and the scan output reached from scan_in[index], or an error text."""
        net = self.module.find("scan_in[%d]" % index)
        flops = 0
        inversions = 0
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = ", ".join("%s %s" % (kind, name) for kind, name, _, _ in stops[:4]) or "nothing"
                return None, "after %d flops the scan path reaches %s" % (flops, where)
            kind, name, detail, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                return (flops, inversions, name), None
            if name in visited:
                return None, "the scan path loops at %s" % name
            visited.add(name)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.pin_nets.get((name, "QN"))
            else:
                block = self.blocks[self.cells[name]]
                inner = int(re.search(r"\[(\d+)\]", detail).group(1))
                result, error = block.chains[inner]
                if error:
                    return None, "inside %s: %s" % (name, error)
                length, inner_inversions, leaves = result
                flops += length
                inversions += inner_inversions
                net = self.pin_nets.get((name, leaves))
            if net is None:
                return None, "after %d flops the scan path has no net" % flops


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def trace_level(path, top, blocks):
    modules = read_netlist(path)
    if top not in modules:
        raise ValueError("%s holds no module %s" % (path, top))
    module = modules[top]
    if "scan_in" not in module.ranges:
        raise ValueError("%s has no scan_in bus" % top)
    tracer = Tracer(module, blocks)
    count = len(module.bits("scan_in"))
    return module, [tracer.chain(index) for index in range(count)]


# BENCH

def port_connection(module, port):
    if port in CLOCK_PORTS:
        return "clock"
    if port in HELD_HIGH:
        return "1'b1"
    if port == "scan_in":
        return "scan_in"
    if port == "scan_out":
        return "scan_out"
    if module.directions[port] == "input":
        return "'0"
    return ""


def write_bench(path, module, lengths, inversions):
    chains = len(lengths)
    longest = max(lengths)
    connections = ",\n".join("    .%s(%s)" % (port, port_connection(module, port)) for port in module.ports)
    text = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int FLUSH = {flush};
  localparam int CYCLES = FLUSH + 2 * {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] pattern [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic expected;
  int failing;

  // SHIFT CLOCK
  always #5 clock = ~clock;

  {top} dut (
{connections}
  );

  // FLUSH, THEN A PATTERN
  // Each chain is flushed with zeros, then filled and emptied with its own pseudo-random pattern. The bit
  // sent in cycle t must come out in cycle t + length, inverted once for every inverting stage.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 32'h1234_5679 ^ (32'h9e37_79b9 * (c + 1));
      errors[c] = 0;
      first_error[c] = -1;
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          expected = sent[t - LENGTH[c]][c] ^ INVERTS[c];
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0)
              first_error[c] = t;
          end
        end
        if (t >= FLUSH) begin
          scan_in[c] = pattern[c][31];
          pattern[c] = {{pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]}};
        end
      end
      sent[t] = scan_in;
    end

    // RESULTS
    failing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("chain %0d: %0d flops, %0s, shifts cleanly", c, LENGTH[c], INVERTS[c] ? "inverting" : "not inverting");
      else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d cycles wrong, first in cycle %0d", c, LENGTH[c], errors[c],
                 CYCLES - LENGTH[c], first_error[c]);
        failing++;
      end
    end
    if (failing != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failing, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
""".format(chains=chains, flush=longest + 4, longest=longest, top=module.name, connections=connections,
           lengths=", ".join(str(length) for length in lengths),
           inverts=", ".join("1'b%d" % (count % 2) for count in inversions))
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--chains", type=int, required=True, help="the number of chains the level must have")
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    blocks = {}
    try:
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            module, chains = trace_level(path, name, {})
            blocks[name] = Block(module, chains)
        module, chains = trace_level(arguments.netlist, arguments.top, blocks)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL: the netlist can't be read: %s" % error)
        return 1

    failures = 0
    if len(chains) != arguments.chains:
        print("FAIL: %s has %d chains, not %d" % (arguments.top, len(chains), arguments.chains))
        failures += 1
    lengths = []
    inversions = []
    for index, (result, error) in enumerate(chains):
        if error:
            print("FAIL chain %d: %s" % (index, error))
            failures += 1
            continue
        length, inverted, leaves = result
        print("chain %d: %d flops from scan_in[%d] to %s, %d inverting stages" % (index, length, index, leaves, inverted))
        if leaves != "scan_out[%d]" % index:
            print("FAIL chain %d: leaves at %s" % (index, leaves))
            failures += 1
        if not 0 < length <= MAX_FLOPS:
            print("FAIL chain %d: %d flops, not 1 to %d" % (index, length, MAX_FLOPS))
            failures += 1
        lengths.append(length)
        inversions.append(inverted)
    if failures:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.bench)), exist_ok=True)
    write_bench(arguments.bench, module, lengths, inversions)
    print("bench for %d chains of %d to %d flops: %s" % (len(lengths), min(lengths), max(lengths), arguments.bench))
    return 0


if __name__ == "__main__":
    sys.exit(main())
