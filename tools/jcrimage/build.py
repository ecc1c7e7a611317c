"""Turn a stream definition into a scenario: SDRAM image, stream table and register writes."""

import sys
from dataclasses import dataclass
from pathlib import Path

# The scenario format belongs to the model package, which is not installed, so
# it is found next to tools/ in the repository.
MODEL = Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.append(str(MODEL))

from jcrmodel.scenario import (ScenarioError, pack_descriptor, profile_words,  # noqa: E402
                               stream_control, validate_streams, write_memory_seg, write_registers,
                               write_streams)
from jcrmodel.stamp import plan_edit  # noqa: E402

from .capture import read_capture
from .definition import FORMAT_FLAGS, NUM_PORTS, VLAN_MODES, load_definition
from .errors import ImageError
from .frames import FLAG_TAGGED, TAG_MIN_LENGTH, check_tag_room, prepare_frame, stored_flags
from .layout import DESCRIPTOR_BYTES, FRAME_ALIGN, Request, place

DELAY_LIMIT = 1 << 48
PREAMBLE_BYTES = 8
FCS_BYTES = 4
GAP_BYTES = 12

FLAG_STAMP_SEQ = 1 << 0
FLAG_STAMP_TIME = 1 << 1
FLAG_KEEP_FCS = 1 << 2
FLAG_FIRST = 1 << 3
FLAG_LAST = 1 << 4

PORT_CFG = 0x101000
PORT_STRIDE = 0x100
STREAM_BASE = 0x200000
STREAM_STRIDE = 0x20
GO = 0x210000
GROUP_MAP = 0x210010
IMAGE_FORMAT = 0x210014
RATE_BASE = 0x210020
PROFILE_BASE = 0x102000
PROFILE_STRIDE = 0x10


@dataclass
class StreamImage:
    stream: object
    frames: list
    lengths: list
    delays: list
    flags: int
    frame_flags: list


@dataclass
class Scenario:
    definition: object
    images: list
    placement: object
    records: list
    streams_json: dict
    register_writes: list


def _wire_ns(wire_length, speed):
    byte_ns = 8 if speed == 1000 else 80
    return (PREAMBLE_BYTES + wire_length + FCS_BYTES + GAP_BYTES) * byte_ns


def _select(stream, frames, where):
    if stream.interface is not None:
        frames = [frame for frame in frames if frame.interface == stream.interface]
    if stream.frames is not None:
        for number in stream.frames:
            if number >= len(frames):
                raise ImageError(f"{where}: frame {number} requested, the capture has {len(frames)}")
        return [frames[number] for number in stream.frames], list(stream.frames)
    last = len(frames) if stream.count is None else stream.first + stream.count
    if stream.first >= len(frames) or last > len(frames):
        raise ImageError(f"{where}: frames {stream.first}..{last - 1} requested, "
                         f"the capture has {len(frames)}")
    return frames[stream.first:last], list(range(stream.first, last))


def _delays(stream, frames, wire_lengths, speed, where):
    if stream.kind == "cyclic" and stream.offsets_ns is not None:
        offsets = stream.offsets_ns
        if len(offsets) != len(frames):
            raise ImageError(f"{where}: {len(offsets)} offsets for {len(frames)} frames")
    else:
        for number, frame in enumerate(frames):
            if frame.time_ns is None:
                raise ImageError(f"{where}: frame {number} has no timestamp (simple packet block), "
                                 "give offsets_ns in a cyclic set")
        offsets = [frame.time_ns - frames[0].time_ns for frame in frames]

    delays = [later - earlier for earlier, later in zip(offsets, offsets[1:])]
    for number, delay in enumerate(delays):
        if delay < 0:
            raise ImageError(f"{where}: time goes backwards from frame {number} to {number + 1}")

    if stream.kind == "cyclic":
        last = stream.period_ns - (offsets[-1] - offsets[0])
        if last < 0:
            raise ImageError(f"{where}: period {stream.period_ns} ns is shorter than the set "
                             f"({offsets[-1] - offsets[0]} ns)")
    elif stream.last_gap_ns is not None:
        last = stream.last_gap_ns
    elif delays:
        last = min(delays)
    else:
        last = _wire_ns(wire_lengths[0], speed)
    delays.append(last)

    for delay in delays:
        if delay >= DELAY_LIMIT:
            raise ImageError(f"{where}: delay {delay} ns does not fit 48 bits")
    return delays


def _stream_flags(stream):
    flags = 0
    if stream.stamp_seq:
        flags |= FLAG_STAMP_SEQ
    if stream.stamp_time:
        flags |= FLAG_STAMP_TIME
    if stream.keep_fcs:
        flags |= FLAG_KEEP_FCS
    return flags


def _register_writes(definition, streams_json):
    writes = []
    for port, settings in enumerate(definition.ports):
        value = (1 if settings.speed == 1000 else 0) | ((1 << 8) if settings.tx_enable else 0)
        writes.append((PORT_CFG + PORT_STRIDE * port, value))

    group_map = 0
    for port, settings in enumerate(definition.ports):
        group_map |= settings.group << (2 * port)
    writes.append((GROUP_MAP, group_map))
    for group, rate in enumerate(definition.rates):
        writes.append((RATE_BASE + 4 * group, rate))

    # An older image leaves IMAGE_FORMAT at its reset value, as an older host did
    if streams_json["format"] >= FORMAT_FLAGS:
        writes.append((IMAGE_FORMAT, streams_json["format"]))
    for profile in streams_json["profiles"]:
        base = PROFILE_BASE + PROFILE_STRIDE * profile["index"]
        writes += [(base + 4 * word, value) for word, value in enumerate(profile_words(profile))]

    # CTRL goes last for each stream because the entry refuses writes once armed
    for row in streams_json["streams"]:
        base = STREAM_BASE + STREAM_STRIDE * row["id"]
        writes.append((base + 0x04, row["first_desc"]))
        writes.append((base + 0x08, row["loops"]))
        writes.append((base + 0x0C, row["start_frac"]))
        writes.append((base + 0x10, row["start_ns"] & 0xFFFFFFFF))
        writes.append((base + 0x14, row["start_ns"] >> 32))
        writes.append((base + 0x18, row["seq_offset"] | (row["time_offset"] << 16)))
        writes.append((base + 0x1C, row["ip_offset"]))
        writes.append((base, stream_control(row)))

    writes.append((GO, 1))
    return writes


def build_scenario(definition_path):
    definition = load_definition(definition_path)

    captures = {}
    for name, capture in definition.captures.items():
        if any(stream.capture == name for stream in definition.streams):
            frames = read_capture(capture.path)
            if capture.fcs is not None:
                for frame in frames:
                    frame.fcs_bytes = FCS_BYTES if capture.fcs else 0
            captures[name] = frames

    images = []
    for stream in definition.streams:
        where = f"stream {stream.index} ({stream.capture})"
        chosen, numbers = _select(stream, captures[stream.capture], where)
        stored = []
        lengths = []
        wire_lengths = []
        frame_flags = []
        for frame, number in zip(chosen, numbers):
            data, length = prepare_frame(frame.data, frame.fcs_bytes, stream, f"{where} frame {number}")
            flags = stored_flags(data, length, stream.keep_fcs) if definition.image_format >= FORMAT_FLAGS else 0
            tagged = bool(flags & FLAG_TAGGED)
            if stream.vlan_mode == VLAN_MODES["set"] and not tagged and length >= TAG_MIN_LENGTH:
                check_tag_room(stream, True, f"{where} frame {number}")
            if stream.vlan_mode == VLAN_MODES["strip"] and tagged:
                check_tag_room(stream, False, f"{where} frame {number}")
            stored.append(data)
            lengths.append(length)
            frame_flags.append(flags)
            edit = plan_edit(length, flags | _stream_flags(stream), stream.vlan_mode, stream.profile is not None)
            wire_lengths.append(edit.wire_length)
        speed = definition.ports[stream.port].speed
        delays = _delays(stream, chosen, wire_lengths, speed, where)
        images.append(StreamImage(stream, stored, lengths, delays, _stream_flags(stream), frame_flags))

    # Play intervals decide which streams count as concurrent for bank placement
    requests = []
    for image in images:
        stream = image.stream
        rate = definition.rates[definition.ports[stream.port].group] / 65536
        length_ns = rate * sum(image.delays) * stream.loops
        end = float("inf") if stream.loops == 0 else stream.start_ns + max(length_ns, 1)
        requests.append(Request(stream.port, [len(data) for data in image.frames],
                                stream.start_ns, end))
    placement = place(requests, definition.bank)

    records = []
    table = bytearray()
    for image, positions in zip(images, placement.positions):
        count = len(image.frames)
        for number, (position, length, delay) in enumerate(zip(positions, image.lengths, image.delays)):
            flags = image.flags | image.frame_flags[number]
            if number == 0:
                flags |= FLAG_FIRST
            if number == count - 1:
                flags |= FLAG_LAST
            table += pack_descriptor(position // FRAME_ALIGN, length, flags, delay)
    records.append((0, bytes(table)))

    for image, positions in zip(images, placement.positions):
        start = positions[0]
        end = positions[-1] + len(image.frames[-1])
        block = bytearray(end - start + (-(end - start) % 4))
        for position, data in zip(positions, image.frames):
            block[position - start:position - start + len(data)] = data
        records.append((start, bytes(block)))

    rows = []
    for image, address in zip(images, placement.descriptor_addresses):
        stream = image.stream
        rows.append({"id": stream.index, "port": stream.port, "first_desc": address // DESCRIPTOR_BYTES,
                     "loops": stream.loops, "start_ns": stream.start_ns, "start_frac": stream.start_frac,
                     "seq_offset": stream.seq_offset, "time_offset": stream.time_offset,
                     "ip_offset": stream.ip_offset, "csum_kind": stream.csum_kind,
                     "profile": stream.profile, "vlan_mode": stream.vlan_mode})
    profiles = [{"index": profile.index,
                 "destination": profile.destination.hex() if profile.destination is not None else None,
                 "source": profile.source.hex() if profile.source is not None else None,
                 "tci": profile.tci} for profile in definition.profiles]
    streams_json = {
        "format": definition.image_format,
        "ports": [{"speed": port.speed, "group": port.group, "tx_enable": port.tx_enable}
                  for port in definition.ports[:NUM_PORTS]],
        "rates": list(definition.rates),
        "go_time_ns": definition.go_time_ns,
        "stop_time_ns": definition.stop_time_ns,
        "profiles": profiles,
        "streams": rows,
    }

    try:
        validate_streams(streams_json)
    except ScenarioError as exc:
        raise ImageError(str(exc)) from None

    return Scenario(definition, images, placement, records, streams_json,
                    _register_writes(definition, streams_json))


def write_scenario(scenario, directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    write_memory_seg(directory / "memory.seg", scenario.records)
    write_streams(directory / "streams.json", scenario.streams_json)
    write_registers(directory / "registers.txt", scenario.register_writes)
