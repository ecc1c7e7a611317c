"""Rewrite keys of the top-level case files and the TAG_MISMATCH comparison."""

import json
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "scenario_prepare.py"
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import scenario_check  # noqa: E402
from jcrmodel.replay import replay  # noqa: E402
from jcrmodel.scenario import Scenario, registers_disagree, unpack_descriptor  # noqa: E402

CASE = """end_ns = 600_000

[captures.plain]
lengths = [60, 1514]
gaps_ns = [20_000]
count = 2

[captures.tagged]
lengths = [64, 1522, 100]
gaps_ns = [20_000]
count = 3
vlan_tci = 0x0064
tagged = [0, 1]

[image.profiles.3]
destination = "02:00:5e:10:00:01"
tci = 0x2064

[[image.streams]]
port = 0
kind = "span"
capture = "plain"
start_ns = 400_000
profile = 3
vlan = "set"

[[image.streams]]
port = 1
kind = "span"
capture = "tagged"
start_ns = 400_000
vlan = "strip"
"""

HAND = """
[[hand_streams]]
port = 2
start_ns = 420_000
lengths = [100, 100]
delays_ns = [20_000, 20_000]
flags = 0x40
vlan = "set"
profile = 3
"""


def prepare(tmp_path, text):
    case = tmp_path / "case.toml"
    case.write_text(text)
    return subprocess.run([sys.executable, str(TOOL), str(case), str(tmp_path / "out")],
                          capture_output=True, text=True)


def read_pcap(path):
    blob = path.read_bytes()
    frames, offset = [], 24
    while offset < len(blob):
        captured = struct.unpack_from("<IIII", blob, offset)[2]
        frames.append(blob[offset + 16:offset + 16 + captured])
        offset += 16 + captured
    return frames


def test_tagged_capture_counts_the_tag_in_its_length(tmp_path):
    result = prepare(tmp_path, CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    frames = read_pcap(tmp_path / "out" / "captures" / "tagged.pcap")
    assert [len(frame) for frame in frames] == [64, 1522, 100]
    assert [frame[12:16].hex() for frame in frames] == ["81000064", "81000064", "08004500"]
    assert frames[1][16:18] == b"\x08\x00"


@pytest.mark.parametrize("change, message", [
    (("vlan_tci = 0x0064", "vlan_tci = 65536"), "not a TCI"),
    (("vlan_tci = 0x0064\n", ""), "tagged needs vlan_tci"),
    (("lengths = [64, 1522, 100]", "lengths = [21, 1522, 100]"), "below 22"),
    (('vlan = "strip"', 'vlan = "pop"'), "streams[1].vlan"),
    (("[image.profiles.3]", "[image.profile.3]"), "unknown key image.profile"),
])
def test_case_errors(tmp_path, change, message):
    result = prepare(tmp_path, CASE.replace(*change))
    assert result.returncode == 1
    assert message in result.stderr


def test_profiles_reach_the_image_and_mismatch_is_read(tmp_path):
    result = prepare(tmp_path, CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    folder = tmp_path / "out"
    assert "[profiles.3]" in (folder / "definition.toml").read_text()
    scenario = Scenario.load(folder / "scenario")
    assert scenario.config["format"] == 2 and scenario.config["profiles"][0]["tci"] == 0x2064
    assert registers_disagree(scenario.config, scenario.registers) == []
    host = (folder / "host.txt").read_text().splitlines()
    assert [line for line in host if "TAG_MISMATCH" in line] == \
        [f"L {0x101038 + 0x100 * port:06x} TAG_MISMATCH.{port}" for port in range(4)]
    assert "W 210014 00000002" in host and "W 10203c 00012064" in host


def test_mismatch_not_read_without_set_or_strip(tmp_path):
    text = CASE.replace('vlan = "set"', 'vlan = "keep"').replace('vlan = "strip"', "")
    result = prepare(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TAG_MISMATCH" not in (tmp_path / "out" / "host.txt").read_text()


def test_hand_stream_forces_bit_6(tmp_path):
    result = prepare(tmp_path, CASE + HAND)
    assert result.returncode == 0, result.stdout + result.stderr
    scenario = Scenario.load(tmp_path / "out" / "scenario")
    assert registers_disagree(scenario.config, scenario.registers) == []
    row = scenario.config["streams"][-1]
    assert (row["id"], row["profile"], row["vlan_mode"]) == (2, 3, 1)
    assert (0x200040, 0x831012) in scenario.registers
    first = unpack_descriptor(scenario.memory.read(row["first_desc"] * 16, 16))
    assert first.flags & 0xC0 == 0x40
    departures, summary = replay(scenario)
    sent = [bytes.fromhex(record["frame"]) for record in departures if record["port"] == 2]
    assert [len(frame) for frame in sent] == [104, 104]
    assert sent[0][12:16] == bytes.fromhex("08002064")
    assert [port["TAG_MISMATCH"] for port in summary["ports"]] == [0, 0, 2, 0]


@pytest.mark.parametrize("change, message", [
    (("flags = 0x40", "flags = 0x48"), "bits 6 and 7"),
    (('vlan = "set"\nprofile', 'vlan = "push"\nprofile'), "hand_streams[0].vlan"),
    (("flags = 0x40", "flag = 0x40"), "unknown key hand_streams[0].flag"),
])
def test_hand_stream_errors(tmp_path, change, message):
    result = prepare(tmp_path, CASE + HAND.replace(*change))
    assert result.returncode == 1
    assert message in result.stderr


def fake_counters(tmp_path, tag_mismatch, read):
    """A run folder whose counters all agree with the model but TAG_MISMATCH."""
    folder = tmp_path / "run"
    folder.mkdir(parents=True)
    (folder / "case.toml").write_text("end_ns = 1\n")
    ports = [{name: 0 for name in scenario_check.COUNTERS} | {"TAG_MISMATCH": tag_mismatch[port]}
             for port in range(4)]
    (folder / "model_summary.json").write_text(json.dumps({"refused": 0, "ports": ports}))
    lines = [f"{name}.{port} 0 00000000 0 0" for port in range(4) for name in scenario_check.COUNTERS]
    if read is not None:
        lines += [f"TAG_MISMATCH.{port} 0 {read[port]:08x} 0 0" for port in range(4)]
    lines.append("REFUSED 0 00000000 0 0")
    (folder / "later_go.json").write_text(json.dumps({"refused": 0}))
    (folder / "reads.txt").write_text("\n".join(lines) + "\n")
    return folder


def test_counters_compare_tag_mismatch_when_read(tmp_path, monkeypatch):
    for name in ("check_first_answers", "check_posts", "check_later_gos", "check_slip_reads"):
        monkeypatch.setattr(scenario_check, name, lambda folder: 0)
    assert scenario_check.check_counters(fake_counters(tmp_path / "a", [0, 2, 0, 0], [0, 2, 0, 0])) == 0
    assert scenario_check.check_counters(fake_counters(tmp_path / "b", [0, 2, 0, 0], [0, 1, 0, 0])) == 1
    assert scenario_check.check_counters(fake_counters(tmp_path / "c", [0, 2, 0, 0], None)) == 0
