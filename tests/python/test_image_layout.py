import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

from jcrimage import ImageError  # noqa: E402
from jcrimage.layout import (IMAGE_BYTES, Request, address_bank, channel_bytes, channel_word,  # noqa: E402
                             frame_positions, line_channel, place)

# A quarter second of 69-byte frames (65 stored bytes) at gigabit line rate:
# 0.25 s / ((8 + 65 + 4 + 12) x 8 ns)
QUARTER_SECOND_65 = 351_124


def xor_of_bits(address):
    value = 0
    for bit in range(6, 27):
        value ^= (address >> bit) & 1
    return value


def test_channel_is_parity_of_line_number():
    for address in list(range(0, 1 << 16, 8)) + [IMAGE_BYTES - 64, 0x5A5A5C0, 0x7FFFFC0]:
        assert line_channel(address) == xor_of_bits(address)
    assert [line_channel(64 * line) for line in range(8)] == [0, 1, 1, 0, 1, 0, 0, 1]


def test_channel_word_fields():
    address = (0x1ABC << 14) | (2 << 12) | (0x15 << 7) | (1 << 6) | (0xB << 2)
    word = channel_word(address)
    assert word >> 11 == 0x1ABC
    assert (word >> 9) & 3 == 2
    assert word & 0x1FF == (0x15 << 4) | 0xB


def test_r5_aligned_sets_use_both_channels():
    assert {line_channel(128 * step) for step in range(4)} == {0, 1}
    placement = place([Request(port, [64]) for port in range(4)])
    starts = [positions[0] for positions in placement.positions]
    assert {line_channel(start) for start in starts} == {0, 1}
    assert sorted(address_bank(start) for start in starts) == [0, 1, 2, 3]


def test_concurrent_streams_start_in_different_banks():
    requests = [Request(port % 4, [200, 300, 1514]) for port in range(4)]
    placement = place(requests)
    assert sorted(placement.start_banks) == [0, 1, 2, 3]


def test_streams_apart_in_time_may_share_a_bank():
    requests = [Request(0, [100], begin_ns=0, end_ns=1000), Request(0, [100], begin_ns=5000, end_ns=6000)]
    placement = place(requests)
    assert placement.skipped_bytes < 128


@pytest.mark.parametrize("start", range(0, 64, 8))
def test_short_frames_never_cross_a_line(start):
    sizes = [60, 64, 61, 8, 64, 100, 64, 33, 1514, 64, 63, 65, 64] * 5
    positions, _ = frame_positions(start, sizes)
    for position, size in zip(positions, sizes):
        assert position % 8 == 0
        if size <= 64:
            assert position // 64 == (position + size - 1) // 64


def test_port_bytes_balanced_over_channels():
    sizes = [64 + (index * 37) % 1451 for index in range(2000)]
    placement = place([Request(1, sizes)])
    channel_a, channel_b = placement.port_channel_bytes[1]
    assert channel_a + channel_b == sum(sizes)
    assert abs(channel_a - channel_b) <= sum(sizes) // 1000


def test_r9_quarter_second_of_65_byte_frames_fits():
    requests = [Request(port, [65] * QUARTER_SECOND_65) for port in range(4)]
    placement = place(requests)
    frames = 4 * QUARTER_SECOND_65
    assert frames >= 1_404_000
    assert placement.descriptor_end == 16 * frames
    assert placement.image_end - placement.skipped_bytes <= frames * (72 + 16) + 64 * 4
    assert placement.image_end <= IMAGE_BYTES
    for port in range(4):
        assert placement.positions[port][1] - placement.positions[port][0] == 72
        channel_a, channel_b = placement.port_channel_bytes[port]
        assert abs(channel_a - channel_b) <= (channel_a + channel_b) // 1000


def test_87000_full_frames_fit():
    placement = place([Request(0, [1514] * 87_000)])
    assert placement.image_end <= 87_000 * (1520 + 16) + 64 <= IMAGE_BYTES


def test_image_over_128_mib_is_refused():
    with pytest.raises(ImageError, match="128 MiB"):
        place([Request(0, [1514] * 88_000)])


def test_channel_bytes_split_at_line():
    assert channel_bytes([56], [16]) == [8, 8]


@pytest.mark.parametrize("bank", range(4))
@pytest.mark.parametrize("size", [60, 65, 72, 700, 1514])
def test_forced_bank_keeps_every_frame_in_its_bank(bank, size):
    requests = [Request(port, [size] * 200) for port in range(4)]
    placement = place(requests, bank)
    assert placement.start_banks == [bank] * 4
    for positions in placement.positions:
        for position in positions:
            assert address_bank(position) == bank
            assert address_bank(position + size - 1) == bank
            assert position >> 12 == (position + size - 1) >> 12
            assert position % 8 == 0
            if size <= 64:
                assert position >> 6 == (position + size - 1) >> 6


def test_forced_bank_moves_the_default_layout():
    requests = [Request(port, [65] * 100) for port in range(4)]
    spread = place(requests)
    assert len(set(spread.start_banks)) > 1
    forced = place(requests, 2)
    assert {address_bank(position) for positions in forced.positions for position in positions} == {2}


def test_forced_bank_refuses_a_bank_that_does_not_exist():
    with pytest.raises(ImageError, match="bank 4"):
        place([Request(0, [64])], 4)
