"""Stamps, checksum fix-up and FCS."""

import zlib

from jcrmodel.scenario import FLAG_KEEP_FCS, FLAG_STAMP_SEQ, FLAG_STAMP_TIME
from jcrmodel.stamp import adjust_checksum, fcs, stamp_frame

STAMPS = FLAG_STAMP_SEQ | FLAG_STAMP_TIME


# Reference sums, written out in full rather than adjusted

def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def udp_pseudo(frame):
    ip = frame[14:34]
    udp_length = int.from_bytes(frame[38:40], "big")
    return ip[12:20] + b"\x00\x11" + udp_length.to_bytes(2, "big") + frame[34:34 + udp_length]


def udp_frame(payload=bytes(18)):
    frame = bytearray.fromhex("020000000002 020000000001 0800".replace(" ", ""))
    frame += bytes.fromhex("4500002e 00000000 40110000 0a000001 0a000002".replace(" ", ""))
    frame += bytes.fromhex("04000401001a0000") + payload
    frame[24:26] = (~ones_sum(bytes(frame[14:34])) & 0xFFFF).to_bytes(2, "big")
    frame[40:42] = (~ones_sum(udp_pseudo(bytes(frame))) & 0xFFFF).to_bytes(2, "big")
    return bytes(frame)


def test_fcs_check_value():
    assert fcs(b"123456789") == bytes.fromhex("2639f4cb")


def test_adjust_by_hand():
    assert adjust_checksum(0x1234, 0x0003) == 0x1231
    assert adjust_checksum(0x0003, 0x0003) == 0x0000
    assert adjust_checksum(0xABCD, 0x2345) == 0x8888


def test_udp_stamps_keep_checksum_valid():
    stored = udp_frame(bytes(12) + bytes.fromhex("010203040506"))
    sent = stamp_frame(stored, STAMPS, 0x01020304, 0x1122334455667788, 42, 46, 14, 1)
    assert len(sent) == 64
    assert sent[42:46] == bytes.fromhex("01020304")
    assert sent[46:54] == bytes.fromhex("1122334455667788")
    assert ones_sum(udp_pseudo(sent)) == 0xFFFF
    assert ones_sum(sent[14:34]) == 0xFFFF
    assert sent[60:] == zlib.crc32(sent[:60]).to_bytes(4, "little")


def test_udp_stamp_at_odd_offset():
    stored = udp_frame()
    sent = stamp_frame(stored, FLAG_STAMP_SEQ, 0xA1B2C3D4, 0, 43, 0, 14, 1)
    assert sent[43:47] == bytes.fromhex("a1b2c3d4")
    assert ones_sum(udp_pseudo(sent)) == 0xFFFF


def with_udp_checksum(value):
    frame = bytearray(udp_frame())
    frame[40:42] = value.to_bytes(2, "big")
    return bytes(frame)


def test_udp_checksum_worked_values():
    # seq 0x00010002 adds 0x0003 at an even offset and 0x0300 at an odd one
    sent = stamp_frame(with_udp_checksum(0x1234), FLAG_STAMP_SEQ, 0x00010002, 0, 42, 0, 14, 1)
    assert sent[40:42] == bytes.fromhex("1231")
    sent = stamp_frame(with_udp_checksum(0x1234), FLAG_STAMP_SEQ, 0x00010002, 0, 43, 0, 14, 1)
    assert sent[40:42] == bytes.fromhex("0f34")


def test_udp_zero_result_sent_as_ffff():
    sent = stamp_frame(with_udp_checksum(0x0003), FLAG_STAMP_SEQ, 0x00010002, 0, 42, 0, 14, 1)
    assert sent[40:42] == bytes.fromhex("ffff")


def test_udp_stored_zero_stays_zero():
    sent = stamp_frame(with_udp_checksum(0x0000), STAMPS, 0x01020304, 0x55, 42, 46, 14, 1)
    assert sent[40:42] == bytes.fromhex("0000")
    assert sent[42:46] == bytes.fromhex("01020304")


def test_csum_none_leaves_checksums():
    stored = udp_frame()
    sent = stamp_frame(stored, STAMPS, 7, 9, 42, 46, 14, 0)
    assert sent[40:42] == stored[40:42]
    assert sent[24:26] == stored[24:26]


def test_ip_identification_and_header_checksum():
    stored = udp_frame()
    sent = stamp_frame(stored, FLAG_STAMP_SEQ, 0x00012345, 0, 42, 0, 14, 2)
    assert sent[18:20] == bytes.fromhex("2345")
    assert ones_sum(sent[14:34]) == 0xFFFF
    assert ones_sum(udp_pseudo(sent)) == 0xFFFF

    frame = bytearray(stored)
    frame[24:26] = bytes.fromhex("abcd")
    sent = stamp_frame(bytes(frame), 0, 0x00012345, 0, 42, 0, 14, 2)
    assert sent[24:26] == bytes.fromhex("8888")


def test_kept_fcs_sent_unchanged():
    stored = udp_frame() + bytes.fromhex("deadbeef")
    sent = stamp_frame(stored, FLAG_KEEP_FCS | FLAG_STAMP_SEQ, 5, 0, 42, 0, 14, 1)
    assert len(sent) == 64
    assert sent[42:46] == bytes.fromhex("00000005")
    assert sent[60:] == bytes.fromhex("deadbeef")


def test_model_stamps_launch_time(run_case):
    frame = udp_frame().hex()
    case = {"streams": [{"id": 2, "port": 1, "start_ns": 100000, "loops": 1, "flags": STAMPS,
                         "seq_offset": 42, "time_offset": 46, "ip_offset": 14, "csum_kind": 2,
                         "frames": [{"length": 60, "delay": 100, "bytes": frame}] * 3}]}
    departures, summary = run_case(case)
    assert [record["launch_time"] for record in departures] == [100000, 100672, 101344]
    for record in departures:
        sent = bytes.fromhex(record["frame"])
        assert int.from_bytes(sent[42:46], "big") == record["seq"]
        assert int.from_bytes(sent[46:54], "big") == record["launch_time"]
        assert int.from_bytes(sent[18:20], "big") == record["seq"]
        assert ones_sum(sent[14:34]) == 0xFFFF
        assert ones_sum(udp_pseudo(sent)) == 0xFFFF
        assert sent[60:] == zlib.crc32(sent[:60]).to_bytes(4, "little")
    assert summary["ports"][1]["BYTES_SENT"] == 192


def test_model_kept_fcs_frame_time(run_case):
    # The stored FCS is read with the frame, so the frame still ends 8 + 60 + 4 byte times on.
    case = {"streams": [{"id": 0, "port": 0, "start_ns": 100000, "loops": 2,
                         "frames": [{"length": 60, "delay": 100, "flags": FLAG_KEEP_FCS,
                                     "bytes": udp_frame().hex() + "deadbeef"}]}]}
    departures, _ = run_case(case)
    assert [record["launch_time"] for record in departures] == [100000, 100672]
    assert all(record["frame"].endswith("deadbeef") for record in departures)
    assert all(len(record["frame"]) == 128 for record in departures)


def test_short_frame_padded_to_60_before_fcs():
    stored = bytes(range(40))
    sent = stamp_frame(stored, 0, 0, 0, 0, 0, 0, 0)
    assert len(sent) == 64
    assert sent[:40] == stored and sent[40:60] == bytes(20)
    assert sent[60:] == zlib.crc32(stored + bytes(20)).to_bytes(4, "little")


def test_short_frame_with_kept_fcs_not_padded():
    stored = bytes(range(40)) + b"\x01\x02\x03\x04"
    sent = stamp_frame(stored, FLAG_KEEP_FCS, 0, 0, 0, 0, 0, 0)
    assert sent == stored
