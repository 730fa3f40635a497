"""Scan shift of a gate netlist in simulation, with cell models built from the kit's Liberty.

Each chain is traced in the netlist from its scan_out bit back to its scan_in bit. The netlist is then
simulated in shift mode with a random stream on every chain input, random values on every other
data input, and the functional clocks running at another rate. A chain passes when its output
repeats its input after exactly as many cycles as it has flops, inverted as often as the netlist says.
"""

import argparse
import gzip
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_netlist
from gate_netlist import NetlistError

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)")
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
EXTRA_CYCLES = 200
SHOWN = 5


class CheckError(Exception):
    """The netlist or the simulation can't be judged, which fails the check."""


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error.strerror}")
    if finished.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-5:]
        raise CheckError(f"{command[0]} stopped with exit {finished.returncode}; see {log_path}: "
                         + " | ".join(tail))


# Cell models

def used_masters(modules, top):
    masters = set()
    seen = set()
    stack = [top]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance in modules[name].instances:
            if instance.master in modules:
                stack.append(instance.master)
            else:
                masters.add(instance.master)
    return masters


def liberty_files(vts, corner_tag):
    files = []
    for vt in sorted(vts):
        tag = VT_TAGS[vt]
        for group in LIBERTY_GROUPS:
            folder = os.path.join(KIT, "lib", "NLDM")
            pattern = re.compile(rf"asap7sc7p5t_{group}_{tag}_{corner_tag}_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(folder) if pattern.match(name))
            if len(found) != 1:
                raise CheckError(f"{len(found)} Liberty files of {group} {tag} {corner_tag} in {folder}")
            files.append(os.path.join(folder, found[0]))
    return files


def clock_gate_model(name):
    # The kit's Liberty describes its clock gates by a state table, which the Liberty reader
    # leaves out, so their model is written here.
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(masters, models, work):
    """Writes one Verilog file of models for the masters, and returns it with each model's pin directions."""
    vts = {KIT_CELL.search(master).group(1) for master in masters if KIT_CELL.search(master)}
    texts = []
    if vts:
        copies = []
        for path in liberty_files(vts, "TT"):
            copy = os.path.join(work, os.path.basename(path).replace(".gz", ""))
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(copy, "w") as target:
                shutil.copyfileobj(source, target)
            copies.append(copy)
        generated = os.path.join(work, "liberty_cells.v")
        script = f"read_liberty -ignore_miss_func {' '.join(copies)}; write_verilog -noattr {generated}"
        run(["yosys", "-q", "-p", script], os.path.join(work, "liberty_cells.log"))
        with open(generated) as handle:
            texts.append(handle.read())
    for path in models:
        try:
            with open(path) as handle:
                texts.append(handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")

    directions = port_directions("\n".join(texts))
    for master in sorted(masters - set(directions)):
        if CLOCK_GATE.match(master):
            texts.append(clock_gate_model(master))
        elif PHYSICAL_ONLY.match(master):
            texts.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for {master}, neither in the kit's Liberty nor among the models given")
    directions = port_directions("\n".join(texts))
    path = os.path.join(work, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("\n".join(texts))
    return path, directions


def port_directions(text):
    """The direction and width of each port of each module, from ANSI or plain declarations."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                             r"([\w\s,]*?)(?=;|\)|\b(?:input|output|inout)\b)")
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        name, body = match.groups()
        ports = {}
        for kind, high, low, names in declaration.findall(body):
            span = (int(high), int(low)) if high else None
            for port in re.findall(r"\w+", names):
                ports[port] = (kind, span)
        found[name] = ports
    return found


# Chains in the netlist

def bus_bits(name, span):
    """Bit names of a port, most significant first."""
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        return self.directions.get(master, {}).get(pin, (None, None))[0]

    def pin_bits(self, instance):
        """Each (pin bit name, net bit) of an instance."""
        pairs = []
        for pin, bits in instance.pins.items():
            if instance.master in self.modules:
                names = self.modules[instance.master].bits(pin)
                if len(names) != len(bits):
                    raise CheckError(f"{instance.name}: pin {pin} has {len(names)} bits and takes {len(bits)}")
                pairs += list(zip(names, bits))
            elif bits:
                span = self.directions.get(instance.master, {}).get(pin, (None, None))[1]
                names = bus_bits(pin, span)
                if len(names) != len(bits):
                    raise CheckError(f"{instance.name}: pin {pin} of {instance.master} has {len(names)} bits "
                                     f"and takes {len(bits)}")
                pairs += list(zip(names, bits))
        return pairs

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for instance in module.instances:
                for pin, net in self.pin_bits(instance):
                    pin_name = re.sub(r"\[\d+\]$", "", pin)
                    if self.direction(instance.master, pin_name) == "output":
                        if net in drivers:
                            raise CheckError(f"{name}: net {net} has two drivers, {drivers[net][0].name} "
                                             f"and {instance.name}")
                        drivers[net] = (instance, pin)
            for left, right in module.aliases:
                if left in drivers:
                    raise CheckError(f"{name}: net {left} is both assigned and driven")
                drivers[left] = ("alias", right)
            self.drivers[name] = drivers
        return self.drivers[name]

    def input_bit(self, module, instance, pin):
        for pin_name, net in self.pin_bits(instance):
            if pin_name == pin:
                return net
        raise CheckError(f"{module}: {instance.name} has no connection on {pin}")

    def trace(self, module_name, port_index, prefix):
        """Walks chain port_index of a module back from its scan_out bit.

        Returns the flops from scan_in to scan_out and the number of inversions."""
        module = self.modules[module_name]
        inputs = set(module.port_bits("input"))
        drivers = self.driver_map(module_name)
        net = f"scan_out[{port_index}]"
        flops = []
        inversions = 0
        visited = set()
        for _ in range(100000):
            if net == f"scan_in[{port_index}]":
                flops.reverse()
                return flops, inversions
            if net in inputs:
                raise CheckError(f"chain {port_index} of {module_name} starts at port {net}")
            found = drivers.get(net)
            if found is None:
                raise CheckError(f"chain {port_index} of {module_name}: net {net} has no driver")
            if found[0] == "alias":
                net = found[1]
                continue
            instance, pin = found
            if id(instance) in visited:
                raise CheckError(f"chain {port_index} of {module_name} loops at {instance.name}")
            visited.add(id(instance))
            master = instance.master
            if master in self.modules:
                inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if inner is None:
                    raise CheckError(f"chain {port_index} of {module_name} leaves {instance.name} at {pin}")
                inner_flops, inner_inversions = self.trace(master, int(inner.group(1)), f"{prefix}{instance.name}/")
                flops += reversed(inner_flops)
                inversions += inner_inversions
                net = self.input_bit(module_name, instance, f"scan_in[{inner.group(1)}]")
            elif SCAN_FLOP.match(master):
                flops.append(prefix + instance.name)
                inversions += pin.endswith("N")
                net = self.input_bit(module_name, instance, "SI")
            elif REPEATER.match(master):
                inversions += "INV" in master
                net = self.input_bit(module_name, instance, "A")
            else:
                raise CheckError(f"chain {port_index} of {module_name} passes through {instance.name} ({master})")
        raise CheckError(f"chain {port_index} of {module_name} is longer than it can be")

    def read_nets(self, module_name):
        module = self.modules[module_name]
        nets = set(module.port_bits("output")) | {right for _, right in module.aliases}
        for instance in module.instances:
            for pin, net in self.pin_bits(instance):
                if self.direction(instance.master, re.sub(r"\[\d+\]$", "", pin)) != "output":
                    nets.add(net)
        return nets

    def is_spare(self, module_name, instance, read_nets):
        """A spare flop for metal-only changes has every input on a tie cell and its output read by
        nothing. It stays off the chains until an ECO wires it in."""
        drivers = self.driver_map(module_name)
        for pin, net in self.pin_bits(instance):
            if self.direction(instance.master, pin) == "output":
                if net in read_nets:
                    return False
            else:
                found = drivers.get(net)
                if found is None or found[0] == "alias" or not TIE_CELL.match(found[0].master):
                    return False
        return True

    def flops(self, module_name, prefix=""):
        """Every flop by name, and the spare flops among them."""
        found = []
        spares = []
        read_nets = self.read_nets(module_name)
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                inner, inner_spares = self.flops(instance.master, f"{prefix}{instance.name}/")
                found += inner
                spares += inner_spares
            elif FLOP.match(instance.master):
                found.append(prefix + instance.name)
                if self.is_spare(module_name, instance, read_nets):
                    spares.append(prefix + instance.name)
        return found, spares


# Simulation

def harness(top, module, chains, scan_clocks, other_clocks, held, cycles, output, seed):
    """A bench that shifts for the given cycles.

    At each falling edge it gives new inputs and writes them beside scan_out, which the rising edge
    before has set, so a chain of n flops shows an input n lines later."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_harness;", ""]
    connections = []
    random_inputs = []
    for name in module.port_order:
        bits = module.bits(name)
        width = len(bits)
        declared = f"[{width - 1}:0] " if module.ranges.get(name) else ""
        kind = module.ports[name]
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {declared}{name};")
        connections.append(f"    .{name}({name})")
        if kind == "input" and name not in scan_clocks + other_clocks + list(held) + ["scan_in"]:
            random_inputs.append(name)
    lines += [
        "",
        "  logic scan_clock = 1'b0;",
        "  logic other_clock = 1'b0;",
        "  integer file;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // The scan clock has a period of 10 ns, the functional clocks one of 7 ns",
        "  always #5 scan_clock = ~scan_clock;",
        "  always #3.5 other_clock = ~other_clock;",
    ]
    for name in scan_clocks:
        lines.append(f"  assign {name} = scan_clock;")
    for name in other_clocks:
        lines.append(f"  assign {name} = other_clock;")
    lines += ["", "  initial begin", f"    file = $fopen(\"{output}\", \"w\");", f"    void'($urandom({seed}));"]
    for name, value in held.items():
        lines.append(f"    {name} = {value};")
    lines += [
        f"    repeat ({cycles}) begin",
        "      @(negedge scan_clock);",
        f"      scan_in = {{{', '.join(['$urandom'] * ((chains + 31) // 32))}}};",
    ]
    for name in random_inputs:
        words = (len(module.bits(name)) + 31) // 32
        lines.append(f"      {name} = {{{', '.join(['$urandom'] * words)}}};")
    lines += [
        f"      $fwrite(file, \"%b %b\\n\", scan_in, scan_out);",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def measured_latency(inputs, outputs, chain, length, parity):
    """The delay and inversion that make the chain's output follow its input, or None.

    The run starts with every flop unknown, so from the delay on the output must be known too."""
    stream_in = [row[chain] for row in inputs]
    stream_out = [row[chain] for row in outputs]
    if None in stream_in:
        raise CheckError(f"chain {chain}: the bench gave an unknown input")
    cycles = len(stream_in)
    candidates = [length] + [delay for delay in range(1, cycles - 64) if delay != length]
    for delay in candidates:
        for inverted in (parity, 1 - parity):
            if all(stream_out[t] == stream_in[t - delay] ^ inverted for t in range(delay, cycles)):
                return delay, inverted
    return None


def unknown_after(outputs, chain, length):
    """The first cycle from the chain's length on at which its output is unknown, or None."""
    for cycle in range(length, len(outputs)):
        if outputs[cycle][chain] is None:
            return cycle
    return None


def read_trace(path, chains):
    """Each line's scan_in and scan_out as lists of bits, chain 0 first, None where unknown."""
    inputs = []
    outputs = []
    values = {"0": 0, "1": 1}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2 or not all(re.fullmatch(rf"[01xXzZ]{{{chains}}}", field) for field in fields):
                    raise CheckError(f"{path} line {number}: cannot read {line.strip()!r}")
                inputs.append([values.get(bit) for bit in reversed(fields[0])])
                outputs.append([values.get(bit) for bit in reversed(fields[1])])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains on scan_in and scan_out")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--scan-clock", action="append", default=[], help="port that takes the scan clock")
    parser.add_argument("--other-clock", action="append", default=[], help="functional clock port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--work", required=True, help="folder for the models, the bench and the build")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files appended to it")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if not re.fullmatch(r"\w+", name) or value not in ("0", "1"):
                raise CheckError(f"cannot read --hold {item}")
            held[name] = value
        if os.path.exists(args.work):
            shutil.rmtree(args.work)
        os.makedirs(args.work)

        try:
            modules = gate_netlist.read(args.netlist)
        except NetlistError as error:
            raise CheckError(str(error))
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        for name in args.scan_clock + args.other_clock + list(held):
            if top.ports.get(name) != "input":
                raise CheckError(f"{args.top} has no input {name}")
        if len(top.bits("scan_in")) != args.chains or len(top.bits("scan_out")) != args.chains:
            raise CheckError(f"scan_in and scan_out of {args.top} are not {args.chains} bits wide")

        models, directions = cell_models(used_masters(modules, args.top), args.model, args.work)
        design = Design(modules, directions)
        design.driver_map(args.top)
        traced = {}
        failures = []
        for chain in range(args.chains):
            try:
                traced[chain] = design.trace(args.top, chain, "")
            except CheckError as error:
                failures.append(str(error))
        on_chains = [flop for flops, _ in traced.values() for flop in flops]
        every_flop, spares = design.flops(args.top)
        spares = set(spares) - set(on_chains)
        every_flop = [flop for flop in every_flop if flop not in spares]
        missing = sorted(set(every_flop) - set(on_chains))
        if missing:
            failures.append(f"flops on no chain: {len(missing)} of {len(every_flop)}, such as {missing[0]}")
        repeated = len(on_chains) - len(set(on_chains))
        if repeated:
            failures.append(f"flops on more than one chain: {repeated}")
        if not traced:
            raise CheckError("no chain could be traced: " + "; ".join(failures[:SHOWN]))

        # Simulation
        longest = max(len(flops) for flops, _ in traced.values())
        cycles = longest + EXTRA_CYCLES
        output = os.path.abspath(os.path.join(args.work, "shift.txt"))
        bench = os.path.join(args.work, "scan_shift_harness.sv")
        with open(bench, "w") as handle:
            handle.write(harness(args.top, top, args.chains, args.scan_clock, args.other_clock, held, cycles,
                                 output, args.seed))
        if not shlex.split(args.simulator):
            raise CheckError("no simulator command was given")
        command = shlex.split(args.simulator) + [bench, models] + args.netlist
        run(command, os.path.join(args.work, "simulation.log"))
        inputs, outputs = read_trace(output, args.chains)
        if len(inputs) != cycles:
            raise CheckError(f"the run wrote {len(inputs)} cycles, not {cycles}")
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(2)

    print(f"scan shift {args.top}: {args.chains} chains, {len(on_chains)} flops on them, "
          f"{len(spares)} spare flops off them, {cycles} cycles shifted from an unknown state")
    lengths = []
    for chain in sorted(traced):
        flops, inversions = traced[chain]
        parity = inversions % 2
        found = measured_latency(inputs, outputs, chain, len(flops), parity)
        unknown = unknown_after(outputs, chain, len(flops))
        if found is None and unknown is not None:
            failures.append(f"chain {chain}: its output is still unknown in cycle {unknown}, "
                            f"after {len(flops)} cycles of shifting")
        elif found is None:
            failures.append(f"chain {chain}: its output follows no delayed copy of its input "
                            f"({len(flops)} flops traced, from {flops[0] if flops else 'none'})")
        elif found[0] != len(flops):
            failures.append(f"chain {chain}: shifts in {found[0]} cycles, but {len(flops)} flops are on it")
        elif found[1] != parity:
            failures.append(f"chain {chain}: {'inverts' if found[1] else 'keeps'} the data, "
                            f"where its {inversions} inverting stages say otherwise")
        else:
            lengths.append(len(flops))
    if lengths:
        print(f"    {len(lengths)} chains shift by their flop count, {min(lengths)} to {max(lengths)} flops")
    for failure in failures[:SHOWN]:
        print(f"    {failure}")
    if len(failures) > SHOWN:
        print(f"    and {len(failures) - SHOWN} more")
    print("scan shift: FAIL" if failures else "scan shift: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
