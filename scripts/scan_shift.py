#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist.

usage: scan_shift.py --netlist TOP.v [--netlist BLOCK.v ...] --top NAME --chains N --work DIR
                     [--model FILE ...] [--seed S] [--threads T]
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{gz}"
LIBERTY_GROUPS = (("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"),
                  ("AO", "211120", ".gz"), ("OA", "211120", ".gz"))
PERIOD_NS = 10
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4)]
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["const" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure("netlist: expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            span = None
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                span = (high, low)
            while True:
                name = self.take()
                if span:
                    module.range[name] = span
                if word != "wire":
                    module.direction[name] = word
                if self.take() == ";":
                    return
        if word == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise Failure("netlist: assign of %d bits to %d in %s" % (len(right), len(left), module.name))
            module.assigns += zip(left, right)
            return
        cell = word
        if self.peek() == "#":
            raise Failure("netlist: parameters on instance of %s" % cell)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens_of(handle.read())).modules())
    return modules


def read_model_outputs(paths):
    """Output pins of every model module, from its declarations."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            declared = re.findall(r"\boutput\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", match.group(2))
            outputs[match.group(1)] = set(declared)
    return outputs


# chain tracing

def is_flop(cell):
    return cell.startswith("SDFH")


class Tracer:
    """Follows each chain back from its scan output, so that every net has one driver to take."""

    def __init__(self, modules, model_outputs):
        self.modules = modules
        self.model_outputs = model_outputs
        self.drivers = {}
        self.segments = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.direction.get(port) == "output"}
        if cell not in self.model_outputs:
            raise Failure("no model for cell %s" % cell)
        return self.model_outputs[cell]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for cell, name, pins in module.instances:
            outputs = self.outputs_of(cell)
            for pin, nets in pins.items():
                if pin not in outputs:
                    continue
                if cell in self.modules:
                    for port_bit, net in zip(self.modules[cell].bits(pin), nets):
                        drivers[net] = ("pin", cell, name, port_bit, pins)
                else:
                    drivers[nets[0]] = ("pin", cell, name, pin, pins)
        self.drivers[module.name] = drivers
        return drivers

    def segment(self, module, out_bit):
        """(start input bit, flops, inverting cells, flop names) from an output bit back to a scan input."""
        key = (module.name, out_bit)
        if key in self.segments:
            return self.segments[key]
        drivers = self.driver_map(module)
        net = out_bit
        flops = 0
        inverters = 0
        names = []
        blocks = []
        for _ in range(4 * len(module.instances) + 4):
            driver = drivers.get(net)
            if driver is None:
                raise Failure("%s: net %s, on the chain to %s, has no driver" % (module.name, net, out_bit))
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if not driver[1].startswith("scan_in"):
                    raise Failure("%s: the chain to %s starts at input %s" % (module.name, out_bit, driver[1]))
                result = (driver[1], flops, inverters, names, blocks)
                self.segments[key] = result
                return result
            _, cell, name, pin, pins = driver
            if is_flop(cell) and pin == "QN":
                flops += 1
                inverters += 1
                names.append(name)
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inverters += 1
                net = pins["A"][0]
            elif cell in self.modules and pin.startswith("scan_out"):
                block = self.modules[cell]
                start, count, inverted, _, _ = self.segment(block, pin)
                flops += count
                inverters += inverted
                blocks.append((name, pin))
                index = block.bits(start.split("[")[0]).index(start)
                net = pins[start.split("[")[0]][index]
            else:
                raise Failure("%s: net %s, on the chain to %s, is driven by %s %s pin %s"
                              % (module.name, net, out_bit, cell, name, pin))
        raise Failure("%s: the chain to %s loops" % (module.name, out_bit))


def trace(modules, top, chains, model_outputs):
    tracer = Tracer(modules, model_outputs)
    module = modules[top]
    results = []
    errors = []
    seen = {}
    seen_blocks = {}
    for chain in range(chains):
        try:
            start, flops, inverters, names, blocks = tracer.segment(module, "scan_out[%d]" % chain)
        except Failure as error:
            errors.append("chain %d: %s" % (chain, error))
            results.append(None)
            continue
        if start != "scan_in[%d]" % chain:
            errors.append("chain %d: scan_out[%d] is reached from %s" % (chain, chain, start))
        for name in names:
            seen[name] = seen.get(name, 0) + 1
        for block in blocks:
            seen_blocks[block] = seen_blocks.get(block, 0) + 1
        results.append((flops, inverters % 2))

    # every scan flop and every chain of a block exactly once
    own = [name for cell, name, _ in module.instances if is_flop(cell) and not name.startswith("spare_")]
    missing = [name for name in own if name not in seen]
    spares = sorted(name for name in seen if name.startswith("spare_"))
    if spares:
        errors.append("%d spare flops are on a chain, %s first" % (len(spares), spares[0]))
    twice = [name for name, count in seen.items() if count > 1]
    if missing and not errors:
        errors.append("%d scan flops are on no chain, %s first" % (len(missing), missing[0]))
    if twice:
        errors.append("%d scan flops are on two chains, %s first" % (len(twice), twice[0]))
    for cell, name, pins in module.instances:
        if cell in modules and not errors:
            for port_bit in modules[cell].bits("scan_out") if "scan_out" in modules[cell].ports else []:
                if seen_blocks.get((name, port_bit), 0) != 1:
                    errors.append("%s %s is on %d chains" % (name, port_bit, seen_blocks.get((name, port_bit), 0)))
    return results, errors, len(own)


# simulation

def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    if code:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure("%s exited %d (log %s):\n  %s" % (command[0], code, log, "\n  ".join(tail)))
    return time.time() - started


def cell_models(work, flow_home, used_cells, hand_models):
    """Models of the kit's cells from its Liberty, with physical-only cells as empty modules."""
    path = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for vt in ("LVT", "RVT", "SLVT"):
            for group, date, gz in LIBERTY_GROUPS:
                liberty = os.path.join(flow_home, KIT_LIBERTY.format(group=group, vt=vt, date=date, gz=gz))
                if not os.path.exists(liberty):
                    raise Failure("missing Liberty %s" % liberty)
                handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % liberty)
        handle.write("write_verilog -noattr %s\n" % path)
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"), 300)
    outputs = read_model_outputs([path] + hand_models)
    hand = read_model_outputs(hand_models)
    with open(path) as handle:
        text = handle.read()
    # hand-written models replace the Liberty ones of the same name
    for name in hand:
        text = re.sub(r"\nmodule %s\(.*?\nendmodule\n" % name, "\n", text, flags=re.S)
    missing = sorted(cell for cell in used_cells if cell not in outputs)
    physical = [cell for cell in missing if cell.startswith(("TAPCELL", "FILLER", "DECAP"))]
    for cell in physical:
        text += "\nmodule %s();\nendmodule\n" % cell
        outputs[cell] = set()
    missing = [cell for cell in missing if cell not in physical]
    if missing:
        raise Failure("no model for %s" % ", ".join(missing))
    with open(path, "w") as handle:
        handle.write(text)
    return path, outputs


def write_bench(work, module, chains, cycles):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    width = {port: len(module.bits(port)) for port in module.ports}
    connections = []
    for port in module.ports:
        if port in ("clk", "hclk"):
            value = "clock"
        elif port in ("scan_en", "test_mode", "rst_n", "hresetn"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in inputs:
            value = "%d'd0" % width[port]
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    if width.get("scan_in") != chains or width.get("scan_out") != chains:
        raise Failure("%s has %s scan inputs and %s scan outputs, not %d"
                      % (module.name, width.get("scan_in"), width.get("scan_out"), chains))
    bench = """module scan_shift_tb;
  logic clock = 1'b0;
  logic [{top}:0] scan_in = '0;
  wire [{top}:0] scan_out;
  logic [{top}:0] stimulus [{cycles}];
  integer responses;

  {module} u_dut (
{connections}
  );

  always #{half} clock = ~clock;

  // Inputs change and outputs are sampled at the falling edge, half a period from either capture.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    responses = $fopen("responses.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(responses, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(responses);
    $display("shifted {cycles} cycles");
    $finish;
  end
endmodule
""".format(top=chains - 1, cycles=cycles, module=module.name, connections=",\n".join(connections),
           half=PERIOD_NS // 2)
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def patterns(chains, longest, seed):
    """A walking one, then random bits, each longer than the longest chain, for every chain."""
    generator = random.Random(seed)
    quiet = longest + 16
    streams = []
    for _ in range(chains):
        walking = [0] * quiet + [1] + [0] * quiet
        noise = [generator.getrandbits(1) for _ in range(longest + 64)]
        streams.append(walking + noise)
    return streams, len(streams[0]), quiet


def as_number(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2) if bits else 0


def compare(sent, seen, length, polarity):
    """Cycles from length on where the output is not the input of length cycles before."""
    window = len(seen) - length
    expected = as_number(sent[:window]) ^ (((1 << window) - 1) if polarity else 0)
    wrong = expected ^ as_number(seen[length:])
    return bin(wrong).count("1"), (wrong & -wrong).bit_length() - 1 + length if wrong else None


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("usage: ", 1)[1])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        for tool in ("yosys", "verilator"):
            if not shutil.which(tool):
                raise Failure("%s is not on PATH" % tool)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        for path in args.netlist + args.model:
            if not os.path.exists(path):
                raise Failure("missing %s" % path)
        os.makedirs(args.work, exist_ok=True)

        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure("no module %s in %s" % (args.top, " ".join(args.netlist)))
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        models, outputs = cell_models(args.work, flow_home, used, args.model)
        outputs.update(read_model_outputs(args.model))
        print("netlist: %s, %d instances at the top, %d cell types" % (
            args.top, len(modules[args.top].instances), len(used)))

        expected, errors, own_flops = trace(modules, args.top, args.chains, outputs)
        for chain, result in enumerate(expected):
            if result:
                print("trace: chain %d holds %d flops, %s" % (chain, result[0], "inverting" if result[1] else "not inverting"))
        for error in errors:
            print("FAIL trace: %s" % error)
        print("trace: %d scan flops of %s's own" % (own_flops, args.top))

        lengths = [result[0] for result in expected if result]
        longest = max(lengths + [sum(lengths) // max(len(lengths), 1), 1])
        streams, cycles, quiet = patterns(args.chains, longest, args.seed)
        with open(os.path.join(args.work, "stimulus.txt"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
        bench = write_bench(args.work, modules[args.top], args.chains, cycles)

        build = os.path.join(args.work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        build_seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(args.threads), "--Mdir", build,
                             "-o", "scan_shift", bench, models] + args.model + args.netlist,
                            os.path.join(args.work, "build.log"), 1800)
        if os.path.exists(os.path.join(args.work, "responses.txt")):
            os.remove(os.path.join(args.work, "responses.txt"))
        run_seconds = run([os.path.abspath(os.path.join(build, "scan_shift"))],
                          os.path.join(args.work, "run.log"), 1800, cwd=args.work)
        with open(os.path.join(args.work, "responses.txt")) as handle:
            lines = handle.read().split()
        if len(lines) != cycles or any(len(line) != args.chains or set(line) - set("01") for line in lines):
            raise Failure("responses.txt holds %d readable lines of %d" % (len(lines), cycles))
        print("simulation: %d cycles of %d ns, build %.0f s, run %.0f s" % (cycles, PERIOD_NS, build_seconds, run_seconds))

        failed = bool(errors)
        for chain in range(args.chains):
            sent = streams[chain]
            seen = [int(line[args.chains - 1 - chain]) for line in lines]
            if expected[chain] is None:
                # Without a traced length, report whether any length and polarity fits at all.
                fits = [(length, polarity) for length in range(1, cycles - 64) for polarity in (0, 1)
                        if compare(sent, seen, length, polarity)[0] == 0]
                print("FAIL shift: chain %d has no traced length; %s" % (
                    chain, "the output fits length %d" % fits[0][0] if fits else "no length and polarity fit its output"))
                failed = True
                continue
            length, polarity = expected[chain]
            wrong, first = compare(sent, seen, length, polarity)
            pulse = [cycle for cycle in range(quiet, 2 * quiet + 1) if seen[cycle] != polarity]
            if wrong:
                print("FAIL shift: chain %d, %d of %d bits differ from the input %d cycles earlier%s, first at cycle %d; "
                      "walking one seen at %s" % (chain, wrong, cycles - length, length,
                                                  " inverted" if polarity else "", first,
                                                  [cycle - quiet for cycle in pulse][:4] or "no cycle"))
                failed = True
            else:
                print("PASS shift: chain %d, walking one out after %d cycles, %d bits compared, %s" % (
                    chain, pulse[0] - quiet, cycles - length, "inverted" if polarity else "not inverted"))
    except (Failure, OSError) as error:
        print("FAIL scan_shift: %s" % error)
        return 1
    print("%s scan_shift: %s, %d chains, %.0f s" % ("FAIL" if failed else "PASS", args.top, args.chains, time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
