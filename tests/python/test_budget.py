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

SUMMARY = re.compile(r"worst data share (\d+) stored bytes on channel ([AB]): ([\d.]+)% of cycles, "
                     r"margin ([\d.-]+)% to 70%")
ONE_BANK = re.compile(r"worst one-bank load (\d+) stored bytes on channel ([AB]): ([\d.]+)% of cycles, "
                      r"([\d.-]+)% left")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                          timeout=600)


@pytest.fixture(scope="module")
def summary():
    result = run("--check")
    assert result.returncode == 0, result.stderr
    match = SUMMARY.search(result.stdout)
    one_bank = ONE_BANK.search(result.stdout)
    assert match and one_bank, result.stdout
    return match.groups() + one_bank.groups()


def test_document_matches_generator(summary):
    length, channel, share, _, one_length, one_channel, one_share, left = summary
    text = DOC.read_text()
    row = re.search(r"Data transfer only\s+(\d+)\s+([AB])\s+([\d.]+)%", text)
    assert row, "worst-case table missing from the document"
    assert row.groups() == (length, channel, share)
    row = re.search(r"Every request a row miss in one bank\s+(\d+)\s+([AB])\s+([\d.]+)%\s+([\d.-]+)%", text)
    assert row, "one-bank row missing from the document"
    assert row.groups() == (one_length, one_channel, one_share, left)


def test_worst_length_named_in_text(summary):
    text = DOC.read_text()
    assert summary[0] == summary[4] == "65"
    assert "For example, 65 stored bytes" in text
    assert "That is the worst length" in text

    # the prose quotes the generated shares of the worst length
    for figure in (summary[2], summary[6], summary[7], summary[3]):
        assert f"{figure} %" in text, figure


def test_data_share_within_specified_efficiency(summary):
    assert float(summary[3]) > 0


def test_one_bank_load_within_channel(summary):
    assert float(summary[7]) > 0


def test_model_follows_rate_runs():
    rows = membudget.measured()
    assert [row["run"] for row in rows] == ["rate_64_4port", "rate_68_4port", "rate_69_4port",
                                            "rate_69_4port_one_bank"]
    for row in rows:
        assert row["read"] == pytest.approx(row["model_read"], rel=2e-3), row["run"]
        assert row["departures"] == pytest.approx(4 * membudget.departures_per_port(row["length"]) / 1e6,
                                                  rel=1e-3), row["run"]

        # the model charges a row for every request, never fewer than the runs opened
        assert row["activates"] <= row["model_requests"] * 1.002, row["run"]
        assert row["activates"] >= 0.85 * row["model_requests"], row["run"]
        assert row["model_share"] < 1, row["run"]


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


def test_sdram_clock_as_built():
    # clk_mem_shift lags by 2.25 ns, and 4 ns of pin delay puts the clock 1.25 ns ahead of the next edge
    figures = {(name, figure): value for name, figure, value in membudget.io_budgets()}
    assert figures[("SDRAM as built", "SDRAM clock shift at the pins")] == pytest.approx(-1.25)
    assert figures[("SDRAM as built", "read setup left for the FPGA input register")] == pytest.approx(2.35)
    assert figures[("SDRAM as built", "read hold left for the FPGA input register")] == pytest.approx(2.25)
    assert figures[("SDRAM as built", "command setup margin at the SDRAM")] == pytest.approx(0.75)
    assert figures[("SDRAM as built", "command hold margin at the SDRAM")] == pytest.approx(4.45)


def test_sdram_clock_lag_follows_the_pll():
    # the lag the budget assumes is the one the mem PLL's phase settings give
    text = (ROOT / "rtl" / "top" / "clocks.sv").read_text()
    block = text[text.index("EHXPLLL", text.index("// mem:")):text.index(") pll_mem")]
    settings = {name: int(value) for name, value in re.findall(r"\.(\w+)\((\d+)\)", block)}
    vco_ns = 1000 / (25 * settings["CLKFB_DIV"] / settings["CLKI_DIV"] * settings["CLKOP_DIV"])
    phase = (settings["CLKOS_CPHASE"] + settings["CLKOS_FPHASE"] / 8
             - settings["CLKOP_CPHASE"] - settings["CLKOP_FPHASE"] / 8)
    assert settings["CLKOS_DIV"] == settings["CLKOP_DIV"]
    assert phase * vco_ns == pytest.approx(membudget.PLL_LAG_NS)
