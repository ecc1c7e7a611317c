"""A pause across a time-base load keeps the time it has left."""

import pytest


# One gigabit port paused for 1,000 quanta from 401,752, so the pause ends at
# 913,752. The load cycle decides at 404,720 (tx cycle 50,590) and the next at
# 410,056 (51,257). Beyond the 4 held cycles 913,752 - 404,720 - 32 = 509,000 ns
# are left, so the pause ends at 919,056 and the frame at s = 540,000 waits for
# it. A pause of 1 quantum ends inside the hold and holds nothing.
def case(quanta):
    return {
        "streams": [
            {"id": 0, "port": 0, "start_ns": 540000, "loops": 1,
             "frames": [{"length": 60, "delay": 1000}]},
        ],
        "events": [{"port": 0, "tx_cycle": 50219, "kind": "pause", "quanta": quanta},
                   {"port": 0, "tx_cycle": 50590, "kind": "time_load", "to_cycle": 51257}],
    }


@pytest.mark.parametrize("quanta, launch", [(1000, 919056), (1, 540000)])
def test_pause_runs_across_load(run_case, quanta, launch):
    departures, _ = run_case(case(quanta))
    assert [record["launch_time"] for record in departures] == [launch]


def test_load_without_pause_changes_nothing(run_case):
    departures, _ = run_case({**case(0), "events": case(0)["events"][1:]})
    assert [record["launch_time"] for record in departures] == [540000]
