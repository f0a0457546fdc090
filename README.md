# Madrone-FRI

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover,
running at 1.125 GHz at SS, 0.63 V, 100 C. The FRI final-layer engine loads a
proof's last codeword (256 elements of BabyBear's quartic extension), runs an
inverse NTT over it, checks that its degree is below 32 and streams out the 32
low coefficients. The grinder searches for the smallest nonce whose SHA3-256
hash with the transcript digest has d leading zero bits, in eight identical
tiles of two Keccak lanes. The block has five SRAMs and a register port on its
own clock. The prover ASIC carries four copies.

The design is built at two levels: `grind_tile` (hardened once, placed eight
times) and the top `madrone_fri`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the runs in [runs/](runs/README.rst).

![madrone_fri, routed: eight tiles in two columns, SRAMs and engine along the south edge](runs/images/madrone_fri.png)

## Targets and results

Figures come from the whole sign-off runs of 2026-12-25 that gave SIGNOFF PASS at
both levels (records "Tile: first clean sign-off" and "Top: first whole sign-off,
the M9 grid and the stack vias" in runs/, with the RTL of commit bd9ac04 and the
flow of commit bf7e2b0) and from the project's own checks on those layouts
(record "Own checks on the signed-off layouts").

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps | setup slack +24.0 ps (tile), +49.7 ps (top) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | 0 ps | +8.9 ps (tile), +8.3 ps (top), at FF | sign-off slack |
| register port clock | 5 ns | met in the same runs | sign-off slack |
| scan shift, every clock at 100 MHz | 10 ns | setup +1,366 ps, hold +8.3 ps (top) | sign-off slack |
| final layer, last beat in to last beat out | under 4,500 cycles | 3,908 cycles | bench workload |
| grind throughput | 666 nonces per 1,000 cycles | 666.7 | bench workload |
| hit to result port after the farthest lane | 8 cycles | 6 cycles (E + 33 + 24b, checked exactly) | bench grind |
| skew across tiles and top | 100 ps | 81.7 ps SS, 55.9 ps FF (tiles' spread 1.5 ps) | own flat skew check |
| tile-to-tile paths, flat | met | setup +184.5 ps, hold +75.4 ps at FF | own flat timing check |
| static IR drop, tile + top | 1% + 2% of 3% | 0.58% + 1.72% | sign-off ir |
| hold buffers in the tile | under 8% of cell area | 2.97% | own cell check |
| SLVT share of cells | at most 25% | 3.2% (tile), 16.8% (top) | own cell check |
| tile outline | about 3:2 | 101.68 x 67.77 um (1.500) | floorplan |
| channel between stacked tiles | 10 um | 7.83 um, pin offsets 0.000 um | own pin check |
| starting utilization of the tile | 52% | 53.9% placed, 56.1% routed | floorplan, cell check |
| tile layers, M6 share kept free | M1 to M6, a third of M6 | M1 to M6, three bands that together keep 22.6 um of the 67.77 um height free | sign-off routing |
| top layers | M1 to M7, M8 and M9 for power | as stated, 0 DRC markers judged | sign-off routing, drc |
| cells | tile 52,000, top 32,000 (ceilings) | 20,264 and 14,545 synthesized | sign-off size |

The die is 230.364 x 414.720 um, with 176,611 cells over both levels. Power on the
workload at TT is 23.55 mW for one tile and 227.4 mW for the block. The fakeram
SRAMs have a typical-only timing view, so every path that touches them rests on
that view with a 10% derate and is an estimate.

## Status

Both levels have reached GDS, and each has given SIGNOFF PASS in a whole run of the
sign-off command (tile first, then the top, whose levels check reads the tile's
run). `make signoff` in a fresh clone repeats this in 31 minutes with the same
figures (record "Clean rebuild and sign-off of both levels"). The own checks pass
on the same layouts: the four-state reset run on RTL and netlist, the scan flush
of every chain, utilization, hold buffers, Vt mix, pin offsets, flat skew and
flat timing across the levels.

RTL freeze is declared at commit bd9ac04. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Open and weak points:

* The SRAMs are fakeram views with no layout and a typical-only timing view, so
  their timing is an estimate and the merged GDS holds them as empty cells.
* The top's own registers show 82 ps of flat skew against 39 ps in the top-alone
  figure. It passes the 100 ps target with the least margin of any target.
* Ten mutant survivors change nothing that the specification defines at the ports.
  They are listed with reasons in the verification plan.
* The SRAM clocks lead their interface registers by 21 to 43 ps at FF rather than
  the planned 30 ps. Hold at the SRAM inputs is met by repair.
* The tile's chain pins were moved onto M3 alone after the signed-off runs (record
  "Tile: chain pins on one layer"). On the new tile the sign-off's timing and
  layout groups pass with setup +21.7 ps and hold +8.6 ps, but the whole sign-off
  of both levels has not been run again, so the table above still gives the
  signed-off layouts.

## Building and testing

The tools that the project needs are the installed sign-off command `signoff`,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow uses the
ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), Verilator, OpenROAD
and KLayout, and Python 3.11 with pytest.

| command | what it does |
|---|---|
| `make test` | the landing test: model and check tests, the benches, the sign-off's lock, design, bench and mutant checks, the tile's flow through placement with equivalence and floorplan checks, and the early sign-off of both levels |
| `make tile-final tile-views` | the tile to GDS, LEF and timing views |
| `make top-final` | the top to GDS |
| `make handoff` | after `make signoff`, the hand-off of both levels (GDS, LEF, Liberty at SS and FF, netlist, SPEF, plain SDC of each mode) and the flat tile-to-tile timing and pin offset reports in build/handoff, with a manifest; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each, and the project's own checks |

`build/` holds every result and is never committed. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.
