"""Stream definition files (TOML)."""

import string
import tomllib
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

from .errors import ImageError
from .frames import CSUM_IPID_UDP, CSUM_NONE, CSUM_UDP

NUM_PORTS = 4
NUM_GROUPS = 4
MAX_STREAMS = 1024
OFFSET_LIMIT = 1 << 11
RATE_ONE = 1 << 16
NUM_PROFILES = 128
FORMAT_OLD = 1
FORMAT_FLAGS = 2

CHECKSUM_KINDS = {"none": CSUM_NONE, "udp": CSUM_UDP, "ipid_udp": CSUM_IPID_UDP}
VLAN_MODES = {"keep": 0, "set": 1, "strip": 2}
HEX_DIGITS = set(string.hexdigits)


@dataclass
class Capture:
    name: str
    path: Path
    fcs: bool | None = None


@dataclass
class Port:
    speed: int = 1000
    group: int = 0
    tx_enable: bool = True


@dataclass
class Profile:
    index: int
    destination: bytes | None = None
    source: bytes | None = None
    tci: int = 0


@dataclass
class Stream:
    index: int
    port: int
    kind: str
    capture: str
    loops: int
    start_ns: int
    start_frac: int
    first: int = 0
    count: int | None = None
    interface: int | None = None
    frames: list | None = None
    offsets_ns: list | None = None
    period_ns: int | None = None
    last_gap_ns: int | None = None
    stamp_seq: bool = False
    stamp_time: bool = False
    seq_offset: int = 0
    time_offset: int = 0
    ip_offset: int = 0
    csum_kind: int = CSUM_NONE
    keep_fcs: bool = False
    profile: int | None = None
    vlan_mode: int = 0


@dataclass
class Definition:
    captures: dict
    ports: list
    rates: list
    streams: list
    go_time_ns: int = 0
    stop_time_ns: int | None = None
    source: Path = field(default_factory=Path)
    bank: int | None = None
    image_format: int = FORMAT_FLAGS
    profiles: list = field(default_factory=list)


STREAM_KEYS = {"port", "kind", "capture", "loops", "start_ns", "first", "count", "interface",
               "frames", "offsets_ns", "period_ns", "last_gap_ns", "stamp", "seq_offset",
               "time_offset", "ip_offset", "checksum", "keep_fcs", "profile", "vlan"}


def _check_keys(table, allowed, where):
    unknown = set(table) - allowed
    if unknown:
        raise ImageError(f"{where}: unknown key(s) {', '.join(sorted(unknown))}")


def _integer(value, where, low=0, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        raise ImageError(f"{where}: expected an integer, got {value!r}")
    if value < low or (high is not None and value > high):
        raise ImageError(f"{where}: {value} is outside {low}..{high if high is not None else ''}")
    return value


def _start_time(value, where):
    """Split a start time in ns into whole ns and a 16-bit fraction."""
    if isinstance(value, bool) or not isinstance(value, (int, float, str)):
        raise ImageError(f"{where}: expected a time in ns, got {value!r}")
    try:
        exact = Fraction(str(value).replace("_", ""))
    except ValueError:
        raise ImageError(f"{where}: {value!r} is not a number") from None
    if exact < 0:
        raise ImageError(f"{where}: start time must not be negative")
    scaled = exact * RATE_ONE
    ticks = int(scaled + Fraction(1, 2))
    return ticks >> 16, ticks & 0xFFFF


def _rate(table, where):
    _check_keys(table, {"rate", "rate_raw"}, where)
    if "rate_raw" in table:
        return _integer(table["rate_raw"], where + ".rate_raw", 1, (1 << 32) - 1)
    value = table.get("rate", 1.0)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ImageError(f"{where}.rate: expected a number, got {value!r}")
    raw = round(Fraction(str(value)) * RATE_ONE)
    if not 1 <= raw < 1 << 32:
        raise ImageError(f"{where}.rate: {value} does not fit 16.16")
    return raw


def _address(value, where):
    fields = value.split(":") if isinstance(value, str) else []
    if len(fields) != 6 or not all(len(item) == 2 and set(item) <= HEX_DIGITS for item in fields):
        raise ImageError(f"{where}: six colon-separated hex bytes, such as 02:00:5e:10:00:01, "
                         f"not {value!r}")
    return bytes(int(item, 16) for item in fields)


def _profiles(tables, image_format):
    if tables and image_format < FORMAT_FLAGS:
        raise ImageError(f"profiles: a format {image_format} image takes no rewrite profiles")
    profiles = {}
    for key, entry in tables.items():
        if not key.isdigit() or int(key) >= NUM_PROFILES:
            raise ImageError(f"profiles.{key}: profiles are numbered 0 to {NUM_PROFILES - 1}")
        where = f"profiles.{key}"
        if not isinstance(entry, dict):
            raise ImageError(f"{where}: expected a table")
        _check_keys(entry, {"destination", "source", "tci"}, where)
        profile = Profile(int(key), tci=_integer(entry.get("tci", 0), where + ".tci", 0, 0xFFFF))
        if "destination" in entry:
            profile.destination = _address(entry["destination"], where + ".destination")
        if "source" in entry:
            profile.source = _address(entry["source"], where + ".source")
        profiles[profile.index] = profile
    return profiles


def _rewrite(stream, table, where, profiles, image_format):
    if "profile" in table:
        if image_format < FORMAT_FLAGS:
            raise ImageError(f"{where}.profile: a format {image_format} image takes no profile")
        number = _integer(table["profile"], where + ".profile", 0, NUM_PROFILES - 1)
        if number not in profiles:
            raise ImageError(f"{where}.profile: profile {number} is not defined in profiles")
        stream.profile = number
    vlan = table.get("vlan", "keep")
    if not isinstance(vlan, str) or vlan not in VLAN_MODES:
        raise ImageError(f"{where}.vlan: one of {', '.join(VLAN_MODES)}, not {vlan!r}")
    if vlan != "keep" and image_format < FORMAT_FLAGS:
        raise ImageError(f"{where}.vlan: a format {image_format} image only keeps tags")
    stream.vlan_mode = VLAN_MODES[vlan]


def _stream(index, table, captures, profiles, image_format):
    where = f"streams[{index}]"
    _check_keys(table, STREAM_KEYS, where)
    for key in ("port", "kind", "capture", "start_ns"):
        if key not in table:
            raise ImageError(f"{where}: missing {key}")

    kind = table["kind"]
    if kind not in ("span", "cyclic"):
        raise ImageError(f"{where}.kind: must be span or cyclic, not {kind!r}")
    if table["capture"] not in captures:
        raise ImageError(f"{where}.capture: no capture named {table['capture']!r}")
    if kind == "cyclic" and "loops" not in table:
        raise ImageError(f"{where}: a cyclic set needs loops (0 plays until stopped)")

    start_ns, start_frac = _start_time(table["start_ns"], where + ".start_ns")
    stream = Stream(index=index,
                    port=_integer(table["port"], where + ".port", 0, NUM_PORTS - 1),
                    kind=kind,
                    capture=table["capture"],
                    loops=_integer(table.get("loops", 1), where + ".loops", 0, (1 << 32) - 1),
                    start_ns=start_ns,
                    start_frac=start_frac)

    stream.first = _integer(table.get("first", 0), where + ".first")
    if "count" in table:
        stream.count = _integer(table["count"], where + ".count", 1)
    if "interface" in table:
        stream.interface = _integer(table["interface"], where + ".interface")
    if "last_gap_ns" in table:
        if kind != "span":
            raise ImageError(f"{where}.last_gap_ns: only a span takes a last gap")
        stream.last_gap_ns = _integer(table["last_gap_ns"], where + ".last_gap_ns")

    if kind == "cyclic":
        if "period_ns" not in table:
            raise ImageError(f"{where}: a cyclic set needs period_ns")
        stream.period_ns = _integer(table["period_ns"], where + ".period_ns", 1)
        if "frames" in table:
            stream.frames = [_integer(item, where + ".frames") for item in table["frames"]]
            if not stream.frames:
                raise ImageError(f"{where}.frames: empty frame set")
        if "offsets_ns" in table:
            stream.offsets_ns = [_integer(item, where + ".offsets_ns") for item in table["offsets_ns"]]
    elif "frames" in table or "offsets_ns" in table or "period_ns" in table:
        raise ImageError(f"{where}: frames, offsets_ns and period_ns belong to cyclic sets")

    stamps = table.get("stamp", [])
    if not isinstance(stamps, list) or not set(stamps) <= {"seq", "time"}:
        raise ImageError(f"{where}.stamp: a list of 'seq' and 'time'")
    stream.stamp_seq = "seq" in stamps
    stream.stamp_time = "time" in stamps
    for key in ("seq_offset", "time_offset", "ip_offset"):
        setattr(stream, key, _integer(table.get(key, 0), f"{where}.{key}", 0, OFFSET_LIMIT - 1))

    checksum = table.get("checksum", "none")
    if checksum not in CHECKSUM_KINDS:
        raise ImageError(f"{where}.checksum: one of {', '.join(CHECKSUM_KINDS)}")
    stream.csum_kind = CHECKSUM_KINDS[checksum]
    stream.keep_fcs = bool(table.get("keep_fcs", False))
    _rewrite(stream, table, where, profiles, image_format)
    return stream


def load_definition(path):
    path = Path(path)
    try:
        with open(path, "rb") as handle:
            document = tomllib.load(handle)
    except OSError as exc:
        raise ImageError(f"cannot read definition {path}: {exc.strerror}") from None
    except tomllib.TOMLDecodeError as exc:
        raise ImageError(f"{path}: {exc}") from None

    _check_keys(document, {"scenario", "captures", "ports", "groups", "profiles", "streams", "layout"},
                str(path))

    scenario = document.get("scenario", {})
    _check_keys(scenario, {"go_time_ns", "stop_time_ns", "image_format"}, "scenario")
    image_format = _integer(scenario.get("image_format", FORMAT_FLAGS), "scenario.image_format",
                            FORMAT_OLD, FORMAT_FLAGS)
    go_time_ns = _integer(scenario.get("go_time_ns", 0), "scenario.go_time_ns")
    stop_time_ns = scenario.get("stop_time_ns")
    if stop_time_ns is not None:
        stop_time_ns = _integer(stop_time_ns, "scenario.stop_time_ns")

    captures = {}
    for name, entry in document.get("captures", {}).items():
        if isinstance(entry, str):
            entry = {"file": entry}
        _check_keys(entry, {"file", "fcs"}, f"captures.{name}")
        if "file" not in entry:
            raise ImageError(f"captures.{name}: missing file")
        captures[name] = Capture(name, path.parent / entry["file"], entry.get("fcs"))

    ports = [Port(group=p) for p in range(NUM_PORTS)]
    for key, entry in document.get("ports", {}).items():
        if not key.isdigit() or int(key) >= NUM_PORTS:
            raise ImageError(f"ports.{key}: ports are numbered 0 to {NUM_PORTS - 1}")
        where = f"ports.{key}"
        _check_keys(entry, {"speed", "group", "tx_enable"}, where)
        port = ports[int(key)]
        port.speed = entry.get("speed", 1000)
        if port.speed not in (100, 1000):
            raise ImageError(f"{where}.speed: 100 or 1000, not {port.speed!r}")
        port.group = _integer(entry.get("group", port.group), where + ".group", 0, NUM_GROUPS - 1)
        port.tx_enable = bool(entry.get("tx_enable", True))

    rates = [RATE_ONE] * NUM_GROUPS
    for key, entry in document.get("groups", {}).items():
        if not key.isdigit() or int(key) >= NUM_GROUPS:
            raise ImageError(f"groups.{key}: groups are numbered 0 to {NUM_GROUPS - 1}")
        rates[int(key)] = _rate(entry, f"groups.{key}")

    profiles = _profiles(document.get("profiles", {}), image_format)

    tables = document.get("streams", [])
    if len(tables) > MAX_STREAMS:
        raise ImageError(f"{len(tables)} streams defined, the stream table holds {MAX_STREAMS}")
    streams = [_stream(index, table, captures, profiles, image_format) for index, table in enumerate(tables)]
    if not streams:
        raise ImageError(f"{path}: no streams defined")

    # Forcing one bank is for measuring the controller at its worst, never for a real image
    layout = document.get("layout", {})
    _check_keys(layout, {"bank"}, "layout")
    bank = None
    if "bank" in layout:
        bank = _integer(layout["bank"], "layout.bank", 0, 3)

    return Definition(captures, ports, rates, streams, go_time_ns, stop_time_ns, path, bank, image_format,
                      [profiles[number] for number in sorted(profiles)])
