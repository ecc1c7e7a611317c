"""Received frames as the scenario tools prepare them, and the receive check on a made-up run."""

import json
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import scenario_check  # noqa: E402
import scenario_prepare  # noqa: E402
from jcrmodel.receive import Burst, classify  # noqa: E402

CASE_HEAD = """end_ns = 300_000
check_rx = false

[captures.one]
lengths = [60]
count = 1

[[image.streams]]
port = 0
kind = "span"
capture = "one"
start_ns = 250_000
"""


def prepared_class(entry, copy=0, gigabit=True):
    data, error_at, odd = scenario_prepare.rx_burst(entry, copy)
    return classify(Burst(data, gigabit, odd, () if error_at < 0 else (error_at,)))[0] or "none"


@pytest.mark.parametrize("entry, gigabit", [
    ({"port": 0, "at_ns": 0}, True),
    ({"port": 0, "at_ns": 0, "expect": "crc"}, True),
    ({"port": 0, "at_ns": 0, "expect": "symbol", "length": 1000}, True),
    ({"port": 0, "at_ns": 0, "expect": "runt", "length": 63}, True),
    ({"port": 0, "at_ns": 0, "expect": "oversized", "length": 1519}, True),
    ({"port": 0, "at_ns": 0, "expect": "good", "template": "vlan", "length": 1522}, True),
    ({"port": 0, "at_ns": 0, "expect": "dribble"}, False),
    ({"port": 0, "at_ns": 0, "expect": "alignment", "length": 1600}, False),
    ({"port": 0, "at_ns": 0, "expect": "none", "sfd": False}, True),
])
def test_prepared_frames_have_the_class_they_ask_for(entry, gigabit):
    assert prepared_class(entry, gigabit=gigabit) == entry.get("expect", "good")


def test_prepared_frame_layout():
    data, error_at, odd = scenario_prepare.rx_burst(
        {"port": 2, "at_ns": 10_000, "template": "udp", "length": 100, "udp_port": [5000, 5001],
         "latency_ns": 3000}, 1)
    assert data[:8] == bytes([0x55] * 7 + [0xD5]) and len(data) == 108 and error_at == -1 and not odd
    frame = data[8:]
    assert frame[12:14] == b"\x08\x00" and frame[23] == 17
    assert int.from_bytes(frame[36:38], "big") == 5001
    assert int.from_bytes(frame[46:54], "big") == 7000
    assert zlib.crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


def test_stamp_spacing_gives_each_copy_its_stamp():
    entry = {"port": 0, "at_ns": 10_000, "template": "udp", "length": 64, "latency_ns": [700, 3000],
             "stamp_spacing_ns": 672, "count": 5}
    assert scenario_prepare.rx_variants(entry) == 5
    stamps = [int.from_bytes(scenario_prepare.rx_burst(entry, copy)[0][54:62], "big") for copy in range(3)]
    assert stamps == [10_000 - 700, 10_672 - 3000, 11_344 - 700]


def test_symbol_and_odd_nibble_positions():
    data, error_at, odd = scenario_prepare.rx_burst({"port": 0, "at_ns": 0, "error_at": -3}, 0)
    assert error_at == 5 and not odd
    _, error_at, odd = scenario_prepare.rx_burst({"port": 0, "at_ns": 0, "expect": "dribble", "error_at": 64}, 0)
    assert error_at == 72 and odd


def test_unknown_rx_key_is_refused(tmp_path):
    case = tmp_path / "case.toml"
    case.write_text(CASE_HEAD + "\n[[rx]]\nat_ns = 200_000\nport = 1\nlenght = 64\n")
    assert scenario_prepare.main([str(case), str(tmp_path / "out")]) == 1


def fake_run(tmp_path, extra_reads=()):
    """Prepare a small case and write what a run of it would leave, with
    every read giving the value the receive model predicts."""
    case = tmp_path / "case.toml"
    case.write_text(CASE_HEAD + """
[[rx_rules]]
port = 1
rule = 0
index = 12

[[rx]]
at_ns = 200_000
port = 1
count = 2

[[rx]]
at_ns = 201_000
port = 1
expect = "crc"

[[rx_reads]]
port = 1
from_ns = 200_800
names = ["COUNTER.0"]
""")
    folder = tmp_path / "run"
    scenario_prepare.prepare(case, folder)
    prepared = json.loads((folder / "rx_prepared.json").read_text())
    bursts = []
    start = 200_000
    for item, copy in ((prepared[0], 0), (prepared[0], 1), (prepared[1], 0)):
        end = start + 8 * len(item["data"]) // 2 - 8
        bursts.append({"port": 1, "id": item["id"], "data": item["data"], "odd": item["odd"],
                       "error_at": item["error_at"], "lead": False, "gigabit": True, "start_ns": start, "end_ns": end})
        start = end + 104
    (folder / "rx_frames.jsonl").write_text("".join(json.dumps(burst) + "\n" for burst in bursts))
    (folder / "tb_summary.txt").write_text("go_time_ns 120000\nerrors 0\n")

    values = {"COUNTER.0": 2, "COUNTER.1": 128, "COUNTER.2": 1, "COUNTER.12": 2}
    lines = ["RXMARK.0.0 500000 00000003 0 200700", "RXLIVE.0.0.1.COUNTER.0 500100 00000001 0 201300",
             "RXLIVE.0.0.1.COUNTER.0.HI 500104 00000000 0 201400"]
    for index in range(256):
        lines.append(f"RX.1.COUNTER.{index} 500100 {values.get(f'COUNTER.{index}', 0):08x} 0 300000")
        lines.append(f"RX.1.COUNTER.{index}.HI 500104 00000000 0 300000")
    for index in range(32):
        lines.append(f"RX.1.HIST.{index} 500a00 00000000 0 300000")
        lines.append(f"RX.1.HIST.{index}.HI 500a04 00000000 0 300000")
    lines += ["RX.1.LAT_REJECTED 500008 00000000 0 300000", "RX.1.LAT_REJECTED.HI 50000c 00000000 0 300000"]
    lines += list(extra_reads)
    (folder / "reads.txt").write_text("\n".join(lines) + "\n")
    return folder


def test_receive_check_passes_on_the_model_values(tmp_path):
    assert scenario_check.check_receive(fake_run(tmp_path)) == 0


def test_receive_check_fails_on_a_counter_off_by_one(tmp_path):
    folder = fake_run(tmp_path)
    assert scenario_check.check_receive(folder, "RX.1.COUNTER.12") == 1
    assert scenario_check.check_receive(folder, "RX.1.HIST.3") == 1


def test_receive_check_fails_on_a_live_read_outside_its_window(tmp_path):
    # Two frames have ended by the reply, so three cannot have been counted
    folder = fake_run(tmp_path)
    path = folder / "reads.txt"
    path.write_text(path.read_text().replace("RXLIVE.0.0.1.COUNTER.0 500100 00000001",
                                             "RXLIVE.0.0.1.COUNTER.0 500100 00000003"))
    assert scenario_check.check_receive(folder) == 1


def test_receive_check_fails_without_the_burst_log(tmp_path):
    folder = fake_run(tmp_path)
    (folder / "rx_frames.jsonl").unlink()
    with pytest.raises(scenario_check.CheckError):
        scenario_check.check_receive(folder)


def test_clock_stop_and_clear_decide_which_frames_count():
    stops = [(10_000, 40_000, 41_500)]
    fate = lambda start, end, clears=(): scenario_check.burst_fate({"start_ns": start, "end_ns": end}, stops,
                                                                   list(clears), 8)
    assert fate(1000, 1600) == "counted"
    assert fate(9000, 9600) == "either"
    assert fate(9800, 45_000) == "lost"
    assert fate(41_000, 41_600) == "either"
    assert fate(50_000, 50_600) == "counted"
    clear = {"low": 60_000, "high": 61_000}
    assert fate(61_000, 61_600, [clear]) == "lost"
    assert fate(62_500, 63_100, [clear]) == "either"
    assert fate(64_000, 64_600, [clear]) == "counted"


def test_time_validity_around_a_jump():
    data = bytes([0x55] * 7 + [0xD5]) + bytes(60)
    record = {"start_sim_ns": 0.0}
    validity = lambda sfd_after_jump: scenario_check.time_validity(
        dict(record, start_sim_ns=1000.0 + sfd_after_jump - 56), Burst(data), (1000.0, 500, 10_000))
    assert validity(-200) is True and validity(-100) is None
    assert validity(200) is False and validity(450) is None and validity(700) is True
