"""Latency offset in the untagged layout, with up to two tags skipped at byte 12."""

import zlib

import pytest

from jcrmodel.receive import Burst, ReceivePort, Rule, tag_bytes

PREAMBLE = bytes([0x55] * 7 + [0xD5])
OFFSET = 46
ARRIVAL = 400_000
LATENCY = 3000


def tagged_frame(tpids, size=100, stamp=ARRIVAL - LATENCY, offset=OFFSET):
    """A frame of size bytes, FCS included, with a tag for each TPID and a stamp
    at offset counted as if it carried none."""
    body = bytearray(bytes.fromhex("020000000010 020000000020".replace(" ", "")))
    for number, tpid in enumerate(tpids):
        body += tpid.to_bytes(2, "big") + (0x0064 + number).to_bytes(2, "big")
    skip = 4 * len(tpids)
    body += b"\x08\x00"
    body += bytes((index * 7) & 0xFF for index in range(size - 4 - len(body)))
    body[offset + skip:offset + skip + 8] = stamp.to_bytes(8, "big")
    body = bytes(body[:size - 4])
    return body + zlib.crc32(body).to_bytes(4, "little")


def latency_port(offset=OFFSET):
    port = ReceivePort()
    port.rules[0] = Rule(0, 0, 0, 0, False, True)
    port.latency.offset, port.latency.rule, port.latency.enable = offset, 0, True
    return port


def latency_of(frame, offset=OFFSET):
    port = latency_port(offset)
    result = port.receive(Burst(PREAMBLE + frame, start_ns=ARRIVAL))
    assert result.kind == "good"
    return result.latency_ns


@pytest.mark.parametrize("tpids", [[], [0x8100], [0x88A8], [0x88A8, 0x8100], [0x8100, 0x8100],
                                   [0x8100, 0x88A8]])
def test_stamp_found_behind_tags(tpids):
    assert latency_of(tagged_frame(tpids)) == LATENCY


def test_third_tag_is_not_skipped():
    frame = tagged_frame([0x88A8, 0x8100, 0x8100])
    assert tag_bytes(frame) == 8
    assert latency_of(frame) != LATENCY


@pytest.mark.parametrize("tpid", [0x9100, 0x0800, 0x8808])
def test_other_types_are_not_tags(tpid):
    frame = tagged_frame([tpid], stamp=1234)
    assert tag_bytes(frame) == 0
    assert latency_of(frame) != LATENCY


def test_second_tag_only_counts_after_a_first():
    frame = bytearray(tagged_frame([]))
    frame[16:18] = b"\x81\x00"
    frame[-4:] = zlib.crc32(bytes(frame[:-4])).to_bytes(4, "little")
    assert tag_bytes(bytes(frame)) == 0
    assert latency_of(bytes(frame)) == LATENCY


@pytest.mark.parametrize("tpids", [[], [0x8100], [0x88A8, 0x8100]])
def test_length_test_uses_the_offset_after_the_skip(tpids):
    offset = 60
    skip = 4 * len(tpids)
    # the stamp ends right before the FCS, then one byte short of room
    fits = tagged_frame(tpids, size=offset + skip + 8 + 4, offset=offset)
    assert latency_of(fits, offset) == LATENCY
    short = tagged_frame(tpids, size=offset + skip + 8 + 4 - 1, offset=offset)
    port = latency_port(offset)
    result = port.receive(Burst(PREAMBLE + short, start_ns=ARRIVAL))
    assert result.kind == "good" and port.counters[9] == 0
