import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "slack_classes"
SCRIPT = ROOT / "scripts" / "slack_classes.py"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_classes_counted():
    result = run("good.txt")
    assert result.returncode == 0, result.stderr
    rows = {line[:28].strip(): line[28:].split()[:2] for line in result.stdout.splitlines()[2:]}
    assert rows["ep02 bank queue to lanes"]== ["1", "1"]
    assert rows["ep01 SRAM read"]== ["1", "0"]
    assert rows["broadcast registers"]== ["1", "1"]
    assert rows["other"]== ["1", "0"]


def test_garbled_line_fails():
    result = run("garbled.txt")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_missing_period_fails():
    result = run("no_period.txt")
    assert result.returncode != 0
    assert "no period line" in result.stderr


def test_missing_file_fails():
    assert run("absent.txt").returncode != 0
