# Layout trials

These scripts served single layout runs and are not used by `make pnr` or by CI.
Each names how it is run in its first lines. `runs/pnr-full.md` gives the runs
that used them and the commit they ran at.

| Script | Run as | Gives |
|---|---|---|
| `net_dump.py` | `nextpnr-ecp5 ... --pre-route pnr/trials/net_dump.py` with `DUMP_OUT` set | every net's span and fan-out after placement, and the site of every cell |
| `floorplan_lanes.py` | `PNR_FLOORPLAN=pnr/trials/floorplan_lanes.py pnr/pnr.sh ...` | the lane regions of `pnr/floorplan.py` without the core bands |
