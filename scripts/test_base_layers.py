import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).with_name("base_layers.py")

# kit layer numbers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_LABEL = (10, 25)
BOUNDARY = (189, 4)


def write_block(path, shift=(0, 0), extra=None, drop=()):
    """A top cell with two instances of one small cell, routed on Metal1 and Metal2."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sg13g2_inv_1")
    for key, box in ((ACTIV, db.Box(0, 0, 800, 400)), (GATPOLY, db.Box(300, -100, 430, 500)),
                     (CONT, db.Box(100, 100, 260, 260)), (METAL1, db.Box(50, 50, 310, 310)),
                     (BOUNDARY, db.Box(0, 0, 960, 3780))):
        if key not in drop:
            cell.shapes(layout.layer(*key)).insert(box)
    top = layout.create_cell("rudbeckia_eq")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(5000 + shift[0], shift[1])))
    top.shapes(layout.layer(*METAL2)).insert(db.Box(100, 0, 300, 5000))
    top.shapes(layout.layer(*VIA1)).insert(db.Box(150, 150, 250, 250))
    top.shapes(layout.layer(*METAL2_LABEL)).insert(db.Text("net1", db.Trans(200, 200)))
    for key, shape in (extra or {}).items():
        top.shapes(layout.layer(*key)).insert(shape)
    layout.write(str(path))
    return path


def run(start, changed):
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(changed)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_layout_passes(tmp_path):
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, write_block(tmp_path / "changed.gds"))
    assert code == 0, text
    assert "PASS" in text


def test_new_routing_passes(tmp_path):
    start = write_block(tmp_path / "start.gds")
    changed = write_block(tmp_path / "changed.gds", extra={
        METAL2: db.Box(2000, 0, 2200, 3000), METAL1: db.Box(5050, 50, 5400, 310), VIA1: db.Box(5100, 100, 5200, 200),
        METAL2_LABEL: db.Text("net2", db.Trans(2100, 100))})
    code, text = run(start, changed)
    assert code == 0, text


def test_moved_cell_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, write_block(tmp_path / "changed.gds", shift=(480, 0)))
    assert code == 1
    assert "FAIL" in text and "differs at" in text


def test_new_contact_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, write_block(tmp_path / "changed.gds", extra={CONT: db.Box(2000, 2000, 2160, 2160)}))
    assert code == 1
    assert "Cont" in text


def test_missing_file_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, tmp_path / "absent.gds")
    assert code == 1
    assert "no such file" in text


def test_unreadable_file_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    broken = tmp_path / "broken.gds"
    broken.write_bytes(start.read_bytes()[:300])
    code, text = run(start, broken)
    assert code == 1
    assert "FAIL" in text


def test_layer_unknown_to_the_kit_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, write_block(tmp_path / "changed.gds", extra={(255, 77): db.Box(0, 0, 10, 10)}))
    assert code == 1
    assert "255/77" in text


def test_unclassified_kit_layer_fails(tmp_path):
    # ThinFilmRes is a kit layer that the check does not place among base or interconnect layers
    start = write_block(tmp_path / "start.gds")
    code, text = run(start, write_block(tmp_path / "changed.gds", extra={(146, 0): db.Box(0, 0, 10, 10)}))
    assert code == 1
    assert "ThinFilmRes" in text


def test_layouts_without_cells_fail(tmp_path):
    start = write_block(tmp_path / "start.gds", drop=(CONT,))
    code, text = run(start, write_block(tmp_path / "changed.gds", drop=(CONT,)))
    assert code == 1
    assert "no shapes on Cont" in text


def test_missing_layer_table_fails(tmp_path):
    start = write_block(tmp_path / "start.gds")
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(start), "--layers",
                             str(tmp_path / "absent.lyp")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
