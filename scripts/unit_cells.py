#!/usr/bin/env python3
"""Table of logic cells, flip-flops and area by unit from a hierarchical synthesis."""

import argparse
import os
import re
import sys

from check_floorplan import SRAM, read_lef

TOP = "rudbeckia_eq"
UNITS = [
    ("eq_lane", "lane {}"),
    ("eq_feedback", "feedback section and slicer"),
    ("eq_error_gen", "error generator and broadcast"),
    ("eq_modulus", "modulus estimator"),
    ("eq_mode_ctrl", "mode controller"),
    ("eq_reg_bank", "register bank"),
    ("eq_input_fifo", "input FIFO"),
    ("eq_window", "window sequencer"),
    ("eq_events", "events"),
    ("eq_reset_sync", "reset synchronizers"),
    ("eq_clock_gate", "clock gates"),
    (TOP, "top level"),
]
# The SRAM wrapper's enable gates and ties count with the lane that holds it.
OWNED = {"eq_sram_2p"}
SEPARATE = {"eq_clock_gate"}


class StatError(Exception):
    pass


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def read_stat(path):
    """Local cells and submodules of each module in a yosys stat report."""
    if not os.path.exists(path):
        raise StatError(f"{path}: no synthesis report")
    with open(path) as text:
        lines = text.read().splitlines()
    modules = {}
    hierarchy_total = None
    current = None
    section = None
    for number, line in enumerate(lines, 1):
        header = re.match(r"=== (.+) ===$", line)
        if header:
            if header.group(1) == "design hierarchy":
                current = None
                section = "hierarchy"
            else:
                current = {"cells": {}, "submodules": {}, "listed": None, "listed_submodules": None}
                modules[header.group(1)] = current
                section = None
            continue
        entry = re.match(r"\s+(\d+)\s+(\S+)\s+(\S.*?)\s*$", line)
        if section == "hierarchy":
            if hierarchy_total is None and entry and entry.group(3) == TOP:
                hierarchy_total = int(entry.group(1))
            continue
        if current is None:
            continue
        if entry and entry.group(3) == "cells":
            current["listed"] = int(entry.group(1))
            section = "cells"
        elif entry and entry.group(3) == "submodules":
            current["listed_submodules"] = int(entry.group(1))
            section = "submodules"
        elif section == "cells" and entry:
            current["cells"][entry.group(3)] = int(entry.group(1))
        elif section == "submodules" and entry:
            current["submodules"][entry.group(3)] = int(entry.group(1))
        elif section in ("cells", "submodules") and line.strip():
            raise StatError(f"{path}:{number}: unread line: {line.strip()}")
        else:
            section = None
    for name, module in modules.items():
        if module["listed"] is None:
            raise StatError(f"{path}: module {name} has no cell count")
        counted = sum(module["cells"].values())
        if counted != module["listed"]:
            raise StatError(f"{path}: module {name} lists {module['listed']} cells, the lines add up to {counted}")
        if sum(module["submodules"].values()) != (module["listed_submodules"] or 0):
            raise StatError(f"{path}: module {name}: submodule lines do not add up")
    if TOP not in modules:
        raise StatError(f"{path}: no module {TOP}")
    return modules, hierarchy_total


def new_figures():
    return {"logic": 0, "flops": 0, "area": 0.0, "other": 0, "macros": 0, "macro_area": 0.0}


def add_cells(figures, cells, count, sizes):
    for cell, number in cells.items():
        number *= count
        if cell == SRAM:
            figures["macros"] += number
            figures["macro_area"] += number * sizes[cell][0] * sizes[cell][1]
        elif not cell.startswith("sg13g2_") or cell not in sizes:
            raise StatError(f"cell {cell} is neither a standard cell of the kit nor the SRAM")
        elif re.match(r"sg13g2_(buf|dlygate|tie)", cell):
            figures["other"] += number
        else:
            figures["logic"] += number
            figures["area"] += number * sizes[cell][0] * sizes[cell][1]
            if re.match(r"sg13g2_s?df", cell):
                figures["flops"] += number


def by_unit(modules, sizes):
    known = {module for module, _ in UNITS}
    rows = {}
    shared = {}
    instances = {}

    def walk(module, count, figures):
        add_cells(figures, modules[module]["cells"], count, sizes)
        for child, number in modules[module]["submodules"].items():
            if child not in modules:
                raise StatError(f"module {child} has no section of its own")
            kind = base_name(child)
            if kind in SEPARATE:
                instances[kind] = instances.get(kind, 0) + count * number
                walk(child, count * number, shared.setdefault(kind, new_figures()))
            elif kind in OWNED:
                walk(child, count * number, figures)
            else:
                raise StatError(f"module {child} inside {module} belongs to no unit")

    rows[TOP] = [new_figures()]
    add_cells(rows[TOP][0], modules[TOP]["cells"], 1, sizes)
    instances[TOP] = 1
    for child, number in sorted(modules[TOP]["submodules"].items()):
        kind = base_name(child)
        if kind not in known or kind in SEPARATE:
            raise StatError(f"module {child} at the top level belongs to no unit")
        if kind == "eq_lane":
            # a lane module shared by several lanes gives each of them its figures
            lane = re.search(r"\.lane\[(\d+)\]", child)
            for index in range(number):
                figures = new_figures()
                walk(child, 1, figures)
                rows.setdefault(kind, []).append((int(lane.group(1)) if lane else None, figures))
        else:
            figures = rows.setdefault(kind, [new_figures()])[0]
            walk(child, number, figures)
        instances[kind] = instances.get(kind, 0) + number
    for kind, figures in shared.items():
        rows[kind] = [figures]
    missing = [module for module, _ in UNITS if module not in rows]
    if missing:
        raise StatError(f"no unit row for {', '.join(missing)}")
    lanes = rows["eq_lane"]
    numbered = [index for index, _ in lanes]
    if None in numbered:
        lanes = [(position, figures) for position, (_, figures) in enumerate(lanes)]
    elif sorted(numbered) != list(range(len(lanes))):
        raise StatError(f"lane instances {sorted(numbered)} are not numbered 0 to {len(lanes) - 1}")
    rows["eq_lane"] = sorted(lanes, key=lambda item: item[0])
    return rows, instances, None in numbered


def total(figure_list):
    result = new_figures()
    for figures in figure_list:
        for key in result:
            result[key] += figures[key]
    return result


def table_rows(rows, instances):
    lines = []
    for module, label in UNITS:
        if module == "eq_lane":
            for index, figures in rows[module]:
                lines.append((label.format(index), f"``{module}``", figures))
        else:
            text = f"``{module}``" if instances[module] == 1 else f"``{module}`` ({instances[module]})"
            lines.append((label, text, rows[module][0]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hierarchical_stat", help="synth_stat.txt of the synthesis with SYNTH_HIERARCHICAL=1")
    parser.add_argument("flat_stat", help="synth_stat.txt of the flat synthesis of the same RTL")
    parser.add_argument("--revision", required=True, help="commit, then the RTL files that differ from it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sizes, _ = read_lef([
        os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(pdk_root, f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"),
    ])

    try:
        modules, hierarchy_total = read_stat(args.hierarchical_stat)
        if hierarchy_total is None or len(modules) < 2:
            raise StatError(f"{args.hierarchical_stat}: not a hierarchical report")
        rows, instances, shared_lanes = by_unit(modules, sizes)
        lines = table_rows(rows, instances)
        hierarchical = total(figures for _, _, figures in lines)
        counted = hierarchical["logic"] + hierarchical["other"] + hierarchical["macros"]
        if counted != hierarchy_total:
            raise StatError(f"{args.hierarchical_stat}: rows hold {counted} cells, the hierarchy {hierarchy_total}")

        flat_modules, flat_hierarchy = read_stat(args.flat_stat)
        if flat_hierarchy is not None or set(flat_modules) != {TOP}:
            raise StatError(f"{args.flat_stat}: not a flat report")
        flat = new_figures()
        add_cells(flat, flat_modules[TOP]["cells"], 1, sizes)
    except StatError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    with open(args.revision) as text:
        revision = text.read().split()
    if not revision:
        print(f"unit_cells: {args.revision} is empty", file=sys.stderr)
        return 1
    source = f"commit {revision[0]}"
    if len(revision) > 1:
        source += f" with uncommitted changes to {', '.join(name.split('/')[-1] for name in revision[1:])}"

    out = []
    out.append(".. generated by make unit_cells (scripts/unit_cells.py), do not edit")
    out.append("")
    out.append(f".. list-table:: Logic cells by unit, RTL of {source}")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Unit")
    out.append("     - Module")
    out.append("     - Logic cells")
    out.append("     - Flip-flops")
    out.append("     - Area (um2)")
    out.append("     - Share of logic cells")

    def row(cells):
        out.append(f"   * - {cells[0]}")
        for cell in cells[1:]:
            out.append(f"     - {cell}".rstrip())

    for label, module, figures in lines:
        row([label, module, f"{figures['logic']:,}", f"{figures['flops']:,}", f"{figures['area']:,.0f}",
             f"{100 * figures['logic'] / hierarchical['logic']:.1f}%"])
    row(["total, hierarchical synthesis", "", f"{hierarchical['logic']:,}", f"{hierarchical['flops']:,}",
         f"{hierarchical['area']:,.0f}", "100.0%"])
    row(["flat synthesis of the same RTL", "", f"{flat['logic']:,}", f"{flat['flops']:,}", f"{flat['area']:,.0f}",
         f"{100 * flat['logic'] / hierarchical['logic']:.1f}%"])
    row(["SRAMs, apart from the logic", f"``{SRAM}`` ({hierarchical['macros']})", "", "",
         f"{hierarchical['macro_area']:,.0f}", ""])
    out.append("")

    difference = hierarchical["logic"] - flat["logic"]
    out.append(
        f"The hierarchical netlist has {hierarchical['logic']:,} logic cells, {abs(difference):,} "
        f"({100 * abs(difference) / flat['logic']:.1f}%) {'more' if difference >= 0 else 'fewer'} than the flat "
        f"netlist's {flat['logic']:,}, and {hierarchical['flops']:,} flip-flops against {flat['flops']:,}. "
        f"Buffers, delay gates and ties are left out of both ({hierarchical['other']:,} in the hierarchical "
        f"netlist and {flat['other']:,} in the flat one).")
    if shared_lanes:
        out.append("")
        out.append("The lanes are one module in this netlist, so every lane row gives that module's figures.")
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    print(f"unit_cells: {len(lines)} rows, {hierarchical['logic']:,} logic cells against {flat['logic']:,} flat, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
