import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "scenario_prepare.py"
SMOKE = ROOT / "tests" / "cases" / "top" / "smoke.toml"


def prepare(tmp_path, text):
    case = tmp_path / "case.toml"
    case.write_text(text)
    return subprocess.run([sys.executable, str(TOOL), str(case), str(tmp_path / "out")],
                          capture_output=True, text=True)


def test_smoke_prepares(tmp_path):
    result = prepare(tmp_path, SMOKE.read_text())
    assert result.returncode == 0, result.stdout + result.stderr


def test_table_outside_image_is_refused(tmp_path):
    result = prepare(tmp_path, SMOKE.read_text() + "\n[groups.0]\nrate_raw = 65536\n")
    assert result.returncode == 1
    assert "unknown key groups" in result.stderr


def test_mistyped_capture_key_is_refused(tmp_path):
    text = SMOKE.read_text()
    assert "\nlengths" in text
    result = prepare(tmp_path, text.replace("\nlengths", "\nlenghts", 1))
    assert result.returncode == 1
    assert "unknown key captures." in result.stderr
