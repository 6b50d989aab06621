import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "feed_points"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


# FEED POINTS
def test_feed_points_match_their_layout():
    result = run("feed_points.py", "--def", CASES / "small.def", "--out", CASES / "small.toml", "--check")
    assert result.returncode == 0, result.stdout + result.stderr


def test_feed_points_fail_on_a_moved_strap(tmp_path):
    moved = tmp_path / "moved.def"
    moved.write_text((CASES / "small.def").read_text().replace("137080", "140080"))
    result = run("feed_points.py", "--def", moved, "--out", CASES / "small.toml", "--check")
    assert result.returncode == 1
    assert "does not match" in result.stdout


def test_feed_points_fail_without_straps(tmp_path):
    empty = tmp_path / "empty.def"
    empty.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 400000 400000 ) ;\n")
    result = run("feed_points.py", "--def", empty, "--out", tmp_path / "out.toml")
    assert result.returncode != 0


# IR MAP
def voltages(folder, vdd, vss):
    folder.mkdir(exist_ok=True)
    for net, values in (("VDD", vdd), ("VSS", vss)):
        rows = "".join(f"cell{i},{net},Metal1,{10.0 * i:.4f},{5.0 * i:.4f},{value:.6f}\n" for i, value in enumerate(values))
        (folder / f"{net}.voltage.csv").write_text(HEADER + rows)
    return folder


def test_ir_map_passes_a_small_drop(tmp_path):
    folder = voltages(tmp_path / "ir", [1.2, 1.1995, 1.199], [0.0, 0.0004, 0.0008])
    result = run("ir_map.py", "--ir-dir", folder, "--supply", 1.2, "--out", tmp_path / "pictures")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "pictures" / "ir_VDD_worst.png").stat().st_size > 0


def test_ir_map_fails_over_the_limit(tmp_path):
    folder = voltages(tmp_path / "ir", [1.2, 1.15], [0.0, 0.001])
    result = run("ir_map.py", "--ir-dir", folder, "--supply", 1.2, "--out", tmp_path / "pictures")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_ir_map_fails_on_a_missing_or_unreadable_file(tmp_path):
    folder = voltages(tmp_path / "ir", [1.2], [0.0])
    (folder / "VSS.voltage.csv").unlink()
    assert run("ir_map.py", "--ir-dir", folder, "--supply", 1.2, "--out", tmp_path / "p").returncode != 0
    folder = voltages(tmp_path / "ir2", [1.2], [0.0])
    (folder / "VDD.voltage.csv").write_text(HEADER + "cell0,VDD,Metal1,1.0,2.0,high\n")
    result = run("ir_map.py", "--ir-dir", folder, "--supply", 1.2, "--out", tmp_path / "p")
    assert result.returncode != 0
    assert "cannot be read" in result.stdout + result.stderr
