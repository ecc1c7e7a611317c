import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "timing_summary.py"

PROMOTION = """Info: Promoting globals...
Info:     promoting clock net clk_tx to global network
Info:     promoting clock net clk_sched to global network
"""
GLOBALS = """Info: Routing globals...
Info:     routing clock net $glbnet$clk_sched using global 0
Info:     routing clock net $glbnet$clk_tx using global 1
"""
ROUTED = """Info: Max frequency for clock             '$glbnet$clk_sched': 90.10 MHz (PASS at 85.01 MHz)
Info: Max frequency for clock                '$glbnet$clk_tx': 130.00 MHz (PASS at 125.00 MHz)
Info: Routing complete.
Info: Program finished normally.
"""


def run(tmp_path, *texts):
    logs = []
    for index, text in enumerate(texts):
        folder = tmp_path / f"seed{index + 1}"
        folder.mkdir()
        (folder / "pnr.log").write_text(text)
        logs.append(str(folder / "pnr.log"))
    return subprocess.run([sys.executable, str(TOOL), *logs], capture_output=True, text=True)


def test_two_clean_seeds_pass(tmp_path):
    good = PROMOTION + GLOBALS + ROUTED
    result = run(tmp_path, good, good)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "130.0 / 125 PASS" in result.stdout


def test_clock_on_an_explicit_buffer_counts_as_global(tmp_path):
    # an instantiated DCCA keeps its own net name, without the $glbnet$ prefix
    promotion = PROMOTION + "Info:     promoting clock net clk_host to global network\n"
    routing = GLOBALS + "Info:     routing clock net clk_host using global 9\n"
    result = run(tmp_path, promotion + routing + ROUTED, promotion + routing + ROUTED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| none |" in result.stdout


def test_clock_left_off_the_globals_fails(tmp_path):
    # the second promoted clock never gets a global, as nextpnr does silently
    bad = PROMOTION + GLOBALS.replace("Info:     routing clock net $glbnet$clk_tx using global 1\n", "") + ROUTED
    result = run(tmp_path, bad, PROMOTION + GLOBALS + ROUTED)
    assert result.returncode == 1
    assert "| seed1 |" in result.stdout and "clk_tx |" in result.stdout


def test_hold_violation_fails(tmp_path):
    bad = PROMOTION + GLOBALS + "Info: 3 Hold/min time violations (showing 10 worst paths):\n" + ROUTED
    result = run(tmp_path, bad, bad)
    assert result.returncode == 1
    assert "| 3 |" in result.stdout


def test_unrouted_log_fails(tmp_path):
    unrouted = PROMOTION + GLOBALS + ROUTED.replace("Info: Routing complete.\nInfo: Program finished normally.\n", "")
    result = run(tmp_path, unrouted, unrouted)
    assert result.returncode == 1
    assert "| no |" in result.stdout


def test_log_without_figures_is_an_error(tmp_path):
    result = run(tmp_path, PROMOTION + GLOBALS)
    assert result.returncode != 0
    assert "no routed clock figures" in result.stderr
