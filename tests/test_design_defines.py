import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "design_defines.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True, check=False)


def test_release_designs_name_their_identity():
    base = run(ROOT / "spare" / "design.json", "--rtl", "--bench")
    metal = run(ROOT / "metal" / "design.json", "--rtl", "--bench")
    assert base.returncode == 0 and metal.returncode == 0
    assert shlex.split(base.stdout) == ["+define+SEEDEATER_ID=32'h5EED1103", "+define+EXPECTED_ID=32'h5EED1103"]
    assert shlex.split(metal.stdout) == ["+define+SEEDEATER_ID=32'h5EED1102", "+define+EXPECTED_ID=32'h5EED1102"]


def test_plain_words_for_the_environment():
    result = run(ROOT / "spare" / "design.json", "--rtl", "--style", "plain")
    assert result.stdout.split() == ["SEEDEATER_ID=32'h5EED1103"]


def test_missing_defines_fail(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"top": "seedeater", "bench": {}}))
    result = run(design, "--rtl")
    assert result.returncode != 0 and "no rtl defines" in result.stderr


def test_conflicting_sections_fail(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"defines": {"X": "1"}, "bench": {"defines": {"X": "2"}}}))
    result = run(design, "--rtl", "--bench")
    assert result.returncode != 0 and "differs" in result.stderr
