"""Address and VLAN rewrite, stamp writing, checksum fix-up and FCS as the transmitter applies them."""

import zlib
from dataclasses import dataclass

from .scenario import (CSUM_IPID_UDP, CSUM_NONE, FLAG_FCS_BAD, FLAG_KEEP_FCS, FLAG_STAMP_SEQ,
                       FLAG_STAMP_TIME, FLAG_TAGGED, VLAN_KEEP, VLAN_SET, VLAN_STRIP, ScenarioError)

TPID_CTAG = b"\x81\x00"
TAG_AT = 12
TAG_BYTES = 4
TAG_MIN_LENGTH = 16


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


def _put(frame, limit, offset, value, width, name):
    if offset + width > limit:
        raise ScenarioError(f"{name} stamp at byte {offset} runs past a {limit}-byte frame")
    frame[offset:offset + width] = value.to_bytes(width, "big")


MIN_PAYLOAD = 60


@dataclass(frozen=True)
class Profile:
    destination: bytes | None = None
    source: bytes | None = None
    tci: int = 0

    @classmethod
    def from_table(cls, entry):
        destination, source = entry["destination"], entry["source"]
        return cls(bytes.fromhex(destination) if destination is not None else None,
                   bytes.fromhex(source) if source is not None else None, entry["tci"])


@dataclass(frozen=True)
class Edit:
    """What the scheduler settles at the pop: the tag change d, whether the
    frame is rewritten and its wire length W."""
    delta: int
    rewritten: bool
    wire_length: int

    def moved(self, offset):
        return offset + self.delta if offset >= TAG_AT else offset


def plan_edit(length, flags, vlan_mode=VLAN_KEEP, profile_used=False):
    tagged = bool(flags & FLAG_TAGGED) and length >= TAG_MIN_LENGTH
    delta = 0
    changed = False
    if vlan_mode == VLAN_SET and length >= TAG_MIN_LENGTH:
        changed = True
        delta = 0 if tagged else TAG_BYTES
    elif vlan_mode == VLAN_STRIP and tagged:
        changed = True
        delta = -TAG_BYTES
    rewritten = profile_used or changed
    if flags & FLAG_KEEP_FCS and not rewritten:
        return Edit(0, False, length)
    return Edit(delta, rewritten, max(length + delta, MIN_PAYLOAD))


def tag_mismatch(stored, length, flags, vlan_mode):
    """Whether TAG_MISMATCH counts the frame: set or strip, 16 bytes or more,
    and stored bytes 12 and 13 that disagree with bit 6."""
    if vlan_mode not in (VLAN_SET, VLAN_STRIP) or length < TAG_MIN_LENGTH:
        return False
    return (stored[TAG_AT:TAG_AT + 2] == TPID_CTAG) != bool(flags & FLAG_TAGGED)


def edit_frame(body, edit, vlan_mode, profile):
    """The L stored bytes after the tag change and padding to W, addresses substituted."""
    frame = bytearray(body)
    if edit.delta > 0:
        frame[TAG_AT:TAG_AT] = TPID_CTAG + profile.tci.to_bytes(2, "big")
    elif edit.delta < 0:
        del frame[TAG_AT:TAG_AT + TAG_BYTES]
    elif vlan_mode == VLAN_SET and len(frame) >= TAG_MIN_LENGTH:
        frame[TAG_AT + 2:TAG_AT + 4] = profile.tci.to_bytes(2, "big")
    frame += bytes(edit.wire_length - len(frame))

    # The addresses go into the frame as sent, so a stored frame shorter than
    # 12 bytes gets them over its padding.
    if profile.destination is not None:
        frame[0:6] = profile.destination
    if profile.source is not None:
        frame[6:12] = profile.source
    return frame


def stamp_frame(stored, flags, seq, launch_time, seq_offset, time_offset, ip_offset, csum_kind,
                vlan_mode=VLAN_KEEP, profile=None):
    """Return the bytes sent after the SFD, FCS included. profile is None for a
    stream without one."""
    keep_fcs = bool(flags & FLAG_KEEP_FCS)
    length = len(stored) - 4 if keep_fcs else len(stored)
    edit = plan_edit(length, flags, vlan_mode, profile is not None)
    if edit.rewritten:
        return _rewritten(stored[:length], flags, edit, seq, launch_time, seq_offset, time_offset,
                          ip_offset, csum_kind, vlan_mode, profile or Profile())

    frame = bytearray(stored[:length])
    _stamp(frame, length, flags, seq, launch_time, seq_offset, time_offset, ip_offset, csum_kind)

    # The stored FCS goes out unchanged, so a stamped frame is sent with a bad FCS.
    if keep_fcs:
        return bytes(frame) + bytes(stored[-4:])
    if len(frame) < MIN_PAYLOAD:
        frame += bytes(MIN_PAYLOAD - len(frame))
    return bytes(frame) + fcs(frame)


def _rewritten(body, flags, edit, seq, launch_time, seq_offset, time_offset, ip_offset, csum_kind,
               vlan_mode, profile):
    frame = edit_frame(body, edit, vlan_mode, profile)
    _stamp(frame, len(body) + edit.delta, flags, seq, launch_time, edit.moved(seq_offset),
           edit.moved(time_offset), edit.moved(ip_offset), csum_kind)

    # A kept FCS that was wrong stays wrong, by the inverse of the right one
    check = fcs(frame)
    if flags & FLAG_KEEP_FCS and flags & FLAG_FCS_BAD:
        check = bytes(value ^ 0xFF for value in check)
    return bytes(frame) + check


def _stamp(frame, limit, flags, seq, launch_time, seq_offset, time_offset, ip_offset, csum_kind):
    """Write the stamps, which must lie in the first limit bytes, and fix the checksums."""
    stamps = []

    if flags & FLAG_STAMP_SEQ:
        _put(frame, limit, seq_offset, seq & 0xFFFFFFFF, 4, "sequence")
        stamps.append((seq_offset, frame[seq_offset:seq_offset + 4]))
    if flags & FLAG_STAMP_TIME:
        _put(frame, limit, time_offset, launch_time & (1 << 64) - 1, 8, "time")
        stamps.append((time_offset, frame[time_offset:time_offset + 8]))

    if csum_kind != CSUM_NONE:
        if ip_offset + 20 > limit:
            raise ScenarioError(f"IPv4 header at byte {ip_offset} runs past the frame")
        udp_start = ip_offset + 4 * (frame[ip_offset] & 0x0F)
        csum_at = udp_start + 6
        if csum_at + 2 > limit:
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
