"""Tests of the antenna report judge on small report databases written here."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import antenna_report  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def write_report(path, items, categories=None):
    if categories is None:
        categories = [f"Ant.b_{layer}" for layer in LAYERS] + [f"Ant.e_{layer}" for layer in LAYERS]
    text = ['<?xml version="1.0" encoding="utf-8"?>', "<report-database>", " <categories>"]
    for name in categories:
        text += ["  <category>", f"   <name>'{name}'</name>", "   <categories>", "   </categories>", "  </category>"]
    text += [" </categories>", " <items>"]
    for category, values in items:
        text += ["  <item>", f"   <category>'{category}'</category>", "   <cell>rudbeckia_eq</cell>", "   <values>",
                 "    <value>polygon: (1,2;1,3;2,3;2,2)</value>"]
        text += [f"    <value>{value}</value>" for value in values]
        text += ["   </values>", "  </item>"]
    text += [" </items>", "</report-database>"]
    path.write_text("\n".join(text))
    return str(path)


def run(path):
    return antenna_report.main([path])


def test_clean_report_passes(tmp_path):
    assert run(write_report(tmp_path / "r.lyrdb", [])) == 0


def test_ratio_within_allowance_is_listed_and_passes(tmp_path, capsys):
    path = write_report(tmp_path / "r.lyrdb", [("Ant.b_Metal3", ["[#sum_m1_m3] float: 201.4", "[#m3_ratio] float: 196.2"])])
    assert run(path) == 0
    assert "LISTED Ant.b_Metal3" in capsys.readouterr().out


def test_ratio_over_allowance_fails(tmp_path):
    path = write_report(tmp_path / "r.lyrdb", [("Ant.b_Metal4", ["[#sum_m1_m4] float: 230.0"])])
    assert run(path) == 1


def test_other_rule_fails(tmp_path):
    path = write_report(tmp_path / "r.lyrdb", [("Ant.d_Via3", ["[#sum_v1_v3] float: 25.0"])])
    assert run(path) == 1


def test_missing_cumulative_value_fails(tmp_path):
    path = write_report(tmp_path / "r.lyrdb", [("Ant.b_Metal2", ["[#m2_ratio] float: 1.0"])])
    assert run(path) == 1


def test_unparsed_value_fails(tmp_path):
    path = write_report(tmp_path / "r.lyrdb", [("Ant.b_Metal2", ["[#sum_m1_m2] float: many"])])
    assert run(path) == 1


def test_report_without_the_rules_fails(tmp_path):
    assert run(write_report(tmp_path / "r.lyrdb", [], categories=["Ant.a"])) == 1


def test_missing_report_fails(tmp_path):
    assert run(str(tmp_path / "none.lyrdb")) == 1


def test_broken_report_fails(tmp_path):
    path = tmp_path / "r.lyrdb"
    path.write_text("<report-database><items>")
    assert run(str(path)) == 1


def test_whole_check_fails_on_a_bad_layout(tmp_path):
    """The whole check, klayout and the stricter deck included, on an inverter with 400 um of
    Metal1 on its input (scripts/antenna_bad_gds.py)."""
    import subprocess
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    python = os.environ.get("PYTHON_EXE", sys.executable)
    gds = tmp_path / "bad.gds"
    subprocess.run([python, os.path.join(root, "scripts/antenna_bad_gds.py"), str(gds)], check=True)
    # relative paths, as make gives them, from a folder other than the layout's
    (tmp_path / "run").mkdir()
    result = subprocess.run(["bash", os.path.join(root, "scripts/antenna_strict.sh"), "../bad.gds", "work"],
                            capture_output=True, text=True, cwd=tmp_path / "run")
    assert result.returncode == 1
    assert "FAIL Ant.b_Metal1" in result.stdout
    assert result.stdout.strip().endswith("ANTENNA STRICT FAIL")
    assert (tmp_path / "run/work/antenna_strict.lyrdb").exists()
