# Placement regions of the station floorplan

# Each region is (x0, y0, x1, y1) with inclusive corners and the instance prefixes whose block
# RAMs it holds. Columns run from 0 (left pins) to 126 (right pins) and rows from 0 (top pins,
# banks 0 and 1) to 95. Block RAMs sit in rows 22, 46, 70 and 82.
REGIONS = {
    "lane_left": ((2, 44, 34, 93), ("u_left.u_logic.",)),
    "lane_right": ((92, 44, 124, 93), ("u_right.u_logic.",)),
    "host": ((2, 2, 72, 50), ("u_host.",)),
    "event_memories": ((2, 2, 100, 50), ("u_core.events.channel[",)),
    "sdram": ((30, 2, 110, 24), ("u_capture.",)),
}

# an empty region is an error unless it is listed here
MAY_BE_EMPTY = set()

# Hold only the block RAMs, and let the logic follow them and the pins by wire length. With the
# logic cells of the lanes or the host held as well, the static placer's strict legaliser did not
# finish in 12 to 20 minutes at this fill, and HeAP found no legal place for a lane cell.
HELD = {"DP16KD"}


def apply(ctx):
    # create the regions
    for region, ((x0, y0, x1, y1), _) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    # constrain the held cells of each unit
    counts = {region: {} for region in REGIONS}
    for name, cell in ctx.cells:
        if cell.type not in HELD or "BEL" in cell.attrs:
            continue
        for region, (_, prefixes) in REGIONS.items():
            if name.startswith(prefixes):
                ctx.constrainCellToRegion(name, region)
                counts[region][cell.type] = counts[region].get(cell.type, 0) + 1
                break

    # report each region and stop on one that caught nothing
    empty = []
    for region, ((x0, y0, x1, y1), prefixes) in REGIONS.items():
        found = ", ".join(f"{n} {t}" for t, n in sorted(counts[region].items())) or "no cells"
        print(f"floorplan: {region} X{x0}-{x1} Y{y0}-{y1} ({' '.join(prefixes)}): {found}")
        if not counts[region] and region not in MAY_BE_EMPTY:
            empty.append(region)
    if empty:
        raise RuntimeError(f"floorplan: no cells for {', '.join(empty)}; the instance names have changed")


# nextpnr runs this file with the design in ctx; pnr/summary.py imports it for the picture
if "ctx" in globals():
    apply(ctx)
