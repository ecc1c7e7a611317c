# Placement regions of doc/floorplan.rst, run by nextpnr-ecp5 as a --pre-place script.
#
# Each unit is held to its rectangle. The script counts the LUT cells of each
# region against the logic slots inside it and stops before placement when a
# region would be fuller than the limit, because the placer then fails late.
import sys
from collections import Counter

LIMIT = 0.88

# name: (x0, y0, x1, y1), inclusive, in nextpnr tile coordinates (y grows downwards).
# Neighbouring regions overlap, because the legaliser stalls when a region is nearly full.
REGIONS = {
    "ports_left": (1, 40, 70, 93),
    "ports_right": (55, 40, 124, 93),
    "memory": (1, 1, 124, 20),
    "sched": (1, 12, 124, 52),
    "launch": (40, 36, 85, 93),
    "host": (96, 10, 124, 52),
}


def region_of(name):
    top = name.split(".")[0]
    # Each time base crossing's first Gray register stays beside the time base,
    # and its middle register is left free along the route.
    if ".launch_gray" in name:
        return "launch"
    if ".middle_gray" in name:
        return None
    if top in ("g_port[0]", "g_port[1]", "g_time_rx[0]", "g_time_rx[1]"):
        return "ports_left"
    if top in ("g_port[2]", "g_port[3]", "g_time_rx[2]", "g_time_rx[3]"):
        return "ports_right"
    if top == "transmit":
        second = name.split(".")[1] if "." in name else ""
        # Link stages between the planner and the ports, and the time copies'
        # stages, are left free so that the placer spreads them along the route.
        if second.startswith("g_link") or ".time_copy.stage" in name:
            return None
        if second in ("g_port[0]", "g_port[1]"):
            return "ports_left"
        if second in ("g_port[2]", "g_port[3]"):
            return "ports_right"
        return "launch"
    if top == "memory":
        # The descriptor response FIFO, its landing FIFOs and merge sit beside
        # the scheduler, and the descriptor request link's stages are free.
        if any(part in name for part in (".desc_rsp_fifo", ".desc_rsp_push", ".desc_rsp_word",
                                         ".desc_rsp_level", ".g_desc_land", ".desc_land", ".desc_pick",
                                         ".desc_take", ".desc_owne", ".desc_last_from_b", ".desc_phase",
                                         ".desc_link_local", ".desc_epoch_local", ".desc_room",
                                         ".desc_arrive", ".desc_word", ".desc_credit_return",
                                         ".word_count", ".held_words")):
            return "sched"
        if ".desc_req_link." in name:
            return None
        return "memory"
    if top in ("scheduler", "slip", "time_to_sched"):
        return "sched"
    if top == "host":
        return "host"
    return None


slots = {region: 0 for region in REGIONS}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "TRELLIS_COMB":
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            slots[region] += 1

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Only slice cells are held. The I/O registers already carry the location of
# their pad, and block RAM and multipliers lie in rows across the whole die
# that not every region reaches, so either kind inside a region stalls the
# placer's legaliser.
HELD = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# The packer places a carry chain, a LUT with the flip-flops it feeds and a LUT
# RAM with its write port as one cluster, and renames some of their cells, so the cells
# of one cluster can fall to different regions or none. A cluster split that
# way has no legal place and the placer retries it without end. The cells
# joined by those connections are grouped, and each group takes the region
# most of its named cells have.
parent = {}


def find(name):
    parent.setdefault(name, name)
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(a, b):
    parent[find(a)] = find(b)


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except Exception:
        return None


held = {}
for name, cell in ctx.cells:
    if str(cell.type) not in HELD or "BEL" in cell.attrs:
        continue
    if cell.bel is not None and str(cell.bel) != "":
        continue
    held[name] = cell

for name, cell in held.items():
    kind = str(cell.type)
    if kind == "TRELLIS_COMB":
        links = [port_net(cell, "FCO"), port_net(cell, "F")]
    elif kind == "TRELLIS_RAMW":
        links = [port_net(cell, port) for port in ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO")]
    else:
        links = []
    for net in links:
        if net is None:
            continue
        for user in net.users:
            other = user.cell.name
            if other not in held:
                continue
            if kind == "TRELLIS_COMB" and str(user.port) not in ("FCI", "DI"):
                continue
            join(name, other)

votes = {}
for name in held:
    region = region_of(name)
    if region is not None:
        votes.setdefault(find(name), Counter())[region] += 1

demand = {region: 0 for region in REGIONS}
for name, cell in held.items():
    group = votes.get(find(name))
    if not group:
        continue
    region = group.most_common(1)[0][0]
    ctx.constrainCellToRegion(name, region)
    if str(cell.type) == "TRELLIS_COMB":
        demand[region] += 1

full = False
for region in REGIONS:
    fill = demand[region] / slots[region] if slots[region] else 1.0
    print(f"floorplan: {region:12s} {demand[region]:6d} LUT cells in {slots[region]:6d} slots ({100 * fill:.0f} %)")
    if fill > LIMIT:
        full = True
sys.stdout.flush()
if full:
    print(f"floorplan: a region is fuller than {100 * LIMIT:.0f} %")
    sys.stdout.flush()
    sys.exit(1)
