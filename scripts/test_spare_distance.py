import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("spare_distance.py")

SIZES = {
    "sg13g2_sdfrbpq_1": 16.8, "sg13g2_buf_4": 3.84, "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_mux2_2": 5.28,
    "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4, "sg13g2_xor2_1": 3.84, "sg13g2_nand2_2": 2.88,
    "sg13g2_nor2_2": 2.88, "sg13g2_inv_2": 1.92, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92,
    "sg13g2_nand2_1": 1.92, "sg13g2_slgcp_1": 7.68,
}

# role, master, tied pins
CONTENT = [
    ("flop", "sg13g2_sdfrbpq_1", ["D", "RESET_B"]),
    ("buf", "sg13g2_buf_4", ["A"]),
    ("delay", "sg13g2_dlygate4sd3_1", ["A"]),
    ("mux", "sg13g2_mux2_2", ["A0", "A1", "S"]),
    ("aoi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("oai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("xor", "sg13g2_xor2_1", ["A", "B"]),
    ("nand", "sg13g2_nand2_2", ["A", "B"]),
    ("nor", "sg13g2_nor2_2", ["A", "B"]),
    ("inv0", "sg13g2_inv_2", ["A"]),
    ("inv1", "sg13g2_inv_2", ["A"]),
]


class Layout:
    """Components and nets of a synthetic placed block with two clock ports and a scan enable."""

    def __init__(self):
        self.components = []
        self.nets = {"clk": [("PIN", "clk")], "clk_reg": [("PIN", "clk_reg")],
                     "scan_enable": [("PIN", "scan_enable")]}

    def flop(self, name, x, y, clock="clk"):
        self.components.append((name, "sg13g2_sdfrbpq_1", x, y))
        self.nets[clock].append((name, "CLK"))
        self.nets["scan_enable"].append((name, "SCE"))

    def flops(self, *places, clock="clk"):
        for index, (x, y) in enumerate(places):
            self.flop(f"core.{clock}_flop_{index}_reg", x, y, clock)

    def group(self, index, x, y, clock="clk"):
        prefix = f"spare_{index:03d}"
        for row, (role, master, tied) in enumerate(CONTENT):
            name = f"{prefix}_{role}"
            self.components.append((name, master, x, y + 3.78 * (row % 3)))
            for pin in tied:
                tie = f"{name}_tie_{pin}"
                high = pin == "RESET_B"
                self.components.append((tie, "sg13g2_tiehi" if high else "sg13g2_tielo", x + 17, y + 3.78 * (row % 3)))
                self.nets[f"{name}_{pin}"] = [(tie, "L_HI" if high else "L_LO"), (name, pin)]
        self.nets[clock].append((f"{prefix}_flop", "CLK"))
        self.nets["scan_enable"].append((f"{prefix}_flop", "SCE"))

    def disconnect(self, inst, pin):
        for name, pins in list(self.nets.items()):
            self.nets[name] = [connection for connection in pins if connection != (inst, pin)]

    def connect(self, net, inst, pin):
        self.disconnect(inst, pin)
        self.nets.setdefault(net, []).append((inst, pin))


def write_lef(path):
    lines = []
    for master, width in SIZES.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;", f"END {master}"]
    path.write_text("\n".join(lines) + "\n")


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
    for name, pins in nets.items():
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL")
        lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;")
    lines.append("END NETS")
    if end:
        lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, layout, *arguments, **options):
    write_lef(tmp_path / "cells.lef")
    write_def(tmp_path / "placed.def", layout.components, layout.nets, **options)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "placed.def"),
                             "--lef", str(tmp_path / "cells.lef"), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def near_and_far():
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.group(0, 100.0, 100.0)
    layout.group(1, 600.0, 100.0)
    return layout


def spent_list(tmp_path, text):
    path = tmp_path / "spent.txt"
    path.write_text(text)
    return "--spent", str(path)


def test_flops_near_a_group_pass(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0), (40.0, 30.0))
    layout.group(0, 100.0, 100.0)
    code, output = run(tmp_path, layout)
    assert code == 0, output
    assert "PASS 0 flip-flops beyond 150 um" in output
    assert "1 spare groups, 32 spare cells, 1 groups whole and unused" in output


def test_groups_removed_fail(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0), (40.0, 30.0))
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "0 whole spare groups" in output


def test_far_flop_fails(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0), (350.0, 240.0))
    layout.group(0, 100.0, 100.0)
    layout.group(1, 600.0, 100.0)
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "FAIL 1 flip-flops beyond 150 um" in output
    assert "core.clk_flop_1_reg" in output


def test_used_group_does_not_count(tmp_path):
    layout = near_and_far()
    # the near group's nand drives a functional gate, and its mux select shares a net
    layout.components.append(("core.gate", "sg13g2_nand2_1", 110.0, 120.0))
    layout.nets["fix_net"] = [("spare_000_nand", "Y"), ("core.gate", "A")]
    layout.connect("spare_000_mux_A0", "spare_000_mux", "S")
    del layout.nets["spare_000_mux_S"]
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "spare_000_nand/Y drives 1 pins" in output
    assert "spare_000_mux/S is not on a tie net of its own" in output


def test_missing_cell_fails(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.group(0, 100.0, 100.0)
    layout.components = [component for component in layout.components if component[0] != "spare_000_delay"]
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "no delay" in output


@pytest.mark.parametrize("options,message", [
    ({"declared": 99}, "statements read, 99 declared"),
    ({"end": False}, "the DEF ends early"),
])
def test_unparsed_def_fails(tmp_path, options, message):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.group(0, 100.0, 100.0)
    code, output = run(tmp_path, layout, **options)
    assert code == 1
    assert message in output


def test_unplaced_flop_fails(tmp_path):
    layout = Layout()
    layout.flops((None, None))
    layout.group(0, 100.0, 100.0)
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "is not placed" in output


def test_empty_def_fails(tmp_path):
    write_lef(tmp_path / "cells.lef")
    (tmp_path / "placed.def").write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "placed.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


# spare flop connections

def test_chained_and_gated_flops_pass(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.group(0, 100.0, 100.0)
    # spare flop on a chain to a scan output buffer, and a functional flop behind a clock gate
    layout.nets["chain_0"] = [("spare_000_flop", "Q"), ("core.clk_flop_0_reg", "SCD")]
    layout.components.append(("scan_out0_buffer", "sg13g2_buf_4", 160.0, 160.0))
    layout.nets["chain_1"] = [("core.clk_flop_0_reg", "Q"), ("scan_out0_buffer", "A")]
    layout.nets["scan_out0"] = [("PIN", "scan_out[0]"), ("scan_out0_buffer", "X")]
    layout.components.append(("core.gate_cell", "sg13g2_slgcp_1", 120.0, 140.0))
    layout.nets["clk"].append(("core.gate_cell", "CLK"))
    layout.flop("core.gated_reg", 130.0, 150.0)
    layout.connect("gated_clk", "core.gated_reg", "CLK")
    layout.nets["gated_clk"].append(("core.gate_cell", "GCLK"))
    code, output = run(tmp_path, layout)
    assert code == 0, output
    assert "PASS 0 flip-flops" in output


@pytest.mark.parametrize("change,message", [
    (lambda layout: layout.disconnect("spare_000_flop", "CLK"), "spare_000_flop/CLK is on no clock"),
    (lambda layout: layout.disconnect("spare_000_flop", "SCE"), "spare_000_flop/SCE is not on the scan enable"),
    (lambda layout: layout.connect("spare_000_flop_SCE", "spare_000_flop", "SCE"),
     "spare_000_flop/SCE is not on the scan enable"),
    (lambda layout: layout.components.__setitem__(
        next(index for index, component in enumerate(layout.components)
             if component[0] == "spare_000_flop_tie_RESET_B"),
        ("spare_000_flop_tie_RESET_B", "sg13g2_tielo", 117.0, 100.0)) or
     layout.nets.__setitem__("spare_000_flop_RESET_B",
                             [("spare_000_flop_tie_RESET_B", "L_LO"), ("spare_000_flop", "RESET_B")]),
     "spare_000_flop/RESET_B is on a sg13g2_tielo"),
    (lambda layout: layout.components.__setitem__(
        next(index for index, component in enumerate(layout.components)
             if component[0] == "spare_000_flop_tie_D"),
        ("spare_000_flop_tie_D", "sg13g2_tiehi", 117.0, 100.0)) or
     layout.nets.__setitem__("spare_000_flop_D", [("spare_000_flop_tie_D", "L_HI"), ("spare_000_flop", "D")]),
     "spare_000_flop/D is on a sg13g2_tiehi"),
    (lambda layout: layout.components.append(("core.gate", "sg13g2_nand2_1", 110.0, 120.0)) or
     layout.nets.__setitem__("spare_000_flop_Q", [("spare_000_flop", "Q"), ("core.gate", "A")]),
     "spare_000_flop/Q drives a pin off the chain"),
])
def test_spare_flop_that_cannot_serve_fails(tmp_path, change, message):
    layout = near_and_far()
    change(layout)
    code, output = run(tmp_path, layout)
    assert code == 1, output
    assert message in output
    assert "2 spare groups, 64 spare cells, 1 groups whole and unused" in output


def test_flop_without_clock_port_fails(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.group(0, 100.0, 100.0)
    layout.disconnect("core.clk_flop_0_reg", "CLK")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "core.clk_flop_0_reg/CLK reaches no port" in output


# clocks

def test_group_on_the_other_clock_does_not_count(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.flops((640.0, 160.0), clock="clk_reg")
    layout.group(0, 100.0, 100.0)
    layout.group(1, 600.0, 100.0)
    code, output = run(tmp_path, layout)
    assert code == 1, output
    assert "worst core.clk_reg_flop_0_reg on clk_reg" in output
    assert "from the farthest cell of no group" in output
    assert "FAIL 1 flip-flops beyond 150 um" in output


def test_group_on_the_same_clock_passes(tmp_path):
    layout = Layout()
    layout.flops((150.0, 160.0))
    layout.flops((640.0, 160.0), clock="clk_reg")
    layout.group(0, 100.0, 100.0)
    layout.group(1, 600.0, 100.0, clock="clk_reg")
    code, output = run(tmp_path, layout)
    assert code == 0, output
    assert "on clk: 1 groups" in output
    assert "on clk_reg: 1 groups" in output


# metal-only changes

def use_nand(layout):
    layout.components.append(("core.gate", "sg13g2_nand2_1", 110.0, 120.0))
    layout.disconnect("spare_000_nand", "A")
    layout.nets["fix_in"] = [("core.clk_flop_0_reg", "Q"), ("spare_000_nand", "A")]
    layout.nets["fix_out"] = [("spare_000_nand", "Y"), ("core.gate", "A")]


def test_spent_role_without_list_fails(tmp_path):
    layout = near_and_far()
    use_nand(layout)
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "FAIL 2 flip-flops beyond 150 um" in output


def test_spent_role_on_list_passes(tmp_path):
    layout = near_and_far()
    use_nand(layout)
    code, output = run(tmp_path, layout, *spent_list(tmp_path, "spare_000 nand\n"))
    assert code == 0, output
    assert "1 roles spent: spare_000 nand" in output
    assert "2 flip-flops have only groups with a spent role within 150 um" in output
    assert "PASS 0 flip-flops beyond 150 um" in output


def test_role_spent_other_than_listed_fails(tmp_path):
    layout = near_and_far()
    use_nand(layout)
    code, output = run(tmp_path, layout, *spent_list(tmp_path, "spare_000 nor\n"))
    assert code == 1
    assert "spare_000 nor is listed as spent but is not in use" in output
    assert "FAIL 2 flip-flops beyond 150 um" in output


def test_spent_group_with_a_fault_fails(tmp_path):
    layout = near_and_far()
    use_nand(layout)
    layout.disconnect("spare_000_flop", "CLK")
    code, output = run(tmp_path, layout, *spent_list(tmp_path, "spare_000 nand\n"))
    assert code == 1
    assert "spare_000_flop/CLK is on no clock" in output
    assert "FAIL 1 flip-flops beyond 150 um" in output


def test_flop_beyond_every_group_fails_with_list(tmp_path):
    layout = near_and_far()
    use_nand(layout)
    layout.flop("core.far_reg", 350.0, 240.0)
    code, output = run(tmp_path, layout, *spent_list(tmp_path, "spare_000 nand\n"))
    assert code == 1
    assert "FAIL 1 flip-flops beyond 150 um" in output


def test_unreadable_spent_list_fails(tmp_path):
    layout = near_and_far()
    code, output = run(tmp_path, layout, *spent_list(tmp_path, "spare_000 gate\n"))
    assert code == 1
    assert "expected a group and a role" in output
