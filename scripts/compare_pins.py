#!/usr/bin/env python3
"""Compare the signal pins of the base and the reduced outline."""

import argparse
import re
import sys

SIDES = ("west", "east", "south", "north")


def read_pins(path):
    with open(path) as text:
        lines = text.read().splitlines()
    dbu = None
    die = None
    pins = {}
    current = None
    in_pins = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4:
                raise ValueError(f"{path}:{number}: die area is not a rectangle")
            die = values
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            in_pins = False
        elif in_pins and words[0] == "-":
            use = re.search(r"\+ USE (\w+)", line)
            current = {"use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
            pins[words[1]] = current
        elif in_pins and words[:2] == ["+", "LAYER"]:
            values = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
            current["shapes"].append((words[2], values))
        elif in_pins and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            current["place"] = (int(words[3]), int(words[4]), words[6])
        elif in_pins and words[:2] != ["+", "PORT"]:
            raise ValueError(f"{path}:{number}: unread line in PINS: {line.strip()}")
    if dbu is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1 or pin["place"][2] != "N":
            raise ValueError(f"{path}: pin {name} is not one unrotated placed shape")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        x, y, _ = pin["place"]
        box = (x + x1, y + y1, x + x2, y + y2)
        signals[name] = (layer, box, side_of(box, die))
    if not signals:
        raise ValueError(f"{path}: no signal pins")
    return dbu, die, signals


def side_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def compare(base_path, reduced_path):
    failures = []
    base_dbu, base_die, base = read_pins(base_path)
    reduced_dbu, reduced_die, reduced = read_pins(reduced_path)
    if base_dbu != reduced_dbu:
        return [f"units differ: {base_dbu} and {reduced_dbu}"], 0
    scale = float(base_dbu)

    if base_die[:3] != reduced_die[:3]:
        failures.append(f"die west, south or east edge moved: {base_die} and {reduced_die}")
    if reduced_die[3] >= base_die[3]:
        failures.append("the reduced die is not lower than the base die")

    for name in sorted(set(base) ^ set(reduced)):
        failures.append(f"{name} is in one revision only")

    for name in sorted(set(base) & set(reduced)):
        base_layer, base_box, base_side = base[name]
        reduced_layer, reduced_box, reduced_side = reduced[name]
        if base_side == "inside" or base_side != reduced_side:
            failures.append(f"{name}: side {base_side} in the base, {reduced_side} in the reduced outline")
            continue
        if base_layer != reduced_layer:
            failures.append(f"{name}: layer {base_layer} against {reduced_layer}")
        if base_side == "north":
            if (base_box[0], base_box[2]) != (reduced_box[0], reduced_box[2]):
                failures.append(f"{name}: north pin x {base_box[0] / scale:.3f} against {reduced_box[0] / scale:.3f}")
            if reduced_box[3] != reduced_die[3]:
                failures.append(f"{name}: not on the reduced north edge")
        elif base_box != reduced_box:
            failures.append(f"{name}: {base_side} pin at {[v / scale for v in base_box]} against "
                            f"{[v / scale for v in reduced_box]}")
        if base_side in ("west", "east") and base_box[3] > reduced_die[3]:
            failures.append(f"{name}: base {base_side} pin reaches into the strip (y {base_box[3] / scale:.3f})")

    def north_order(pins):
        names = [name for name, (_, _, side) in pins.items() if side == "north"]
        return sorted(names, key=lambda name: pins[name][1][0])
    if north_order(base) != north_order(reduced):
        failures.append("north pins are in another order")

    counts = {side: sum(1 for _, _, s in base.values() if s == side) for side in SIDES}
    print(f"compared {len(base)} signal pins: " + ", ".join(f"{counts[side]} {side}" for side in SIDES))
    print(f"die height {base_die[3] / scale:.2f} um in the base, {reduced_die[3] / scale:.2f} um in the reduced outline")
    return failures, len(base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("reduced_def")
    args = parser.parse_args()
    try:
        failures, count = compare(args.base_def, args.reduced_def)
    except (OSError, ValueError) as error:
        print(f"FAIL pin comparison: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL pin comparison: {len(failures)} differences")
        return 1
    print(f"PASS pin comparison: every west, east and south pin kept, {count} pins in all, north pins in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
