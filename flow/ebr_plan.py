# Block RAM plan, run by nextpnr-ecp5 as a --pre-place script
#
# Left to itself the placer scattered the EBRs of one memory along a whole row and over
# several rows, so each memory's buses crossed the die. Here every memory's EBRs sit side
# by side at a planned end of a planned row: the heap levels in order along the upper row,
# the scheduler tables and receive counters in the second, and each transmit port at its
# own side of the two lower rows, below its PHY pins. The two profile tables, each read by
# the transmit ports of one side, sit beside ports 1 and 3. Cells that no group claims are
# left to the placer.
import re
import sys
from collections import defaultdict

# row, side the group starts from, then name patterns taken in this order
PLAN = [
    (22, "right", [r"^scheduler\.u_heap\..*g_level\[4\]", r"^scheduler\.u_heap\..*g_level\[5\]",
                   r"^scheduler\.u_heap\..*g_level\[6\]", r"^scheduler\.u_heap\..*g_level\[7\]",
                   r"^scheduler\.u_heap\..*g_level\[8\]", r"^scheduler\.u_heap\..*g_level\[9\]",
                   r"^scheduler\.u_heap\..*g_level\[10\]"]),
    (46, "left", [r"^g_port\[0\]\.receive\.", r"^g_port\[1\]\.receive\."]),
    (46, "right", [r"^g_port\[2\]\.receive\.", r"^g_port\[3\]\.receive\."]),
    (46, "middle", [r"^scheduler\.cfg_mem", r"^scheduler\.desc0_mem", r"^scheduler\.desc1_mem",
                    r"^scheduler\.dyn_mem", r"^scheduler\.frac_mem", r"^scheduler\.stop_mem",
                    r"^slip\.hist"]),
    (70, "left", [r"^transmit\.g_port\[0\]\."]),
    (70, "right", [r"^transmit\.g_port\[2\]\."]),
    (70, "middle", [r"^slip\.g_fifo\[0\]", r"^slip\.g_fifo\[1\]", r"^slip\.g_fifo\[2\]", r"^slip\.g_fifo\[3\]"]),
    (82, "left", [r"^transmit\.g_port\[1\]\.", r"^transmit\.g_profile\[0\]\."]),
    (82, "right", [r"^transmit\.g_port\[3\]\.", r"^transmit\.g_profile\[1\]\."]),
    (82, "middle", [r"^transmit\.planner\."]),
]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


sites = defaultdict(list)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites[location.y].append((location.x, str(bel)))
for row in sites:
    sites[row].sort()

memories = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        memories.append(name)
memories.sort(key=natural)
claimed = set()
taken = set()
failed = False

for row, side, patterns in PLAN:
    group = []
    for pattern in patterns:
        for name in memories:
            if name not in claimed and re.search(pattern, name):
                group.append(name)
                claimed.add(name)
    free = [bel for x, bel in sites.get(row, []) if bel not in taken]
    if len(group) > len(free):
        print(f"ebr_plan: FAIL, {len(group)} EBRs for row {row} {side}, {len(free)} sites free")
        failed = True
        continue
    if side == "right":
        chosen = list(reversed(free))[:len(group)]
    elif side == "left":
        chosen = free[:len(group)]
    else:
        start = (len(free) - len(group)) // 2
        chosen = free[start:start + len(group)]
    for name, bel in zip(group, chosen):
        ctx.cells[name].setAttr("BEL", bel)
        taken.add(bel)
    if group:
        print(f"ebr_plan: row {row} {side}: {len(group)} EBRs from {chosen[0]} to {chosen[-1]}")

left = [name for name in memories if name not in claimed]
print(f"ebr_plan: {len(claimed)} of {len(memories)} EBRs planned, {len(left)} left to the placer")
for name in left[:10]:
    print(f"ebr_plan: unplanned {name}")
sys.stdout.flush()
if failed:
    sys.exit(1)
