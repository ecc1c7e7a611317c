"""Address and VLAN rewrite of departing frames, worked from the specification."""

import zlib

import pytest

from jcrmodel.scenario import (FLAG_FCS_BAD, FLAG_KEEP_FCS, FLAG_STAMP_SEQ, FLAG_STAMP_TIME, FLAG_TAGGED,
                               ScenarioError, VLAN_KEEP, VLAN_SET, VLAN_STRIP)

DESTINATION = bytes.fromhex("020000000002")
SOURCE = bytes.fromhex("020000000001")
NEW_DESTINATION = bytes.fromhex("0a1b2c3d4e5f")
NEW_SOURCE = bytes.fromhex("a0b0c0d0e0f0")
STORED_TCI = 0x0005
PROFILE_TCI = 0xE07B
START = 200000


def payload(count, seed=0):
    return bytes((index * 13 + seed) & 0xFF for index in range(count))


def untagged(length, ethertype=0x88B5):
    return (DESTINATION + SOURCE + ethertype.to_bytes(2, "big") + payload(length))[:length]


def tagged(length, tpid=0x8100):
    head = DESTINATION + SOURCE + tpid.to_bytes(2, "big") + STORED_TCI.to_bytes(2, "big") + b"\x88\xb5"
    return (head + payload(length))[:length]


def crc(data):
    return zlib.crc32(data).to_bytes(4, "little")


def profile(index=3, destination=NEW_DESTINATION, source=NEW_SOURCE, tci=PROFILE_TCI):
    return {"index": index, "destination": destination.hex() if destination else None,
            "source": source.hex() if source else None, "tci": tci}


def one_frame(body, flags=0, mode=VLAN_KEEP, profiles=None, used=None, speed=1000, fcs=None):
    """A stream whose first frame is body and whose second, 60 bytes, has its s inside the first."""
    stored = body
    if flags & FLAG_KEEP_FCS:
        stored = body + (fcs if fcs is not None else crc(body))
    ports = [{"speed": speed, "group": number, "tx_enable": True} for number in range(4)]
    stream = {"id": 0, "port": 0, "start_ns": START, "loops": 1, "vlan_mode": mode, "profile": used,
              "frames": [{"length": len(body), "delay": 40, "flags": flags, "bytes": stored.hex()},
                         {"length": 60, "delay": 1000, "flags": 0}]}
    return {"format": 2, "ports": ports, "profiles": profiles or [], "streams": [stream]}


def sent(run_case, case):
    departures, summary = run_case(case)
    first, second = departures
    return bytes.fromhex(first["frame"]), first, second, summary["ports"][0]


# Modes on tagged and untagged frames

def test_set_inserts_tag_after_source(run_case):
    body = untagged(60)
    frame, first, _, _ = sent(run_case, one_frame(body, mode=VLAN_SET, profiles=[profile()], used=3))
    wanted = NEW_DESTINATION + NEW_SOURCE + bytes.fromhex("8100e07b") + body[12:]
    assert frame == wanted + crc(wanted)
    assert len(frame) == 68 and first["length"] == 60


def test_set_replaces_tci_of_tagged_frame(run_case):
    body = tagged(100)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_SET, [profile(source=None)], 3))
    wanted = NEW_DESTINATION + SOURCE + bytes.fromhex("8100e07b") + body[16:]
    assert frame == wanted + crc(wanted)


def test_strip_removes_tag(run_case):
    body = tagged(64)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_STRIP))
    wanted = body[:12] + body[16:]
    assert len(wanted) == 60 and frame == wanted + crc(wanted)


def test_strip_leaves_untagged_frame(run_case):
    body = untagged(80)
    frame, _, _, summary = sent(run_case, one_frame(body, mode=VLAN_STRIP))
    assert frame == body + crc(body)
    assert summary["TAG_MISMATCH"] == 0


def test_keep_with_profile_replaces_only_addresses(run_case):
    body = tagged(90)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_KEEP, [profile(destination=None)], 3))
    wanted = DESTINATION + NEW_SOURCE + body[12:]
    assert frame == wanted + crc(wanted)


def test_keep_without_profile_is_untouched(run_case):
    body = tagged(50)
    frame, _, second, _ = sent(run_case, one_frame(body, FLAG_TAGGED | FLAG_KEEP_FCS, fcs=bytes(4)))
    assert frame == body + bytes(4)
    assert second["launch_time"] == START + (8 + 50 + 4 + 12) * 8


def test_set_without_profile_gives_tci_zero(run_case):
    body = untagged(70)
    frame, _, _, _ = sent(run_case, one_frame(body, mode=VLAN_SET))
    wanted = body[:12] + bytes.fromhex("81000000") + body[12:]
    assert frame == wanted + crc(wanted)


def test_strip_of_62_bytes_pads_to_60(run_case):
    body = tagged(62)
    frame, _, second, _ = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_STRIP))
    wanted = body[:12] + body[16:] + bytes(2)
    assert frame == wanted + crc(wanted)
    assert second["launch_time"] == START + (8 + 60 + 4 + 12) * 8


def test_profile_of_a_stream_without_profiles_is_refused(run_case):
    with pytest.raises(ScenarioError, match="profile 3 is not defined"):
        run_case(one_frame(untagged(60), used=3))


def test_format_1_refuses_a_vlan_mode(run_case):
    case = one_frame(untagged(60), mode=VLAN_SET)
    case["format"] = 1
    with pytest.raises(ScenarioError, match="format 1"):
        run_case(case)


# Wire length for every time and count

@pytest.mark.parametrize("speed", [1000, 100])
@pytest.mark.parametrize("length, mode, is_tagged, wire", [
    (60, VLAN_SET, False, 64), (64, VLAN_SET, False, 68), (1514, VLAN_SET, False, 1518),
    (1518, VLAN_SET, False, 1522), (2043, VLAN_SET, False, 2047), (2047, VLAN_SET, False, 2051),
    (60, VLAN_STRIP, True, 60), (64, VLAN_STRIP, True, 60), (1514, VLAN_STRIP, True, 1510),
    (1518, VLAN_STRIP, True, 1514), (2043, VLAN_STRIP, True, 2039), (2047, VLAN_STRIP, True, 2043),
    (2047, VLAN_SET, True, 2047), (2047, VLAN_STRIP, False, 2047),
])
def test_wire_length_sets_end_and_bytes(run_case, speed, length, mode, is_tagged, wire):
    body = tagged(length) if is_tagged else untagged(length)
    flags = FLAG_TAGGED if is_tagged else 0
    frame, first, second, summary = sent(run_case, one_frame(body, flags, mode, speed=speed))
    byte_ns = 8 if speed == 1000 else 80
    assert len(frame) == wire + 4
    assert frame[-4:] == crc(frame[:-4])
    assert first["length"] == length
    assert second["launch_time"] == START + (8 + wire + 4 + 12) * byte_ns
    assert second["short_gap"]
    assert summary["BYTES_SENT"] == wire + 4 + len(bytes.fromhex(second["frame"]))


# Kept FCS

@pytest.mark.parametrize("good", [True, False])
@pytest.mark.parametrize("mode, is_tagged", [(VLAN_KEEP, True), (VLAN_SET, False), (VLAN_SET, True),
                                             (VLAN_STRIP, True)])
def test_kept_fcs_stays_good_or_bad(run_case, good, mode, is_tagged):
    body = tagged(100) if is_tagged else untagged(100)
    flags = FLAG_KEEP_FCS | (FLAG_TAGGED if is_tagged else 0) | (0 if good else FLAG_FCS_BAD)
    stored_fcs = crc(body) if good else bytes(4)
    frame, _, _, _ = sent(run_case, one_frame(body, flags, mode, [profile()], 3, fcs=stored_fcs))
    assert frame[:12] == NEW_DESTINATION + NEW_SOURCE
    computed = zlib.crc32(frame[:-4])
    assert int.from_bytes(frame[-4:], "little") == (computed if good else computed ^ 0xFFFFFFFF)
    assert stored_fcs not in frame[-4:] or good


def test_bit_7_without_kept_fcs_is_ignored(run_case):
    body = untagged(100)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_FCS_BAD, VLAN_SET))
    wanted = body[:12] + bytes.fromhex("81000000") + body[12:]
    assert frame == wanted + crc(wanted)


def test_kept_fcs_without_rewrite_goes_out_as_stored(run_case):
    body = tagged(100)
    frame, _, second, _ = sent(run_case, one_frame(body, FLAG_KEEP_FCS | FLAG_FCS_BAD | FLAG_TAGGED,
                                                   fcs=b"\x01\x02\x03\x04"))
    assert frame == body + b"\x01\x02\x03\x04"
    assert second["launch_time"] == START + (8 + 100 + 4 + 12) * 8


def test_rewritten_runt_with_kept_fcs_is_padded(run_case):
    body = tagged(30)
    flags = FLAG_KEEP_FCS | FLAG_TAGGED
    frame, _, second, _ = sent(run_case, one_frame(body, flags, VLAN_STRIP))
    wanted = body[:12] + body[16:] + bytes(34)
    assert frame == wanted + crc(wanted)
    assert second["launch_time"] == START + (8 + 60 + 4 + 12) * 8


# Frames that disagree with bit 6

def test_bit_6_without_tag_bytes_still_replaces_tci(run_case):
    body = untagged(100, ethertype=0x0800)
    frame, _, second, summary = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_SET, [profile()], 3))
    wanted = NEW_DESTINATION + NEW_SOURCE + body[12:14] + bytes.fromhex("e07b") + body[16:]
    assert frame == wanted + crc(wanted)
    assert second["launch_time"] == START + (8 + 100 + 4 + 12) * 8
    assert summary["TAG_MISMATCH"] == 1


def test_tag_bytes_without_bit_6_get_a_second_tag(run_case):
    body = tagged(100)
    frame, _, _, summary = sent(run_case, one_frame(body, 0, VLAN_SET, [profile(destination=None, source=None)], 3))
    wanted = body[:12] + bytes.fromhex("8100e07b") + body[12:]
    assert frame == wanted + crc(wanted)
    assert summary["TAG_MISMATCH"] == 1


def test_tag_bytes_without_bit_6_are_not_stripped(run_case):
    body = tagged(100)
    frame, _, _, summary = sent(run_case, one_frame(body, 0, VLAN_STRIP))
    assert frame == body + crc(body)
    assert summary["TAG_MISMATCH"] == 1


def test_bit_6_without_tag_bytes_is_stripped(run_case):
    body = untagged(100)
    frame, _, _, summary = sent(run_case, one_frame(body, FLAG_TAGGED, VLAN_STRIP))
    wanted = body[:12] + body[16:]
    assert frame == wanted + crc(wanted)
    assert summary["TAG_MISMATCH"] == 1


def test_mismatch_not_counted_in_keep_mode(run_case):
    _, _, _, summary = sent(run_case, one_frame(untagged(100), FLAG_TAGGED, VLAN_KEEP, [profile()], 3))
    assert summary["TAG_MISMATCH"] == 0


def test_mismatch_counts_each_frame_sent(run_case):
    body = tagged(80)
    case = one_frame(body, 0, VLAN_STRIP)
    case["streams"][0]["loops"] = 3
    case["streams"][0]["frames"][1]["bytes"] = tagged(60).hex()
    departures, summary = run_case(case)
    assert len(departures) == 6 and summary["ports"][0]["TAG_MISMATCH"] == 6


# 16-byte threshold, stored FCS kept so no padding hides the length

@pytest.mark.parametrize("length, mode, wire, mismatch", [
    (15, VLAN_SET, 15, 0), (16, VLAN_SET, 60, 0), (15, VLAN_STRIP, 15, 0), (16, VLAN_STRIP, 60, 0),
])
def test_tag_threshold_at_16_bytes(run_case, length, mode, wire, mismatch):
    body = tagged(length)
    frame, _, second, summary = sent(run_case, one_frame(body, FLAG_KEEP_FCS | FLAG_TAGGED, mode))
    assert len(frame) == wire + 4
    assert second["launch_time"] == START + (8 + wire + 4 + 12) * 8
    if length == 15:
        assert frame == body + crc(body)
    elif mode == VLAN_SET:
        wanted = body[:14] + bytes(2) + bytes(44)
        assert frame == wanted + crc(wanted)
    else:
        wanted = body[:12] + bytes(48)
        assert frame == wanted + crc(wanted)
    assert summary["TAG_MISMATCH"] == mismatch


def test_untagged_15_bytes_get_no_tag_but_16_do(run_case):
    short, _, _, _ = sent(run_case, one_frame(untagged(15), FLAG_KEEP_FCS, VLAN_SET))
    assert short == untagged(15) + crc(untagged(15))
    body = untagged(16)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_KEEP_FCS, VLAN_SET))
    wanted = body[:12] + bytes.fromhex("81000000") + body[12:] + bytes(40)
    assert frame == wanted + crc(wanted)


def test_mismatch_not_counted_below_16_bytes(run_case):
    _, _, _, summary = sent(run_case, one_frame(tagged(15), FLAG_KEEP_FCS, VLAN_STRIP))
    assert summary["TAG_MISMATCH"] == 0


def test_profile_addresses_cover_padding_of_short_frame(run_case):
    body = untagged(8)
    frame, _, _, _ = sent(run_case, one_frame(body, FLAG_KEEP_FCS, VLAN_KEEP, [profile()], 3))
    wanted = NEW_DESTINATION + NEW_SOURCE + bytes(48)
    assert frame == wanted + crc(wanted)


# Stamps and checksums at moved offsets

def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def udp_body(tag):
    """A 100-byte IPv4 UDP frame with valid checksums, tagged or not."""
    ip_at = 18 if tag else 14
    udp_length = 100 - ip_at - 20
    ip = bytearray(bytes.fromhex("4500") + (20 + udp_length).to_bytes(2, "big")
                   + bytes.fromhex("00000000 40110000 0a000001 0a000002".replace(" ", "")))
    ip[10:12] = (~ones_sum(bytes(ip)) & 0xFFFF).to_bytes(2, "big")
    udp = bytearray(bytes.fromhex("0fa01388") + udp_length.to_bytes(2, "big") + bytes(2) + payload(udp_length - 8))
    udp[8:20] = bytes(12)
    pseudo = ip[12:20] + b"\x00\x11" + udp_length.to_bytes(2, "big")
    udp[6:8] = (~ones_sum(bytes(pseudo) + bytes(udp)) & 0xFFFF).to_bytes(2, "big")
    head = DESTINATION + SOURCE + (bytes.fromhex("81000005") if tag else b"") + b"\x08\x00"
    return head + bytes(ip) + bytes(udp)


def udp_valid(frame, ip_at):
    ip = frame[ip_at:ip_at + 20]
    udp_length = int.from_bytes(frame[ip_at + 24:ip_at + 26], "big")
    udp = frame[ip_at + 20:ip_at + 20 + udp_length]
    pseudo = ip[12:20] + b"\x00\x11" + udp_length.to_bytes(2, "big")
    return ones_sum(ip) == 0xFFFF and ones_sum(pseudo + udp) == 0xFFFF


@pytest.mark.parametrize("mode, tag, stored_ip, sent_ip", [
    (VLAN_SET, False, 14, 18), (VLAN_STRIP, True, 18, 14), (VLAN_SET, True, 18, 18),
])
def test_stamps_move_with_the_tag(run_case, mode, tag, stored_ip, sent_ip):
    body = udp_body(tag)
    seq_offset = stored_ip + 28
    case = one_frame(body, FLAG_STAMP_SEQ | FLAG_STAMP_TIME | (FLAG_TAGGED if tag else 0), mode)
    case["streams"][0].update(seq_offset=seq_offset, time_offset=seq_offset + 4, ip_offset=stored_ip, csum_kind=2)
    case["streams"][0]["frames"][1] = dict(case["streams"][0]["frames"][0])
    departures, _ = run_case(case)
    frame = bytes.fromhex(departures[0]["frame"])
    seq_at = sent_ip + 28
    assert frame[seq_at:seq_at + 4] == bytes(4)
    assert frame[seq_at + 4:seq_at + 12] == START.to_bytes(8, "big")
    assert frame[sent_ip + 4:sent_ip + 6] == bytes(2)
    assert udp_valid(frame[:-4], sent_ip)
    assert frame[-4:] == crc(frame[:-4])

    second = bytes.fromhex(departures[1]["frame"])
    assert second[seq_at:seq_at + 4] == (1).to_bytes(4, "big")


def test_offset_below_12_does_not_move(run_case):
    body = untagged(60)
    case = one_frame(body, FLAG_STAMP_SEQ, VLAN_SET)
    case["streams"][0]["seq_offset"] = 2
    frame = bytes.fromhex(run_case(case)[0][0]["frame"])
    wanted = body[:2] + bytes(4) + body[6:12] + bytes.fromhex("81000000") + body[12:]
    assert frame == wanted + crc(wanted)


def test_offset_at_12_moves_by_4(run_case):
    body = untagged(60)
    case = one_frame(body, FLAG_STAMP_SEQ, VLAN_SET)
    case["streams"][0]["seq_offset"] = 12
    frame = bytes.fromhex(run_case(case)[0][0]["frame"])
    wanted = body[:12] + bytes.fromhex("81000000") + bytes(4) + body[16:]
    assert frame == wanted + crc(wanted)


def test_stamp_at_the_end_of_the_edited_frame(run_case):
    body = untagged(60)
    case = one_frame(body, FLAG_STAMP_SEQ, VLAN_SET)
    case["streams"][0]["seq_offset"] = 56
    frame = bytes.fromhex(run_case(case)[0][0]["frame"])
    assert len(frame) == 68 and frame[60:64] == bytes(4)
    case["streams"][0]["seq_offset"] = 57
    with pytest.raises(ScenarioError, match="at byte 61 runs past a 64-byte frame"):
        run_case(case)


def test_stamp_in_the_padding_is_refused(run_case):
    case = one_frame(untagged(40), FLAG_STAMP_SEQ | FLAG_KEEP_FCS, VLAN_SET)
    case["streams"][0]["seq_offset"] = 36
    frame = bytes.fromhex(run_case(case)[0][0]["frame"])
    assert len(frame) == 64 and frame[40:44] == bytes(4)
    case["streams"][0]["seq_offset"] = 42
    with pytest.raises(ScenarioError, match="at byte 46 runs past a 44-byte frame"):
        run_case(case)
