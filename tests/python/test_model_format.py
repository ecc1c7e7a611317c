"""Stored format, scenario files and scheduled-time arithmetic."""

import json

import pytest

from jcrmodel.scenario import (Memory, ScenarioError, pack_descriptor, read_events,
                               read_memory_seg, read_registers, read_streams, registers_disagree,
                               unpack_descriptor, validate_streams, write_memory_seg)


# Descriptor layout

def test_descriptor_fields():
    raw = pack_descriptor(frame_addr=0x123456, length=60, flags=0x18, delay=672)
    assert raw == bytes.fromhex("563412 3c c0 00 15 000000000000000000".replace(" ", ""))
    descriptor = unpack_descriptor(raw)
    assert (descriptor.frame_addr, descriptor.length, descriptor.flags, descriptor.delay) == \
        (0x123456, 60, 0x18, 672)
    assert descriptor.byte_addr == 0x91A2B0


def test_descriptor_all_ones():
    raw = pack_descriptor(0xFFFFFF, 0x7FF, 0xFF, (1 << 48) - 1)
    assert raw == bytes.fromhex("ff" * 11 + "07" + "00" * 4)


def test_descriptor_reserved_bits_rejected():
    with pytest.raises(ScenarioError):
        unpack_descriptor(bytes(11) + b"\x08" + bytes(4))
    with pytest.raises(ScenarioError):
        pack_descriptor(0, 2048, 0, 0)


# memory.seg

def test_memory_seg_records(tmp_path):
    path = tmp_path / "memory.seg"
    path.write_bytes(bytes.fromhex("10000000 05000000 0102030405 000000"
                                   "18000000 02000000 aabb 0000".replace(" ", "")))
    records = read_memory_seg(str(path))
    assert records == [(0x10, b"\x01\x02\x03\x04\x05"), (0x18, b"\xaa\xbb")]
    again = tmp_path / "again.seg"
    write_memory_seg(str(again), records)
    assert again.read_bytes() == path.read_bytes()


def test_memory_seg_truncated(tmp_path):
    path = tmp_path / "memory.seg"
    path.write_bytes(bytes.fromhex("10000000 08000000 01020304".replace(" ", "")))
    with pytest.raises(ScenarioError):
        read_memory_seg(str(path))


def test_memory_reads_stay_in_image():
    memory = Memory([(0x100, b"\x11" * 8), (0x108, b"\x22" * 8), (0x200, b"\x33" * 4)])
    assert memory.read(0x104, 8) == b"\x11" * 4 + b"\x22" * 4
    with pytest.raises(ScenarioError):
        memory.read(0x10C, 8)
    with pytest.raises(ScenarioError):
        memory.read(0x1FC, 4)


# streams.json, events.json, registers.txt

def streams_document(**changes):
    document = {"ports": [{"speed": 1000, "group": 0, "tx_enable": True}] * 4,
                "rates": [65536] * 4, "go_time_ns": 0, "stop_time_ns": None,
                "streams": [{"id": 0, "port": 0, "first_desc": 4096, "loops": 1,
                             "start_ns": 200000, "start_frac": 0, "seq_offset": 42,
                             "time_offset": 46, "ip_offset": 14, "csum_kind": 1}]}
    document.update(changes)
    return document


def test_streams_json_reads(tmp_path):
    path = tmp_path / "streams.json"
    path.write_text(json.dumps(streams_document()))
    config = read_streams(str(path))
    assert config["streams"][0]["first_desc"] == 4096
    assert config["ports"][3]["group"] == 0


@pytest.mark.parametrize("changes", [
    {"ports": [{"speed": 1000}] * 3},
    {"ports": [{"speed": 10}] * 4},
    {"rates": [65536] * 3},
    {"streams": [{"id": 0, "port": 4, "first_desc": 0, "loops": 1, "start_ns": 0}]},
    {"streams": [{"id": 0, "port": 0, "first_desc": 0, "loops": 1}]},
    {"streams": [{"id": 1, "port": 0, "first_desc": 0, "loops": 1, "start_ns": 0, "csum_kind": 3}]},
    {"streams": [{"id": 1, "port": 0, "first_desc": 0, "loops": 1, "start_ns": 0}] * 2},
])
def test_streams_json_rejects(tmp_path, changes):
    path = tmp_path / "streams.json"
    path.write_text(json.dumps(streams_document(**changes)))
    with pytest.raises(ScenarioError):
        read_streams(str(path))


def test_events_json(tmp_path):
    path = tmp_path / "events.json"
    path.write_text(json.dumps({"events": [
        {"port": 1, "tx_cycle": 12500, "kind": "pause", "quanta": 100},
        {"port": 2, "tx_cycle": 30000, "kind": "link_down"}]}))
    assert read_events(str(path))[0]["quanta"] == 100
    path.write_text(json.dumps({"events": [{"port": 1, "tx_cycle": 5, "kind": "pause"}]}))
    with pytest.raises(ScenarioError):
        read_events(str(path))
    path.write_text(json.dumps({"events": [{"port": 1, "tx_cycle": 5, "kind": "reset"}]}))
    with pytest.raises(ScenarioError):
        read_events(str(path))


def test_registers_txt(tmp_path):
    path = tmp_path / "registers.txt"
    path.write_text("W 200004 00001000\n# go\nW 210000 00000001\n")
    assert read_registers(str(path)) == [(0x200004, 0x1000), (0x210000, 1)]
    path.write_text("W 200004\n")
    with pytest.raises(ScenarioError):
        read_registers(str(path))


GOOD_WRITES = [(0x101000, 0x101), (0x101100, 0x101), (0x101200, 0x101), (0x101300, 0x101),
               (0x210010, 0x00), (0x210020, 0x10000), (0x210024, 0x10000), (0x210028, 0x10000),
               (0x21002C, 0x10000), (0x200004, 4096), (0x200008, 1), (0x20000C, 0),
               (0x200010, 200000), (0x200014, 0), (0x200018, 0x002E002A), (0x20001C, 14),
               (0x200000, 0x110), (0x210000, 1)]


def test_registers_match_table():
    assert registers_disagree(validate_streams(streams_document()), GOOD_WRITES) == []


@pytest.mark.parametrize("index, write", [(12, (0x200010, 200008)), (16, (0x200000, 0x111)),
                                          (4, (0x210010, 0x04)), (17, (0x210000, 2)),
                                          (0, (0x101000, 0x001)), (14, (0x200018, 0x002A002E))])
def test_registers_disagreement_found(index, write):
    writes = list(GOOD_WRITES)
    writes[index] = write
    assert registers_disagree(validate_streams(streams_document()), writes)


# Scheduled times

def one_stream(start_ns, start_frac, delay, loops, rate, frames=1):
    return {"rates": [rate] * 4,
            "streams": [{"id": 0, "port": 0, "start_ns": start_ns, "start_frac": start_frac,
                         "loops": loops,
                         "frames": [{"length": 60, "delay": delay}] * frames}]}


def sched_times(run_case, case):
    departures, _ = run_case(case)
    return [record["sched_time"] for record in departures]


def test_rate_fraction_truncates(run_case):
    # 3 x 0x15555 = 0x3FFFF, which is 4 less one part in 65536
    case = one_stream(100000, 0, 3, 5, 0x15555)
    assert sched_times(run_case, case) == [100000, 100003, 100007, 100011, 100015]


def test_rate_carries_start_fraction(run_case):
    # start 100,000.5 plus 499.5 per frame
    case = one_stream(100000, 0x8000, 333, 4, 0x18000)
    assert sched_times(run_case, case) == [100000, 100500, 100999, 101499]


def test_rate_below_one(run_case):
    case = one_stream(100000, 0, 100, 3, 0xC000)
    assert sched_times(run_case, case) == [100000, 100075, 100150]


def test_largest_delay(run_case):
    case = one_stream(100000, 0, (1 << 48) - 1, 2, 0x10000)
    assert sched_times(run_case, case) == [100000, 281474976810655]


def test_set_wraps_to_first(run_case):
    case = {"streams": [{"id": 0, "port": 0, "start_ns": 100000, "loops": 2,
                         "frames": [{"length": 60, "delay": 1000}, {"length": 100, "delay": 3000}]}]}
    departures, summary = run_case(case)
    assert [(record["sched_time"], record["length"]) for record in departures] == \
        [(100000, 60), (101000, 100), (104000, 60), (105000, 100)]
    assert [record["seq"] for record in departures] == [0, 1, 2, 3]
    assert summary["streams"][0]["state"] == "finished"


def test_endless_stream_needs_stop_time(run_case):
    with pytest.raises(ScenarioError):
        run_case(one_stream(100000, 0, 1000, 0, 0x10000))
