import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "image"))

import make_captures  # noqa: E402
from jcrimage import ImageError, read_capture  # noqa: E402

CASES = ROOT / "tests" / "cases" / "image"
GOOD = ["udp_le_us.pcap", "udp_be_ns.pcap", "udp_fcs.pcap", "udp_le_ns.pcapng", "udp_be_binary.pcapng"]


def test_committed_captures_match_generator(tmp_path):
    names = make_captures.write_all(tmp_path)
    assert names
    for name in names:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


@pytest.mark.parametrize("name", GOOD)
def test_capture_says_generated(name):
    assert make_captures.NOTE in (CASES / name).read_bytes()


@pytest.mark.parametrize("name", ["udp_le_us.pcap", "udp_be_ns.pcap", "udp_le_ns.pcapng"])
def test_decimal_timestamps(name):
    frames = read_capture(CASES / name)
    timed = [frame for frame in frames if frame.time_ns is not None]
    assert [frame.time_ns for frame in timed] == [1_000_000_000, 1_000_012_000, 1_000_030_000,
                                                  1_000_030_000, 1_002_000_000]
    assert [len(frame.data) for frame in timed] == [101, 150, 301, 1514, 101]
    assert all(frame.fcs_bytes == 0 for frame in frames)


def test_pcapng_binary_resolution_big_endian():
    frames = read_capture(CASES / "udp_be_binary.pcapng")
    assert [frame.time_ns for frame in frames] == [2_000_000_000, 2_000_976_563, 2_001_953_125,
                                                   4_000_000_000, 1_073_741_824_000_000_000, None]


def test_pcapng_simple_packet_and_unknown_block():
    frames = read_capture(CASES / "udp_le_ns.pcapng")
    assert len(frames) == 6
    assert frames[5].time_ns is None
    assert frames[5].data == frames[0].data


def test_pcap_fcs_bits():
    frames = read_capture(CASES / "udp_fcs.pcap")
    plain = read_capture(CASES / "udp_be_ns.pcap")
    for frame, reference in zip(frames, plain):
        assert frame.fcs_bytes == 4
        assert frame.data[:-4] == reference.data


def test_truncated_capture_is_refused():
    with pytest.raises(ImageError, match="runs past the end"):
        read_capture(CASES / "truncated.pcap")


def test_missing_and_foreign_files_are_refused(tmp_path):
    with pytest.raises(ImageError, match="cannot read capture"):
        read_capture(tmp_path / "absent.pcap")
    junk = tmp_path / "junk.pcap"
    junk.write_bytes(b"this is not a capture at all")
    with pytest.raises(ImageError, match="not a pcap or pcapng"):
        read_capture(junk)


def test_pcapng_bad_block_length(tmp_path):
    blob = bytearray((CASES / "udp_le_ns.pcapng").read_bytes())
    blob[-4] ^= 0x04
    broken = tmp_path / "broken.pcapng"
    broken.write_bytes(bytes(blob))
    with pytest.raises(ImageError, match="mismatched lengths"):
        read_capture(broken)


def test_command_reports_bad_capture_and_writes_nothing(tmp_path):
    definition = tmp_path / "bad.toml"
    definition.write_text(f'''
[captures]
tap = "{CASES / "truncated.pcap"}"

[[streams]]
port = 0
kind = "span"
capture = "tap"
start_ns = 200000
''')
    output = tmp_path / "scenario"
    result = subprocess.run([sys.executable, "-m", "jcrimage", str(definition), "-o", str(output)],
                            cwd=ROOT / "tools", capture_output=True, text=True)
    assert result.returncode != 0
    assert "truncated.pcap" in result.stderr and "runs past the end" in result.stderr
    assert "Traceback" not in result.stderr
    assert not output.exists()
