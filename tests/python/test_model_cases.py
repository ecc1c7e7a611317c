"""Hand-worked review cases from tests/cases/model."""

import glob
import os

import pytest

from conftest import MODEL_CASES, load_case

CASES = sorted(os.path.basename(path) for path in glob.glob(os.path.join(MODEL_CASES, "*.json")))


def test_cases_present():
    assert len(CASES) >= 10


@pytest.mark.parametrize("name", CASES)
def test_case(name, run_case):
    case = load_case(name)
    departures, summary = run_case(case)

    # departures per port, in ring order, on the typed fields
    for port in range(4):
        wanted = [row for row in case["expected"] if row["port"] == port]
        seen = [record for record in departures if record["port"] == port]
        assert len(seen) == len(wanted), f"port {port}: {len(seen)} departures, expected {len(wanted)}"
        for index, (row, record) in enumerate(zip(wanted, seen)):
            for field, value in row.items():
                assert record[field] == value, f"port {port} departure {index}: {field}"

    expected_summary = case.get("expected_summary", {})
    if "refused" in expected_summary:
        assert summary["refused"] == expected_summary["refused"]
    for port, counters in expected_summary.get("ports", {}).items():
        for counter, value in counters.items():
            assert summary["ports"][int(port)][counter] == value, f"port {port} {counter}"
    states = {str(stream["id"]): stream["state"] for stream in summary["streams"]}
    for stream, state in expected_summary.get("stream_states", {}).items():
        assert states[stream] == state, f"stream {stream}"


def test_r2_b1_not_before_a2(run_case):
    departures, _ = run_case(load_case("r2_group_pause.json"))
    launch = {(record["stream"], record["seq"]): record["launch_time"] for record in departures}
    assert launch[(0, 1)] <= launch[(1, 1)]


def test_r3_order_on_paused_port(run_case):
    departures, _ = run_case(load_case("r3_pause_order.json"))
    order = [(record["stream"], record["seq"]) for record in departures]
    assert order == [(0, 0), (0, 1), (1, 0)]


def test_r8_gaps_in_time_base_units(run_case):
    departures, _ = run_case(load_case("r8_exact_gaps.json"))
    port0 = [record["launch_time"] for record in departures if record["port"] == 0]
    assert [after - before for before, after in zip(port0, port0[1:])] == [1000, 12352, 2000000]
