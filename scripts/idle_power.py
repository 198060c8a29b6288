#!/usr/bin/env python3
"""Idle standard-cell power against full load at the slice and the top, from gate-level activity."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

LIMIT_PERCENT = 15.0
MIN_ANNOTATED = 0.90
MIN_REFILLS_PER_CYCLE = 0.95
CLOCK_PERIOD_NS = 0.909
SIMULATION_TIMEOUT = 5400
STA_TIMEOUT = 1800

# Without a clock tree every clock pin hangs on one net, and its computed slew
# would be nanoseconds. Such pins get this transition instead, which is about
# the mean at the register clock pins of the slice's clock tree database, at TT
# with placement parasitics (11.8 ps, at most 17.7 ps).
ASSIGNED_CLOCK_SLEW_PS = 12

SCENARIOS = {
    "idle": ["+scenario=idle", "+window=400", "+settle=100", "+poll_gap=4"],
    "full": ["+scenario=workload", "+window=500", "+settle=300", "+quads=400"],
}

LEVELS = {
    "vtc_slice": {
        "scope": "vtc_idle_tb/dut/u_slice0",
        "sdc": "sdc/vtc_slice_func.sdc",
        "macros": ["fakeram_256x128.lib", "fakeram7_64x28.lib"],
    },
    "vtc_top": {
        "scope": "vtc_idle_tb/dut",
        "sdc": "sdc/vtc_top_func.sdc",
        "macros": ["fakeram7_64x256.lib"],
    },
}

STANDARD_CELL = r"_ASAP7_75t_(R|L|SL)$"
CLOCK_BUFFER = re.compile(r"\bclkbuf_\w+")

WRITE_TCL = """read_db {database}
write_verilog {netlist}
"""


class CheckError(Exception):
    pass


def run(command, log, cwd=None, timeout=STA_TIMEOUT):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return None


# inputs

def default_spef(level):
    found = sorted(glob.glob(os.path.join(ROOT, "build", "signoff", level, "parasitics", "*.spef")))
    typical = [path for path in found if re.search(r"typ|(^|_)tt\.", os.path.basename(path), re.I)]
    if len(found) == 1:
        return found[0]
    if len(typical) == 1:
        return typical[0]
    if not found:
        raise CheckError(f"no SPEF in build/signoff/{level}/parasitics")
    raise CheckError(f"{len(found)} SPEF files in build/signoff/{level}/parasitics, name one with --{level[4:]}-spef")


def netlist_from(source, name, work):
    if not os.path.exists(source):
        raise CheckError(f"{source} not found")
    if not source.endswith(".odb"):
        return os.path.abspath(source)
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"{name}_write.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL.format(database=os.path.abspath(source), netlist=netlist))
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                 os.path.join(work, f"{name}_write.log"), timeout=900)
    if status != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write a netlist from {source}")
    return netlist


# simulation models

def cell_models(work):
    kit = asap7_models.write(os.path.join(work, "asap7_kit_models.v"), FLOW_HOME)
    with open(kit) as handle:
        text = handle.read()

    # Data flops and SRAMs have no reset, and their unknown start values would
    # spread through the netlist's gates, where the two-state simulator of the
    # sign-off bench has none. Flops and latches therefore start at 0, and a
    # clock edge from or to an unknown value keeps the state, so that the gated
    # clocks settling at time zero load no unknown.
    def two_state(match):
        body = match.group(0)
        name = match.group(1)
        if re.search(r"^\treg q;", body, re.M):
            body = body.replace("\n\ttable", "\n\tinitial q = 1'b0;\n\n\ttable", 1)
        if name == "altos_dff":
            rows = [row for row in body.split("\n") if not re.match(r"\t\t\? \((x1|bx|x0)\)", row)]
            body = "\n".join(rows)
            body = body.replace("\t\t? (01) 0 ? : ? : 0;",
                                "\t\t? (x1) ? ? : ? : -;\n\t\t? (bx) ? ? : ? : -;\n"
                                "\t\t? (x0) ? ? : ? : -;\n\t\t? (01) 0 ? : ? : 0;", 1)
            body = body.replace("\t\t?  b   * ? : ? : -;", "\t\t?  ?   * ? : ? : -;", 1)
        if name == "altos_latch":
            body = body.replace("\t\t? x 0 : 0 : -;\n\t\t? x 1 : 1 : -;\n", "\t\t? x ? : ? : -;\n", 1)
        return body

    text, count = re.subn(r"^primitive (\w+).*?^endprimitive", two_state, text, flags=re.S | re.M)
    if count == 0 or "? (x0) ? ? : ? : -;" not in text or "? x ? : ? : -;" not in text:
        raise CheckError("the kit's flop and latch primitives are not in the expected form")

    path = os.path.join(work, "asap7_models.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def sram_models(work):
    paths = []
    for source in sorted(glob.glob(os.path.join(ROOT, "models", "*.sv"))):
        with open(source) as handle:
            text = handle.read()
        match = re.search(r"^\s*logic \[\d+:0\] mem \[(\d+)\];\n", text, re.M)
        if not match:
            raise CheckError(f"no memory array found in {source}")
        start = (f"\n  initial begin\n    for (int row = 0; row < {match.group(1)}; row++) begin\n"
                 f"      mem[row] = '0;\n    end\n    rd_out = '0;\n  end\n")
        path = os.path.join(work, os.path.basename(source))
        with open(path, "w") as handle:
            handle.write(text[:match.end()] + start + text[match.end():])
        paths.append(path)
    if not paths:
        raise CheckError("no SRAM models in models/")
    return paths


def simulate(netlists, dump, work):
    models = cell_models(work)
    sources = [os.path.join(ROOT, "tb", name) for name in ("vtc_tb_pkg.sv", "vtc_tb_l2.sv", "idle/vtc_idle_tb.sv")]
    sources += [os.path.abspath(dump)] + netlists + [models] + sram_models(work)
    binary = os.path.join(work, "idle.vvp")
    compile_log = os.path.join(work, "compile.log")
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "vtc_idle_tb", "-s", "vtc_idle_dump"] + sources,
                 compile_log, timeout=1800)
    if status != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")

    def one(scenario):
        folder = os.path.join(work, scenario)
        os.makedirs(folder, exist_ok=True)
        vcd = os.path.join(folder, "activity.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        log = os.path.join(folder, "simulation.log")
        status = run(["vvp", "-n", binary] + SCENARIOS[scenario], log, cwd=folder, timeout=SIMULATION_TIMEOUT)
        return scenario, status, log, vcd

    with ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(one, SCENARIOS))


def judge_simulation(scenario, status, log, vcd):
    figures = {}
    passed = False
    errors = []
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
            elif line.startswith("ACTIVITY PASS"):
                passed = True
            elif line.startswith("ERROR"):
                errors.append(line.strip())
    name = f"idle_power/simulation/{scenario}"
    if status is None:
        return "FAIL", f"{name}: timed out after {SIMULATION_TIMEOUT} s, see {log}"
    if not passed:
        first = errors[0] if errors else "no verdict line"
        return "FAIL", f"{name}: {first}, see {log}"
    needed = ["window_start_ns", "window_end_ns", "window_cycles"]
    if any(key not in figures for key in needed) or not os.path.exists(vcd):
        return "FAIL", f"{name}: window figures or activity dump missing, see {log}"
    cycles = figures["window_cycles"]
    period = (figures["window_end_ns"] - figures["window_start_ns"]) / cycles
    if abs(period - CLOCK_PERIOD_NS) > 0.01 * CLOCK_PERIOD_NS:
        return "FAIL", f"{name}: clk ran at {period * 1000:.1f} ps, not {CLOCK_PERIOD_NS * 1000:.0f} ps"
    if scenario == "full":
        rate = figures.get("window_refills_per_cycle", 0.0)
        if rate < MIN_REFILLS_PER_CYCLE:
            return "FAIL", f"{name}: {rate:.3f} refills a cycle in the window, below {MIN_REFILLS_PER_CYCLE}"
        return "PASS", (f"{name}: {cycles:.0f} cycles at {rate:.3f} refills a cycle, "
                        f"{figures.get('quads_checked', 0):.0f} quads checked")
    reads = figures.get("window_register_reads", 0.0)
    if reads < 1:
        return "FAIL", f"{name}: no register read inside the window"
    return "PASS", f"{name}: {cycles:.0f} cycles, {reads:.0f} register reads, no texels"


# power

def libraries(level):
    found = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavor in ("LVT", "RVT", "SLVT"):
            matches = glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckError(f"no single TT library for {family} {flavor} in {LIBERTY}")
            found.append(matches[0])
    for macro in LEVELS[level]["macros"]:
        path = os.path.join(LIBERTY, macro)
        if not os.path.exists(path):
            raise CheckError(f"{path} not found")
        found.append(path)
    return found


def power_script(level, netlist, spef, vcd, has_tree):
    lines = [f"read_liberty {path}" for path in libraries(level)]
    lines += [
        f"read_verilog {netlist}",
        f"link_design {level}",
        f"read_sdc {os.path.join(ROOT, LEVELS[level]['sdc'])}",
    ]
    if spef:
        lines.append(f"read_spef {spef}")
    lines += [
        "",
        "# cells with a library view; a slice in the top stays a black box",
        "set library_cells {}",
        "foreach cell [get_cells -hierarchical *] {",
        "  set master [get_property $cell ref_name]",
        "  if {![info exists in_library($master)]} {",
        "    set in_library($master) [expr {[get_lib_cells -quiet */$master] != {}}]",
        "  }",
        "  if {$in_library($master)} {",
        "    lappend library_cells $cell",
        "  }",
        "}",
        "",
        "# clock pins, found while the clocks are still on their ports",
        "set clock_pins [get_pins -of_objects $library_cells -filter \"is_clock==1\"]",
        "puts \"idle_power clock_pins [llength $clock_pins]\"",
        "",
        "# OpenSTA gives a clock pin the clock's own rate unless its search from the",
        "# data inputs reaches that pin, so a stopped tree would count as running.",
        "# The clocks become virtual clocks of the same period, and the dump alone",
        "# gives the activity of the clock network.",
        "foreach clock [all_clocks] {",
        "  set name [get_property $clock full_name]",
        "  set period [get_property $clock period]",
        "  delete_clock $clock",
        "  create_clock -name $name -period $period",
        "}",
    ]
    if not has_tree:
        lines.append(f"set_assigned_transition {ASSIGNED_CLOCK_SLEW_PS} $clock_pins")
    lines += [
        "",
        f"read_vcd -scope {LEVELS[level]['scope']} {vcd}",
        "report_activity_annotation",
        "set clock_annotated 0",
        "foreach pin $clock_pins {",
        "  if {[lindex [get_property $pin activity] 2] == \"vcd\"} {",
        "    incr clock_annotated",
        "  }",
        "}",
        "puts \"idle_power clock_annotated $clock_annotated\"",
        "report_power",
        "",
        "# standard cells against the rest",
        "set scene [sta::cmd_scene]",
        "set internal 0.0",
        "set switching 0.0",
        "set leakage 0.0",
        "set count 0",
        "foreach cell $library_cells {",
        "  set master [get_property $cell ref_name]",
        "  lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage cell_total",
        f"  if {{[regexp {{{STANDARD_CELL}}} $master]}} {{",
        "    set internal [expr {$internal + $cell_internal}]",
        "    set switching [expr {$switching + $cell_switching}]",
        "    set leakage [expr {$leakage + $cell_leakage}]",
        "    incr count",
        "  } else {",
        "    puts \"idle_power excluded $master $cell_total\"",
        "  }",
        "}",
        "puts \"idle_power standard $count $internal $switching $leakage\"",
        "puts \"idle_power done\"",
    ]
    return "\n".join(lines) + "\n"


def measure(level, scenario, netlist, spef, vcd, has_tree, work):
    script = os.path.join(work, f"{level}_{scenario}.tcl")
    with open(script, "w") as handle:
        handle.write(power_script(level, netlist, spef, vcd, has_tree))
    log = os.path.join(work, f"{level}_{scenario}.log")
    status = run(["sta", "-no_splash", "-exit", script], log)
    result = {"log": log, "excluded": {}, "done": False}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "vcd" and len(fields) == 2:
                result["annotated"] = int(fields[1])
            elif fields[0] == "unannotated" and len(fields) == 2:
                result["unannotated"] = int(fields[1])
            elif fields[0] == "idle_power" and len(fields) >= 2:
                if fields[1] == "standard" and len(fields) == 6:
                    result["cells"] = int(fields[2])
                    result["internal"], result["switching"], result["leakage"] = map(float, fields[3:])
                elif fields[1] == "excluded" and len(fields) == 4:
                    total = result["excluded"].setdefault(fields[2], [0, 0.0])
                    total[0] += 1
                    total[1] += float(fields[3])
                elif fields[1] in ("clock_pins", "clock_annotated") and len(fields) == 3:
                    result[fields[1]] = int(fields[2])
                elif fields[1] == "done":
                    result["done"] = True
    if status is None:
        raise CheckError(f"sta timed out, see {log}")
    if status != 0 or not result["done"] or "internal" not in result:
        raise CheckError(f"sta did not finish, see {log}")
    if "unannotated" not in result or "clock_annotated" not in result:
        raise CheckError(f"no activity annotation report, see {log}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="slice netlist (.v) or database (.odb); default the sign-off run's final.v")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb); default the sign-off run's final.v")
    parser.add_argument("--slice-spef", help="slice parasitics; default the sign-off run's, none with --slice")
    parser.add_argument("--top-spef", help="top parasitics; default the sign-off run's, none with --top")
    parser.add_argument("--levels", default="vtc_slice,vtc_top", help="comma list of vtc_slice, vtc_top")
    parser.add_argument("--dump", default=os.path.join(ROOT, "tb", "idle", "vtc_idle_dump.sv"),
                        help="module vtc_idle_dump that writes activity.vcd")
    parser.add_argument("--work", default="build/checks-scratch/idle_power")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    results = []

    def report(verdict, text):
        results.append(verdict)
        print(f"{verdict}  {text}", flush=True)

    try:
        for tool in ("iverilog", "vvp", "sta", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        levels = arguments.levels.split(",")
        if not levels or any(level not in LEVELS for level in levels):
            raise CheckError(f"unknown level in {arguments.levels}")
        if not os.path.exists(arguments.dump):
            raise CheckError(f"{arguments.dump} not found")

        # netlists and parasitics
        sources = {}
        for level, given, spef in (("vtc_slice", arguments.slice, arguments.slice_spef),
                                   ("vtc_top", arguments.top, arguments.top_spef)):
            source = given or os.path.join(ROOT, "build", "signoff", level, "layout", "final.v")
            if spef is None and given is None and level in levels:
                spef = default_spef(level)
            if spef and not os.path.exists(spef):
                raise CheckError(f"{spef} not found")
            netlist = netlist_from(source, level, work)
            with open(netlist) as handle:
                has_tree = CLOCK_BUFFER.search(handle.read()) is not None
            sources[level] = (netlist, os.path.abspath(spef) if spef else None, has_tree)
            print(f"note  idle_power/{level}: {os.path.relpath(source, ROOT)}, "
                  f"{'clock tree' if has_tree else 'no clock tree'}, "
                  f"{'parasitics ' + os.path.relpath(spef, ROOT) if spef else 'no parasitics'}", flush=True)

        # activity of both scenarios, one gate-level run of the top with four slices each
        runs = simulate([sources["vtc_top"][0], sources["vtc_slice"][0]], arguments.dump, work)
        activity = {}
        for scenario, status, log, vcd in runs:
            verdict, text = judge_simulation(scenario, status, log, vcd)
            report(verdict, text)
            if verdict == "PASS":
                activity[scenario] = vcd

        # power of each level in each scenario, two STA sessions at a time
        if len(activity) == len(SCENARIOS):
            jobs = [(level, scenario) for level in levels for scenario in SCENARIOS]
            with ThreadPoolExecutor(max_workers=2) as pool:
                futures = {job: pool.submit(measure, job[0], job[1], *sources[job[0]][:2], activity[job[1]],
                                            sources[job[0]][2], work) for job in jobs}
            for level in levels:
                _, spef, has_tree = sources[level]
                try:
                    power = {scenario: futures[(level, scenario)].result() for scenario in SCENARIOS}
                except (CheckError, OSError, ValueError) as error:
                    report("FAIL", f"idle_power/{level}: {error}")
                    continue

                # annotation
                fractions = {}
                for scenario, result in power.items():
                    pins = result.get("annotated", 0) + result["unannotated"]
                    clock_pins = result["clock_pins"]
                    fractions[scenario] = result.get("annotated", 0) / pins if pins else 0.0
                    fractions[f"{scenario} clock"] = result["clock_annotated"] / clock_pins if clock_pins else 0.0
                text = (f"idle_power/{level}/annotation: idle {100 * fractions['idle']:.1f}%, "
                        f"full load {100 * fractions['full']:.1f}% of {pins} pins from the dump; clock pins "
                        f"{100 * fractions['idle clock']:.1f}% and {100 * fractions['full clock']:.1f}% "
                        f"of {clock_pins}")
                annotated = all(fraction >= MIN_ANNOTATED for fraction in fractions.values())
                report("PASS" if annotated else "FAIL",
                       text + ("" if annotated else f", below {100 * MIN_ANNOTATED:.0f}%"))
                if not annotated:
                    continue

                # ratio
                totals = {}
                for scenario, result in power.items():
                    totals[scenario] = 1000 * (result["internal"] + result["switching"] + result["leakage"])
                    excluded = ", ".join(f"{count} {master} {1000 * total:.2f} mW"
                                         for master, (count, total) in sorted(result["excluded"].items()))
                    print(f"note  idle_power/{level}/{scenario}: {result['cells']} standard cells, internal "
                          f"{1000 * result['internal']:.3f}, switching {1000 * result['switching']:.3f}, "
                          f"leakage {1000 * result['leakage']:.3f} mW; left out: {excluded or 'nothing'}")
                if totals["full"] <= 0:
                    report("FAIL", f"idle_power/{level}: full load gives no power")
                    continue
                ratio = 100 * totals["idle"] / totals["full"]
                estimate = []
                if not has_tree:
                    estimate.append("no clock tree, so its power and the gating of it are missing")
                if not spef:
                    estimate.append("no parasitics")
                text = (f"idle_power/{level}: idle {totals['idle']:.3f} mW of full {totals['full']:.3f} mW "
                        f"= {ratio:.1f}%")
                if estimate:
                    text += f" (estimate: {', '.join(estimate)})"
                report("PASS" if ratio <= LIMIT_PERCENT else "FAIL",
                       text + ("" if ratio <= LIMIT_PERCENT else f", limit {LIMIT_PERCENT:.0f}%"))
    except (CheckError, OSError) as error:
        report("FAIL", f"idle_power: {error}")

    passed = results.count("PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
