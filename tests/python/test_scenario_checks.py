"""Watermark bounds, wire counters and the open span of a stream cut."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import scenario_check  # noqa: E402


def run_folder(tmp_path, compare, reads, summary=""):
    folder = tmp_path / "run"
    folder.mkdir()
    (folder / "case.toml").write_text("[compare]\n" + compare + "\n")
    (folder / "reads.txt").write_text("".join(line + "\n" for line in reads))
    (folder / "tb_summary.txt").write_text("go_time_ns 100000\nerrors 0\n" + summary)
    return folder


def watermark_reads(value, now):
    return [f"WATERMARK.0.GO 210108 {value & 0xFFFFFFFF:08x} 0 {now}",
            f"WATERMARK.0.GO.HI 21010c {value >> 32:08x} 0 {now + 700}"]


def test_watermark_within_bounds_passes(tmp_path):
    folder = run_folder(tmp_path, 'watermark_at_most = { "WATERMARK.0.GO" = 4_295_187_296 }',
                        watermark_reads(4_295_084_082, 4_294_984_082))
    assert scenario_check.check_watermarks(folder) == 0


def test_watermark_above_now_plus_lookahead_fails(tmp_path):
    folder = run_folder(tmp_path, "", watermark_reads(17_592_186_449_320, 4_294_984_082))
    assert scenario_check.check_watermarks(folder) == 1


def test_watermark_above_named_bound_fails(tmp_path):
    folder = run_folder(tmp_path, 'watermark_at_most = { "WATERMARK.0.GO" = 4_295_000_000 }',
                        watermark_reads(4_295_084_082, 4_294_984_082))
    assert scenario_check.check_watermarks(folder) == 1


def test_watermark_bound_without_read_fails(tmp_path):
    folder = run_folder(tmp_path, 'watermark_at_most = { "WATERMARK.1.GO" = 4_295_000_000 }',
                        watermark_reads(4_295_084_082, 4_294_984_082))
    assert scenario_check.check_watermarks(folder) == 1


def wire_folder(tmp_path, frames_read):
    reads = []
    summary = ""
    for port in range(4):
        reads += [f"FRAMES_SENT.{port} 10{port}008 {frames_read[port]:08x} 0 900000",
                  f"BYTES_SENT.{port} 10{port}010 {14 * 68:08x} 0 900000"]
        summary += f"wire_frames_{port} 14\nwire_bytes_{port} {14 * 68}\n"
    return run_folder(tmp_path, "wire_counters = true", reads, summary)


def test_wire_counters_agree(tmp_path):
    assert scenario_check.check_wire_counts(wire_folder(tmp_path, [14, 14, 14, 14])) == 0


def test_frame_on_the_pins_not_counted_fails(tmp_path):
    assert scenario_check.check_wire_counts(wire_folder(tmp_path, [14, 13, 14, 14])) == 1


def test_open_span_leaves_out_the_designs_departures(tmp_path):
    folder = run_folder(tmp_path, "cut_streams = [{ at_ns = 1_000, open_ns = 300, streams = [0] }]", [])
    records = [{"port": 0, "stream": 0, "seq": seq, "launch_time": launch, "dropped": False}
               for seq, launch in enumerate((400, 1_100, 1_400))]
    for name in ("departures.jsonl", "observed.jsonl"):
        (folder / name).write_text("".join(json.dumps(record) + "\n" for record in records))
    scenario_check.cut_departures(folder)
    model = [json.loads(line)["launch_time"] for line in (folder / "compared_departures.jsonl").open()]
    design = [json.loads(line)["launch_time"] for line in (folder / "compared_observed.jsonl").open()]
    assert model == [400]
    assert design == [400, 1_400]


def slip_folder(tmp_path, launches, bound='{ "1" = 16 }'):
    folder = run_folder(tmp_path, f"max_slip_ns = {bound}", [])
    records = [{"port": 0, "stream": stream, "seq": 0, "sched_time": s, "launch_time": launch,
                "dropped": dropped} for stream, s, launch, dropped in launches]
    (folder / "observed.jsonl").write_text("".join(json.dumps(record) + "\n" for record in records))
    return folder


def test_slip_within_bound_passes(tmp_path):
    folder = slip_folder(tmp_path, [(0, 460_000, 460_000, True), (1, 460_008, 460_016, False)])
    assert scenario_check.check_max_slip(folder) == 0


def test_slip_above_bound_fails(tmp_path):
    folder = slip_folder(tmp_path, [(0, 460_000, 460_000, True), (1, 460_008, 460_048, False)])
    assert scenario_check.check_max_slip(folder) == 1


def test_slip_bound_without_sent_departure_fails(tmp_path):
    folder = slip_folder(tmp_path, [(0, 460_000, 460_000, True), (1, 460_008, 460_008, True)])
    assert scenario_check.check_max_slip(folder) == 1


def instant_folder(tmp_path, launches, option="{ streams = [1, 2], within_ns = 8 }"):
    folder = run_folder(tmp_path, f"same_instant = {option}", [])
    records = [{"port": port, "stream": stream, "seq": 0, "sched_time": 460_000, "launch_time": launch,
                "dropped": dropped} for port, stream, launch, dropped in launches]
    (folder / "observed.jsonl").write_text("".join(json.dumps(record) + "\n" for record in records))
    return folder


def test_same_instant_within_bound_passes(tmp_path):
    folder = instant_folder(tmp_path, [(0, 0, 460_000, True), (0, 1, 460_008, False), (1, 2, 460_000, False)])
    assert scenario_check.check_same_instant(folder) == 0


def test_same_instant_apart_fails(tmp_path):
    folder = instant_folder(tmp_path, [(0, 0, 460_000, True), (0, 1, 460_048, False), (1, 2, 460_000, False)])
    assert scenario_check.check_same_instant(folder) == 1


def test_same_instant_without_two_ports_fails(tmp_path):
    # a dropped frame is no departure, so port 0 shows nothing at that s
    folder = instant_folder(tmp_path, [(0, 1, 460_000, True), (1, 2, 460_000, False)])
    assert scenario_check.check_same_instant(folder) == 1


def post_folder(tmp_path, link_port):
    folder = run_folder(tmp_path, "", [])
    (folder / "model").mkdir()
    ports = [{"group": 0}, {"group": 0}, {"group": 2}, {"group": 3}]
    (folder / "model" / "streams.json").write_text(json.dumps({"ports": ports}))
    events = [{"kind": "link_down", "port": link_port, "tx_cycle": 55_000}]
    (folder / "model" / "events.json").write_text(json.dumps({"events": events}))
    return folder


def test_post_after_own_link_drop_is_ignored(tmp_path):
    # the port's own drop makes the slip loop's post late; the planner ignores it
    model = {"port": 0, "launch_time": 460_048}
    assert scenario_check.ignored_after_drop(post_folder(tmp_path, 0), model, {"launch_time": 460_048})


def test_post_after_drop_in_another_group_counts(tmp_path):
    model = {"port": 0, "launch_time": 460_048}
    assert not scenario_check.ignored_after_drop(post_folder(tmp_path, 2), model, {"launch_time": 460_048})


def test_post_after_drop_that_delayed_the_frame_counts(tmp_path):
    model = {"port": 0, "launch_time": 460_048}
    assert not scenario_check.ignored_after_drop(post_folder(tmp_path, 0), model, {"launch_time": 460_672})
