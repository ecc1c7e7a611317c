"""The per-cycle launch decision against the launch rule written as a fixed point."""

import random

import pytest


def random_case(seed):
    generator = random.Random(seed)
    ports = [{"speed": generator.choice([1000, 1000, 1000, 100]),
              "group": generator.choice([0, 0, 1, number])} for number in range(4)]
    streams = []
    for stream in range(generator.randint(3, 8)):
        frames = [{"length": generator.choice([60, 61, 100, 300, 1514]),
                   "delay": generator.choice([0, 8, 500, 672, 1001, 3000, 12345])}
                  for _ in range(generator.randint(1, 4))]
        streams.append({"id": stream, "port": generator.randrange(4),
                        "start_ns": 100000 + generator.randrange(0, 20000, generator.choice([1, 8, 40])),
                        "start_frac": generator.randrange(65536), "loops": generator.randint(1, 6),
                        "frames": frames})
    events = [{"port": generator.randrange(4), "tx_cycle": 12500 + generator.randrange(6000),
               "kind": "pause", "quanta": generator.choice([0, 1, 5, 40])}
              for _ in range(generator.randint(0, 4))]
    rates = [generator.choice([0x10000, 0x8000, 0x18000, 0x12345]) for _ in range(4)]
    return {"ports": ports, "rates": rates, "streams": streams, "events": events}


def pause_intervals(case, port, bit_ns):
    intervals = []
    for event in sorted((event for event in case["events"] if event["port"] == port),
                        key=lambda event: event["tx_cycle"]):
        start = event["tx_cycle"] * 8
        if intervals and intervals[-1][1] > start:
            intervals[-1][1] = start
        intervals.append([start, start + event["quanta"] * 512 * bit_ns])
    return intervals


def first_allowed(time, grid, intervals):
    time = -(-time // grid) * grid
    moved = True
    while moved:
        moved = False
        for start, end in intervals:
            if start <= time < end:
                time = -(-end // grid) * grid
                moved = True
    return time


def last_pause_end(time, intervals):
    """End of the last pause that took effect at or before time, 0 when none has."""
    return max([end for start, end in intervals if start <= time], default=0)


@pytest.mark.parametrize("seed", range(40))
def test_launch_rule_fixed_point(run_case, seed):
    case = random_case(seed)
    departures, _ = run_case(case)
    assert departures

    # keys in ring order per port
    per_port = {port: sorted((record for record in departures if record["port"] == port),
                             key=lambda record: (record["sched_time"], record["stream"], record["seq"]))
                for port in range(4)}
    for records in per_port.values():
        previous, k = None, 0
        for record in records:
            k = k + 1 if record["sched_time"] == previous else 0
            previous = record["sched_time"]
            record["key"] = (record["sched_time"], k)

    for port, records in per_port.items():
        speed = case["ports"][port]["speed"]
        byte_ns, grid = (8, 8) if speed == 1000 else (80, 40)
        intervals = pause_intervals(case, port, byte_ns // 8)
        group = case["ports"][port]["group"]
        peers = [record for other in range(4) if other != port and case["ports"][other]["group"] == group
                 for record in per_port[other]]
        gap_ready = 0
        for record in records:
            waited = max([peer["launch_time"] for peer in peers if peer["key"] <= record["key"]],
                         default=0)
            expected = first_allowed(max(record["sched_time"], gap_ready, waited), grid, intervals)
            assert record["launch_time"] == expected, (port, record["stream"], record["seq"])
            short = gap_ready > max(record["sched_time"], last_pause_end(record["launch_time"], intervals))
            assert record["short_gap"] == short, (port, record["stream"], record["seq"])
            gap_ready = record["launch_time"] + (8 + record["length"] + 4 + 12) * byte_ns
