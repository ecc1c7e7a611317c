#!/usr/bin/env python3
"""Reset fan-out of a synthesized netlist: reset_fanout.py NETLIST.json"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# The asynchronous reset pins nextpnr times as single-cycle paths
RESET_PINS = {
    "TRELLIS_FF": "LSR",
    "OFS1P3DX": "CD",
    "OFS1P3BX": "PD",
    "IFS1P3DX": "CD",
    "IFS1P3BX": "PD",
}

MAX_SINKS = 1200
# Yosys names a mapped cell, and nets it makes, after a net it drives
SUFFIX = re.compile(r"_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|[OI]FS1P3[BD]X)_.*$")
INDEX = re.compile(r"\[(\d+)\]")


def unit_of(name):
    """Instance under the top level and the generate indices of a register's scope."""
    parts = name.split(".")
    indices = tuple(int(i) for part in parts[:-1] for i in INDEX.findall(part))
    return (INDEX.sub("", parts[0]), indices)


def compatible(a, b):
    if a[0] != b[0]:
        return False
    short = min(len(a[1]), len(b[1]))
    return a[1][:short] == b[1][:short]


def plain(name):
    if name.startswith("$"):
        return None
    return SUFFIX.sub("", name)


def sink_name(name):
    """A register's name, or None where yosys named it after a net behind logic.

    Such a name leads through LUTs to whatever the register feeds, which may sit in
    another copy, so it says nothing of where the register belongs.
    """
    match = SUFFIX.search(name)
    if match and match.group(1) not in RESET_PINS:
        return None
    return plain(name)


def show(unit):
    return unit[0] + (str(list(unit[1])) if unit[1] else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--max-sinks", type=int, default=MAX_SINKS)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    modules = design["modules"]
    top = args.top or next((name for name, module in modules.items()
                            if module.get("attributes", {}).get("top")), None)
    if top not in modules:
        print(f"reset_fanout: no top module in {args.netlist}")
        return 1
    module = modules[top]

    # aliases of every bit, public names only
    aliases = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{position}]")

    # drivers and reset sinks
    driver = {}
    sinks = defaultdict(list)
    flip_flops = 0
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell["type"])
        pin = RESET_PINS.get(cell["type"])
        if pin is None:
            continue
        flip_flops += 1
        bits = cell["connections"].get(pin)
        if bits is None or len(bits) != 1:
            print(f"reset_fanout: {name} has no single {pin} connection")
            return 1
        if isinstance(bits[0], int):
            sinks[bits[0]].append(name)

    if flip_flops == 0:
        print(f"reset_fanout: no flip-flops in {top}")
        return 1

    def driver_names(bit, depth=0):
        """The driving register's own name first, then every public alias of the net.

        A gate takes its name from an arbitrary net nearby, so a reset made by
        logic is named after the registers behind that logic instead.
        """
        names = []
        source = driver.get(bit)
        if source is not None and source[1] in RESET_PINS and plain(source[0]) is not None:
            names.append(plain(source[0]))
        names += sorted((plain(n) for n in aliases.get(bit, []) if plain(n) is not None),
                        key=lambda n: (n.count("."), len(n)))
        if source is not None and source[1] not in RESET_PINS and depth < 3:
            cell = module["cells"][source[0]]
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for input_bit in bits:
                        if isinstance(input_bit, int) and input_bit in driver:
                            names += driver_names(input_bit, depth + 1)
        return names or [f"<bit {bit}>"]

    # A driver belongs to the unit of its own name or of any alias of its net,
    # whichever holds most of its sinks. A merged register still fails, since
    # its sinks are spread over the units it stands for.
    nets = []
    failures = []
    for bit, cells in sinks.items():
        names = driver_names(bit)
        named = [sink_name(c) for c in cells]
        named = [unit_of(n) for n in named if n is not None]
        foreign, home = min((sum(1 for u in named if not compatible(u, unit_of(n))), n) for n in names)
        nets.append((len(cells), foreign, len(named), names[0], bit))
        if len(cells) > args.max_sinks:
            failures.append(f"{names[0]}: {len(cells)} reset sinks, above {args.max_sinks}")
        if named and foreign * 2 > len(named):
            units = Counter(u for u in named if not compatible(u, unit_of(home)))
            where = ", ".join(show(u) for u, _ in units.most_common(3))
            failures.append(f"{names[0]}: {foreign} of {len(named)} reset sinks lie in other units ({where})")

    # A register merged with its equals in other instances keeps their names
    # as aliases, the same name under units that exclude each other.
    merged = []
    for bit in sinks:
        source = driver.get(bit)
        if source is None or source[1] not in RESET_PINS or plain(source[0]) is None:
            continue
        name = plain(source[0])
        leaf = name.split(".")[-1]
        units = sorted({unit_of(alias) for alias in aliases.get(bit, []) if alias.split(".")[-1] == leaf})
        if any(not compatible(a, b) for a in units for b in units):
            merged.append(f"{name}: one register for " + ", ".join(show(u) for u in units))

    nets.sort(reverse=True)
    print(f"reset_fanout: {len(nets)} reset nets into {flip_flops} flip-flops of {top}")
    print(f"{'sinks':>6} {'other unit':>10}  driver")
    for count, foreign, named, name, _ in nets[:10]:
        print(f"{count:6d} {foreign:10d}  {name}")

    for line in merged:
        print(f"note, merged or shared: {line}")
    for line in failures:
        print(f"FAIL {line}")
    failed = bool(failures)
    print("reset_fanout: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
