#!/usr/bin/env python3
"""Memory, capacity, scheduler, resource and I/O budgets; writes the tables of doc/budgets.rst."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))

from jcrimage.layout import (DESCRIPTOR_BYTES, IMAGE_BYTES, LINE_BYTES, UNIT_BYTES,  # noqa: E402
                             Request, frame_positions, line_channel, place)

DOC = ROOT / "doc" / "budgets.rst"

# SDRAM, assumed part timing in clock cycles at 133.33 MHz
MEM_MHZ = 400 / 3
MEM_PERIOD_NS = 7.5
CAS = 3
T_RCD = 3
T_RP = 3
T_RC = 9
T_RAS = 6
T_WR = 2
REFRESH_INTERVAL_NS = 7800
BUS_BYTES = 4
PEAK_MBPS = MEM_MHZ * BUS_BYTES
EFFICIENCY = 0.70

# clk_mem_shift lags clk_mem by one and a half VCO cycles of 1.5 ns (rtl/top/clocks.sv),
# and the output delay of the SDRAM pins is an assumed figure
PLL_LAG_NS = 2.25
PIN_DELAY_NS = 4.0

PORTS = 4
GIGABIT_BYTE_NS = 8
PREAMBLE, FCS, GAP = 8, 4, 12
MIN_LENGTH, MAX_LENGTH = 60, 1514

SCHED_MHZ = 85
HEAP_CYCLES_PER_OP = 4
LOOKAHEAD_NS = 100_000
RING_DEPTH = 512

# The rate runs open a row for nearly every request, so each request is charged
# its data words plus a loss. When neighbouring requests go to different banks,
# the ACTIVATE and PRECHARGE run under the other transfers and the memory unit
# test of f3cbefe loses 0.5 to 1.3 cycles a request, so 3 is a safe charge. When
# they all miss in one bank, tRCD and tRP are exposed and it loses 5.8 to 6.3.
SPREAD_LOSS = 3
ONE_BANK_LOSS = T_RCD + T_RP
REFRESH_CYCLES = T_RP + T_RC

# Rate runs on f3cbefe, per channel A and B: departures M/s, read MB/s, ACTIVATEs M/s,
# all four-port spans of one stored length (tb/top, window from 501 us)
MEASURED = [
    ("rate_64_4port", 60, "spread", 5.9516, (238.0, 238.1), (5.953, 5.959)),
    ("rate_68_4port", 64, "spread", 5.6822, (227.4, 227.1), (5.697, 5.683)),
    ("rate_69_4port", 65, "spread", 5.6183, (269.9, 269.3), (7.568, 7.550)),
    ("rate_69_4port_one_bank", 65, "one bank", 5.6183, (269.7, 269.6), (7.421, 7.404)),
]


def departures_per_port(length):
    return 1e9 / ((PREAMBLE + length + FCS + GAP) * GIGABIT_BYTE_NS)


def frame_pattern(length, frames=256):
    """Average per frame of a dense run: units and line requests by channel, and the pitch."""
    positions, end = frame_positions(0, [length] * frames)
    units = [0, 0]
    requests = [0, 0]
    for position in positions:
        last = position + length
        while position < last:
            line_end = (position | (LINE_BYTES - 1)) + 1
            piece_end = min(last, line_end)
            channel = line_channel(position)
            units[channel] += (piece_end - 1) // UNIT_BYTES - position // UNIT_BYTES + 1
            requests[channel] += 1
            position = piece_end
    return ([value / frames for value in units], [value / frames for value in requests],
            end / frames)


def bandwidth(length):
    departures = PORTS * departures_per_port(length)
    units, requests, _ = frame_pattern(length)
    refreshes = 1e9 / REFRESH_INTERVAL_NS
    available = MEM_MHZ * 1e6
    rows = []
    for channel in (0, 1):

        # Descriptors are packed four to a line, so each channel serves half of them
        channel_units = departures * (units[channel] + 0.5)
        channel_requests = departures * (requests[channel] + 0.5)
        data_cycles = channel_units * UNIT_BYTES / BUS_BYTES
        fixed = data_cycles + refreshes * REFRESH_CYCLES
        rows.append({
            "length": length,
            "channel": "AB"[channel],
            "departures": departures,
            "read_mbps": channel_units * UNIT_BYTES / 1e6,
            "requests": channel_requests,
            "data_share": data_cycles / available,
            "spread_share": (fixed + channel_requests * SPREAD_LOSS) / available,
            "one_bank_share": (fixed + channel_requests * ONE_BANK_LOSS) / available,
        })
    return rows


def measured():
    """Each rate run beside the model of its length, both averaged over the two channels."""
    rows = []
    for run, length, layout, departures, read, activates in MEASURED:
        model = bandwidth(length)
        rows.append({
            "run": run, "length": length, "layout": layout, "departures": departures,
            "read": sum(read) / 2, "model_read": sum(row["read_mbps"] for row in model) / 2,
            "activates": sum(activates) / 2, "model_requests": sum(row["requests"] for row in model) / 2e6,
            "model_share": sum(row["one_bank_share" if layout == "one bank" else "spread_share"]
                               for row in model) / 2,
        })
    return rows


def bandwidth_sweep():
    return [row for length in range(MIN_LENGTH, MAX_LENGTH + 1) for row in bandwidth(length)]


def worst(sweep, key):
    return max(sweep, key=lambda row: (row[key], -row["length"]))


def capacity():
    quarter_second = int(0.25 * departures_per_port(65)) + 1
    cases = [("1,514 stored bytes (1,518-byte frames)", [Request(0, [1514] * 87_000)]),
             ("65 stored bytes, a quarter second on four ports",
              [Request(port, [65] * quarter_second) for port in range(PORTS)])]
    rows = []
    for name, requests in cases:
        placement = place(requests)
        frames = sum(len(request.sizes) for request in requests)
        rows.append({"case": name, "frames": frames,
                     "pitch": (placement.image_end - placement.descriptor_end
                               - placement.skipped_bytes) / frames,
                     "used": placement.image_end, "free": IMAGE_BYTES - placement.image_end})
    return rows


def heap():
    departures = PORTS * departures_per_port(MIN_LENGTH)
    operations = SCHED_MHZ * 1e6 / HEAP_CYCLES_PER_OP
    per_port = departures_per_port(MIN_LENGTH)
    return [
        ("Departures, four ports of 64-byte frames", f"{departures / 1e6:.2f} M/s"),
        ("Heap operations per departure (replace-top)", "1"),
        ("Heap pipeline capacity, one operation per 4 sched cycles", f"{operations / 1e6:.2f} M/s"),
        ("Heap pipeline load", f"{departures / operations:.0%}"),
        ("Descriptor fetches per departure, sets of three or more", "1"),
        ("Ring entries within the 100 us lookahead, one port", f"{per_port * LOOKAHEAD_NS / 1e9:.0f} of {RING_DEPTH}"),
    ]


# unit, count, planned LUT, EBR, multipliers, estimated LUT, EBR, multipliers, basis
RESOURCES = [
    ("MAC with RGMII, FIFOs, counters", 4, 8000, 8, 0, 6400, 8, 0,
     "receive FIFO 2 EBR per port, CRC-32 both ways, pause and link logic"),
    ("Transmit buffer and stamper", 4, 10000, 32, 0, 8800, 32, 0,
     "16 KiB buffer per port (8 EBR), checksum and CRC fix-up on a byte stream"),
    ("Descriptor ring and refill DMA", 4, 4800, 32, 0, 4400, 24, 0,
     "512 x 184-bit ring per port, 6 EBR wide at 512 x 36"),
    ("Heap scheduler, slip correction, rate scaling", 1, 5500, 16, 8, 7000, 40, 6,
     "stream table 19 EBR, four heaps 21 EBR, 48 x 32 multiply in six 18 x 18"),
    ("Receive classifier, counters, latency histogram", 4, 16000, 32, 0, 16000, 32, 0,
     "256 x 64-bit counters 2 EBR per port, match rules and histogram"),
    ("SDRAM controllers and arbiter", 2, 3000, 8, 0, 3200, 4, 0,
     "crossing FIFOs in EBR for descriptor returns and the loader"),
    ("Host bridge, register bus, loader, time base", 1, 3000, 4, 0, 3000, 2, 0,
     "loader FIFOs, 61-bit time base and its Gray crossings"),
]


def io_budgets():
    """Each row: interface, check, available ns, what it is made of."""
    rows = []

    # RGMII, PHY delay of 2.0 ns on both clocks (assumed); receiver needs 1.0 ns
    # setup and hold (RGMII, assumed); board skew 0.1 ns (assumed); FPGA output
    # skew between TXD and TXC 0.5 ns (assumed)
    phy_delay, phy_setup, phy_hold, board_skew, output_skew = 2.0, 1.0, 1.0, 0.1, 0.5
    phy_valid = 1.2
    for speed, half_period in ((1000, 4.0), (100, 20.0)):
        rows.append((f"RGMII {speed} transmit", "setup at PHY",
                     phy_delay - output_skew - board_skew - phy_setup))
        rows.append((f"RGMII {speed} transmit", "hold at PHY",
                     half_period - phy_delay - output_skew - board_skew - phy_hold))
        rows.append((f"RGMII {speed} receive", "window before RXC edge at FPGA pins",
                     phy_valid - board_skew))
        rows.append((f"RGMII {speed} receive", "window after RXC edge at FPGA pins",
                     half_period - phy_delay - (phy_delay - phy_valid) - board_skew))

    # SDRAM read window at the FPGA pins relative to clk_mem, with the SDRAM
    # clock shifted by shift_ns at the pins
    access, hold, trace, setup_in, hold_in = 5.4, 2.5, 0.5, 1.5, 0.8
    window_open = trace + access + trace
    window_close = trace + MEM_PERIOD_NS + hold + trace
    shift = (MEM_PERIOD_NS - window_open - (window_close - MEM_PERIOD_NS)) / 2

    def read_rows(name, shift, prefix):
        rows.append((name, "SDRAM clock shift at the pins", shift))
        rows.append((name, f"{prefix}setup left for the FPGA input register",
                     MEM_PERIOD_NS - (shift + window_open)))
        rows.append((name, f"{prefix}hold left for the FPGA input register",
                     shift + window_close - MEM_PERIOD_NS))

    read_rows("SDRAM read", shift, "")
    rows.append(("SDRAM command and write", "largest clk_mem to pin delay",
                 MEM_PERIOD_NS + shift + trace - trace - setup_in))
    rows.append(("SDRAM command and write", "smallest clk_mem to pin delay",
                 shift + trace + hold_in - trace))

    # As built, CLKOS lags clk_mem by 2.25 ns and every SDRAM pin, the clock's
    # included, is assumed to leave 4 ns after its clock edge.
    built = PLL_LAG_NS + PIN_DELAY_NS - MEM_PERIOD_NS
    read_rows("SDRAM as built", built, "read ")
    rows.append(("SDRAM as built", "command setup margin at the SDRAM",
                 MEM_PERIOD_NS + built - PIN_DELAY_NS - setup_in))
    rows.append(("SDRAM as built", "command hold margin at the SDRAM",
                 PIN_DELAY_NS - built - hold_in))

    # Bridge, FT245-style synchronous FIFO at 60 MHz, board 0.5 ns each way (assumed)
    period = 1000 / 60
    data_valid, bridge_setup, bridge_hold = 7.15, 8.0, 0.0
    rows.append(("Bridge read", "setup left after data valid", period - data_valid))
    rows.append(("Bridge read", "hold left after CLKOUT", bridge_hold))
    rows.append(("Bridge write", "largest CLKOUT pin to output pin delay",
                 period - trace - trace - bridge_setup))
    rows.append(("Bridge write", "smallest CLKOUT pin to output pin delay",
                 bridge_hold - trace - trace))
    return rows


def simple_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def percent(value):
    return f"{100 * value:.1f}%"


def render(results):
    sweep = results["sweep"]
    blocks = {}

    picked = sorted({MIN_LENGTH, 64, 65, 72, 73, 128, 129, 256, 512, 1024, MAX_LENGTH,
                     results["worst_spread"]["length"], results["worst_one_bank"]["length"]})
    rows = []
    for row in sweep:
        if row["length"] in picked:
            rows.append((row["length"], row["length"] + FCS, row["channel"], f"{row['departures'] / 1e6:.3f}",
                         f"{row['read_mbps']:.0f}", f"{row['requests'] / 1e6:.2f}", percent(row["data_share"]),
                         percent(row["spread_share"]), percent(row["one_bank_share"])))
    blocks["bandwidth"] = simple_table(
        "Channel load at four gigabit ports line rate",
        ["Stored", "Frame", "Ch", "Departures M/s", "Read MB/s", "Requests M/s", "Data", "Spread banks",
         "One bank"], rows)

    data, spread, one_bank = results["worst_data"], results["worst_spread"], results["worst_one_bank"]
    blocks["worst"] = simple_table(
        "Worst stored lengths from 60 to 1,514 bytes",
        ["Case", "Stored", "Channel", "Share of cycles", "Cycles left", "Data share of used cycles"],
        [("Data transfer only", data["length"], data["channel"], percent(data["data_share"]),
          percent(1 - data["data_share"]), "100.0%"),
         ("Every request a row miss, banks spread", spread["length"], spread["channel"],
          percent(spread["spread_share"]), percent(1 - spread["spread_share"]),
          percent(spread["data_share"] / spread["spread_share"])),
         ("Every request a row miss in one bank", one_bank["length"], one_bank["channel"],
          percent(one_bank["one_bank_share"]), percent(1 - one_bank["one_bank_share"]),
          percent(one_bank["data_share"] / one_bank["one_bank_share"]))])

    blocks["measured"] = simple_table(
        "Rate runs against the model, per channel",
        ["Run", "Stored", "Layout", "Departures M/s", "Read MB/s", "Model read MB/s", "ACTIVATEs M/s",
         "Model requests M/s", "ACTIVATEs per request", "Model share of cycles"],
        [(row["run"], row["length"], row["layout"], f"{row['departures']:.3f}", f"{row['read']:.1f}",
          f"{row['model_read']:.1f}", f"{row['activates']:.3f}", f"{row['model_requests']:.3f}",
          f"{row['activates'] / row['model_requests']:.2f}", percent(row["model_share"]))
         for row in results["measured"]])

    blocks["capacity"] = simple_table(
        "SDRAM capacity",
        ["Case", "Frames", "Bytes per frame with descriptor", "Image bytes", "Free bytes"],
        [(row["case"], f"{row['frames']:,}", f"{row['pitch'] + DESCRIPTOR_BYTES:.0f}",
          f"{row['used']:,}", f"{row['free']:,}") for row in results["capacity"]])

    blocks["heap"] = simple_table("Scheduler load", ["Figure", "Value"], results["heap"])

    rows = []
    totals = [0] * 6
    for unit, count, *figures, basis in RESOURCES:
        rows.append((unit, count, f"{figures[0]:,}", f"{figures[3]:,}", figures[1], figures[4],
                     figures[2], figures[5]))
        totals = [total + value for total, value in zip(totals, figures)]
    rows.append(("Total", "", f"{totals[0]:,}", f"{totals[3]:,}", totals[1], totals[4],
                 totals[2], totals[5]))
    blocks["resources"] = simple_table(
        "Resources per unit (all instances), planned and estimated",
        ["Unit", "Count", "LUT plan", "LUT est.", "EBR plan", "EBR est.", "Mult plan", "Mult est."], rows)
    blocks["basis"] = simple_table("Basis of the estimates", ["Unit", "Basis"],
                                   [(unit, basis) for unit, *_, basis in RESOURCES])

    blocks["io"] = simple_table("I/O timing budgets", ["Interface", "Figure", "ns"],
                                [(name, figure, f"{value:.2f}") for name, figure, value in results["io"]])
    return blocks


def compute():
    sweep = bandwidth_sweep()
    return {
        "sweep": sweep,
        "worst_spread": worst(sweep, "spread_share"),
        "worst_one_bank": worst(sweep, "one_bank_share"),
        "worst_data": worst(sweep, "data_share"),
        "measured": measured(),
        "capacity": capacity(),
        "heap": heap(),
        "io": io_budgets(),
    }


def marker(name, end=False):
    return f".. generated {name} {'end' if end else 'begin'}"


def apply(text, blocks):
    for name, block in blocks.items():
        pattern = re.compile(re.escape(marker(name)) + r"\n.*?" + re.escape(marker(name, True)), re.S)
        if not pattern.search(text):
            raise SystemExit(f"membudget: {DOC.name} has no {name} markers")
        text = pattern.sub(lambda _: f"{marker(name)}\n\n{block}\n{marker(name, True)}", text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Compute the budgets and keep doc/budgets.rst in step.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="rewrite the generated tables")
    action.add_argument("--check", action="store_true", help="fail if the tables differ")
    parser.add_argument("--doc", type=Path, default=DOC)
    arguments = parser.parse_args()

    results = compute()
    text = arguments.doc.read_text()
    updated = apply(text, render(results))

    data, one_bank = results["worst_data"], results["worst_one_bank"]
    print(f"worst data share {data['length']} stored bytes on channel {data['channel']}: "
          f"{percent(data['data_share'])} of cycles, margin {percent(EFFICIENCY - data['data_share'])} "
          f"to {EFFICIENCY:.0%}")
    print(f"worst one-bank load {one_bank['length']} stored bytes on channel {one_bank['channel']}: "
          f"{percent(one_bank['one_bank_share'])} of cycles, {percent(1 - one_bank['one_bank_share'])} left")

    if arguments.write:
        arguments.doc.write_text(updated)
        return 0
    if updated != text:
        print(f"membudget: tables in {arguments.doc} differ from the generator (run --write)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
