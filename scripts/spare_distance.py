#!/usr/bin/env python3
"""Hold every flip-flop of a placed DEF within reach of a whole, unused spare group."""

import argparse
import os
import re
import sys

RADIUS_UM = 150.0
FLOP_MASTER = re.compile(r"sg13g2_s?df\w+$")
SPARE_NAME = re.compile(r"(spare_\d+)_(.+)$")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# content of a group: role, master pattern, pins that must be tied, pins that must stay open
GROUP = {
    "flop": (r"sg13g2_sdfrbpq_\d+$", ("D", "RESET_B"), ()),
    "buf": (r"sg13g2_buf_\d+$", ("A",), ("X",)),
    "mux": (r"sg13g2_mux2_\d+$", ("A0", "A1", "S"), ("X",)),
    "aoi": (r"sg13g2_a21oi_\d+$", ("A1", "A2", "B1"), ("Y",)),
    "oai": (r"sg13g2_o21ai_\d+$", ("A1", "A2", "B1"), ("Y",)),
    "xor": (r"sg13g2_xor2_\d+$", ("A", "B"), ("X",)),
    "nand": (r"sg13g2_nand2_\d+$", ("A", "B"), ("Y",)),
    "nor": (r"sg13g2_nor2_\d+$", ("A", "B"), ("Y",)),
    "inv0": (r"sg13g2_inv_\d+$", ("A",), ("Y",)),
    "inv1": (r"sg13g2_inv_\d+$", ("A",), ("Y",)),
}


class DefError(Exception):
    pass


def read_lef(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"dbu": None, "components": {}, "nets": {}, "ended": False}
    section = None
    expected = 0
    statement = ""
    connections = True
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    expected = int(words[1])
                    design[section + "_count"] = expected
                    statement = ""
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    design["ended"] = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                found = len(design["components" if section == "COMPONENTS" else "nets"])
                if found != expected:
                    raise DefError(f"{section}: {found} statements read, {expected} declared")
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    read_component(design, statement)
                    statement = ""
            else:
                # connections come before the first '+', routing after it
                if words[0] == "-":
                    statement = ""
                    connections = True
                if connections:
                    kept = []
                    for word in words:
                        if word == "+":
                            connections = False
                            break
                        kept.append(word)
                    statement += " " + " ".join(kept)
                if words[-1].endswith(";"):
                    read_net(design, statement.rstrip().rstrip(";"))
                    statement = ""
                    connections = True
    if design["dbu"] is None:
        raise DefError("no UNITS statement")
    if "COMPONENTS_count" not in design:
        raise DefError("no COMPONENTS section")
    if section is not None or not design["ended"]:
        raise DefError("the DEF ends early")
    return design


def read_component(design, statement):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise DefError(f"unparsed component: {statement.strip()[:80]}")
    name, master = unescape(match.group(1)), match.group(2)
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    design["components"][name] = (master, (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)


def read_net(design, statement):
    match = re.match(r"\s*-\s+(\S+)(.*)", statement)
    if not match:
        raise DefError(f"unparsed net: {statement.strip()[:80]}")
    pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    design["nets"][unescape(match.group(1))] = pins


def centre(design, sizes, name):
    master, place = design["components"][name]
    if place is None:
        raise DefError(f"{name} is not placed")
    if master not in sizes:
        raise DefError(f"{name}: master {master} is in no LEF")
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return place[0] / dbu + width / 2, place[1] / dbu + height / 2


def group_problems(design, group, members, net_of):
    """What keeps a group from being whole and unused, or an empty list."""
    problems = []
    for role, (pattern, tied, open_pins) in GROUP.items():
        name = members.get(role)
        if name is None:
            problems.append(f"no {role}")
            continue
        master = design["components"][name][0]
        if not re.match(pattern, master):
            problems.append(f"{name} is {master}")
            continue
        for pin in tied:
            net = net_of.get((name, pin))
            others = [connection for connection in design["nets"].get(net, []) if connection != (name, pin)]
            tie = others[0][0] if len(others) == 1 else ""
            tie_group = SPARE_NAME.match(tie)
            tie_master = design["components"].get(tie, ("",))[0]
            if not tie_group or tie_group.group(1) != group or others[0][1] != TIE_OUTPUTS.get(tie_master):
                problems.append(f"{name}/{pin} is not on a tie net of its own")
        for pin in open_pins:
            net = net_of.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                problems.append(f"{name}/{pin} drives {len(design['nets'][net]) - 1} pins")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="Manhattan distance (um)")
    args = parser.parse_args()

    try:
        sizes = read_lef(args.lef)
        design = read_def(args.def_file)
        net_of = {}
        for net, pins in design["nets"].items():
            for connection in pins:
                net_of[connection] = net

        groups = {}
        for name in design["components"]:
            match = SPARE_NAME.match(name)
            if match:
                groups.setdefault(match.group(1), {"cells": [], "members": {}})
                groups[match.group(1)]["cells"].append(name)
                groups[match.group(1)]["members"][match.group(2)] = name

        # The farthest cell of a group in Manhattan distance is the one with the extreme x + y or x - y.
        whole = {}
        broken = {}
        for group, content in sorted(groups.items()):
            problems = group_problems(design, group, content["members"], net_of)
            if problems:
                broken[group] = problems
                continue
            points = [centre(design, sizes, name) for name in content["cells"]]
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            whole[group] = (min(sums), max(sums), min(differences), max(differences))

        flops = []
        for name, (master, _) in design["components"].items():
            if FLOP_MASTER.match(master):
                flops.append((name, centre(design, sizes, name)))
    except (OSError, ValueError, DefError) as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    spare_cells = sum(len(content["cells"]) for content in groups.values())
    spare_flops = sum(1 for name, _ in flops if SPARE_NAME.match(name))
    print(f"{len(groups)} spare groups, {spare_cells} spare cells, {len(whole)} groups whole and unused")
    for group, problems in sorted(broken.items())[:10]:
        print(f"  {group}: {', '.join(problems[:4])}")
    if not flops or not whole:
        print(f"FAIL {len(flops)} flip-flops and {len(whole)} whole spare groups found")
        return 1

    worst = None
    beyond = 0
    for name, (x, y) in flops:
        sum_xy = x + y
        difference = x - y
        nearest = None
        for group, (sum_low, sum_high, difference_low, difference_high) in whole.items():
            distance = max(sum_xy - sum_low, sum_high - sum_xy, difference - difference_low,
                           difference_high - difference)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, group)
        if nearest[0] > args.radius:
            beyond += 1
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], name, x, y)
    distance, group, name, x, y = worst
    print(f"{len(flops)} flip-flops ({spare_flops} of them spare), worst {name} at ({x:.2f}, {y:.2f}) um, "
          f"{distance:.1f} um from the farthest cell of {group}")
    passed = beyond == 0
    print(("PASS" if passed else "FAIL") + f" {beyond} flip-flops beyond {args.radius:g} um of a whole spare group")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
