"""Short gaps around a pause that starts after s."""


# One gigabit port, three 60-byte frames at s = 100,000, 100,100 and 100,200.
# Frame 0 leaves at 100,000 and ends at 100,000 + (8 + 60 + 4) x 8 = 100,576,
# so rule 2 would let frame 1 go at 100,576 + 96 = 100,672. A pause of 10 quanta
# takes effect at that end (tx cycle 12,572) and lasts to 100,576 + 5,120 =
# 105,696. E of frame 1 is then max(100,100, 100,672, 105,696) = 105,696, set by
# the pause, so frame 1 is not a short gap although its gap is shorter than the
# link allows. Frame 1 ends at 106,272 and frame 2 waits for the gap alone, to
# 106,368, which is a short gap.
CASE = {
    "streams": [
        {"id": 0, "port": 0, "start_ns": 100000, "loops": 1,
         "frames": [{"length": 60, "delay": 100}, {"length": 60, "delay": 100},
                    {"length": 60, "delay": 1000}]},
    ],
    "events": [{"port": 0, "tx_cycle": 12572, "kind": "pause", "quanta": 10}],
}

EXPECTED = [
    (100000, 100000, False),
    (100100, 105696, False),
    (100200, 106368, True),
]


def test_pause_after_s_sets_start(run_case):
    departures, summary = run_case(CASE)
    seen = [(record["sched_time"], record["launch_time"], record["short_gap"]) for record in departures]
    assert seen == EXPECTED
    assert summary["ports"][0]["SHORT_GAPS"] == 1
