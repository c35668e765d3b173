#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.60
SCAN_SWAP_AREA = 63.504 - 48.9888
GROWTH_ALLOWANCE = 0.45
ASPECT_RATIO = 4.0
LANE_GAP = (25.0, 40.0)
PIN_CLEARANCE_NORTH = 120.0
CORE_CHAINS = 7
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ROUTING_LAYERS = ("Metal2", "Metal5")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
CLOCK_INPUTS = ("CLK", "A")


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and words[-1] == ";":
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)
        else:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            design["components"][unescape(match.group(1))] = (match.group(2), None, None, None)
    elif section == "PINS":
        name = unescape(re.match(r"\s*-\s+(\S+)", statement).group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (int(place.group(1)), int(place.group(2))) if place else None,
        )
    elif section == "NETS":
        name = unescape(re.match(r"\s*-\s+(\S+)", statement).group(1))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)", statement))
    elif section == "BLOCKAGES":
        if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
            for numbers in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append([int(number) for number in numbers])


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_listed(path):
    # project rows of the pending list have keys without a colon
    listed = {}
    with open(path) as text:
        for line in text:
            fields = line.split(None, 1)
            if fields and ":" not in fields[0]:
                listed[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return listed


class Report:
    def __init__(self, listed):
        self.failures = 0
        self.misses = 0
        self.listed = listed

    def check(self, passed, message, key=None):
        if key in self.listed and passed:
            print(f"FAIL {message}, but {key} stands in the pending list: remove the row")
            self.failures += 1
        elif key in self.listed:
            print(f"MISS {message} [listed as {key}: {self.listed[key]}]")
            self.misses += 1
        else:
            print(("PASS " if passed else "FAIL ") + message)
            if not passed:
                self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", action="append", help="flow settings, later files overriding earlier ones "
                        "(default flow/floorplan.mk)")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    parser.add_argument("--synth-stat", default="build/flow/reports/ihp-sg13g2/rudbeckia_eq/base/synth_stat.txt")
    parser.add_argument("--target", type=float, default=0.50, help="utilization the outline is sized for")
    parser.add_argument("--aspect", type=float, default=ASPECT_RATIO,
                        help="aspect ratio of the core, or 0 for an outline that keeps the base width")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [
        os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(pdk_root, f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"),
    ]
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_file)
    settings = {}
    for path in args.config or ["flow/floorplan.mk"]:
        settings.update(read_config(path))
    report = Report(read_listed(args.pending))
    dbu = design["dbu"]

    # outline and utilization
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die = [value / dbu for value in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if args.aspect:
        report.check(abs(core_width / core_height - args.aspect) < 0.02 * args.aspect,
                     f"core {core_width:.2f} x {core_height:.2f} um is {args.aspect:g}:1 along east-west")
    else:
        print(f"SKIP aspect ratio: the core of {core_width:.2f} x {core_height:.2f} um keeps the base width")

    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            report.check(False, f"{name}: master {master} is in no LEF")
            continue
        width, height = sizes[master]
        if master == SRAM:
            macros[name] = (x / dbu, y / dbu, orient, width, height)
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    # The outline is sized on the synthesized logic (buffers and ties aside), the scan swap of every
    # flop and the growth allowance, over the core.
    logic_area = 0.0
    flops = 0
    with open(args.synth_stat) as text:
        for line in text:
            match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$", line)
            if not match or re.match(r"sg13g2_(buf|tie)", match.group(2)):
                continue
            count = int(match.group(1))
            logic_area += count * sizes[match.group(2)][0] * sizes[match.group(2)][1]
            if re.match(r"sg13g2_dfrbp", match.group(2)):
                flops += count
    sized = logic_area * (1 + GROWTH_ALLOWANCE) + flops * SCAN_SWAP_AREA + macro_area
    utilization = sized / (core_width * core_height)
    report.check(abs(utilization - args.target) <= UTILIZATION_TOLERANCE,
                 f"utilization by the starting definition {100 * utilization:.2f}% (logic {logic_area:.0f} um2, "
                 f"{flops} flops, macros {macro_area:.0f} um2) is {100 * args.target:.0f}%",
                 key=f"start_utilization_{round(100 * args.target)}")
    placed = (cell_area + macro_area) / (core_width * core_height)
    report.check(placed <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {100 * placed:.1f}% (cells {cell_area:.0f} um2) is at most "
                 f"{100 * PLACED_UTILIZATION_MAX:.0f}%")

    # macros
    tap_banks = {}
    history_banks = {}
    for name, (x, y, orient, width, height) in macros.items():
        lane = re.search(r"lane\D*(\d+)", name)
        if not lane:
            report.check(False, f"{name} belongs to no lane")
            continue
        lane = int(lane.group(1))
        if "tap_bank" in name:
            tap_banks[lane] = name
            report.check(orient == "N", f"{name} is R0 (DEF N), pins facing south: {orient}")
            report.check(abs(y + height - core[3]) < 0.01, f"{name} is flush with the north core edge")
        elif "history_bank" in name:
            history_banks[lane] = name
            report.check(orient == "FS", f"{name} is MX (DEF FS), pins facing north: {orient}")
            report.check(abs(y - core[1]) < 0.01, f"{name} is flush with the south core edge")
        else:
            report.check(False, f"{name} is neither a tap bank nor a history bank")
        report.check(core[0] - 0.01 <= x and x + width <= core[2] + 0.01, f"{name} lies within the core in x")
    lanes = sorted(tap_banks)
    report.check(len(lanes) > 0 and lanes == sorted(history_banks) and lanes == list(range(len(lanes))),
                 f"{len(lanes)} lanes, each with one tap bank and one history bank")

    for lane in lanes:
        if lane not in history_banks:
            continue
        tap_x = macros[tap_banks[lane]][0]
        history_x = macros[history_banks[lane]][0]
        report.check(abs(tap_x - history_x) < 0.01, f"lane {lane}: both banks at x = {tap_x:.2f}")

    names = list(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = macros[names[first]]
            b = macros[names[second]]
            overlap = a[0] < b[0] + b[3] and b[0] < a[0] + a[3] and a[1] < b[1] + b[4] and b[1] < a[1] + a[4]
            if overlap:
                report.check(False, f"{names[first]} overlaps {names[second]}")

    # keep-outs between neighbouring lanes
    blockages = [[value / dbu for value in box] for box in design["blockages"]]
    for row_name, row in (("tap", tap_banks), ("history", history_banks)):
        for lane in lanes[1:]:
            if lane not in row or lane - 1 not in row:
                continue
            west = macros[row[lane - 1]]
            east = macros[row[lane]]
            gap_xl = west[0] + west[3]
            gap_xh = east[0]
            report.check(LANE_GAP[0] <= gap_xh - gap_xl <= LANE_GAP[1],
                         f"{row_name} row: gap of {gap_xh - gap_xl:.2f} um west of lane {lane}")
            covered = any(box[0] <= gap_xl + 0.01 and box[2] >= gap_xh - 0.01 and box[1] <= east[1] + 0.01
                          and box[3] >= east[1] + east[4] - 0.01 for box in blockages)
            report.check(covered, f"{row_name} row: the gap west of lane {lane} is blocked for cells")

    # pins
    if lanes and all(lane in tap_banks and lane in history_banks for lane in lanes):
        band = (macros[history_banks[0]][1] + macros[history_banks[0]][4], macros[tap_banks[0]][1])
        east_xl = macros[tap_banks[lanes[-1]]][0] + macros[tap_banks[lanes[-1]]][3]
        middle = (len(lanes) + 1) // 2
        middle_gap = (macros[history_banks[middle - 1]][0] + macros[history_banks[middle - 1]][3],
                      macros[history_banks[middle]][0])
        rules = [
            (r"sample_", "west", band),
            (r"symbol_", "east", band),
            (r"status_", "north", (east_xl, die[2])),
            (r"s_axi_|clk_reg$|reg_rst_n$|test_mode$|scan_", "south", (east_xl, die[2])),
            (r"clk$|rst_n$", "south", middle_gap),
        ]
        for name, (layer, place) in sorted(design["pins"].items()):
            rule = next((rule for rule in rules if re.match(rule[0], name)), None)
            if rule is None:
                if name not in ("VDD", "VSS"):
                    report.check(False, f"pin {name} has no side assigned")
                continue
            if place is None:
                report.check(False, f"pin {name} is not placed")
                continue
            x, y = place[0] / dbu, place[1] / dbu
            side = {
                "west": abs(x - die[0]) < 1.0,
                "east": abs(x - die[2]) < 1.0,
                "north": abs(y - die[3]) < 1.0,
                "south": abs(y - die[1]) < 1.0,
            }
            along = y if rule[1] in ("west", "east") else x
            inside = rule[2][0] <= along <= rule[2][1]
            clear = rule[1] not in ("west", "east") or y <= die[3] - PIN_CLEARANCE_NORTH
            report.check(side[rule[1]] and inside and clear and layer == SIDE_LAYERS[rule[1]],
                         f"pin {name} on the {rule[1]} edge at ({x:.2f}, {y:.2f}) on {layer}")

    # routing layers
    routing = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check(routing == ROUTING_LAYERS, f"flow routes signals on {routing[0]} to {routing[1]}")
    with open(args.fastroute) as text:
        layers = re.findall(r"-(?:signal|clock)\s+(\S+)", text.read())
    report.check(bool(layers) and all(value == "Metal2-Metal5" for value in layers),
                 f"global router layers {layers}")
    report.check(all(layer in SIGNAL_LAYERS for name, (layer, _) in design["pins"].items() if layer and name not in ("VDD", "VSS")),
                 "every signal pin lies on Metal1 to Metal5")
    report.check("TopMetal2" not in design["special_layers"], "no supply shape on TopMetal2")

    # scan chains
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = next(((inst, pin) for inst, pin in design["nets"].get(net, []) if drivers.get((inst, pin)) == net), None)
            if driver is None:
                return None
            inputs = [(driver[0], pin) for pin in CLOCK_INPUTS if (driver[0], pin) in net_of]
            if not inputs:
                return None
            net = net_of[inputs[0]]
        return None

    def successor(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("PIN", pin)
                if pin == "SCD":
                    return (inst, pin)
                master = design["components"].get(inst, ("",))[0]
                if inst != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    output = next((net_of[(inst, out)] for out in ("X", "Y") if (inst, out) in net_of), None)
                    if output:
                        frontier.append(output)
        return None

    scan_flops = {name for name, (master, *_rest) in design["components"].items()
                  if "SCD" in directions.get(master, {})}
    chained = set()
    chains = 0
    for chain in range(CORE_CHAINS + 1):
        port = f"scan_in[{chain}]"
        net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
        flops = []
        end = None
        while net is not None:
            found = successor(net)
            if found is None:
                break
            if found[0] == "PIN":
                end = found[1]
                break
            flops.append(found[0])
            if found[0] in chained or len(flops) > len(scan_flops):
                break
            chained.add(found[0])
            net = net_of.get((found[0], "Q"))
        clocks = {clock_port(net_of.get((flop, "CLK"))) for flop in flops}
        wanted = "clk_reg" if chain == CORE_CHAINS else "clk"
        report.check(end == f"scan_out[{chain}]" and flops and clocks == {wanted},
                     f"scan chain {chain}: {len(flops)} flops from {port} to {end}, clocked by {sorted(map(str, clocks))}")
        if flops:
            report.check(not re.search(r"reset_sync\.meta", flops[-1]),
                         f"scan chain {chain} ends on {flops[-1]}, not on a synchronizer's first stage")
            chains += 1
    report.check(chains == CORE_CHAINS + 1, f"{chains} scan chains, {CORE_CHAINS} on clk and one on clk_reg")
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops lie on a chain")

    print(f"{report.failures} failures, {report.misses} listed misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
