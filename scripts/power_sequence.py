#!/usr/bin/env python3
"""Power-sequence simulation of the vtc_top netlist: VDD_TX off, on and off again under traffic."""
import argparse
import glob
import os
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
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TIMEOUT = 2400

TOP_MODULE = "vtc_top"
SLICE_MODULE = "vtc_slice"
TESTBENCH = "vtc_power_sequence_tb"

# The regulator handshake (tx_pwr_req, tx_pwr_ack) switches this rail, so the
# testbench's regulator model switches the domains that the UPF puts on it.
REGULATOR_RAIL = "VDD_TX"

TOP_SOURCES = ("build/signoff/vtc_top/layout/final.v", "build/vtc_top/final.odb",
               "build/vtc_top/placed.odb", "build/vtc_top/synth.v")
SLICE_SOURCES = ("build/signoff/vtc_slice/layout/final.v", "build/vtc_slice/final.odb",
                 "build/vtc_slice/placed.odb", "build/vtc_slice/synth.v")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
MEMORY = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

STEPS = ("reset", "configure", "warm-up", "power-off-1", "off-1", "power-on", "after-power-on",
         "power-off-2", "off-2")

WRITE_TCL = """read_db {database}
write_verilog {netlist}
"""


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# UPF reader

class UpfError(Exception):
    pass


def tcl_words(text, line):
    """Splits one Tcl list into words, braces grouping without substitution."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise UpfError(f"line {line}: unbalanced braces")
            words.append(text[start:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            if text[index] in "[$\";":
                raise UpfError(f"line {line}: substitution or quoting in '{text.strip()[:40]}' is not read")
            index += 1
        words.append(text[start:index])
    return words


def upf_commands(text):
    """(line, words) for each command, joining continued lines and braced words."""
    commands = []
    command = ""
    start = 1
    depth = 0
    for number, raw in enumerate(text.split("\n"), 1):
        if not command:
            start = number
            if not raw.strip() or raw.lstrip().startswith("#"):
                continue
        continued = raw.endswith("\\")
        if continued:
            raw = raw[:-1]
        command += raw + " "
        depth += raw.count("{") - raw.count("}")
        if depth < 0:
            raise UpfError(f"line {number}: unbalanced braces")
        if depth == 0 and not continued:
            commands.append((start, tcl_words(command, start)))
            command = ""
    if command:
        raise UpfError(f"line {start}: command does not end")
    return commands


def split_options(line, words, flags=(), values=(), repeated=()):
    name = words[0]
    positional = []
    options = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            options[word] = True
            index += 1
        elif word in values or word in repeated:
            if index + 1 >= len(words):
                raise UpfError(f"line {line}: {name} {word} has no value")
            if word in repeated:
                options.setdefault(word, []).append(words[index + 1])
            else:
                options[word] = words[index + 1]
            index += 2
        elif word.startswith("-"):
            raise UpfError(f"line {line}: {name} option {word} is not read")
        else:
            positional.append(word)
            index += 1
    return positional, options


class PowerIntent:
    def __init__(self, path):
        self.path = path
        self.version = None
        self.supply_ports = set()
        self.supply_nets = set()
        self.connections = {}
        self.supply_sets = {}
        self.domains = {}
        self.isolation = {}
        self.interface_cells = {}
        self.states = {}
        with open(path) as handle:
            text = handle.read()
        for line, words in upf_commands(text):
            handler = getattr(self, "read_" + words[0], None)
            if handler is None:
                raise UpfError(f"line {line}: command {words[0]} is not read")
            handler(line, words)

    def single(self, line, positional, count=1):
        if len(positional) != count:
            raise UpfError(f"line {line}: expected {count} name(s), found {positional}")
        return positional[0] if count == 1 else positional

    def read_upf_version(self, line, words):
        positional, _ = split_options(line, words)
        self.version = self.single(line, positional)

    def read_create_supply_port(self, line, words):
        positional, _ = split_options(line, words, values=("-direction",))
        self.supply_ports.add(self.single(line, positional))

    def read_create_supply_net(self, line, words):
        positional, _ = split_options(line, words)
        self.supply_nets.add(self.single(line, positional))

    def read_connect_supply_net(self, line, words):
        positional, options = split_options(line, words, values=("-ports",))
        net = self.single(line, positional)
        if net not in self.supply_nets:
            raise UpfError(f"line {line}: supply net {net} is not created")
        for port in tcl_words(options.get("-ports", ""), line):
            self.connections[port] = net

    def read_create_supply_set(self, line, words):
        positional, options = split_options(line, words, repeated=("-function",))
        functions = {}
        for function in options.get("-function", []):
            role, net = self.single(line, tcl_words(function, line), 2)
            if net not in self.supply_nets:
                raise UpfError(f"line {line}: supply net {net} is not created")
            functions[role] = net
        self.supply_sets[self.single(line, positional)] = functions

    def read_create_power_domain(self, line, words):
        positional, options = split_options(line, words, flags=("-include_scope",), values=("-elements",),
                                            repeated=("-supply",))
        supplies = {}
        for supply in options.get("-supply", []):
            handle, supply_set = self.single(line, tcl_words(supply, line), 2)
            if supply_set not in self.supply_sets:
                raise UpfError(f"line {line}: supply set {supply_set} is not created")
            supplies[handle] = supply_set
        if "primary" not in supplies:
            raise UpfError(f"line {line}: domain without a primary supply set")
        self.domains[self.single(line, positional)] = {
            "elements": tcl_words(options.get("-elements", ""), line),
            "include_scope": options.get("-include_scope", False),
            "supplies": supplies,
        }

    def read_set_isolation(self, line, words):
        positional, options = split_options(
            line, words, flags=("-no_isolation",),
            values=("-domain", "-applies_to", "-location", "-isolation_supply", "-isolation_signal",
                    "-isolation_sense", "-clamp_value", "-elements"))
        if options.get("-domain") not in self.domains:
            raise UpfError(f"line {line}: isolation for unknown domain {options.get('-domain')}")
        self.isolation[self.single(line, positional)] = options

    def read_use_interface_cell(self, line, words):
        positional, options = split_options(line, words, values=("-strategy", "-domain", "-lib_cells"))
        for strategy in tcl_words(options.get("-strategy", ""), line):
            if strategy not in self.isolation:
                raise UpfError(f"line {line}: interface cells for unknown strategy {strategy}")
            self.interface_cells.setdefault(strategy, set()).update(
                tcl_words(options.get("-lib_cells", ""), line))
        self.single(line, positional)

    def read_add_power_state(self, line, words):
        positional, options = split_options(line, words, flags=("-supply", "-domain"), repeated=("-state",))
        target = self.single(line, positional)
        if target not in self.supply_sets and target not in self.domains:
            raise UpfError(f"line {line}: power state of unknown object {target}")
        for state in options.get("-state", []):
            fields = tcl_words(state, line)
            name, settings = split_options(line, ["-state"] + fields,
                                           values=("-supply_expr", "-logic_expr", "-simstate"))
            self.states.setdefault(target, {})[self.single(line, name)] = settings

    # what the simulation needs

    def switchable(self, supply_set):
        return any(state.get("-simstate") == "CORRUPT" for state in self.states.get(supply_set, {}).values())

    def plan(self):
        """Switchable domains on the regulator's rail with their isolation, or UpfError."""
        problems = []
        if self.version is None:
            problems.append("no upf_version")
        for port in self.supply_ports:
            if self.connections.get(port) is None:
                problems.append(f"supply port {port} is connected to no net")
        switched = []
        for name, domain in self.domains.items():
            supply_set = domain["supplies"]["primary"]
            power = self.supply_sets[supply_set].get("power")
            if not self.switchable(supply_set):
                continue
            if domain["include_scope"]:
                problems.append(f"{name} is switchable but holds the top scope")
            if power != REGULATOR_RAIL:
                problems.append(f"{name} is switched on {power}, the regulator switches {REGULATOR_RAIL}")
                continue
            if self.connections.get(power) != power or power not in self.supply_ports:
                problems.append(f"{power} of {name} is not a supply port of the top")
            strategies = [strategy for strategy, options in self.isolation.items()
                          if options["-domain"] == name and not options.get("-no_isolation")
                          and options.get("-applies_to", "outputs") in ("outputs", "both")]
            if not strategies:
                problems.append(f"{name} has no output isolation strategy")
                continue
            covered = {}
            for strategy in strategies:
                options = self.isolation[strategy]
                elements = tcl_words(options.get("-elements", ""), line=0) or domain["elements"]
                for element in elements:
                    if element not in domain["elements"]:
                        problems.append(f"{strategy} names {element}, which is not an element of {name}")
                    covered.setdefault(element, []).append(strategy)
                missing = [option for option in ("-isolation_signal", "-isolation_sense", "-clamp_value")
                           if option not in options]
                if missing:
                    problems.append(f"{strategy} lacks {' '.join(missing)}")
                    continue
                if options["-clamp_value"] not in ("0", "1") or options["-isolation_sense"] not in ("low", "high"):
                    problems.append(f"{strategy} clamps to {options['-clamp_value']} with sense "
                                    f"{options['-isolation_sense']}")
                    continue
                if options.get("-location", "self") != "parent":
                    problems.append(f"{strategy} is not placed in the parent, where the clamps are")
                isolation_supply = options.get("-isolation_supply") or domain["supplies"].get("default_isolation")
                if isolation_supply is None or self.switchable(isolation_supply):
                    problems.append(f"{strategy} has no always-on isolation supply")
                cells = self.interface_cells.get(strategy)
                if not cells:
                    problems.append(f"{strategy} names no interface cells")
                    continue
                # A hierarchical UPF name (g_boundary[0]/u_clamp/open) is the
                # flattened netlist's g_boundary[0].u_clamp.open.
                switched.append({
                    "domain": name,
                    "supply": power,
                    "instances": elements,
                    "strategy": strategy,
                    "signal": options["-isolation_signal"].replace("/", "."),
                    "active": 1 if options["-isolation_sense"] == "high" else 0,
                    "clamp": int(options["-clamp_value"]),
                    "cells": cells,
                })
            for element in domain["elements"]:
                if len(covered.get(element, [])) != 1:
                    problems.append(f"{element} of {name} is in {len(covered.get(element, []))} output "
                                    "isolation strategies, not 1")
        if not switched:
            problems.append(f"no domain is switched on {REGULATOR_RAIL}")
        elif len({(item["active"], item["clamp"]) for item in switched}) != 1:
            problems.append("the isolation strategies differ in sense or clamp value")
        if problems:
            raise UpfError("; ".join(problems))
        return switched


# ---------------------------------------------------------------------------
# netlists

def run(command, log, cwd=None, timeout=TIMEOUT):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def pick(given, candidates):
    if given:
        return given
    for candidate in candidates:
        if os.path.exists(os.path.join(ROOT, candidate)):
            return os.path.join(ROOT, candidate)
    raise CheckError(f"no netlist among {', '.join(candidates)}")


def netlist_from(source, work, name):
    if not os.path.exists(source):
        raise CheckError(f"{source} not found")
    if not source.endswith(".odb"):
        return os.path.abspath(source)
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"write_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL.format(database=os.path.abspath(source), netlist=netlist))
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                 os.path.join(work, f"write_{name}.log"), timeout=900)
    if status != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write a netlist from {source}")
    return netlist


# The top's gate netlist is made from the RTL only when asked (--top rtl), for
# the bad cases and before the flow has a top netlist. Assertions are left out,
# as in the flow's synthesis.
def synthesize_top(rtl_folder, work):
    libraries = []
    for family, pattern in (("SEQ", "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib"),
                            ("SIMPLE", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib.gz"),
                            ("AO", "asap7sc7p5t_AO_RVT_TT_nldm_*.lib.gz"),
                            ("OA", "asap7sc7p5t_OA_RVT_TT_nldm_*.lib.gz"),
                            ("INVBUF", "asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz")):
        matches = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", pattern))
        if len(matches) != 1:
            raise CheckError(f"no single {pattern} in the platform")
        copy = os.path.join(work, f"{family}.lib")
        if matches[0].endswith(".gz"):
            with open(copy, "wb") as handle:
                subprocess.run(["gzip", "-dc", matches[0]], stdout=handle, check=True)
        else:
            shutil.copy(matches[0], copy)
        libraries.append(copy)
    memories = [os.path.join(PLATFORM, "lib", "NLDM", f"{name}.lib")
                for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_64x28")]
    package = os.path.join(rtl_folder, "vtc_pkg.sv")
    sources = [package] + sorted(path for path in glob.glob(os.path.join(rtl_folder, "*.sv")) if path != package)
    netlist = os.path.join(work, "top_rtl.v")
    combinational = " ".join(f"-liberty {path}" for path in libraries[1:])
    script = os.path.join(work, "top_rtl.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(libraries + memories)}\n"
                     f"read_slang --ignore-assertions --blackboxed-module {SLICE_MODULE} --top {TOP_MODULE} "
                     f"{' '.join(sources)}\n"
                     f"hierarchy -top {TOP_MODULE}\n"
                     f"synth -top {TOP_MODULE} -flatten -noabc\n"
                     f"dfflibmap -liberty {libraries[0]} -dont_use *x1p* -dont_use *ASRH* -dont_use SDF* "
                     f"-dont_use ICG* -dont_use DFFHQx4* -dont_use DFFL* -dont_use DHL* -dont_use DLL*\n"
                     f"abc {combinational} -dont_use *x1p* -dont_use *xp*\n"
                     "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L\n"
                     "setundef -zero\n"
                     "opt_clean -purge\n"
                     "autoname\n"
                     f"write_verilog -noattr -noexpr -nohex -nodec {netlist}\n")
    log = os.path.join(work, "top_rtl.yosys.log")
    if run(["yosys", "-q", "-s", script], log, timeout=1800) != 0 or not os.path.exists(netlist):
        raise CheckError(f"synthesis of the top failed, see {log}")

    # The black box keeps the RTL parameter, which the slice netlist does not have.
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(rf"{SLICE_MODULE}\s*#\(\s*\.L0_ENTRIES\([^)]*\)\s*\)", SLICE_MODULE, text)
    with open(netlist, "w") as handle:
        handle.write(text)
    return netlist


def reference(module, name):
    """Verilog reference to a net of a flat module, escaped where needed."""
    def escaped(text):
        return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text) else f"\\{text} "
    if name in module.widths:
        return escaped(name)
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and module.widths.get(match.group(1)):
        return f"{escaped(match.group(1))}[{match.group(2)}]"
    raise CheckError(f"net {name} is not declared in {module.name}")


def instance_path(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def cell_ports(models_path):
    ports = {}
    with open(models_path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        ports[match.group(1)] = ({port.strip() for port in match.group(2).split(",") if port.strip()},
                                 "notifier" in match.group(3))
    return ports


def memory_depths():
    depths = {}
    for path in glob.glob(os.path.join(ROOT, "models", "*.sv")):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        depth = re.search(r"\bmem\s*\[\s*(\d+)\s*\]", text)
        width = re.search(r"output\s+logic\s*\[(\d+):0\]\s*rd_out", text)
        if module and depth and width:
            depths[module.group(1)] = (int(depth.group(1)), int(width.group(1)) + 1)
    return depths


class Connectivity:
    def __init__(self, module, macro_outputs):
        self.module = module
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            outputs = macro_outputs.get(instance.master, OUTPUT_PINS)
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in outputs:
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, left))
        self.outputs = set()
        for name, (direction, _) in module.ports.items():
            if direction == "output":
                self.outputs.update(module.port_bits(name))

    def terminal_loads(self, net, depth=0):
        """Loads of a net behind buffers, as (instance, pin) or (None, net) for a port or alias."""
        found = []
        if depth > 32:
            raise CheckError(f"buffer chain from {net} longer than 32")
        if net in self.outputs:
            found.append((None, net))
        for instance, pin in self.loads.get(net, []):
            if instance is None:
                found += self.terminal_loads(pin, depth + 1)
            elif BUFFER.match(instance.master) and pin == "A":
                found += self.terminal_loads(instance.pins["Y"][0], depth + 1)
            else:
                found.append((instance, pin))
        return found

    def source(self, net):
        """The net behind buffers and inverter pairs, with the inversion count."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                aliases = [right for left, right in self.module.assigns if left == net]
                if len(aliases) == 1:
                    net = aliases[0]
                    continue
                return net, inversions
            instance, _ = driver
            if BUFFER.match(instance.master):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.master):
                net = instance.pins["A"][0]
                inversions += 1
            else:
                return net, inversions
        raise CheckError(f"no source of {net} within 64 stages")


def domain_structure(plan, top, slice_module, connectivity):
    """Forced ports and watched clamps of each switchable domain, with the instance and clamp problems."""
    problems = []
    clamp_problems = []
    bits_loaded = 0
    slices = {instance.name: instance for instance in top.instances if instance.master == SLICE_MODULE}
    listed = {name for domain in plan for name in domain["instances"]}
    for name in sorted(set(slices) - listed):
        problems.append(f"{name} ({SLICE_MODULE}) is in no switchable domain")
    outputs = [(name, width) for name, (direction, width) in slice_module.ports.items() if direction == "output"]

    clamps = {}
    for domain in plan:
        found_signal = domain["signal"] in top.widths
        if not found_signal:
            clamp_problems.append(f"isolation signal {domain['signal']} is not a net of {TOP_MODULE}")
        domain["forced"] = []
        for name in domain["instances"]:
            instance = next((item for item in top.instances if item.name == name), None)
            if instance is None:
                problems.append(f"{domain['domain']} names {name}, which is not an instance of {TOP_MODULE}")
                continue
            if instance.master != SLICE_MODULE:
                problems.append(f"{name} is a {instance.master}, not a {SLICE_MODULE}")
                continue
            for port, width in outputs:
                domain["forced"].append((name, port, width[0] - width[1] + 1 if width else 1))
                bits = instance.pins.get(port, [])
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    loads = connectivity.terminal_loads(bit)
                    bits_loaded += 1 if loads else 0
                    for load, pin in loads:
                        where = f"{name}.{port} ({bit})"
                        if load is None:
                            clamp_problems.append(f"{where} reaches top port {pin} without a clamp")
                        elif load.master not in domain["cells"]:
                            clamp_problems.append(f"{where} reaches {load.master} {load.name} without a clamp")
                        else:
                            enable = [net for other, nets in load.pins.items()
                                      if other not in (pin, "Y") for net in nets]
                            if len(enable) != 1:
                                clamp_problems.append(f"{where} reaches {load.name} with {len(enable)} other inputs")
                                continue
                            source, inversions = connectivity.source(enable[0])
                            if source != domain["signal"] or inversions % 2:
                                clamp_problems.append(f"{where} reaches {load.master} {load.name}, enabled by "
                                                      f"{source} ({inversions} inversions), not {domain['signal']}")
                                continue
                            clamps[load.name] = domain
    return problems, clamp_problems, clamps, bits_loaded


# ---------------------------------------------------------------------------
# generated part of the testbench

def chunks(items, size=256):
    for start in range(0, len(items), size):
        yield start, items[start:start + size]


def write_intent(path, plan, top, slice_module, clamps, state, memories, ports, depths, source_note):
    tb = "dut"
    lines = [f"// Written by scripts/power_sequence.py from {source_note}. Do not edit.",
             f"localparam int TOP_STATE_BITS = {len(state)};",
             f"localparam int ISOLATED_BITS = {max(len(clamps), 1)};"]
    domain = plan[0]
    signals = ", ".join(f"{tb}.{reference(top, item['signal'])}" for item in reversed(plan))
    lines += [f"localparam logic ISOLATION_ACTIVE = 1'b{domain['active']};",
              f"localparam logic CLAMP_VALUE = 1'b{domain['clamp']};",
              f"localparam int ISOLATION_SIGNALS = {len(plan)};",
              "reg rail_on = 1'b0;",
              "integer corruptions = 0;",
              "integer memory_index;",
              f"wire [ISOLATION_SIGNALS-1:0] isolation_signals = {{{signals}}};",
              ""]

    # state of every domain instance is lost at both rail edges
    slice_cells = [(instance.name, instance.master) for instance in slice_module.instances
                   if SEQUENTIAL.match(instance.master) or MEMORY.match(instance.master)]
    lines += ["task corrupt_domain;", "  begin", "    corruptions = corruptions + 1;"]
    for item in plan:
        for name in item["instances"]:
            if not any(instance.name == name for instance in top.instances):
                continue
            prefix = f"{tb}.{instance_path(name)}"
            for cell, master in slice_cells:
                cell_path = f"{prefix}.{instance_path(cell)}"
                if MEMORY.match(master):
                    if master not in depths:
                        raise CheckError(f"no model depth for {master}")
                    depth, width = depths[master]
                    lines += [f"    for (memory_index = 0; memory_index < {depth}; memory_index = memory_index + 1) begin",
                              f"      {cell_path}.mem[memory_index] = {{{width}{{1'bx}}}};",
                              "    end",
                              f"    force {cell_path}.rd_out = {{{width}{{1'bx}}}};",
                              f"    release {cell_path}.rd_out;"]
                else:
                    if not ports.get(master, (None, False))[1]:
                        raise CheckError(f"{master} has no notifier to corrupt")
                    lines.append(f"    {cell_path}.notifier = corruptions[0];")
    lines += ["  end", "endtask", ""]

    for task, action in (("domain_off", "force"), ("domain_on", "release")):
        lines += [f"task {task};", "  begin"]
        if action == "release":
            lines.append("    corrupt_domain();")
        else:
            lines += ["    rail_on = 1'b0;", "    corrupt_domain();"]
        for item in plan:
            for name, port, width in item["forced"]:
                target = f"{tb}.{instance_path(name)}.{port}"
                lines.append(f"    force {target} = {{{width}{{1'bx}}}};" if action == "force" else f"    release {target};")
        if action == "release":
            lines.append("    rail_on = 1'b1;")
        lines += ["  end", "endtask", ""]

    # state and clamp outputs, sampled by the testbench
    lines += ["task read_top_state(output [TOP_STATE_BITS-1:0] value);", "  begin"]
    for start, group in chunks(state):
        items = ", ".join(f"{tb}.{instance_path(name)}.{pin}" for name, pin in reversed(group))
        lines.append(f"    value[{start + len(group) - 1}:{start}] = {{{items}}};")
    lines += ["  end", "endtask", ""]
    lines += ["task read_isolated(output [ISOLATED_BITS-1:0] value);", "  begin"]
    names = sorted(clamps)
    if not names:
        lines.append("    value = ~{ISOLATED_BITS{CLAMP_VALUE}};")
    for start, group in chunks(names):
        items = ", ".join(f"{tb}.{instance_path(name)}.Y" for name in reversed(group))
        lines.append(f"    value[{start + len(group) - 1}:{start}] = {{{items}}};")
    lines += ["  end", "endtask", ""]
    lines += ["task report_top_memories;", "  begin"]
    for name in memories:
        lines += [f"    if ((^{tb}.{instance_path(name)}.rd_out) === 1'bx) begin",
                  f"      $display(\"top-memory-unknown {name}\");",
                  "    end"]
    lines += ["  end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# judging
#
# From the start of the first power-off (the CTRL write with POWER at 0) to
# the end of the run, no top output port and no top-level flop or clock-gate
# latch (every one outside the slice instances) may be X or Z at any falling
# edge of clk or hclk, where every flop has settled after its rising edge.
# Top data flops without a reset are unknown until first written, so the
# warm-up must have written all of them when the sequence starts, and any
# still unknown then is listed as a failure of its own. While VDD_TX is off
# the isolation signal must be at its active level and every clamp output at
# the clamp value, both as the UPF gives them. Every quad sent after power-up
# must come back with the texels that the reference model expects.

def parse_log(path):
    result = {"steps": [], "errors": [], "mismatches": [], "warm_up": [], "flops": {}, "outputs": {},
              "isolation": [], "memories": [], "summary": {}, "rails": [], "finished": False, "timeout": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "step" and len(fields) >= 3:
                result["steps"].append(fields[1])
            elif key == "error":
                result["errors"].append(" ".join(fields[1:]))
            elif key == "mismatch":
                result["mismatches"].append(" ".join(fields[1:6]))
            elif key == "warm-up-unknown":
                result["warm_up"].append(int(fields[1]))
            elif key == "unknown-flop":
                result["flops"].setdefault(int(fields[1]), (float(fields[2]), fields[3]))
            elif key == "unknown-output" and len(fields) >= 5:
                result["outputs"].setdefault(fields[1], (float(fields[2]), fields[3], int(fields[4])))
            elif key == "isolation-error":
                result["isolation"].append(" ".join(fields[1:]))
            elif key == "top-memory-unknown":
                result["memories"].append(fields[1])
            elif key == "rail":
                result["rails"].append(fields[1])
            elif key == "summary":
                words = fields[1:]
                for index, word in enumerate(words[:-1]):
                    if re.fullmatch(r"-?\d+", words[index + 1]):
                        result["summary"][word] = int(words[index + 1])
                if words[:2] == ["texels", "warm-up"]:
                    result["summary"]["warm-up"] = (int(words[2]), int(words[4]), int(words[6]))
                if words[:2] == ["texels", "after-power-on"]:
                    result["summary"]["after-power-on"] = (int(words[2]), int(words[4]), int(words[6]))
            elif key == "finished":
                result["finished"] = True
            elif key == "timeout":
                result["timeout"] = " ".join(fields[1:])
            elif key in ("Error:", "ERROR:") or "error" in key.lower() and ":" in key:
                result["errors"].append(line.strip())
    return result


def names_of(indices, state, limit=4):
    shown = [f"{state[index][0]}" for index in sorted(indices)[:limit]]
    more = f" and {len(indices) - limit} more" if len(indices) > limit else ""
    return ", ".join(shown) + more


def judge(result, state, clamps_count):
    items = []

    def item(verdict, name, text):
        items.append((verdict, f"power_sequence/{name}: {text}"))

    summary = result["summary"]
    if not result["finished"]:
        item("FAIL", "sequence", f"simulation stopped after steps {', '.join(result['steps']) or 'none'}")
        return items
    problems = []
    if result["timeout"]:
        problems.append(f"timeout in {result['timeout']}")
    missing = [step for step in STEPS if step not in result["steps"]]
    if missing:
        problems.append(f"steps not reached: {', '.join(missing)}")
    rails = " ".join(result["rails"])
    if rails != "on off on off":
        problems.append(f"rail events '{rails}'")
    if result["errors"]:
        count = summary.get("errors", len(result["errors"]))
        problems.append(f"{count} testbench errors, first: {'; '.join(result['errors'][:3])}")
    if problems:
        item("FAIL", "sequence", "; ".join(problems))
    else:
        item("PASS", "sequence", f"every step reached, VDD_TX on, off, on, off, {summary.get('cycles', 0)} clk "
                                 "cycles, no testbench error")

    if "power-off-1" not in result["steps"]:
        item("FAIL", "warm-up", "the first power-off was never reached")
    elif result["warm_up"]:
        item("FAIL", "warm-up", f"{len(result['warm_up'])} of {len(state)} top flops still unknown when the first "
                                f"power-off starts: {names_of(result['warm_up'], state)}")
    else:
        item("PASS", "warm-up", f"all {len(state)} top flops and latches known when the first power-off starts")

    samples = summary.get("samples", 0)
    flops = result["flops"]
    if samples == 0:
        item("FAIL", "top-flops", "no sample taken")
    elif flops or summary.get("unknown-state-samples", 1):
        first = min(flops.values()) if flops else (0.0, "?")
        item("FAIL", "top-flops", f"{len(flops)} top flops unknown in {summary.get('unknown-state-samples')} of "
                                  f"{samples} samples after the sequence started, first at {first[0]:.3f} ns in "
                                  f"{first[1]}: {names_of(list(flops), state)}")
    else:
        item("PASS", "top-flops", f"{len(state)} top flops and latches known at all {samples} samples from the "
                                  "first power-off to the end")

    outputs = result["outputs"]
    if samples == 0:
        item("FAIL", "top-outputs", "no sample taken")
    elif outputs:
        text = ", ".join(f"{name} ({bits} bits) from {when:.3f} ns in {step}"
                         for name, (when, step, bits) in sorted(outputs.items()))
        item("FAIL", "top-outputs", f"unknown: {text}")
    else:
        item("PASS", "top-outputs", f"every top output known at all {samples} samples")

    off_samples = summary.get("off-samples", 0)
    if off_samples == 0:
        item("FAIL", "isolation", "VDD_TX never seen off")
    elif summary.get("isolation-errors", 1):
        item("FAIL", "isolation", f"{summary.get('isolation-errors')} of {off_samples} samples with VDD_TX off: "
                                  f"{result['isolation'][0] if result['isolation'] else ''}")
    else:
        item("PASS", "isolation", f"isolation signals active and all {clamps_count} clamp outputs at the clamp "
                                  f"value at all {off_samples} samples with VDD_TX off")

    refused = summary.get("refused-errors", 1)
    accepted = summary.get("accepted-while-off", 1)
    if off_samples == 0:
        item("FAIL", "requests-while-off", "VDD_TX never seen off")
    elif refused or accepted:
        item("FAIL", "requests-while-off", f"req_ready high in {refused} samples, {accepted} quads taken while off")
    else:
        item("PASS", "requests-while-off", "req_ready low while VDD_TX off, the quad offered then was taken "
                                           "after power-up")

    okay = summary.get("okay", 0)
    failed = summary.get("error", 0)
    if okay == 0 or failed:
        item("FAIL", "registers-while-off", f"{okay} AHB accesses OKAY and {failed} ERROR while off")
    else:
        item("PASS", "registers-while-off", f"{okay} AHB accesses answered OKAY while off, STALLS counted and "
                                            "REQUESTS held")

    credits = summary.get("credits-while-off", 0)
    credit_error = any("credit" in error for error in result["errors"])
    if credits == 0 or credit_error:
        item("FAIL", "l2-while-off", f"{credits} credit pulses taken while off"
                                     + (", credit count wrong" if credit_error else ""))
    else:
        item("PASS", "l2-while-off", f"{credits} L2 credit pulses taken while off, L2_CREDIT_COUNT back at "
                                     "its initial value")

    for phase in ("warm-up", "after-power-on"):
        checked, expected, wrong = summary.get(phase, (0, 0, 0))
        if expected == 0 or checked != expected or wrong:
            first = f", first: {result['mismatches'][0]}" if result["mismatches"] else ""
            item("FAIL", f"texels-{phase}", f"{checked} of {expected} quads checked, {wrong} wrong{first}")
        else:
            item("PASS", f"texels-{phase}", f"all {checked} quads match the reference model")
    return items


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", default=os.path.join(ROOT, "upf", "vtc_top.upf"))
    parser.add_argument("--top", help="top netlist or .odb; 'rtl' synthesizes one (default: newest in build/)")
    parser.add_argument("--slice", help="slice netlist or .odb (default: newest in build/)")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before --top rtl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks-scratch", "power-sequence"))
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    results = []
    notes = []

    def finish():
        for text in notes:
            print(f"note  power_sequence: {text}")
        for verdict, text in results:
            print(f"{verdict}  {text}")
        passed = sum(1 for verdict, _ in results if verdict == "PASS")
        failed = len(results) - passed
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not results else 0

    try:
        for tool in ("iverilog", "vvp", "yosys", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")

        # netlists
        started = time.time()
        if arguments.top == "rtl":
            rtl_folder = os.path.join(ROOT, "rtl")
            if arguments.patch:
                rtl_folder = os.path.join(work, "rtl_patched", "rtl")
                shutil.rmtree(os.path.dirname(rtl_folder), ignore_errors=True)
                shutil.copytree(os.path.join(ROOT, "rtl"), rtl_folder)
                if run(["patch", "-p1", "-i", os.path.abspath(arguments.patch)], os.path.join(work, "patch.log"),
                       cwd=os.path.dirname(rtl_folder)) != 0:
                    raise CheckError(f"{arguments.patch} did not apply")
            top_source = "the RTL" + (f" with {os.path.basename(arguments.patch)}" if arguments.patch else "")
            top_netlist = synthesize_top(rtl_folder, work)
        else:
            if arguments.patch:
                raise CheckError("--patch needs --top rtl")
            top_source = pick(arguments.top, TOP_SOURCES)
            top_netlist = netlist_from(top_source, work, "top")
        slice_source = pick(arguments.slice, SLICE_SOURCES)
        slice_netlist = netlist_from(slice_source, work, "slice")
        top_modules = verilog_netlist.read(top_netlist)
        slice_module = verilog_netlist.read(slice_netlist).get(SLICE_MODULE)
        top = top_modules.get(TOP_MODULE)
        if top is None or slice_module is None:
            raise CheckError(f"netlists without {TOP_MODULE} or {SLICE_MODULE}")
        if SLICE_MODULE in top_modules:
            raise CheckError(f"the top netlist defines {SLICE_MODULE} itself")
        if os.path.isabs(top_source):
            top_source = os.path.relpath(top_source, ROOT)
        notes.append(f"top netlist from {top_source} ({len(top.instances)} cells), slices at gate level from "
                     f"{os.path.relpath(slice_source, ROOT)} ({len(slice_module.instances)} cells each)")

        models = asap7_models.write(os.path.join(work, "asap7_models.v"), FLOW_HOME)
        ports = cell_ports(models)
        depths = memory_depths()

        # power intent against the netlist
        upf_name = os.path.relpath(os.path.abspath(arguments.upf), ROOT)
        try:
            plan = PowerIntent(arguments.upf).plan()
        except (UpfError, OSError) as error:
            results.append(("FAIL", f"power_sequence/upf: {upf_name}: {error}"))
            raise CheckError("simulation not run, the UPF could not be used")
        macro_outputs = {SLICE_MODULE: {name for name, (direction, _) in slice_module.ports.items()
                                        if direction == "output"}}
        for master in depths:
            macro_outputs[master] = {"rd_out"}
        connectivity = Connectivity(top, macro_outputs)
        problems, clamp_problems, clamps, bits_loaded = domain_structure(plan, top, slice_module, connectivity)
        described = "; ".join(f"{item['domain']} on {item['supply']} ({' '.join(item['instances'])}), "
                              f"{item['strategy']} clamps to {item['clamp']} while {item['signal']} is "
                              f"{item['active']}" for item in plan)
        if problems:
            results.append(("FAIL", f"power_sequence/upf: {upf_name} against the top netlist: "
                                    f"{len(problems)} problems, first: {'; '.join(problems[:3])}"))
            results.append(("FAIL", "power_sequence/simulation: not run, the UPF does not match the netlist"))
            return finish()
        bits = sum(width for item in plan for _, _, width in item["forced"])
        results.append(("PASS", f"power_sequence/upf: {upf_name}: {described}; {bits} slice output bits "
                                "forced unknown while off"))
        if clamp_problems or not clamps:
            results.append(("FAIL", f"power_sequence/clamps: {len(clamp_problems)} slice output loads without "
                                    f"the UPF's clamp, first: {'; '.join(clamp_problems[:3])}"))
        else:
            results.append(("PASS", f"power_sequence/clamps: each of the {bits_loaded} loaded slice output bits "
                                    f"reaches only the cells of its strategy ({', '.join(item['strategy'] + ' by ' + item['signal'] for item in plan)}), "
                                    f"{len(clamps)} clamps watched"))

        # top state
        state = []
        for instance in top.instances:
            if not SEQUENTIAL.match(instance.master):
                continue
            pins, _ = ports.get(instance.master, (set(), False))
            if CLOCK_GATE.match(instance.master):
                state.append((instance.name, "int_fwire_IQ"))
            elif "QN" in pins:
                state.append((instance.name, "QN"))
            elif "Q" in pins:
                state.append((instance.name, "Q"))
            else:
                raise CheckError(f"no state pin on {instance.master}")
        memories = [instance.name for instance in top.instances if MEMORY.match(instance.master)]
        if not state:
            raise CheckError("no flops in the top netlist")

        intent = os.path.join(work, "power_intent.vh")
        write_intent(intent, plan, top, slice_module, clamps, state, memories, ports, depths,
                     f"{upf_name} and the netlists")
        with open(os.path.join(work, "top_state.txt"), "w") as handle:
            handle.writelines(f"{index} {name} {pin}\n" for index, (name, pin) in enumerate(state))

        # simulation
        binary = os.path.join(work, "power_sequence.vvp")
        sources = [os.path.join(ROOT, "tb", "power", f"{TESTBENCH}.sv"), top_netlist, slice_netlist, models]
        sources += sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
        compile_log = os.path.join(work, "compile.log")
        compile_started = time.time()
        if run(["iverilog", "-g2012", "-o", binary, "-s", TESTBENCH, "-I", work] + sources, compile_log) != 0:
            with open(compile_log) as handle:
                first = next((line.strip() for line in handle if "error" in line.lower()), "")
            results.append(("FAIL", f"power_sequence/simulation: iverilog failed ({first[:160]}), see {compile_log}"))
            return finish()
        simulation_log = os.path.join(work, "simulation.log")
        simulation_started = time.time()
        vectors = {}
        for kind in ("quads", "lines"):
            path = os.path.join(ROOT, "tests", "cases", f"power_sequence_{kind}.hex")
            with open(path) as handle:
                count = sum(1 for line in handle if line.strip() and not line.startswith("//"))
            if count == 0:
                raise CheckError(f"{path} holds no vectors")
            vectors[kind] = (path, count)
        run(["vvp", "-n", binary] + [f"+{kind}={path}" for kind, (path, _) in vectors.items()]
            + [f"+{kind[:-1]}_count={count}" for kind, (_, count) in vectors.items()], simulation_log)
        finished = time.time()
        result = parse_log(simulation_log)
        cycles = result["summary"].get("cycles", 0)
        notes.append(f"netlists {compile_started - started:.0f} s, compile {simulation_started - compile_started:.0f} s, "
                     f"simulation {finished - simulation_started:.0f} s for {cycles} clk cycles "
                     f"({cycles / max(finished - simulation_started, 1):.1f} cycles/s), log {simulation_log}")
        if result["memories"]:
            notes.append(f"top SRAM read registers unknown when the sequence starts (not judged): "
                         f"{', '.join(result['memories'])}")
        results.extend(judge(result, state, len(clamps)))
    except (CheckError, verilog_netlist.NetlistError, subprocess.TimeoutExpired, OSError) as error:
        results.append(("FAIL", f"power_sequence: {error}"))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
