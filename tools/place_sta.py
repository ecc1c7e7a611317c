#!/usr/bin/env python3
"""Rough timing of a placed, unrouted nextpnr-ecp5 netlist.

place_sta.py PLACED.json [ROWS] [CLOCK=PERIOD_NS ...]

nextpnr writes no critical path for a placement that is not routed, so this
estimates one: every net arc takes a distance estimate of the form nextpnr-ecp5
uses (76 ps times 6 plus twice the first five tiles of each axis plus every
tile beyond, a figure not read from its source), a LUT 0.25 ns, a carry step 0.05 ns, clock to output
0.4 ns, a block RAM read 4.3 ns without its output register and 0.7 ns with
it, and a multiplier 3.5 ns. Only paths that start and end on the same clock are timed. For each
clock it prints the estimated worst delay against the period, the worst
paths by endpoint group, with each path's cells, locations and net delays, and
the failing endpoints counted by the units their paths start and end in. It
is a guide to where the paths are, not a timing figure.

A placed netlist without locations, a cell type it does not know, or a
combinational loop is an error.
"""
import json
import re
import sys
from collections import defaultdict

PERIODS = {"clk_tx": 8.0, "clk_mem": 7.5, "clk_sched": 11.765, "clk_host": 16.667,
           "clk_rx[0]": 8.0, "clk_rx[1]": 8.0, "clk_rx[2]": 8.0, "clk_rx[3]": 8.0}
LUT, CARRY, CLK_Q, EBR, EBR_REGISTERED, MULT, RAMW = 0.25, 0.05, 0.4, 4.3, 0.7, 3.5, 0.3
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def net_delay(a, b):
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return 0.076 * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def clock_name(net_name):
    name = net_name.replace("$glbnet$", "")
    for clock in PERIODS:
        if name == clock or name.startswith(clock + "$"):
            return clock
    return None


def unit_of(cell, depth=3):
    # instance path without the cell's own name, at most depth levels
    parts = cell.split("$")[0].split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    if len(sys.argv) < 2:
        sys.exit("place_sta: no placed netlist given")
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    for setting in sys.argv[3:]:
        clock, period = setting.split("=")
        PERIODS[clock] = float(period)
    module = next(iter(json.load(open(sys.argv[1]))["modules"].values()))
    cells = module["cells"]
    net_names = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in net_names or len(name) < len(net_names[bit])):
                net_names[bit] = name

    loc, driver = {}, {}
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel is None:
            sys.exit(f"place_sta: cell {name} has no location; is the netlist placed?")
        m = BEL.match(bel)
        loc[name] = (int(m.group(1)), int(m.group(2))) if m else (0, 0)
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    # clock of every sequential cell
    def clock_of(cell, port):
        bits = cells[cell]["connections"].get(port, [])
        return clock_name(net_names.get(bits[0], "")) if bits and isinstance(bits[0], int) else None

    # arrival at a cell output: {clock: (time, previous (cell, port), input bit, wire delay)}
    arrival = {}
    visiting = set()

    def source_arrival(cell, port):
        kind = cells[cell]["type"]
        if kind == "TRELLIS_FF":
            clock = clock_of(cell, "CLK")
            return {clock: (CLK_Q, None, None, 0.0)} if clock else {}
        if kind == "DP16KD":
            side = "A" if "A" in port[:3] else "B"
            clock = clock_of(cell, "CLK" + side)
            registered = cells[cell].get("parameters", {}).get("REGMODE_" + side) == "OUTREG"
            return {clock: (EBR_REGISTERED if registered else EBR, None, None, 0.0)} if clock else {}
        if kind == "MULT18X18D":
            clock = clock_of(cell, "CLK0")
            return {clock: (MULT, None, None, 0.0)} if clock else {}
        return {}

    def inputs_of(cell):
        return [(port, bit) for port, bits in cells[cell]["connections"].items()
                if cells[cell]["port_directions"][port] == "input" for bit in bits if isinstance(bit, int)]

    def out_arrival(cell, port):
        key = (cell, port)
        if key in arrival:
            return arrival[key]
        kind = cells[cell]["type"]
        if kind not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            if kind not in ("TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC",
                            "DCCA", "EHXPLLL"):
                sys.exit(f"place_sta: unknown cell type {kind} ({cell})")
            arrival[key] = source_arrival(cell, port)
            return arrival[key]
        if key in visiting:
            sys.exit(f"place_sta: combinational loop through {cell}")
        visiting.add(key)
        result = {}
        for in_port, bit in inputs_of(cell):
            if in_port in ("WCK", "CLK") or bit not in driver:
                continue
            # LUT RAM write ports end a path, they do not pass one on
            if in_port.startswith("WAD") or in_port in ("WD", "WRE"):
                continue
            d_cell, d_port = driver[bit]
            step = CARRY if (in_port == "FCI" and port == "FCO") else (RAMW if kind == "TRELLIS_RAMW" else LUT)
            wire = 0.0 if in_port == "FCI" else net_delay(loc[d_cell], loc[cell])
            for clock, (t, *_) in out_arrival(d_cell, d_port).items():
                total = t + wire + step
                if clock not in result or total > result[clock][0]:
                    result[clock] = (total, (d_cell, d_port), bit, wire)
        visiting.discard(key)
        arrival[key] = result
        return result

    sys.setrecursionlimit(100000)
    endpoints = defaultdict(list)   # clock -> [(slack, cell, port, time, previous output, wire delay)]
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            clock, ports = clock_of(name, "CLK"), ("DI", "M", "CE", "LSR")
        elif kind == "DP16KD":
            clock, ports = clock_of(name, "CLKA"), [p for p in cell["connections"] if p.startswith(("ADA", "DIA", "CEA", "WEA", "ADB", "DIB", "CEB", "WEB"))]
        elif kind == "TRELLIS_COMB" and cell["connections"].get("WCK"):
            clock, ports = clock_of(name, "WCK"), ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE")
        else:
            continue
        if clock is None:
            continue
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in driver:
                    continue
                d_cell, d_port = driver[bit]
                wire = net_delay(loc[d_cell], loc[name])
                got = out_arrival(d_cell, d_port).get(clock)
                if got:
                    t = got[0] + wire
                    endpoints[clock].append((PERIODS[clock] - t, name, port, t, (d_cell, d_port), wire))

    def trace(prev):
        chain = []
        while prev is not None:
            cell, port = prev
            got = arrival[prev]
            best = max(got.values(), key=lambda v: v[0]) if got else None
            chain.append((cell, port, loc[cell], best[0] if best else 0.0, best[3] if best and len(best) > 3 else 0.0))
            prev = best[1] if best else None
        return list(reversed(chain))

    for clock in sorted(endpoints):
        ends = sorted(endpoints[clock])
        worst = ends[0]
        failing = sum(1 for e in ends if e[0] < 0)
        print(f"{clock}: worst {worst[3]:.2f} ns against {PERIODS[clock]:.2f} "
              f"({1000 / worst[3]:.1f} MHz), {failing} of {len(ends)} endpoints over")
        kinds = defaultdict(int)
        for e in ends:
            if e[0] < 0:
                kinds[e[2] if e[2] in ("LSR", "CE", "DI", "M") else "other"] += 1
        print("  over by input: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        non_reset = [e for e in ends if e[2] != "LSR"]
        if non_reset:
            print(f"  worst without reset inputs: {non_reset[0][3]:.2f} ns")
        shown = set()
        for slack, name, port, t, prev, wire in ends:
            group = re.sub(r"_TRELLIS.*|\[\d+\]$|_\d+$", "", name)
            if group in shown:
                continue
            shown.add(group)
            print(f"  {t:.2f} ns  -> {name}.{port} {loc[name]}")
            for cell, cport, where, at, w in trace(prev):
                print(f"      {at:6.2f} (+{w:.2f} wire) {cell}.{cport} {where}")
            print(f"      +{wire:.2f} wire")
            if len(shown) >= rows:
                break

        # failing endpoints by the units their path starts and ends in
        pairs = defaultdict(lambda: [0, 0.0])
        for slack, name, port, t, prev, wire in ends:
            if slack >= 0:
                continue
            start = trace(prev)[0][0]
            pair = pairs[(unit_of(start), unit_of(name))]
            pair[0] += 1
            pair[1] = max(pair[1], t)
        if pairs:
            print("  over by start and end unit:")
            for (start, end), (count, t) in sorted(pairs.items(), key=lambda kv: -kv[1][0])[:rows]:
                print(f"    {count:6d} up to {t:6.2f} ns  {start} -> {end}")


if __name__ == "__main__":
    main()
