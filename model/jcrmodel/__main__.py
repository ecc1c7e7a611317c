"""Command line: python3 -m jcrmodel SCENARIO -o departures.jsonl."""

import argparse
import json
import os
import sys

from .replay import replay
from .scenario import Scenario, ScenarioError, registers_disagree


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m jcrmodel",
                                     description="Replay a scenario folder to per-port departures.")
    parser.add_argument("scenario", help="scenario folder")
    parser.add_argument("-o", "--output", required=True, help="departures.jsonl to write")
    parser.add_argument("--until", type=int, metavar="NS",
                        help="stop time in ns; streams end before their first entry at or after it")
    parser.add_argument("--summary", metavar="FILE", help="write counters and slip statistics as JSON")
    args = parser.parse_args(argv)

    # Departures are written as they are decided, to keep long runs out of memory.
    # The file only gets its name once the run is complete.
    partial = args.output + ".part"
    try:
        scenario = Scenario.load(args.scenario)
        if scenario.registers:
            problems = registers_disagree(scenario.config, scenario.registers)
            if problems:
                raise ScenarioError("registers.txt and streams.json disagree: " + "; ".join(problems))
        with open(partial, "w") as handle:
            def write(record):
                handle.write(json.dumps(record, separators=(",", ":")))
                handle.write("\n")
            _, summary = replay(scenario, args.until, write)
        os.replace(partial, args.output)
    except (ScenarioError, OSError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print(f"jcrmodel: {error}", file=sys.stderr)
        return 2

    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")

    for number, port in enumerate(summary["ports"]):
        print(f"port {number}: {port['FRAMES_SENT']} sent, {port['DROPPED']} dropped, "
              f"{port['SHORT_GAPS']} short gaps, slip max {port['SLIP_MAX']} ns")
    print(f"refused starts: {summary['refused']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
