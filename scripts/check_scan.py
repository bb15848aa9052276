#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
COMPARED_BITS = 256

LEVELS = {
    "tile": {
        "module": "mta_tile",
        "chains": 4,
        "entry_registers": 0,
        "clocks": ["clk"],
        "held_high": ["scan_en", "sync_rst_n"],
        "parts": [],
        "models": [],
    },
    "top": {
        "module": "mta_top",
        "chains": 11,
        "entry_registers": 8,
        "clocks": ["clk", "ring_clk"],
        "held_high": ["scan_en", "rst_n", "ring_rst_n"],
        "parts": ["tile"],
        "models": ["rtl/sim/fakeram7_64x256.sv"],
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
ENTRY_FLOP = re.compile(r"^DFFHQNx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def run(command, log, seconds):
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {seconds} s, see {log}")
    if done.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {done.returncode}, see {log}\n{tail}")


def write_netlist(odb, netlist, work):
    if not odb.is_file():
        raise CheckError(f"no database {odb}")
    script = work / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)], work / f"write_{netlist.stem}.log", 600)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no {netlist}")


# Netlist reading
# Nets are kept as strings: a bus bit is "name[3]" whether the netlist escapes it or not,
# as OpenROAD names it, and a constant is "const0" or "const1".
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{b}]" for b in range(high, low + step, step)]


def read_reference(tokens, i, path):
    token = tokens[i]
    if token.startswith("\\"):
        return [token[1:]], i + 1
    if re.match(r"\d+'", token):
        digits = token.split("'")[1][1:].replace("_", "")
        if len(digits) != 1 or digits not in "01":
            raise CheckError(f"{path}: constant {token} is not read")
        return [f"const{digits}"], i + 1
    if not re.match(r"[A-Za-z_]", token):
        raise CheckError(f"{path}: unexpected '{token}' where a net should be")
    if tokens[i + 1] != "[":
        return [token], i + 1
    high = int(tokens[i + 2])
    if tokens[i + 3] == ":":
        low = int(tokens[i + 4])
        step = -1 if high >= low else 1
        return [f"{token}[{b}]" for b in range(high, low + step, step)], i + 6
    return [f"{token}[{high}]"], i + 4


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    module = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "module":
            module = Module(tokens[i + 1].lstrip("\\"))
            modules[module.name] = module
            i = tokens.index(";", i) + 1
        elif token == "endmodule":
            module = None
            i += 1
        elif module is None:
            raise CheckError(f"{path}: unexpected '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", i)
            width = None
            j = i + 1
            if tokens[j] == "[":
                width = (int(tokens[j + 1]), int(tokens[j + 3]))
                j += 5
            if token != "wire":
                for name in tokens[j:end]:
                    if name != ",":
                        module.ports[name.lstrip("\\")] = (token, width)
            i = end + 1
        elif token == "assign":
            left, j = read_reference(tokens, i + 1, path)
            if tokens[j] != "=":
                raise CheckError(f"{path}: cannot read the assign of {left[0]}")
            right, j = read_reference(tokens, j + 1, path)
            if tokens[j] != ";" or len(left) != len(right):
                raise CheckError(f"{path}: cannot read the assign of {left[0]}")
            module.aliases.extend(zip(left, right))
            i = j + 1
        else:
            master = token
            name = tokens[i + 1].lstrip("\\")
            if tokens[i + 2] != "(":
                raise CheckError(f"{path}: cannot read the statement at {master} {name}")
            pins = {}
            j = i + 3
            while tokens[j] == ".":
                pin = tokens[j + 1].lstrip("\\")
                if tokens[j + 2] != "(":
                    raise CheckError(f"{path}: cannot read pin {pin} of {name}")
                j += 3
                nets = []
                while tokens[j] != ")":
                    if tokens[j] in ("{", "}", ","):
                        j += 1
                        continue
                    found, j = read_reference(tokens, j, path)
                    nets.extend(found)
                pins[pin] = nets
                j += 1
                if tokens[j] == ",":
                    j += 1
            if tokens[j] != ")" or tokens[j + 1] != ";":
                raise CheckError(f"{path}: cannot read the pins of {name}")
            module.instances.append((master, name, pins))
            i = j + 2


# Flattening
# A hardened block (the tile in the top) is expanded in place, with its instance name and
# a slash in front of its own names. Cells without connections (taps, fill) are dropped.
def flatten(modules, top):
    cells = []
    aliases = []
    physical = set()

    def expand(module, prefix, outside):
        def net(name):
            return name if name.startswith("const") else outside.get(name, prefix + name)

        for left, right in module.aliases:
            aliases.append((net(left), net(right)))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                inside = {}
                for pin, nets in pins.items():
                    bits = [pin] if "[" in pin else child.port_bits(pin)
                    if len(bits) != len(nets):
                        raise CheckError(f"{prefix}{name}: {len(nets)} nets on {len(bits)} bits of {pin}")
                    inside.update({bit: net(n) for bit, n in zip(bits, nets)})
                expand(child, f"{prefix}{name}/", inside)
                continue
            if not pins:
                physical.add(master)
                continue
            flat_pins = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat_pins[pin] = net(nets[0])
                elif nets:
                    flat_pins.update({f"{pin}[{len(nets) - 1 - b}]": net(n) for b, n in enumerate(nets)})
            cells.append((master, prefix + name, flat_pins))

    expand(modules[top], "", {})
    return cells, aliases, physical


# Chain tracing
# Repair may put buffers or inverters between two flops of a chain, so each step searches
# through them for the next scan input or the chain's output port.
class Chains:
    def __init__(self, cells, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.cells = {name: (master, pins) for master, name, pins in cells}
        self.loads = {}
        for master, name, pins in cells:
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def next_steps(self, net, end):
        steps = []
        front = [(net, 0)]
        seen = {net}
        while front:
            net, inverters = front.pop()
            if net == end:
                steps.append((None, inverters))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    steps.append((name, inverters))
                elif ENTRY_FLOP.match(master) and pin == "D":
                    # a plain entry register that shifts in both modes
                    steps.append((name, inverters))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                    out = self.find(pins["Y"])
                    if out not in seen:
                        seen.add(out)
                        front.append((out, inverters + (1 if INVERTER.match(master) else 0)))
        return steps

    def trace(self, start, end):
        """Returns the flops from start to end in order, the inverters between them, and a problem."""
        flops = []
        inverters = 0
        visited = set()
        net = self.find(start)
        end = self.find(end)
        while True:
            steps = self.next_steps(net, end)
            if not steps:
                return flops, inverters, f"ends after {len(flops)} flops at net {net}"
            if len(steps) > 1:
                return flops, inverters, f"forks after {len(flops)} flops at net {net}"
            flop, path_inverters = steps[0]
            inverters += path_inverters
            if flop is None:
                return flops, inverters, None
            if flop in visited:
                return flops, inverters, f"loops back to {flop}"
            visited.add(flop)
            flops.append(flop)
            master, pins = self.cells[flop]
            if "QN" not in pins:
                return flops, inverters, f"{flop} drives nothing from QN"
            net = self.find(pins["QN"])


# Cell models
# Yosys builds each cell's model from the Liberty functions. The Liberty leaves out the
# clock gates, so their models come from tb/models/.
def cell_models(masters, physical, level_models, work):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty in {PLATFORM}/lib/NLDM")
            libraries.append(found[-1])
    models = work / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log", 600)
    modeled = set(re.findall(r"^module (\S+?)\(", models.read_text(), flags=re.M))
    for model in level_models:
        modeled.update(re.findall(r"^module\s+(\w+)", model.read_text(), flags=re.M))

    # Physical cells have no function and get empty modules.
    stubs = work / "physical.v"
    stubs.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(physical - masters)))

    own = []
    missing = []
    for master in sorted(masters):
        own_model = ROOT / "tb" / "models" / f"{master}.sv"
        if own_model.is_file():
            own.append(own_model)
        elif master not in modeled:
            missing.append(master)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    return [models, stubs] + own


# Testbench
def write_bench(module, level, cycles, path):
    settings = LEVELS[level]
    chains = settings["chains"]
    connections = []
    for port, (direction, width) in module.ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in settings["clocks"]:
            connections.append(f".{port}(clock)")
        elif port in settings["held_high"]:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    missing = {"scan_in", "scan_out", *settings["clocks"], "scan_en"} - set(module.ports)
    if missing:
        raise CheckError(f"{module.name} has no port {', '.join(sorted(missing))}")
    joined = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns / 1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;

  {module.name} dut (
    {joined}
  );

  // Each cycle applies a new bit to every chain and samples the outputs just before the
  // rising edge, so a chain of n flops shows its input n cycles later.
  initial begin
    void'($urandom(1));
    for (int t = 0; t < {cycles}; t++) begin
      scan_in = {chains}'($urandom);
      #4;
      $display("SHIFT %0d %b %b", t, scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""")


# Comparison
def measure(inputs, outputs, longest):
    """Every (delay, inverted) at which the output repeats the input over the compared window."""
    matches = []
    cycles = len(inputs)
    for delay in range(0, longest + 1):
        window = range(delay, cycles)
        if len(window) < COMPARED_BITS:
            break
        for inverted in (0, 1):
            if all(outputs[t] == inputs[t - delay] ^ inverted for t in window):
                matches.append((delay, inverted))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", default="4_cts", help="database stage, e.g. 3_place or 6_final")
    parser.add_argument("--part-stage", default="6_final", help="stage of the hardened blocks inside the level")
    parser.add_argument("--netlist", help="simulate this netlist of the level instead of writing one")
    parser.add_argument("--work", help="folder for the netlists and the simulation, default build/checks")
    arguments = parser.parse_args()

    settings = LEVELS[arguments.level]
    work_root = Path(arguments.work).resolve() if arguments.work else ROOT / "build" / "checks"
    work = work_root / f"scan_{arguments.level}"
    if arguments.netlist:
        work = work.with_name(f"{work.name}_{Path(arguments.netlist).stem}")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")

    # Netlists
    netlists = []
    for part in settings["parts"]:
        part_module = LEVELS[part]["module"]
        odb = ROOT / "build" / part / "results" / "asap7" / part_module / "base" / f"{arguments.part_stage}.odb"
        netlists.append(work / f"{part_module}.v")
        write_netlist(odb, netlists[-1], work)
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
        source = arguments.netlist
    else:
        odb = ROOT / "build" / arguments.level / "results" / "asap7" / settings["module"] / "base" / f"{arguments.stage}.odb"
        netlist = work / f"{settings['module']}.v"
        write_netlist(odb, netlist, work)
        source = f"{odb.relative_to(ROOT)}"
    netlists.append(netlist)
    print(f"netlist: {source}")

    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if settings["module"] not in modules:
        raise CheckError(f"no module {settings['module']} in the netlists")
    cells, aliases, physical = flatten(modules, settings["module"])

    # Chains in the netlist
    # A chain's length counts its entry register, a plain flop, so the scan flops and the
    # entry registers on the chains are counted apart.
    chains = Chains(cells, aliases)
    scan_flops = {name for master, name, pins in cells if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise CheckError("the netlist has no scan flops")
    expected = []
    problems = []
    on_chains = set()
    doubled = set()
    for k in range(settings["chains"]):
        flops, inverters, problem = chains.trace(f"scan_in[{k}]", f"scan_out[{k}]")
        if problem:
            problems.append(f"chain {k}: {problem}")
            expected.append(None)
            print(f"chain {k}: traced {len(flops)} flops, then {problem}")
        else:
            expected.append((len(flops), (len(flops) + inverters) % 2))
            print(f"chain {k}: {len(flops)} flops and {inverters} inverters in the netlist")
        doubled.update(on_chains.intersection(flops))
        on_chains.update(flops)
    left_out = sorted(scan_flops - on_chains)
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, e.g. {', '.join(left_out[:3])}")
    if doubled:
        problems.append(f"{len(doubled)} flops on more than one chain, e.g. {', '.join(sorted(doubled)[:3])}")
    entry_registers = sorted(on_chains - scan_flops)
    if len(entry_registers) != settings["entry_registers"]:
        problems.append(f"{len(entry_registers)} plain registers on the chains, where the level has "
                        f"{settings['entry_registers']} entry registers")

    # Simulation
    masters = {master for master, name, pins in cells}
    level_models = [ROOT / model for model in settings["models"]]
    sources = cell_models(masters, physical, level_models, work) + level_models + netlists
    traced = [e[0] for e in expected if e]
    longest = max(traced + [len(scan_flops) // settings["chains"]])
    cycles = longest + COMPARED_BITS + 64
    bench = work / "scan_shift_tb.sv"
    write_bench(modules[settings["module"]], arguments.level, cycles, bench)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "shift",
               *map(str, sources), str(bench)]
    run(command, work / "verilator.log", 1800)
    run([str(work / "obj" / "shift")], work / "shift.log", 600)

    inputs = [[] for _ in range(settings["chains"])]
    outputs = [[] for _ in range(settings["chains"])]
    done = False
    for line in (work / "shift.log").read_text().splitlines():
        if line == "SHIFT DONE":
            done = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4:
                raise CheckError(f"unparsed line in {work / 'shift.log'}: {line}")
            applied, seen = fields[2][::-1], fields[3][::-1]
            for k in range(settings["chains"]):
                if seen[k] not in "01":
                    raise CheckError(f"scan_out[{k}] is {seen[k]} in cycle {fields[1]}")
                inputs[k].append(int(applied[k]))
                outputs[k].append(int(seen[k]))
    if not done or len(inputs[0]) != cycles:
        raise CheckError(f"the shift run stopped early, see {work / 'shift.log'}")

    for k in range(settings["chains"]):
        matches = measure(inputs[k], outputs[k], cycles - COMPARED_BITS)
        if len(matches) != 1:
            seen = "no delay" if not matches else f"{len(matches)} delays"
            problems.append(f"chain {k}: the pattern comes out at {seen}")
            print(f"chain {k}: simulated, pattern not seen at scan_out[{k}]")
            continue
        delay, inverted = matches[0]
        polarity = "inverted" if inverted else "true"
        print(f"chain {k}: simulated, {delay} cycles, pattern comes out {polarity}")
        if expected[k] and (delay, inverted) != expected[k]:
            length, parity = expected[k]
            problems.append(f"chain {k}: simulated {delay} cycles {polarity}, netlist has {length} flops "
                            f"and expects it {'inverted' if parity else 'true'}")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        print(f"SCAN FAIL: {len(problems)} problems in {settings['chains']} chains of {settings['module']} ({source})")
        return 1
    lengths = ", ".join(str(e[0]) for e in expected)
    print(f"SCAN PASS: {settings['chains']} chains of {settings['module']} shift {COMPARED_BITS} bits, "
          f"{len(scan_flops & on_chains)} of {len(scan_flops)} scan flops and {len(entry_registers)} entry "
          f"registers ({lengths}) ({source})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN ERROR: {error}")
        sys.exit(2)
