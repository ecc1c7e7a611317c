"""Image builder: descriptor bits 6 and 7, rewrite profiles, VLAN modes and the image format."""

import json
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

from jcrimage import ImageError, build_scenario  # noqa: E402
from jcrmodel.replay import replay  # noqa: E402
from jcrmodel.scenario import Scenario, registers_disagree, unpack_descriptor  # noqa: E402

TAGGED, FCS_BAD, KEEP_FCS = 1 << 6, 1 << 7, 1 << 2
FIRST, LAST = 1 << 3, 1 << 4


def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def frame(length, tpids=(), ethertype=0x88B5):
    head = bytes.fromhex("020000000002020000000001")
    for tpid in tpids:
        head += struct.pack(">HH", tpid, 0x0064)
    head += struct.pack(">H", ethertype)
    return (head + bytes((index * 11 + 3) & 0xFF for index in range(length)))[:length]


def udp_frame(length, tagged=False):
    """An IPv4 UDP frame with valid checksums, its IPv4 header at 14 or, tagged, at 18."""
    head = bytes.fromhex("020000000002020000000001") + (bytes.fromhex("81000064") if tagged else b"") + b"\x08\x00"
    udp_length = length - len(head) - 20
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + udp_length, 7, 0x4000, 64, 17, 0,
                               bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2])))
    struct.pack_into(">H", ip, 10, ~ones_sum(bytes(ip)) & 0xFFFF)
    udp = bytearray(struct.pack(">HHHH", 4000, 5000, udp_length, 0)
                    + bytes((index * 5 + 1) & 0xFF for index in range(udp_length - 8)))
    pseudo = bytes(ip[12:20]) + struct.pack(">HH", 17, udp_length)
    struct.pack_into(">H", udp, 6, ~ones_sum(pseudo + bytes(udp)) & 0xFFFF or 0xFFFF)
    return head + bytes(ip) + bytes(udp)


def write_pcap(path, frames, fcs=False):
    network = 1 | ((1 << 28) | (2 << 29) if fcs else 0)
    blob = bytearray(struct.pack("<IHHiIII", 0xA1B2C3D4, 2, 4, 0, 0, 65535, network))
    for number, data in enumerate(frames):
        blob += struct.pack("<IIII", 1, 10 * number, len(data), len(data)) + data
    path.write_bytes(bytes(blob))
    return path


def with_fcs(data, good=True):
    return data + struct.pack("<I", zlib.crc32(data) ^ (0 if good else 0x00010000))


def definition(tmp_path, body, captures):
    lines = ["[captures]"]
    for name, (frames, fcs) in captures.items():
        lines.append(f'{name} = "{write_pcap(tmp_path / (name + ".pcap"), frames, fcs)}"')
    path = tmp_path / "definition.toml"
    path.write_text("\n".join(lines) + "\n" + body)
    return path


def stream(capture, port=0, **keys):
    text = f'\n[[streams]]\nport = {port}\nkind = "span"\ncapture = "{capture}"\nstart_ns = 200000\n'
    return text + "".join(f"{key} = {value}\n" for key, value in keys.items())


def build(tmp_path, body, captures):
    return build_scenario(definition(tmp_path, body, captures))


def descriptor_flags(scenario, index):
    table = scenario.records[0][1]
    base = scenario.placement.descriptor_addresses[index]
    count = len(scenario.images[index].frames)
    return [unpack_descriptor(table[base + 16 * number:base + 16 * number + 16]).flags & ~(FIRST | LAST)
            for number in range(count)]


def run_builder(path, output):
    return subprocess.run([sys.executable, "-m", "jcrimage", str(path), "-o", str(output)],
                          cwd=ROOT / "tools", capture_output=True, text=True)


# Descriptor bits from the stored bytes

def test_bit_6_only_for_0x8100_at_byte_12(tmp_path):
    frames = [frame(100), frame(100, [0x8100]), frame(100, [0x88A8]), frame(100, [0x88A8, 0x8100]),
              frame(1522, [0x8100]), frame(2047, [0x8100]), frame(2047)]
    scenario = build(tmp_path, stream("mixed"), {"mixed": (frames, False)})
    assert descriptor_flags(scenario, 0) == [0, TAGGED, 0, 0, TAGGED, TAGGED, 0]
    assert scenario.images[0].lengths == [100, 100, 100, 100, 1522, 2047, 2047]


def test_bit_6_needs_16_bytes(tmp_path):
    frames = [frame(14, [0x8100]), frame(15, [0x8100]), frame(16, [0x8100]), frame(17, [0x8100])]
    scenario = build(tmp_path, stream("runts", keep_fcs="true"), {"runts": (frames, False)})
    assert scenario.images[0].lengths == [14, 15, 16, 17]
    assert descriptor_flags(scenario, 0) == [KEEP_FCS, KEEP_FCS, KEEP_FCS | TAGGED, KEEP_FCS | TAGGED]


def test_bit_7_only_for_a_wrong_kept_fcs(tmp_path):
    frames = [with_fcs(frame(100)), with_fcs(frame(100), good=False), with_fcs(frame(100, [0x8100]), good=False)]
    body = stream("captured", keep_fcs="true") + stream("captured", port=1)
    scenario = build(tmp_path, body, {"captured": (frames, True)})
    assert descriptor_flags(scenario, 0) == [KEEP_FCS, KEEP_FCS | FCS_BAD, KEEP_FCS | TAGGED | FCS_BAD]
    assert descriptor_flags(scenario, 1) == [0, 0, TAGGED]


def test_bit_7_for_a_kept_fcs_that_zeroed_stamps_made_wrong(tmp_path):
    frames = [with_fcs(udp_frame(100)), with_fcs(udp_frame(100))]
    body = (stream("udp", keep_fcs="true", stamp='["seq"]', seq_offset=42)
            + stream("udp", port=1, keep_fcs="true"))
    scenario = build(tmp_path, body, {"udp": (frames, True)})
    assert descriptor_flags(scenario, 0) == [KEEP_FCS | FCS_BAD | 1] * 2
    assert descriptor_flags(scenario, 1) == [KEEP_FCS] * 2


def test_generated_fcs_is_good(tmp_path):
    scenario = build(tmp_path, stream("plain", keep_fcs="true"), {"plain": ([frame(100, [0x8100])], False)})
    assert descriptor_flags(scenario, 0) == [KEEP_FCS | TAGGED]


# Format, profiles and keys

PROFILES = '''
[profiles.3]
destination = "02:00:5e:10:00:01"
tci = 0x2064

[profiles.127]
source = "a0:b1:c2:d3:e4:f5"

[profiles.0]
destination = "ff:ff:ff:ff:ff:ff"
source = "00:11:22:33:44:55"
tci = 65535
'''


def rewrite_body():
    return (PROFILES + stream("tap", profile=3, vlan='"set"') + stream("tap", port=1, vlan='"strip"')
            + stream("tap", port=2, profile=127) + stream("tap", port=3, profile=0, vlan='"keep"'))


def test_streams_json_carries_format_profiles_and_modes(tmp_path):
    scenario = build(tmp_path, rewrite_body(), {"tap": ([frame(100), frame(100, [0x8100])], False)})
    streams = scenario.streams_json
    assert streams["format"] == 2
    assert streams["profiles"] == [
        {"index": 0, "destination": "ffffffffffff", "source": "001122334455", "tci": 65535},
        {"index": 3, "destination": "02005e100001", "source": None, "tci": 0x2064},
        {"index": 127, "destination": None, "source": "a0b1c2d3e4f5", "tci": 0},
    ]
    assert [(row["profile"], row["vlan_mode"]) for row in streams["streams"]] == \
        [(3, 1), (None, 2), (127, 0), (0, 0)]


def test_registers_write_format_then_profiles_then_streams(tmp_path):
    scenario = build(tmp_path, rewrite_body(), {"tap": ([frame(100), frame(100, [0x8100])], False)})
    writes = scenario.register_writes
    addresses = [address for address, _ in writes]
    image_format = addresses.index(0x210014)
    assert writes[image_format] == (0x210014, 2)
    assert addresses[image_format - 1] == 0x21002C
    assert writes[image_format + 1:image_format + 13] == [
        (0x102000, 0xFFFFFFFF), (0x102004, 0xFFFF0011), (0x102008, 0x22334455), (0x10200C, 0x3FFFF),
        (0x102030, 0x02005E10), (0x102034, 0x00010000), (0x102038, 0x00000000), (0x10203C, 0x12064),
        (0x1027F0, 0x00000000), (0x1027F4, 0x0000A0B1), (0x1027F8, 0xC2D3E4F5), (0x1027FC, 0x20000),
    ]
    assert addresses[image_format + 13] == 0x200004
    controls = [data for address, data in writes if address in (0x200000, 0x200020, 0x200040, 0x200060)]
    assert controls == [0x831010, 0x2011, 0xFF0012, 0x800013]


def test_rewrite_scenario_agrees_with_its_registers(tmp_path):
    output = tmp_path / "out"
    result = run_builder(definition(tmp_path, rewrite_body(), {"tap": ([frame(100), frame(100, [0x8100])], False)}),
                         output)
    assert result.returncode == 0, result.stderr
    loaded = Scenario.load(output)
    assert registers_disagree(loaded.config, loaded.registers) == []
    writes = list(loaded.registers)
    for index, (address, data) in enumerate(writes):
        if address == 0x102034:
            writes[index] = (address, data ^ 1)
    assert any("profile 3" in line for line in registers_disagree(loaded.config, writes))
    writes = [(address, 1 if address == 0x210014 else data) for address, data in loaded.registers]
    assert any("IMAGE_FORMAT" in line for line in registers_disagree(loaded.config, writes))


def test_built_image_plays_its_edit(tmp_path):
    body = PROFILES + stream("tap", profile=3, vlan='"set"', loops=1)
    output = tmp_path / "out"
    result = run_builder(definition(tmp_path, body, {"tap": ([frame(100), frame(100, [0x8100])], False)}), output)
    assert result.returncode == 0, result.stderr
    departures, summary = replay(Scenario.load(output))
    sent = [bytes.fromhex(record["frame"]) for record in departures]
    assert [len(data) for data in sent] == [108, 104]
    assert sent[0][:16] == bytes.fromhex("02005e100001 020000000001 81002064".replace(" ", ""))
    assert sent[1][12:16] == bytes.fromhex("81002064")
    assert summary["ports"][0]["TAG_MISMATCH"] == 0


def test_format_1_image(tmp_path):
    body = "[scenario]\nimage_format = 1\n" + stream("tap", keep_fcs="true", vlan='"keep"')
    frames = [with_fcs(frame(100, [0x8100]), good=False), with_fcs(frame(100))]
    output = tmp_path / "out"
    result = run_builder(definition(tmp_path, body, {"tap": (frames, True)}), output)
    assert result.returncode == 0, result.stderr
    loaded = Scenario.load(output)
    assert loaded.config["format"] == 1
    assert all(address != 0x210014 for address, _ in loaded.registers)
    assert registers_disagree(loaded.config, loaded.registers) == []
    scenario = build_scenario(tmp_path / "definition.toml")
    assert descriptor_flags(scenario, 0) == [KEEP_FCS, KEEP_FCS]


@pytest.mark.parametrize("text, message", [
    ("[scenario]\nimage_format = 1\n" + PROFILES + stream("tap"), "profiles: a format 1 image"),
    ("[scenario]\nimage_format = 1\n" + stream("tap", vlan='"set"'), "streams[0].vlan: a format 1"),
    ("[scenario]\nimage_format = 1\n" + stream("tap", vlan='"strip"'), "streams[0].vlan: a format 1"),
    ("[scenario]\nimage_format = 1\n[profiles.3]\n" + stream("tap", profile=3), "profiles: a format 1"),
    ("[scenario]\nimage_format = 1\n" + stream("tap", profile=3), "streams[0].profile: a format 1"),
    ("[scenario]\nimage_format = 3\n" + stream("tap"), "scenario.image_format"),
    (PROFILES + stream("tap", profile=4), "streams[0].profile: profile 4 is not defined"),
    (PROFILES + stream("tap", profile=128), "streams[0].profile: 128 is outside 0..127"),
    (stream("tap", profile=0), "streams[0].profile: profile 0 is not defined"),
    (stream("tap", vlan='"push"'), "streams[0].vlan"),
    (stream("tap", vlan=1), "streams[0].vlan"),
    ('[profiles.128]\ntci = 1\n' + stream("tap"), "profiles.128"),
    ('[profiles.x]\ntci = 1\n' + stream("tap"), "profiles.x"),
    ('[profiles.1]\ntci = 65536\n' + stream("tap"), "profiles.1.tci"),
    ('[profiles.1]\ndest = "02:00:00:00:00:01"\n' + stream("tap"), "profiles.1: unknown key"),
    ('[profiles.1]\ndestination = "02:00:00:00:00"\n' + stream("tap"), "profiles.1.destination"),
    ('[profiles.1]\nsource = "02:00:00:00:00:0g"\n' + stream("tap"), "profiles.1.source"),
    ('[profiles.1]\nsource = "0200:00:00:00:00:01"\n' + stream("tap"), "profiles.1.source"),
    ('[profiles.1]\nsource = "+2:00:00:00:00:01"\n' + stream("tap"), "profiles.1.source"),
    ('[profiles.1]\nsource = 2\n' + stream("tap"), "profiles.1.source"),
    (stream("tap", vlan_mode=1), "streams[0]: unknown key"),
])
def test_rewrite_keys_refused(tmp_path, text, message):
    output = tmp_path / "out"
    result = run_builder(definition(tmp_path, text, {"tap": ([frame(100)], False)}), output)
    assert result.returncode == 1
    assert message in result.stderr
    assert not output.exists()


# Offsets over an inserted or removed tag

@pytest.mark.parametrize("tagged, keys, refused", [
    (False, {"vlan": '"set"', "checksum": '"udp"', "ip_offset": 14}, False),
    (False, {"vlan": '"set"', "stamp": '["seq"]', "seq_offset": 12}, False),
    (False, {"vlan": '"set"', "stamp": '["seq"]', "seq_offset": 9}, True),
    (False, {"vlan": '"set"', "stamp": '["time"]', "time_offset": 4}, False),
    (False, {"vlan": '"set"', "stamp": '["time"]', "time_offset": 5}, True),
    (False, {"vlan": '"strip"', "stamp": '["seq"]', "seq_offset": 12}, False),
    (True, {"vlan": '"strip"', "checksum": '"udp"', "ip_offset": 18}, False),
    (True, {"vlan": '"strip"', "stamp": '["seq"]', "seq_offset": 16}, False),
    (True, {"vlan": '"strip"', "stamp": '["seq"]', "seq_offset": 15}, True),
    (True, {"vlan": '"strip"', "stamp": '["seq"]', "seq_offset": 14}, True),
    (True, {"vlan": '"strip"', "stamp": '["time"]', "time_offset": 4}, False),
    (True, {"vlan": '"set"', "stamp": '["seq"]', "seq_offset": 14}, False),
    (True, {"vlan": '"set"', "stamp": '["seq"]', "seq_offset": 10}, True),
    (True, {"vlan": '"keep"', "stamp": '["seq"]', "seq_offset": 12}, False),
])
def test_offsets_over_a_moved_tag(tmp_path, tagged, keys, refused):
    body = stream("udp", **keys)
    output = tmp_path / "out"
    result = run_builder(definition(tmp_path, body, {"udp": ([udp_frame(100, tagged)] * 2, False)}), output)
    if refused:
        assert result.returncode == 1
        assert "streams[0]" not in result.stderr and "stream 0 (udp) frame 0" in result.stderr
        assert "overlaps the tag" in result.stderr
        assert not output.exists()
    else:
        assert result.returncode == 0, result.stderr


def test_stamp_over_the_tpid_makes_the_stored_frame_untagged(tmp_path):
    body = stream("udp", vlan='"strip"', stamp='["seq"]', seq_offset=12)
    scenario = build(tmp_path, body, {"udp": ([udp_frame(100, tagged=True)], False)})
    assert descriptor_flags(scenario, 0) == [1]


@pytest.mark.parametrize("inserted, ip_offset, refused", [
    (True, 14, False), (True, 12, False), (True, 0, True), (True, 11, True),
    (False, 18, False), (False, 16, False), (False, 14, True), (False, 0, True),
])
def test_ip_header_over_the_tag(inserted, ip_offset, refused):
    from jcrimage.definition import Stream
    from jcrimage.frames import check_tag_room
    stream = Stream(0, 0, "span", "udp", 1, 200000, 0, ip_offset=ip_offset, csum_kind=1)
    if refused:
        with pytest.raises(ImageError, match=f"IPv4 header at offset {ip_offset} overlaps the tag"):
            check_tag_room(stream, inserted, "stream 0")
    else:
        check_tag_room(stream, inserted, "stream 0")
    stream.csum_kind = 0
    check_tag_room(stream, inserted, "stream 0")


# Lengths

@pytest.mark.parametrize("keys, wire", [({}, 100), ({"vlan": '"set"'}, 104), ({"vlan": '"strip"'}, 100)])
def test_one_frame_span_lasts_its_wire_time(tmp_path, keys, wire):
    scenario = build(tmp_path, stream("one", **keys), {"one": ([frame(100)], False)})
    assert scenario.images[0].delays == [(8 + wire + 4 + 12) * 8]
    scenario = build(tmp_path, stream("one", **keys), {"one": ([frame(100, [0x8100])], False)})
    assert scenario.images[0].delays == [(8 + (96 if keys.get("vlan") == '"strip"' else 100) + 4 + 12) * 8]


def test_every_stored_length_up_to_2047(tmp_path):
    frames = [frame(length, [0x8100]) for length in (1518, 1519, 1522, 2043, 2047)]
    scenario = build(tmp_path, stream("long", vlan='"set"'), {"long": (frames, False)})
    assert scenario.images[0].lengths == [1518, 1519, 1522, 2043, 2047]
    assert descriptor_flags(scenario, 0) == [TAGGED] * 5


def test_2048_bytes_refused(tmp_path):
    with pytest.raises(ImageError, match="2048 bytes is longer than 2047"):
        build(tmp_path, stream("long"), {"long": ([frame(2048, [0x8100])], False)})
    scenario = build(tmp_path, stream("long", keep_fcs="true"), {"long": ([with_fcs(frame(2047))], True)})
    assert scenario.images[0].lengths == [2047]
