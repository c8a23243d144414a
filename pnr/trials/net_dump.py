# Net spans after placement
#
# Run by nextpnr-ecp5 as --pre-route, so no routing starts: the run ends here after writing
# every placed net's largest distance from its driver to a load (Manhattan, in tiles), its
# fan-out, driver and driver site, longest first, to $DUMP_OUT, and the site of every cell
# to $DUMP_OUT.cells.
import os

out = os.environ.get("DUMP_OUT", "net-dump.txt")

# measure each net from its driver
rows = []
for name, net in ctx.nets:
    driver = net.driver
    if driver is None or driver.cell is None or driver.cell.bel is None:
        continue
    origin = ctx.getBelLocation(driver.cell.bel)
    far, loads = 0, 0
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        spot = ctx.getBelLocation(user.cell.bel)
        far = max(far, abs(spot.x - origin.x) + abs(spot.y - origin.y))
        loads += 1
    rows.append((far, loads, name, driver.cell.name, driver.cell.type, origin.x, origin.y))
rows.sort(reverse=True)

with open(out, "w") as handle:
    for far, loads, name, cell, kind, x, y in rows:
        handle.write(f"{far}\t{loads}\t{name}\t{cell}\t{kind}\t{x},{y}\n")

# list the site of every cell
with open(out + ".cells", "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            spot = ctx.getBelLocation(cell.bel)
            handle.write(f"{name}\t{cell.type}\t{spot.x}\t{spot.y}\n")

# end the run without routing
os._exit(0)
