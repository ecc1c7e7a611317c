#!/usr/bin/env python3
"""Steps of a top-level run around the simulation: model input, counter checks, corruption."""

import argparse
import copy
import json
import re
import shutil
import sys
import tomllib
import zlib
from pathlib import Path

NUM_PORTS = 4
LOOKAHEAD_NS = 100_000
# The testbench logs a link event at the decision's time base plus the planner's lead
LAUNCH_LEAD_CYCLES = 7
FIRST_ANSWER_NS = 2_500
# A stop write reaches the scheduler within this time of its AT, bridge stalls included
STOP_TAKEN_NS = 20_000
COUNTERS = ("FRAMES_SENT", "SHORT_GAPS", "DROPPED", "PAUSES", "LATE_DATA", "SLIP_MAX", "SLIP_COUNT")
CHANNELS = "AB"
SLIP_BINS = 16
RING_DEPTH = 512

# The rx-domain time base lags the tx one and the SFD is seen a few cycles
# after the pins, neither by a specified amount, so a latency is judged to
# within this many rx cycles. A frame is in the counters 128 rx cycles after
# RX_DV falls at the latest.
RX_LAG_CYCLES = 12
RX_SETTLE_CYCLES = 128
# A clear is a pass of 289 rx cycles from the write reaching the port, and
# after a reset the port reads the reset kind 8 rx cycles after the release.
RX_CLEAR_CYCLES = 289
RX_RESET_KIND_CYCLES = 8
# Time valid is low from the tx cycle of a time-base jump for 66 tx cycles.
# The rx domain sees the level through the tx register and up to three of
# its own cycles, so a frame is judged to within that and RX_LAG_CYCLES.
TIME_INVALID_NS = 66 * 8
TIME_VALID_CROSSING_CYCLES = 4

RX_OFFSET_LAT_CTRL = 0x004
RX_OFFSET_CTRL = 0x010
RX_OFFSET_EVENTS = 0x014
RX_OFFSET_RULES = 0x900
RX_OFFSET_RULES_END = 0xA00
REG_TIME_CTRL = 0x100010


class CheckError(Exception):
    pass


def read_summary(folder):
    path = folder / "tb_summary.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing, the simulation did not finish")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        values[fields[0]] = int(fields[1])
    for key in ("go_time_ns", "errors"):
        if key not in values:
            raise CheckError(f"{path}: {key} is missing")
    return values


def case_options(folder):
    with open(folder / "case.toml", "rb") as handle:
        return tomllib.load(handle).get("compare", {})


def model_input(folder):
    """Copy the scenario for the model with the go time and events the design gave."""
    summary = read_summary(folder)
    if summary["go_time_ns"] < 0:
        raise CheckError("the design never started a go")
    target = folder / "model"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(folder / "scenario", target)
    streams = json.loads((target / "streams.json").read_text())
    streams["go_time_ns"] = summary["go_time_ns"]
    apply_later_gos(folder, summary, target, streams)
    options = case_options(folder)
    if "stop_time_ns" in options:
        streams["stop_time_ns"] = options["stop_time_ns"]
    (target / "streams.json").write_text(json.dumps(streams, indent=1) + "\n")
    events = folder / "events.json"
    if not events.is_file():
        raise CheckError(f"{events} is missing")
    document = json.loads(events.read_text())
    if options.get("rejoin_after_lookahead", False):
        rejoin_after_tx_reset(folder, document["events"], options.get("time_restart", False))
    check_stop_events(folder, document["events"])
    extra = options.get("events", [])
    document["events"] = sorted(document["events"] + extra, key=lambda item: item["tx_cycle"])
    (target / "events.json").write_text(json.dumps(document, indent=1) + "\n")
    print(f"model input: go at {summary['go_time_ns']} ns, {len(document['events'])} events")


def later_go_table(folder):
    with open(folder / "case.toml", "rb") as handle:
        return tomllib.load(handle).get("later_go", [])


def refused_arms(folder):
    with open(folder / "case.toml", "rb") as handle:
        return set(tomllib.load(handle).get("refused_arms", []))


def apply_later_gos(folder, summary, target, streams):
    """The model knows one go. A stream that a later go releases plays as if the
    first go had released it, unless its start is earlier than that go's time
    plus H, and then it is refused there. Streams that no go releases (a GO with
    bit 1 set or a refused GO write) and refused ones leave the model's table
    and registers, and the refusals are added to the model's REFUSED."""
    table = later_go_table(folder)
    releasing = [go for go in table if go.get("value", 1) == 1 and go.get("status", 0) == 0]
    if "go_count" not in summary:
        raise CheckError("tb_summary.txt gives no go_count")
    started = summary["go_count"]
    go_times = [summary["go_time_ns"]] + [summary[f"go_time_ns_{number}"] for number in range(2, started + 1)]

    # Streams whose arm write the scheduler refuses are never armed.
    removed = refused_arms(folder)

    # With model_from_go the model starts at that go, and the streams of earlier gos,
    # played on a time base that a load has since moved, are left out.
    first = case_options(folder).get("model_from_go", 1)
    if first > 1:
        if first > started:
            raise CheckError(f"model_from_go is {first}, the design started {started} gos")
        later = {stream for go in table[first - 2:] for stream in go.get("streams", [])}
        removed.update(row["id"] for row in streams["streams"] if row["id"] not in later)
        streams["go_time_ns"] = go_times[first - 1]
        print(f"model from go {first} at {go_times[first - 1]} ns")
    refused = 0
    for go in table:
        if go in releasing:
            # A go the design did not start is played as the case expects it, with no refusal.
            index = 1 + releasing.index(go)
            go_time = go_times[index] if index < len(go_times) else 0
            for row in streams["streams"]:
                if row["id"] in go.get("streams", []) and row["start_ns"] < go_time + LOOKAHEAD_NS:
                    removed.add(row["id"])
                    refused += 1
        else:
            removed.update(go.get("streams", []))
    streams["streams"] = [row for row in streams["streams"] if row["id"] not in removed]

    # The model checks that the register writes arm exactly its streams.
    path = target / "registers.txt"
    kept = []
    for line in path.read_text().splitlines():
        fields = line.split()
        address = int(fields[1], 16)
        if 0x200000 <= address < 0x208000 and (address - 0x200000) // 0x20 in removed:
            continue
        kept.append(line)
    path.write_text("\n".join(kept) + "\n")
    (folder / "later_go.json").write_text(json.dumps({"go_times_ns": go_times, "refused": refused,
                                                      "not_played": sorted(removed),
                                                      "expected_gos": 1 + len(releasing)}) + "\n")
    if table or removed:
        print(f"later gos: judged at {go_times[1:]} ns, {refused} refused, streams {sorted(removed)} not played")


def check_stop_events(folder, events):
    """Every stop the case writes must appear once in the design's events, taken by
    the scheduler between its AT and STOP_TAKEN_NS later, and no other stop."""
    with open(folder / "case.toml", "rb") as handle:
        stops = {stop["stream"]: stop["at_ns"] for stop in tomllib.load(handle).get("stops", [])}
    logged = {}
    for event in events:
        if event["kind"] != "stop":
            continue
        if event["stream"] in logged:
            raise CheckError(f"stream {event['stream']} was stopped twice")
        logged[event["stream"]] = event["tx_cycle"] * 8
    if set(logged) != set(stops):
        raise CheckError(f"the design stopped streams {sorted(logged)}, the case stops {sorted(stops)}")
    for stream, taken in sorted(logged.items()):
        if not stops[stream] <= taken <= stops[stream] + STOP_TAKEN_NS:
            raise CheckError(f"stream {stream}: stop written at {stops[stream]} ns was taken at {taken} ns")
        print(f"stop of stream {stream}: written at {stops[stream]} ns, taken at {taken} ns, "
              f"limit {taken + LOOKAHEAD_NS} ns")


def rejoin_after_tx_reset(folder, events, time_restart=False):
    """A tx reset clears the rings, which hold every entry up to the lookahead.

    The model has no rings, so a port's return after a tx reset is moved to
    the end of the lookahead from the reset, the first point at which the
    scheduler can hand tx a first-of-set entry again.

    With time_restart the reset is a tx PLL relock, after which the time base
    counts again from zero while the heaps keep their keys. Events logged after
    the reset carry the new time, so they are told from earlier ones by their
    place in the log rather than by their time, and the reset's own time is
    the time base of the tx cycle before it (tx_before in resets.txt).
    """
    path = folder / "resets.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    asserts = [int(line.split()[2]) for line in lines if line.startswith("tx assert")]
    if not asserts:
        raise CheckError("the case expects a tx reset and none was seen")
    if time_restart:
        before = [int(line.split()[1]) for line in lines if line.startswith("tx_before")]
        if len(asserts) != 1 or len(before) != 1:
            raise CheckError("time_restart expects exactly one tx reset with its time before the relock")
        reset_ns = before[0]
        downs = [index for index, event in enumerate(events) if event["kind"] == "link_down"
                 and event.get("reset", False)]
        if len(downs) != NUM_PORTS:
            raise CheckError("time_restart: the tx reset did not log a link drop on every port")
        for event in events[downs[0]:downs[-1] + 1]:
            event["tx_cycle"] = reset_ns // 8 + LAUNCH_LEAD_CYCLES
        for event in events[downs[-1] + 1:]:
            event["tx_cycle"] = max(event["tx_cycle"], (reset_ns + LOOKAHEAD_NS) // 8 + 1)
        print(f"time restart: relock at {reset_ns} ns of the old time base, "
              f"{len(events) - downs[-1] - 1} later events from {reset_ns + LOOKAHEAD_NS} ns")
        return
    for event in events:
        if event["kind"] != "link_up":
            continue
        for reset_ns in asserts:
            if event["tx_cycle"] * 8 > reset_ns:
                event["tx_cycle"] = max(event["tx_cycle"], (reset_ns + LOOKAHEAD_NS) // 8 + 1)


def frames_cut_by_reset(folder, wanted):
    """Frames that a tx reset cut on the wire. Each must be a shorter start of the
    model's frame, and there must be exactly as many as the case expects. Their
    records then carry the model's bytes, so that the rest of the frame is compared."""
    model = model_by_key(read_records(folder / "departures.jsonl"))
    lines = []
    count = 0
    for line in (folder / "observed.jsonl").read_text().splitlines():
        record = json.loads(line)
        if record.get("cut", False):
            count += 1
            wanted_record = model.get(departure_key(record))
            sent = bytes.fromhex(record["frame"])
            full = bytes.fromhex(wanted_record["frame"]) if wanted_record else b""
            if wanted_record is None or wanted_record["dropped"] or not (len(sent) < len(full)
                                                                           and full.startswith(sent)):
                raise CheckError(f"{describe_key(record)}: the frame cut by the tx reset is not a shorter start "
                                 "of the model's frame")
            print(f"cut by the tx reset: {describe_key(record)} after {len(sent)} of {len(full)} bytes")
            record["frame"] = wanted_record["frame"]
            record["cut_after_bytes"] = len(sent)
            line = json.dumps(record)
        lines.append(line)
    if count != wanted:
        raise CheckError(f"{count} frames were cut by the tx reset, the case expects {wanted}")
    (folder / "observed.jsonl").write_text("".join(item + "\n" for item in lines))


def cut_departures(folder):
    """Keep the departures that the case compares (all, or those launched before a cut)."""
    options = case_options(folder)
    cut = options.get("launched_before_ns")
    sent_only = options.get("sent_only", False)
    played = None
    if options.get("model_from_go", 1) > 1:
        played = {row["id"] for row in json.loads((folder / "model" / "streams.json").read_text())["streams"]}
    ended, opened = stream_ends(options)
    if "frames_cut_at_reset" in options:
        frames_cut_by_reset(folder, options["frames_cut_at_reset"])
    for name in ("departures.jsonl", "observed.jsonl"):
        source = folder / name
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        kept = []
        for line in source.read_text().splitlines():
            record = json.loads(line)
            if cut is not None and record["launch_time"] >= cut:
                continue
            if sent_only and record["dropped"]:
                continue
            if played is not None and record["stream"] not in played:
                continue
            if name == "departures.jsonl" and record["launch_time"] >= ended.get(record["stream"], record["launch_time"] + 1):
                continue
            window = opened.get(record["stream"])
            if name == "observed.jsonl" and window and window[0] <= record["launch_time"] < window[1]:
                continue
            kept.append(line)
        (folder / ("compared_" + name)).write_text("".join(item + "\n" for item in kept))


def stream_ends(options):
    """The streams that a sched or mem reset ends, with the launch time from which the
    model's departures of each are left out. The design's are kept, so that any frame of
    such a stream after that time is an extra departure. With open_ns the design's
    departures within that time of the cut are left out as well, for a decision that
    the flush may or may not have discarded."""
    ended, opened = {}, {}
    for number, item in enumerate(options.get("cut_streams", [])):
        if not {"at_ns", "streams"} <= set(item) <= {"at_ns", "streams", "open_ns"}:
            raise CheckError(f"compare.cut_streams[{number}] needs at_ns and streams, and may give open_ns")
        for stream in item["streams"]:
            ended[stream] = item["at_ns"]
            if "open_ns" in item:
                opened[stream] = (item["at_ns"], item["at_ns"] + item["open_ns"])
    return ended, opened


def check_order_only(folder):
    """Cases whose hooks delay launches on purpose are held to the group order
    and to the model's departures per port, not to its launch times."""
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
    from jcrmodel.compare import check_order, read_departures, split_ports
    groups = [port["group"] for port in json.loads((folder / "model" / "streams.json").read_text())["ports"]]
    observed = read_departures(folder / "observed.jsonl")
    expected = read_departures(folder / "departures.jsonl")
    problems = check_order(observed, groups)
    for port, (wanted, seen) in enumerate(zip(split_ports(expected), split_ports(observed))):
        if [(item.stream, item.seq, item.dropped) for item in wanted] != \
           [(item.stream, item.seq, item.dropped) for item in seen]:
            problems.append(f"port {port}: departures differ from the model's in stream, seq or dropped")
    for line in problems:
        print(f"  order: {line}")
    print(f"order only: {len(observed)} observed departures, {len(problems)} problems")
    return 1 if problems else 0


def check_posts(folder):
    """A posted launch time is a lower bound that must never exceed the launch
    time the rule gives, which is the model's launch time of that departure."""
    expected = [json.loads(line) for line in (folder / "departures.jsonl").read_text().splitlines()]
    observed = [json.loads(line) for line in (folder / "observed.jsonl").read_text().splitlines()]
    problems = []
    checked = 0
    by_key = {departure_key(record): record for record in expected}
    for port in range(NUM_PORTS):
        for record in (record for record in observed if record["port"] == port):
            model = by_key.get(departure_key(record))
            if model is None or model["dropped"]:
                continue
            if "posted" not in record:
                raise CheckError("observed.jsonl carries no posted times")
            if record["posted"] < 0:
                continue
            checked += 1
            if record["posted"] > model["launch_time"] and ignored_after_drop(folder, model, record):
                print(f"  posted: port {port} stream {record['stream']} seq {record['seq']}: stale post "
                      f"{record['posted']} after a link drop in its group, ignored")
                continue
            if record["posted"] > model["launch_time"]:
                problems.append(f"port {port} stream {record['stream']} seq {record['seq']}: posted "
                                f"{record['posted']}, launch by the rule {model['launch_time']}")
    for line in problems[:10]:
        print(f"  posted: {line}")
    print(f"posted times: {checked} checked, {len(problems)} later than the rule")
    return 1 if problems else 0


def ignored_after_drop(folder, model, record):
    """A post assumes the entries before it were sent, so after a link drop on any port of
    the group it can be later than the rule, and the launch side must then ignore it. It
    passes only if such a drop was logged by the model's launch and the frame still left at
    the model's launch time."""
    ports = json.loads((folder / "model" / "streams.json").read_text())["ports"]
    events = json.loads((folder / "model" / "events.json").read_text())["events"]
    group = ports[model["port"]]["group"]
    dropped = any(event["kind"] == "link_down" and ports[event["port"]]["group"] == group
                  and event["tx_cycle"] * 8 <= model["launch_time"]
                  for event in events)
    return dropped and record["launch_time"] == model["launch_time"]


def check_first_answers(folder):
    """An access refused around a reset must be served within 1 us of the
    release, plus the time the access takes over the bridge. Counters of an rx
    domain answer only after their clear pass of 256 rx cycles."""
    reads = folder / "reads.txt"
    resets = folder / "resets.txt"
    answers = [line.split() for line in reads.read_text().splitlines() if line.startswith("first_answer")]
    if not answers:
        return 0
    releases = [int(line.split()[2]) for line in resets.read_text().splitlines() if " release " in line]
    ports = json.loads((folder / "scenario" / "streams.json").read_text())["ports"]
    speeds = [port["speed"] for port in ports]
    problems = 0
    for _, address, _, refusals, answered in answers:
        before = [release for release in releases if release <= int(answered)]
        if not before:
            print(f"  first answer: {address} answered at {answered} ns with no reset released before it")
            problems += 1
            continue
        delay = int(answered) - max(before)
        print(f"first answer: {address} answered {delay} ns after the release, after {refusals} refusals")
        limit = FIRST_ANSWER_NS
        domain = int(address, 16) >> 20
        if domain >= 4:
            limit += 256 * (8 if speeds[domain - 4] == 1000 else 40)
        if int(refusals) and delay > limit:
            print(f"  first answer: later than {limit} ns")
            problems += 1
    return 1 if problems else 0


def check_later_gos(folder):
    """Every later GO write must end with the status the case gives (0 unless
    said otherwise), and the design must start one go for each that releases."""
    table = later_go_table(folder)
    if not table:
        return 0
    reads = folder / "reads.txt"
    statuses = {}
    for line in reads.read_text().splitlines():
        fields = line.split()
        if fields[0].startswith("GO."):
            statuses[fields[0]] = int(fields[3])
    problems = []
    for number, go in enumerate(table, 2):
        name = f"GO.{number}"
        wanted = go.get("status", 0)
        if name not in statuses:
            problems.append(f"{name} write was not logged")
        elif statuses[name] != wanted:
            problems.append(f"{name} write of {go.get('value', 1)} ended with status {statuses[name]}, "
                            f"expected {wanted}")
    expected = json.loads((folder / "later_go.json").read_text())["expected_gos"]
    started = read_summary(folder)["go_count"]
    if started != expected:
        problems.append(f"the design started {started} gos, the case expects {expected}")
    for line in problems:
        print(f"  counter: {line}")
    print(f"later gos: {len(table)} written, {started} gos started, {len(problems)} problems")
    return 1 if problems else 0


def check_slip_reads(folder):
    """With slip_read_within_cycles, every sched reset release must be followed by
    a slip register access that the slip loop takes within that many sched cycles."""
    within = case_options(folder).get("slip_read_within_cycles")
    if within is None:
        return 0
    path = folder / "slip_accesses.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing, slip register accesses were not logged")
    accesses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        accesses.append((int(fields[0], 16), int(fields[1]), int(fields[2])))
    releases = [int(line.split()[2]) for line in (folder / "resets.txt").read_text().splitlines()
                if line.startswith("sched release")]
    if not releases:
        raise CheckError("the case reads slip registers after a sched reset and none was released")
    problems = 0
    for release in releases:
        after = [item for item in accesses if item[2] >= release]
        if not after:
            print(f"  counter: no slip register access after the sched release at {release} ns")
            problems += 1
            continue
        address, cycles, _ = after[0]
        print(f"slip reads: first access ({address:05x}) {cycles} sched cycles after the release at {release} ns")
        if cycles > within:
            print(f"  counter: first slip register access {cycles} sched cycles after the release, "
                  f"later than {within}")
            problems += 1
    return 1 if problems else 0


def check_watermarks(folder):
    """Logged WATERMARK reads, named WATERMARK.P.LABEL with WATERMARK.P.LABEL.HI for
    bits 63:32. Each must be at most the time base at the reply of its low word plus
    H, and those named in watermark_at_most at most the value given there."""
    bounds = case_options(folder).get("watermark_at_most", {})
    reads = {}
    for line in (folder / "reads.txt").read_text().splitlines():
        fields = line.split()
        if fields[0].startswith("WATERMARK."):
            reads[fields[0]] = (int(fields[2], 16), int(fields[4]))
    if not reads and not bounds:
        return 0
    problems = [f"{name} was not read" for name in sorted(set(bounds) - set(reads))]
    checked = 0
    for name, (low, now) in sorted(reads.items()):
        if name.endswith(".HI"):
            continue
        if name + ".HI" not in reads:
            problems.append(f"{name} was read without its high word")
            continue
        value = reads[name + ".HI"][0] << 32 | low
        checked += 1
        if value > now + LOOKAHEAD_NS:
            problems.append(f"{name} reads {value}, above now + H = {now + LOOKAHEAD_NS}")
        if name in bounds and value > bounds[name]:
            problems.append(f"{name} reads {value}, above {bounds[name]}")
    for line in problems:
        print(f"  counter: {line}")
    print(f"watermarks: {checked} reads checked, {len(problems)} problems")
    return 1 if problems else 0


def check_max_slip(folder):
    """With max_slip_ns, every sent departure of the streams named there must leave at most
    that many ns after its s (the 16 ns of the requirements for a frame that nothing holds)."""
    bounds = case_options(folder).get("max_slip_ns", {})
    if not bounds:
        return 0
    observed = [json.loads(line) for line in (folder / "observed.jsonl").read_text().splitlines()]
    problems, checked = [], 0
    for record in observed:
        bound = bounds.get(str(record["stream"]))
        if bound is None or record["dropped"]:
            continue
        checked += 1
        if record["launch_time"] - record["sched_time"] > bound:
            problems.append(f"port {record['port']} stream {record['stream']} seq {record['seq']}: left "
                            f"{record['launch_time'] - record['sched_time']} ns after its s, more than {bound}")
    if checked == 0:
        problems.append("no sent departure of the streams in max_slip_ns")
    for line in problems:
        print(f"  counter: {line}")
    print(f"slip bounds: {checked} departures checked, {len(problems)} problems")
    return 1 if problems else 0


def check_same_instant(folder):
    """With same_instant, sent frames of the named streams that share one s on different
    ports must launch within within_ns of each other (8 ns for gigabit ports)."""
    option = case_options(folder).get("same_instant")
    if not option:
        return 0
    streams = set(option["streams"])
    bound = option["within_ns"]
    observed = [json.loads(line) for line in (folder / "observed.jsonl").read_text().splitlines()]
    instants = {}
    for record in observed:
        if record["stream"] in streams and not record["dropped"]:
            instants.setdefault(record["sched_time"], []).append(record)
    problems, checked = [], 0
    for s, records in sorted(instants.items()):
        if len({record["port"] for record in records}) < 2:
            continue
        checked += 1
        first = min(records, key=lambda record: record["launch_time"])
        last = max(records, key=lambda record: record["launch_time"])
        spread = last["launch_time"] - first["launch_time"]
        if spread > bound:
            problems.append(f"s {s}: port {last['port']} stream {last['stream']} seq {last['seq']} left {spread} ns "
                            f"after port {first['port']} stream {first['stream']} seq {first['seq']}, more than {bound}")
    if checked == 0:
        problems.append(f"no s with sent frames of streams {sorted(streams)} on two ports")
    for line in problems:
        print(f"  counter: {line}")
    print(f"same instant: {checked} instants checked, {len(problems)} problems")
    return 1 if problems else 0


def check_wire_counts(folder):
    """With wire_counters, FRAMES_SENT and BYTES_SENT of every port must count the
    frames the PHY model saw on the pins over the whole run, and their bytes."""
    if not case_options(folder).get("wire_counters", False):
        return 0
    summary = read_summary(folder)
    reads = read_registers(folder)
    problems = []
    for port in range(NUM_PORTS):
        for name, key in (("FRAMES_SENT", "wire_frames"), ("BYTES_SENT", "wire_bytes")):
            if f"{key}_{port}" not in summary:
                raise CheckError(f"tb_summary.txt gives no {key}_{port}")
            wanted = summary[f"{key}_{port}"] & 0xFFFFFFFF
            read = reads.get(f"{name}.{port}")
            if read is None:
                problems.append(f"{name}.{port} was not read")
            elif read != wanted:
                problems.append(f"{name}.{port} is {read}, the pins carried {wanted}")
    for line in problems:
        print(f"  counter: {line}")
    print(f"wire counters: {' '.join(str(summary[f'wire_frames_{port}']) for port in range(NUM_PORTS))} "
          f"frames on the pins, {len(problems)} differences")
    return 1 if problems else 0


def check_counters(folder):
    """Counters the host logged at the end against the model's summary."""
    failed = check_first_answers(folder) | check_posts(folder) | check_later_gos(folder) | check_slip_reads(folder)
    failed |= check_watermarks(folder) | check_wire_counts(folder) | check_max_slip(folder)
    failed |= check_same_instant(folder)
    if not case_options(folder).get("counters", True):
        print("counters: not compared in this case")
        return failed
    model = json.loads((folder / "model_summary.json").read_text())
    reads = read_registers(folder)
    problems = []
    for port in range(NUM_PORTS):
        for name in COUNTERS:
            key = f"{name}.{port}"
            if key not in reads:
                problems.append(f"{key} was not read")
                continue
            wanted = model["ports"][port][name] & 0xFFFFFFFF
            if reads[key] != wanted:
                problems.append(f"{key} is {reads[key]}, model {wanted}")

        # read only when a stream sets or strips tags
        for name in ("TAG_MISMATCH", "BYTES_SENT"):
            key = f"{name}.{port}"
            if key in reads and reads[key] != model["ports"][port][name] & 0xFFFFFFFF:
                problems.append(f"{key} is {reads[key]}, model {model['ports'][port][name]}")
    refused = model["refused"] + later_refusals(folder)
    if reads.get("REFUSED") != refused:
        problems.append(f"REFUSED is {reads.get('REFUSED')}, model {refused}")
    for line in problems:
        print(f"  counter: {line}")
    print(f"counters: {len(problems)} differences")
    return 1 if problems or failed else 0


def later_refusals(folder):
    path = folder / "later_go.json"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return json.loads(path.read_text())["refused"]


def read_words(folder):
    """Per channel, SDRAM words read and written on the pins and rows
    activated, sampled from the go. Each sample is (time, [A counts], [B counts])."""
    path = folder / "sdram_words.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing, the SDRAM words were not sampled")
    samples = []
    previous = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 1 + 3 * len(CHANNELS) or not all(field.isdigit() for field in fields):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        values = [int(field) for field in fields]
        if any(now < before for now, before in zip(values, previous)):
            raise CheckError(f"{path}:{number}: time or a count goes backwards")
        previous = values
        samples.append((values[0], values[1:4], values[4:7]))
    if len(samples) < 2:
        raise CheckError(f"{path}: fewer than two samples")
    return samples


def read_registers(folder):
    """Values of the L lines in reads.txt by name."""
    values = {}
    path = folder / "reads.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        if fields[0] != "first_answer":
            values[fields[0]] = int(fields[2], 16)
    return values


def read_logged(folder):
    """Values of the L lines in reads.txt by name, the 64-bit ones joined."""
    values = read_registers(folder)
    for name in [name for name in values if name.endswith(".HI")]:
        low = name[:-3]
        if low in values:
            values[low] |= values.pop(name) << 32
    return values


def wall_time(folder):
    """Wall time of the simulation from the simulator's closing report."""
    match = re.search(r"\$finish at \S+; walltime ([0-9.]+) s", (folder / "sim.log").read_text())
    if not match:
        raise CheckError(f"{folder / 'sim.log'} gives no wall time")
    return float(match.group(1))


def slip_histogram(slips):
    histogram = [0] * SLIP_BINS
    for slip in slips:
        histogram[min(SLIP_BINS - 1, (max(slip, 0) >> 3).bit_length())] += 1
    return histogram


def check_rates(folder):
    """Departures, SDRAM bandwidth and slip of a full-length run, measured over
    a window that leaves out the start and end of the traffic."""
    with open(folder / "case.toml", "rb") as handle:
        case = tomllib.load(handle)
    if "rates" not in case:
        return 0
    margin = case["rates"].get("margin_ns", LOOKAHEAD_NS)
    streams = json.loads((folder / "scenario" / "streams.json").read_text())["streams"]
    active = sorted({row["port"] for row in streams})
    observed = [json.loads(line) for line in (folder / "observed.jsonl").read_text().splitlines()]
    sent = [record for record in observed if not record["dropped"]]
    samples = read_words(folder)
    logged = read_logged(folder)
    simulated = read_summary(folder).get("simulated_ns")
    if simulated is None:
        raise CheckError("tb_summary.txt gives no simulated time")
    wall = wall_time(folder)
    problems = []

    # window
    launches = {port: sorted(record["launch_time"] for record in sent if record["port"] == port)
                for port in active}
    for port in active:
        if not launches[port]:
            raise CheckError(f"port {port} carries streams and sent no frame")
    start = max(times[0] for times in launches.values()) + margin
    end = min(times[-1] for times in launches.values()) - margin
    inside = [sample for sample in samples if start <= sample[0] <= end]
    if len(inside) < 2 or inside[-1][0] - inside[0][0] < margin:
        raise CheckError(f"no window of {margin} ns between {start} and {end} ns holds SDRAM samples")
    first, last = inside[0], inside[-1]
    seconds = (last[0] - first[0]) / 1e9

    # departures
    counts = {port: sum(1 for time in launches[port] if first[0] <= time < last[0]) for port in active}
    for port in active:
        if counts[port] == 0:
            problems.append(f"port {port} sent nothing in the window")
    total = sum(counts.values())

    # SDRAM per channel, against the design's counters
    channel_lines = []
    window_read = 0
    for channel, name in enumerate(CHANNELS):
        read, written, opened = (after - before for after, before in
                                 zip(last[1 + channel], first[1 + channel]))
        window_read += 4 * read
        if read == 0 and total:
            problems.append(f"channel {name} transferred no read word while {total} frames left")
        channel_lines.append(f"{name:>7}  {4 * read / seconds / 1e6:>9.1f}  {4 * written / seconds / 1e6:>10.1f}  "
                             f"{opened / seconds / 1e6:>12.3f}  {read:>10}  {written:>11}  {opened:>9}")
        for counter, column in (("READ_WORDS", 0), ("WRITE_WORDS", 1), ("ACTIVATES", 2)):
            key = f"{counter}.{name}"
            if key not in logged:
                problems.append(f"{key} was not read")
            elif logged[key] != samples[-1][1 + channel][column]:
                problems.append(f"{key} is {logged[key]}, the model of channel {name} counted "
                                f"{samples[-1][1 + channel][column]}")
        if f"REFRESHES.{name}" not in logged:
            problems.append(f"REFRESHES.{name} was not read")
    read_bytes = 4 * (samples[-1][1][0] + samples[-1][2][0])
    frame_bytes = sum(record["length"] for record in sent)
    if read_bytes < frame_bytes:
        problems.append(f"both channels read {read_bytes} bytes, less than the {frame_bytes} bytes of frames sent")

    # slip per port, against the design's own histogram
    slip_lines = []
    for port in range(NUM_PORTS):
        slips = [record["launch_time"] - record["sched_time"] for record in sent if record["port"] == port]
        if not slips:
            continue
        histogram = slip_histogram(slips)
        design = [logged.get(f"SLIP_HIST.{port}.{index}") for index in range(SLIP_BINS)]
        if None in design:
            problems.append(f"SLIP_HIST of port {port} was not read")
        elif design != histogram:
            problems.append(f"port {port}: SLIP_HIST {design} differs from the slips seen {histogram}")
        bins = " ".join(f"{index}:{count}" for index, count in enumerate(histogram) if count)
        slip_lines.append(f"{port:>4}  {len(slips):>6}  {max(slips):>8}  {sum(slips) / len(slips):>9.1f}  {bins}")

    report = [f"window {first[0]} to {last[0]} ns ({seconds * 1e6:.1f} us) of a run of "
              f"{simulated / 1e6:.3f} ms simulated in {wall:.0f} s",
              "",
              "departures a second",
              "   port  frames in window  M/s",
              *(f"{port:>7}  {counts[port]:>16}  {counts[port] / seconds / 1e6:.4f}" for port in active),
              f"    all  {total:>16}  {total / seconds / 1e6:.4f}",
              "",
              "SDRAM per channel in the window (MB of 10^6 bytes)",
              "channel  read MB/s  write MB/s  activates M/s  read words  write words  activates",
              *channel_lines,
              "refreshes over the run: " + ", ".join(f"{name} {logged.get('REFRESHES.' + name, 'missing')}"
                                                     for name in CHANNELS),
              f"read bytes per departure in the window: {window_read / total:.1f}" if total else
              "read bytes per departure in the window: no departure",
              "",
              "slip per port (bin 0 is 0 ns, bin b holds [2^(b-1), 2^b) x 8 ns)",
              "port  frames  slip max  slip mean  histogram (bin:count)",
              *slip_lines]
    (folder / "rates.txt").write_text("\n".join(report + [""] + problems + [f"{len(problems)} problems"]) + "\n")
    for line in report:
        print(f"rates: {line}" if line else "rates:")
    for line in problems:
        print(f"  rates: {line}")
    print(f"rates: {len(problems)} problems")
    return 1 if problems else 0


def is_rx_state(offset):
    """A receive register that the rules or the latency rule are made of."""
    return offset == RX_OFFSET_LAT_CTRL or RX_OFFSET_RULES <= offset < RX_OFFSET_RULES_END


def rx_host_writes(folder):
    """Receive register writes of the host program. Those before the first AT
    are returned as (port, offset, value). Those after it must be WL lines,
    except writes of RX_EVENTS and writes of RX_CTRL without bit 0, which
    change no count. Each timed write gets the window in which it reached its
    port, from the later of its AT and the reply before it to its own reply."""
    host = (folder / "host.txt").read_text().splitlines()
    early, timed = [], []
    started = False
    needs_replies = False
    for number, line in enumerate(host, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "AT":
            started = True
        elif fields[0] in ("W", "WL") and 4 <= int(fields[1], 16) >> 20 < 4 + NUM_PORTS:
            address, value = int(fields[1], 16), int(fields[2], 16)
            offset = address & 0xFFFFF
            if not started:
                early.append(((address >> 20) - 4, offset, value))
            elif fields[0] == "WL":
                needs_replies = True
            elif offset != RX_OFFSET_EVENTS and not (offset == RX_OFFSET_CTRL and not value & 1):
                raise CheckError(f"host.txt:{number}: a receive register written after the start needs a WL line "
                                 "to be modelled")
    if not needs_replies:
        return early, timed

    # logged lines of the host program and of reads.txt in step
    replies = []
    for number, line in enumerate((folder / "reads.txt").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"reads.txt:{number}: cannot read {line!r}")
        replies.append(int(fields[4]))
    started = False
    last_at = last_reply = 0
    logged = 0
    for number, line in enumerate(host, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "AT":
            started = True
            last_at = int(fields[1])
        if fields[0] not in ("L", "WL", "RR"):
            continue
        if logged >= len(replies):
            raise CheckError(f"host.txt:{number}: no logged reply, the host program did not get this far")
        reply = replies[logged]
        logged += 1
        address = int(fields[1], 16)
        if fields[0] == "WL" and started and 4 <= address >> 20 < 4 + NUM_PORTS:
            timed.append({"port": (address >> 20) - 4, "offset": address & 0xFFFFF, "value": int(fields[2], 16),
                          "low": max(last_at, last_reply), "high": reply, "line": number})
        last_reply = reply
    return early, timed


def rx_clock_stops(folder, case):
    """Stops of each port's receive clock as (stop, restart, release of its rx reset), in time base ns."""
    wanted = any(action["action"] == "clockstop" for action in case.get("phy", []))
    path = folder / "rx_clock.txt"
    if not path.is_file():
        if wanted:
            raise CheckError(f"{path} is missing, the receive clock stops were not logged")
        return {}
    releases = {}
    resets_path = folder / "resets.txt"
    if resets_path.is_file():
        for line in resets_path.read_text().splitlines():
            name, edge, time = line.split()
            if name.startswith("rx") and edge == "release":
                releases.setdefault(int(name[2:]), []).append(int(time))
    stops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        port, stop, restart = int(fields[0]), int(fields[1]), int(fields[2])
        if restart < 0:
            raise CheckError(f"rx_clock.txt:{number}: the receive clock of port {port} never ran again")
        if float(fields[4]) - float(fields[3]) < 2_500:
            raise CheckError(f"rx_clock.txt:{number}: a stop shorter than 2.5 us may or may not reset the port, "
                             "which the receive check does not model")
        later = [time for time in releases.get(port, []) if time >= restart]
        if not later:
            raise CheckError(f"port {port}: its receive clock stopped at {stop} ns and no rx reset was released after "
                             f"it came back at {restart} ns")
        stops.setdefault(port, []).append((stop, restart, later[0]))
    return stops


def time_jump(folder, case):
    """The first jump of the time base after the go as (simulated ns, time base before, after), or None."""
    wanted = any(line.split()[:1] == ["W"] and int(line.split()[1], 16) == REG_TIME_CTRL
                 and int(line.split()[2], 16) & 1 for line in case.get("host", {}).get("after", []))
    path = folder / "time_jumps.txt"
    if not path.is_file():
        if wanted:
            raise CheckError(f"{path} is missing, the time base was set and its jump not logged")
        return None
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            sim, before, after = line.split()
            return float(sim), int(before), int(after)
    if wanted:
        raise CheckError("the host set the time base after the go and no jump was seen")
    return None


def burst_fate(record, stops, clears, cycle_ns):
    """counted, lost or either, by the clock stops and clear passes of its port."""
    lag = RX_LAG_CYCLES * cycle_ns
    fate = "counted"
    for stop, restart, release in stops:
        if record["start_ns"] < stop < record["end_ns"]:
            return "lost"
        if stop - (RX_SETTLE_CYCLES + RX_LAG_CYCLES) * cycle_ns <= record["end_ns"] < stop:
            fate = "either"
        if stop <= record["start_ns"] <= release + (RX_RESET_KIND_CYCLES + RX_LAG_CYCLES) * cycle_ns:
            fate = "either"
    for clear in clears:
        first_end = clear["low"] + RX_CLEAR_CYCLES * cycle_ns
        last_end = clear["high"] + RX_CLEAR_CYCLES * cycle_ns
        if record["end_ns"] < first_end - lag:
            return "lost"
        if record["end_ns"] <= last_end + lag:
            fate = "either"
    return fate


def time_validity(record, burst, jump):
    """Whether the time base was valid in the rx domain at the burst's SFD:
    True, False, or None when the SFD lies too close to an edge of the
    invalid span to tell."""
    from jcrmodel.receive import split_burst
    if jump is None:
        return True
    split = split_burst(burst)
    if split is None:
        return True
    byte_ns = 8 if burst.gigabit else 80
    cycle_ns = 8 if burst.gigabit else 40
    after = record["start_sim_ns"] + split[3] * byte_ns - jump[0]
    margin = (RX_LAG_CYCLES + TIME_VALID_CROSSING_CYCLES) * cycle_ns
    if margin <= after and after + margin < TIME_INVALID_NS:
        return False
    if after + margin < 0 or after >= TIME_INVALID_NS + margin:
        return True
    return None


def result_key(result):
    return (tuple(sorted(result.counters.items())), result.bins, result.rejected, result.ambiguous)


def receive_model(folder, bursts, case=None):
    """One receive model per port, with the rule writes of the host program,
    the rule and clear writes made while frames arrive, receive clock stops
    and a jump of the time base."""
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
    from jcrmodel.receive import Burst, ReceivePort
    case = case or {}
    ports = [ReceivePort() for _ in range(NUM_PORTS)]
    early, timed = rx_host_writes(folder)
    for port, offset, value in early:
        ports[port].write(offset, value)
    stops = rx_clock_stops(folder, case)
    jump = time_jump(folder, case)
    if jump is not None and (timed or stops):
        raise CheckError("a time-base jump together with timed receive writes or clock stops is not modelled")
    state_writes = [write for write in timed if is_rx_state(write["offset"])]
    clears = [write for write in timed if write["offset"] == RX_OFFSET_CTRL and write["value"] & 1]
    for write in timed:
        if not is_rx_state(write["offset"]) and write["offset"] not in (RX_OFFSET_CTRL, RX_OFFSET_EVENTS):
            raise CheckError(f"host.txt:{write['line']}: receive offset {write['offset']:#x} is not modelled")
    if (state_writes or clears or stops or jump) and case.get("rx_reads"):
        raise CheckError("reads while frames arrive are not modelled together with timed writes, clock stops "
                         "or a time-base jump")

    summary = {"cut": 0, "open": 0, "lost": 0, "inside": 0, "invalid": 0, "invalid_open": 0}
    for write in state_writes:
        summary["inside"] += any(record["port"] == write["port"] and record["start_ns"] < write["low"]
                                 and write["high"] < record["end_ns"] for record in bursts)
    for record in bursts:
        model = ports[record["port"]]
        cycle_ns = 8 if record["gigabit"] else 40
        model.lag_ns = RX_LAG_CYCLES * cycle_ns
        burst = Burst(bytes.fromhex(record["data"]), record["gigabit"], record["odd"],
                      () if record["error_at"] < 0 else (record["error_at"],),
                      record["start_ns"], record["end_ns"], lead_nibble=record["lead"])
        own_writes = [write for write in state_writes if write["port"] == record["port"]]
        own_stops = stops.get(record["port"], [])
        own_clears = [write for write in clears if write["port"] == record["port"]]
        if not (own_writes or own_stops or own_clears or jump):
            result = model.receive(burst)
            record["class"] = result.kind if result else "none"
            continue

        # the rules in force: writes that reached the port before the frame
        # began, then any prefix of those that may have reached it before
        # its walk
        if jump is not None and "start_sim_ns" not in record:
            raise CheckError("rx_frames.jsonl gives no simulated start times")
        walked = record["end_ns"] + (RX_SETTLE_CYCLES + RX_LAG_CYCLES) * cycle_ns
        before = [write for write in own_writes if write["high"] < record["start_ns"]]
        during = [write for write in own_writes if write not in before and write["low"] <= walked]
        validity = time_validity(record, burst, jump)
        choices = {}
        for applied in range(len(during) + 1):
            rules = ReceivePort()
            rules.rules = [copy.deepcopy(rule) for rule in model.rules]
            rules.latency = copy.deepcopy(model.latency)
            for write in before + during[:applied]:
                rules.write(write["offset"], write["value"])
            for valid in ((True, False) if validity is None else (validity,)):
                burst.time_valid = valid
                result = model.judge(burst, rules.rules, rules.latency)
                if result is not None:
                    choices.setdefault(result_key(result), result)
        burst.time_valid = True
        first = model.judge(burst)
        record["class"] = first.kind if first else "none"
        if not choices:
            continue
        if validity is False and first.latency_ns is not None:
            summary["invalid"] += 1
        if validity is None and first.latency_ns is not None:
            summary["invalid_open"] += 1

        fate = burst_fate(record, own_stops, own_clears, cycle_ns)
        if fate == "lost":
            summary["lost"] += 1
            summary["cut"] += any(record["start_ns"] < stop < record["end_ns"] for stop, _, _ in own_stops)
            continue
        options = list(choices.values()) + ([None] if fate == "either" else [])
        if len(options) == 1:
            model.count(options[0])
        else:
            summary["open"] += 1
            model.receive_open(options)
    return ports, summary


def read_timed(folder):
    """Reads of reads.txt in order, each as (name, value, status, reply time)."""
    reads = []
    for number, line in enumerate((folder / "reads.txt").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"reads.txt:{number}: cannot read {line!r}")
        if fields[0] != "first_answer":
            reads.append((fields[0], int(fields[2], 16), int(fields[3]), int(fields[4])))
    return reads


def check_receive(folder, changed=None):
    """Every receive counter, bin and LAT_REJECTED the host read, against the
    receive model fed with the bursts the PHY models drove."""
    with open(folder / "case.toml", "rb") as handle:
        case = tomllib.load(handle)
    if not any(key in case for key in ("rx", "rx_forward", "rx_rules", "rx_latency")):
        print("receive: not in this case")
        return 0
    path = folder / "rx_frames.jsonl"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    bursts = [json.loads(line) for line in path.read_text().splitlines()]
    prepared = {item["id"]: item for item in json.loads((folder / "rx_prepared.json").read_text())}
    problems = []

    # the bursts the bench drove are those the case asked for
    go_time = read_summary(folder)["go_time_ns"]
    sent = {}
    for record in bursts:
        if record["start_ns"] < go_time and (record["id"] >= 0 or record["id"] <= -2):
            problems.append(f"port {record['port']}: burst {record['id']} started at {record['start_ns']} ns, "
                            f"before the go at {go_time} ns")
        if record["id"] < 0:
            continue
        item = prepared.get(record["id"])
        if item is None or (item["port"], item["data"], item["error_at"], item["odd"], item["lead"]) != \
                (record["port"], record["data"], record["error_at"], record["odd"], record["lead"]):
            problems.append(f"port {record['port']}: burst {record['id']} is not the one prepared")
        sent[item["entry"]] = sent.get(item["entry"], 0) + 1
    for number, entry in enumerate(case.get("rx", [])):
        if sent.get(number, 0) != entry.get("count", 1):
            problems.append(f"rx[{number}]: {sent.get(number, 0)} bursts driven, {entry.get('count', 1)} asked for")

    ports, summary = receive_model(folder, bursts, case)

    # classes worked by hand in the case
    for record in bursts:
        if record["id"] >= 0 and record["class"] != prepared[record["id"]]["expect"]:
            problems.append(f"port {record['port']}: burst {record['id']} is {record['class']} by the model, "
                            f"the case expects {prepared[record['id']]['expect']}")
    for port, model in enumerate(ports):
        for result in model.ambiguous:
            problems.append(f"port {port}: latency {result.latency_ns} ns of the frame at {result.start_ns} ns "
                            f"lies within {model.lag_ns} ns of a bin edge")

    # final reads
    reads = read_timed(folder)
    values = {}
    for name, value, status, _ in reads:
        if status != 0:
            problems.append(f"{name} read with status {status}")
        values[name] = value
    compared = 0
    final = [{} for _ in ports]
    for name in [name for name in values if name.startswith("RX.") and not name.endswith(".HI")]:
        _, port, register = name.split(".", 2)
        if name + ".HI" not in values:
            problems.append(f"{name}.HI was not read")
            continue
        final[int(port)][register] = values[name] | values[name + ".HI"] << 32
        compared += 1
    for port, model in enumerate(ports):
        extra = {}
        if changed and changed.startswith(f"RX.{port}."):
            extra[changed.split(".", 2)[2]] = 1
        if model.open:
            problems += [f"port {port}: {line}" for line in model.settle(final[port], extra)]
            continue
        for register, seen in sorted(final[port].items()):
            wanted = model.value(register) + extra.get(register, 0)
            if seen != wanted:
                problems.append(f"RX.{port}.{register} is {seen}, model {wanted}")
    if compared == 0:
        problems.append("no receive register was read at the end")

    # what the case needs to have happened for its checks to mean anything
    options = case.get("compare", {})
    for key, name, text in (("rx_cut_frames", "cut", "frames cut by a receive clock stop"),
                            ("rx_writes_inside_frames", "inside", "rule writes that reached the port inside a frame"),
                            ("rx_time_invalid_frames", "invalid",
                             "stamped frames whose SFD came surely while the time was not valid")):
        if summary[name] < options.get(key, 0):
            problems.append(f"{summary[name]} {text}, the case needs {options[key]}")

    # counter 9 is the bins and LAT_REJECTED together, in the design's own reads
    for port in range(NUM_PORTS):
        names = [f"RX.{port}.COUNTER.9", f"RX.{port}.LAT_REJECTED"] + [f"RX.{port}.HIST.{index}" for index in range(32)]
        if all(name in values for name in names):
            stamped_frames, *parts = [values[name] | values.get(name + ".HI", 0) << 32 for name in names]
            if stamped_frames != sum(parts):
                problems.append(f"port {port}: counter 9 is {stamped_frames}, the bins and LAT_REJECTED {sum(parts)}")

    # reads while frames arrive, each bounded by its group's mark and its own reply
    live = 0
    mark = None
    for index, (name, value, status, reply) in enumerate(reads):
        if name.startswith("RXMARK."):
            mark = reply
        if not name.startswith("RXLIVE.") or name.endswith(".HI"):
            continue
        _, group, time, port, register = name.split(".", 4)
        high_word = reads[index + 1] if index + 1 < len(reads) else None
        if high_word is None or high_word[0] != name + ".HI":
            problems.append(f"{name}.HI was not read after {name}")
            continue
        if mark is None:
            raise CheckError(f"{name} has no mark read before it")
        port = int(port)
        settle = RX_SETTLE_CYCLES * (8 if case["image"].get("ports", {}).get(str(port), {}).get("speed", 1000)
                                     == 1000 else 40)
        low, high = ports[port].bounds(register, mark - settle, reply)
        seen = value | high_word[1] << 32
        live += 1
        if not low <= seen <= high:
            problems.append(f"{name} read {seen} between {mark} and {reply} ns, model {low} to {high}")

    classes = {}
    for record in bursts:
        classes[record["class"]] = classes.get(record["class"], 0) + 1
    stamped = sum(len([result for result in model.results if result.latency_ns is not None]) for model in ports)
    print(f"receive: {len(bursts)} bursts (" + ", ".join(f"{count} {name}" for name, count in sorted(classes.items()))
          + f"), {stamped} stamped, {compared} registers compared at the end, {live} read while counting")
    if any(summary.values()):
        print(f"receive: {summary['lost']} frames lost ({summary['cut']} cut by a clock stop), {summary['open']} "
              f"that may count in more than one way, {summary['inside']} rule writes inside a frame, "
              f"{summary['invalid']} stamped frames surely and {summary['invalid_open']} perhaps in an invalid time")
    for line in problems[:40]:
        print(f"  receive: {line}")
    print(f"receive: {len(problems)} differences")
    return 1 if problems else 0


def read_records(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return [json.loads(line) for line in path.read_text().splitlines()]


def departure_key(record):
    return (record["port"], record["stream"], record["seq"], record["sched_time"])


def model_by_key(records):
    table = {}
    for record in records:
        if departure_key(record) in table:
            raise CheckError(f"the model gives two departures for {departure_key(record)}")
        table[departure_key(record)] = record
    return table


def describe_key(record):
    return f"port {record['port']} stream {record['stream']} seq {record['seq']} s {record['sched_time']}"


def check_late_launches(folder):
    """No frame may leave later than the launch rule, which is the model's launch time.
    Each compared frame sent by both is checked at its decision and on the pins."""
    model = model_by_key(read_records(folder / "compared_departures.jsonl"))
    problems = []
    checked = 0
    for record in read_records(folder / "compared_observed.jsonl"):
        wanted = model.get(departure_key(record))
        if record["dropped"] or wanted is None or wanted["dropped"]:
            continue
        checked += 1
        latest = max(record["launch_time"], record.get("wire_time", -1))
        if latest > wanted["launch_time"]:
            problems.append(f"{describe_key(record)} leaves at {latest}, later than the rule's "
                            f"{wanted['launch_time']}")
    if not checked:
        raise CheckError("no frame sent by both the design and the model to check for a late launch")
    return checked, problems


def check_wire_cycles(folder):
    """Every compared frame must start on the pins in the cycle the rule names, by the
    time base, neither earlier nor later."""
    model = model_by_key(read_records(folder / "compared_departures.jsonl"))
    problems = []
    checked = 0
    for record in read_records(folder / "compared_observed.jsonl"):
        if record["dropped"]:
            continue
        if record.get("wire_time", -1) < 0:
            problems.append(f"{describe_key(record)} has no start on the pins")
            continue
        wanted = model.get(departure_key(record))
        if wanted is None or wanted["dropped"]:
            continue
        checked += 1
        if record["wire_time"] != wanted["launch_time"]:
            problems.append(f"{describe_key(record)} starts on the pins at {record['wire_time']}, "
                            f"named cycle {wanted['launch_time']}")
    if not checked:
        raise CheckError("no frame sent by both the design and the model to check its launch cycle")
    return checked, problems


def fcs_good(frame):
    return len(frame) > 4 and (zlib.crc32(frame[:-4]) & 0xFFFFFFFF).to_bytes(4, "little") == frame[-4:]


def check_wire_frames(folder):
    """Every frame the pins carried over the whole run, cut or not, must be a frame the
    model sends at that place, byte for byte, with a good FCS."""
    model = model_by_key(read_records(folder / "departures.jsonl"))
    problems = []
    checked = 0
    for record in read_records(folder / "observed.jsonl"):
        if record["dropped"]:
            continue
        checked += 1
        frame = bytes.fromhex(record["frame"])
        if not fcs_good(frame):
            problems.append(f"{describe_key(record)} left at {record['launch_time']} with a bad FCS")
        wanted = model.get(departure_key(record))
        if wanted is None or wanted["dropped"]:
            problems.append(f"{describe_key(record)} left at {record['launch_time']}, a frame the model "
                            "does not send")
        elif bytes.fromhex(wanted["frame"]) != frame:
            problems.append(f"{describe_key(record)} left at {record['launch_time']} with other bytes "
                            "than the model's frame")
    return checked, problems


def check_ring_full(folder, port):
    """A case meant to fill a ring must have filled it, to the level at which the scheduler
    stops writing (one entry is kept spare), and never past its depth. The level is the
    ring's write pointer less the pointer of the slots tx has freed."""
    summary = read_summary(folder)
    key = f"ring_level_max_{port}"
    if key not in summary:
        raise CheckError(f"tb_summary.txt gives no {key}")
    level = summary[key]
    print(f"ring_full: port {port} reached {level} of {RING_DEPTH} entries")
    if level < RING_DEPTH - 1:
        print(f"  mismatch: the ring of port {port} never filled, the case does not test a full ring")
        return 1
    if level > RING_DEPTH:
        print(f"  mismatch: the ring of port {port} held {level} entries, so unlaunched ones were overwritten")
        return 1
    return 0


def check_reset_time(folder, wanted):
    """A case timed against a reset holds only while the reset is asserted where it was timed."""
    path = folder / "resets.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    asserts = [int(line.split()[2]) for line in path.read_text().splitlines()
               if line.split()[1:2] == ["assert"] and line.split()[0] in ("sched", "mem", "tx")]
    if not asserts:
        raise CheckError("the case is timed against a reset and none was seen")
    wanted = wanted if isinstance(wanted, list) else [wanted]
    failed = 0
    for number, time_ns in enumerate(wanted):
        seen = asserts[number] if number < len(asserts) else None
        print(f"reset_at_ns: reset {number + 1} asserted at {seen}, timed for {time_ns}")
        if seen != time_ns:
            print(f"  mismatch: reset {number + 1} was asserted at {seen}, not at {time_ns}, so the case must be retimed")
            failed = 1
    return failed


def check_in_flight(folder, key, wanted):
    """A case timed so that a tx reset meets a port's ring returns (returns_in_flight) or
    posts (posts_in_flight) on their way holds only while at least that many were."""
    port, least = wanted
    path = folder / "sim.log"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if key == "returns_in_flight":
        pattern = re.compile(rf"^tb: tx reset at (\d+) ns: port {port} has (\d+) ring returns in flight")
    else:
        pattern = re.compile(r"^tb: tx reset at (\d+) ns: posts queued for the planner" + r" (\d+)" * NUM_PORTS)
    counts = []
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            counts.append(int(match.group(2 if key == "returns_in_flight" else 2 + port)))
    if not counts:
        raise CheckError(f"sim.log shows no tx reset for {key}")
    print(f"{key}: port {port} had {counts[0]} at the first tx reset, the case needs {least}")
    if counts[0] < least:
        print(f"  mismatch: port {port} had {counts[0]} {key.replace('_', ' ')} at the tx reset, so the case must be retimed")
        return 1
    return 0


def check_link_drop_time(folder, wanted):
    """A case timed against a link drop holds only while the port logs the drop where it was timed."""
    port, time_ns = wanted
    events = json.loads((folder / "events.json").read_text())["events"]
    drops = [event["tx_cycle"] * 8 for event in events if event["kind"] == "link_down" and event["port"] == port]
    if not drops:
        raise CheckError(f"the case is timed against a link drop of port {port} and none was logged")
    print(f"link_down_at_ns: port {port} logged its drop at {drops[0]}, timed for {time_ns}")
    if drops[0] != time_ns:
        print(f"  mismatch: port {port} logged its link drop at {drops[0]}, not at {time_ns}, so the case must be retimed")
        return 1
    return 0


def read_decisions(folder):
    path = folder / "decisions.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def check_arm_ahead(folder, streams):
    """Each named stream must have been armed while a go swept the table at an entry
    below its own, so that the sweep had still to reach it."""
    arms = {}
    for fields in read_decisions(folder):
        if fields[0] == "arm":
            arms.setdefault(int(fields[3]), []).append(fields)
    failed = 0
    for stream in streams:
        if stream not in arms:
            raise CheckError(f"arm_ahead_of_sweep: no arm of stream {stream} was logged")
        _, cycle, time_ns, _, active, index = arms[stream][-1]
        print(f"arm_ahead_of_sweep: stream {stream} armed at {time_ns} ns with a sweep "
              f"{'at entry ' + index if active == '1' else 'not running'}")
        if active != "1" or int(index) >= stream:
            print(f"  mismatch: stream {stream} was not armed ahead of a running sweep, so the case must be retimed")
            failed = 1
    return failed


def check_config_cycles(folder, wanted, speed=False):
    """GROUP_MAP and RATE writes after the go, each decided a given number of sched
    cycles from the clear of SCHED_STATUS bit 4: 0 is the first clear cycle, -1 the
    last locked one. With speed, the same for PORT_CFG speed changes in tx cycles
    from the clear of the port's PORT_STATUS bit 5."""
    go_time = read_summary(folder)["go_time_ns"]
    rows = read_decisions(folder)
    key = "speed_write_cycles" if speed else "config_write_cycles"
    if speed:
        clears = {}
        for fields in rows:
            if fields[0] == "speed_clear":
                clears.setdefault(fields[3], []).append(int(fields[1]))
        writes = [(fields[0], fields[1], fields[2], f"PORT_CFG of port {fields[3]}", fields[4], fields[5],
                   clears.get(fields[3], [])) for fields in rows if fields[0] == "speed" and int(fields[2]) >= go_time]
    else:
        clears = [int(fields[1]) for fields in rows if fields[0] == "lock_clear"]
        writes = [tuple(fields) + (clears,) for fields in rows if fields[0] == "config" and int(fields[2]) >= go_time]
    if len(writes) != len(wanted):
        raise CheckError(f"{key}: {len(writes)} such writes after the go, the case times {len(wanted)}")
    failed = 0
    for (_, cycle, time_ns, address, data, locked, clears), offset_wanted in zip(writes, wanted):
        cycle = int(cycle)
        if locked == "1":
            later = [clear for clear in clears if clear > cycle]
            offset = cycle - later[0] if later else None
        else:
            earlier = [clear for clear in clears if clear <= cycle]
            offset = cycle - earlier[-1] if earlier else None
        print(f"{key}: write of {data} to {address} at {time_ns} ns decided {offset} "
              f"{'tx cycles from the clear of bit 5' if speed else 'sched cycles from the clear of bit 4'}, "
              f"{'locked' if locked == '1' else 'clear'}")
        if offset != offset_wanted:
            print(f"  mismatch: timed for {offset_wanted} cycles, so the case must be retimed")
            failed = 1
    return failed


def check_same_cycle(folder, ports):
    """Frames of the named ports with equal keys (s, k) must launch in one tx cycle,
    and the case must hold at least one such pair to mean anything."""
    records = [record for record in read_records(folder / "compared_observed.jsonl")
               if record["port"] in ports and not record["dropped"]]
    keyed = {}
    last = {}
    for record in records:
        previous_s, previous_k = last.get(record["port"], (None, -1))
        k = previous_k + 1 if record["sched_time"] == previous_s else 0
        last[record["port"]] = (record["sched_time"], k)
        keyed.setdefault((record["sched_time"], k), {})[record["port"]] = record["launch_time"]
    pairs = [times for times in keyed.values() if len(times) == len(ports)]
    split = [times for times in pairs if len(set(times.values())) > 1]
    for times in split[:10]:
        print("  mismatch: equal keys launched apart: " + ", ".join(f"port {port} at {time}"
                                                                    for port, time in sorted(times.items())))
    print(f"same_cycle: ports {sorted(ports)}, {len(pairs)} frames with equal keys on each, {len(split)} launched "
          "in different cycles")
    if not pairs:
        print("  mismatch: no equal keys on these ports, the case does not test launches in one cycle")
        return 1
    return 1 if split else 0


def check_launches(folder):
    """The launch checks a case asks for: late_launch, wire_cycle, wire_frames, link_down_at_ns,
    reset_at_ns and ring_full_port."""
    options = case_options(folder)
    steps = (("late_launch", "later than the rule", check_late_launches),
             ("wire_cycle", "not in the named cycle", check_wire_cycles),
             ("wire_frames", "not the model's frame", check_wire_frames))
    failed = 0
    for key, label, step in steps:
        if not options.get(key, False):
            continue
        checked, problems = step(folder)
        for line in problems[:10]:
            print(f"  mismatch: {line}")
        print(f"{key}: {checked} frames checked, {len(problems)} {label}")
        failed |= bool(problems)
    if "link_down_at_ns" in options:
        failed |= check_link_drop_time(folder, options["link_down_at_ns"])
    if "reset_at_ns" in options:
        failed |= check_reset_time(folder, options["reset_at_ns"])
    if "ring_full_port" in options:
        failed |= check_ring_full(folder, options["ring_full_port"])
    for key in ("returns_in_flight", "posts_in_flight"):
        if key in options:
            failed |= check_in_flight(folder, key, options[key])
    if "arm_ahead_of_sweep" in options:
        failed |= check_arm_ahead(folder, options["arm_ahead_of_sweep"])
    if "config_write_cycles" in options:
        failed |= check_config_cycles(folder, options["config_write_cycles"])
    if "speed_write_cycles" in options:
        failed |= check_config_cycles(folder, options["speed_write_cycles"], speed=True)
    for ports in options.get("same_cycle", []):
        failed |= check_same_cycle(folder, set(ports))
    return 1 if failed else 0


def corrupt(folder):
    """Flip one bit in the first sent frame of observed.jsonl."""
    path = folder / "observed.jsonl"
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        record = json.loads(line)
        if record["frame"]:
            frame = bytearray.fromhex(record["frame"])
            frame[len(frame) // 2] ^= 0x10
            record["frame"] = frame.hex()
            lines[index] = json.dumps(record, separators=(",", ":"))
            path.write_text("\n".join(lines) + "\n")
            print(f"corrupted byte {len(frame) // 2} of port {record['port']} stream {record['stream']} "
                  f"seq {record['seq']}")
            return 0
    raise CheckError("no sent frame to corrupt")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("model-input", "cut", "counters", "corrupt", "order", "rates", "receive",
                                         "launches"))
    parser.add_argument("folder")
    parser.add_argument("--change", metavar="RX.P.NAME",
                        help="receive step: expect one more in this register, which must then fail")
    arguments = parser.parse_args(argv)
    folder = Path(arguments.folder)
    try:
        if arguments.step == "model-input":
            model_input(folder)
        elif arguments.step == "cut":
            cut_departures(folder)
        elif arguments.step == "counters":
            return check_counters(folder)
        elif arguments.step == "rates":
            return check_rates(folder)
        elif arguments.step == "receive":
            return check_receive(folder, arguments.change)
        elif arguments.step == "launches":
            return check_launches(folder)
        elif arguments.step == "order":
            return check_order_only(folder) if case_options(folder).get("order_only", False) else 2
        else:
            return corrupt(folder)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scenario_check: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
