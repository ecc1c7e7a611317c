"""Scenario building and replay fixtures for the model tests."""

import json
import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODEL_DIR = os.path.join(ROOT, "model")
if MODEL_DIR not in sys.path:
    sys.path.insert(0, MODEL_DIR)

MODEL_CASES = os.path.join(ROOT, "tests", "cases", "model")
DESCRIPTOR_BASE = 0x10000
FRAME_BASE = 0x100000


def filler(stream, index, count):
    return bytes((stream * 31 + index * 7 + offset) & 0xFF for offset in range(count))


def build_scenario(case, folder):
    """Lay out a case's streams in memory and write its scenario folder."""
    from jcrmodel.scenario import (FLAG_FIRST, FLAG_KEEP_FCS, FLAG_LAST, pack_descriptor,
                                   write_events, write_memory_seg, write_streams)

    ports = case.get("ports") or [{"speed": 1000, "group": number, "tx_enable": True}
                                  for number in range(4)]
    descriptor_addr = DESCRIPTOR_BASE
    frame_addr = FRAME_BASE
    records = []
    rows = []
    for stream in case["streams"]:
        extra_flags = stream.get("flags", 0)
        frames = stream["frames"]
        row = {key: value for key, value in stream.items() if key not in ("frames", "flags")}
        row.setdefault("start_frac", 0)
        row["first_desc"] = descriptor_addr // 16
        for index, frame in enumerate(frames):
            length, delay = frame["length"], frame["delay"]
            flags = frame.get("flags", extra_flags)
            if index == 0:
                flags |= FLAG_FIRST
            if index == len(frames) - 1:
                flags |= FLAG_LAST
            if "bytes" in frame:
                data = bytes.fromhex(frame["bytes"])
            else:
                stored = length + (4 if flags & FLAG_KEEP_FCS else 0)
                data = filler(stream["id"], index, stored)
            records.append((frame_addr, data))
            records.append((descriptor_addr, pack_descriptor(frame_addr // 8, length, flags, delay)))
            descriptor_addr += 16
            frame_addr += -(-len(data) // 64) * 64
        rows.append(row)

    os.makedirs(folder, exist_ok=True)
    write_memory_seg(os.path.join(folder, "memory.seg"), records)
    write_streams(os.path.join(folder, "streams.json"),
                  {"format": case.get("format", 1), "ports": ports, "rates": case.get("rates", [0x10000] * 4),
                   "go_time_ns": case.get("go_time_ns", 0),
                   "stop_time_ns": case.get("stop_time_ns"), "profiles": case.get("profiles", []),
                   "streams": rows})
    if case.get("events"):
        write_events(os.path.join(folder, "events.json"), case["events"])
    return folder


def load_case(name):
    with open(os.path.join(MODEL_CASES, name)) as handle:
        return json.load(handle)


@pytest.fixture
def run_case(tmp_path):
    """Build a case into a scenario folder and replay it."""
    from jcrmodel import Scenario, replay

    def run(case, until=None):
        folder = build_scenario(case, str(tmp_path / "scenario"))
        return replay(Scenario.load(folder), until if until is not None else case.get("until"))

    return run
