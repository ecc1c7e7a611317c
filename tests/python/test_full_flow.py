import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent.parent

# Stand-ins for the tools and scripts that flow/full.sh calls, each leaving the report its
# real counterpart leaves, so that the order of the steps and the summary can be checked in
# seconds.
STUBS = {
    "flow/synth.sh": """mkdir -p "$1"
printf '    34809   LUT4\\n    43065   TRELLIS_FF\\n      181   DP16KD\\n        6   MULT18X18D\\n' > "$1/stat.txt"
echo '{}' > "$1/jcr_top.json"
""",
    "flow/pnr.sh": """mkdir -p "$2"
if [ "$3" = 2 ]; then
  printf 'Info: Routing complete.\\nERROR: Max frequency for clock \\x27$glbnet$clk_tx\\x27: 61.85 MHz (FAIL at 125.00 MHz)\\n' > "$2/pnr.log"
  echo '{}' > "$2/report.json"
  echo config > "$2/jcr_top.config"
else
  echo 'Info:     iter=650 wires=1203965 overused=763 overuse=764 archfail=NA' > "$2/pnr.log"
fi
exit 1
""",
    "flow/coverage.sh": """mkdir -p "$1"
echo 'coverage: 91.2% of 1900 RTL lines against a target of 90%: met' | tee "$1/coverage.txt"
""",
    "flow/netlist_sim.sh": """echo "netlist_sim: not run: yosys is not installed"
exit 3
""",
    "flow/fourstate.sh": """mkdir -p "$1"
echo 'fourstate: 407 host, 747 mem, 699 tx samples, 0 unknown pin values, end at 11000.0 ns' > "$1/fourstate.log"
""",
    "tb/top/run.sh": """echo "$1 train=${TB_TRAIN:-} sim=${TB_SIM:-} limit=${TB_TIME_LIMIT:-}" >> "$(dirname "$TB_OUT")/tb_calls.txt"
if [ "$1" = smoke ]; then
  mkdir -p "$TB_OUT/obj" "$TB_OUT/smoke"
  printf '#!/bin/sh\\n' > "$TB_OUT/obj/tb_top"
  chmod +x "$TB_OUT/obj/tb_top"
  echo digest > "$TB_OUT/obj/digest"
fi
mkdir -p "$TB_OUT/$1"
echo 'compared 119 observed with 119 expected departures, 0 mismatches, 0 order violations' > "$TB_OUT/$1/compare.log"
printf '    all             14880  5.9520\\n' > "$TB_OUT/$1/rates.txt"
""",
    "tools/crossings.py": """print("crossings: 1371 endpoints and 357 dual-clock RAMs in 209 groups, 206 pass, 3 fail")
raise SystemExit(1)
""",
    "bin/ecppack": """echo bits > "$3"
""",
    "bin/nextpnr-ecp5": """exit 0
""",
}


def fake_tree(tmp_path):
    tree = tmp_path / "tree"
    for name in ("flow/full.sh", "tools/release_summary.py", "tools/timing_summary.py"):
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tree / name)
    for name, text in STUBS.items():
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(("#!/usr/bin/env bash\n" if not name.endswith(".py") else "") + text)
        path.chmod(0o755)
    (tree / "flow" / "seed").write_text("2\n")
    cases = tree / "tests" / "cases" / "top"
    cases.mkdir(parents=True)
    for name in ("rate_64_4port", "rate_extra_one_port"):
        (cases / f"{name}.toml").write_text("")
    return tree


def run_full(tree):
    environment = dict(os.environ, PATH=f"{tree / 'bin'}:{os.environ['PATH']}")
    return subprocess.run(["bash", str(tree / "flow" / "full.sh"), str(tree / "out")], capture_output=True,
                          text=True, env=environment, timeout=120)


def row(text, step):
    return next(line for line in text.splitlines() if line.startswith(f"| {step} |"))


def test_every_step_is_in_the_summary(tmp_path):
    tree = fake_tree(tmp_path)
    result = run_full(tree)
    summary = (tree / "out" / "summary.md").read_text()
    assert result.returncode == 3, result.stdout + result.stderr
    steps = [line.split("|")[1].strip() for line in summary.splitlines() if line.startswith("| ")][1:]
    assert steps[:2] == ["synth", "smoke"]
    assert steps[2:6] == [f"pnr_seed{seed}" for seed in (2, 1, 3, 4)]
    assert steps[6:9] == ["coverage", "netlist_smoke", "fourstate"]
    assert steps[-3:] == ["timing", "crossings", "bitstream"]
    assert "rate_quarter_second_69" in steps and "rate_extra_one_port" in steps

    assert "| fail | routing unfinished at iteration 650 with 763 overused wires |" in row(summary, "pnr_seed1")
    assert "clk_tx 61.9/125" in row(summary, "pnr_seed2")
    assert not any("untimed" in step for step in steps)
    assert "| not run | netlist_sim: not run: yosys is not installed |" in row(summary, "netlist_smoke")
    assert "| not run | no scenario tests/cases/top/rate_quarter_second_69.toml |" in \
        row(summary, "rate_quarter_second_69")
    assert "| pass | 119 departures frame for frame, 5.952 M a second |" in row(summary, "rate_extra_one_port")
    assert "| fail | 206 of 209 groups pass, from seed2 |" in row(summary, "crossings")
    assert "| pass | 5 bytes, from seed2 |" in row(summary, "bitstream")
    assert "| not run |" in row(summary, "timing")


def test_failed_synthesis_stops_what_needs_the_netlist(tmp_path):
    tree = fake_tree(tmp_path)
    (tree / "flow" / "synth.sh").write_text("#!/usr/bin/env bash\necho 'ERROR: read_slang failed'\nexit 1\n")
    result = run_full(tree)
    summary = (tree / "out" / "summary.md").read_text()
    assert result.returncode == 3
    assert "| not run | ERROR: read_slang failed |" in row(summary, "synth")
    assert "| not run | no netlist, synthesis failed |" in row(summary, "pnr_seed2")
    assert "| not run | no netlist, synthesis failed |" in row(summary, "netlist_smoke")
    assert "| not run | no routed run of seed 2 |" in row(summary, "bitstream")
    assert "| pass |" in row(summary, "coverage")


@pytest.mark.parametrize("missing, step, reason", [
    ("nextpnr-ecp5", "pnr_seed1", "nextpnr-ecp5 is not installed"),
    ("ecppack", "bitstream", "ecppack is not installed"),
])
def test_missing_tool_is_not_run(tmp_path, missing, step, reason):
    tree = fake_tree(tmp_path)
    (tree / "bin" / missing).unlink()
    # Only the stubs and the plain tools that the script and the stubs use are on the path.
    plain = tmp_path / "plain"
    plain.mkdir()
    for tool in ("bash", "env", "cat", "grep", "head", "tr", "date", "mkdir", "rm", "basename", "dirname",
                 "timeout", "tee", "chmod"):
        (plain / tool).symlink_to(shutil.which(tool))
    (plain / "python3").symlink_to(sys.executable)
    environment = dict(os.environ, PATH=f"{tree / 'bin'}:{plain}")
    result = subprocess.run(["bash", str(tree / "flow" / "full.sh"), str(tree / "out")], capture_output=True,
                            text=True, env=environment, timeout=120)
    summary = (tree / "out" / "summary.md").read_text()
    assert result.returncode == 3, result.stdout + result.stderr
    assert f"| not run | {reason} |" in row(summary, step)


def test_rate_runs_share_the_trained_testbench(tmp_path):
    tree = fake_tree(tmp_path)
    run_full(tree)
    calls = sorted((tree / "out" / "tb_calls.txt").read_text().splitlines())
    simulator = tree / "out" / "tb" / "obj" / "tb_top"
    assert f"smoke train=rate_64_4port sim= limit=" in calls
    rates = [call for call in calls if call.startswith("rate_")]
    assert len(rates) == 2
    assert all(f"train= sim={simulator} limit=14400" in call for call in rates)
