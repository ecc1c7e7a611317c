import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "release_summary.py"

STAT = """      181   DP16KD
    34809   LUT4
        6   MULT18X18D
    43065   TRELLIS_FF
"""
ROUTED = """Info: Max frequency for clock                '$glbnet$clk_tx': 50.00 MHz (FAIL at 125.00 MHz)
Info:     iter=300 wires=1200000 overused=0 overuse=0 archfail=NA
Info: Routing complete.
ERROR: Max frequency for clock                '$glbnet$clk_tx': 61.85 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                      'clk_host': 75.20 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_rx[0]': 102.75 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_rx[1]': 91.32 MHz (FAIL at 125.00 MHz)
Info: Program finished normally.
"""
UNROUTED = """Info: Max frequency for clock                '$glbnet$clk_tx': 50.00 MHz (FAIL at 125.00 MHz)
Info:     iter=650 wires=1203965 overused=763 overuse=764 archfail=NA
"""
COMPARED = "compared 119 observed with 119 expected departures, 0 mismatches, 0 order violations\n"
STEPS = ["synth", "smoke", "pnr_seed1", "pnr_seed1_untimed", "coverage", "fourstate", "rate_64_4port",
         "crossings"]


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def full_run(tmp_path):
    """An output folder as flow/full.sh leaves it, every step run."""
    out = tmp_path / "full"
    write(tmp_path / "synth" / "stat.txt", STAT)
    write(out / "tb" / "smoke" / "compare.log", COMPARED)
    write(out / "seed1" / "pnr.log", UNROUTED)
    write(out / "seed1_untimed" / "pnr.log", ROUTED)
    write(out / "coverage" / "coverage.txt",
          "coverage: 91.2% of 1900 RTL lines against a target of 90%: met\n")
    write(out / "fourstate" / "fourstate.log",
          "fourstate: 407 host, 747 mem, 699 tx samples, 0 unknown pin values, end at 11000.0 ns\n")
    write(out / "rates" / "rate_64_4port" / "compare.log", COMPARED.replace("119", "11392"))
    write(out / "rates" / "rate_64_4port" / "rates.txt", "    all             14880  5.9520\n")
    write(out / "crossings.log", "crossings: 1371 endpoints and 357 dual-clock RAMs in 209 groups, "
          "206 pass, 3 fail, 29 table rows, 20 problems\n")
    lines = ["synth\t0\t300\t", "smoke\t0\t90\t", "pnr_seed1\t124\t10800\t", "pnr_seed1_untimed\t1\t2000\t",
             "coverage\t0\t1500\t", "fourstate\t0\t297\t", "rate_64_4port\t0\t120\t",
             "crossings\t1\t60\tfrom seed1_untimed"]
    write(out / "steps.tsv", "\n".join(lines) + "\n")
    return out


def summarize(out, steps=STEPS):
    return subprocess.run([sys.executable, str(TOOL), str(out), "--synth", str(out.parent / "synth"), *steps],
                          capture_output=True, text=True)


def row(text, step):
    return next(line for line in text.splitlines() if line.startswith(f"| {step} |"))


def test_every_step_ran_and_some_failed(tmp_path):
    result = summarize(full_run(tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "| pass | 34,809 LUT4, 43,065 TRELLIS_FF, 181 DP16KD, 6 MULT18X18D |" in row(result.stdout, "synth")
    assert "119 departures frame for frame" in row(result.stdout, "smoke")
    assert "| fail | time-out, routing unfinished at iteration 650 with 763 overused wires |" in \
        row(result.stdout, "pnr_seed1")
    untimed = row(result.stdout, "pnr_seed1_untimed")
    assert "clk_tx 61.9/125" in untimed and "clk_host 75.2/60" in untimed
    assert "clk_rx 91.3 to 102.8/125" in untimed and "0 hold violations" in untimed
    assert "| pass | 91.2 % of 1,900 lines, target 90 % |" in row(result.stdout, "coverage")
    assert "0 unknown pin values" in row(result.stdout, "fourstate")
    assert "11,392 departures frame for frame, 5.952 M a second" in row(result.stdout, "rate_64_4port")
    assert "| fail | 206 of 209 groups pass, from seed1_untimed |" in row(result.stdout, "crossings")
    assert "release steps: 8, 5 pass, 3 fail, 0 not run" in result.stdout


def test_all_passing_exits_zero(tmp_path):
    out = full_run(tmp_path)
    result = summarize(out, ["synth", "coverage", "fourstate"])
    assert result.returncode == 3, "steps of the record that were not named must be refused"
    write(out / "steps.tsv", "synth\t0\t300\t\ncoverage\t0\t1500\t\nfourstate\t0\t297\t\n")
    result = summarize(out, ["synth", "coverage", "fourstate"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "release steps: 3, 3 pass, 0 fail, 0 not run" in result.stdout


def test_step_that_never_started_is_not_run(tmp_path):
    out = full_run(tmp_path)
    result = summarize(out, STEPS + ["bitstream"])
    assert result.returncode == 3
    assert "| bitstream | not run | never started |" in result.stdout


def test_step_that_could_not_run(tmp_path):
    out = full_run(tmp_path)
    with (out / "steps.tsv").open("a") as record:
        record.write("netlist_smoke\t3\t20\t\nbitstream\tnot run\t0\tno routed run of seed 1\n")
    # a comparison left from an earlier run must not count
    write(out / "netlist" / "smoke" / "compare.log", COMPARED)
    write(out / "netlist_smoke.log", "gate_probes: 1 probe points are not in the netlist:\n"
          "netlist_sim: not run: the probe points could not be mapped onto the netlist\n")
    result = summarize(out, STEPS + ["netlist_smoke", "bitstream"])
    assert result.returncode == 3
    assert "| not run | netlist_sim: not run: the probe points could not be mapped onto the netlist |" in \
        row(result.stdout, "netlist_smoke")
    assert "| not run | no routed run of seed 1 |" in row(result.stdout, "bitstream")


def test_pass_without_figure_fails(tmp_path):
    out = full_run(tmp_path)
    (out / "fourstate" / "fourstate.log").write_text("fourstate: passed\n")
    write(out / "fourstate.log", "fourstate: passed\n")
    result = summarize(out)
    assert "| fail | passed, but no figure was found (fourstate: passed) |" in row(result.stdout, "fourstate")
    assert result.returncode == 1


def test_rate_run_with_mismatches_fails(tmp_path):
    out = full_run(tmp_path)
    (out / "rates" / "rate_64_4port" / "compare.log").write_text(
        "compared 11390 observed with 11392 expected departures, 4 mismatches, 0 order violations\n")
    (out / "steps.tsv").write_text((out / "steps.tsv").read_text().replace("rate_64_4port\t0", "rate_64_4port\t1"))
    result = summarize(out)
    assert "| fail | 11,390 observed and 11,392 expected departures, 4 mismatches" in row(result.stdout, "rate_64_4port")


def test_unreadable_record_is_refused(tmp_path):
    out = full_run(tmp_path)
    with (out / "steps.tsv").open("a") as record:
        record.write("fourstate passed\n")
    result = summarize(out)
    assert result.returncode != 0
    assert "cannot read 'fourstate passed'" in result.stderr


def test_missing_record_is_refused(tmp_path):
    out = full_run(tmp_path)
    (out / "steps.tsv").unlink()
    result = summarize(out)
    assert result.returncode != 0 and "steps.tsv is missing" in result.stderr


def test_placement_error_is_the_figure(tmp_path):
    out = full_run(tmp_path)
    (out / "seed1_untimed" / "pnr.log").write_text("ERROR: Unable to place cell 'transmit.tick_TRELLIS_FF_Q'\n")
    result = summarize(out)
    assert "| fail | ERROR: Unable to place cell 'transmit.tick_TRELLIS_FF_Q' |" in row(result.stdout, "pnr_seed1_untimed")


def test_router1_progress_is_the_figure(tmp_path):
    out = full_run(tmp_path)
    (out / "seed1" / "pnr.log").write_text(
        "Info: HeAP Placer Time: 6320.55s\n"
        "Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|\n"
        "Info:     787000 |   261548     518407 |  358   639 |     36046|       6.57    3790.06|\n"
        "Info:     788000 |   261641     519270 |   93   863 |     35256|       2.83    3792.90|\n")
    result = summarize(out)
    assert "| fail | time-out, routing unfinished after 788,000 router1 iterations with 35,256 arcs left |" in \
        row(result.stdout, "pnr_seed1")


def test_simulation_time_out_fails(tmp_path):
    out = full_run(tmp_path)
    (out / "rates" / "rate_64_4port" / "compare.log").unlink()
    write(out / "rate_64_4port.log", "tb: rate_64_4port: simulation exited with status 124\n"
          "tb: rate_64_4port FAILED in 14443 s\ntb: 0 passed, 1 failed\n")
    (out / "steps.tsv").write_text((out / "steps.tsv").read_text().replace("rate_64_4port\t0\t120",
                                                                           "rate_64_4port\t1\t14443"))
    result = summarize(out)
    assert "| fail | time-out of the simulation | 14,443 s |" in row(result.stdout, "rate_64_4port")
