import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "coverage.py"


def point(file, line, count, column=0, page="v_line/unit"):
    key = "\x01".join(f"{name}\x02{value}" for name, value in
                      (("f", file), ("l", line), ("n", column), ("page", page), ("h", "tb_top.dut")))
    return f"C '\x01{key}' {count}"


def run(tmp_path, points, target=90):
    rtl = tmp_path / "rtl"
    rtl.mkdir(exist_ok=True)
    data = tmp_path / "merged.dat"
    data.write_text("\n".join(["# SystemC::Coverage-3"] + points) + "\n")
    return subprocess.run([sys.executable, str(TOOL), str(data), "--rtl", str(rtl), "--target", str(target)],
                          capture_output=True, text=True)


def test_missed_lines_of_files_under_target(tmp_path):
    rtl = tmp_path / "rtl"
    points = [point(rtl / "a.sv", line, 1) for line in range(1, 11)]
    points += [point(rtl / "b.sv", line, 0 if line in (3, 4, 5, 9) else 2) for line in range(1, 11)]
    points.append(point(rtl / "b.sv", 1, 0, column=1, page="v_branch/unit"))
    points.append(point(tmp_path / "tb" / "tb_top.sv", 1, 0))
    result = run(tmp_path, points)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "missed in rtl/b.sv (50.0 %): 1, 3-5, 9" in result.stdout
    assert "missed in rtl/a.sv" not in result.stdout
    assert "coverage: 75.0% of 20 RTL lines against a target of 90%: MISSED" in result.stdout


def test_target_met(tmp_path):
    rtl = tmp_path / "rtl"
    points = [point(rtl / "a.sv", line, 0 if line == 7 else 1) for line in range(1, 21)]
    result = run(tmp_path, points)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "coverage: 95.0% of 20 RTL lines against a target of 90%: met" in result.stdout
    assert "missed in" not in result.stdout


def test_unreadable_data_cannot_run(tmp_path):
    result = run(tmp_path, ["C 'broken' 3"])
    assert result.returncode == 3
    assert "coverage: not run:" in result.stderr


def test_data_without_rtl_points_cannot_run(tmp_path):
    result = run(tmp_path, [point(tmp_path / "tb" / "tb_top.sv", 1, 4)])
    assert result.returncode == 3
    assert "holds no coverage points" in result.stderr
