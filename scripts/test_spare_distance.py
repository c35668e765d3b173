import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("spare_distance.py")

SIZES = {
    "sg13g2_sdfrbpq_1": 16.8, "sg13g2_buf_4": 3.84, "sg13g2_mux2_2": 5.28, "sg13g2_a21oi_1": 2.4,
    "sg13g2_o21ai_1": 2.4, "sg13g2_xor2_1": 3.84, "sg13g2_nand2_2": 2.88, "sg13g2_nor2_2": 2.88,
    "sg13g2_inv_2": 1.92, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_nand2_1": 1.92,
}

# role, master, tied pins
CONTENT = [
    ("flop", "sg13g2_sdfrbpq_1", ["D", "RESET_B"]),
    ("buf", "sg13g2_buf_4", ["A"]),
    ("mux", "sg13g2_mux2_2", ["A0", "A1", "S"]),
    ("aoi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("oai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("xor", "sg13g2_xor2_1", ["A", "B"]),
    ("nand", "sg13g2_nand2_2", ["A", "B"]),
    ("nor", "sg13g2_nor2_2", ["A", "B"]),
    ("inv0", "sg13g2_inv_2", ["A"]),
    ("inv1", "sg13g2_inv_2", ["A"]),
]


def write_lef(path):
    lines = []
    for master, width in SIZES.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;", f"END {master}"]
    path.write_text("\n".join(lines) + "\n")


def group_cells(index, x, y):
    """Components and nets of one spare group whose cells start at (x, y) um."""
    components = []
    nets = []
    prefix = f"spare_{index:03d}"
    for row, (role, master, tied) in enumerate(CONTENT):
        name = f"{prefix}_{role}"
        components.append((name, master, x, y + 3.78 * (row % 3)))
        for pin in tied:
            tie = f"{name}_tie_{pin}"
            tie_master = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
            components.append((tie, tie_master, x + 17, y + 3.78 * (row % 3)))
            nets.append((f"{name}_{pin}", [(tie, "L_HI" if pin == "RESET_B" else "L_LO"), (name, pin)]))
    return components, nets


def write_def(path, components, nets, declared=None, end=True):
    lines = ["VERSION 5.8 ;", "DESIGN rudbeckia_eq ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 3886080 971460 ) ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for name, master, x, y in components:
        if x is None:
            lines.append(f"    - {name} {master} ;")
        else:
            lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL")
        lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;")
    lines.append("END NETS")
    if end:
        lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def flops(*places):
    return [(f"core.flop_{index}_reg", "sg13g2_sdfrbpq_1", x, y) for index, (x, y) in enumerate(places)]


def run(tmp_path, components, nets, **options):
    write_lef(tmp_path / "cells.lef")
    write_def(tmp_path / "placed.def", components, nets, **options)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "placed.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_flops_near_a_group_pass(tmp_path):
    components, nets = group_cells(0, 100.0, 100.0)
    code, output = run(tmp_path, flops((150.0, 160.0), (40.0, 30.0)) + components, nets)
    assert code == 0, output
    assert "PASS 0 flip-flops beyond 150 um" in output
    assert "1 spare groups, 30 spare cells, 1 groups whole and unused" in output


def test_groups_removed_fail(tmp_path):
    code, output = run(tmp_path, flops((150.0, 160.0), (40.0, 30.0)), [])
    assert code == 1
    assert "0 whole spare groups" in output


def test_far_flop_fails(tmp_path):
    near, near_nets = group_cells(0, 100.0, 100.0)
    far, far_nets = group_cells(1, 600.0, 100.0)
    code, output = run(tmp_path, flops((150.0, 160.0), (350.0, 240.0)) + near + far, near_nets + far_nets)
    assert code == 1
    assert "FAIL 1 flip-flops beyond 150 um" in output
    assert "core.flop_1_reg" in output


def test_used_group_does_not_count(tmp_path):
    near, near_nets = group_cells(0, 100.0, 100.0)
    far, far_nets = group_cells(1, 600.0, 100.0)
    # the near group's nand drives a functional gate, and its mux select shares a net
    used = [("core.gate", "sg13g2_nand2_1", 110.0, 120.0)]
    near_nets.append(("fix_net", [("spare_000_nand", "Y"), ("core.gate", "A")]))
    near_nets = [(name, pins + [("spare_000_mux", "S")] if name == "spare_000_mux_A0" else pins)
                 for name, pins in near_nets if name != "spare_000_mux_S"]
    code, output = run(tmp_path, flops((150.0, 160.0)) + near + far + used, near_nets + far_nets)
    assert code == 1
    assert "spare_000_nand/Y drives 1 pins" in output
    assert "spare_000_mux/S is not on a tie net of its own" in output


def test_missing_cell_fails(tmp_path):
    components, nets = group_cells(0, 100.0, 100.0)
    components = [component for component in components if component[0] != "spare_000_xor"]
    code, output = run(tmp_path, flops((150.0, 160.0)) + components, nets)
    assert code == 1
    assert "no xor" in output


@pytest.mark.parametrize("options,message", [
    ({"declared": 99}, "statements read, 99 declared"),
    ({"end": False}, "the DEF ends early"),
])
def test_unparsed_def_fails(tmp_path, options, message):
    components, nets = group_cells(0, 100.0, 100.0)
    code, output = run(tmp_path, flops((150.0, 160.0)) + components, nets, **options)
    assert code == 1
    assert message in output


def test_unplaced_flop_fails(tmp_path):
    components, nets = group_cells(0, 100.0, 100.0)
    code, output = run(tmp_path, flops((None, None)) + components, nets)
    assert code == 1
    assert "is not placed" in output


def test_empty_def_fails(tmp_path):
    write_lef(tmp_path / "cells.lef")
    (tmp_path / "placed.def").write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "placed.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
