#!/usr/bin/env python3
"""Scan capture simulation of a stitched netlist against the RTL.

usage: scan_capture.py --netlist TOP.v [--netlist BLOCK.v ...] --top NAME --chains N --work DIR
                       --rtl FILE [--rtl FILE ...] [--model FILE ...] [--seed S] [--threads T]
                       [--simulator COMMAND]
"""

import argparse
import collections
import json
import os
import random
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, Tracer, cell_models, is_flop, read_model_outputs, read_netlists, run  # noqa: E402

PERIOD_NS = 10
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("test_mode", "rst_n", "hresetn")

# Registers that no scan flop holds by design: the two stages of each reset synchronizer, which
# keep their asynchronous clear, and the spare flops, which have no RTL at all.
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)u_\w*reset\w*\.(meta|held)$")
SPARE_FLOP = re.compile(r"(^|\.)spare_c\d+_flop_\d+$")

FLOPS = ("$dff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr")
BITWISE = ("$mux", "$and", "$or", "$xor", "$xnor", "$not", "$bwmux", "$pmux")
ARITHMETIC = ("$add", "$sub", "$mul", "$neg")


def register_name(instance):
    """RTL name of the register bit that a flop instance holds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# chain order

class Chains:
    """Every chain's flops in order, each with the inversions between its state and the scan output."""

    def __init__(self, modules, model_outputs):
        self.modules = modules
        self.tracer = Tracer(modules, model_outputs)
        self.segments = {}

    def segment(self, module, out_bit):
        key = (module.name, out_bit)
        if key in self.segments:
            return self.segments[key]
        drivers = self.tracer.driver_map(module)
        net = out_bit
        inversions = 0
        flops = []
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
                self.segments[key] = (driver[1], flops, inversions)
                return self.segments[key]
            _, cell, name, pin, pins = driver
            if is_flop(cell) and pin == "QN":
                inversions += 1
                flops.append((name, inversions))
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif cell in self.modules and pin.startswith("scan_out"):
                block = self.modules[cell]
                start, inner, inner_inversions = self.segment(block, pin)
                flops += [(name + "." + path, after + inversions) for path, after in inner]
                inversions += inner_inversions
                index = block.bits(start.split("[")[0]).index(start)
                net = pins[start.split("[")[0]][index]
            else:
                raise Failure("%s: net %s, on the chain to %s, is driven by %s %s pin %s"
                              % (module.name, net, out_bit, cell, name, pin))
        raise Failure("%s: the chain to %s loops" % (module.name, out_bit))


def flop_paths(modules, module, prefix=""):
    """(path, cell) of every flop below a module, through its blocks."""
    for cell, name, _ in module.instances:
        if cell in modules:
            yield from flop_paths(modules, modules[cell], prefix + name + ".")
        elif cell.startswith(("SDF", "DFF", "ASYNC")):
            yield prefix + name, cell


def macro_paths(modules, module, macros, prefix=()):
    """(names from the top, cell) of every memory macro below a module."""
    for cell, name, _ in module.instances:
        if cell in modules:
            yield from macro_paths(modules, modules[cell], macros, prefix + (name,))
        elif cell in macros:
            yield prefix + (name,), cell


# RTL registers

def stubs(models, path):
    """Empty modules with the models' ports, so that the RTL's register list leaves them out."""
    with open(path, "w") as handle:
        for model in models:
            with open(model) as source:
                text = re.sub(r"//[^\n]*", "", source.read())
            for header in re.finditer(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S):
                handle.write("(* blackbox *)\n%s\nendmodule\n\n" % header.group(0))


def constants(module):
    """One-bit signals that the RTL holds at a constant, by folding AND, OR, NOT and MUX cells."""
    value = {}

    def of(bit):
        return bit if isinstance(bit, str) else value.get(bit)

    changed = True
    while changed:
        changed = False
        for cell in module["cells"].values():
            kind = cell["type"]
            pins = cell["connections"]
            if "Y" not in pins or len(pins["Y"]) != 1 or isinstance(pins["Y"][0], str) or pins["Y"][0] in value:
                continue
            result = None
            if kind in ("$logic_not", "$not") and len(pins["A"]) == 1 and of(pins["A"][0]) in ("0", "1"):
                result = "1" if of(pins["A"][0]) == "0" else "0"
            elif kind in ("$logic_and", "$and", "$logic_or", "$or") and len(pins["A"]) == 1 and len(pins["B"]) == 1:
                inputs = [of(pins["A"][0]), of(pins["B"][0])]
                dominant = "0" if kind in ("$logic_and", "$and") else "1"
                if dominant in inputs:
                    result = dominant
                elif inputs[0] in ("0", "1") and inputs[0] == inputs[1]:
                    result = inputs[0]
            elif kind == "$mux" and of(pins["S"][0]) in ("0", "1"):
                chosen = of((pins["B"] if of(pins["S"][0]) == "1" else pins["A"])[0])
                if chosen in ("0", "1"):
                    result = chosen
            if result is not None:
                value[pins["Y"][0]] = result
                changed = True
    return of


def rtl_registers(work, top, sources, models):
    """Every RTL register bit by name, and whether anything reads it."""
    stub_path = os.path.join(work, "model_stubs.sv")
    stubs(models, stub_path)
    json_path = os.path.join(work, "rtl_registers.json")
    script = os.path.join(work, "rtl_registers.ys")
    with open(script, "w") as handle:
        handle.write("read_slang -D SYNTHESIS --ignore-assertions --top %s %s %s\n" % (top, stub_path, " ".join(sources)))
        handle.write("hierarchy -top %s\nproc\nflatten\nmemory_collect\nmemory_map\nopt_expr\nopt_clean\n" % top)
        handle.write("write_json %s\n" % json_path)
    run(["yosys", "-q", "-s", script], os.path.join(work, "rtl_registers.log"), 900)
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]

    # names of every bit, each as (variable, position in it), and each variable's width
    names = collections.defaultdict(list)
    widths = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        widths[name] = width
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            names[bit].append(("%s[%d]" % (name, index), name, position))
            if width == 1:
                names[bit].append((name, name, position))

    # Bits that reach an output, a macro or clock gate pin or a read register. Each bit of a
    # bitwise cell and the low bits of an adder are followed alone, so that a register bit that
    # only feeds cut-off upper bits counts as unread, as it does in synthesis.
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for position, bit in enumerate(bits):
                    drivers[bit] = (name, position)
    of = constants(module)
    pending = [bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    for cell in module["cells"].values():
        if not cell["type"].startswith("$"):
            pending += [bit for pin, bits in cell["connections"].items()
                        if cell.get("port_directions", {}).get(pin) == "input" for bit in bits]
    read = set()
    whole = set()
    while pending:
        bit = pending.pop()
        if isinstance(bit, str) or bit in read:
            continue
        read.add(bit)
        if bit not in drivers:
            continue
        name, position = drivers[bit]
        cell = module["cells"][name]
        kind = cell["type"]
        pins = cell["connections"]
        inputs = {pin: bits for pin, bits in pins.items() if cell.get("port_directions", {}).get(pin) == "input"}
        width = len(pins.get("Y", pins.get("Q", [])))
        if kind in FLOPS:
            pending.append(pins["D"][position])
            for pin in ("CLK", "EN", "SRST", "ARST", "CE", "SET", "CLR", "AD", "ALOAD"):
                pending += pins.get(pin, [])
        elif kind in ("$logic_and", "$and", "$logic_or", "$or") and width == 1 and len(pins["A"]) == 1 \
                and ("0" if kind in ("$logic_and", "$and") else "1") in (of(pins["A"][0]), of(pins["B"][0])):
            continue
        elif kind == "$mux" and of(pins["S"][0]) in ("0", "1"):
            pending.append((pins["B"] if of(pins["S"][0]) == "1" else pins["A"])[position])
        elif kind in BITWISE and width > 1:
            for pin, bits in inputs.items():
                if pin == "S" and kind != "$bwmux":
                    pending += bits
                elif len(bits) == width:
                    pending.append(bits[position])
                elif len(bits) % width == 0:
                    pending += bits[position::width]
                else:
                    pending += bits
        elif kind in ARITHMETIC and width > 1:
            for bits in inputs.values():
                pending += bits[:position + 1]
        elif name not in whole:
            whole.add(name)
            for bits in inputs.values():
                pending += bits

    registers = []
    for name, cell in module["cells"].items():
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                registers.append((bit, sorted(names.get(bit, ())), bit in read))
    flop_bits = {bit for bit, _, _ in registers}
    whole_registers = {name for name, net in module["netnames"].items()
                       if not net.get("hide_name") and all(bit in flop_bits for bit in net["bits"])}
    return registers, widths, whole_registers


def unpacked_pairs(sources, widths):
    """Arrays with two unpacked dimensions, by name: (element width, elements in the inner one)."""
    arrays = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for packed, name, inner in re.findall(r"^\s*logic\s*(\[[^\]]+\])?\s*(\w+)\s*\[[^\]]+\]\s*\[([^\]]+)\]\s*;",
                                              text, re.M):
            arrays[name] = (packed, inner)
    shapes = {}
    for variable, word in widths.items():
        match = re.match(r"^(.*?)(\w+)\[\d+\]$", variable)
        if not match or match.group(2) not in arrays:
            continue
        packed, inner = arrays[match.group(2)]
        element = 1
        if packed:
            bounds = re.match(r"\[(\d+):(\d+)\]", packed)
            element = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else None
        if element is None:
            if not inner.isdigit():
                raise Failure("can't size the elements of %s" % variable)
            element = word // int(inner)
        if word % element:
            raise Failure("%s has %d bits, no whole number of %d-bit elements" % (variable, word, element))
        shapes[variable] = (element, word // element)
    return shapes


def unpacked_key(key, shapes, natural):
    """The RTL's bit name and SV reference for a netlist name in an array of two unpacked dimensions.

    The register list holds element 0 of each row in the row's highest bits. Synthesis names such
    a flop by its place in the row in the same way when it maps the array as a memory, and by
    element, element 0 first, when it splits the array into registers (natural).
    """
    match = re.match(r"^(.*)\[(\d+)\]$", key)
    if not match or match.group(1) not in shapes:
        return key, None
    element, count = shapes[match.group(1)]
    index = int(match.group(2))
    if match.group(1) in natural:
        row, bit = divmod(index, element)
        if row >= count:
            return key, None
        index = (count - 1 - row) * element + bit
    row, bit = divmod(index, element)
    reference = "%s[%d]" % (match.group(1), count - 1 - row) + ("[%d]" % bit if element > 1 else "")
    return "%s[%d]" % (match.group(1), index), reference


def array_naming(scan_flops, shapes, holders, registers):
    """For each array of two unpacked dimensions, whether its flops are named by element."""
    read_bits = {bit for bit, _, read in registers if read}
    natural = {}
    for array in {variable.rsplit("[", 1)[0] for variable in shapes}:
        faults = {}
        for choice in (False, True):
            held = set()
            rows = set()
            for path in scan_flops:
                name = register_name(path)
                row = name.rsplit("[", 1)[0]
                if row.rsplit("[", 1)[0] != array or row not in shapes:
                    continue
                rows.add(row)
                key, _ = unpacked_key(name, shapes, {row} if choice else set())
                held |= {bit for bit, _, _ in holders.get(key, ())}
            wanted = {bit for bit, names, _ in registers for _, variable, _ in names if variable in rows} & read_bits
            faults[choice] = len(wanted - held)
        natural[array] = faults[True] < faults[False]
    return {variable for variable in shapes if natural[variable.rsplit("[", 1)[0]]}


# benches

def port_values(module, generator):
    values = {}
    for port in module.ports:
        if module.direction.get(port) != "input" or port in CLOCKS or port in ("scan_en", "scan_in"):
            continue
        width = len(module.bits(port))
        value = 1 if port in HELD_HIGH else generator.getrandbits(width)
        values[port] = "%d'b%s" % (width, format(value, "0%db" % width))
    return values


def connections(module, values, netlist):
    lines = []
    for port in module.ports:
        if port in CLOCKS:
            value = "clock"
        elif port == "scan_en":
            value = "scan_en" if netlist else "1'b0"
        elif port == "scan_in":
            value = "scan_in" if netlist else "'0"
        elif port == "scan_out":
            value = "scan_out" if netlist else ""
        elif port in values:
            value = values[port]
        else:
            value = ""
        lines.append("    .%s(%s)" % (port, value))
    return ",\n".join(lines)


def hierarchical(names, netlist):
    """A macro as a hierarchical reference: escaped names in the netlist, plain ones in the RTL."""
    if not netlist:
        return "u_dut." + ".".join(names)
    return "u_dut." + ".".join(name if re.match(r"^[A-Za-z_]\w*$", name) else "\\%s " % name for name in names)


def memory_words(cell):
    return (128, 64, "rdata_out") if cell == "fakeregfile_128x64" else (32, 46, "rd_out")


def memory_files(work, memories, generator):
    contents = {}
    for index, (path, cell) in enumerate(memories):
        words, width, _ = memory_words(cell)
        data = [generator.getrandbits(width) for _ in range(words)]
        read = generator.getrandbits(width)
        with open(os.path.join(work, "memory_%d.hex" % index), "w") as handle:
            handle.write("".join("%x\n" % word for word in data))
        contents[path] = (data, read)
    return contents


def memory_deposit(memories, contents, netlist):
    lines = []
    for index, (path, cell) in enumerate(memories):
        _, width, read = memory_words(cell)
        reference = hierarchical(path, netlist)
        lines.append('    $readmemh("memory_%d.hex", %s.mem);' % (index, reference))
        lines.append("    %s.%s = %d'h%x;" % (reference, read, width, contents[path][1]))
    return "\n".join(lines)


def memory_dump(memories, netlist, prefix):
    lines = []
    for index, (path, cell) in enumerate(memories):
        _, _, read = memory_words(cell)
        reference = hierarchical(path, netlist)
        lines.append('    $writememh("%s_memory_%d.hex", %s.mem);' % (prefix, index, reference))
        lines.append('    $fwrite(reads, "%%h\\n", %s.%s);' % (reference, read))
    return "\n".join(lines)


def netlist_bench(work, module, chains, cycles, values, memories, contents):
    bench = """module scan_capture_tb;
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [{top}:0] scan_in = '0;
  wire [{top}:0] scan_out;
  logic [{top}:0] stimulus [{cycles}];
  integer responses;
  integer reads;

  {module} u_dut (
{connections}
  );

  always #{half} clock = ~clock;

  initial begin
    $readmemb("stimulus.txt", stimulus);

    // shift in
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = stimulus[cycle];
    end

    // The memories are loaded after the shift, which writes them at random.
    @(negedge clock);
    scan_en = 1'b0;
{deposit}

    // capture
    @(posedge clock);
    #1;
    reads = $fopen("netlist_reads.txt", "w");
{dump}
    $fclose(reads);

    // shift out
    @(negedge clock);
    scan_en = 1'b1;
    responses = $fopen("responses.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      $fwrite(responses, "%b\\n", scan_out);
    end
    $fclose(responses);
    $display("capture done after %0d shift cycles each way", {cycles});
    $finish;
  end
endmodule
""".format(top=chains - 1, cycles=cycles, module=module.name, half=PERIOD_NS // 2,
           connections=connections(module, values, True), deposit=memory_deposit(memories, contents, True),
           dump=memory_dump(memories, True, "netlist"))
    path = os.path.join(work, "scan_capture_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def rtl_bench(work, module, values, memories, contents, deposits, readback):
    lines = "\n".join("    u_dut.%s;" % deposit for deposit in deposits)
    reads = "\n".join('    $fwrite(state, "%%b\\n", u_dut.%s);' % name for name in readback)
    bench = """module scan_capture_rtl_tb;
  logic clock = 1'b0;
  integer state;
  integer reads;

  {module} u_dut (
{connections}
  );

  // The RTL's own assertions would judge a random state.
  initial begin
    $assertoff(0, u_dut);
    #1;
{lines}
{deposit}
    #{half};
    clock = 1'b1;
    #1;
    state = $fopen("rtl_state.txt", "w");
{reads}
    $fclose(state);
    reads = $fopen("rtl_reads.txt", "w");
{dump}
    $fclose(reads);
    $display("reference clocked once");
    $finish;
  end
endmodule
""".format(module=module.name, connections=connections(module, values, False), lines=lines, reads=reads,
           deposit=memory_deposit(memories, contents, False), dump=memory_dump(memories, False, "rtl"),
           half=PERIOD_NS // 2 - 1)
    path = os.path.join(work, "scan_capture_rtl_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def read_hex_words(path, words):
    with open(path) as handle:
        lines = [line.strip().lower() for line in handle if line.strip() and not line.startswith("//")]
    if len(lines) != words:
        raise Failure("%s holds %d words, not %d" % (path, len(lines), words))
    return lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("usage: ", 1)[1])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                            "tools", "sim_capture.sh"))
    args = parser.parse_args()

    started = time.time()
    failures = []
    try:
        for tool in ("yosys",):
            if not shutil.which(tool):
                raise Failure("%s is not on PATH" % tool)
        for path in args.netlist + args.model + args.rtl + [args.simulator]:
            if not os.path.exists(path):
                raise Failure("missing %s" % path)
        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        print("seed: %d" % args.seed)

        # netlist and chains
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure("no module %s in %s" % (args.top, " ".join(args.netlist)))
        top = modules[args.top]
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        models, outputs = cell_models(work, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), used, args.model)
        outputs.update(read_model_outputs(args.model))
        macros = {name for name in read_model_outputs(args.model) if name.startswith("fake")}

        order = Chains(modules, outputs)
        chains = []
        for chain in range(args.chains):
            start, flops, inversions = order.segment(top, "scan_out[%d]" % chain)
            if start != "scan_in[%d]" % chain:
                raise Failure("chain %d: scan_out[%d] is reached from %s" % (chain, chain, start))
            chains.append((flops, inversions))
            print("chain %d: %d flops" % (chain, len(flops)))
        placed = collections.Counter(path for flops, _ in chains for path, _ in flops)
        scan_flops = []
        for path, cell in flop_paths(modules, top):
            if SPARE_FLOP.search(path):
                continue
            if not is_flop(cell):
                if not SYNCHRONIZER_STAGE.search(register_name(path)):
                    failures.append("flop %s (%s) is neither a scan flop nor a synchronizer stage" % (path, cell))
                continue
            scan_flops.append(path)
            if placed[path] != 1:
                failures.append("scan flop %s is on %d chains" % (path, placed[path]))
        if any(SPARE_FLOP.search(path) for path in placed):
            failures.append("a spare flop is on a chain")

        # RTL register bits held by each scan flop
        registers, widths, whole_registers = rtl_registers(work, args.top, args.rtl, args.model)
        shapes = unpacked_pairs(args.rtl, widths)
        holders = {}
        for bit, names, read in registers:
            for key, variable, position in names:
                holders.setdefault(key, set()).add((bit, variable, position))
        natural = array_naming(scan_flops, shapes, holders, registers)
        for array in sorted({variable.rsplit("[", 1)[0] for variable in shapes}):
            print("rtl: %s has two unpacked dimensions, flops named %s" % (
                array, "by element" if any(variable.startswith(array + "[") for variable in natural)
                else "by place in the row"))
        held = collections.defaultdict(list)
        place = {}
        for path in scan_flops:
            key, reference = unpacked_key(register_name(path), shapes, natural)
            bits = holders.get(key)
            if not bits:
                failures.append("scan flop %s maps to no RTL register bit" % path)
                continue
            for bit, variable, position in bits:
                held[bit].append(path)
            place[path] = (reference, None) if reference else next((variable, position) for _, variable, position in bits)
        unread = []
        for bit, names, read in registers:
            if bit in held:
                continue
            if any(SYNCHRONIZER_STAGE.search(key) for key, _, _ in names):
                continue
            if read:
                failures.append("RTL register bit %s is held by no scan flop" % (names[0][0] if names else bit))
            else:
                unread.append(names[0][0] if names else str(bit))
        merged = [bit for bit, paths in held.items() if len(paths) > 1]
        print("rtl: %d register bits, %d held by scan flops, %d unread and left out by synthesis, %d held twice"
              % (len(registers), len(held), len(unread), len(merged)))
        with open(os.path.join(work, "unread_bits.txt"), "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(unread)))
        if failures:
            raise Failure("%d mapping faults" % len(failures))

        # random state, inputs and memory contents
        generator = random.Random(args.seed)
        state = {path: generator.getrandbits(1) for path in sorted(scan_flops)}
        values = port_values(top, generator)
        memories = sorted(macro_paths(modules, top, macros))
        contents = memory_files(work, memories, generator)
        longest = max(len(flops) for flops, _ in chains)
        stimulus = []
        for flops, inversions in chains:
            bits = [generator.getrandbits(1) for _ in range(longest)]
            length = len(flops)
            for position, (path, after) in enumerate(flops):
                bits[longest - length + position] = state[path] ^ ((inversions - after) & 1)
            stimulus.append(bits)
        with open(os.path.join(work, "stimulus.txt"), "w") as handle:
            for cycle in range(longest):
                handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

        # netlist run
        bench = netlist_bench(work, top, args.chains, longest, values, memories, contents)
        for name in ("responses.txt", "netlist_reads.txt", "rtl_state.txt", "rtl_reads.txt"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))
        files = [bench, models] + [os.path.abspath(path) for path in args.model + args.netlist]
        netlist_seconds = run([args.simulator, os.path.join(work, "netlist"), "scan_capture_tb", str(args.threads)]
                              + files, os.path.join(work, "netlist.log"), 1800, cwd=work)

        # reference run
        # Whole registers are written at once, since a bit of a packed array of several dimensions
        # has no name of its own; a register with other bits beside it is written bit by bit.
        values_of = collections.defaultdict(dict)
        deposits = []
        readback = []
        for path in scan_flops:
            variable, position = place[path]
            if position is None:
                deposits.append("%s = 1'b%d" % (variable, state[path]))
                readback.append(variable)
            else:
                values_of[variable][position] = state[path]
        for variable in sorted(values_of):
            width = widths[variable]
            if variable in whole_registers:
                bits = "".join(str(values_of[variable].get(position, 0)) for position in reversed(range(width)))
                deposits.append("%s = type(u_dut.%s)'(%d'b%s)" % (variable, variable, width, bits))
                readback.append(variable)
            else:
                for position, value in sorted(values_of[variable].items()):
                    deposits.append("%s[%d] = 1'b%d" % (variable, position, value))
                    readback.append("%s[%d]" % (variable, position))
        bench = rtl_bench(work, top, values, memories, contents, deposits, readback)
        rtl_files = [bench] + [os.path.abspath(path) for path in args.rtl + args.model]
        rtl_seconds = run([args.simulator, os.path.join(work, "rtl"), "scan_capture_rtl_tb", str(args.threads),
                           "-DSYNTHESIS"] + rtl_files, os.path.join(work, "rtl.log"), 1800, cwd=work)
        print("simulation: %d shift cycles each way, netlist %.0f s, reference %.0f s"
              % (longest, netlist_seconds, rtl_seconds))

        # responses
        with open(os.path.join(work, "responses.txt")) as handle:
            lines = handle.read().split()
        if len(lines) != longest or any(len(line) != args.chains for line in lines):
            raise Failure("responses.txt holds %d readable lines of %d" % (len(lines), longest))
        with open(os.path.join(work, "rtl_state.txt")) as handle:
            words = handle.read().split()
        if len(words) != len(readback):
            raise Failure("rtl_state.txt holds %d values of %d" % (len(words), len(readback)))
        reference = {}
        single = {variable for variable, position in place.values() if position is None}
        for name, word in zip(readback, words):
            if name in widths:
                if len(word) != widths[name]:
                    raise Failure("rtl_state.txt gives %s %d bits, not %d" % (name, len(word), widths[name]))
                for position in range(widths[name]):
                    reference[(name, position)] = word[widths[name] - 1 - position]
            elif name in single:
                reference[(name, None)] = word
            else:
                variable, position = re.match(r"(.*)\[(\d+)\]$", name).groups()
                reference[(variable, int(position))] = word

        compared = 0
        changed = 0
        wrong = []
        unknown = []
        reference_unknown = []
        for chain, (flops, _) in enumerate(chains):
            for position, (path, after) in enumerate(flops):
                seen = lines[position][args.chains - 1 - chain]
                expected = reference[place[path]]
                if expected not in ("0", "1"):
                    reference_unknown.append(path)
                    continue
                if seen not in ("0", "1"):
                    unknown.append(path)
                    continue
                compared += 1
                changed += int(expected) != state[path]
                if int(seen) ^ (after & 1) != int(expected):
                    wrong.append((path, expected))
        print("flops: %d compared, %d mismatches, %d X captures, %d unknown in the reference, "
              "%d changed by the capture" % (compared, len(wrong), len(unknown), len(reference_unknown), changed))
        if compared and not changed:
            failures.append("capture: no flop changed at the capture edge")
        with open(os.path.join(work, "faults.txt"), "w") as handle:
            handle.write("".join("mismatch %s, RTL %s\n" % item for item in wrong))
            handle.write("".join("X %s\n" % path for path in unknown + reference_unknown))
        for path, expected in wrong[:20]:
            failures.append("capture %s holds %s, the RTL %s" % (path, "1" if expected == "0" else "0", expected))
        for path in unknown[:20]:
            failures.append("capture %s captured X" % path)
        # The RTL gives X where the random state indexes past the end of an array, which reset
        # never lets happen. Those flops are listed and left out of the comparison.
        for path in reference_unknown[:20]:
            print("note: %s is unknown in the RTL reference, not compared" % path)
        if len(wrong) + len(unknown) > 40:
            failures.append("capture: and more, %d faults in all (faults.txt)" % (len(wrong) + len(unknown)))

        # memories after the capture edge
        memory_faults = 0
        memory_unknown = 0
        memory_written = 0
        with open(os.path.join(work, "netlist_reads.txt")) as handle:
            netlist_reads = handle.read().split()
        with open(os.path.join(work, "rtl_reads.txt")) as handle:
            rtl_reads = handle.read().split()
        if len(netlist_reads) != len(memories) or len(rtl_reads) != len(memories):
            raise Failure("the read registers of %d memories were not all written" % len(memories))
        for index, (path, cell) in enumerate(memories):
            words = memory_words(cell)[0]
            netlist_words = read_hex_words(os.path.join(work, "netlist_memory_%d.hex" % index), words)
            rtl_words = read_hex_words(os.path.join(work, "rtl_memory_%d.hex" % index), words)
            data, read = contents[path]
            before = ["%x" % value for value in data + [read]]
            for word, (left, right) in enumerate(zip(netlist_words + [netlist_reads[index].lower()],
                                                     rtl_words + [rtl_reads[index].lower()])):
                memory_written += left.lstrip("0") != before[word].lstrip("0")
                if "x" in left or "x" in right:
                    memory_unknown += 1
                if left != right:
                    memory_faults += 1
                    if memory_faults <= 10:
                        failures.append("memory %s %s is %s, in the RTL %s"
                                        % (".".join(path), "word %d" % word if word < words else "read data", left, right))
        print("memories: %d compared after the capture edge, %d words or read registers differ, %d hold X, "
              "%d changed by the capture" % (len(memories), memory_faults, memory_unknown, memory_written))
    except Exception as error:
        for failure in failures:
            print("FAIL %s" % failure)
        kind = "" if isinstance(error, (Failure, OSError)) else "%s in the script, " % type(error).__name__
        print("FAIL scan-capture: %s%s" % (kind, error))
        return 1

    for failure in failures:
        print("FAIL %s" % failure)
    verdict = "FAIL" if failures else "PASS"
    print("%s scan-capture: %s, %d chains, seed %d, %.0f s" % (verdict, args.top, args.chains, args.seed,
                                                               time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
