import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "membudget.py"
DOC = ROOT / "doc" / "budgets.rst"
sys.path.insert(0, str(ROOT / "tools"))

import membudget  # noqa: E402

SUMMARY = re.compile(r"worst planned load (\d+) bytes on channel ([AB]): ([\d.]+)% of cycles, "
                     r"margin ([\d.-]+)% to 70%")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                          timeout=600)


@pytest.fixture(scope="module")
def summary():
    result = run("--check")
    assert result.returncode == 0, result.stderr
    match = SUMMARY.search(result.stdout)
    assert match, result.stdout
    return match.groups()


def test_document_matches_generator(summary):
    length, channel, share, margin = summary
    text = DOC.read_text()
    row = re.search(r"Planned placement\s+(\d+)\s+([AB])\s+([\d.]+)%\s+([\d.-]+)%", text)
    assert row, "worst-case table missing from the document"
    assert row.groups() == (length, channel, share, margin)


def test_worst_length_named_in_text(summary):
    assert summary[0] == "65"
    assert "For example, 65-byte frames" in DOC.read_text()
    assert "That is the worst length" in DOC.read_text()


def test_planned_load_within_efficiency(summary):
    assert float(summary[3]) > 0


def test_check_fails_on_edited_table(tmp_path, summary):
    edited = tmp_path / "budgets.rst"
    edited.write_text(DOC.read_text().replace(f"{summary[2]}%", "12.3%", 1))
    result = run("--check", "--doc", str(edited))
    assert result.returncode != 0
    assert "differ from the generator" in result.stderr


def test_bandwidth_by_hand():
    # 65 bytes: 5 units and a descriptor per departure, 4 x 125 M / 89 departures a second
    rows = membudget.bandwidth(65)
    total = sum(row["read_mbps"] for row in rows)
    assert total == pytest.approx(4 * 125e6 / 89 * 96 / 1e6, rel=1e-9)

    # 60 bytes: four units in one line and a descriptor
    rows = membudget.bandwidth(60)
    assert sum(row["read_mbps"] for row in rows) == pytest.approx(4 * 125e6 / 84 * 80 / 1e6, rel=1e-9)
    assert sum(row["requests"] for row in rows) == pytest.approx(2 * 4 * 125e6 / 84, rel=1e-9)


def test_io_budget_by_hand():
    figures = {(name, figure): value for name, figure, value in membudget.io_budgets()}
    assert figures[("SDRAM read", "SDRAM clock shift at the pins")] == pytest.approx(-1.2)
    assert figures[("SDRAM read", "setup left for the FPGA input register")] == pytest.approx(2.3)
    assert figures[("SDRAM read", "hold left for the FPGA input register")] == pytest.approx(2.3)
    assert figures[("SDRAM command and write", "largest clk_mem to pin delay")] == pytest.approx(4.8)
    assert figures[("RGMII 1000 transmit", "setup at PHY")] == pytest.approx(0.4)
    assert figures[("Bridge write", "largest CLKOUT pin to output pin delay")] == pytest.approx(1000 / 60 - 9)
