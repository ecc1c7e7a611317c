"""Model run time on four ports of minimum-size frames."""

import time


def test_24000_frames_four_ports(run_case):
    # One-frame cyclic sets at exactly the minimum spacing, so every port runs back to back.
    case = {"ports": [{"speed": 1000, "group": 0}] * 4,
            "streams": [{"id": port, "port": port, "start_ns": 100000, "loops": 6000,
                         "frames": [{"length": 60, "delay": 672}]} for port in range(4)]}
    started = time.monotonic()
    departures, summary = run_case(case)
    elapsed = time.monotonic() - started
    assert len(departures) == 24000
    assert all(record["launch_time"] == record["sched_time"] for record in departures)
    assert sum(port["SHORT_GAPS"] for port in summary["ports"]) == 0
    assert elapsed < 30, f"{elapsed:.1f} s"
