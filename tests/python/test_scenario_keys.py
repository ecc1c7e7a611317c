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


def test_stop_goes_in_time_order(tmp_path):
    text = SMOKE.read_text().replace("end_ns =", "stops = [{ stream = 2, at_ns = 300_000 }]\nend_ns =", 1)
    result = prepare(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "out" / "host.txt").read_text().splitlines()
    index = lines.index("W 200040 00000000")
    assert lines[index - 1] == "AT 300000"
    times = [int(line.split()[1]) for line in lines if line.startswith("AT ")]
    assert times == sorted(times)


def test_stop_without_time_is_refused(tmp_path):
    text = SMOKE.read_text().replace("end_ns =", "stops = [{ stream = 2 }]\nend_ns =", 1)
    result = prepare(tmp_path, text)
    assert result.returncode == 1
    assert "needs exactly stream and at_ns" in result.stderr
