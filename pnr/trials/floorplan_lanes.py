# Lane regions of the station floorplan alone
#
# Run by nextpnr-ecp5 as --pre-place from the top of the checkout (PNR_FLOORPLAN names this
# file): the two lane regions of pnr/floorplan.py, with their window buffers, and no other.
import sys

sys.path.insert(0, "pnr")
import floorplan  # noqa: E402

floorplan.apply(ctx, regions={name: floorplan.REGIONS[name] for name in ("lane_left", "lane_right")})
