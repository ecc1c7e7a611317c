"""Compare observed departures with the model, frame for frame and in group order."""

import argparse
import hashlib
import json
import sys
from bisect import bisect_right

from .scenario import NUM_PORTS, ScenarioError, read_streams

FIELDS = {"port": int, "stream": int, "seq": int, "sched_time": int, "launch_time": int,
          "dropped": bool, "short_gap": bool, "length": int, "frame": str}
SLIP_BINS = 16
SHOWN = 10


class CompareError(Exception):
    pass


class Departure:
    """One departure, holding a digest of its frame to keep full-length runs small."""

    __slots__ = tuple(FIELDS) + ("frame_size", "frame_head", "key")

    @classmethod
    def from_dict(cls, record):
        departure = cls()
        for name in FIELDS:
            setattr(departure, name, record[name])
        frame = bytes.fromhex(record["frame"])
        departure.frame = hashlib.blake2b(frame, digest_size=16).digest()
        departure.frame_size = len(frame)
        departure.frame_head = frame[:24].hex()
        departure.key = None
        return departure


def read_departures(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return [parse_line(path, number, line) for number, line in enumerate(handle, 1)]
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise CompareError(f"{path}: not a text file") from None


def parse_line(path, number, line):
    try:
        record = json.loads(line)
    except json.JSONDecodeError as error:
        raise CompareError(f"{path}:{number}: not a JSON object ({error.msg})") from None
    if not isinstance(record, dict):
        raise CompareError(f"{path}:{number}: not a JSON object")
    for name, kind in FIELDS.items():
        value = record.get(name)
        if not isinstance(value, kind) or (kind is int and isinstance(value, bool)):
            raise CompareError(f"{path}:{number}: field {name} missing or not {kind.__name__}")
    if not 0 <= record["port"] < NUM_PORTS:
        raise CompareError(f"{path}:{number}: port {record['port']} out of range")
    try:
        return Departure.from_dict(record)
    except ValueError:
        raise CompareError(f"{path}:{number}: frame is not hex") from None


def split_ports(records):
    ports = [[] for _ in range(NUM_PORTS)]
    for record in records:
        ports[record.port].append(record)
    return ports


def describe(record):
    return f"stream {record.stream} seq {record.seq} s {record.sched_time}"


def compare_frames(expected, observed):
    mismatches = []
    for port, (wanted, seen) in enumerate(zip(split_ports(expected), split_ports(observed))):
        for index in range(max(len(wanted), len(seen))):
            if index >= len(seen):
                mismatches.append(f"port {port}: observed stops after {len(seen)} departures, "
                                  f"expected {len(wanted)}")
                break
            if index >= len(wanted):
                mismatches.append(f"port {port}: {len(seen) - len(wanted)} departures more than "
                                  f"expected, first {describe(seen[index])}")
                break
            for name in FIELDS:
                if getattr(wanted[index], name) != getattr(seen[index], name):
                    shown_wanted, shown_seen = getattr(wanted[index], name), getattr(seen[index], name)
                    if name == "frame":
                        shown_wanted = f"{wanted[index].frame_size} bytes {wanted[index].frame_head}..."
                        shown_seen = f"{seen[index].frame_size} bytes {seen[index].frame_head}..."
                    mismatches.append(f"port {port} departure {index} ({describe(wanted[index])}): "
                                      f"{name} expected {shown_wanted}, observed {shown_seen}")
    return mismatches


def assign_keys(records):
    """Attach (s, k) to every record, k counting earlier entries of the port with the same s."""
    last = {}
    for record in records:
        previous_s, previous_k = last.get(record.port, (None, 0))
        k = previous_k + 1 if record.sched_time == previous_s else 0
        last[record.port] = (record.sched_time, k)
        record.key = (record.sched_time, k)


def check_order(records, port_groups):
    """Order violations in a departure list. Every sent frame holds its group, only
    dropped entries take no part."""
    violations = []
    assign_keys(records)
    ports = split_ports(records)

    # ring order and one decision per cycle on each port
    for port, entries in enumerate(ports):
        for before, after in zip(entries, entries[1:]):
            if after.key < before.key:
                violations.append(f"port {port}: {describe(after)} follows {describe(before)} "
                                  "out of ring order")
            if after.launch_time <= before.launch_time:
                violations.append(f"port {port}: {describe(after)} leaves at {after.launch_time}, "
                                  f"not after {describe(before)} at {before.launch_time}")

    # Per port, the latest launch among sent frames with key up to each point.
    latest = []
    for entries in ports:
        held = sorted((record for record in entries if not record.dropped), key=lambda record: record.key)
        keys, best = [], []
        for record in held:
            keys.append(record.key)
            if not best or record.launch_time > best[-1].launch_time:
                best.append(record)
            else:
                best.append(best[-1])
        latest.append((keys, best))

    for port, entries in enumerate(ports):
        peers = [peer for peer in range(NUM_PORTS)
                 if peer != port and port_groups[peer] == port_groups[port]]
        for record in entries:
            if record.dropped:
                continue
            for peer in peers:
                keys, best = latest[peer]
                count = bisect_right(keys, record.key)
                if count and best[count - 1].launch_time > record.launch_time:
                    other = best[count - 1]
                    violations.append(
                        f"group {port_groups[port]}: port {port} {describe(record)} left at "
                        f"{record.launch_time} before port {peer} {describe(other)} "
                        f"at {other.launch_time}")
    return violations


def slip_bin(slip):
    return min(SLIP_BINS - 1, (slip >> 3).bit_length())


def slip_table(records):
    lines = ["port  frames  slip max  slip mean  histogram (bin:count)"]
    for port, entries in enumerate(split_ports(records)):
        slips = [record.launch_time - record.sched_time for record in entries if not record.dropped]
        histogram = [0] * SLIP_BINS
        for slip in slips:
            histogram[slip_bin(max(slip, 0))] += 1
        mean = sum(slips) / len(slips) if slips else 0.0
        bins = " ".join(f"{index}:{count}" for index, count in enumerate(histogram) if count)
        lines.append(f"{port:>4}  {len(slips):>6}  {max(slips, default=0):>8}  {mean:>9.1f}  {bins}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m jcrmodel.compare",
                                     description="Compare observed departures with the model.")
    parser.add_argument("expected")
    parser.add_argument("observed")
    parser.add_argument("--groups", metavar="STREAMS_JSON",
                        help="streams.json giving the port groups (default: each port alone)")
    args = parser.parse_args(argv)

    try:
        expected = read_departures(args.expected)
        observed = read_departures(args.observed)
        port_groups = list(range(NUM_PORTS))
        if args.groups:
            port_groups = [port["group"] for port in read_streams(args.groups)["ports"]]
    except (CompareError, ScenarioError) as error:
        print(f"compare: FAIL: {error}", file=sys.stderr)
        return 1
    if not expected:
        print(f"compare: FAIL: {args.expected} holds no departures", file=sys.stderr)
        return 1
    if not observed:
        print(f"compare: FAIL: {args.observed} holds no departures", file=sys.stderr)
        return 1

    mismatches = compare_frames(expected, observed)
    violations = check_order(observed, port_groups)

    print(slip_table(observed))
    print(f"compared {len(observed)} observed with {len(expected)} expected departures, "
          f"{len(mismatches)} mismatches, {len(violations)} order violations")
    for line in mismatches[:SHOWN]:
        print(f"  mismatch: {line}")
    for line in violations[:SHOWN]:
        print(f"  order: {line}")
    if mismatches or violations:
        print("compare: FAIL", file=sys.stderr)
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
