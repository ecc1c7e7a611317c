"""Capture file readers for pcap and pcapng."""

import struct
from dataclasses import dataclass

from .errors import ImageError

LINKTYPE_ETHERNET = 1

PCAP_MAGIC_US = 0xA1B2C3D4
PCAP_MAGIC_NS = 0xA1B23C4D

PCAPNG_SHB = 0x0A0D0D0A
PCAPNG_IDB = 0x00000001
PCAPNG_PB = 0x00000002
PCAPNG_SPB = 0x00000003
PCAPNG_EPB = 0x00000006
PCAPNG_BYTE_ORDER_MAGIC = 0x1A2B3C4D

OPT_END = 0
OPT_IF_TSRESOL = 9
OPT_IF_FCSLEN = 13
OPT_IF_TSOFFSET = 14


@dataclass
class Frame:
    data: bytes
    time_ns: int | None
    fcs_bytes: int
    interface: int


@dataclass
class _Interface:
    linktype: int
    snaplen: int
    units_per_second: int = 1_000_000
    offset_s: int = 0
    fcs_bytes: int = 0


def read_capture(path):
    try:
        with open(path, "rb") as handle:
            blob = handle.read()
    except OSError as exc:
        raise ImageError(f"cannot read capture {path}: {exc.strerror}") from None

    if len(blob) < 4:
        raise ImageError(f"{path}: too short to be a capture")

    if struct.unpack_from("<I", blob)[0] == PCAPNG_SHB:
        return _read_pcapng(path, blob)
    return _read_pcap(path, blob)


def _units_to_ns(units, units_per_second):
    return (units * 1_000_000_000 + units_per_second // 2) // units_per_second


def _read_pcap(path, blob):
    magic_le = struct.unpack_from("<I", blob)[0]
    magic_be = struct.unpack_from(">I", blob)[0]
    if magic_le in (PCAP_MAGIC_US, PCAP_MAGIC_NS):
        order, magic = "<", magic_le
    elif magic_be in (PCAP_MAGIC_US, PCAP_MAGIC_NS):
        order, magic = ">", magic_be
    else:
        raise ImageError(f"{path}: not a pcap or pcapng file (magic {magic_le:#010x})")
    if len(blob) < 24:
        raise ImageError(f"{path}: truncated pcap file header")

    network = struct.unpack_from(order + "I", blob, 20)[0]
    linktype = network & 0xFFFF
    if linktype != LINKTYPE_ETHERNET:
        raise ImageError(f"{path}: link type {linktype} is not Ethernet")

    # Bit 28 of the link type word says bits 31:29 give the FCS length in 16-bit words.
    fcs_bytes = 2 * ((network >> 29) & 7) if network & (1 << 28) else 0
    units_per_second = 1_000_000 if magic == PCAP_MAGIC_US else 1_000_000_000

    frames = []
    offset = 24
    while offset < len(blob):
        if offset + 16 > len(blob):
            raise ImageError(f"{path}: truncated record header at byte {offset}")
        seconds, fraction, captured, original = struct.unpack_from(order + "IIII", blob, offset)
        offset += 16
        if offset + captured > len(blob):
            raise ImageError(f"{path}: record {len(frames)} runs past the end of the file")
        if captured < original:
            raise ImageError(f"{path}: record {len(frames)} was cut by the snap length "
                             f"({captured} of {original} bytes)")
        if fraction >= units_per_second:
            raise ImageError(f"{path}: record {len(frames)} has a bad timestamp fraction")
        time_ns = seconds * 1_000_000_000 + _units_to_ns(fraction, units_per_second)
        frames.append(Frame(blob[offset:offset + captured], time_ns, fcs_bytes, 0))
        offset += captured
    return frames


def _options(blob, start, end, order):
    offset = start
    while offset + 4 <= end:
        code, length = struct.unpack_from(order + "HH", blob, offset)
        offset += 4
        if code == OPT_END:
            return
        if offset + length > end:
            raise ValueError("option runs past its block")
        yield code, blob[offset:offset + length]
        offset += (length + 3) & ~3


def _read_pcapng(path, blob):
    frames = []
    interfaces = []
    order = "<"
    offset = 0
    while offset < len(blob):
        if offset + 12 > len(blob):
            raise ImageError(f"{path}: truncated block at byte {offset}")
        block_type = struct.unpack_from(order + "I", blob, offset)[0]

        # Each section header sets the byte order of the blocks after it
        if block_type == PCAPNG_SHB:
            byte_order = blob[offset + 8:offset + 12]
            if struct.unpack("<I", byte_order)[0] == PCAPNG_BYTE_ORDER_MAGIC:
                order = "<"
            elif struct.unpack(">I", byte_order)[0] == PCAPNG_BYTE_ORDER_MAGIC:
                order = ">"
            else:
                raise ImageError(f"{path}: bad byte-order magic in section header at byte {offset}")
            interfaces = []

        total = struct.unpack_from(order + "I", blob, offset + 4)[0]
        if total < 12 or total % 4 or offset + total > len(blob):
            raise ImageError(f"{path}: bad block length {total} at byte {offset}")
        if struct.unpack_from(order + "I", blob, offset + total - 4)[0] != total:
            raise ImageError(f"{path}: block at byte {offset} has mismatched lengths")
        body = offset + 8
        end = offset + total - 4

        try:
            if block_type == PCAPNG_IDB:
                interfaces.append(_interface_block(blob, body, end, order))
            elif block_type == PCAPNG_EPB:
                frames.append(_enhanced_packet(blob, body, end, order, interfaces))
            elif block_type == PCAPNG_PB:
                frames.append(_old_packet(blob, body, end, order, interfaces))
            elif block_type == PCAPNG_SPB:
                frames.append(_simple_packet(blob, body, end, order, interfaces))
        except (ValueError, struct.error) as exc:
            raise ImageError(f"{path}: block at byte {offset}: {exc}") from None

        offset += total

    return frames


def _interface_block(blob, body, end, order):
    linktype, _, snaplen = struct.unpack_from(order + "HHI", blob, body)
    interface = _Interface(linktype, snaplen)
    for code, value in _options(blob, body + 8, end, order):
        if code == OPT_IF_TSRESOL and len(value) >= 1:
            exponent = value[0] & 0x7F
            interface.units_per_second = 2 ** exponent if value[0] & 0x80 else 10 ** exponent
        elif code == OPT_IF_FCSLEN and len(value) >= 1:
            interface.fcs_bytes = value[0]
        elif code == OPT_IF_TSOFFSET and len(value) == 8:
            interface.offset_s = struct.unpack(order + "q", value)[0]
    return interface


def _checked_interface(interfaces, index):
    if index >= len(interfaces):
        raise ValueError(f"packet refers to undeclared interface {index}")
    interface = interfaces[index]
    if interface.linktype != LINKTYPE_ETHERNET:
        raise ValueError(f"interface {index} has link type {interface.linktype}, not Ethernet")
    return interface


def _timestamped(blob, data_at, end, captured, original, index, units, interface):
    if data_at + captured > end:
        raise ValueError("packet data runs past its block")
    if captured < original:
        raise ValueError(f"packet cut by the snap length ({captured} of {original} bytes)")
    time_ns = interface.offset_s * 1_000_000_000 + _units_to_ns(units, interface.units_per_second)
    return Frame(blob[data_at:data_at + captured], time_ns, interface.fcs_bytes, index)


def _enhanced_packet(blob, body, end, order, interfaces):
    index, high, low, captured, original = struct.unpack_from(order + "IIIII", blob, body)
    interface = _checked_interface(interfaces, index)
    return _timestamped(blob, body + 20, end, captured, original, index, (high << 32) | low, interface)


def _old_packet(blob, body, end, order, interfaces):
    index, _, high, low, captured, original = struct.unpack_from(order + "HHIIII", blob, body)
    interface = _checked_interface(interfaces, index)
    return _timestamped(blob, body + 20, end, captured, original, index, (high << 32) | low, interface)


def _simple_packet(blob, body, end, order, interfaces):
    interface = _checked_interface(interfaces, 0)
    original = struct.unpack_from(order + "I", blob, body)[0]
    captured = min(original, interface.snaplen) if interface.snaplen else original
    if body + 4 + captured > end:
        raise ValueError("packet data runs past its block")
    if captured < original:
        raise ValueError(f"packet cut by the snap length ({captured} of {original} bytes)")

    # A simple packet block carries no timestamp, so the frame can only be used where offsets are given
    return Frame(blob[body + 4:body + 4 + captured], None, interface.fcs_bytes, 0)
