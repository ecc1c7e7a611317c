#!/usr/bin/env python3
"""Sources of every first synchronizer stage in a synthesized netlist: sync_inputs.py NETLIST.json"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from crossings import COMBINATIONAL, PADS, ROOT, Netlist, Sources
from reset_fanout import SUFFIX

# First stages by module and register, and the pin that takes the crossing signal.
# A reset synchronizer and the link's up copy take theirs on the asynchronous
# set or clear, and their data input is a constant.
FIRST_STAGES = {
    ("sync_bits", "stage"): "DI",
    ("gray_pointer_sync", "to_gray"): "DI",
    ("gray_count_sync", "dst_gray"): "DI",
    ("xdom_link_side", "epoch_sync"): "DI",
    ("xdom_link_side", "ack_sync"): "DI",
    ("xdom_link_side", "up_sync"): "LSR",
    ("reset_sync", "chain"): "LSR",
}
REGISTERS = {register for _, register in FIRST_STAGES}
REGISTER_NET = re.compile(r"^(.+)\.(\w+)(?:\[\d+\])?$")


def module_of(cell):
    for src in cell.get("attributes", {}).get("src", "").split("|"):
        path = src.split(":")[0]
        if path.endswith(".sv"):
            return Path(path).stem
    return None


def plain(name):
    return SUFFIX.sub("", name) if not name.startswith("$") else name


def first_stages(netlist, sources):
    """(instance, module, register, cell) of every flip-flop that is a first stage.

    yosys keeps no source line for registers that it maps from an unpacked
    array without reset (the Gray count stages), so their module is taken from
    the port names around the instance instead.
    """
    members = defaultdict(dict)
    for net_name, net in netlist.netnames.items():
        match = REGISTER_NET.match(net_name)
        if not match or match.group(2) not in REGISTERS:
            continue
        instance, register = match.groups()
        for bit in net["bits"]:
            driver = netlist.driver.get(bit) if isinstance(bit, int) else None
            if driver is None or driver[0] == "<pin>" or driver[1] != "Q":
                continue
            cell = netlist.cells[driver[0]]
            module = module_of(cell)
            if module is None:
                module = next((m for m, r in FIRST_STAGES
                               if r == register and instance in sources.instances(m, netlist)), None)
            if cell["type"] == "TRELLIS_FF" and (module, register) in FIRST_STAGES:
                members[(instance, module, register)][bit] = driver[0]

    # A later stage may sit behind a LUT that applies a synchronous clear
    found = []
    for (instance, module, register), cells in sorted(members.items()):
        own = set(cells.values())
        for name in sorted(own):
            data = netlist.cells[name]["connections"].get("DI", [])
            if not registers_behind(netlist, data) & own:
                found.append((instance, module, register, name))
    return found


def registers_behind(netlist, bits):
    found, seen, todo = set(), set(), [b for b in bits if isinstance(b, int)]
    while todo:
        bit = todo.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "<pin>":
            continue
        cell = netlist.cells[driver[0]]
        if cell["type"] in COMBINATIONAL:
            todo += [b for port, in_bits in cell["connections"].items()
                     if cell["port_directions"].get(port) == "input" for b in in_bits if isinstance(b, int)]
        else:
            found.add(driver[0])
    return found


class Cone:
    """What lies behind one stage input, seen from the stage's clock domain."""

    def __init__(self, netlist, domain):
        self.netlist, self.domain = netlist, domain
        self.local, self.merges, self.gated = set(), [], False
        self.memo = {}

    def foreign(self, bit):
        """Launch points behind a bit that are not registers of the stage's own clock."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        driver = self.netlist.driver.get(bit)
        found = set()
        if driver is None:
            found.add(("undriven", f"<bit {bit}>", "?"))
        elif driver[0] == "<pin>":
            found.add(("pin", driver[1], "pins"))
        else:
            name, port = driver
            cell = self.netlist.cells[name]
            kind = cell["type"]
            if kind in PADS:
                found.add(("pin", name, "pins"))
            elif kind == "EHXPLLL":
                found.add(("pll", f"{name}.{port}", "pll"))
            elif kind in COMBINATIONAL:
                carrying = []
                for in_port, bits in cell["connections"].items():
                    if cell["port_directions"].get(in_port) != "input":
                        continue
                    for in_bit in bits:
                        behind = self.foreign(in_bit)
                        if behind:
                            carrying.append(behind)
                        elif isinstance(in_bit, int):
                            self.gated = True
                        found |= behind
                if len(carrying) > 1:
                    self.merges.append(name)
            else:
                domain = self.netlist.cell_domain(name, port)
                what = "register" if kind == "TRELLIS_FF" else kind
                if domain == self.domain:
                    self.local.add(name)
                else:
                    found.add((what, plain(name), domain))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]


def judge(netlist, name, pin):
    """Fault of one first stage or None, and a note on an input that is not a plain crossing."""
    cell = netlist.cells[name]
    domain = netlist.cell_domain(name)
    if domain.startswith("unknown"):
        return f"clocked by a net of no known domain ({domain})", None
    bits = [b for b in cell["connections"].get(pin, []) if isinstance(b, int)]
    if not bits:
        return f"{pin} is not connected", None

    cone = Cone(netlist, domain)
    launches = set()
    for bit in bits:
        launches |= cone.foreign(bit)
    shown = ", ".join(f"{n} ({d})" for _, n, d in sorted(launches, key=lambda l: l[1]))

    # Two launch points meeting in logic can give a pulse that neither makes,
    # for as long as the skew between them, and the stage can take it.
    if cone.merges:
        return f"logic combines {len(launches)} signals from outside {domain}: {shown}", None
    if not launches:
        return None, "fed from its own clock" if cone.local else "tied to a constant"
    (what, source, source_domain), = launches
    if what == "undriven":
        return "undriven", None
    if what not in ("register", "pin", "pll"):
        return f"driven by a {what} output ({source}, {source_domain}), not a register", None
    if source_domain.startswith("unknown"):
        return f"driven by {source}, a register of no known domain", None
    return None, "gated by registers of its own clock" if cone.gated else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        netlist = Netlist(Path(args.netlist), {})
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"sync_inputs: cannot read {args.netlist}: {error}")
        return 1
    except SystemExit as error:
        print(f"sync_inputs: {error}")
        return 1

    stages = first_stages(netlist, Sources(ROOT / "rtl"))
    if not stages:
        print(f"sync_inputs: no synchronizer stage in {args.netlist}")
        return 1

    # offenders by synchronizer, bits listed by their input nets
    offenders = defaultdict(list)
    kinds, notes = Counter(), defaultdict(Counter)
    for instance, module, register, name in stages:
        pin = FIRST_STAGES[(module, register)]
        kinds[module] += 1
        fault, note = judge(netlist, name, pin)
        if note:
            notes[note][module] += 1
        if fault:
            bit = netlist.cells[name]["connections"][pin][0]
            inputs = [n for n in netlist.names.get(bit, []) if n.startswith(instance + ".")]
            offenders[(instance, module, register, fault)].append(inputs[0] if inputs else plain(name))

    counts = ", ".join(f"{count} {module}" for module, count in sorted(kinds.items()))
    print(f"sync_inputs: {len(stages)} first stages read ({counts})")
    for note, counted in sorted(notes.items()):
        shown = ", ".join(f"{count} {module}" for module, count in sorted(counted.items()))
        print(f"sync_inputs: note, {note}: {shown}")
    for (instance, module, register, fault), inputs in sorted(offenders.items()):
        print(f"FAIL {instance}.{register} ({module}), input {', '.join(sorted(inputs))}: {fault}")
    print("sync_inputs: " + ("FAIL" if offenders else "pass"))
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
