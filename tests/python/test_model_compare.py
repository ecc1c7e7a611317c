"""Comparer, order checker and the command lines."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import MODEL_DIR, build_scenario, load_case
from jcrmodel.compare import Departure, check_order, main as compare_main


def run_module(*args):
    environment = dict(os.environ, PYTHONPATH=MODEL_DIR)
    return subprocess.run([sys.executable, "-m", *args], capture_output=True, text=True,
                          env=environment, timeout=120)


@pytest.fixture
def r2_run(tmp_path):
    folder = build_scenario(load_case("r2_group_pause.json"), str(tmp_path / "r2"))
    expected = tmp_path / "expected.jsonl"
    result = run_module("jcrmodel", folder, "-o", str(expected),
                        "--summary", str(tmp_path / "summary.json"))
    assert result.returncode == 0, result.stderr
    return folder, expected, expected.read_text().splitlines()


def observe(tmp_path, lines):
    path = tmp_path / "observed.jsonl"
    path.write_text("".join(line + "\n" for line in lines))
    return str(path)


def compare(expected, observed, folder):
    return compare_main([str(expected), observed, "--groups", os.path.join(folder, "streams.json")])


def test_model_cli_writes_departures(r2_run, tmp_path):
    _, _, lines = r2_run
    records = [json.loads(line) for line in lines]
    assert [(record["port"], record["launch_time"]) for record in records] == \
        [(0, 100000), (0, 151200), (1, 151200), (0, 151872), (1, 151872), (1, 152544)]
    summary = json.loads((tmp_path / "summary.json").read_text())
    assert summary["ports"][1]["PAUSES"] == 1


def test_model_cli_rejects_missing_folder(tmp_path):
    result = run_module("jcrmodel", str(tmp_path / "absent"), "-o", str(tmp_path / "out.jsonl"))
    assert result.returncode != 0
    assert "not a scenario folder" in result.stderr


def test_model_cli_rejects_mismatched_registers(r2_run, tmp_path):
    folder, _, _ = r2_run
    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        handle.write("W 210000 00000001\n")
    result = run_module("jcrmodel", folder, "-o", str(tmp_path / "again.jsonl"))
    assert result.returncode == 2
    assert "disagree" in result.stderr
    assert not os.path.exists(tmp_path / "again.jsonl")


def test_identical_passes(r2_run, tmp_path):
    folder, expected, lines = r2_run
    assert compare(expected, observe(tmp_path, lines), folder) == 0


def test_empty_observed_fails(r2_run, tmp_path):
    folder, expected, _ = r2_run
    assert compare(expected, observe(tmp_path, []), folder) != 0


def test_truncated_observed_fails(r2_run, tmp_path):
    folder, expected, lines = r2_run
    assert compare(expected, observe(tmp_path, lines[:-1]), folder) != 0
    cut = tmp_path / "cut.jsonl"
    cut.write_text("\n".join(lines)[:-30])
    assert compare(expected, str(cut), folder) != 0


def test_unparsable_line_fails(r2_run, tmp_path):
    folder, expected, lines = r2_run
    assert compare(expected, observe(tmp_path, lines[:2] + ["launch 151200"] + lines[2:]), folder) != 0
    record = json.loads(lines[0])
    del record["seq"]
    assert compare(expected, observe(tmp_path, [json.dumps(record)] + lines[1:]), folder) != 0


@pytest.mark.parametrize("field, value", [("launch_time", 100008), ("seq", 9), ("stream", 3),
                                          ("length", 61), ("dropped", True)])
def test_field_mismatch_fails(r2_run, tmp_path, field, value):
    folder, expected, lines = r2_run
    record = json.loads(lines[0])
    record[field] = value
    assert compare(expected, observe(tmp_path, [json.dumps(record)] + lines[1:]), folder) != 0


def test_frame_byte_mismatch_fails(r2_run, tmp_path):
    folder, expected, lines = r2_run
    record = json.loads(lines[3])
    record["frame"] = record["frame"][:-2] + ("00" if record["frame"][-2:] != "00" else "01")
    assert compare(expected, observe(tmp_path, lines[:3] + [json.dumps(record)] + lines[4:]), folder) != 0


def test_compare_cli_exit_codes(r2_run, tmp_path):
    folder, expected, lines = r2_run
    good = observe(tmp_path, lines)
    groups = os.path.join(folder, "streams.json")
    result = run_module("jcrmodel.compare", str(expected), good, "--groups", groups)
    assert result.returncode == 0 and "compare: PASS" in result.stdout
    bad = tmp_path / "bad.jsonl"
    bad.write_text(lines[0] + "\n{\n")
    result = run_module("jcrmodel.compare", str(expected), str(bad), "--groups", groups)
    assert result.returncode == 1 and "FAIL" in result.stderr


# Order checker on its own

def departure(port, s, launch, dropped=False):
    return Departure.from_dict({"port": port, "stream": port, "seq": 0, "sched_time": s,
                                "launch_time": launch, "dropped": dropped, "short_gap": False,
                                "length": 60, "frame": ""})


def test_order_b1_before_a2_caught():
    records = [departure(0, 100000, 100000), departure(1, 100100, 151200),
               departure(1, 100700, 151872), departure(0, 100672, 152544)]
    assert check_order(records, [0, 0, 2, 3])
    assert not check_order(records, [0, 1, 2, 3])


def test_order_equal_keys_same_cycle():
    together = [departure(0, 100600, 100672), departure(1, 100600, 100672)]
    assert not check_order(together, [0, 0, 2, 3])
    apart = [departure(0, 100600, 100672), departure(1, 100600, 100600)]
    assert check_order(apart, [0, 0, 2, 3])


def test_order_ignores_dropped():
    records = [departure(0, 111000, 111000), departure(1, 110000, 114120)]
    assert check_order(list(records), [0, 0, 2, 3])
    records[1].dropped = True
    assert not check_order(records, [0, 0, 2, 3])


# Port 1's frame at 110,000 is paused until 114,120, and its link is down from
# 111,000 to 112,000 in that time, so port 0's frame at 111,000 leaves at once.
# Port 1's frame is dropped as the link drop takes effect, whatever the pause,
# and its frame at 111,999 at 111,984, as the port stays down past both s. Its
# frame at 112,000 is sent at the end of the pause, and the group keeps its order.
DOWN_WHILE_PAUSED = {
    "ports": [{"speed": 1000, "group": 0, "tx_enable": True}, {"speed": 1000, "group": 0, "tx_enable": True},
              {"speed": 1000, "group": 2, "tx_enable": True}, {"speed": 1000, "group": 3, "tx_enable": True}],
    "streams": [
        {"id": 0, "port": 0, "start_ns": 111000, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
        {"id": 1, "port": 1, "start_ns": 110000, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
        {"id": 2, "port": 1, "start_ns": 112000, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
        {"id": 3, "port": 1, "start_ns": 111999, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
    ],
    "events": [{"port": 1, "tx_cycle": 13625, "kind": "pause", "quanta": 10},
               {"port": 1, "tx_cycle": 13875, "kind": "link_down"},
               {"port": 1, "tx_cycle": 14000, "kind": "link_up"}],
}


def test_frame_dropped_after_its_port_was_down(run_case):
    departures, summary = run_case(DOWN_WHILE_PAUSED)
    assert [(record["port"], record["stream"], record["launch_time"], record["dropped"], record["holds_peers"])
            for record in departures] == \
        [(1, 1, 111000, True, False), (0, 0, 111000, False, True), (1, 3, 111984, True, False),
         (1, 2, 114120, False, True)]
    assert summary["ports"][1]["DROPPED"] == 2 and summary["ports"][1]["FRAMES_SENT"] == 1
    records = [Departure.from_dict(record) for record in departures]
    assert not check_order(records, [0, 0, 2, 3])


# Port 0 is dropping after a link drop, and its rejoined stream sends a 200-byte
# frame and a 60-byte one at 100,000, the second held by its gap until 101,792.
# Port 1's frame at 100,008 must wait for it, even though the model marks port
# 0's frames as holding no peer.
def test_sent_frame_of_dropping_port_holds_peer(r2_run, tmp_path):
    folder, _, _ = r2_run
    lines = []
    for port, s, launch, length in ((0, 100000, 100000, 200), (0, 100000, 101792, 60), (1, 100008, 100008, 60)):
        lines.append(json.dumps({"port": port, "stream": port, "seq": 0 if launch != 101792 else 1,
                                 "sched_time": s, "launch_time": launch, "dropped": False,
                                 "short_gap": launch == 101792, "length": length, "frame": "",
                                 "holds_peers": port != 0}))
    expected = observe(tmp_path, lines)
    observed = tmp_path / "seen.jsonl"
    observed.write_text(Path(expected).read_text())
    assert compare(expected, str(observed), folder) != 0
    records = [Departure.from_dict(json.loads(line)) for line in lines]
    violations = check_order(records, [0, 0, 2, 3])
    assert len(violations) == 1 and "port 1 stream 1 seq 0 s 100008 left at 100008" in violations[0]
    records[1].dropped = True
    assert not check_order(records, [0, 0, 2, 3])


def test_order_within_port():
    assert check_order([departure(0, 100000, 100000), departure(0, 99000, 100672)], [0, 1, 2, 3])
    assert check_order([departure(0, 100000, 100000), departure(0, 100000, 100000)], [0, 1, 2, 3])
