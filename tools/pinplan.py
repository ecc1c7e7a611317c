#!/usr/bin/env python3
"""Pin plan of jcr_top on the LFE5U-85F in CABGA381: writes and checks constr/jacinth.lpf."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LPF = ROOT / "constr" / "jacinth.lpf"
DOC = ROOT / "doc" / "pins.rst"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# signal, ball, bank
PLAN = """
# bank 7, channel A data
sdr_a_dq[0]        A4   7
sdr_a_dq[1]        A5   7
sdr_a_dq[2]        B5   7
sdr_a_dq[3]        C5   7
sdr_a_dq[4]        C4   7
sdr_a_dq[5]        B4   7
sdr_a_dq[6]        A3   7
sdr_a_dq[7]        B3   7
sdr_a_dq[8]        E4   7
sdr_a_dq[9]        D5   7
sdr_a_dq[10]       C3   7
sdr_a_dq[11]       D3   7
sdr_a_dq[12]       F4   7
sdr_a_dq[13]       E3   7
sdr_a_dq[14]       E5   7
sdr_a_dq[15]       F5   7
sdr_a_dq[16]       A2   7
sdr_a_dq[17]       B1   7
sdr_a_dq[18]       B2   7
sdr_a_dq[19]       C2   7
sdr_a_dq[20]       C1   7
sdr_a_dq[21]       D1   7
sdr_a_dq[22]       D2   7
sdr_a_dq[23]       E1   7
sdr_a_dq[24]       H4   7
sdr_a_dq[25]       G5   7
sdr_a_dq[26]       H5   7
sdr_a_dq[27]       H3   7
sdr_a_dq[28]       G3   7
sdr_a_dq[29]       F3   7
sdr_a_dq[30]       F2   7
sdr_a_dq[31]       E2   7

# bank 0, channel A mask, address and control
sdr_a_dqm[0]       A6   0
sdr_a_dqm[1]       B6   0
sdr_a_dqm[2]       E6   0
sdr_a_dqm[3]       D6   0
sdr_a_clk          E7   0
sdr_a_cke          D7   0
sdr_a_ras_n        C6   0
sdr_a_cas_n        C7   0
sdr_a_we_n         E8   0
sdr_a_ba[0]        D8   0
sdr_a_ba[1]        C8   0
sdr_a_a[0]         B8   0
sdr_a_a[1]         A7   0
sdr_a_a[2]         A8   0
sdr_a_a[3]         D9   0
sdr_a_a[4]         E9   0
sdr_a_a[5]         C9   0
sdr_a_a[6]         D10  0
sdr_a_a[7]         E10  0
sdr_a_a[8]         B9   0
sdr_a_a[9]         C10  0
sdr_a_a[10]        A9   0
sdr_a_a[11]        B10  0
sdr_a_a[12]        A10  0

# bank 0, channel B data and masks
sdr_b_dq[0]        A11  0
sdr_b_dq[1]        B11  0
sdr_b_dq[2]        C11  0

# bank 1, channel B data and masks
sdr_b_dq[3]        D11  1
sdr_b_dq[4]        E11  1
sdr_b_dq[5]        B12  1
sdr_b_dq[6]        C12  1
sdr_b_dq[7]        D12  1
sdr_b_dqm[0]       E12  1
sdr_b_dq[8]        A12  1
sdr_b_dq[9]        A13  1
sdr_b_dq[10]       B13  1
sdr_b_dq[11]       C13  1
sdr_b_dq[12]       D13  1
sdr_b_dq[13]       E13  1
sdr_b_dq[14]       A14  1
sdr_b_dq[15]       C14  1
sdr_b_dqm[1]       D14  1
sdr_b_dq[16]       E14  1
sdr_b_dq[17]       A15  1
sdr_b_dq[18]       B15  1
sdr_b_dq[19]       C15  1
sdr_b_dq[20]       D15  1
sdr_b_dq[21]       E15  1
sdr_b_dq[22]       A16  1
sdr_b_dq[23]       B16  1
sdr_b_dqm[2]       C16  1
sdr_b_dq[24]       D16  1
sdr_b_dq[25]       B17  1
sdr_b_dq[26]       C17  1
sdr_b_dq[27]       A17  1
sdr_b_dq[28]       B18  1
sdr_b_dq[29]       A18  1
sdr_b_dq[30]       B19  1
sdr_b_dq[31]       A19  1
sdr_b_dqm[3]       B20  1

# bank 2, channel B address and control
sdr_b_clk          C18  2
sdr_b_cke          D17  2
sdr_b_ras_n        E16  2
sdr_b_cas_n        F16  2
sdr_b_we_n         D18  2
sdr_b_ba[0]        E17  2
sdr_b_ba[1]        E18  2
sdr_b_a[0]         F18  2
sdr_b_a[1]         F17  2
sdr_b_a[2]         G18  2
sdr_b_a[3]         G16  2
sdr_b_a[4]         H16  2
sdr_b_a[5]         H18  2
sdr_b_a[6]         H17  2
sdr_b_a[7]         J17  2
sdr_b_a[8]         J16  2
sdr_b_a[9]         K16  2
sdr_b_a[10]        K17  2
sdr_b_a[11]        C20  2
sdr_b_a[12]        D19  2

# bank 2, bridge
usb_clk            J20  2
usb_d[0]           D20  2
usb_d[1]           E19  2
usb_d[2]           E20  2
usb_d[3]           F19  2
usb_d[4]           F20  2
usb_d[5]           G20  2
usb_d[6]           G19  2
usb_d[7]           H20  2
usb_rxf_n          J18  2
usb_txe_n          K18  2
usb_rd_n           J19  2
usb_wr_n           K19  2
usb_oe_n           K20  2

# bank 6, ports 0 and 1, oscillator
rgmii_rxc[0]       H2   6
rgmii_rxc[1]       G2   6
rgmii_rx_ctl[0]    F1   6
rgmii_rxd[0]       G1   6
rgmii_rxd[1]       J4   6
rgmii_rxd[2]       J5   6
rgmii_rxd[3]       J3   6
rgmii_rx_ctl[1]    K3   6
rgmii_rxd[4]       K2   6
rgmii_rxd[5]       J1   6
rgmii_rxd[6]       H1   6
rgmii_rxd[7]       K1   6
mdc[0]             K4   6
mdio[0]            K5   6
phy_reset_n[0]     L4   6
phy_reset_n[1]     L5   6
clk_ref            P3   6
rgmii_txd[0]       M5   6
rgmii_txd[1]       M4   6
rgmii_txc[0]       N5   6
rgmii_tx_ctl[0]    N4   6
rgmii_txd[2]       P5   6
rgmii_txd[3]       N3   6
rgmii_txd[4]       M3   6
rgmii_txd[5]       L3   6
rgmii_txc[1]       L2   6
rgmii_tx_ctl[1]    N2   6
rgmii_txd[6]       M1   6
rgmii_txd[7]       L1   6
phy_int_n[0]       N1   6
phy_int_n[1]       P1   6
ref_in             P2   6

# bank 3, ports 2 and 3
rgmii_rxc[2]       L19  3
rgmii_rxc[3]       L20  3
rgmii_rx_ctl[2]    M20  3
rgmii_rxd[8]       M19  3
rgmii_rxd[9]       L16  3
rgmii_rxd[10]      L17  3
rgmii_rxd[11]      L18  3
rgmii_rx_ctl[3]    M18  3
rgmii_rxd[12]      N16  3
rgmii_rxd[13]      M17  3
rgmii_rxd[14]      N18  3
rgmii_rxd[15]      P17  3
mdc[1]             N17  3
mdio[1]            P16  3
phy_reset_n[2]     R16  3
phy_reset_n[3]     R17  3
rgmii_txd[8]       N19  3
rgmii_txd[9]       N20  3
rgmii_txc[2]       P19  3
rgmii_tx_ctl[2]    P18  3
rgmii_txd[10]      P20  3
rgmii_txd[11]      R20  3
rgmii_txd[12]      T20  3
rgmii_txd[13]      U20  3
rgmii_txc[3]       T19  3
rgmii_tx_ctl[3]    R18  3
rgmii_txd[14]      U19  3
rgmii_txd[15]      T18  3
phy_int_n[2]       U18  3
phy_int_n[3]       U17  3
"""

# Top-level ports of jcr_top: name, width, direction
PORTS = [("clk_ref", 1, "in"), ("ref_in", 1, "in"),
         ("usb_clk", 1, "in"), ("usb_d", 8, "inout"), ("usb_rxf_n", 1, "in"), ("usb_txe_n", 1, "in"),
         ("usb_rd_n", 1, "out"), ("usb_wr_n", 1, "out"), ("usb_oe_n", 1, "out")]
for channel in "ab":
    PORTS += [(f"sdr_{channel}_clk", 1, "out"), (f"sdr_{channel}_cke", 1, "out"),
              (f"sdr_{channel}_ras_n", 1, "out"), (f"sdr_{channel}_cas_n", 1, "out"),
              (f"sdr_{channel}_we_n", 1, "out"), (f"sdr_{channel}_ba", 2, "out"),
              (f"sdr_{channel}_a", 13, "out"), (f"sdr_{channel}_dqm", 4, "out"),
              (f"sdr_{channel}_dq", 32, "inout")]
PORTS += [("rgmii_txc", 4, "out"), ("rgmii_tx_ctl", 4, "out"), ("rgmii_txd", 16, "out"),
          ("rgmii_rxc", 4, "in"), ("rgmii_rx_ctl", 4, "in"), ("rgmii_rxd", 16, "in"),
          ("phy_reset_n", 4, "out"), ("phy_int_n", 4, "in"), ("mdc", 2, "out"), ("mdio", 2, "inout")]
PIN_COUNT = 188

STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 7: "LVCMOS33", 3: "LVCMOS25", 6: "LVCMOS25"}

# Allowed banks by signal
BANK_RULES = [
    (r"sdr_a_dq\[", {7}),
    (r"sdr_a_", {0}),
    (r"sdr_b_dqm?\[", {0, 1}),
    (r"sdr_b_", {2}),
    (r"usb_", {2}),
    (r"clk_ref$|ref_in$", {6}),
]

# Pin count of each group in each bank
GROUP_COUNTS = {
    ("sdr_a", 7): 32, ("sdr_a", 0): 24,
    ("sdr_b", 0): 3, ("sdr_b", 1): 33, ("sdr_b", 2): 20,
    ("usb", 2): 14,
    ("phy01", 6): 30, ("ref", 6): 2,
    ("phy23", 3): 30,
}

DEDICATED = {
    "rgmii_rxc[0]": "PCLKT6_0", "rgmii_rxc[1]": "PCLKT6_1",
    "rgmii_rxc[2]": "PCLKT3_0", "rgmii_rxc[3]": "PCLKT3_1",
    "usb_clk": "PCLKT2_0", "clk_ref": "LLC_GPLL0T_IN",
}

FREQUENCIES = {"clk_ref": 25, "usb_clk": 60, "rgmii_rxc[0]": 125, "rgmii_rxc[1]": 125,
               "rgmii_rxc[2]": 125, "rgmii_rxc[3]": 125}

PULL_UP = {"usb_rxf_n", "usb_txe_n", "phy_int_n[0]", "phy_int_n[1]", "phy_int_n[2]", "phy_int_n[3]",
           "mdio[0]", "mdio[1]"}

# RGMII pins must sit within this many PIO rows of their own clock pin
RGMII_ROW_SPAN = 9

CONFIG_FUNCTIONS = ("CSN", "CS1N", "MOSI", "MISO", "DOUT", "WRITEN", "HOLDN", "/IO", "CCLK",
                    "INITN", "DONE", "PROGRAMN")

HEADER = "# Generated by tools/pinplan.py --write from the table in that script. Do not edit.\n"
DOC_BEGIN = ".. generated pin tables begin"
DOC_END = ".. generated pin tables end"


INTERFACES = [("sdr_a", "SDRAM channel A"), ("sdr_b", "SDRAM channel B"), ("usb", "Bridge"),
              ("ref", "Reference clock"), ("phy01", "Ports 0 and 1"), ("phy23", "Ports 2 and 3")]
BANK_ORDER = [7, 0, 1, 2, 6, 3]

LOCATE_LINE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_LINE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;$')
FREQUENCY_LINE = re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


def expected_ports():
    ports = {}
    for name, width, direction in PORTS:
        if width == 1:
            ports[name] = direction
        else:
            for index in range(width):
                ports[f"{name}[{index}]"] = direction
    return ports


def plan_rows():
    rows = []
    for line in PLAN.splitlines():
        line = line.split("#")[0].strip()
        if line:
            signal, ball, bank = line.split()
            rows.append((signal, ball, int(bank)))
    return rows


def phy_port(signal):
    name, index = re.fullmatch(r"(\w+)\[(\d+)\]", signal).groups()
    index = int(index)
    if name in ("rgmii_txd", "rgmii_rxd"):
        return index // 4
    if name in ("mdc", "mdio"):
        return 2 * index
    return index


def group_of(signal):
    for prefix, group in (("sdr_a_", "sdr_a"), ("sdr_b_", "sdr_b"), ("usb_", "usb")):
        if signal.startswith(prefix):
            return group
    if signal in ("clk_ref", "ref_in"):
        return "ref"
    return "phy01" if phy_port(signal) < 2 else "phy23"


def attributes(signal, bank, direction):
    values = {"IO_TYPE": STANDARD[bank]}
    if direction != "in":
        fast = signal.startswith(("sdr_", "rgmii_"))

        # Trellis sets DRIVE only on 3.3 V pins and warns elsewhere, so the 2.5 V
        # outputs keep the default drive and get only the slew rate.
        if values["IO_TYPE"] == "LVCMOS33":
            values["DRIVE"] = "8" if fast else "4"
        values["SLEWRATE"] = "FAST" if fast else "SLOW"
    if signal in PULL_UP:
        values["PULLMODE"] = "UP"
    return values


def render_lpf(rows):
    directions = expected_ports()
    lines = [HEADER.rstrip("\n"), "", "# Clocks"]
    for signal, mhz in FREQUENCIES.items():
        lines.append(f'FREQUENCY PORT "{signal}" {mhz} MHZ;')

    for group, title in INTERFACES:
        lines += ["", f"# {title}"]
        for signal, ball, bank in rows:
            if group_of(signal) != group:
                continue
            settings = " ".join(f"{key}={value}"
                                for key, value in attributes(signal, bank, directions[signal]).items())
            lines.append(f'LOCATE COMP "{signal}" SITE "{ball}";')
            lines.append(f'IOBUF PORT "{signal}" {settings};')
    return "\n".join(lines) + "\n"


def render_tables(rows):
    directions = expected_ports()
    lines = [DOC_BEGIN, ""]
    for bank in BANK_ORDER:
        members = [(ball, signal) for signal, ball, row_bank in rows if row_bank == bank]
        volts = "3.3 V" if STANDARD[bank] == "LVCMOS33" else "2.5 V"
        title = f"Bank {bank}"
        lines += [title, "~" * len(title), "",
                  f".. table:: Bank {bank} at {volts}, {len(members)} pins", ""]
        width = max(len(signal) for _, signal in members)
        rule = f"   {'=' * 4}  {'=' * width}  {'=' * 9}  {'=' * 8}"
        lines += [rule, f"   {'Ball':<4}  {'Signal':<{width}}  {'Direction':<9}  Standard", rule]
        for ball, signal in members:
            lines.append(f"   {ball:<4}  {signal:<{width}}  {directions[signal]:<9}  {STANDARD[bank]}")
        lines += [rule, ""]
    lines.append(DOC_END)
    return "\n".join(lines)


def load_sites():
    if not IODB.exists():
        raise SystemExit(f"pinplan: cannot read {IODB}")
    database = json.loads(IODB.read_text())
    metadata = {(item["col"], item["row"], item["pio"]): item for item in database["pio_metadata"]}
    sites = {}
    for ball, location in database["packages"][PACKAGE].items():
        item = metadata.get((location["col"], location["row"], location["pio"]), {})
        sites[ball] = {"bank": item.get("bank"), "function": item.get("function", ""),
                       "row": location["row"], "col": location["col"]}
    return sites


def parse_lpf(text, problems):
    locations, buffers, frequencies = {}, {}, {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if match := LOCATE_LINE.fullmatch(line):
            signal, ball = match.groups()
            if signal in locations:
                problems.append(f"line {number}: {signal} located twice")
            locations[signal] = ball
        elif match := IOBUF_LINE.fullmatch(line):
            signal, settings = match.groups()
            buffers[signal] = dict(item.split("=") for item in settings.split())
        elif match := FREQUENCY_LINE.fullmatch(line):
            frequencies[match.group(1)] = float(match.group(2))
        else:
            problems.append(f"line {number}: cannot parse: {line}")
    return locations, buffers, frequencies


def check(lpf_text, doc_text, sites):
    problems = []
    rows = plan_rows()
    plan_bank = {signal: bank for signal, _, bank in rows}
    directions = expected_ports()

    if len(directions) != PIN_COUNT:
        problems.append(f"port list has {len(directions)} pins, not {PIN_COUNT}")
    if not lpf_text.startswith(HEADER):
        problems.append("LPF does not start with the generated-file header")
    locations, buffers, frequencies = parse_lpf(lpf_text, problems)

    # Port set and ball use
    for signal in sorted(set(directions) - set(locations)):
        problems.append(f"{signal}: no LOCATE")
    for signal in sorted(set(locations) - set(directions)):
        problems.append(f"{signal}: not a port of jcr_top")
    if len(locations) != PIN_COUNT:
        problems.append(f"{len(locations)} pins located, expected {PIN_COUNT}")
    users = {}
    for signal, ball in locations.items():
        users.setdefault(ball, []).append(signal)
    for ball, signals in users.items():
        if len(signals) > 1:
            problems.append(f"ball {ball} used by {', '.join(sorted(signals))}")

    # Sites, banks and dedicated functions
    counts = {}
    for signal, ball in locations.items():
        site = sites.get(ball)
        if site is None:
            problems.append(f"{signal}: ball {ball} does not exist in {PACKAGE}")
            continue
        bank = site["bank"]
        if bank == 8 or any(tag in site["function"] for tag in CONFIG_FUNCTIONS):
            problems.append(f"{signal}: ball {ball} is a configuration pin (bank {bank}, {site['function']})")
        if signal in plan_bank and bank != plan_bank[signal]:
            problems.append(f"{signal}: ball {ball} is in bank {bank}, the plan gives bank {plan_bank[signal]}")
        allowed = next((banks for pattern, banks in BANK_RULES if re.match(pattern, signal)), None)
        if allowed is None and signal in directions:
            allowed = {6} if phy_port(signal) < 2 else {3}
        if allowed is not None and bank not in allowed:
            problems.append(f"{signal}: bank {bank} is outside the split (banks {sorted(allowed)})")
        if signal in directions:
            key = (group_of(signal), bank)
            counts[key] = counts.get(key, 0) + 1
        wanted = DEDICATED.get(signal)
        if wanted and site["function"] != wanted:
            problems.append(f"{signal}: ball {ball} is {site['function'] or 'a plain I/O'}, must be {wanted}")
    for key in sorted(set(counts) | set(GROUP_COUNTS)):
        if counts.get(key, 0) != GROUP_COUNTS.get(key, 0):
            problems.append(f"{key[0]} has {counts.get(key, 0)} pins in bank {key[1]}, "
                            f"expected {GROUP_COUNTS.get(key, 0)}")

    # Placement within banks
    def rows_of(prefix, bank):
        return [sites[ball]["row"] for signal, ball in locations.items()
                if signal.startswith(prefix) and ball in sites and sites[ball]["bank"] == bank]
    bridge_rows, channel_rows = rows_of("usb_", 2), rows_of("sdr_b_", 2)
    if bridge_rows and channel_rows and min(bridge_rows) < max(channel_rows):
        problems.append("bank 2: the bridge must sit below channel B")
    def cols_of(prefix):
        return [sites[ball]["col"] for signal, ball in locations.items()
                if signal.startswith(prefix) and ball in sites and sites[ball]["bank"] == 0]
    if cols_of("sdr_b_") and cols_of("sdr_a_") and min(cols_of("sdr_b_")) < max(cols_of("sdr_a_")):
        problems.append("bank 0: channel B must take the right end")
    for port in range(4):
        for clock, members in ((f"rgmii_rxc[{port}]", ("rgmii_rx_ctl", "rgmii_rxd")),
                               (f"rgmii_txc[{port}]", ("rgmii_tx_ctl", "rgmii_txd"))):
            if locations.get(clock) not in sites:
                continue
            clock_row = sites[locations[clock]]["row"]
            for signal, ball in locations.items():
                if (signal.startswith(members) and phy_port(signal) == port and ball in sites
                        and abs(sites[ball]["row"] - clock_row) > RGMII_ROW_SPAN):
                    problems.append(f"{signal}: ball {ball} is more than {RGMII_ROW_SPAN} rows from {clock}")

    # Electrical settings
    voltages = {}
    for signal in sorted(directions):
        settings = buffers.get(signal)
        ball = locations.get(signal)
        if settings is None:
            problems.append(f"{signal}: no IOBUF")
            continue
        if ball not in sites:
            continue
        bank = sites[ball]["bank"]
        voltages.setdefault(bank, set()).add(settings.get("IO_TYPE"))
        if bank in STANDARD and settings != attributes(signal, bank, directions[signal]):
            wanted = attributes(signal, bank, directions[signal])
            problems.append(f"{signal}: IOBUF {settings} differs from {wanted}")
    for bank, types in sorted(voltages.items()):
        if len(types) > 1:
            problems.append(f"bank {bank}: mixed I/O standards {sorted(map(str, types))}")
    for signal in sorted(set(buffers) - set(directions)):
        problems.append(f"{signal}: IOBUF for a port that does not exist")

    if frequencies != {signal: float(mhz) for signal, mhz in FREQUENCIES.items()}:
        problems.append(f"FREQUENCY lines {frequencies} differ from {FREQUENCIES}")

    # Generated files against the table
    if lpf_text != render_lpf(rows):
        problems.append("LPF differs from the table in tools/pinplan.py (run --write)")
    if doc_text is None:
        problems.append(f"{DOC} is missing")
    elif render_tables(rows) not in doc_text:
        problems.append("pin tables in doc/pins.rst differ from the table (run --write)")
    return problems


def write(rows):
    LPF.parent.mkdir(parents=True, exist_ok=True)
    LPF.write_text(render_lpf(rows))
    text = DOC.read_text()
    begin, end = text.index(DOC_BEGIN), text.index(DOC_END) + len(DOC_END)
    DOC.write_text(text[:begin] + render_tables(rows) + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin plan.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="check the LPF and the pin tables")
    action.add_argument("--write", action="store_true", help="regenerate the LPF and the pin tables")
    parser.add_argument("--lpf", type=Path, default=LPF)
    parser.add_argument("--doc", type=Path, default=DOC)
    arguments = parser.parse_args()

    if arguments.write:
        write(plan_rows())

    sites = load_sites()
    try:
        lpf_text = arguments.lpf.read_text()
    except OSError as exc:
        print(f"pinplan: cannot read {arguments.lpf}: {exc.strerror}", file=sys.stderr)
        return 1
    doc_text = arguments.doc.read_text() if arguments.doc.exists() else None

    problems = check(lpf_text, doc_text, sites)
    for problem in problems:
        print(f"pinplan: {problem}", file=sys.stderr)
    if problems:
        print(f"pinplan: {len(problems)} violation(s)", file=sys.stderr)
        return 1
    print(f"pinplan: {PIN_COUNT} pins checked against {PACKAGE}, no violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
