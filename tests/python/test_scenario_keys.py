import struct
import subprocess
import sys
import zlib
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


def read_pcap(path):
    blob = path.read_bytes()
    network = struct.unpack_from("<I", blob, 20)[0]
    frames, offset = [], 24
    while offset < len(blob):
        captured = struct.unpack_from("<IIII", blob, offset)[2]
        frames.append(blob[offset + 16:offset + 16 + captured])
        offset += 16 + captured
    return network, frames


FCS_CASE = """end_ns = 500_000

[captures.stored]
lengths = [60, 40]
count = 4
fcs = true
bad_fcs = [1]

[[image.streams]]
port = 0
kind = "span"
capture = "stored"
start_ns = 400_000
keep_fcs = true
"""


def test_capture_carries_fcs_and_wrong_ones(tmp_path):
    result = prepare(tmp_path, FCS_CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    network, frames = read_pcap(tmp_path / "out" / "captures" / "stored.pcap")
    assert network == 0x50000001
    assert [len(frame) for frame in frames] == [64, 44, 64, 44]
    good = [struct.pack("<I", zlib.crc32(frame[:-4])) == frame[-4:] for frame in frames]
    assert good == [True, False, True, True]


def test_bad_fcs_without_fcs_is_refused(tmp_path):
    result = prepare(tmp_path, FCS_CASE.replace("\nfcs = true\n", "\n"))
    assert result.returncode == 1
    assert "bad_fcs needs fcs = true" in result.stderr


LATER_GO_CASE = FCS_CASE + """
[[image.streams]]
port = 1
kind = "span"
capture = "stored"
start_ns = 600_000

[[later_go]]
at_ns = 450_000
lines = ["R 000018 00000000 ffffffff"]
streams = [1]
"""


def test_later_go_holds_back_its_arm_write(tmp_path):
    result = prepare(tmp_path, LATER_GO_CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    host = (tmp_path / "out" / "host.txt").read_text().splitlines()
    first_go = host.index("W 210000 00000001")
    arm = [number for number, line in enumerate(host) if line.startswith("W 200020 ")]
    assert len(arm) == 1 and arm[0] > first_go
    assert host[first_go + 1:arm[0]] == ["AT 450000", "R 000018 00000000 ffffffff"]
    assert host[arm[0] + 1] == "WL 210000 00000001 GO.2"


def test_later_go_of_a_stream_not_in_the_image_is_refused(tmp_path):
    result = prepare(tmp_path, LATER_GO_CASE.replace("streams = [1]", "streams = [5]"))
    assert result.returncode == 1
    assert "stream 5 is not armed by the image" in result.stderr


HAND_CASE = FCS_CASE + """
[initial]
group_map = 0xE0

[[hand_streams]]
port = 2
start_ns = 420_000
lengths = [2047, 1519]
delays_ns = [20_000, 20_000]
keep_fcs = true
"""


def test_hand_stream_is_in_image_table_and_registers(tmp_path):
    result = prepare(tmp_path, HAND_CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    folder = tmp_path / "out" / "scenario"
    sys.path.insert(0, str(ROOT / "model"))
    from jcrmodel.replay import replay
    from jcrmodel.scenario import Scenario, registers_disagree
    scenario = Scenario.load(folder)
    assert registers_disagree(scenario.config, scenario.registers) == []
    departures, _ = replay(scenario)
    sent = [len(bytes.fromhex(item["frame"])) for item in departures if item["port"] == 2]
    assert sent == [2051, 1523]
    host = (tmp_path / "out" / "host.txt").read_text().splitlines()
    assert "W 210010 000000e0" in host and "W 210010 000000e4" not in host


def test_mistyped_hand_stream_key_is_refused(tmp_path):
    result = prepare(tmp_path, HAND_CASE.replace("delays_ns", "delay_ns"))
    assert result.returncode == 1
    assert "unknown key hand_streams[0].delay_ns" in result.stderr


def build_options(tmp_path, text):
    case = tmp_path / "case.toml"
    case.write_text(text)
    return subprocess.run([sys.executable, str(TOOL), "--build-options", str(case)], capture_output=True, text=True)


def test_build_parameters_give_verilator_options(tmp_path):
    result = build_options(tmp_path, SMOKE.read_text() + "\n[build]\nTX_EXTRA_STAGE = \"4'b0101\"\n")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["-GTX_EXTRA_STAGE=4'b0101"]
    assert build_options(tmp_path, SMOKE.read_text()).stdout == ""


def test_bad_build_parameters_are_refused(tmp_path):
    for table, message in (("TX_EXTRA_STAGES = \"4'b0101\"", "unknown parameter"),
                           ("TX_EXTRA_STAGE = 5", "4-bit binary literal"),
                           ("TX_EXTRA_STAGE = \"3'b101\"", "4-bit binary literal"),
                           ("TX_EXTRA_STAGE = \"4'b01012\"", "4-bit binary literal")):
        result = build_options(tmp_path, SMOKE.read_text() + f"\n[build]\n{table}\n")
        assert result.returncode == 1
        assert message in result.stderr


def test_ring_clear_hook_needs_cycles(tmp_path):
    hook = "\n[[hook]]\nkind = \"delay_ring_clear\"\nport = 0\n"
    assert prepare(tmp_path, SMOKE.read_text() + hook).returncode == 1
    result = prepare(tmp_path, SMOKE.read_text() + hook + "cycles = 4\n")
    assert result.returncode == 0, result.stderr
    assert "HOOK 0 0 delay_ring_clear 0 4" in (tmp_path / "out" / "tb_config.txt").read_text().splitlines()


def test_later_go_rewrites_the_stream_table(tmp_path):
    text = SMOKE.read_text() + "\n[[later_go]]\nstreams = [1]\nrewrite = true\nlines = [\"AT 500000\"]\n"
    result = prepare(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "out" / "host.txt").read_text().splitlines()
    go = lines.index("WL 210000 00000001 GO.2")
    first_go = lines.index("W 210000 00000001")
    block = [line for line in lines[first_go + 1:go] if line.startswith("W 2000")]
    assert [int(line.split()[1], 16) for line in block] == list(range(0x200024, 0x200040, 4)) + [0x200020]
    assert "W 200020" not in " ".join(lines[:first_go])
