#!/usr/bin/env python3
"""Hold every flip-flop of a placed DEF within reach of a whole, unused spare group on its own clock."""

import argparse
import os
import re
import sys

RADIUS_UM = 150.0
FLOP_MASTER = re.compile(r"sg13g2_s?df\w+$")
SPARE_NAME = re.compile(r"(spare_\d+)_(.+)$")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}

# content of a group: role, master pattern, tied pins and their tie cell, pins that must stay open
LOW = "sg13g2_tielo"
HIGH = "sg13g2_tiehi"
GROUP = {
    "flop": (r"sg13g2_sdfrbpq_\d+$", {"D": LOW, "RESET_B": HIGH}, ()),
    "buf": (r"sg13g2_buf_\d+$", {"A": LOW}, ("X",)),
    "delay": (r"sg13g2_dlygate4sd3_\d+$", {"A": LOW}, ("X",)),
    "mux": (r"sg13g2_mux2_\d+$", {"A0": LOW, "A1": LOW, "S": LOW}, ("X",)),
    "aoi": (r"sg13g2_a21oi_\d+$", {"A1": LOW, "A2": LOW, "B1": LOW}, ("Y",)),
    "oai": (r"sg13g2_o21ai_\d+$", {"A1": LOW, "A2": LOW, "B1": LOW}, ("Y",)),
    "xor": (r"sg13g2_xor2_\d+$", {"A": LOW, "B": LOW}, ("X",)),
    "nand": (r"sg13g2_nand2_\d+$", {"A": LOW, "B": LOW}, ("Y",)),
    "nor": (r"sg13g2_nor2_\d+$", {"A": LOW, "B": LOW}, ("Y",)),
    "inv0": (r"sg13g2_inv_\d+$", {"A": LOW}, ("Y",)),
    "inv1": (r"sg13g2_inv_\d+$", {"A": LOW}, ("Y",)),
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


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, pins in design["nets"].items():
            for connection in pins:
                self.net_of[connection] = net
        self.roots = {}

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and pin not in OUTPUT_PINS]

    def root(self, net):
        """The port behind a net through buffers, inverters and clock gates, or None."""
        seen = []
        while net is not None and net not in self.roots and net not in seen and len(seen) < 100:
            seen.append(net)
            pins = self.design["nets"].get(net, [])
            port = [pin for inst, pin in pins if inst == "PIN"]
            if port:
                self.roots[net] = port[0]
                break
            drivers = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
            if len(drivers) != 1:
                self.roots[net] = None
                break
            inputs = [self.net_of.get((drivers[0], pin)) for pin in ("CLK", "A")]
            inputs = [input_net for input_net in inputs if input_net is not None]
            net = inputs[0] if inputs else None
        found = self.roots.get(net) if net is not None else None
        for net in seen:
            self.roots[net] = found
        return found

    def pin_root(self, inst, pin):
        return self.root(self.net_of.get((inst, pin)))

    def on_chain(self, net, depth=0):
        """Every load of the net is a scan input or a scan output port, also through buffers."""
        for inst, pin in self.loads(net):
            if pin == "SCD":
                continue
            master = self.design["components"].get(inst, ("",))[0]
            output = self.net_of.get((inst, "X"))
            if pin != "A" or not BUFFER_MASTER.match(master) or output is None or depth > 20:
                return False
            if any(other == "PIN" for other, _ in self.design["nets"].get(output, [])):
                continue
            if not self.on_chain(output, depth + 1):
                return False
        return True


def group_state(netlist, group, members, clocks, scan_enables):
    """Faults of a group as (role, in use, text), and the clock port of its flop."""
    design = netlist.design
    faults = []
    clock = None
    for role, (pattern, tied, open_pins) in GROUP.items():
        name = members.get(role)
        if name is None:
            faults.append((role, False, f"no {role}"))
            continue
        master = design["components"][name][0]
        if not re.match(pattern, master):
            faults.append((role, False, f"{name} is {master}"))
            continue
        for pin, tie_master in tied.items():
            net = netlist.net_of.get((name, pin))
            others = [connection for connection in design["nets"].get(net, []) if connection != (name, pin)]
            tie = others[0][0] if len(others) == 1 else ""
            tie_group = SPARE_NAME.match(tie)
            found_master = design["components"].get(tie, ("",))[0]
            if not tie_group or tie_group.group(1) != group or others[0][1] != TIE_OUTPUTS.get(found_master):
                faults.append((role, True, f"{name}/{pin} is not on a tie net of its own"))
            elif found_master != tie_master:
                faults.append((role, False, f"{name}/{pin} is on a {found_master}"))
        for pin in open_pins:
            net = netlist.net_of.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                faults.append((role, True, f"{name}/{pin} drives {len(design['nets'][net]) - 1} pins"))
        if role == "flop":
            clock = netlist.pin_root(name, "CLK")
            if clock not in clocks:
                faults.append((role, False, f"{name}/CLK is on no clock of the block's flops"))
                clock = None
            if netlist.pin_root(name, "SCE") not in scan_enables:
                faults.append((role, False, f"{name}/SCE is not on the scan enable"))
            if not netlist.on_chain(netlist.net_of.get((name, "Q"))):
                faults.append((role, True, f"{name}/Q drives a pin off the chain"))
    return faults, clock


def read_spent(path):
    spent = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or not re.match(r"spare_\d+$", words[0]) or words[1] not in GROUP:
                raise DefError(f"{path} line {number}: expected a group and a role, read '{line.strip()}'")
            spent.add((words[0], words[1]))
    return spent


def distance(point, box):
    # the farthest cell of a group in Manhattan distance has the extreme x + y or x - y
    x, y = point
    return max(x + y - box[0], box[1] - x - y, x - y - box[2], box[3] - x + y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="Manhattan distance (um)")
    parser.add_argument("--spent", help="roles that a metal-only change has used, one 'spare_NNN ROLE' a line")
    args = parser.parse_args()

    try:
        spent = read_spent(args.spent) if args.spent else set()
        sizes = read_lef(args.lef)
        design = read_def(args.def_file)
        netlist = Netlist(design)

        groups = {}
        for name in design["components"]:
            match = SPARE_NAME.match(name)
            if match:
                groups.setdefault(match.group(1), {"cells": [], "members": {}})
                groups[match.group(1)]["cells"].append(name)
                groups[match.group(1)]["members"][match.group(2)] = name

        flops = []
        clocks = set()
        scan_enables = set()
        unclocked = []
        for name, (master, _) in design["components"].items():
            if not FLOP_MASTER.match(master):
                continue
            clock = netlist.pin_root(name, "CLK")
            if SPARE_NAME.match(name):
                # a spare flop off every clock is a fault of its group
                if clock is not None:
                    flops.append((name, clock, centre(design, sizes, name)))
                continue
            flops.append((name, clock, centre(design, sizes, name)))
            if clock is None:
                unclocked.append(name)
            clocks.add(clock)
            scan_enables.add(netlist.pin_root(name, "SCE"))
        clocks.discard(None)
        scan_enables.discard(None)

        # groups that count: whole and unused, or used only as the list of spent roles says
        whole = {}
        faulty = {}
        spent_found = set()
        for group, content in sorted(groups.items()):
            faults, clock = group_state(netlist, group, content["members"], clocks, scan_enables)
            used = {role for role, in_use, _ in faults if in_use}
            spent_found |= {(group, role) for role in used if (group, role) in spent}
            if used and all((group, role) in spent for role in used):
                faults = [fault for fault in faults if not fault[1]]
            if faults:
                faulty[group] = [text for _, _, text in faults]
                continue
            points = [centre(design, sizes, name) for name in content["cells"]]
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            whole[group] = (clock, (min(sums), max(sums), min(differences), max(differences)), bool(used))
    except (OSError, ValueError, DefError) as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    spare_cells = sum(len(content["cells"]) for content in groups.values())
    spare_flops = sum(1 for name, _, _ in flops if SPARE_NAME.match(name))
    unused = sum(1 for _, _, used in whole.values() if not used)
    print(f"{len(groups)} spare groups, {spare_cells} spare cells, {unused} groups whole and unused")
    for clock in sorted(clocks):
        print(f"  on {clock}: {sum(1 for group_clock, _, _ in whole.values() if group_clock == clock)} groups")
    for group, faults in sorted(faulty.items())[:10]:
        print(f"  {group}: {', '.join(faults[:4])}")
    failed = False
    for group, role in sorted(spent - spent_found):
        print(f"  {group} {role} is listed as spent but is not in use")
        failed = True
    for name in unclocked[:10]:
        print(f"  {name}/CLK reaches no port")
    if unclocked:
        print(f"FAIL {len(unclocked)} flip-flops without a clock port")
        return 1
    if not flops or not whole:
        print(f"FAIL {len(flops)} flip-flops and {len(whole)} whole spare groups found")
        return 1

    worst = None
    beyond = 0
    lost = []
    for name, clock, point in flops:
        reach = sorted((distance(point, box), group, used) for group, (group_clock, box, used) in whole.items()
                       if group_clock == clock)
        if not reach:
            nearest = (float("inf"), "no group")
        else:
            nearest = reach[0][:2]
        if nearest[0] > args.radius:
            beyond += 1
        elif all(used for reach_distance, _, used in reach if reach_distance <= args.radius):
            lost.append(name)
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], name, clock, point)
    distance_um, group, name, clock, (x, y) = worst
    print(f"{len(flops)} flip-flops ({spare_flops} of them spare), worst {name} on {clock} at ({x:.2f}, {y:.2f}) um, "
          f"{distance_um:.1f} um from the farthest cell of {group}")
    if spent:
        print(f"{len(spent_found)} roles spent: " + ", ".join(f"{group} {role}" for group, role in sorted(spent_found)))
        print(f"{len(lost)} flip-flops have only groups with a spent role within {args.radius:g} um"
              + (f", for example {lost[0]}" if lost else ""))
    passed = beyond == 0 and not failed
    print(("PASS" if passed else "FAIL") + f" {beyond} flip-flops beyond {args.radius:g} um of a whole spare group "
          "on their own clock")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
