"""Scenario folders: memory image, stream table, register writes and link events."""

import json
import os
import struct
from bisect import bisect_right
from dataclasses import dataclass

NUM_PORTS = 4
NUM_GROUPS = 4
NUM_STREAMS = 1024
LOOKAHEAD_NS = 100_000
MEMORY_BYTES = 1 << 27

FLAG_STAMP_SEQ = 1 << 0
FLAG_STAMP_TIME = 1 << 1
FLAG_KEEP_FCS = 1 << 2
FLAG_FIRST = 1 << 3
FLAG_LAST = 1 << 4
FLAG_TAGGED = 1 << 6
FLAG_FCS_BAD = 1 << 7

CSUM_NONE = 0
CSUM_UDP = 1
CSUM_IPID_UDP = 2

VLAN_KEEP = 0
VLAN_SET = 1
VLAN_STRIP = 2

NUM_PROFILES = 128
FORMAT_OLD = 1
FORMAT_FLAGS = 2

EVENT_KINDS = ("pause", "link_down", "link_up", "stop", "time_load")


class ScenarioError(Exception):
    pass


# Descriptors

@dataclass(frozen=True)
class Descriptor:
    frame_addr: int
    length: int
    flags: int
    delay: int

    @property
    def byte_addr(self):
        return self.frame_addr * 8


def pack_descriptor(frame_addr, length, flags, delay):
    if not 0 <= frame_addr < 1 << 24:
        raise ScenarioError(f"frame address {frame_addr:#x} does not fit 24 bits")
    if not 0 <= length < 1 << 11:
        raise ScenarioError(f"frame length {length} does not fit 11 bits")
    if not 0 <= flags < 1 << 8:
        raise ScenarioError(f"flags {flags:#x} do not fit 8 bits")
    if not 0 <= delay < 1 << 48:
        raise ScenarioError(f"delay {delay} does not fit 48 bits")
    word = frame_addr | length << 24 | flags << 35 | delay << 43
    return word.to_bytes(16, "little")


def unpack_descriptor(raw):
    if len(raw) != 16:
        raise ScenarioError(f"descriptor must be 16 bytes, got {len(raw)}")
    word = int.from_bytes(raw, "little")
    if word >> 91:
        raise ScenarioError("descriptor bits 127:91 are not zero")
    return Descriptor(frame_addr=word & 0xFFFFFF,
                      length=word >> 24 & 0x7FF,
                      flags=word >> 35 & 0xFF,
                      delay=word >> 43 & (1 << 48) - 1)


# Memory image

class Memory:
    """Sparse byte image built from memory.seg records."""

    def __init__(self, records=()):
        self._starts = []
        self._blocks = []
        pieces = sorted(((addr, bytes(data)) for addr, data in records), key=lambda item: item[0])
        merged = []
        for addr, data in pieces:
            if addr < 0 or addr + len(data) > MEMORY_BYTES:
                raise ScenarioError(f"record at {addr:#x} of {len(data)} bytes is outside 128 MiB")
            if merged and addr <= merged[-1][0] + len(merged[-1][1]):
                start, block = merged[-1]
                offset = addr - start
                block[offset:offset + len(data)] = data
            else:
                merged.append((addr, bytearray(data)))
        for start, block in merged:
            self._starts.append(start)
            self._blocks.append(block)

    def read(self, addr, count):
        index = bisect_right(self._starts, addr) - 1
        if index >= 0:
            start = self._starts[index]
            block = self._blocks[index]
            if addr + count <= start + len(block):
                return bytes(block[addr - start:addr - start + count])
        raise ScenarioError(f"read of {count} bytes at {addr:#x} leaves the loaded image")

    def records(self):
        return [(start, bytes(block)) for start, block in zip(self._starts, self._blocks)]


def read_memory_seg(path):
    with open(path, "rb") as handle:
        raw = handle.read()
    records = []
    position = 0
    while position < len(raw):
        if position + 8 > len(raw):
            raise ScenarioError(f"{path}: truncated record header at byte {position}")
        addr, length = struct.unpack_from("<II", raw, position)
        position += 8
        padded = (length + 3) & ~3
        if position + padded > len(raw):
            raise ScenarioError(f"{path}: record at {addr:#x} is truncated")
        records.append((addr, raw[position:position + length]))
        position += padded
    return records


def write_memory_seg(path, records):
    with open(path, "wb") as handle:
        for addr, data in records:
            if addr % 4:
                raise ScenarioError(f"record address {addr:#x} is not 4-byte aligned")
            handle.write(struct.pack("<II", addr, len(data)))
            handle.write(data)
            handle.write(bytes(-len(data) % 4))


# Stream table and port configuration

_PORT_DEFAULT = {"speed": 1000, "group": None, "tx_enable": True}

_STREAM_FIELDS = {
    "id": (0, NUM_STREAMS - 1),
    "port": (0, NUM_PORTS - 1),
    "first_desc": (0, (1 << 23) - 1),
    "loops": (0, (1 << 32) - 1),
    "start_ns": (0, (1 << 64) - 1),
    "start_frac": (0, 0xFFFF),
    "seq_offset": (0, 0x7FF),
    "time_offset": (0, 0x7FF),
    "ip_offset": (0, 0x7FF),
    "csum_kind": (0, 2),
    "vlan_mode": (VLAN_KEEP, VLAN_STRIP),
}


def _check_address(where, name, value):
    if value is None:
        return None
    if not isinstance(value, str) or len(value) != 12:
        raise ScenarioError(f"{where}: {name} must be 12 hex digits or null, got {value!r}")
    try:
        return bytes.fromhex(value).hex()
    except ValueError:
        raise ScenarioError(f"{where}: {name} must be 12 hex digits or null, got {value!r}") from None


def _check_profiles(profiles):
    if not isinstance(profiles, list):
        raise ScenarioError("streams.json: profiles must be a list")
    checked = []
    seen = set()
    for profile in profiles:
        if not isinstance(profile, dict):
            raise ScenarioError("streams.json: every profile must be an object")
        where = f"streams.json profile {profile.get('index')!r}"
        unknown = set(profile) - {"index", "destination", "source", "tci"}
        if unknown:
            raise ScenarioError(f"{where}: unknown field {sorted(unknown)[0]}")
        _check_int(where, "index", profile.get("index"), 0, NUM_PROFILES - 1)
        if profile["index"] in seen:
            raise ScenarioError(f"{where}: duplicate profile index")
        seen.add(profile["index"])
        tci = profile.get("tci", 0)
        _check_int(where, "tci", tci, 0, 0xFFFF)
        checked.append({"index": profile["index"],
                        "destination": _check_address(where, "destination", profile.get("destination")),
                        "source": _check_address(where, "source", profile.get("source")),
                        "tci": tci})
    return sorted(checked, key=lambda item: item["index"])


def _check_int(where, name, value, low, high):
    if isinstance(value, bool) or not isinstance(value, int):
        raise ScenarioError(f"{where}: {name} must be an integer, got {value!r}")
    if not low <= value <= high:
        raise ScenarioError(f"{where}: {name} = {value} is outside {low}..{high}")


def validate_streams(config):
    """Check a streams.json object and return it with defaults filled in."""
    if not isinstance(config, dict):
        raise ScenarioError("streams.json: top level must be an object")
    ports = config.get("ports")
    if not isinstance(ports, list) or len(ports) != NUM_PORTS:
        raise ScenarioError("streams.json: ports must list exactly four ports")
    checked_ports = []
    for number, port in enumerate(ports):
        where = f"streams.json port {number}"
        if not isinstance(port, dict):
            raise ScenarioError(f"{where}: must be an object")
        entry = dict(_PORT_DEFAULT, **port)
        if entry["group"] is None:
            entry["group"] = number
        if entry["speed"] not in (100, 1000):
            raise ScenarioError(f"{where}: speed must be 100 or 1000")
        _check_int(where, "group", entry["group"], 0, NUM_GROUPS - 1)
        if not isinstance(entry["tx_enable"], bool):
            raise ScenarioError(f"{where}: tx_enable must be true or false")
        checked_ports.append(entry)

    rates = config.get("rates", [0x10000] * NUM_GROUPS)
    if not isinstance(rates, list) or len(rates) != NUM_GROUPS:
        raise ScenarioError("streams.json: rates must list four 16.16 values")
    for group, rate in enumerate(rates):
        _check_int("streams.json", f"rates[{group}]", rate, 0, (1 << 32) - 1)

    go_time = config.get("go_time_ns", 0)
    _check_int("streams.json", "go_time_ns", go_time, 0, (1 << 64) - 1)
    stop_time = config.get("stop_time_ns")
    if stop_time is not None:
        _check_int("streams.json", "stop_time_ns", stop_time, 0, (1 << 64) - 1)

    # Folders written before the image format existed hold format 1 images
    image_format = config.get("format", FORMAT_OLD)
    _check_int("streams.json", "format", image_format, FORMAT_OLD, FORMAT_FLAGS)
    profiles = _check_profiles(config.get("profiles", []))
    defined = {profile["index"] for profile in profiles}

    streams = config.get("streams")
    if not isinstance(streams, list):
        raise ScenarioError("streams.json: streams must be a list")
    seen = set()
    checked_streams = []
    for row in streams:
        if not isinstance(row, dict):
            raise ScenarioError("streams.json: every stream must be an object")
        where = f"streams.json stream {row.get('id')!r}"
        entry = {"start_frac": 0, "seq_offset": 0, "time_offset": 0, "ip_offset": 0,
                 "csum_kind": CSUM_NONE, "profile": None, "vlan_mode": VLAN_KEEP}
        entry.update(row)
        for name, (low, high) in _STREAM_FIELDS.items():
            if name not in entry:
                raise ScenarioError(f"{where}: missing {name}")
            _check_int(where, name, entry[name], low, high)
        if entry["profile"] is not None:
            _check_int(where, "profile", entry["profile"], 0, NUM_PROFILES - 1)
            if entry["profile"] not in defined:
                raise ScenarioError(f"{where}: profile {entry['profile']} is not defined")
        if image_format < FORMAT_FLAGS and (entry["profile"] is not None or entry["vlan_mode"] != VLAN_KEEP):
            raise ScenarioError(f"{where}: a format {image_format} image takes no profile or VLAN mode")
        if entry["id"] in seen:
            raise ScenarioError(f"{where}: duplicate stream id")
        seen.add(entry["id"])
        checked_streams.append(entry)

    return {"format": image_format, "ports": checked_ports, "rates": list(rates), "go_time_ns": go_time,
            "stop_time_ns": stop_time, "profiles": profiles, "streams": checked_streams}


def read_streams(path):
    try:
        with open(path) as handle:
            config = json.load(handle)
    except json.JSONDecodeError as error:
        raise ScenarioError(f"{path}: {error}") from None
    return validate_streams(config)


def write_streams(path, config):
    checked = validate_streams(config)
    with open(path, "w") as handle:
        json.dump(checked, handle, indent=1)
        handle.write("\n")


# Link, pause and stop events

def validate_events(document):
    if not isinstance(document, dict) or not isinstance(document.get("events"), list):
        raise ScenarioError("events.json: expected an object with an events list")
    checked = []
    for number, event in enumerate(document["events"]):
        where = f"events.json event {number}"
        if not isinstance(event, dict):
            raise ScenarioError(f"{where}: must be an object")
        if event.get("kind") not in EVENT_KINDS:
            raise ScenarioError(f"{where}: kind must be one of {', '.join(EVENT_KINDS)}")
        _check_int(where, "port", event.get("port"), 0, NUM_PORTS - 1)
        _check_int(where, "tx_cycle", event.get("tx_cycle"), 0, (1 << 61) - 1)
        entry = {"port": event["port"], "tx_cycle": event["tx_cycle"], "kind": event["kind"]}
        if event["kind"] == "pause":
            _check_int(where, "quanta", event.get("quanta"), 0, 0xFFFF)
            entry["quanta"] = event["quanta"]
        elif event["kind"] == "stop":
            _check_int(where, "stream", event.get("stream"), 0, NUM_STREAMS - 1)
            entry["stream"] = event["stream"]
        elif event["kind"] == "time_load":
            _check_int(where, "to_cycle", event.get("to_cycle"), 0, (1 << 61) - 1)
            entry["to_cycle"] = event["to_cycle"]
        checked.append(entry)
    return checked


def read_events(path):
    try:
        with open(path) as handle:
            document = json.load(handle)
    except json.JSONDecodeError as error:
        raise ScenarioError(f"{path}: {error}") from None
    return validate_events(document)


def write_events(path, events):
    checked = validate_events({"events": list(events)})
    with open(path, "w") as handle:
        json.dump({"events": checked}, handle, indent=1)
        handle.write("\n")


# Register writes

def read_registers(path):
    writes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            try:
                if len(fields) != 3 or fields[0] != "W":
                    raise ValueError
                addr, data = int(fields[1], 16), int(fields[2], 16)
            except ValueError:
                raise ScenarioError(f"{path}:{number}: expected 'W <hex addr> <hex data>'") from None
            if addr >= 1 << 24 or data >= 1 << 32:
                raise ScenarioError(f"{path}:{number}: address or data out of range")
            writes.append((addr, data))
    return writes


def write_registers(path, writes):
    with open(path, "w") as handle:
        for addr, data in writes:
            handle.write(f"W {addr:06x} {data:08x}\n")


REG_PORT_CFG = 0x101000
REG_STREAM = 0x200000
REG_GO = 0x210000
REG_GROUP_MAP = 0x210010
REG_IMAGE_FORMAT = 0x210014
REG_RATE = 0x210020
REG_PROFILE = 0x102000

CTRL_ARMED = 1 << 4
CTRL_PROFILE_USED = 1 << 23


def profile_words(profile):
    """PROFILE_W0 to W3 of a streams.json profile, frame bytes first byte high."""
    destination, source = profile["destination"], profile["source"]
    raw = bytes.fromhex(destination or "00" * 6) + bytes.fromhex(source or "00" * 6)
    words = [int.from_bytes(raw[start:start + 4], "big") for start in (0, 4, 8)]
    words.append(profile["tci"] | (destination is not None) << 16 | (source is not None) << 17)
    return words


def stream_control(row, armed=True):
    """CTRL word of a stream table row."""
    value = row["port"] | row["csum_kind"] << 8 | row.get("vlan_mode", VLAN_KEEP) << 12
    if row.get("profile") is not None:
        value |= row["profile"] << 16 | CTRL_PROFILE_USED
    return value | (CTRL_ARMED if armed else 0)


def registers_disagree(config, writes):
    """List where the register writes set up something other than streams.json says."""
    port_cfg = {}
    group_map = 0xE4
    image_format = FORMAT_OLD
    rates = [0x10000] * NUM_GROUPS
    streams = {}
    profiles = {}
    for addr, data in writes:
        if REG_PORT_CFG <= addr < REG_PORT_CFG + 0x100 * NUM_PORTS and addr % 0x100 == 0:
            port_cfg[(addr - REG_PORT_CFG) // 0x100] = data
        elif addr == REG_GROUP_MAP:
            group_map = data
        elif addr == REG_IMAGE_FORMAT:
            image_format = data & 0xFF
        elif REG_RATE <= addr < REG_RATE + 4 * NUM_GROUPS:
            rates[(addr - REG_RATE) // 4] = data
        elif REG_PROFILE <= addr < REG_PROFILE + 0x10 * NUM_PROFILES:
            number, offset = divmod(addr - REG_PROFILE, 0x10)
            profiles.setdefault(number, [0] * 4)[offset // 4] = data
        elif REG_STREAM <= addr < REG_STREAM + 0x20 * NUM_STREAMS:
            number, offset = divmod(addr - REG_STREAM, 0x20)
            streams.setdefault(number, {})[offset] = data

    problems = []
    if not writes or writes[-1] != (REG_GO, 1):
        problems.append("the last write is not the go write (0x210000 = 1)")
    for number, port in enumerate(config["ports"]):
        cfg = port_cfg.get(number)
        if cfg is None:
            problems.append(f"PORT_CFG of port {number} is never written")
        elif (cfg & 1, cfg >> 8 & 1) != (port["speed"] == 1000, port["tx_enable"]):
            problems.append(f"PORT_CFG of port {number} is {cfg:#x}")
        if group_map >> 2 * number & 3 != port["group"]:
            problems.append(f"GROUP_MAP puts port {number} in group {group_map >> 2 * number & 3}")
    for group, rate in enumerate(config["rates"]):
        if rates[group] != rate:
            problems.append(f"RATE {group} is {rates[group]:#x}, not {rate:#x}")
    if image_format != config["format"]:
        problems.append(f"IMAGE_FORMAT is {image_format}, the image is format {config['format']}")

    # A profile that is never written keeps its zero words after configuration
    wanted = {profile["index"]: profile_words(profile) for profile in config["profiles"]}
    for number in sorted(set(wanted) | set(profiles)):
        written, table = profiles.get(number, [0] * 4), wanted.get(number, [0] * 4)
        if written != table:
            problems.append(f"profile {number}: registers give words {written}, table {table}")

    armed = {number for number, fields in streams.items() if fields.get(0, 0) >> 4 & 1}
    rows = {row["id"]: row for row in config["streams"]}
    if armed != set(rows):
        problems.append(f"armed streams {sorted(armed)} differ from the table {sorted(rows)}")
    for number in sorted(armed & set(rows)):
        fields, row = streams[number], rows[number]
        decoded = {"port": fields[0] & 3, "csum_kind": fields[0] >> 8 & 3,
                   "vlan_mode": fields[0] >> 12 & 3,
                   "profile": fields[0] >> 16 & 0x7F if fields[0] & CTRL_PROFILE_USED else None,
                   "first_desc": fields.get(0x04, 0) & 0x7FFFFF, "loops": fields.get(0x08, 0),
                   "start_frac": fields.get(0x0C, 0) & 0xFFFF,
                   "start_ns": fields.get(0x10, 0) | fields.get(0x14, 0) << 32,
                   "seq_offset": fields.get(0x18, 0) & 0x7FF,
                   "time_offset": fields.get(0x18, 0) >> 16 & 0x7FF,
                   "ip_offset": fields.get(0x1C, 0) & 0x7FF}
        for name, value in decoded.items():
            if value != row[name]:
                problems.append(f"stream {number}: registers give {name} = {value}, table {row[name]}")
    return problems


# Whole folder

@dataclass
class Scenario:
    config: dict
    events: list
    memory: Memory
    registers: list

    @classmethod
    def load(cls, folder):
        if not os.path.isdir(folder):
            raise ScenarioError(f"{folder}: not a scenario folder")
        for name in ("memory.seg", "streams.json"):
            if not os.path.isfile(os.path.join(folder, name)):
                raise ScenarioError(f"{folder}: {name} is missing")
        config = read_streams(os.path.join(folder, "streams.json"))
        memory = Memory(read_memory_seg(os.path.join(folder, "memory.seg")))
        events_path = os.path.join(folder, "events.json")
        events = read_events(events_path) if os.path.exists(events_path) else []
        registers_path = os.path.join(folder, "registers.txt")
        registers = read_registers(registers_path) if os.path.exists(registers_path) else []
        return cls(config=config, events=events, memory=memory, registers=registers)

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        write_memory_seg(os.path.join(folder, "memory.seg"), self.memory.records())
        write_streams(os.path.join(folder, "streams.json"), self.config)
        if self.events:
            write_events(os.path.join(folder, "events.json"), self.events)
        if self.registers:
            write_registers(os.path.join(folder, "registers.txt"), self.registers)
