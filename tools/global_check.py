# Global clock assignment check, run by nextpnr-ecp5 as a --pre-place script.
#
# nextpnr gives each promoted clock a global in the order it walks the clock
# buffers, which is the reverse of the order they were created. A clock that
# reaches any pin other than a flip-flop, RAM write or I/O register clock (block
# RAM, multiplier and PLL inputs count as fabric here) may only take globals 0
# to 7; when none is left it is skipped without a warning and routed on fabric.
# This replays that rule on the packed design and stops with an error if any
# promoted clock would be left without a global, so the fault shows after
# packing instead of after an hour of routing. The routed log stays the
# authority and tools/timing_summary.py checks it as well.
import sys

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

free_any = list(range(16))
free_fabric = list(range(8))
missing = []
buffers = 0
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    buffers += 1
    net = cell.ports["CLKO"].net
    fabric = False
    for user in net.users:
        if (user.cell.type, user.port) not in CLOCK_PINS:
            fabric = True
    pool = free_fabric if fabric else free_any
    if not pool:
        missing.append(net.name)
        print(f"global_check: {net.name} reaches fabric and gets no global")
        continue
    index = pool[0]
    free_any.remove(index)
    if index in free_fabric:
        free_fabric.remove(index)
    print(f"global_check: {net.name} on global {index} ({'fabric' if fabric else 'clock pins only'})")

if buffers == 0:
    print("global_check: no clock buffer in the packed design")
elif missing:
    print(f"global_check: FAIL, {len(missing)} clocks without a global")
else:
    print(f"global_check: pass, {buffers} clocks on globals")

# LUT RAM address pins on the constant nets
# Each of them is routed from one chip-wide driver, and flow/lutram_ties.v should have left none.
# A RAM write port's address is on A0 to D0 of its RAMW cell, a read port's on A to D of its LUTs.
ADDRESS_PINS = {("TRELLIS_RAMW", port) for port in ("A0", "B0", "C0", "D0")}
tied = 0
constant_pins = 0
for name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
    if name not in ctx.nets:
        continue
    for user in ctx.nets[name].users:
        constant_pins += 1
        ram_read = "$DPRAM_COMB" in user.cell.name and user.port in ("A", "B", "C", "D")
        if ram_read or (user.cell.type, user.port) in ADDRESS_PINS:
            tied += 1
            if tied <= 10:
                print(f"global_check: {user.cell.name} {user.port} on {name}")
if tied:
    print(f"global_check: FAIL, {tied} LUT RAM address pins on a constant net ({constant_pins} constant pins in all)")
else:
    print(f"global_check: pass, no LUT RAM address pin on a constant net ({constant_pins} constant pins in all)")
sys.stdout.flush()
sys.exit(0 if buffers and not missing and not tied else 1)
