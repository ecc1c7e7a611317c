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

from jcrimage import ImageError, build_scenario, read_capture  # noqa: E402
from jcrimage.frames import ones_complement_sum  # noqa: E402
from jcrmodel.scenario import Scenario, read_memory_seg, registers_disagree, unpack_descriptor  # noqa: E402

CASES = ROOT / "tests" / "cases" / "image"
FIRST, LAST = 1 << 3, 1 << 4


def run_builder(definition, output):
    return subprocess.run([sys.executable, "-m", "jcrimage", str(definition), "-o", str(output)],
                          cwd=ROOT / "tools", capture_output=True, text=True)


def memory_of(records):
    memory = {}
    for address, data in records:
        for offset, value in enumerate(data):
            memory[address + offset] = value
    return memory


def read_bytes(memory, address, count):
    return bytes(memory.get(address + offset, 0) for offset in range(count))


@pytest.fixture(scope="module")
def scenario(tmp_path_factory):
    output = tmp_path_factory.mktemp("basic")
    result = run_builder(CASES / "basic.toml", output)
    assert result.returncode == 0, result.stderr
    streams = json.loads((output / "streams.json").read_text())
    memory = memory_of(read_memory_seg(output / "memory.seg"))
    writes = [line.split() for line in (output / "registers.txt").read_text().splitlines()]
    return streams, memory, writes, output


def descriptors(memory, row):
    table = []
    address = row["first_desc"] * 16
    while True:
        descriptor = unpack_descriptor(read_bytes(memory, address, 16))
        table.append({"frame_address": descriptor.byte_addr, "length": descriptor.length,
                      "flags": descriptor.flags, "delay": descriptor.delay})
        if descriptor.flags & LAST:
            return table
        address += 16


def test_streams_json_schema(scenario):
    streams = scenario[0]
    assert set(streams) == {"format", "ports", "rates", "go_time_ns", "stop_time_ns", "profiles", "streams"}
    assert streams["format"] == 2 and streams["profiles"] == []
    assert len(streams["ports"]) == 4 and len(streams["rates"]) == 4
    assert streams["ports"][2] == {"speed": 100, "group": 2, "tx_enable": True}
    assert streams["rates"] == [65536, 65536, 32768, 65536]
    assert [row["start_frac"] for row in streams["streams"]] == [0, 32768, 16384]
    assert streams["streams"][2]["start_ns"] == 300000
    for row in streams["streams"]:
        assert set(row) == {"id", "port", "first_desc", "loops", "start_ns", "start_frac",
                            "seq_offset", "time_offset", "ip_offset", "csum_kind", "profile", "vlan_mode"}
        assert (row["profile"], row["vlan_mode"]) == (None, 0)


def test_span_delays_and_flags(scenario):
    streams, memory = scenario[:2]
    table = descriptors(memory, streams["streams"][0])
    assert [entry["delay"] for entry in table] == [12_000, 18_000, 0, 1_970_000, 0]
    assert [entry["length"] for entry in table] == [101, 150, 301, 1514, 101]
    assert table[0]["flags"] == FIRST | 0b11
    assert table[-1]["flags"] == LAST | 0b11


def test_cyclic_delays_reach_next_pass(scenario):
    streams, memory = scenario[:2]
    table = descriptors(memory, streams["streams"][1])
    assert [entry["delay"] for entry in table] == [500, 1_000_000 - 500]
    assert sum(entry["delay"] for entry in table) == 1_000_000


def test_kept_fcs_is_stored_unchanged(scenario):
    streams, memory = scenario[:2]
    captured = read_capture(CASES / "udp_fcs.pcap")[1:4]
    table = descriptors(memory, streams["streams"][2])
    assert [entry["delay"] for entry in table] == [18_000, 0, 5_000]
    for entry, frame in zip(table, captured):
        assert entry["flags"] & 0b100
        assert entry["length"] == len(frame.data) - 4
        assert read_bytes(memory, entry["frame_address"], entry["length"] + 4) == frame.data


def test_frames_aligned_and_short_ones_inside_a_line(scenario):
    streams, memory = scenario[:2]
    for row in streams["streams"]:
        for entry in descriptors(memory, row):
            assert entry["frame_address"] % 8 == 0
            if entry["length"] <= 64:
                assert entry["frame_address"] // 64 == (entry["frame_address"] + entry["length"] - 1) // 64


def check_ipv4_and_udp(frame):
    header = frame[14:34]
    assert ones_complement_sum(header) == 0xFFFF
    udp_length = struct.unpack_from(">H", frame, 38)[0]
    pseudo = frame[26:34] + struct.pack(">HH", 17, udp_length)
    assert ones_complement_sum(frame[34:34 + udp_length], ones_complement_sum(pseudo)) == 0xFFFF


def test_stamps_zeroed_and_checksums_recomputed(scenario):
    streams, memory = scenario[:2]
    captured = read_capture(CASES / "udp_le_us.pcap")
    for entry, original in zip(descriptors(memory, streams["streams"][0]), captured):
        stored = read_bytes(memory, entry["frame_address"], entry["length"])
        assert stored[42:54] == bytes(12)
        assert stored[:24] == original.data[:24] and stored[54:] == original.data[54:]
        check_ipv4_and_udp(stored)


def test_ip_identification_zeroed_for_ipid_kind(scenario):
    streams, memory = scenario[:2]
    for entry in descriptors(memory, streams["streams"][1]):
        stored = read_bytes(memory, entry["frame_address"], entry["length"])
        assert stored[18:20] == b"\x00\x00"
        assert stored[42:46] == bytes(4)
        check_ipv4_and_udp(stored)


def test_model_reads_the_scenario(scenario):
    loaded = Scenario.load(scenario[3])
    assert registers_disagree(loaded.config, loaded.registers) == []
    assert len(loaded.config["streams"]) == 3


def test_register_writes(scenario):
    streams, _, writes, _ = scenario
    assert all(line[0] == "W" and len(line) == 3 for line in writes)
    values = [(int(address, 16), int(data, 16)) for _, address, data in writes]
    assert values[-1] == (0x210000, 1)
    assert (0x101200, 0x100) in values
    assert (0x210010, 0b11_10_00_00) in values
    assert (0x210028, 0x8000) in values
    for row in streams["streams"]:
        base = 0x200000 + 0x20 * row["id"]
        own = [index for index, (address, _) in enumerate(values) if base <= address < base + 0x20]
        control = values[own[-1]]
        assert control[0] == base
        assert control[1] == row["port"] | (1 << 4) | (row["csum_kind"] << 8)
        assert dict(values[index] for index in own)[base + 0x04] == row["first_desc"]
    assert dict(values)[0x200038] == 42


def write_definition(tmp_path, text):
    path = tmp_path / "definition.toml"
    path.write_text(text)
    return path


def test_oversized_frame_refused(tmp_path):
    definition = write_definition(tmp_path, f'''
[captures]
big = "{CASES / "oversize.pcap"}"
[[streams]]
port = 0
kind = "span"
capture = "big"
start_ns = 200000
''')
    result = run_builder(definition, tmp_path / "out")
    assert result.returncode != 0
    assert "2048 bytes" in result.stderr and "2047" in result.stderr
    assert not (tmp_path / "out").exists()


def test_too_many_streams_refused(tmp_path):
    stream = f'[[streams]]\nport = 0\nkind = "span"\ncapture = "tap"\nstart_ns = 200000\n'
    definition = write_definition(tmp_path, f'[captures]\ntap = "{CASES / "udp_le_us.pcap"}"\n'
                                  + stream * 1025)
    result = run_builder(definition, tmp_path / "out")
    assert result.returncode != 0
    assert "1025 streams" in result.stderr
    assert not (tmp_path / "out").exists()


def test_image_over_128_mib_refused(tmp_path):
    frame = bytes(14) + bytes(range(256)) * 5 + bytes(1514 - 14 - 1280)
    record = struct.pack("<IIII", 1, 0, len(frame), len(frame)) + frame
    capture = tmp_path / "full.pcap"
    capture.write_bytes(struct.pack("<IHHiIII", 0xA1B2C3D4, 2, 4, 0, 0, 65535, 1) + record * 90)
    streams = "".join(f'[[streams]]\nport = {index % 4}\nkind = "span"\ncapture = "full"\n'
                      f'start_ns = 200000\n' for index in range(1000))
    definition = write_definition(tmp_path, f'[captures]\nfull = "{capture}"\n' + streams)
    result = run_builder(definition, tmp_path / "out")
    assert result.returncode != 0
    assert "128 MiB" in result.stderr
    assert not (tmp_path / "out").exists()


def test_definition_errors_are_clear(tmp_path):
    definition = write_definition(tmp_path, f'''
[captures]
tap = "{CASES / "udp_le_us.pcap"}"
[[streams]]
port = 0
kind = "cyclic"
capture = "tap"
start_ns = 200000
loops = 2
period_ns = 1000
''')
    with pytest.raises(ImageError, match="shorter than the set"):
        build_scenario(definition)


def test_simple_packet_needs_offsets(tmp_path):
    definition = write_definition(tmp_path, f'''
[captures]
ng = "{CASES / "udp_le_ns.pcapng"}"
[[streams]]
port = 0
kind = "span"
capture = "ng"
start_ns = 200000
''')
    with pytest.raises(ImageError, match="no timestamp"):
        build_scenario(definition)


def test_generated_fcs_when_capture_has_none(tmp_path):
    definition = write_definition(tmp_path, f'''
[captures]
tap = "{CASES / "udp_le_us.pcap"}"
[[streams]]
port = 3
kind = "span"
capture = "tap"
count = 1
start_ns = 200000
keep_fcs = true
''')
    scenario = build_scenario(definition)
    stored = scenario.images[0].frames[0]
    assert struct.unpack("<I", stored[-4:])[0] == zlib.crc32(stored[:-4])


def layout_definition(tmp_path, layout):
    streams = "".join(f'[[streams]]\nport = {port}\nkind = "span"\ncapture = "tap"\nstart_ns = 200000\n'
                      for port in range(4))
    return write_definition(tmp_path, f'{layout}\n[captures]\ntap = "{CASES / "udp_le_us.pcap"}"\n' + streams)


def test_layout_bank_places_every_frame_in_that_bank(tmp_path):
    result = run_builder(layout_definition(tmp_path, "[layout]\nbank = 3"), tmp_path / "out")
    assert result.returncode == 0, result.stderr
    memory = memory_of(read_memory_seg(tmp_path / "out" / "memory.seg"))
    rows = json.loads((tmp_path / "out" / "streams.json").read_text())["streams"]
    frames = [entry for row in rows for entry in descriptors(memory, row)]
    assert len(frames) > 4
    for entry in frames:
        first, last = entry["frame_address"], entry["frame_address"] + entry["length"] - 1
        assert (first >> 12) & 3 == 3 and first >> 12 == last >> 12


@pytest.mark.parametrize("layout, message", [("[layout]\nbank = 4", "layout.bank"),
                                             ("[layout]\nbanks = 0", "unknown key")])
def test_layout_errors_refused(tmp_path, layout, message):
    result = run_builder(layout_definition(tmp_path, layout), tmp_path / "out")
    assert result.returncode != 0
    assert message in result.stderr
    assert not (tmp_path / "out").exists()
