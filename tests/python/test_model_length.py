"""Every descriptor length is sent, with the wire time that the length gives."""

import zlib

import pytest

from jcrmodel.scenario import FLAG_KEEP_FCS

LENGTHS = [0, 1, 59, 60, 1518, 1519, 1618, 1619, 2024, 2047]


def two_frames(speed, length, flags):
    """A frame of the given length, then a 60-byte frame whose s lies inside the first."""
    ports = [{"speed": speed, "group": number, "tx_enable": True} for number in range(4)]
    return {
        "ports": ports,
        "streams": [
            {"id": 0, "port": 0, "start_ns": 200000, "loops": 1,
             "frames": [{"length": length, "delay": 40, "flags": flags},
                        {"length": 60, "delay": 1000, "flags": 0}]},
        ],
    }


@pytest.mark.parametrize("speed", [1000, 100])
@pytest.mark.parametrize("keep_fcs", [False, True])
@pytest.mark.parametrize("length", LENGTHS)
def test_length_sent_in_full(run_case, speed, length, keep_fcs):
    flags = FLAG_KEEP_FCS if keep_fcs else 0
    departures, summary = run_case(two_frames(speed, length, flags))
    first, second = departures
    frame = bytes.fromhex(first["frame"])

    sent = length + 4 if keep_fcs else max(length, 60) + 4
    assert len(frame) == sent
    if not keep_fcs:
        assert frame[length:sent - 4] == bytes(sent - 4 - length)
        assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, "little")

    byte_ns = 8 if speed == 1000 else 80
    assert first["launch_time"] == 200000
    assert second["launch_time"] == 200000 + (8 + sent + 12) * byte_ns
    assert second["short_gap"]
    assert summary["ports"][0]["BYTES_SENT"] == sent + 64


# Wire times of the specification's frame-length table, preamble and gap included
@pytest.mark.parametrize("length, gigabit_ns, slow_ns", [
    (1518, 12336, 123360), (1519, 12344, 123440), (1618, 13136, 131360),
    (1619, 13144, 131440), (2024, 16384, 163840), (2047, 16568, 165680),
])
def test_wire_time_table(run_case, length, gigabit_ns, slow_ns):
    for speed, wire_ns in ((1000, gigabit_ns), (100, slow_ns)):
        departures, _ = run_case(two_frames(speed, length, 0))
        assert departures[1]["launch_time"] - departures[0]["launch_time"] == wire_ns
