#!/usr/bin/env python3
"""Judges the report of the stricter antenna deck (scripts/antenna_strict.sh).

A gate over the rule's cumulative ratio without a diode (Ant.b) is listed, and passes up to the
allowance: the stricter deck counts a net's driver as no protection at all, and the sign-off
command's closing notes for this kit let a ratio of up to 220 against the rule's 200 stand under
it. Any other category, any ratio above the allowance, and any report that cannot be read fails.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

RULE = 200.0
ALLOWANCE = 220.0
# the deck's cumulative ratio for each layer of the rule Ant.b
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Returns the category names and the items (category, location, tagged values)."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is no report database")
    categories = [c.findtext("name", "").strip("'") for c in root.iter("category") if c.find("name") is not None]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise ReportError("an item without a category")
        location = ""
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise ReportError(f"unparsed value: {text}")
            elif text.startswith(("polygon:", "box:", "edge:")):
                location = text
            else:
                raise ReportError(f"unparsed value: {text}")
        items.append((category, location, values))
    return categories, items


def judge(categories, items, allowance=ALLOWANCE):
    """Returns the lines to print and whether the report passes."""
    lines = []
    passed = True
    needed = [f"Ant.b_{layer}" for layer in CUMULATIVE]
    missing = [name for name in needed if name not in categories]
    if missing:
        return [f"the report lacks the rules {', '.join(missing)}: the deck did not run them"], False
    for category, location, values in items:
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer not in CUMULATIVE:
            lines.append(f"FAIL {category} at {location}")
            passed = False
            continue
        tag = CUMULATIVE[layer]
        if tag not in values:
            lines.append(f"FAIL {category} at {location}: no value {tag}")
            passed = False
            continue
        ratio = values[tag]
        if ratio > allowance:
            lines.append(f"FAIL {category} at {location}: ratio {ratio:.1f} over the allowance of {allowance:.0f}")
            passed = False
        else:
            lines.append(f"LISTED {category} at {location}: ratio {ratio:.1f}, over the rule's {RULE:.0f}, "
                         f"within the allowance of {allowance:.0f}")
    lines.append(f"{len(items)} items in {len(categories)} rules")
    return lines, passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--allowance", type=float, default=ALLOWANCE)
    args = parser.parse_args(argv)
    try:
        categories, items = read_report(args.report)
    except ReportError as error:
        print(f"antenna strict: {error}")
        print("ANTENNA STRICT FAIL")
        return 1
    lines, passed = judge(categories, items, args.allowance)
    for line in lines:
        print(line)
    print("ANTENNA STRICT PASS" if passed else "ANTENNA STRICT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
