"""Stored frame contents: FCS handling, stamp fields and checksums."""

import struct
import zlib

from .errors import ImageError

MAX_STORED_LENGTH = 2047
MIN_PADDED_LENGTH = 60

FLAG_TAGGED = 1 << 6
FLAG_FCS_BAD = 1 << 7
TPID_CTAG = b"\x81\x00"
TAG_AT = 12
TAG_BYTES = 4
TAG_MIN_LENGTH = 16

CSUM_NONE = 0
CSUM_UDP = 1
CSUM_IPID_UDP = 2

SEQ_STAMP_BYTES = 4
TIME_STAMP_BYTES = 8


def ones_complement_sum(data, start=0):
    if len(data) % 2:
        data = data + b"\x00"
    total = start + sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def _fix_ipv4(frame, ip_offset, zero_identification, where):
    if ip_offset + 20 > len(frame):
        raise ImageError(f"{where}: no room for an IPv4 header at offset {ip_offset}")
    version_ihl = frame[ip_offset]
    header_length = 4 * (version_ihl & 0x0F)
    if version_ihl >> 4 != 4 or header_length < 20 or ip_offset + header_length > len(frame):
        raise ImageError(f"{where}: no IPv4 header at offset {ip_offset}")

    if zero_identification:
        frame[ip_offset + 4:ip_offset + 6] = b"\x00\x00"

    frame[ip_offset + 10:ip_offset + 12] = b"\x00\x00"
    checksum = ~ones_complement_sum(bytes(frame[ip_offset:ip_offset + header_length])) & 0xFFFF
    struct.pack_into(">H", frame, ip_offset + 10, checksum)

    if frame[ip_offset + 9] != 17:
        return
    flags_fragment = struct.unpack_from(">H", frame, ip_offset + 6)[0]
    if flags_fragment & 0x3FFF:
        raise ImageError(f"{where}: fragmented IPv4 datagrams cannot have their UDP checksum fixed")

    udp = ip_offset + header_length
    if udp + 8 > len(frame):
        raise ImageError(f"{where}: UDP header runs past the frame")
    udp_length = struct.unpack_from(">H", frame, udp + 4)[0]
    if udp_length < 8 or udp + udp_length > len(frame):
        raise ImageError(f"{where}: UDP length {udp_length} does not fit the frame")

    # A stored UDP checksum of zero means none and stays zero
    if struct.unpack_from(">H", frame, udp + 6)[0] == 0:
        return
    frame[udp + 6:udp + 8] = b"\x00\x00"
    pseudo = bytes(frame[ip_offset + 12:ip_offset + 20]) + struct.pack(">HH", 17, udp_length)
    checksum = ~ones_complement_sum(bytes(frame[udp:udp + udp_length]),
                                    ones_complement_sum(pseudo)) & 0xFFFF
    struct.pack_into(">H", frame, udp + 6, checksum or 0xFFFF)


def prepare_frame(data, fcs_bytes, stream, where):
    """Return the bytes to store for one captured frame and its length field."""
    frame = bytearray(data[:len(data) - fcs_bytes] if fcs_bytes else data)
    captured_fcs = bytes(data[len(data) - fcs_bytes:]) if fcs_bytes == 4 else None

    if len(frame) > MAX_STORED_LENGTH:
        raise ImageError(f"{where}: frame of {len(frame)} bytes is longer than "
                         f"{MAX_STORED_LENGTH} bytes without FCS")

    # Short frames are padded as a transmitting MAC would, except when the
    # stored FCS is kept, because those runts are usually sent on purpose.
    if not stream.keep_fcs and len(frame) < MIN_PADDED_LENGTH:
        frame.extend(bytes(MIN_PADDED_LENGTH - len(frame)))

    if stream.stamp_seq:
        _zero_field(frame, stream.seq_offset, SEQ_STAMP_BYTES, "sequence stamp", where)
    if stream.stamp_time:
        _zero_field(frame, stream.time_offset, TIME_STAMP_BYTES, "time stamp", where)
    if stream.csum_kind != CSUM_NONE:
        _fix_ipv4(frame, stream.ip_offset, stream.csum_kind == CSUM_IPID_UDP, where)

    length = len(frame)
    if stream.keep_fcs:
        if captured_fcs is None:
            captured_fcs = struct.pack("<I", zlib.crc32(frame))
        frame.extend(captured_fcs)
    return bytes(frame), length


def _zero_field(frame, offset, size, name, where):
    if offset + size > len(frame):
        raise ImageError(f"{where}: {name} at offset {offset} runs past the {len(frame)}-byte frame")
    frame[offset:offset + size] = bytes(size)


def stored_flags(stored, length, keep_fcs):
    """Descriptor bits 6 and 7, read from the stored bytes."""
    flags = 0
    if length >= TAG_MIN_LENGTH and stored[TAG_AT:TAG_AT + 2] == TPID_CTAG:
        flags |= FLAG_TAGGED
    if keep_fcs and stored[length:length + 4] != struct.pack("<I", zlib.crc32(stored[:length])):
        flags |= FLAG_FCS_BAD
    return flags


def check_tag_room(stream, inserted, where):
    """Refuse stamps and an IPv4 header that overlap the tag inserted (bytes 12 to 15
    as sent) or removed (bytes 12 to 15 as stored). The scheduler moves only offsets
    at or above 12, so such a field would be split or land in the tag."""
    fields = []
    if stream.stamp_seq:
        fields.append(("sequence stamp", stream.seq_offset, SEQ_STAMP_BYTES))
    if stream.stamp_time:
        fields.append(("time stamp", stream.time_offset, TIME_STAMP_BYTES))
    if stream.csum_kind != CSUM_NONE:
        fields.append(("IPv4 header", stream.ip_offset, 20))
    for name, offset, size in fields:
        start = offset + TAG_BYTES if inserted and offset >= TAG_AT else offset
        if start < TAG_AT + TAG_BYTES and start + size > TAG_AT:
            raise ImageError(f"{where}: {name} at offset {offset} overlaps the tag that is "
                             f"{'inserted' if inserted else 'removed'} at bytes 12 to 15")
