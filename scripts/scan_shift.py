#!/usr/bin/env python3
"""Scan chains of a placed netlist: traced, then flushed in a four-state simulation."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402
import verilog_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TIMEOUT = 3600
EXTRA_CYCLES = 16

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLAMP_CELL = re.compile(r"^AND2")
AND_CELL = re.compile(r"^AND2")
CLAMP_NAME = re.compile(r"(^|[./])u_clamp[./]")
SYNCHRONISER_FIRST = re.compile(r"(^|[./])u_stage1$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Cells of a block instance are named INSTANCE/CELL in the flat view.
SEPARATOR = "/"

WRITE_TCL = """read_db {database}
write_verilog {netlist}
"""


class Design:
    def __init__(self, module, levels=None):
        self.module = module
        self.levels = levels or {}
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                net = bits[0]
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.input_bits = set()
        self.output_bits = set()
        for name, (direction, _) in module.ports.items():
            bits = module.port_bits(name)
            (self.input_bits if direction == "input" else self.output_bits).update(bits)
        if module.assigns:
            raise verilog_netlist.NetlistError("assign statements are not traced")

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin) or []
        return bits[0] if len(bits) == 1 else None

    def level(self, instance):
        return self.levels.get(instance.name)

    # Everything that a net reaches through buffers, inverters and clamps:
    # scan inputs of flops and scan outputs, each with the inversions and the
    # clamps on the way. A clamp is followed only from its data pin.
    def reach(self, net, inversions=0, clamps=(), depth=0):
        found = []
        if depth > 64:
            return found
        if net in self.output_bits and net.startswith("scan_out["):
            found.append(("port", net, inversions, clamps))
        for instance, pin in self.loads.get(net, []):
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions, clamps))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                following = self.pin_net(instance, "Y")
                if following:
                    found += self.reach(following, inversions + step, clamps, depth + 1)
            elif pin == "A" and CLAMP_CELL.match(master) and CLAMP_NAME.search(instance.name):
                following = self.pin_net(instance, "Y")
                if following:
                    found += self.reach(following, inversions, clamps + (instance.name,), depth + 1)
            elif pin in ("A", "B") and AND_CELL.match(master) and not CLAMP_NAME.search(instance.name):
                # the top's scan outputs are gated with scan_en, which is high in shift
                other = self.pin_net(instance, "B" if pin == "A" else "A")
                following = self.pin_net(instance, "Y")
                if other is not None and following and self.from_port(other, "scan_en"):
                    found += self.reach(following, inversions, clamps, depth + 1)
        return found

    def from_port(self, net, port):
        for _ in range(64):
            if net == port:
                return True
            if net not in self.driver:
                return False
            cell, _ = self.driver[net]
            if not BUFFER.match(cell.master):
                return False
            net = self.pin_net(cell, "A")
        return False

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in self.input_bits:
                return net
            if net not in self.driver:
                return f"undriven net {net}"
            cell, _ = self.driver[net]
            if CLOCK_GATE.match(cell.master):
                net = self.pin_net(cell, "CLK")
            elif BUFFER.match(cell.master) or INVERTER.match(cell.master):
                net = self.pin_net(cell, "A")
            else:
                return f"{cell.master} {cell.name}"
        return "no root within 64 stages"


# A chain must leave a block through exactly one clamp and cross none
# anywhere else.
def trace(design, chain):
    net = f"scan_in[{chain}]"
    if net not in design.input_bits:
        return None, f"no port {net}"
    members = []
    inverters = 0
    clamps = []
    visited = set()
    while True:
        targets = design.reach(net)
        where = members[-1].name if members else f"scan_in[{chain}]"
        if len(targets) != 1:
            names = ", ".join(target[1] if target[0] == "port" else target[1].name for target in targets[:3])
            return None, f"{len(targets)} scan loads after {where} ({names or 'none'})"
        kind, target, inversions, crossed = targets[0]
        inverters += inversions
        leaving = design.level(members[-1]) if members else None
        arriving = design.level(target) if kind == "flop" else None
        needed = 1 if leaving is not None and arriving != leaving else 0
        if len(crossed) != needed:
            return None, f"{len(crossed)} clamps between {where} and {target if kind == 'port' else target.name}"
        clamps += crossed
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return None, f"ends at {target}"
            return (members, inverters, clamps), None
        if target.name in visited:
            return None, f"loops at {target.name}"
        visited.add(target.name)
        members.append(target)
        net = design.pin_net(target, "QN")
        if net is None:
            return None, f"{target.name} has no QN net"


# The block's own cells take the place of each of its instances. Port bits
# map to the nets outside, and the block's inner nets get the instance prefix.
def flatten(module, blocks):
    flat = verilog_netlist.Module(module.name)
    flat.ports = dict(module.ports)
    flat.widths = dict(module.widths)
    flat.assigns = list(module.assigns)
    levels = {}
    placed = []
    for instance in module.instances:
        block = blocks.get(instance.master)
        if block is None:
            flat.instances.append(instance)
            continue
        if block.assigns:
            raise verilog_netlist.NetlistError(f"{block.name} has assign statements, which are not traced")
        prefix = instance.name + SEPARATOR
        outside = {}
        for port, (direction, _) in block.ports.items():
            inner = block.port_bits(port)
            outer = instance.pins.get(port) or []
            if outer and len(outer) != len(inner):
                raise verilog_netlist.NetlistError(
                    f"{instance.name}.{port} has {len(outer)} bits connected, {len(inner)} declared")
            for index, bit in enumerate(inner):
                net = outer[index] if outer else None
                # An output tied off outside stays a net of its own.
                if net is None or (direction != "input" and net.startswith("1'b")):
                    net = prefix + bit
                outside[bit] = net
        for cell in block.instances:
            copy = verilog_netlist.Instance(cell.master, prefix + cell.name)
            copy.pins = {pin: [outside.get(bit) or (bit if bit.startswith("1'b") else prefix + bit) for bit in bits]
                         for pin, bits in cell.pins.items()}
            flat.instances.append(copy)
            levels[copy.name] = instance.name
        placed.append((instance.name, block))
    return flat, levels, placed


# Edits are lines of "instance pin net" and replace one pin connection each.
def apply_edits(text, path):
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    edits = [fields for fields in lines if fields]
    if not edits:
        raise RuntimeError(f"{path} holds no edit")
    for fields in edits:
        if len(fields) != 3:
            raise RuntimeError(f"edit not understood: {' '.join(fields)}")
        name, pin, net = fields
        starts = [match.end() for match in re.finditer(r"(?<=\s)\\?" + re.escape(name) + r"(?=[\s(])", text)]
        if len(starts) != 1:
            raise RuntimeError(f"edit: instance {name} found {len(starts)} times")
        end = text.index(";", starts[0])
        statement = text[starts[0]:end]
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)")
        if len(connection.findall(statement)) != 1:
            raise RuntimeError(f"edit: {name} has no single pin {pin}")
        statement = connection.sub(lambda _: f".{pin}({net})", statement)
        text = text[:starts[0]] + statement + text[end:]
    return text, len(edits)


def stub(module):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name, (direction, width) in module.ports.items():
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_size(module, port):
    if port not in module.ports:
        return 0
    span = module.ports[port][1]
    return abs(span[0] - span[1]) + 1 if span else 1


def testbench(module, clocks, cycles):
    size = port_size(module, "scan_in")
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 1'b0;", "  reg scan_en = 1'b1;",
             f"  reg [{size - 1}:0] scan_in = '0;", f"  reg [{size - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;", "  integer out;"]
    connections = []
    for name, (direction, span) in module.ports.items():
        bus = f"[{span[0]}:{span[1]}] " if span else ""
        if name in ("scan_en", "scan_in"):
            connections.append(f".{name}({name})")
        elif direction == "input" and name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            lines.append(f"  wire {bus}tie_{name} = '0;")
            connections.append(f".{name}(tie_{name})")
        else:
            lines.append(f"  wire {bus}{name};")
            connections.append(f".{name}({name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += [
        "  always #5 clock = ~clock;",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    out = $fopen(\"shift_out.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      @(posedge clock);",
        "      #4;",
        "      $fdisplay(out, \"%b\", scan_out);",
        "    end",
        "    $fclose(out);",
        "    $display(\"finished\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def patterns(chains, cycles, size):
    generator = random.Random(7)
    columns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    rows = []
    for cycle in range(cycles):
        bits = ["0"] * size
        for chain, column in columns.items():
            bits[size - 1 - chain] = str(column[cycle])
        rows.append("".join(bits))
    return columns, rows


def judge_chain(column, sent, length, inversions):
    first_known = next((cycle for cycle, value in enumerate(column) if value in "01"), None)
    if first_known is None:
        return "scan_out never known"
    if first_known != length - 1:
        return f"first known bit after {first_known + 1} shifts, not {length}"
    for cycle in range(first_known, len(column)):
        expected = sent[cycle - length + 1] ^ (inversions & 1)
        if column[cycle] != str(expected):
            return f"bit {cycle - length + 1} came out as {column[cycle]}, not {expected}"
    return None


def write_netlist(source, work, label):
    if not os.path.exists(source):
        raise RuntimeError(f"{source} not found")
    if not source.endswith(".odb"):
        return os.path.abspath(source)
    netlist = os.path.join(work, f"{label}.v")
    script = os.path.join(work, f"write_{label}.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL.format(database=os.path.abspath(source), netlist=netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise RuntimeError(f"openroad could not write a netlist of {source}: {result.stderr.strip()[-300:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed .odb or a Verilog netlist")
    parser.add_argument("--name", help="label in the result lines")
    parser.add_argument("--chains", type=int, help="chains 0 to N-1 are checked (default every scan_in bit)")
    parser.add_argument("--block", action="append", default=[],
                        help=".odb or netlist of a hardened block, whose cells replace each of its instances")
    parser.add_argument("--stub", action="append", default=[],
                        help="netlist whose top module stands as an empty black box")
    parser.add_argument("--model", action="append", default=[], help="extra Verilog model (SRAMs)")
    parser.add_argument("--synchronisers", type=int,
                        help="number of synchroniser first stages (u_stage1) that the netlist must hold")
    parser.add_argument("--edit", help="file of 'instance pin net' lines applied to a copy of the netlist")
    parser.add_argument("--extra-cycles", type=int, default=EXTRA_CYCLES,
                        help="shifts beyond the longest chain")
    parser.add_argument("--work", default="build/checks-scratch/scan")
    arguments = parser.parse_args()

    name = arguments.name or os.path.splitext(os.path.basename(arguments.source))[0]
    work = os.path.abspath(os.path.join(arguments.work, name))
    os.makedirs(work, exist_ok=True)
    results = []

    def report(verdict, text):
        results.append(verdict)
        print(f"{verdict}  scan/{name}{text}", flush=True)

    try:
        sources = [arguments.source] + arguments.block
        needed = ("iverilog", "vvp") + (("openroad",) if any(path.endswith(".odb") for path in sources) else ())
        for tool in needed:
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} not found")

        netlist = write_netlist(arguments.source, work, "netlist")
        if arguments.edit:
            with open(netlist) as handle:
                text, count = apply_edits(handle.read(), arguments.edit)
            netlist = os.path.join(work, "netlist_edited.v")
            with open(netlist, "w") as handle:
                handle.write(text)
            print(f"note  scan/{name}: {count} edits from {arguments.edit} in {netlist}")

        modules = verilog_netlist.read(netlist)
        block_netlists = []
        blocks = {}
        for index, path in enumerate(arguments.block):
            block_netlist = write_netlist(path, work, f"block{index}")
            block_netlists.append(block_netlist)
            for other in verilog_netlist.read(block_netlist).values():
                blocks[other.name] = other
        used = {instance.master for module in modules.values() for instance in module.instances}
        for other in modules.values():
            if other.name in used:
                blocks.setdefault(other.name, other)
        tops = [module for module in modules.values() if "scan_in" in module.ports and module.name not in used]
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top modules with a scan_in port")
        module = tops[0]
        flat, levels, placed = flatten(module, blocks)
        design = Design(flat, levels)
        size = port_size(module, "scan_in")
        chains = list(range(arguments.chains if arguments.chains else size))
        if arguments.block and not placed:
            raise RuntimeError("no instance of the blocks in the netlist")

        # Chains of the blocks follow the top's own, in the order of the
        # instance names.
        owner = {}
        first = size - sum(port_size(block, "scan_in") for _, block in placed)
        for instance_name, block in sorted(placed, key=lambda item: item[0]):
            count = port_size(block, "scan_in")
            for chain in range(first, first + count):
                owner[chain] = (instance_name, chain - first)
            first += count

        # structure
        flops = [instance for instance in flat.instances if SEQUENTIAL.match(instance.master)]
        first_stages = [instance.name for instance in flops if SYNCHRONISER_FIRST.search(instance.name)]
        traced = {}
        clocks = set()
        on_chain = set()
        for chain in chains:
            found, problem = trace(design, chain)
            if problem:
                report("FAIL", f"/chain{chain}: {problem}")
                continue
            members, inverters, clamps = found
            on_chain.update(instance.name for instance in members)
            roots = {design.clock_root(instance) for instance in members}
            if len(roots) != 1 or not next(iter(roots)) in design.input_bits:
                report("FAIL", f"/chain{chain}: {len(members)} flops on clocks {', '.join(sorted(roots))}")
                continue
            home = {design.level(instance) for instance in members}
            expected = owner.get(chain, (None, None))[0]
            if home != {expected}:
                where = ", ".join(sorted(level or "top" for level in home)) or "no flop"
                report("FAIL", f"/chain{chain}: {len(members)} flops in {where}, not only in {expected or 'top'}")
                continue
            if members and SYNCHRONISER_FIRST.search(members[-1].name):
                report("FAIL", f"/chain{chain}: ends on the synchroniser first stage {members[-1].name}")
                continue
            traced[chain] = (members, inverters, next(iter(roots)), clamps)
            clocks.update(roots)

        missing = [instance.name for instance in flops if instance.name not in on_chain]
        if missing:
            report("FAIL", f"/coverage: {len(missing)} of {len(flops)} flops on no chain, such as {missing[0]}")
        else:
            report("PASS", f"/coverage: all {len(flops)} flops on the {len(chains)} chains")
        if arguments.synchronisers is not None:
            if len(first_stages) != arguments.synchronisers:
                report("FAIL", f"/synchronisers: {len(first_stages)} first stages found, "
                               f"{arguments.synchronisers} expected")
            else:
                report("PASS", f"/synchronisers: {len(first_stages)} first stages found, as expected")

        # simulation
        if traced:
            cycles = max(len(members) for members, _, _, _ in traced.values()) + arguments.extra_cycles
            columns, rows = patterns(chains, cycles, size)
            with open(os.path.join(work, "pattern.txt"), "w") as handle:
                handle.write("\n".join(rows) + "\n")
            with open(os.path.join(work, "scan_tb.v"), "w") as handle:
                handle.write(testbench(module, clocks, cycles))
            stubs = os.path.join(work, "stubs.v")
            with open(stubs, "w") as handle:
                for path in arguments.stub:
                    for other in verilog_netlist.read(path).values():
                        if "scan_in" in other.ports:
                            handle.write(stub(other))
            models = asap7_models.write(os.path.join(work, "asap7_models.v"), FLOW_HOME)
            sources = ["scan_tb.v", netlist] + block_netlists + [stubs, models]
            sources += [os.path.abspath(path) for path in arguments.model]

            started = time.time()
            compile_log = os.path.join(work, "compile.log")
            with open(compile_log, "w") as handle:
                status = subprocess.run(["iverilog", "-g2012", "-o", "scan.vvp", "-s", "scan_tb"] + sources,
                                        stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=TIMEOUT).returncode
            if status != 0:
                raise RuntimeError(f"iverilog failed, see {compile_log}")
            compiled = time.time()
            simulation_log = os.path.join(work, "simulation.log")
            with open(simulation_log, "w") as handle:
                subprocess.run(["vvp", "-n", "scan.vvp"], stdout=handle, stderr=subprocess.STDOUT,
                               cwd=work, timeout=TIMEOUT)
            with open(simulation_log) as handle:
                if "finished" not in handle.read():
                    raise RuntimeError(f"simulation did not finish, see {simulation_log}")
            print(f"note  scan/{name}: {len(flat.instances)} cells, {cycles} shifts, compile {compiled - started:.0f} s, "
                  f"simulation {time.time() - compiled:.0f} s")
            with open(os.path.join(work, "shift_out.txt")) as handle:
                samples = [line.strip().lower() for line in handle if line.strip()]
            if len(samples) != cycles or any(len(sample) != size for sample in samples):
                raise RuntimeError("shift_out.txt is incomplete")

            for chain, (members, inverters, root, clamps) in sorted(traced.items()):
                column = [sample[size - 1 - chain] for sample in samples]
                problem = judge_chain(column, columns[chain], len(members), len(members) + inverters)
                polarity = "inverted" if (len(members) + inverters) % 2 else "true"
                place = f"{owner[chain][0]} chain {owner[chain][1]}, " if chain in owner else ""
                crossing = f", out through {clamps[0]}" if clamps else ""
                if problem:
                    report("FAIL", f"/chain{chain}: {place}{len(members)} flops on {root}, {problem}")
                else:
                    report("PASS", f"/chain{chain}: {place}{len(members)} flops on {root}, scan_out {polarity} "
                                   f"after exactly {len(members)} shifts, {inverters} inverting cells besides "
                                   f"the QN stages{crossing}")
    except (RuntimeError, verilog_netlist.NetlistError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        report("FAIL", f": {error}")

    passed = results.count("PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
