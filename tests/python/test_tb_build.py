import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Stand-ins for Verilator, make, the simulator and the Python tools that tb/top/run.sh calls.
# Each call is logged in calls.txt, so the build steps can be checked without a real build.
SIMULATOR = """#!/usr/bin/env bash
echo "sim $*" >> "$CALLS"
case "$1" in
  *.train/*) exit "${TRAINING_STATUS:-0}" ;;
esac
echo "tb: simulation passed"
"""

STUBS = {
    "bin/verilator": """echo "verilator $*" >> "$CALLS"
while [ $# -gt 0 ]; do
  [ "$1" = -Mdir ] && folder=$2
  shift
done
mkdir -p "$folder"
cp "$STUB_SIMULATOR" "$folder/tb_top"
""",
    "bin/make": """echo "make $*" >> "$CALLS"
[ "$1" = -C ] && cp "$STUB_SIMULATOR" "$2/tb_top"
""",
    "tools/scenario_prepare.py": """import sys
if sys.argv[1] != "--build-options":
    print("prepared", sys.argv[1])
""",
    "tools/scenario_check.py": "",
    "model/jcrmodel/__init__.py": "",
    "model/jcrmodel/__main__.py": "",
}


def fake_tree(tmp_path):
    tree = tmp_path / "tree"
    (tree / "tb" / "top").mkdir(parents=True)
    shutil.copy(ROOT / "tb" / "top" / "run.sh", tree / "tb" / "top" / "run.sh")
    for name in ("tb/top/tb_top.sv", "tb/top/tb_probes.svh", "tb/models/sdram_model.sv",
                 "tb/models/rgmii_phy.sv", "tb/models/usb_bridge.sv", "rtl/top.sv"):
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        (tree / name).write_text(f"// {name}\n")
    (tree / "flow" / "units").mkdir(parents=True)
    (tree / "flow" / "units" / "top.f").write_text("rtl/top.sv\n")
    for name, text in STUBS.items():
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(("#!/usr/bin/env bash\n" if name.startswith("bin/") else "") + text)
        path.chmod(0o755)
    (tree / "simulator").write_text(SIMULATOR)
    (tree / "simulator").chmod(0o755)
    cases = tree / "tests" / "cases" / "top"
    cases.mkdir(parents=True)
    for name in ("smoke", "rate_64_4port"):
        (cases / f"{name}.toml").write_text("")
    return tree


def run_tb(tree, **settings):
    environment = dict(os.environ, PATH=f"{tree / 'bin'}:{os.environ['PATH']}", CALLS=str(tree / "calls.txt"),
                       STUB_SIMULATOR=str(tree / "simulator"), TB_OUT=str(tree / "out"), **settings)
    environment.pop("TB_SIM", None)
    if "TB_TRAIN" not in settings:
        environment.pop("TB_TRAIN", None)
    result = subprocess.run(["bash", str(tree / "tb" / "top" / "run.sh"), "smoke"], capture_output=True,
                            text=True, env=environment, timeout=60)
    calls = (tree / "calls.txt").read_text().splitlines() if (tree / "calls.txt").exists() else []
    return result, calls


def test_plain_build_is_optimized_without_a_profile(tmp_path):
    tree = fake_tree(tmp_path)
    result, calls = run_tb(tree)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tb: 1 passed, 0 failed" in result.stdout
    verilator = [call for call in calls if call.startswith("verilator ")]
    assert len(verilator) == 1
    assert " -O3 " in verilator[0] and "OPT_FAST='-O2'" in verilator[0] and "profile" not in verilator[0]
    assert not any(call.startswith("make ") for call in calls)
    assert [call for call in calls if call.startswith("sim ")] == \
        [f"sim +scenario={tree / 'out' / 'smoke'} +sdram_out_ns=4.0 +progress_ns=0"]


def test_training_run_feeds_a_second_compile(tmp_path):
    tree = fake_tree(tmp_path)
    result, calls = run_tb(tree, TB_TRAIN="rate_64_4port")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tb: training the build on rate_64_4port" in result.stdout
    assert "-fprofile-generate" in calls[0]
    assert calls[1].startswith(f"sim +scenario={tree / 'out' / 'obj.train' / 'rate_64_4port'} ")
    assert calls[2].startswith("make -C") and "-fprofile-use" in calls[2]
    assert calls[3].startswith(f"sim +scenario={tree / 'out' / 'smoke'} ")
    assert (tree / "out" / "obj" / "digest").exists()

    # The same settings reuse the build, and another training case builds again.
    again, calls_again = run_tb(tree, TB_TRAIN="rate_64_4port")
    assert again.returncode == 0 and calls_again[len(calls):] == [calls[3]]
    other, calls_other = run_tb(tree, TB_TRAIN="smoke")
    assert other.returncode == 0
    assert any(call.startswith("verilator ") for call in calls_other[len(calls_again):])


def test_failed_training_run_fails_the_build(tmp_path):
    tree = fake_tree(tmp_path)
    result, calls = run_tb(tree, TB_TRAIN="rate_64_4port", TRAINING_STATUS="139")
    assert result.returncode == 1
    assert "training run of rate_64_4port did not end" in result.stderr
    assert "tb: 0 passed, 1 failed" in result.stdout
    assert not any(call.startswith("make ") for call in calls)
    assert not (tree / "out" / "obj" / "digest").exists()


def test_missing_training_case_fails_the_build(tmp_path):
    tree = fake_tree(tmp_path)
    (tree / "tools" / "scenario_prepare.py").write_text(
        "import sys\nif sys.argv[1] != '--build-options':\n    sys.exit('no such case')\n")
    result, calls = run_tb(tree, TB_TRAIN="rate_64_4port")
    assert result.returncode == 1
    assert "training scenario rate_64_4port could not be prepared" in result.stderr
    assert not any(call.startswith("sim ") for call in calls)
