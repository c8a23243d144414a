# Carry-chain mapping without feed cells

## Cause

Of the 75,656 logic cells that the netlist of commit 360217e packs into,
5,844 were the 2,922 CCU2 cells that nextpnr-ecp5's packer adds to carry
chains. They were counted in the packed netlist of
`nextpnr-ecp5 --pack-only --write` by their names (`$nextpnr_CCU2C_*`) and
their connections:

| Feed cell | Count | What it carries |
|---|---|---|
| Feed-in, carry input tied to 0 | 843 | a constant 0 into the first CCU2C |
| Feed-in, carry input tied to 1 | 572 | a constant 1 into the first CCU2C |
| Feed-in, carry input a signal | 46 | a signal into the first CCU2C |
| Feed-out after the last CCU2C | 1,461 | the COUT net of the chain's last cell |

In the yosys netlist of the same commit, 843 CCU2C cells have CIN tied to
0 and 572 tied to 1, one for each constant feed-in, and there are as many
feed-ins (1,461) as feed-outs: every chain had one of each. Reading the packer's chain-splitting code in the
nextpnr sources shows why: a feed-in is made for any CIN connected to a
net, constant or not, and a feed-out for any COUT of a chain's last cell
that has a net, even a net that nothing reads. yosys's stock `$alu`
mapping ties the first CIN to the `$alu` carry input, and the JSON
netlist names a net for every output bit. The feed-outs were therefore
not carries used as logic, as `runs/pnr-full.md` (attempt 2) first read
them.

## Change

- `syn/ccu2c_alu_map.v` maps `$alu` cells wider than 4 bits in place of
  the stock mapping. The lower half of the first CCU2C is a carry
  generator: its propagate LUT is 0, so its carry out is its generate
  LUT, which gives the carry input (constant or signal). The CIN of that
  cell is left unconnected; this is how nextpnr's own feed-in cell makes
  a carry. When the result width is even, the last cell's spare half
  brings the top carry out as a sum output. When the result width is even
  and the carry and invert inputs are constants, bit 0 leaves the chain
  instead: its sum is plain logic and the generator makes its carry from
  `A[0]` and `B[0]`, which saves the cell that the generator would add.
- yosys ties the unconnected CIN to 0 during mapping, so
  `syn/release_cin.py` marks it undriven again in the JSON netlist,
  for CCU2C cells whose propagate LUT is provably 0 (`INIT0[15:8]` zero,
  `D0` tied high, `INJECT1_0` `NO`). It also marks undriven every COUT that no
  cell and no port reads. It fails on a netlist with carry cells but no
  generator head, which it was seen to do on the netlist of commit
  360217e and on a netlist it had already rewritten.
- `syn/synth.sh` and `scripts/ooc.sh` run `synth_ecp5` in two parts
  around its gate mapping (`-run begin:map_gates`, then the project's
  mapping, then `-run map_ffs:`) and run `release_cin.py` on the result.

## Check

`make test-alu-map` runs `syn/check_alu_map.sh`, which proves the mapping
equal to yosys's own `$alu` lowering with SAT, using the CCU2C, LUT4 and
LUT2 models shipped with yosys, in 1,035 cases: result widths 5 to 24,
31, 33 and 48 bits; equal and narrower operands, signed and unsigned; carry
input and invert input each constant 0, constant 1 or a signal. The
unconnected CIN is a free input in each proof, so the result does not
depend on it. The same check on a copy of the mapping with the constant-1
generator broken finds counterexamples in 345 cases, and the make target
requires that.

The proof rests on yosys's CCU2C model, in which the generate LUT2 reads
`INIT[3:0]` with `A` as its low select bit and the propagate LUT4 reads
`INIT[15:8]` when `D` is high. The stock mapping and nextpnr's feed-in
cell rely on the same reading for `A` alone; the bit-0 form also relies
on it for `B`. No hardware was run here.

## Effect

Whole design, `make synth pack` on the sources of the commits named:

| Flow | LUT4 | CCU2C | Logic cells after pack | Feed cells |
|---|---|---|---|---|
| Stock mapping, commit 03ff398 | 34,338 | 14,343 | 75,754 | 2,922 |
| Generator and spare half, commit d56442c | 34,369 | 15,161 | 71,519 | 21 |
| Bit 0 out of even chains, commit 27f3aa9 | 34,794 | 14,458 | 70,664 | 84 |

(The 03ff398 LUT4 and CCU2C counts are those of commit 360217e, whose
pack gave 75,656 cells; the host change of 03ff398 added 98.) The
remaining feed cells are feed-outs of chains whose top carry is read as
logic and has no spare half. The flip-flop count stays at 61,002 to
61,038. The pack of commit 27f3aa9 uses 84% of the device's 83,640 logic
cells.
