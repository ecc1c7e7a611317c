"""Replay of a scenario to per-port departures.

Every port keeps a heap of its streams keyed by (s, stream), so popping it gives
the ring order, and we walk the tx cycles in which something can change: a head
frame becomes ready, a peer launches or an event takes effect. At each such
cycle the group decision is made exactly as the launch arbiter makes it, from
the head and second entries of every port.

Decisions
---------
- Rings and watermarks are never behind. Every entry is in its ring by the time
  it is needed, so no watermark ever holds a frame and no frame waits for data.
  LATE_DATA is therefore always zero here. A dropped entry needs no data, as
  in the transmitter, and the model has no report path, so a run of drops is
  never paced by one.
- Event tx cycles are time base cycle counts, so an event takes effect at
  time base tx_cycle x 8 ns. Events of one cycle are applied in file order,
  before that cycle's launch decision.
- A dropped entry leaves at the first grid point at or after its E, which
  counts the gap from the last frame actually sent and any pause, and it never
  waits for peers. An entry whose drop nothing can undo leaves earlier, at the
  first grid point at or after its s less DROP_LEAD_NS, whatever the gap and
  a pause. Those are the non-first entries of a stream in the seen set while
  the port is down or the stream is dropping, the non-first entries of a
  stream not in the set, and the entries with s before the last link-up once
  the port is up. Such an entry counts from
  DOWN_CYCLES after a link-down or UP_CYCLES after a link-up that makes it
  so. While a port is down, an entry also leaves, whatever the gap and a
  pause, at the first grid point T from the link-down on at which s lies
  before T + 16 and the port is down in T and T + 8, because any return comes
  after its s then. The model reads the coming link-up from the event list,
  as the transmitter reads it two cycles ahead. The next leave of a port, sent
  or dropped, is at least DROP_CYCLES tx cycles after a drop or a marker and
  LAUNCH_CYCLES after a launch, on the grid. After a launch rule 2 holds every
  frame longer than that. DROP_LEAD_NS is 20,800, so the entries that can be
  ahead of a frame in its port (at most 519) leave before its s as certain
  drops, 24 ns apart at 1000 Mb/s and 40 ns at 100 Mb/s, and the frame leaves
  at that s.
- The dropping state after link-up covers the streams of the port that are
  under way, from their first entry until their final one, the last-of-set
  entry of the last loop that the scheduler flags FINAL, or their end marker.
  A stream leaves it when its first-of-set entry launches or its final entry
  or marker leaves. A first-of-set entry dropped because the port was down
  after its s puts its stream into the state instead, so the stream stays
  silent for the rest of that pass, and so does a non-first entry of a stream
  not in the set, which is dropped.
  A tx reset reaches the model as a link drop on every port, and the set lives
  through it, as the transmitter's does. The transmitter's rings lose their
  entries at the reset, which the model, having no rings, plays as drops. A
  lost FINAL entry or marker thus takes its stream out of the set, as the
  marker that the scheduler writes again for it after the reset does in the
  transmitter. A stream whose entries were all lost is in the model's set
  from its first lost entry, and in the transmitter's from its first entry
  after the reset, which is not first of set and joins the set dropping, so
  the departures agree. A stream number armed again is not played, so the
  model has no end of one run that takes a later run out of the set.
  A stream cut by a stop event gets a marker in place of its first entry above
  the stop limit, with that entry's s. The marker takes no k of its own. It
  carries the k that the next frame of its port with the same s will take, and
  the frames behind it are counted as if it were not there. The marker leaves
  at the first grid point its port has free, whatever its s, the gap and a
  pause, as a drop that is not reported, counted or given a sequence
  number. Until it is passed over it bounds its peers at its key. The stop
  time stands for a stop-all and ends the streams without a marker, as nothing
  that leaves after it is compared. A port with transmit enable off is down for
  the whole run and link events on it are ignored.
- A port that is down holds no peer. An entry with s before the port's last
  link-up is dropped whatever its stream's state, because the port was down
  after its s. Every other port holds its peers with its sent frames, dropping
  or not. A head that will be dropped is passed over and
  the entry behind it bounds in its place, but only from PASS_CYCLES after the
  port's previous launch and PASS_DROP_CYCLES after its previous drop, because
  the arbiter's sampled keys show the new head no earlier. Until then the head
  bounds at its own key.
- A frame launched before a link-down is counted as sent in full. Pauses run
  on while a port is down, and a pause of 0 quanta ends the running one.
- A time_load event gives the decision time of the load cycle (tx_cycle) and
  of the cycle after it (to_cycle). The new time base holds for 4 cycles, so a
  pause keeps the time it has left beyond the hold, counted from to_cycle, and
  one with nothing left ends. The end of the last frame is forgotten, as no
  frame is on the wire at a load. Times after a load are taken in the new time
  base, so only a forward load can be played through.
- A frame is short-gapped when the end of the previous frame plus the minimum
  gap is later than s and later than the end of the last pause that took effect
  before its launch, both taken as they are, not rounded to the grid. A pause
  that starts after s but while the gap still holds the frame sets E, so such a
  frame is not counted.
- Slip statistics count sent frames only. The histogram bin is the bit length
  of slip / 8 (floor), saturated at 15, so bin 0 holds slips below 8 ns.
- The UDP header is found from the IHL of the stored IPv4 header. The IPv4
  header checksum is adjusted without the 0 to 0xFFFF rule, and CSUM_IPID_UDP
  writes the identification field on every frame of the stream.
- The stop time (from --until, else stop_time_ns) ends every stream before its
  first entry with s at or after it. A stream that loops forever needs one or
  a stop event.
- A stop event of a stream at tx cycle c sets its stop limit L = 8c + H. The
  stream keeps every entry with s at or below L and ends before its first entry
  above L, whenever the walk reaches that entry, because the scheduler cannot
  have popped anything above L by the stop. The first stop of a stream counts,
  and a stop of a stream that the port does not carry is an error. A stream
  ended this way reports the state "stopped".
- Every length from 0 to 2,047 is sent. A frame shorter than 60 bytes is
  padded with zeros to 60 before the FCS, unless its FCS is kept as stored, and
  BYTES_SENT counts the bytes after the SFD.
- A rewritten frame takes its wire length W from the stored length, bit 6 and
  the stream's VLAN mode, and W alone sets its end, its gap and BYTES_SENT. The
  departure's length stays the stored length, which the launch report carries.
- A stream with a VLAN mode but no profile is edited as with a profile of zeros,
  so no address is replaced and set writes a TCI of 0.
- The command line refuses a scenario whose registers.txt sets up other streams,
  port settings, groups or rates than streams.json. Without registers.txt the
  table in streams.json is used alone.
- Every departure carries holds_peers, true for a sent frame and false for a
  dropped entry. A frame whose port was down at any time from its s to its
  leave is dropped, so every sent frame could hold its group.
"""

import bisect
import heapq
from collections import deque

from .scenario import (FLAG_FIRST, FLAG_KEEP_FCS, FLAG_LAST, LOOKAHEAD_NS, MEMORY_BYTES,
                       NUM_PORTS, ScenarioError, unpack_descriptor)
from .stamp import Profile, plan_edit, stamp_frame, tag_mismatch

TICK_NS = 8
PREAMBLE_BYTES = 8
FCS_BYTES = 4
GAP_BYTES = 12
SLIP_BINS = 16
FIXED_MASK = (1 << 80) - 1
NO_KEY = (1 << 80, 0)
PASS_CYCLES = 5
PASS_DROP_CYCLES = 3
DROP_CYCLES = 3
LAUNCH_CYCLES = 4
DROP_LEAD_NS = 20800
DOWN_CYCLES = 3
UP_CYCLES = 0
LOAD_HOLD_CYCLES = 4


def read_descriptor_set(memory, first_desc):
    descriptors = []
    addr = first_desc * 16
    while True:
        if addr + 16 > MEMORY_BYTES:
            raise ScenarioError(f"descriptors from {first_desc * 16:#x} run off the end of memory")
        descriptor = unpack_descriptor(memory.read(addr, 16))
        descriptors.append(descriptor)
        if descriptor.flags & FLAG_LAST:
            return descriptors
        addr += 16


class Entry:
    __slots__ = ("port", "stream", "seq", "s", "k", "descriptor", "final", "marker")

    def __init__(self, port, stream, seq, s, descriptor, final, marker=False):
        self.port = port
        self.stream = stream
        self.seq = seq
        self.s = s
        self.k = 0
        self.descriptor = descriptor
        self.final = final
        self.marker = marker

    @property
    def key(self):
        return (self.s, self.k)

    @property
    def first(self):
        return not self.marker and bool(self.descriptor.flags & FLAG_FIRST)


class StreamPlayer:
    def __init__(self, row, descriptors, rate, until, stop_limit=None):
        self.row = row
        self.id = row["id"]
        self.port = row["port"]
        self.descriptors = descriptors
        self.rate = rate
        self.until = until
        self.stop_limit = stop_limit
        self.cursor = row["start_ns"] << 16 | row["start_frac"]
        self.index = 0
        self.loops_left = row["loops"] or None
        self.seq = 0
        self.state = "active"
        self.more = True
        self.ending = False
        self._check_end()

    @property
    def s(self):
        return self.cursor >> 16

    def take(self):
        if self.ending:
            self.more = False
            return Entry(self.port, self.id, self.seq, self.s, None, False, marker=True)
        descriptor = self.descriptors[self.index]
        entry = Entry(self.port, self.id, self.seq, self.s, descriptor, False)
        self.seq = (self.seq + 1) & 0xFFFFFFFF

        # 48 x 32 product added in 64.16, truncated like the scheduler
        self.cursor = (self.cursor + descriptor.delay * self.rate) & FIXED_MASK

        self.index += 1
        if self.index == len(self.descriptors):
            self.index = 0
            if self.loops_left is not None:
                self.loops_left -= 1
                if self.loops_left == 0:
                    self.more = False
                    self.state = "finished"
                    entry.final = True
        self._check_end()
        return entry

    def _check_end(self):
        if not self.more:
            return
        if self.until is not None and self.s >= self.until:
            self.more = False
        elif self.stop_limit is not None and self.s > self.stop_limit:
            self.ending = True
            self.state = "stopped"


class PortQueue:
    def __init__(self, players):
        self.heap = [(player.s, player.id, player) for player in players if player.more]
        heapq.heapify(self.heap)
        self.buffer = deque()
        self.last_s = None
        self.last_k = 0

    def _fill(self, count):
        while len(self.buffer) < count and self.heap:
            _, stream, player = self.heap[0]
            entry = player.take()
            if player.more:
                heapq.heapreplace(self.heap, (player.s, stream, player))
            else:
                heapq.heappop(self.heap)
            k = self.last_k + 1 if entry.s == self.last_s else 0
            entry.k = k
            if not entry.marker:
                self.last_s = entry.s
                self.last_k = k
            self.buffer.append(entry)

    def head(self):
        if not self.buffer:
            self._fill(1)
        return self.buffer[0] if self.buffer else None

    def second(self):
        self._fill(2)
        return self.buffer[1] if len(self.buffer) > 1 else None

    def pop(self):
        return self.buffer.popleft()


class PortState:
    def __init__(self, number, config, queue):
        self.number = number
        self.gigabit = config["speed"] == 1000
        self.byte_ns = 8 if self.gigabit else 80
        self.bit_ns = self.byte_ns // 8
        self.grid = 8 if self.gigabit else 40
        self.group = config["group"]
        self.enabled = config["tx_enable"]
        self.queue = queue

        self.down = not self.enabled
        self.gap_ready = 0
        self.next_slot = 0
        self.pause_end = 0
        self.marked = set()
        self.seen = set()
        self.pass_from = 0
        self.up_since = 0
        self.down_since = 0
        self.up_times = []

        self.frames_sent = 0
        self.bytes_sent = 0
        self.tag_mismatches = 0
        self.short_gaps = 0
        self.dropped = 0
        self.pauses = 0
        self.slip_max = 0
        self.slip_sum = 0
        self.slip_count = 0
        self.slip_hist = [0] * SLIP_BINS

    @property
    def holding(self):
        return not self.down

    def drops(self, entry):
        return (self.down or entry.marker or entry.s < self.up_since
                or (not entry.first and (entry.stream in self.marked or entry.stream not in self.seen)))

    def ceil_grid(self, time):
        return -(-time // self.grid) * self.grid

    def certain_from(self, entry):
        """Time from which the entry is dropped whatever happens next, or None."""
        if not entry.first and not entry.marker and entry.stream not in self.seen:
            return 0
        if entry.stream in self.seen and not entry.first:
            if entry.stream in self.marked:
                return 0
            if self.down:
                return self.down_since + DOWN_CYCLES * TICK_NS
        if not self.down and entry.s < self.up_since:
            return self.up_since + UP_CYCLES * TICK_NS
        return None

    def next_up(self, floor):
        """Time of the port's first link-up at or after floor, or None."""
        index = bisect.bisect_left(self.up_times, floor)
        return self.up_times[index] if index < len(self.up_times) else None

    def window_time(self, entry, floor):
        """Decision at which a down port drops the entry because any return comes after its s."""
        if not self.down:
            return None
        time = self.ceil_grid(max(floor, self.down_since, entry.s // TICK_NS * TICK_NS - TICK_NS, self.next_slot))
        back = self.next_up(floor)
        if back is not None and back <= time + TICK_NS:
            return None
        return time

    def ready_time(self, entry, floor):
        if entry.marker:
            return self.ceil_grid(max(floor, self.next_slot))
        time = self.ceil_grid(max(floor, entry.s, self.gap_ready, self.next_slot))
        if time < self.pause_end:
            time = self.ceil_grid(self.pause_end)
        certain = self.certain_from(entry)
        if certain is not None:
            time = min(time, self.ceil_grid(max(floor, entry.s - DROP_LEAD_NS, self.next_slot, certain)))
        window = self.window_time(entry, floor)
        if window is not None:
            time = min(time, window)
        return time

    def apply(self, event, now):
        kind = event["kind"]
        if kind == "time_load":
            rest = self.pause_end - now - LOAD_HOLD_CYCLES * TICK_NS
            self.pause_end = event["to_cycle"] * TICK_NS + rest if 0 <= rest < 1 << 30 else 0
            self.gap_ready = 0
        elif kind == "pause":
            # A new pause replaces whatever is left of the current one.
            self.pause_end = now + event["quanta"] * 512 * self.bit_ns
            self.pauses += 1
        elif not self.enabled:
            return
        elif kind == "link_down":
            if not self.down:
                self.down_since = now
            self.down = True
        elif kind == "link_up" and self.down:
            self.down = False
            self.up_since = now
            self.marked |= self.seen

    def retire(self, entry):
        waited = not self.down and entry.s < self.up_since
        if entry.final or entry.marker:
            self.seen.discard(entry.stream)
            self.marked.discard(entry.stream)
            return
        stray = not entry.first and entry.stream not in self.seen
        self.seen.add(entry.stream)
        if (entry.first and waited) or stray:
            self.marked.add(entry.stream)
        elif entry.first and not self.down:
            self.marked.discard(entry.stream)


class Replay:
    def __init__(self, scenario, until=None, sink=None):
        self.scenario = scenario
        config = scenario.config
        self.until = until if until is not None else config["stop_time_ns"]
        self.go_time = config["go_time_ns"]
        self.refused = []
        self.players = []
        self.departures = []
        self.emit = sink or self.departures.append

        stop_limits = {}
        for event in sorted(scenario.events, key=lambda item: item["tx_cycle"]):
            if event["kind"] == "stop":
                stop_limits.setdefault(event["stream"], (event["port"], event["tx_cycle"] * TICK_NS + LOOKAHEAD_NS))

        by_port = [[] for _ in range(NUM_PORTS)]
        for row in sorted(config["streams"], key=lambda item: item["id"]):
            stop = stop_limits.pop(row["id"], None)
            if row["start_ns"] < self.go_time + LOOKAHEAD_NS:
                if stop is not None:
                    raise ScenarioError(f"stream {row['id']} was refused at the go and cannot be stopped")
                self.refused.append(row["id"])
                continue
            if stop is not None and stop[0] != row["port"]:
                raise ScenarioError(f"stop of stream {row['id']} names port {stop[0]}, the stream plays on {row['port']}")
            stop_limit = stop[1] if stop is not None else None
            if row["loops"] == 0 and self.until is None and stop_limit is None:
                raise ScenarioError(f"stream {row['id']} plays until stopped, so a stop time is needed")
            group = config["ports"][row["port"]]["group"]
            player = StreamPlayer(row, read_descriptor_set(scenario.memory, row["first_desc"]),
                                  config["rates"][group], self.until, stop_limit)
            self.players.append(player)
            by_port[row["port"]].append(player)

        if stop_limits:
            raise ScenarioError(f"stop of stream {min(stop_limits)}, which is not in the table")
        self.rows = {player.id: player.row for player in self.players}
        self.profiles = {entry["index"]: Profile.from_table(entry) for entry in config["profiles"]}
        self.ports = [PortState(number, config["ports"][number], PortQueue(by_port[number]))
                      for number in range(NUM_PORTS)]
        self.groups = {}
        for port in self.ports:
            self.groups.setdefault(port.group, []).append(port)
        self.events = sorted(((event["tx_cycle"] * TICK_NS, order, event)
                              for order, event in enumerate(scenario.events) if event["kind"] != "stop"),
                             key=lambda item: item[:2])
        for time, _, event in self.events:
            if event["kind"] == "link_up" and self.ports[event["port"]].enabled:
                self.ports[event["port"]].up_times.append(time)

    def run(self):
        event_index = 0
        floor = 0
        blocked = set()
        while True:

            # next cycle where anything can change
            times = []
            if event_index < len(self.events):
                times.append(self.events[event_index][0])
            for port in self.ports:
                head = port.queue.head()
                if head is not None and port.number not in blocked:
                    times.append(port.ready_time(head, floor))
                if head is not None and blocked and port.pass_from >= floor and port.drops(head):
                    times.append(port.pass_from)
            if not times:
                break
            now = min(times)

            while event_index < len(self.events) and self.events[event_index][0] <= now:
                _, _, event = self.events[event_index]
                target = self.ports[event["port"]]
                target.apply(event, now)
                event_index += 1

            # own readiness of every head
            drops = []
            candidates = []
            for port in self.ports:
                head = port.queue.head()
                if head is None or port.ready_time(head, now) != now:
                    continue
                if port.drops(head):
                    drops.append(port)
                else:
                    candidates.append(port)

            # group decision
            launches = []
            for port in candidates:
                key = port.queue.head().key
                for peer in self.groups[port.group]:
                    if peer is port or not peer.holding:
                        continue
                    peer_head = peer.queue.head()
                    if peer_head is None:
                        continue
                    if peer in candidates or (peer.drops(peer_head) and now >= peer.pass_from):
                        second = peer.queue.second()
                        block = second.key if second is not None else NO_KEY
                    else:
                        block = peer_head.key
                    if block <= key:
                        break
                else:
                    launches.append(port)

            for port in drops:
                self._drop(port, now)
            for port in launches:
                self._launch(port, now)

            changed = bool(drops or launches)
            blocked = set() if changed else {port.number for port in candidates}
            floor = now + TICK_NS

        return self.departures

    def _drop(self, port, now):
        entry = port.queue.pop()
        port.next_slot = now + DROP_CYCLES * TICK_NS
        port.pass_from = now + PASS_DROP_CYCLES * TICK_NS
        if not entry.marker:
            port.dropped += 1
            self.emit(self._record(entry, now, True, False, b""))
        port.retire(entry)

    def _launch(self, port, now):
        entry = port.queue.pop()
        descriptor = entry.descriptor
        port.pass_from = now + PASS_CYCLES * TICK_NS
        port.next_slot = now + LAUNCH_CYCLES * TICK_NS
        short_gap = port.gap_ready > max(entry.s, port.pause_end)

        row = self.rows[entry.stream]
        profile = self.profiles[row["profile"]] if row["profile"] is not None else None
        stored_length = descriptor.length + (4 if descriptor.flags & FLAG_KEEP_FCS else 0)
        stored = self.scenario.memory.read(descriptor.byte_addr, stored_length)
        frame = stamp_frame(stored, descriptor.flags, entry.seq, now, row["seq_offset"],
                            row["time_offset"], row["ip_offset"], row["csum_kind"],
                            row["vlan_mode"], profile)
        wire_bytes = plan_edit(descriptor.length, descriptor.flags, row["vlan_mode"],
                               profile is not None).wire_length + FCS_BYTES
        if len(frame) != wire_bytes:
            raise ScenarioError(f"stream {entry.stream} seq {entry.seq}: {len(frame)} bytes built "
                                f"for a wire length of {wire_bytes - FCS_BYTES}")

        end = now + (PREAMBLE_BYTES + wire_bytes) * port.byte_ns
        port.gap_ready = end + GAP_BYTES * port.byte_ns
        port.frames_sent += 1
        port.bytes_sent += wire_bytes
        port.short_gaps += short_gap
        port.tag_mismatches += tag_mismatch(stored, descriptor.length, descriptor.flags, row["vlan_mode"])

        slip = now - entry.s
        port.slip_max = max(port.slip_max, slip)
        port.slip_sum += slip
        port.slip_count += 1
        port.slip_hist[min(SLIP_BINS - 1, (slip >> 3).bit_length())] += 1

        self.emit(self._record(entry, now, False, short_gap, frame))
        port.retire(entry)

    @staticmethod
    def _record(entry, now, dropped, short_gap, frame):
        return {"port": entry.port, "stream": entry.stream, "seq": entry.seq,
                "sched_time": entry.s, "launch_time": now, "dropped": dropped,
                "short_gap": short_gap, "length": entry.descriptor.length,
                "frame": frame.hex(), "holds_peers": not dropped}

    def summary(self):
        ports = []
        for port in self.ports:
            ports.append({"FRAMES_SENT": port.frames_sent, "BYTES_SENT": port.bytes_sent,
                          "SHORT_GAPS": port.short_gaps, "DROPPED": port.dropped,
                          "PAUSES": port.pauses, "LATE_DATA": 0, "TAG_MISMATCH": port.tag_mismatches,
                          "SLIP_MAX": port.slip_max,
                          "SLIP_SUM": port.slip_sum, "SLIP_COUNT": port.slip_count,
                          "SLIP_HIST": list(port.slip_hist)})
        streams = []
        for player in self.players:
            streams.append({"id": player.id, "state": player.state, "seq": player.seq,
                            "loops_left": player.loops_left})
        for stream in self.refused:
            streams.append({"id": stream, "state": "refused", "seq": 0, "loops_left": None})
        streams.sort(key=lambda item: item["id"])
        return {"refused": len(self.refused), "ports": ports, "streams": streams}


def replay(scenario, until=None, sink=None):
    """Run a scenario. Departures go to sink one by one if given, else into the returned list."""
    engine = Replay(scenario, until, sink)
    departures = engine.run()
    return departures, engine.summary()
