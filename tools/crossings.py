#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing against its bound in doc/clocks_resets.rst."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clock nets by domain. The first match wins, so clk_mem_shift comes before clk_mem.
CLOCK_NETS = [
    (r"clk_mem_shift", "mem_shift"),
    (r"clk_mem", "mem"),
    (r"clk_tx", "tx"),
    (r"clk_sched", "sched"),
    (r"clk_host|usb_clk", "host"),
    (r"clk_ref", "ref"),
    (r"rgmii_rxc\[(\d)\]", "rx"),
]

# First synchronizer stages, by module and register
STAGES = {
    ("sync_bits", "stage"): "level",
    ("reset_sync", "chain"): "level",
    ("xdom_link_side", "epoch_sync"): "handshake",
    ("xdom_link_side", "ack_sync"): "handshake",
    ("xdom_link_side", "up_sync"): "handshake",
    ("gray_pointer_sync", "to_gray"): "pointer",
    ("gray_count_sync", "dst_gray"): "count",
}
# A pointer crossing carries the write or the read pointer by its instance name.
POINTER_INSTANCES = {"write_pointer": "write pointer", "read_pointer": "read pointer"}
GRAY_ROLES = ("count", "read pointer", "write pointer")
RETURN_ROLES = ("read pointer", "handshake")

# Where each row of the crossing table lies in the design, as the module of the
# capturing register and a pattern for its instance. A data crossing may also be
# placed by the instance of the register that launches it, and handshake stages
# belong to the crossing that contains them.
SITES = {
    "time base count": [("gray_count_sync", r"time_to_(sched|rx|host)")],
    "time valid": [("sync_bits", r"sched_levels|valid_to_rx")],
    "time-base loads": [("sync_bits", r"loads_to_sched")],
    "ring entries, per port": [("", r"\.ring$")],
    "watermark with ring index, per port": [("", r"wm_fifo")],
    "posted launch times, per port": [("", r"post_fifo")],
    "launch reports": [("", r"report_fifo")],
    "any_enabled, group_map": [("sync_bits", r"config_sync")],
    "port_gigabit": [("sync_bits", r"gigabit_to_sched")],
    "PORT_CFG speed bit, for the speed check": [("sync_bits", r"speed")],
    "descriptor requests": [("", r"desc_req_link")],
    "descriptor returns": [("", r"desc_rsp_fifo")],
    "line requests, per port": [("", r"line_fifo")],
    "retired-line count, per port": [("gray_count_sync", r"retired_sync")],
    "link state and in-band speed": [("sync_bits", r"link_sync")],
    "pause request and quanta": [("", r"pause")],
    "clock activity": [("sync_bits", r"sync_divided")],
    "receive clock present": [("sync_bits", r"link_sync")],
    "rx reset kind": [("sync_bits", r"kind_sync")],
    "stream flush and ring clear": [("sync_bits", r"sched_levels|tx_levels")],
    "reset release": [("reset_sync", r"_reset$")],
    "register requests": [("", r"crossing")],
    "register responses": [("", r"crossing")],
    "loader commands and write data": [("", r"loader_(cmd|wdata)_fifo")],
    "loader read data and done tokens": [("", r"loader_(rdata|done)_fifo")],
    "SOFT_RESET bits": [("sync_bits", r"sync_requests")],
    "reset status, clock present, MEM_LOST": [("sync_bits", r"sync_(in_reset|status)")],
    "PLL locks": [("sync_bits", r"sync_status")],
    "lock outputs": [("sync_bits", r"sync_requests")],
    "phy_int_n": [("sync_bits", r"sync_status")],
    "MDIO read data": [("sync_bits", r"mdio_unit")],
}

# Rows whose data is held in a dual-clock RAM, by RAM instance
RAM_SITES = {"frame data, per port": r"buffer"}


COMBINATIONAL = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "INV", "TRELLIS_COMB"}
PADS = {"TRELLIS_IO", "BB", "IB"}
UNTIMED_SOURCES = {"pins", "pll"}

# Setup times come from the Trellis timing database of the speed grade we build for.
TIMING_DB = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
SETUP_CELLS = {"TRELLIS_FF": "SLOGICB", "TRELLIS_DPR16X4": "SDPRAME",
               "DP16KD": "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG",
               "PDPW16KD": "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"}


def stop(message):
    sys.exit(f"crossings: {message}")


class SetupTimes:
    """Worst setup time in ns of a clocked input, by netlist cell type and port.

    The database gives the slice data inputs (DI, M) a setup of 0 and a hold of
    0.21 to 0.23 ns, so for every pin we take the larger of the two, which can
    only make a bound harder to meet. A PDPW16KD writes through the pins that a
    DP16KD has on port A, and its byte enables through the port A write enable."""

    def __init__(self, path):
        if not path.exists():
            stop(f"{path} is missing, so no setup time can be added")
        data = json.loads(path.read_text())
        self.pins = {}
        for kind, entry in SETUP_CELLS.items():
            if entry not in data:
                stop(f"{path} has no {entry}")
            self.pins[kind] = {e["pin"]: max(max(e["setup"]), max(e["hold"])) / 1000.0
                               for e in data[entry] if e.get("type") == "SetupHold"}

    def of(self, kind, port):
        pins = self.pins.get(kind)
        if pins is None:
            stop(f"no setup time for cell type {kind}")
        base = re.sub(r"\[\d+\]$", "", port)
        if kind == "TRELLIS_FF":
            name = {"DI": "DI0", "M": "M0"}.get(base, base)
        elif kind == "TRELLIS_DPR16X4":
            name = {"DI": "WD0", "WD": "WD0", "WAD": "WAD1", "WRE": "WRE"}.get(re.sub(r"\d+$", "", base), base)
        else:
            stem = re.sub(r"\d+$", "", base)
            name = {"DI": "DIA0", "DIA": "DIA0", "DIB": "DIB0", "ADW": "ADA0", "ADA": "ADA0", "ADB": "ADB0",
                    "BE": "WEA", "CEW": "CEA", "CEA": "CEA", "CEB": "CEB", "WEA": "WEA", "WEB": "WEB",
                    "CSW": "CSA0", "CSA": "CSA0", "CSB": "CSB0"}.get(stem, base)
        if name not in pins:
            stop(f"no setup time for {kind}.{port} (looked for {name})")
        return pins[name]


def domain_of_net(name, overrides):
    if name in overrides:
        return overrides[name]
    for pattern, domain in CLOCK_NETS:
        match = re.search(rf"(?:^|\.|\$glbnet\$){pattern}(?:\$.*)?$", name)
        if match:
            return domain + (match.group(1) if match.groups() else "")
    return None


def event_domain(event, netlist):
    if event == "<async>":
        return "pins"
    return netlist.net_domain(event.split(" ", 1)[-1])


# crossing table

def table_rows(lines, heading):
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == heading)
        start = next(i for i in range(start, len(lines)) if lines[i].strip().startswith(".. list-table::"))
    except StopIteration:
        stop(f"no table under '{heading}'")
    rows, cells = [], None
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            if cells:
                rows.append(cells)
            cells = [text[4:]]
        elif text.startswith("- ") and cells is not None:
            cells.append(text[2:])
        elif text and cells is not None:
            cells[-1] += " " + text
    if cells:
        rows.append(cells)
    return rows


def read_table(path):
    rows = table_rows(path.read_text().splitlines(), "Clock crossings")
    header = [cell.lower() for cell in rows[0]]
    if header != ["from", "to", "what", "synchronizer", "bound"]:
        stop(f"{path}: unexpected crossing table header {rows[0]}")
    table, previous = [], {}
    for cells in rows[1:]:
        if len(cells) != 5:
            stop(f"{path}: crossing row with {len(cells)} cells: {cells}")
        source, dest, what, synchronizer, bound_text = (cell.replace("``", "") for cell in cells)
        bound = parse_bound(bound_text, previous)
        previous = bound
        if what not in SITES and what not in RAM_SITES:
            stop(f"no site known for the crossing '{what}'")
        table.append({"from": parse_domains(source), "to": parse_domains(dest), "what": what,
                      "bound": bound, "label": f"{source} -> {dest}: {what}"})
    return table


def read_periods(path):
    periods = {}
    for cells in table_rows(path.read_text().splitlines(), "Clocks")[1:]:
        name = cells[0].replace("``", "")
        figures = [float(value) for value in re.findall(r"([\d.]+)(?= or| MHz)", cells[1])]
        if not figures:
            stop(f"{path}: no frequency for clock {name}")
        period = 1000.0 / max(figures)
        if name == "rx0 to rx3":
            periods.update({f"rx{p}": period for p in range(4)})
        else:
            periods[name] = period
    missing = {"ref", "tx", "mem", "sched", "host", "rx0"} - set(periods)
    if missing:
        stop(f"{path}: no frequency for {sorted(missing)}")
    return periods


def parse_domains(text):
    domains = set()
    for word in (w.strip() for w in text.split(",")):
        if word == "rx p":
            domains |= {f"rx{p}" for p in range(4)}
        elif word in ("every domain", "all"):
            domains |= {"tx", "sched", "mem", "host"} | {f"rx{p}" for p in range(4)}
        elif word == "PLLs":
            domains.add("pll")
        elif word in ("tx", "sched", "mem", "host", "ref", "pins"):
            domains.add(word)
        else:
            stop(f"unknown domain '{word}' in the crossing table")
    return domains


def parse_value(text):
    if text == "one destination period":
        return ("period", 1.0)
    if text == "two":
        return ("period", 2.0)
    match = re.fullmatch(r"(?:one \w+ period \()?([\d.]+) ns\)?", text)
    return ("ns", float(match.group(1))) if match else None


def parse_bound(text, previous):
    if text.startswith("write done before"):
        return {"ram": None}
    bound = {}
    for part in (p.strip() for p in text.split(",")):
        match = re.fullmatch(r"(write pointer|read pointer|pointers|data|tag|toggle)?\s*(.+)", part)
        label, value = match.group(1) or "level", match.group(2)
        if label == "pointers" and value == "as above":
            for key in ("write pointer", "read pointer"):
                if key not in previous:
                    stop(f"bound '{text}' refers to pointers of a row that has none")
                bound[key] = previous[key]
            continue
        if label == "pointers":
            pair = re.fullmatch(r"([\d.]+) and ([\d.]+) ns", value)
            if not pair:
                stop(f"cannot read the bound '{text}'")
            bound["write pointer"] = ("ns", float(pair.group(1)))
            bound["read pointer"] = ("ns", float(pair.group(2)))
            continue
        if value.endswith(" per bit"):
            label, value = "per bit", value[:-len(" per bit")]
        parsed = parse_value(value)
        if parsed is None:
            stop(f"cannot read the bound '{text}'")
        bound[label] = parsed
    return bound


def bound_for(row, role, dest, periods):
    if role == "handshake":
        return periods.get(dest)
    keys = {"count": ["per bit"],
            "write pointer": ["write pointer", "per bit"],
            "read pointer": ["read pointer", "per bit"],
            "level": ["level", "toggle", "tag"],
            "data": ["data"]}[role]
    for key in keys:
        if key in row["bound"]:
            kind, value = row["bound"][key]
            return value if kind == "ns" else value * periods[dest]
    return None


# RTL sources

class Sources:
    def __init__(self, rtl):
        self.files = {path.name: path for path in rtl.rglob("*.sv")}
        self.cache, self.port_cache, self.instance_cache = {}, {}, {}

    def text(self, name):
        if name not in self.cache:
            raw = self.files[name].read_text()
            raw = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), raw, flags=re.S)
            self.cache[name] = re.sub(r"//[^\n]*", "", raw)
        return self.cache[name]

    def block_at(self, src):
        """Module and registers of the always block that a cell's src names."""
        match = re.match(r"(?:.*/)?([\w.]+\.sv):(\d+)", src)
        if not match or match.group(1) not in self.files:
            return None, set()
        lines = self.text(match.group(1)).splitlines()
        first = int(match.group(2)) - 1
        module = next((m.group(1) for m in (re.match(r"\s*module\s+(\w+)", lines[n])
                                            for n in range(first, -1, -1)) if m), None)
        return module, assigned_registers(lines, first)

    def ports(self, module):
        if module not in self.port_cache:
            self.port_cache[module] = set()
            for name in self.files:
                match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", self.text(name), re.S)
                if match:
                    self.port_cache[module] = set(re.findall(
                        r"\b(?:input|output|inout)\b[^,;)]*?(\w+)\s*(?:\[[^\]]*\]\s*)*(?=[,)\n])", match.group(1)))
                    break
        return self.port_cache[module]

    def instances(self, module, netlist):
        """Instance paths of a module, from the port names that the netlist keeps."""
        if module not in self.instance_cache:
            ports = self.ports(module)
            counts = Counter()
            for name in netlist.netnames:
                if "." in name:
                    prefix, last = name.rsplit(".", 1)
                    if re.sub(r"\[[^\]]*\]$", "", last) in ports:
                        counts[prefix] += 1
            # A third of the ports must be seen, so that a module with a few port names
            # in common is not taken for another.
            needed = max(min(2, len(ports)), len(ports) // 3)
            self.instance_cache[module] = {p for p, n in counts.items() if n >= needed}
        return self.instance_cache[module]


def assigned_registers(lines, first):
    depth, opened, registers = 0, False, set()
    for line in lines[first:first + 400]:
        registers.update(re.findall(r"(?:^|[;)]|\bbegin\b|\belse\b)\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", line))
        depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
        opened = opened or bool(re.search(r"\bbegin\b", line))
        if (opened and depth <= 0) or (not opened and "<=" in line and ";" in line):
            break
    return registers


# synthesized netlist

class Netlist:
    def __init__(self, path, overrides):
        data = json.loads(path.read_text())
        tops = [m for m in data["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            stop(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.cells = top["cells"]
        self.netnames = top["netnames"]
        self.overrides = overrides
        self.names = defaultdict(list)
        for name, net in self.netnames.items():
            if not net.get("hide_name"):
                bits = net["bits"]
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.names[bit].append(f"{name}[{index}]" if len(bits) > 1 else name)
        self.driver, self.sinks = {}, defaultdict(list)
        for name, port in top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("<pin>", name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.sinks[bit].append((name, port))
        self.memo, self.clock_memo = {}, {}

    def clock_domain(self, bit):
        if bit not in self.clock_memo:
            self.clock_memo[bit] = self.find_clock_domain(bit)
        return self.clock_memo[bit]

    def find_clock_domain(self, bit):
        names = self.names.get(bit, [])
        for name in names:
            if name in self.overrides:
                return self.overrides[name]
        for pattern, domain in CLOCK_NETS:
            for name in names:
                match = re.search(rf"(?:^|\.){pattern}$", name)
                if match:
                    return domain + (match.group(1) if match.groups() else "")
        driver = self.driver.get(bit)
        if driver and driver[0] != "<pin>":
            cell = self.cells[driver[0]]
            for port in ("CLKI", "B", "I"):
                if cell["type"] in PADS | {"DCCA"} and port in cell["connections"]:
                    return self.clock_domain(cell["connections"][port][0])
        return "unknown"

    def net_domain(self, name):
        """Domain of a clock net named in the report."""
        # nextpnr renames a promoted clock to $glbnet$<net>, and a clock from a pad
        # keeps the pad's suffix ($glbnet$clk_ref$TRELLIS_IO_IN).
        base = re.sub(r"^\$glbnet\$", "", name)
        for candidate in (base, base.split("$")[0]):
            match = re.fullmatch(r"(.*)\[(\d+)\]", candidate)
            if candidate in self.netnames:
                return self.clock_domain(self.netnames[candidate]["bits"][0])
            if match and match.group(1) in self.netnames:
                bits = self.netnames[match.group(1)]["bits"]
                if int(match.group(2)) < len(bits):
                    return self.clock_domain(bits[int(match.group(2))])
        return domain_of_net(name, self.overrides) or f"unknown:{name}"

    def cell_domain(self, name, port=""):
        cell = self.cells[name]
        kind, connections = cell["type"], cell["connections"]
        if kind == "DP16KD" and int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36:
            # The 36-bit mode writes through port A and reads all 36 bits through port B.
            clock = "CLKB" if re.match(r"(DO|ADB|CEB|OCEB|CSB|RSTB)", port) else "CLKA"
        elif kind == "DP16KD":
            clock = "CLKB" if re.match(r"(DOB|DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)", port) else "CLKA"
        elif kind == "PDPW16KD":
            clock = "CLKR" if re.match(r"(DO|ADR|CER|OCER|CSR)", port) else "CLKW"
        elif kind == "TRELLIS_DPR16X4":
            clock = "WCK"
        elif kind == "EHXPLLL":
            return "pll"
        else:
            clock = next((c for c in ("CLK", "SCLK", "CLK0") if c in connections), None)
        if clock is None or not isinstance(connections[clock][0], int):
            return f"unknown:{kind}"
        return self.clock_domain(connections[clock][0])

    def sources(self, bit):
        """Launch points behind a bit, as a set of (domain, cell or pin, held in RAM)."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        driver = self.driver.get(bit)
        found = set()
        if driver is None:
            pass
        elif driver[0] == "<pin>":
            found.add(("pins", driver[1], False))
        else:
            name, port = driver
            cell = self.cells[name]
            kind = cell["type"]
            unclocked = kind == "MULT18X18D" and not any(
                isinstance(b, int) for c in ("CLK0", "CLK1", "CLK2", "CLK3") for b in cell["connections"].get(c, []))
            if kind in PADS and "B" in cell["connections"]:
                # A bidirectional pad reads its ball, whatever its own output drives.
                found.add(("pins", name, False))
            elif kind in COMBINATIONAL or kind in PADS or unclocked:
                for in_port, bits in cell["connections"].items():
                    if cell["port_directions"].get(in_port) == "input":
                        for in_bit in bits:
                            found |= self.sources(in_bit)
                if kind in PADS and not found:
                    found.add(("pins", name, False))
            elif kind == "TRELLIS_DPR16X4":
                found.add((self.cell_domain(name), name, True))
                for in_bit in cell["connections"].get("RAD", []):
                    found |= self.sources(in_bit)
            else:
                found.add((self.cell_domain(name, port), name, False))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def input_sources(self, name, port):
        connections = self.cells[name]["connections"]
        if port == "M" and "M" not in connections:
            port = "DI"
        found = set()
        for bit in connections.get(port, []):
            found |= self.sources(bit)
        return found

    def neighbours(self, name):
        """Cells one data connection away, through D and Q but not clock or reset."""
        cell = self.cells[name]
        found = []
        for port, bits in cell["connections"].items():
            if port in ("CLK", "LSR", "CE") or port.startswith("CLK"):
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "input":
                    driver = self.driver.get(bit)
                    if driver and driver[0] != "<pin>":
                        found.append(driver[0])
                else:
                    found += [sink for sink, _ in self.sinks.get(bit, [])[:8]]
        return found

    def nearby_names(self, name, depth=3):
        """Net names around a cell, nearest first, one list per step."""
        seen, layer, steps = {name}, [name], []
        for _ in range(depth):
            names, next_layer = [], []
            for cell_name in layer:
                for port, bits in self.cells[cell_name]["connections"].items():
                    if port not in ("CLK", "LSR", "CE"):
                        for bit in bits:
                            if isinstance(bit, int):
                                names += self.names.get(bit, [])
                for other in self.neighbours(cell_name):
                    if other not in seen:
                        seen.add(other)
                        next_layer.append(other)
            steps.append(names)
            layer = next_layer[:200]
        return steps


def identify(netlist, sources, name):
    """Module, register and instance path of a register cell."""
    src = netlist.cells[name].get("attributes", {}).get("src", "").split("|")[0]
    module, registers = sources.block_at(src)
    if module is None:
        return identify_by_name(netlist, sources, name)
    instances = sources.instances(module, netlist)
    register = instance = None
    q_bits = netlist.cells[name]["connections"].get("Q", [])
    for alias in (a for bit in q_bits for a in netlist.names.get(bit, [])):
        base = re.sub(r"\[[^\]]*\]$", "", alias)
        if "." in base:
            prefix, last = base.rsplit(".", 1)
            if last in registers and prefix in instances:
                instance, register = prefix, last
                break
    if register is None and registers:
        stage_names = {r for r in registers if (module, r) in STAGES}
        register = "|".join(sorted(stage_names or registers))
    if instance is None:
        instance = longest_instance(name, instances)
    if instance is None:
        for names in netlist.nearby_names(name):
            votes = Counter(filter(None, (longest_instance(n, instances) for n in names)))
            if votes:
                instance = votes.most_common(1)[0][0]
                break
    return module, register or "?", instance or "?"


def identify_by_name(netlist, sources, name):
    """Module, register and instance of a register whose src names no RTL line.

    yosys keeps no source line for registers that it maps from a memory, such as
    an unpacked array of synchronizer stages, so a synchronizer stage is found
    by the instance and register that its cell and output names carry."""
    q_bits = netlist.cells[name]["connections"].get("Q", [])
    names = [name] + [alias for bit in q_bits for alias in netlist.names.get(bit, [])]
    for module, register in STAGES:
        instances = sources.instances(module, netlist)
        for candidate in names:
            match = re.match(rf"(.+)\.{register}(?:\[|_TRELLIS_|$)", candidate)
            if match and match.group(1) in instances:
                return module, register, match.group(1)
    if "." in name:
        instance, local = name.rsplit(".", 1)
        return "?", re.match(r"\w*?(?=\[|_TRELLIS_|$)", local).group(0) or "?", instance
    return "?", "?", "?"


def longest_instance(name, instances):
    parts = name.split(".")
    for size in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:size])
        if prefix in instances:
            return prefix
    return None


def owner_of(instance):
    return re.sub(r"\.(link\.side_[ab]|write_pointer|read_pointer)$", "", instance)


def stage_role(module, register, instance):
    role = STAGES.get((module, register), "data")
    if role == "pointer":
        role = POINTER_INSTANCES.get(instance.rsplit(".", 1)[-1])
        if role is None:
            stop(f"pointer crossing {instance}.{register} is neither a write_pointer nor a read_pointer")
    return role


# report

def report_endpoints(report, netlist):
    """Routed arrival at each timed input: {(cell, port): (capture, [(launch or None, (min, max))])}."""
    if "detailed_net_timings" not in report:
        stop("the report has no detailed_net_timings, so nextpnr was run without --detailed-timing-report")
    endpoints = {}
    for net in report["detailed_net_timings"]:
        # Only the first entry of a net names its launch clock. Every endpoint of
        # the net lists the launch clocks in the same order.
        first_launch = event_domain(net["event"], netlist)
        grouped = defaultdict(list)
        for endpoint in net["endpoints"]:
            grouped[(endpoint["cell"], endpoint["port"])].append(endpoint)
        for key, entries in grouped.items():
            capture = event_domain(entries[0]["event"], netlist)
            launches = [(first_launch if i == 0 else None, tuple(e["delay"])) for i, e in enumerate(entries)]
            endpoints[key] = (capture, launches)
    return endpoints


def crossing_delay(capture, launches, foreign):
    """Routed delay of the foreign launch at one endpoint, and whether it is known exactly."""
    first = launches[0][0]
    if len(launches) == 1:
        return launches[0][1], True
    if len(launches) == 2 and first == capture and len(foreign) == 1:
        return launches[1][1], True
    if len(launches) == 2 and first in foreign:
        return launches[0][1], True
    return (min(d[0] for _, d in launches), max(d[1] for _, d in launches)), False


def capture_points(netlist, name, cell):
    """Clocked inputs of a cell as (port, sources, report keys that may time it)."""
    if cell["type"] == "TRELLIS_DPR16X4":
        # Each LUT RAM write bit is timed at one of the four slices nextpnr makes.
        for port in ("DI", "WAD", "WRE"):
            for index, bit in enumerate(cell["connections"].get(port, [])):
                if port == "DI":
                    keys = [(f"{name}$DPRAM_COMB{index}", "WD")]
                else:
                    suffix = str(index) if port == "WAD" else ""
                    keys = [(f"{name}$DPRAM_COMB{slice_}", f"{port}{suffix}") for slice_ in range(4)]
                yield f"{port}[{index}]", netlist.sources(bit), keys
        return
    for port in sorted(cell["connections"]):
        if cell["port_directions"].get(port) != "input" or port in ("CLK", "CLKA", "CLKB", "CLKW", "CLKR"):
            continue
        yield port, netlist.input_sources(name, port), [(name, port), (name, "M")]


def level_structure(netlist, name, port):
    """Why a PLL lock capture is not a plain two-register synchronizer, or None.

    nextpnr does not time a path from a PLL output, so a lock bit is checked by
    structure instead: the LOCK pin drives the first register's data input with
    no logic in front, and that register drives only the data input of a second
    register on the same clock."""
    cell = netlist.cells[name]
    if cell["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
        return f"the lock reaches {cell['type']}.{port}, not a register's data input"
    bits = cell["connections"].get(port, [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        return f"{port} is not one driven bit"
    driver = netlist.driver.get(bits[0])
    if driver is None or driver[0] == "<pin>" or netlist.cells[driver[0]]["type"] != "EHXPLLL" \
            or driver[1] != "LOCK":
        return f"{port} is driven by {driver}, not straight from a PLL's LOCK pin"
    for control in ("CE", "LSR"):
        for bit in cell["connections"].get(control, []):
            if isinstance(bit, int) and any(d == "pll" for d, _, _ in netlist.sources(bit)):
                return f"the lock also reaches {control}"
    q_bits = cell["connections"].get("Q", [])
    sinks = [sink for bit in q_bits for sink in netlist.sinks.get(bit, [])]
    if len(sinks) != 1:
        return f"the first register drives {len(sinks)} inputs, not one"
    second, second_port = sinks[0]
    if netlist.cells[second]["type"] != "TRELLIS_FF" or second_port not in ("DI", "M"):
        return f"the first register drives {netlist.cells[second]['type']}.{second_port}, not a register"
    if netlist.cell_domain(second) != netlist.cell_domain(name):
        return "the second register is on another clock"
    return None


def find_crossings(netlist, sources, endpoints, setup):
    records, problems = [], []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] not in ("TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
            continue
        for port, cone, keys in capture_points(netlist, name, cell):
            capture = netlist.cell_domain(name, port)
            foreign = {domain for domain, _, ram in cone if domain != capture and not ram}
            if port in ("LSR", "CE"):
                foreign -= {"pins"}
            if not foreign:
                continue
            module, register, instance = identify(netlist, sources, name) if cell["type"] == "TRELLIS_FF" \
                else (cell["type"], port, name)
            role = stage_role(module, register, instance)
            if foreign <= UNTIMED_SOURCES and role == "data":
                continue
            key = next((key for key in keys if key in endpoints), None)
            where = f"{name}.{port} ({module}.{register} in {instance})"
            launch_cell = sorted(c for d, c, ram in cone if d in foreign and not ram)[0]
            source = identify(netlist, sources, launch_cell) if launch_cell in netlist.cells \
                and netlist.cells[launch_cell]["type"] == "TRELLIS_FF" else ("", "", launch_cell)
            record = {"where": where, "capture": capture, "launch": foreign, "module": module,
                      "register": register, "owner": owner_of(instance), "role": role,
                      "delay": None, "exact": False, "source": owner_of(source[2]), "unmeasured": None}
            records.append(record)
            record["setup"] = setup.of(cell["type"], port)

            # A lock level from a PLL is checked by its structure, every other
            # crossing that the report does not time stays in its row as unmeasured.
            if "pll" in foreign:
                fault = level_structure(netlist, name, port)
                if fault is None and foreign == {"pll"}:
                    record["structure"] = True
                else:
                    record["unmeasured"] = f"PLL lock without a plain synchronizer: {fault or 'other launches too'}"
                    problems.append(f"{where}: {record['unmeasured']}")
                continue
            if key is None:
                record["unmeasured"] = f"crossing from {sorted(foreign)} has no routed delay in the report"
                continue
            reported_capture, launches = endpoints[key]
            if reported_capture != capture:
                record["unmeasured"] = f"the report clocks it by {reported_capture}, the netlist by {capture}"
                continue
            if len(launches) == 1 and launches[0][0] == capture:
                record["unmeasured"] = f"the report times it only from {capture}, the netlist also from " \
                                       f"{sorted(foreign)}"
                continue
            record["delay"], record["exact"] = crossing_delay(capture, launches, foreign)
    return records, problems


def ram_crossings(netlist):
    """Dual-clock RAMs as (cell, write domain, read domain)."""
    found = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind == "DP16KD":
            write, reads = netlist.cell_domain(name, "DIA0"), {netlist.cell_domain(name, "DOB0")}
        elif kind == "PDPW16KD":
            write, reads = netlist.cell_domain(name, "DI0"), {netlist.cell_domain(name, "DO0")}
        elif kind == "TRELLIS_DPR16X4":
            # The read of a LUT RAM is combinational, so its domain is that of the
            # registers behind the read address and of the flops that take its output.
            write = netlist.cell_domain(name)
            reads = {domain for bit in cell["connections"].get("RAD", [])
                     for domain, _, ram in netlist.sources(bit) if not ram}
            reads |= {netlist.cell_domain(sink) for bit in cell["connections"].get("DO", [])
                      for sink, _ in netlist.sinks.get(bit, [])
                      if netlist.cells[sink]["type"] == "TRELLIS_FF"}
        else:
            continue
        found += [(name, write, read) for read in sorted(reads - UNTIMED_SOURCES) if read != write]
    return found


def ram_write_ports(netlist, name, write):
    """Report ports that carry the write data, address and enable of a RAM cell.

    nextpnr splits a TRELLIS_DPR16X4 into four $DPRAM_COMB slices, each with the
    write address and enable and one data bit, so the netlist ports map to those."""
    cell = netlist.cells[name]
    wanted = []
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "input" or port.startswith("CLK") or port == "WCK":
            continue
        if cell["type"] != "TRELLIS_DPR16X4" and netlist.cell_domain(name, port) != write:
            continue
        if cell["type"] == "TRELLIS_DPR16X4" and port == "RAD":
            continue
        for index, bit in enumerate(bits):
            if not isinstance(bit, int) or netlist.driver.get(bit) is None:
                continue
            if cell["type"] != "TRELLIS_DPR16X4":
                wanted.append([(name, port if len(bits) == 1 else f"{port}{index}")])
            elif port == "DI":
                wanted.append([(f"{name}$DPRAM_COMB{index}", "WD")])
            elif port == "WAD":
                wanted.append([(f"{name}$DPRAM_COMB{slice_}", f"WAD{index}") for slice_ in range(4)])
            else:
                wanted.append([(f"{name}$DPRAM_COMB{slice_}", port) for slice_ in range(4)])
    return wanted


def measure_ram(netlist, endpoints, name, write, setup):
    """Worst routed arrival at the write side of a RAM with its setup time, and what the report lacks."""
    worst, count, missing = 0.0, 0, []
    for choices in ram_write_ports(netlist, name, write):
        seen = [endpoints[key] for key in choices if key in endpoints]
        if not seen:
            missing.append(f"{choices[0][0]}.{choices[0][1]}")
            continue
        for capture, launches in seen:
            if capture != write:
                missing.append(f"{choices[0][0]}.{choices[0][1]} (clocked by {capture})")
                continue
            count += 1
            kind = netlist.cells[name]["type"]
            worst = max([worst] + [delay[1] + setup.of(kind, choices[0][1]) for _, delay in launches])
    return worst, count, missing


def ram_instance(name):
    return re.sub(r"(\.\d+)+$", "", name)


def ram_rows(rams, table):
    """Table row of each dual-clock RAM, by the most specific site that names it."""
    rows, problems = {}, []
    for name, write, read in rams:
        parts = ram_instance(name).split(".")
        best, matches = 0, []
        for index, row in enumerate(table):
            if write not in row["from"] or read not in row["to"]:
                continue
            patterns = [pattern for _, pattern in SITES.get(row["what"], [])]
            if row["what"] in RAM_SITES:
                patterns.append(RAM_SITES[row["what"]])
            for size in range(len(parts), 0, -1):
                prefix = ".".join(parts[:size])
                if any(re.search(pattern, prefix) for pattern in patterns):
                    if size > best:
                        best, matches = size, [index]
                    elif size == best:
                        matches.append(index)
                    break
        if len(set(matches)) == 1:
            rows[(name, read)] = matches[0]
        elif not matches:
            problems.append(f"dual-clock RAM {name} ({write} -> {read}) is covered by no table row")
        else:
            labels = "; ".join(table[i]["label"] for i in sorted(set(matches)))
            problems.append(f"dual-clock RAM {name} ({write} -> {read}) matches several rows: {labels}")
    return rows, problems


def assign_rows(records, table):
    problems = []
    for record in records:
        forward, reverse = [], []
        for index, row in enumerate(table):
            for module, pattern in SITES.get(row["what"], []):
                at_sink = (not module or module == record["module"] or record["role"] == "handshake") \
                    and re.search(pattern, record["owner"])
                at_source = record["role"] == "data" and re.search(pattern, record["source"])
                if not (at_sink or at_source):
                    continue
                if record["capture"] in row["to"] and record["launch"] <= row["from"]:
                    forward.append(index)
                elif record["role"] in RETURN_ROLES and record["capture"] in row["from"] \
                        and record["launch"] <= row["to"]:
                    reverse.append(index)
                break
        matches = forward or reverse
        record["row"] = matches[0] if len(matches) == 1 else None
        description = f"crossing {','.join(sorted(record['launch']))} -> {record['capture']} at {record['where']}"
        if not matches:
            problems.append(f"{description} is covered by no table row")
        elif len(matches) > 1:
            labels = "; ".join(table[i]["label"] for i in matches)
            problems.append(f"{description} matches several rows: {labels}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="nextpnr --report file, written with --detailed-timing-report")
    parser.add_argument("netlist", type=Path, nargs="?", default=ROOT / "build/synth/jcr_top.json")
    parser.add_argument("--table", type=Path, default=ROOT / "doc/clocks_resets.rst")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--timing", type=Path, default=TIMING_DB, help="Trellis cells.json of the speed grade")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=DOMAIN",
                        help="domain of a clock net that the built-in patterns miss")
    args = parser.parse_args()

    for path in (args.report, args.netlist, args.table, args.rtl):
        if not path.exists():
            stop(f"{path} is missing")
    overrides = dict(item.split("=", 1) for item in args.clock)
    table = read_table(args.table)
    periods = read_periods(args.table)
    try:
        report = json.loads(args.report.read_text())
    except json.JSONDecodeError as error:
        stop(f"{args.report}: {error}")
    netlist = Netlist(args.netlist, overrides)
    sources = Sources(args.rtl)
    setup = SetupTimes(args.timing)

    # Registers are placed by the source lines that yosys recorded, so every
    # RTL file named in the netlist must be older than the netlist.
    used = {m.group(1) for cell in netlist.cells.values()
            for m in re.finditer(r"([\w.]+\.sv):", cell.get("attributes", {}).get("src", ""))}
    for name in sorted(used & set(sources.files)):
        if sources.files[name].stat().st_mtime > args.netlist.stat().st_mtime:
            stop(f"{args.netlist} is older than {sources.files[name]}, synthesize again")

    endpoints = report_endpoints(report, netlist)
    records, problems = find_crossings(netlist, sources, endpoints, setup)
    problems += assign_rows(records, table)
    rams = ram_crossings(netlist)
    ram_row, ram_problems = ram_rows(rams, table)
    problems += ram_problems

    # bounds, and skew across each Gray-coded register
    results = defaultdict(lambda: {"count": 0, "worst": 0.0, "bound": None, "skew": None, "approximate": 0,
                                   "unmeasured": 0})
    gray = defaultdict(list)
    for record in records:
        if record["row"] is None:
            continue
        row = table[record["row"]]
        bound = bound_for(row, record["role"], record["capture"], periods)
        key = (record["row"], record["owner"], record["role"], record["capture"])
        entry = results[key]
        entry["count"] += 1
        entry["bound"] = bound
        if record["unmeasured"]:
            entry["unmeasured"] += 1
            problems.append(f"{row['label']}: {record['where']} cannot be checked, {record['unmeasured']}")
            continue
        if record.get("structure"):
            entry["structure"] = entry.get("structure", 0) + 1
            continue
        arrival = record["delay"][1] + record["setup"]
        entry["worst"] = max(entry["worst"], arrival)
        entry["approximate"] += not record["exact"]
        if bound is None:
            problems.append(f"{row['label']}: the table gives no {record['role']} bound for {record['where']}")
        elif arrival > bound:
            problems.append(f"{row['label']}: {record['where']} arrives after {arrival:.2f} ns with its setup, "
                            f"bound {bound:.2f} ns")
        if record["role"] in GRAY_ROLES:
            gray[(key, record["register"])].append(record)
    for (key, register), group in gray.items():
        skew = max(r["delay"][1] + r["setup"] for r in group) - min(r["delay"][0] for r in group)
        entry = results[key]
        entry["skew"] = max(entry["skew"] or 0.0, skew)
        if entry["bound"] is not None and skew > entry["bound"]:
            problems.append(f"{table[key[0]]['label']}: skew across {key[1]}.{register} is {skew:.2f} ns, "
                            f"bound {entry['bound']:.2f} ns")

    # dual-clock RAMs, write side within one write period
    for name, write, read in rams:
        index = ram_row.get((name, read))
        if index is None:
            continue
        row = table[index]
        worst, count, missing = measure_ram(netlist, endpoints, name, write, setup)
        entry = results[(index, ram_instance(name), "RAM write", write)]
        entry["bound"] = periods.get(write)
        entry["count"] += count + len(missing)
        entry["worst"] = max(entry["worst"], worst)
        entry["unmeasured"] += len(missing)
        if entry["bound"] is None:
            problems.append(f"{row['label']}: no period for the write clock {write} of {name}")
        elif worst > entry["bound"]:
            problems.append(f"{row['label']}: write side of {name} arrives after {worst:.2f} ns, "
                            f"bound {entry['bound']:.2f} ns")
        if missing:
            problems.append(f"{row['label']}: {name} cannot be checked, the report has no write-side "
                            f"arrival at {', '.join(missing[:4])}")
        elif not count:
            problems.append(f"{row['label']}: {name} cannot be checked, the netlist gives it no write port")

    # every row must be found, with every domain it names
    pairs = defaultdict(set)
    for record in records:
        if record["row"] is not None:
            pairs[record["row"]] |= {(launch, record["capture"]) for launch in record["launch"]}
    for name, write, read in rams:
        if (name, read) in ram_row:
            pairs[ram_row[(name, read)]].add((write, read))
    for index, row in enumerate(table):
        if not pairs[index]:
            kind = "dual-clock RAM" if row["what"] in RAM_SITES else "crossing"
            problems.append(f"{row['label']}: no {kind} of this row found in the netlist")
            continue
        seen_from = {a for a, b in pairs[index] if b in row["to"]} | {b for a, b in pairs[index] if a in row["to"]}
        seen_to = {b for a, b in pairs[index] if b in row["to"]} | {a for a, b in pairs[index] if b in row["from"]}
        for missing in sorted(row["to"] - seen_to):
            problems.append(f"{row['label']}: no crossing into {missing} found")
        for missing in sorted(row["from"] - seen_from):
            problems.append(f"{row['label']}: no crossing from {missing} found")

    print("| Crossing | Instance | Kind | Into | Endpoints | Worst ns with setup | Skew ns | Bound ns | Result |")
    print("|---|---|---|---|---|---|---|---|---|")
    passed = failed = 0
    for (index, owner, role, capture), entry in sorted(results.items()):
        bound = "none" if entry["bound"] is None else f"{entry['bound']:.2f}"
        skew = "" if entry["skew"] is None else f"{entry['skew']:.2f}"
        ok = entry["bound"] is not None and not entry["unmeasured"] \
            and max(entry["worst"], entry["skew"] or 0.0) <= entry["bound"]
        passed, failed = passed + ok, failed + (not ok)
        notes = []
        if entry["approximate"]:
            notes.append(f"{entry['approximate']} taken at the worst launch")
        if entry["unmeasured"]:
            notes.append(f"{entry['unmeasured']} not in the report")
        if entry.get("structure"):
            notes.append(f"{entry['structure']} checked by structure, untimed")
        note = "".join(f", {n}" for n in notes)
        print(f"| {table[index]['label']} | {owner} | {role} | {capture} | {entry['count']} | "
              f"{entry['worst']:.2f} | {skew} | {bound} | {'pass' if ok else 'FAIL'}{note} |")
    print(f"crossings: {len(records)} endpoints and {len(rams)} dual-clock RAMs in {len(results)} groups, "
          f"{passed} pass, {failed} fail, {len(table)} table rows, {len(problems)} problems")
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
