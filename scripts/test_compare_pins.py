import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("compare_pins.py")

BASE_PINS = {
    "sample_i[0]": ("Metal3", 400, 326760, -400, -100, 400, 100),
    "symbol_valid": ("Metal3", 3885680, 326760, -400, -100, 400, 100),
    "clk": ("Metal4", 1464000, 400, -100, -400, 100, 400),
    "status_lock": ("Metal4", 2224320, 971060, -100, -400, 100, 400),
    "status_mode[0]": ("Metal4", 2229120, 971060, -100, -400, 100, 400),
}


def write_def(path, die_height, pins):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( 3886080 {die_height} ) ;",
             f"PINS {len(pins)} ;"]
    for name, (layer, x, y, x1, y1, x2, y2) in pins.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    path.write_text("\n".join(lines) + "\n")


def reduced_pins(**changes):
    pins = {}
    for name, (layer, x, y, *shape) in BASE_PINS.items():
        if name.startswith("status"):
            y = 869000
        pins[name] = (layer, x, y, *shape)
    pins.update(changes)
    return pins


def run(tmp_path, base, reduced, base_height=971460, reduced_height=869400):
    write_def(tmp_path / "base.def", base_height, base)
    write_def(tmp_path / "reduced.def", reduced_height, reduced)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "reduced.def")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_kept_pins_pass(tmp_path):
    code, output = run(tmp_path, BASE_PINS, reduced_pins())
    assert code == 0, output
    assert "PASS pin comparison" in output


@pytest.mark.parametrize("name,change,message", [
    ("sample_i[0]", ("Metal3", 400, 327180, -400, -100, 400, 100), "west pin at"),
    ("clk", ("Metal3", 1464000, 400, -100, -400, 100, 400), "layer Metal4 against Metal3"),
    ("status_lock", ("Metal4", 2224800, 869000, -100, -400, 100, 400), "north pin x"),
    ("status_mode[0]", ("Metal4", 2229120, 860000, -100, -400, 100, 400), "side north in the base, inside in the reduced outline"),
])
def test_moved_pin_fails(tmp_path, name, change, message):
    code, output = run(tmp_path, BASE_PINS, reduced_pins(**{name: change}))
    assert code == 1
    assert message in output


def test_north_order_fails(tmp_path):
    swapped = reduced_pins()
    swapped["status_lock"], swapped["status_mode[0]"] = swapped["status_mode[0]"], swapped["status_lock"]
    code, output = run(tmp_path, BASE_PINS, swapped)
    assert code == 1
    assert "north pin x" in output


def test_missing_pin_fails(tmp_path):
    pins = reduced_pins()
    del pins["symbol_valid"]
    code, output = run(tmp_path, BASE_PINS, pins)
    assert code == 1
    assert "symbol_valid is in one revision only" in output


def test_side_pin_in_strip_fails(tmp_path):
    base = dict(BASE_PINS)
    base["sample_i[0]"] = ("Metal3", 400, 900000, -400, -100, 400, 100)
    reduced = reduced_pins(**{"sample_i[0]": base["sample_i[0]"]})
    code, output = run(tmp_path, base, reduced, reduced_height=869400)
    assert code == 1
    assert "reaches into the strip" in output


def test_unread_file_fails(tmp_path):
    (tmp_path / "reduced.def").write_text("VERSION 5.8 ;\n")
    write_def(tmp_path / "base.def", 971460, BASE_PINS)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "reduced.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL pin comparison" in result.stdout
