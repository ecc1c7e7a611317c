"""Receive side of one port: error classes, match rules, counters and the latency histogram."""

import itertools
import zlib
from dataclasses import dataclass, field

PREAMBLE = 0x55
SFD = 0xD5
NUM_RULES = 16
NUM_COUNTERS = 256
NUM_BINS = 32
FIRST_RULE_COUNTER = 10
COUNTER_MASK = (1 << 64) - 1
# open frames of one port whose choices the reads are checked against
OPEN_LIMIT = 1 << 16

GOOD, GOOD_BYTES, CRC, ALIGNMENT, SYMBOL, DRIBBLE, RUNT, OVERSIZED, PAUSES, STAMPED = range(10)
CLASS_COUNTER = {"good": GOOD, "crc": CRC, "alignment": ALIGNMENT, "symbol": SYMBOL, "dribble": DRIBBLE,
                 "runt": RUNT, "oversized": OVERSIZED}

MIN_FRAME = 64
MAX_FRAME = 1518
MAX_TAGGED = 1522
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_SERVICE_VLAN = 0x88A8
TAG_TPIDS = (ETHERTYPE_VLAN, ETHERTYPE_SERVICE_VLAN)
MAX_TAGS = 2
ETHERTYPE_MAC_CONTROL = 0x8808
OPCODE_PAUSE = 0x0001

REG_LAT_CTRL = 0x004
REG_RULES = 0x900


class ReceiveError(Exception):
    pass


@dataclass
class Burst:
    """One carrier event as the PHY drives it, RX_DV asserted throughout.

    data holds the whole bytes from the first preamble byte on. At 100 Mb/s
    lead_nibble puts one 0x5 nibble before them and odd_nibble one more nibble
    after them. error_at lists the byte indices of data whose cycles carry
    RX_ER, len(data) naming the odd nibble. start_ns is the time base at the
    first cycle on the pins.
    """
    data: bytes
    gigabit: bool = True
    odd_nibble: bool = False
    error_at: tuple = ()
    start_ns: int = 0
    end_ns: int = 0
    time_valid: bool = True
    lead_nibble: bool = False


@dataclass
class Rule:
    offset: int = 0
    value: int = 0
    mask: int = 0
    index: int = 0
    chain: bool = False
    enable: bool = False

    def control(self):
        return ((self.offset & 0x7FF) | (self.index & 0xFF) << 16 | int(self.chain) << 24
                | int(self.enable) << 31)

    def set_control(self, word):
        self.offset = word & 0x7FF
        self.index = (word >> 16) & 0xFF
        self.chain = bool(word >> 24 & 1)
        self.enable = bool(word >> 31 & 1)


@dataclass
class LatencyRule:
    offset: int = 0
    rule: int = 0
    enable: bool = False

    def control(self):
        return (self.offset & 0x7FF) | (self.rule & 0xF) << 16 | int(self.enable) << 31

    def set_control(self, word):
        self.offset = word & 0x7FF
        self.rule = (word >> 16) & 0xF
        self.enable = bool(word >> 31 & 1)


def frame_start(data):
    """Index of the first byte after the SFD, or None for a carrier event without one."""
    index = 0
    while index < len(data) and data[index] == PREAMBLE:
        index += 1
    if index == 0 or index >= len(data) or data[index] != SFD:
        return None
    return index + 1


def nibbles(burst):
    """The nibbles of a 100 Mb/s burst in wire order, low nibble first."""
    values = [PREAMBLE & 0xF] if burst.lead_nibble else []
    for value in burst.data:
        values += [value & 0xF, value >> 4]
    return values + ([0xA] if burst.odd_nibble else [])


def nibble_start(values):
    """Index of the first nibble after the SFD at 100 Mb/s, which is found
    nibble by nibble as a 0xD right after preamble nibbles of 0x5."""
    index = 0
    while index < len(values) and values[index] == PREAMBLE & 0xF:
        index += 1
    if index == 0 or index >= len(values) or values[index] != SFD >> 4:
        return None
    return index + 1


def split_burst(burst):
    """Frame bytes after the SFD, whether a half byte trails them, whether
    RX_ER came after the SFD, and the SFD's position in byte times from the
    first cycle on the pins."""
    if burst.gigabit:
        if burst.odd_nibble or burst.lead_nibble:
            raise ReceiveError("a half byte cannot be received at 1000 Mb/s")
        start = frame_start(burst.data)
        if start is None:
            return None
        symbol = any(index >= start for index in burst.error_at)
        return bytes(burst.data[start:]), False, symbol, start - 1
    values = nibbles(burst)
    start = nibble_start(values)
    if start is None:
        return None
    lead = int(burst.lead_nibble)
    symbol = False
    for index in burst.error_at:
        # RX_ER of byte i is driven with its low nibble, or with the odd nibble
        position = lead + (2 * index if index < len(burst.data) else 2 * len(burst.data))
        symbol |= position >= start
    body = values[start:]
    frame = bytes(body[2 * index] | body[2 * index + 1] << 4 for index in range(len(body) // 2))
    return frame, len(body) % 2 == 1, symbol, (start - 2) / 2


def fcs_good(frame):
    return len(frame) >= 4 and zlib.crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


def ethertype(frame):
    return int.from_bytes(frame[12:14], "big") if len(frame) >= 14 else None


def classify(burst):
    """Class of a burst and its frame bytes (destination address through FCS).

    The class is None for a carrier event without an SFD, which is no frame.
    """
    split = split_burst(burst)
    if split is None:
        return None, b""
    frame, odd, symbol, _ = split
    size = len(frame)

    if symbol:
        return "symbol", frame
    if odd:
        return ("dribble" if fcs_good(frame) else "alignment"), frame
    if size < MIN_FRAME:
        return "runt", frame
    if size > (MAX_TAGGED if ethertype(frame) == ETHERTYPE_VLAN else MAX_FRAME):
        return "oversized", frame
    if not fcs_good(frame):
        return "crc", frame
    return "good", frame


def receive_time(burst):
    """t_rx on the pins: the SFD's byte time less 7 byte times, which is the
    first preamble byte when the preamble is the usual seven bytes."""
    byte_ns = 8 if burst.gigabit else 80
    return burst.start_ns + round((split_burst(burst)[3] - 7) * byte_ns)


def is_pause(frame):
    return ethertype(frame) == ETHERTYPE_MAC_CONTROL and int.from_bytes(frame[14:16], "big") == OPCODE_PAUSE


def tag_bytes(frame):
    """Bytes of the tags at byte 12 that the latency offset skips, up to two."""
    skipped = 0
    while skipped < 4 * MAX_TAGS and len(frame) >= 14 + skipped \
            and int.from_bytes(frame[12 + skipped:14 + skipped], "big") in TAG_TPIDS:
        skipped += 4
    return skipped


def rule_hits(rules, frame):
    """Hit of every rule on a good frame, its chain included."""
    hits = []
    usable = len(frame) - 4
    for number, rule in enumerate(rules):
        hit = rule.enable and rule.offset + 4 <= usable
        if hit:
            word = int.from_bytes(frame[rule.offset:rule.offset + 4], "big")
            hit = (word ^ rule.value) & rule.mask == 0
        if hit and rule.chain and number > 0:
            hit = hits[number - 1]
        hits.append(hit)
    return hits


def latency_bin(latency_ns):
    """Histogram bin of a latency of zero or more."""
    if latency_ns < 0:
        raise ReceiveError(f"latency {latency_ns} ns is negative")
    return min(NUM_BINS - 1, (latency_ns // 8).bit_length())


@dataclass
class FrameResult:
    """What one burst did to the port, for reads taken while frames arrive."""
    start_ns: int
    end_ns: int
    kind: str
    size: int
    counters: dict = field(default_factory=dict)
    bins: tuple = ()
    rejected: int = 0
    latency_ns: int = None
    ambiguous: bool = False


class ReceivePort:
    """Counters, rules and histogram of one port.

    The design's rx-domain time base lags a few rx cycles behind the time
    base, and its SFD is seen a few cycles after the pins. Neither is
    specified, so a latency is known only to within lag_ns either side, and
    a stamped frame whose window spans two bins (or zero) is listed in
    ambiguous rather than counted.
    """

    def __init__(self, lag_ns=0):
        self.rules = [Rule() for _ in range(NUM_RULES)]
        self.latency = LatencyRule()
        self.lag_ns = lag_ns
        self.counters = [0] * NUM_COUNTERS
        self.histogram = [0] * NUM_BINS
        self.lat_rejected = 0
        self.results = []
        self.ambiguous = []
        self.open = []

    def write(self, offset, value):
        """A register write at an rx domain offset."""
        if offset == REG_LAT_CTRL:
            self.latency.set_control(value)
            return
        rule, field_offset = divmod(offset - REG_RULES, 0x10)
        if not 0 <= rule < NUM_RULES or field_offset not in (0, 4, 8):
            raise ReceiveError(f"offset {offset:#x} is no writable receive register")
        if field_offset == 0:
            self.rules[rule].set_control(value)
        elif field_offset == 4:
            self.rules[rule].value = value
        else:
            self.rules[rule].mask = value

    def judge(self, burst, rules=None, latency=None):
        """What a burst does to the port under the given rules and latency
        rule (the port's own by default), without counting it. None for a
        carrier event without an SFD."""
        rules = self.rules if rules is None else rules
        rule = self.latency if latency is None else latency
        kind, frame = classify(burst)
        if kind is None:
            return None
        result = FrameResult(burst.start_ns, burst.end_ns, kind, len(frame))
        result.counters[CLASS_COUNTER[kind]] = 1
        if kind != "good":
            return result

        result.counters[GOOD_BYTES] = len(frame)
        if is_pause(frame):
            result.counters[PAUSES] = 1
        hits = rule_hits(rules, frame)
        for index in sorted({item.index for item, hit in zip(rules, hits) if hit}):
            if index >= FIRST_RULE_COUNTER:
                result.counters[index] = result.counters.get(index, 0) + 1

        offset = rule.offset + tag_bytes(frame)
        if not (rule.enable and hits[rule.rule] and offset + 8 <= len(frame) - 4):
            return result
        result.counters[STAMPED] = 1
        stamp = int.from_bytes(frame[offset:offset + 8], "big")
        latency = receive_time(burst) - stamp
        result.latency_ns = latency
        low, high = latency - self.lag_ns, latency + self.lag_ns
        if not burst.time_valid or high < 0:
            result.rejected = 1
        elif low < 0 or latency_bin(low) != latency_bin(high):
            result.ambiguous = True
        else:
            result.bins = (latency_bin(latency),)
        return result

    def count(self, result):
        """Add a judged frame to the counters, the histogram and LAT_REJECTED."""
        self.results.append(result)
        for index, amount in result.counters.items():
            self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK
        for number in result.bins:
            self.histogram[number] += 1
        self.lat_rejected += result.rejected
        if result.ambiguous:
            self.ambiguous.append(result)

    def receive(self, burst):
        result = self.judge(burst)
        if result is not None:
            self.count(result)
        return result

    def receive_open(self, choices):
        """A frame that counts as exactly one of choices, each a judged frame
        or None for a frame that is not counted at all."""
        self.open.append(list(choices))
        for result in choices:
            if result is not None and result.ambiguous:
                self.ambiguous.append(result)

    def settle(self, reads, extra=None):
        """Check reads (register name to value) against the counts, with each
        open frame taking one of its choices and extra (name to amount) added
        to the model. Returns the registers that no choice explains, or an
        empty list when one choice for every open frame explains all of them
        together."""
        names = sorted(reads)
        extra = extra or {}
        base = [self.value(name) + extra.get(name, 0) for name in names]
        options = [[tuple(result_amount(result, name) if result else 0 for name in names) for result in choices]
                   for choices in self.open]
        size = 1
        for choices in options:
            size *= len(choices)
        if size > OPEN_LIMIT:
            raise ReceiveError(f"{len(options)} open frames give {size} combinations, more than {OPEN_LIMIT}")

        wanted = [reads[name] for name in names]
        for combination in itertools.product(*options):
            if all((base[column] + sum(choice[column] for choice in combination)) & COUNTER_MASK == wanted[column]
                   for column in range(len(names))):
                return []

        # report each register against the values it can take alone
        problems = []
        for column, name in enumerate(names):
            reachable = {base[column]}
            for option in options:
                reachable = {value + choice[column] for value in reachable for choice in option}
            if wanted[column] not in reachable:
                problems.append(f"{name} is {wanted[column]}, model " + " or ".join(str(value) for value in sorted(reachable)))
        return problems or ["no one choice for the open frames explains every register read together"]

    def value(self, name):
        """Value of COUNTER.i, HIST.b or LAT_REJECTED after every burst so far."""
        kind, _, number = name.partition(".")
        if kind == "COUNTER":
            return self.counters[int(number)]
        if kind == "HIST":
            return self.histogram[int(number)]
        if kind == "LAT_REJECTED":
            return self.lat_rejected
        raise ReceiveError(f"unknown receive register {name}")

    def bounds(self, name, settled_ns, until_ns):
        """Least and greatest value a register may read at an instant between
        settled_ns and until_ns. A frame counts for certain once it has ended
        before settled_ns and may count once it has ended before until_ns."""
        low = high = 0
        for result in self.results:
            amount = result_amount(result, name)
            if not amount:
                continue
            if result.end_ns < settled_ns:
                low += amount
            if result.end_ns <= until_ns:
                high += amount
        return low, high


def result_amount(result, name):
    """Increment that a frame gave to COUNTER.i, HIST.b or LAT_REJECTED."""
    kind, _, number = name.partition(".")
    if kind == "COUNTER":
        return result.counters.get(int(number), 0)
    if kind == "HIST":
        return result.bins.count(int(number))
    if kind == "LAT_REJECTED":
        return result.rejected
    raise ReceiveError(f"unknown receive register {name}")
