import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASE = ROOT / "tests" / "cases" / "lutram"
TIES = ROOT / "flow" / "lutram_ties.v"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def datdir():
    result = subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True, text=True, check=True)
    return Path(result.stdout.strip())


def map_netlist(tmp_path, ties):
    netlist = tmp_path / "mapped.v"
    script = (f"read_verilog {CASE / 'lutram_depths.v'}; synth_ecp5 -nowidelut -top lutram_depths; "
              f"techmap -map {ties}; opt_clean; tee -o {tmp_path / 'count.txt'} stat; "
              f"rename lutram_depths lutram_depths_mapped; write_verilog -noattr {netlist}")
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return netlist


def simulate(tmp_path, netlist):
    cells = datdir() / "ecp5"
    binary = tmp_path / "bench.vvp"
    models = [str(cells / "common_sim.vh"), str(cells / "ccu2c_sim.vh"), str(ROOT / "tb" / "gate" / "ecp5_models.v")]
    build = subprocess.run([tool("iverilog"), "-g2012", "-I", str(cells), "-o", str(binary), *models,
                            str(CASE / "lutram_depths.v"), str(netlist),
                            str(CASE / "lutram_bench.v")], capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([tool("vvp"), "-n", str(binary)], capture_output=True, text=True, timeout=300)
    return run.stdout + run.stderr


def test_mapped_lutram_reads_like_rtl(tmp_path):
    netlist = map_netlist(tmp_path, TIES)
    text = netlist.read_text()
    assert "TRELLIS_DPR16X4" in text
    output = simulate(tmp_path, netlist)
    assert "lutram: passed" in output, output


def test_no_address_bit_left_tied(tmp_path):
    netlist = map_netlist(tmp_path, TIES)
    text = netlist.read_text()
    # write_verilog gives a tied bit as a constant in the port's concatenation
    for block in text.split("TRELLIS_DPR16X4")[1:]:
        ports = block.split(");", 1)[0]
        for port in (".WAD(", ".RAD("):
            start = ports.index(port)
            value = ports[start:ports.index(")", start) + 1]
            assert not re.search(r"\d+'[bdh]", value), value
