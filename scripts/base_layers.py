#!/usr/bin/env python3
"""Hold the base layers of a metal-only change's GDS to those of the GDS it started from."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# A metal-only change reuses cells that are already placed, so it keeps every front-end mask and
# every contact, and may change Metal1 and everything above it. The base layers are therefore the
# kit's front-end layers up to and including Cont. Contacts lie only inside the cells here, since
# signal routing starts on Metal2 and reaches Metal1 pins through Via1, so Cont never changes. Metal1
# is not a base layer: the router adds Via1 landings and pin access shapes on it.
BASE = [
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "PWell", "nBuLay", "nBuLayCut", "isoNWell", "pSD", "nSD",
    "SalBlock", "ThickGateOx", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "RedBuLay", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "ColOpen", "ColWind",
    "DeepCo", "Varicap", "Cont",
]

# Marker layers come with the cells (boundaries, recognition, labels), so they are held as well.
MARKERS = ["prBoundary", "DigiBnd", "DigiSub", "SRAM", "Recog", "TEXT", "RES", "TRANS", "EdgeSeal"]

# Metal1 and the layers above it may change.
INTERCONNECT = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim", "TopVia1",
    "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "NoMetFiller",
]

# shapes that a GDS of the block must hold on these layers, or the cells' layouts are missing
REQUIRED = ["Activ", "GatPoly", "Cont"]

REPORTED = 5


def default_layers():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def read_layer_table(path):
    """Layer name of every GDS layer and datatype in the kit's layer properties."""
    with open(path) as text:
        content = text.read()
    table = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", content):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if not match:
            raise ValueError(f"{path}: unparsed layer source '{source}' of {name}")
        table[(int(match.group(1)), int(match.group(2)))] = name.split(".")[0]
    if not table:
        raise ValueError(f"{path}: no layers read")
    missing = [name for name in BASE + INTERCONNECT if name not in table.values()]
    if missing:
        raise ValueError(f"{path}: no layer named {', '.join(missing)}")
    return table


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_content(layout, top, key):
    """Polygons and texts of one layer, flattened, or empty ones where the file has no such layer."""
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), []
    region = db.Region(top.begin_shapes_rec(index))
    texts = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.append((text.string, text.x, text.y))
        shapes.next()
    return region, sorted(texts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS that the change started from")
    parser.add_argument("changed", help="GDS of the change")
    parser.add_argument("--layers", default=default_layers(), help="the kit's layer properties (.lyp)")
    args = parser.parse_args()

    started = time.time()
    try:
        table = read_layer_table(args.layers)
        for path in (args.start, args.changed):
            if not os.path.isfile(path):
                raise ValueError(f"{path}: no such file")
        start, start_top = read_gds(args.start)
        changed, changed_top = read_gds(args.changed)

        # every layer of both files must be one that the kit names
        present = set()
        for layout in (start, changed):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                present.add((info.layer, info.datatype))
        unknown = sorted(key for key in present if key not in table)
        if unknown:
            raise ValueError("layers that the kit does not name: " + ", ".join(f"{layer}/{datatype}"
                                                                             for layer, datatype in unknown))
        held = set(BASE + MARKERS)
        unclassified = sorted(f"{table[key]} {key[0]}/{key[1]}" for key in present
                              if table[key] not in held and table[key] not in INTERCONNECT)
        if unclassified:
            raise ValueError("layers that are neither base, marker nor interconnect: " + ", ".join(unclassified))

        compared = sorted(key for key in present if table[key] in held)
        differences = 0
        shapes = {}
        print(f"{'layer':<12} {'gds':>7} {'polygons':>10} {'changed':>10} {'texts':>8} {'changed':>8} {'differ':>7}")
        for key in compared:
            start_region, start_texts = layer_content(start, start_top, key)
            changed_region, changed_texts = layer_content(changed, changed_top, key)
            xor = start_region ^ changed_region
            start_count = collections.Counter(start_texts)
            changed_count = collections.Counter(changed_texts)
            text_differences = sum(((start_count - changed_count) + (changed_count - start_count)).values())
            shapes[table[key]] = shapes.get(table[key], 0) + min(start_region.count(), changed_region.count())
            print(f"{table[key]:<12} {key[0]:>4}/{key[1]:<2} {start_region.count():>10} {changed_region.count():>10} "
                  f"{len(start_texts):>8} {len(changed_texts):>8} {xor.count() + text_differences:>7}")
            for polygon in list(xor.each())[:REPORTED]:
                box = polygon.bbox().to_dtype(start.dbu)
                print(f"  differs at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
            differences += xor.count() + text_differences
        empty = [name for name in REQUIRED if not shapes.get(name)]
        if empty:
            raise ValueError(f"no shapes on {', '.join(empty)} in one of the files, so the cells' layouts are missing")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    names = sorted({table[key] for key in compared})
    print(f"{len(compared)} layers held ({', '.join(names)}) in {time.time() - started:.0f} s")
    if differences:
        print(f"FAIL {differences} differences on the base and marker layers")
        return 1
    print("PASS base and marker layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
