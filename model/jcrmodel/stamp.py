"""Stamp writing, checksum fix-up and FCS as the transmitter applies them."""

import zlib

from .scenario import (CSUM_IPID_UDP, CSUM_NONE, FLAG_KEEP_FCS, FLAG_STAMP_SEQ,
                       FLAG_STAMP_TIME, ScenarioError)


def ones_add(left, right):
    total = left + right
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def byte_weights(start, data, origin):
    """Ones' complement sum of bytes placed at frame offset start, aligned to origin."""
    total = 0
    for index, value in enumerate(data):
        total += value << 8 if (start + index - origin) % 2 == 0 else value
    return ones_add(0, total)


def adjust_checksum(stored, added):
    """Fold added words into a stored ones' complement checksum."""
    return ~ones_add(~stored & 0xFFFF, added) & 0xFFFF


def _put(frame, offset, value, width, name):
    if offset + width > len(frame):
        raise ScenarioError(f"{name} stamp at byte {offset} runs past a {len(frame)}-byte frame")
    frame[offset:offset + width] = value.to_bytes(width, "big")


MIN_PAYLOAD = 60


def stamp_frame(stored, flags, seq, launch_time, seq_offset, time_offset, ip_offset, csum_kind):
    """Return the bytes sent after the SFD, FCS included."""
    keep_fcs = bool(flags & FLAG_KEEP_FCS)
    frame = bytearray(stored[:-4] if keep_fcs else stored)
    stamps = []

    if flags & FLAG_STAMP_SEQ:
        _put(frame, seq_offset, seq & 0xFFFFFFFF, 4, "sequence")
        stamps.append((seq_offset, frame[seq_offset:seq_offset + 4]))
    if flags & FLAG_STAMP_TIME:
        _put(frame, time_offset, launch_time & (1 << 64) - 1, 8, "time")
        stamps.append((time_offset, frame[time_offset:time_offset + 8]))

    if csum_kind != CSUM_NONE:
        if ip_offset + 20 > len(frame):
            raise ScenarioError(f"IPv4 header at byte {ip_offset} runs past the frame")
        udp_start = ip_offset + 4 * (frame[ip_offset] & 0x0F)
        csum_at = udp_start + 6
        if csum_at + 2 > len(frame):
            raise ScenarioError(f"UDP checksum at byte {csum_at} runs past the frame")
        stored_udp = int.from_bytes(frame[csum_at:csum_at + 2], "big")

        # A stored UDP checksum of zero means none and is sent as zero.
        if stored_udp:
            added = 0
            for offset, data in stamps:
                added = ones_add(added, byte_weights(offset, data, udp_start))
            udp = adjust_checksum(stored_udp, added) or 0xFFFF
            frame[csum_at:csum_at + 2] = udp.to_bytes(2, "big")

        if csum_kind == CSUM_IPID_UDP:
            ident = seq & 0xFFFF
            frame[ip_offset + 4:ip_offset + 6] = ident.to_bytes(2, "big")
            stored_ip = int.from_bytes(frame[ip_offset + 10:ip_offset + 12], "big")
            header = adjust_checksum(stored_ip, ident)
            frame[ip_offset + 10:ip_offset + 12] = header.to_bytes(2, "big")

    # The stored FCS goes out unchanged, so a stamped frame is sent with a bad FCS.
    if keep_fcs:
        return bytes(frame) + bytes(stored[-4:])
    if len(frame) < MIN_PAYLOAD:
        frame += bytes(MIN_PAYLOAD - len(frame))
    return bytes(frame) + fcs(frame)
