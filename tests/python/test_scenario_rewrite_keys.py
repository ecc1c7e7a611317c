"""Scenario keys for tags on received frames, initial profile and IMAGE_FORMAT words, refused arms and
equal keys launched in one cycle."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import scenario_check  # noqa: E402
import scenario_prepare  # noqa: E402

TOOL = ROOT / "tools" / "scenario_prepare.py"
SMOKE = ROOT / "tests" / "cases" / "top" / "smoke.toml"


def prepare(tmp_path, text):
    case = tmp_path / "case.toml"
    case.write_text(text)
    return subprocess.run([sys.executable, str(TOOL), str(case), str(tmp_path / "out")],
                          capture_output=True, text=True)


def test_received_frame_with_two_tags():
    data, _, _ = scenario_prepare.rx_burst({"port": 1, "at_ns": 10_000, "template": "udp", "length": 100,
                                            "tags": [0x88A8, 0x8100], "vlan_id": 7, "stamp_offset": 54,
                                            "latency_ns": 3000}, 0)
    frame = data[8:]
    assert frame[12:20] == bytes.fromhex("88a8000781000007") and frame[20:22] == b"\x08\x00"
    assert int.from_bytes(frame[54:62], "big") == 7000


def test_initial_profile_and_image_format_words():
    case = {"initial": {"image_format": 1, "profiles": {"5": [1, 2, 3, 4]}}}
    assert scenario_prepare.initial_value(case, "W 210014 00000002") == "W 210014 00000001"
    assert scenario_prepare.initial_value(case, "W 102058 05050555") == "W 102058 00000003"
    assert scenario_prepare.initial_value(case, "W 102060 05050555") == "W 102060 05050555"


def test_refused_arm_expects_status_three(tmp_path):
    result = prepare(tmp_path, "refused_arms = [1]\n" + SMOKE.read_text())
    assert result.returncode == 0, result.stdout + result.stderr
    host = (tmp_path / "out" / "host.txt").read_text().splitlines()
    arms = [line for line in host if line.startswith("W 200020 ")]
    assert len(arms) == 1 and arms[0].endswith(" 3")
    assert not any(line.startswith("W 200000 ") and line.endswith(" 3") for line in host)


def test_refused_arm_of_a_stream_not_in_the_image(tmp_path):
    result = prepare(tmp_path, "refused_arms = [40]\n" + SMOKE.read_text())
    assert result.returncode == 1
    assert "stream 40 is not armed by the image" in result.stderr


def write_observed(folder, records):
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for port, s, launch in records:
        lines.append(json.dumps({"port": port, "stream": port, "seq": 0, "sched_time": s, "launch_time": launch,
                                 "dropped": False}))
    (folder / "compared_observed.jsonl").write_text("\n".join(lines) + "\n")


def test_same_cycle_passes_and_fails(tmp_path):
    write_observed(tmp_path / "good", [(0, 1000, 1096), (1, 1000, 1096), (0, 1672, 1800), (1, 1672, 1800),
                                       (1, 1672, 1900)])
    assert scenario_check.check_same_cycle(tmp_path / "good", {0, 1}) == 0
    write_observed(tmp_path / "split", [(0, 1000, 1096), (1, 1000, 1104)])
    assert scenario_check.check_same_cycle(tmp_path / "split", {0, 1}) == 1
    write_observed(tmp_path / "none", [(0, 1000, 1096), (1, 1008, 1104)])
    assert scenario_check.check_same_cycle(tmp_path / "none", {0, 1}) == 1
