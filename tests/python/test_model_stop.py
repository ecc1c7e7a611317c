"""Stop of a single stream in the model."""

import pytest

from jcrmodel.scenario import ScenarioError, validate_events

LOOKAHEAD_NS = 100_000


def stop_at(stream, port, time_ns):
    return {"port": port, "tx_cycle": time_ns // 8, "kind": "stop", "stream": stream}


def two_streams(events, loops=0, until=700_000):
    """Stream 0 every 20 us from 400 us and stream 1 every 15 us from 405 us, both on port 0."""
    return {"until": until, "events": events,
            "streams": [{"id": 0, "port": 0, "start_ns": 400_000, "loops": loops,
                         "frames": [{"length": 64, "delay": 20_000}, {"length": 90, "delay": 20_000}]},
                        {"id": 1, "port": 0, "start_ns": 405_000, "loops": 0,
                         "frames": [{"length": 60, "delay": 15_000}]}]}


def times_of(departures, stream):
    return [record["sched_time"] for record in departures if record["stream"] == stream]


def state_of(summary, stream):
    return next(item for item in summary["streams"] if item["id"] == stream)


def test_stop_one_stream_other_plays_on(run_case):
    departures, summary = run_case(two_streams([stop_at(0, 0, 450_000)]))
    assert times_of(departures, 0) == list(range(400_000, 540_001, 20_000))
    assert times_of(departures, 1) == list(range(405_000, 700_000, 15_000))
    stopped = state_of(summary, 0)
    assert (stopped["state"], stopped["seq"]) == ("stopped", 8)
    assert state_of(summary, 1)["state"] == "active"


def test_entry_at_the_limit_is_sent(run_case):
    departures, _ = run_case(two_streams([stop_at(0, 0, 460_000)]))
    assert times_of(departures, 0)[-1] == 560_000


def test_entry_just_above_the_limit_is_not_sent(run_case):
    departures, _ = run_case(two_streams([stop_at(0, 0, 459_992)]))
    assert times_of(departures, 0)[-1] == 540_000


def test_last_sent_entry_ends_the_stream(run_case):
    departures, _ = run_case(two_streams([stop_at(0, 0, 450_000)]))
    last = [record for record in departures if record["stream"] == 0][-1]
    assert last["sched_time"] == 540_000


def test_second_stop_keeps_the_first_limit(run_case):
    departures, _ = run_case(two_streams([stop_at(0, 0, 450_000), stop_at(0, 0, 480_000)]))
    assert times_of(departures, 0)[-1] == 540_000


def test_stop_before_the_first_entry(run_case):
    departures, summary = run_case(two_streams([stop_at(0, 0, 290_000)]))
    assert times_of(departures, 0) == []
    assert (state_of(summary, 0)["state"], state_of(summary, 0)["seq"]) == ("stopped", 0)


def test_loops_left_counts_the_cut_pass(run_case):
    # passes of 40 us from 400 us, stopped with L = 490,000 after the first frame of the third pass
    departures, summary = run_case(two_streams([stop_at(0, 0, 390_000)], loops=5))
    assert times_of(departures, 0)[-1] == 480_000
    assert state_of(summary, 0)["loops_left"] == 3


def test_stream_that_finishes_before_its_limit(run_case):
    departures, summary = run_case(two_streams([stop_at(0, 0, 500_000)], loops=2))
    assert times_of(departures, 0) == [400_000, 420_000, 440_000, 460_000]
    assert state_of(summary, 0)["state"] == "finished"


def test_endless_stream_needs_no_stop_time_when_stopped(run_case):
    case = two_streams([stop_at(0, 0, 450_000), stop_at(1, 0, 450_000)], until=None)
    departures, _ = run_case(case)
    assert times_of(departures, 1)[-1] == 540_000


def test_stop_of_an_unknown_stream_is_refused(run_case):
    with pytest.raises(ScenarioError):
        run_case(two_streams([stop_at(7, 0, 450_000)]))


def test_stop_naming_another_port_is_refused(run_case):
    with pytest.raises(ScenarioError):
        run_case(two_streams([stop_at(0, 2, 450_000)]))


def test_stop_event_needs_a_stream():
    with pytest.raises(ScenarioError):
        validate_events({"events": [{"port": 0, "tx_cycle": 5, "kind": "stop"}]})


# Stream 0, stopped at 450 us, gets its marker at 600,000 on port 0, between
# the long frame of stream 1, whose gap holds port 0 until 607,304, and the
# frame of stream 2 at 600,000. The marker takes no k, so stream 2's frame
# keeps k = 0 and port 1's frame at 600,000 waits for it.
def test_marker_takes_no_rank(run_case):
    case = {"ports": [{"speed": 1000, "group": 0, "tx_enable": True},
                      {"speed": 1000, "group": 0, "tx_enable": True},
                      {"speed": 1000, "group": 2, "tx_enable": True},
                      {"speed": 1000, "group": 3, "tx_enable": True}],
            "events": [stop_at(0, 0, 450_000)],
            "streams": [{"id": 0, "port": 0, "start_ns": 400_000, "loops": 5,
                         "frames": [{"length": 60, "delay": 100_000}]},
                        {"id": 1, "port": 0, "start_ns": 595_000, "loops": 1,
                         "frames": [{"length": 1514, "delay": 100_000}]},
                        {"id": 2, "port": 0, "start_ns": 600_000, "loops": 1,
                         "frames": [{"length": 60, "delay": 100_000}]},
                        {"id": 3, "port": 1, "start_ns": 600_000, "loops": 1,
                         "frames": [{"length": 60, "delay": 100_000}]}]}
    departures, _ = run_case(case)
    assert times_of(departures, 0) == [400_000, 500_000]
    launches = {record["stream"]: record["launch_time"] for record in departures if record["sched_time"] == 600_000}
    assert launches == {2: 607_304, 3: 607_304}
