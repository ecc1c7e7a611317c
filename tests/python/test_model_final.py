"""The dropping state after a link drop ends at a first-of-set entry or a stream's final one."""

import copy

GIGABIT_GROUP = [{"speed": 1000, "group": 0, "tx_enable": True},
                 {"speed": 1000, "group": 0, "tx_enable": True},
                 {"speed": 1000, "group": 2, "tx_enable": True},
                 {"speed": 1000, "group": 3, "tx_enable": True}]


def by_time(departures, port):
    return {record["sched_time"]: record for record in departures if record["port"] == port}


# Stream 0 on port 0 plays three passes of two frames, at 200,000 and 201,000
# and then every 10 us. Port 0 is down from 202,000 to 204,000, between two
# passes, so stream 0 is dropping until 210,000. A pause of 12 quanta from
# 209,000 holds that frame to 215,144. The frame is sent, so it holds its
# peers although port 0 is dropping. Port 1's frame at 212,000 waits for it
# and for the frame at 211,000 behind it, which its gap holds to 215,816.
BETWEEN_PASSES = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 200000, "loops": 3,
         "frames": [{"length": 60, "delay": 1000}, {"length": 60, "delay": 9000}]},
        {"id": 1, "port": 1, "start_ns": 212000, "loops": 1,
         "frames": [{"length": 60, "delay": 1000}]},
    ],
    "events": [{"port": 0, "tx_cycle": 25250, "kind": "link_down"},
               {"port": 0, "tx_cycle": 25500, "kind": "link_up"},
               {"port": 0, "tx_cycle": 26125, "kind": "pause", "quanta": 12}],
}


def test_link_return_between_passes_keeps_stream_dropping(run_case):
    departures, summary = run_case(BETWEEN_PASSES)
    port0 = by_time(departures, 0)
    port1 = by_time(departures, 1)
    assert not any(record["dropped"] for record in departures)
    assert port0[210000]["launch_time"] == 215144
    assert port0[210000]["holds_peers"]
    assert port0[220000]["holds_peers"]
    assert port1[212000]["launch_time"] == 215816
    assert summary["ports"][0]["FRAMES_SENT"] == 6


# Stream 0 is a span of three frames at 200,000, 205,000 and 230,000, cut by a
# link drop from 201,000 to 202,000. Its last two entries are dropped, and the
# final one ends the dropping state. Stream 2 then starts at 235,000 and is
# held by a pause to 245,144, and port 1's frame at 240,000 waits for it.
FINAL_DROPPED = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 200000, "loops": 1,
         "frames": [{"length": 60, "delay": 5000}, {"length": 60, "delay": 25000},
                    {"length": 60, "delay": 1000}]},
        {"id": 1, "port": 1, "start_ns": 240000, "loops": 1,
         "frames": [{"length": 60, "delay": 1000}]},
        {"id": 2, "port": 0, "start_ns": 235000, "loops": 1,
         "frames": [{"length": 60, "delay": 1000}]},
    ],
    "events": [{"port": 0, "tx_cycle": 25125, "kind": "link_down"},
               {"port": 0, "tx_cycle": 25250, "kind": "link_up"},
               {"port": 0, "tx_cycle": 29125, "kind": "pause", "quanta": 20}],
}


def test_dropped_final_entry_ends_dropping(run_case):
    departures, summary = run_case(FINAL_DROPPED)
    port0 = by_time(departures, 0)
    port1 = by_time(departures, 1)
    assert [port0[s]["dropped"] for s in (200000, 205000, 230000)] == [False, True, True]
    assert port0[235000]["launch_time"] == 243240
    assert port0[235000]["holds_peers"]
    assert port1[240000]["launch_time"] == 243240
    assert summary["ports"][0]["DROPPED"] == 2


# An endless stream cut by the stop time has no final entry, as a stopped or
# endless stream has none in the design, so it stays under way on its port. A
# span's last entry is final and takes it out.
STOPPED_STREAM = {
    "ports": GIGABIT_GROUP,
    "until": 225000,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 200000, "loops": 0,
         "frames": [{"length": 60, "delay": 10000}]},
        {"id": 1, "port": 0, "start_ns": 205000, "loops": 1,
         "frames": [{"length": 60, "delay": 1000}, {"length": 60, "delay": 1000}]},
    ],
}


def test_stopped_stream_stays_under_way(tmp_path):
    from conftest import build_scenario
    from jcrmodel import Scenario
    from jcrmodel.replay import Replay

    folder = build_scenario(STOPPED_STREAM, str(tmp_path / "scenario"))
    engine = Replay(Scenario.load(folder), STOPPED_STREAM["until"])
    departures = engine.run()
    assert [record["sched_time"] for record in departures] == [200000, 205000, 206000, 210000, 220000]
    assert engine.ports[0].seen == {0}


# A cyclic set of three frames at 0, 20 and 40 us of each 100 us pass plays on
# port 1 from 400,000. A pause holds port 1 from 495,752 to 511,112, and its
# link is down from 498,136 to 506,336. The first of set at 500,000 is dropped
# at 499,992, as the port stays down past its s, and the rest of that pass is
# dropped too, as the stream is dropping after the return. The entry at 520,000
# is certain from that drop on and leaves in the next slot, 500,016, and the
# one at 540,000 20,800 ns ahead of its s. The stream plays again from 600,000.
WAITED_FIRST = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 1, "start_ns": 400000, "loops": 3,
         "frames": [{"length": 60, "delay": 20000}, {"length": 64, "delay": 20000},
                    {"length": 72, "delay": 60000}]},
    ],
    "events": [{"port": 1, "tx_cycle": 61969, "kind": "pause", "quanta": 30},
               {"port": 1, "tx_cycle": 62267, "kind": "link_down"},
               {"port": 1, "tx_cycle": 63292, "kind": "link_up"}],
}


def test_waited_first_of_set_drops_its_pass(run_case):
    departures, summary = run_case(WAITED_FIRST)
    port1 = by_time(departures, 1)
    assert port1[500000]["launch_time"] == 499992
    assert [port1[s]["launch_time"] for s in (520000, 540000)] == [500016, 519200]
    assert [port1[s]["dropped"] for s in (500000, 520000, 540000)] == [True, True, True]
    assert [port1[s]["launch_time"] for s in (600000, 620000, 640000)] == [600000, 620000, 640000]
    assert not any(port1[s]["dropped"] for s in (600000, 620000, 640000))
    assert summary["ports"][1]["DROPPED"] == 3


# Stream A on port 0 sends 400,000, and its entry at 460,000 is certain 3
# cycles after the link drop at 440,000, within the lead of 20,800 ns, so it
# leaves at 440,024.
# Stream B joins after the return and leaves at its s, 460,008, and port 1's
# frame at 460,016 leaves at its s as well.
BEHIND_A_DROP = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 400000, "loops": 2,
         "frames": [{"length": 60, "delay": 60000}, {"length": 60, "delay": 40000}]},
        {"id": 1, "port": 0, "start_ns": 460008, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
        {"id": 2, "port": 1, "start_ns": 460016, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
    ],
    "events": [{"port": 0, "tx_cycle": 55000, "kind": "link_down"},
               {"port": 0, "tx_cycle": 56025, "kind": "link_up"}],
}


def test_frame_behind_a_certain_drop_is_on_time(run_case):
    departures, _ = run_case(BEHIND_A_DROP)
    port0 = by_time(departures, 0)
    assert (port0[460000]["launch_time"], port0[460000]["dropped"]) == (440024, True)
    assert (port0[460008]["launch_time"], port0[460008]["dropped"]) == (460008, False)
    assert by_time(departures, 1)[460016]["launch_time"] == 460016


# Three entries of the dropping stream A share s = 460,000, and the link drop
# from 420,000 to 428,200 makes them certain long before the drop lead begins.
# They leave at 439,200, 439,224 and 439,248, 20,800 ns ahead of their s and
# 24 ns apart, so B's frame at 460,000 leaves at its s. So does B behind 866
# such entries, the last at 459,960, more than a port can hold ahead of a
# frame. Behind 868 the last leaves at 460,008 and B 32 ns late. At
# 100 Mb/s the drops are 40 ns apart, and B leaves at its s behind 520.
RUN_OF_THREE = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 400000, "loops": 2,
         "frames": [{"length": 60, "delay": 60000}, {"length": 60, "delay": 0},
                    {"length": 60, "delay": 0}, {"length": 60, "delay": 40000}]},
        {"id": 1, "port": 0, "start_ns": 460000, "loops": 1, "frames": [{"length": 60, "delay": 0}]},
    ],
    "events": [{"port": 0, "tx_cycle": 52500, "kind": "link_down"},
               {"port": 0, "tx_cycle": 53525, "kind": "link_up"}],
}


def test_run_of_drops_and_the_frame_behind(run_case):
    departures, _ = run_case(RUN_OF_THREE)
    port0 = [record for record in departures if record["port"] == 0 and record["sched_time"] == 460000]
    assert [(record["stream"], record["launch_time"], record["dropped"]) for record in port0] == \
        [(0, 439200, True), (0, 439224, True), (0, 439248, True), (1, 460000, False)]

    for speed, spacing, count, late in ((1000, 24, 520, 0), (1000, 24, 866, 0), (1000, 24, 868, 32),
                                        (100, 40, 520, 0), (100, 40, 521, 40)):
        run = copy.deepcopy(RUN_OF_THREE)
        run["ports"][0]["speed"] = speed
        run["streams"][0]["frames"][1:1] = [{"length": 60, "delay": 0}] * (count - 3)
        departures, _ = run_case(run)
        port0 = [record for record in departures if record["port"] == 0 and record["sched_time"] == 460000]
        assert [record["launch_time"] for record in port0[:-1]] == [439200 + spacing * i for i in range(count)]
        assert port0[-1]["stream"] == 1 and not port0[-1]["dropped"]
        assert port0[-1]["launch_time"] == 460000 + late


# A link drop that takes effect at 459,960 makes A's entry at 460,000 certain
# only from 459,984, 3 cycles later, and it leaves there.
DOWN_NEAR_S = {
    "ports": GIGABIT_GROUP,
    "streams": [
        {"id": 0, "port": 0, "start_ns": 400000, "loops": 1,
         "frames": [{"length": 60, "delay": 60000}, {"length": 60, "delay": 0}]},
    ],
    "events": [{"port": 0, "tx_cycle": 57495, "kind": "link_down"}],
}


def test_certain_from_a_link_drop(run_case):
    departures, _ = run_case(DOWN_NEAR_S)
    port0 = by_time(departures, 0)
    assert (port0[460000]["launch_time"], port0[460000]["dropped"]) == (459984, True)
