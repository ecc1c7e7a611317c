import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "unit_size.py"

STAT = """
7. Printing statistics.

=== {top} ===

        +----------Local Count, excluding submodules.
        |
     1663 wires
     {cells} cells
      {carry}   CCU2C
        4   DP16KD
     {luts}   LUT4
       28   TRELLIS_DPR16X4
     2133   TRELLIS_FF
"""


def write(folder, luts=1000, carry=100, skip=None, cells=3000):
    folder.mkdir(parents=True, exist_ok=True)
    for top in ("tx_top", "sched_top", "slip_loop", "rx_port"):
        if top == skip:
            continue
        (folder / f"{top}.stat").write_text(STAT.format(top=top, luts=luts, carry=carry, cells=cells))


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, check=False)


def test_change_counts_lut_positions(tmp_path):
    write(tmp_path / "a")
    write(tmp_path / "b", luts=1010, carry=102)
    result = run(tmp_path / "a", tmp_path / "b")
    assert result.returncode == 0, result.stderr
    # 10 LUT4 and 2 carry cells more in each of four units
    assert "| change | +56 | +40 | +8 | +0 | +0 | +0 |" in result.stdout
    assert "1,312 to 1,326 (+14)" in result.stdout


def test_missing_unit_fails(tmp_path):
    write(tmp_path / "a")
    write(tmp_path / "b", skip="rx_port")
    result = run(tmp_path / "a", tmp_path / "b")
    assert result.returncode == 1
    assert "rx_port.stat" in result.stderr


def test_statistics_of_another_top_fail(tmp_path):
    write(tmp_path / "a")
    write(tmp_path / "b")
    stat = tmp_path / "b" / "tx_top.stat"
    stat.write_text(stat.read_text().replace("=== tx_top ===", "=== tx_port ==="))
    result = run(tmp_path / "a", tmp_path / "b")
    assert result.returncode == 1
    assert "no statistics of tx_top" in result.stderr


def test_statistics_without_cell_count_fail(tmp_path):
    write(tmp_path / "a")
    write(tmp_path / "b")
    stat = tmp_path / "b" / "sched_top.stat"
    stat.write_text(stat.read_text().replace(" cells\n", " things\n"))
    result = run(tmp_path / "a", tmp_path / "b")
    assert result.returncode == 1
    assert "no cell count" in result.stderr
