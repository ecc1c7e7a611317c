# Placement regions of doc/floorplan.rst, run by nextpnr-ecp5 as a --pre-place script.
#
# Each unit is held to its rectangle. The script counts the LUT cells of each
# region against the logic slots inside it and stops before placement when a
# region would be fuller than the limit, because the placer then fails late.
import sys

LIMIT = 0.88

# name: (x0, y0, x1, y1), inclusive, in nextpnr tile coordinates (y grows downwards)
REGIONS = {
    "ports_left": (1, 45, 51, 93),
    "ports_right": (74, 45, 124, 93),
    "memory": (1, 1, 124, 14),
    "sched": (18, 15, 111, 44),
    "launch": (52, 45, 73, 93),
    "host": (112, 15, 124, 44),
}


def region_of(name):
    top = name.split(".")[0]
    if top in ("g_port[0]", "g_port[1]", "g_time_rx[0]", "g_time_rx[1]"):
        return "ports_left"
    if top in ("g_port[2]", "g_port[3]", "g_time_rx[2]", "g_time_rx[3]"):
        return "ports_right"
    if top == "transmit":
        second = name.split(".")[1] if "." in name else ""
        if second in ("g_port[0]", "g_port[1]"):
            return "ports_left"
        if second in ("g_port[2]", "g_port[3]"):
            return "ports_right"
        return "launch"
    if top == "memory":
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

demand = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.bel is not None and str(cell.bel) != "":
        continue
    region = region_of(name)
    if region is None:
        continue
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
