#!/usr/bin/env python3
"""Flops and cells of each unit of vtc_slice and vtc_top, as a reStructuredText table."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^(fakeram\w*|vtc_slice)$")

# Each unit is an instance path. A flop or cell belongs to the longest path
# that prefixes its name. The groups split a unit's flops by register name
# and are counted in the flat netlist only, because they are not modules.
SLICE_UNITS = [
    ("L0", "u_lane.u_l0", []),
    ("Lane queue, issue, refill buffer and head", "u_lane", [
        ("lane queue entries", r"u_lane\.g_queue\["),
        ("refill buffer entries", r"u_lane\.g_refill\["),
        ("last-refill register", r"u_lane\.last_refill\["),
        ("output register", r"u_lane\.lane_tex_data\["),
    ]),
    ("Bank input FIFO", "u_bank.u_fifo", []),
    ("Tracker and waiters", "u_bank.u_tracker", []),
    ("Bank pipeline, L1 valid bits, SRAM wrappers", "u_bank", []),
    ("Slice outputs", "", []),
]

TOP_UNITS = [
    ("Request stage", "u_request", []),
    ("Crossbar", "u_crossbar", [
        ("crossbar FIFOs", r"u_crossbar\.g_lane\[\d+\]\.u_fifo\."),
    ]),
    ("Result buffers and decoder arbiter", "u_result_arbiter", [
        ("result buffers", r"u_result_arbiter\.g_bank\[\d+\]\.u_buffer\."),
    ]),
    ("Block decoder", "u_decoder", [
        ("output register", r"u_decoder\.out_data\["),
    ]),
    ("Sequencer", "u_sequencer", [
        ("refill bus register", r"u_sequencer\.refill_data\["),
        ("hold registers", r"u_sequencer\.hold_data\["),
    ]),
    ("L2 port", "u_l2_port", [
        ("L2 miss FIFOs", r"u_l2_port\.g_bank\[\d+\]\.u_fifo\."),
        ("fill registers, one a bank", r"u_l2_port\.g_fill\["),
        ("return register", r"u_l2_port\.response_data\["),
    ]),
    ("Texel join", "u_texel_join", [
        ("texel FIFOs", r"u_texel_join\.g_lane\[\d+\]\.u_fifo\."),
    ]),
    ("Registers, AHB slave, power controller", "u_control", []),
    ("Slice clock enables", "u_activity", []),
    ("Clamps and slice root clock gates", "g_boundary", []),
    ("Event registers and glue", "", []),
]


class CountError(Exception):
    pass


def owner(name, units):
    best = ""
    for _, prefix, _ in units:
        if prefix and (name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[")) \
                and len(prefix) > len(best):
            best = prefix
    return best


def top_module(modules, level):
    if level in modules:
        return modules[level]
    raise CountError(f"no module {level} in the netlist")


def flat_counts(path, level, units):
    """Flops of each unit and group, and the level's cell and macro totals, from the flat netlist."""
    module = top_module(read(path), level)
    flops = {prefix: 0 for _, prefix, _ in units}
    groups = {pattern: 0 for _, _, unit_groups in units for _, pattern in unit_groups}
    compiled = {pattern: re.compile(pattern) for pattern in groups}
    unnamed = 0
    cells = 0
    macros = 0
    for instance in module.instances:
        if MACRO.match(instance.master):
            macros += 1
            continue
        if not STANDARD_CELL.search(instance.master):
            raise CountError(f"{path}: {instance.name} is a {instance.master}, neither a cell nor a macro")
        cells += 1
        if not FLOP.match(instance.master):
            continue
        if re.fullmatch(r"_\d+_", instance.name):
            unnamed += 1
            continue
        flops[owner(instance.name, units)] += 1
        for pattern, expression in compiled.items():
            if expression.match(instance.name):
                groups[pattern] += 1
    return flops, groups, unnamed, cells, macros


def hierarchical_counts(path, level, units):
    """Cells and flops of each unit from a netlist that keeps every module."""
    modules = read(path)
    cells = {prefix: 0 for _, prefix, _ in units}
    flops = {prefix: 0 for _, prefix, _ in units}
    macros = 0
    pending = [(top_module(modules, level), "")]
    while pending:
        module, path_prefix = pending.pop()
        for instance in module.instances:
            name = path_prefix + instance.name
            master = verilog_netlist.bare(instance.master)
            if master in modules:
                pending.append((modules[master], name + "."))
            elif MACRO.match(instance.master):
                macros += 1
            elif STANDARD_CELL.search(instance.master):
                unit = owner(name, units)
                cells[unit] += 1
                if FLOP.match(instance.master):
                    flops[unit] += 1
            else:
                raise CountError(f"{path}: {name} is a {instance.master}, neither a cell, a macro nor a module")
    if len(modules) < 2:
        raise CountError(f"{path} holds a single module, so it does not keep the hierarchy")
    return cells, flops, macros


def read(path):
    if not os.path.isfile(path):
        raise CountError(f"{path} not found")
    return verilog_netlist.read(path)


def number(value):
    return f"{value:,}"


def level_rows(level, flat_path, hierarchical_path, units):
    flops, groups, unnamed, flat_cells, flat_macros = flat_counts(flat_path, level, units)
    cells, kept_flops, macros = hierarchical_counts(hierarchical_path, level, units)
    if macros != flat_macros:
        raise CountError(f"{level}: {macros} macros with the hierarchy kept, {flat_macros} in the flat netlist")
    rows = [[f"**{level}**", "", "", ""]]
    for label, prefix, unit_groups in units:
        rows.append([label, f"``{prefix}``" if prefix else "(level)", number(flops[prefix]), number(cells[prefix])])
        for group_label, pattern in unit_groups:
            rows.append([f"   of which {group_label}", "", number(groups[pattern]), ""])
    if unnamed:
        rows.append(["Flops without a register name", "", number(unnamed), ""])
    total_flops = sum(flops.values()) + unnamed
    total_cells = sum(cells.values())
    rows.append(["Total, flat netlist", "", number(total_flops), number(flat_cells)])
    rows.append(["Total, every module kept", "", number(sum(kept_flops.values())), number(total_cells)])
    rows.append(["Macros", "", "", number(macros)])
    summary = (level, total_flops, flat_cells, total_cells, macros)
    return rows, summary


def table(rows, sources):
    lines = [".. list-table:: Flops and cells of each unit at synthesis. This table is generated by "
             "``make unit-counts`` (``scripts/unit_counts.py``) and is not edited by hand.",
             "   :header-rows: 1",
             "   :widths: 46 22 14 18",
             ""]
    for row in [["Unit", "Instance", "Flops", "Cells"]] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell else "     -")
    lines.append("")
    lines.append(f".. Netlists read: {'; '.join(sources)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs=2, required=True, metavar=("FLAT", "KEPT"),
                        help="flat netlist of the flow's synthesis and netlist with every module kept")
    parser.add_argument("--top", nargs=2, required=True, metavar=("FLAT", "KEPT"))
    arguments = parser.parse_args()
    try:
        rows = []
        sources = []
        for level, paths, units in (("vtc_slice", arguments.slice, SLICE_UNITS),
                                    ("vtc_top", arguments.top, TOP_UNITS)):
            level_table, summary = level_rows(level, paths[0], paths[1], units)
            rows += level_table
            sources.append(f"{level} {os.path.basename(paths[0])} and {os.path.basename(paths[1])}")
            print(f"{summary[0]}: {summary[1]} flops, {summary[2]} cells flat, {summary[3]} cells with every "
                  f"module kept, {summary[4]} macros", file=sys.stderr)
    except (CountError, verilog_netlist.NetlistError, OSError) as error:
        print(f"unit_counts: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(table(rows, sources))
    return 0


if __name__ == "__main__":
    sys.exit(main())
