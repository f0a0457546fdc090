# Madrone-FRI

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover,
running at 1.25 GHz at SS, 0.63 V, 100 C (release 2.3). The FRI final-layer
engine loads a proof's last codeword (256 elements of BabyBear's quartic
extension), runs an inverse NTT over it, checks that its degree is below 32 and
streams out the 32 low coefficients. The grinder searches for the smallest nonce
whose SHA3-256 hash with the transcript digest has d leading zero bits, in eight
identical tiles of two Keccak lanes. The block has five SRAMs and a register
port on its own clock. The prover ASIC carries four copies.

Release 2.3 adds STATUS[4], which shows whether the grind search is open, so
that firmware can tell whether a write to GRIND_ABORT (0x005) would find a
search to end. It is the block's first metal-only revision: on release 2.2's
routed top, seven of the spare cells that 2.2 placed and new wires on 16 nets
make the change, and every cell, the tile and the base layers stay release
2.2's. Release 2.2 added those spares to both levels, release 2.1 recovered
power at the 1.25 GHz grade, release 2.0 is the grade's first release, and
release 1.2 the block's 1.125 GHz release. A write to GRIND_ABORT ends a search
and returns GRIND_ABORTED with the nonce to resume from.

The design is built at two levels: `grind_tile` (hardened once, placed eight
times) and the top `madrone_fri`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the runs in [runs/](runs/README.rst).

![madrone_fri 2.3, routed: eight tiles in two columns, SRAMs and engine along the south edge](runs/images/madrone_fri_2.3.png)

## Targets and results

The figures come from the release run of commit b45dc77: the whole sign-off
runs under `--release` of the tile and of the 2.3 top's metal layout
(`madrone_fri_metal`), and the project's own checks on the same layouts
([doc/release.rst](doc/release.rst)). The tile and every figure of the top but
its new path are those of release 2.2, which the metal change leaves as they
were (runs record "Release 2.3: STATUS[4] in metal"). The source column names
the check that measured it.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 800 ps | setup slack +26.2 ps (tile), +73.2 ps (top) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | 0 ps | +8.7 ps (tile), +13.4 ps (top), at FF | sign-off slack |
| power of a tile on the workload at TT | 24.0 mW | 23.14 mW | sign-off power, goals |
| power of the block on the workload at TT, with its tiles and SRAMs | 235.0 mW | 225.0 mW | sign-off power, goals |
| register port clock | 5 ns | setup +2,178.4 ps at SS, hold +23.7 ps at FF at its input ports | own model check, netlist session |
| scan shift, every clock at 100 MHz | 10 ns | setup +1,317.0 ps, hold +13.4 ps (top) | sign-off slack |
| final layer, last beat in to last beat out | under 4,500 cycles | 3,908 cycles (3.13 us) | bench workload |
| grind throughput | 666 nonces per 1,000 cycles, 832 million a second | 666.7, 833.4 million a second | bench workload, sign-off goals |
| hit to result port after the farthest lane | 8 cycles | 6 cycles (E + 33 + 24b, checked exactly) | bench grind |
| skew across tiles and top | 100 ps | 42.2 ps SS, 38.0 ps FF | own flat skew check |
| tile-to-tile paths, flat | met | setup +107.8 ps, hold +90.9 ps at FF | own flat timing check |
| static IR drop, tile + top | 0.8% + 2.2% of 3% | 0.57% + 1.69% | sign-off ir |
| hold buffers in the tile | under 8% of cell area | 3.93% | own cell check |
| SLVT share of cells | at most 25% | 2.4% (tile), 14.5% (top) | own cell check |
| spare cells within reach of every register | 30 um | 28.6 um (tile), 28.3 um (top) | own spare check |
| tile outline | about 3:2, at most 6,900 um2 | 101.682 x 67.770 um (1.500), 6,891 um2 | sign-off goals |
| block outline | at most 95,600 um2 | 230.364 x 414.720 um, 95,537 um2 | sign-off goals |
| channel between stacked tiles | 10 um | 7.83 um, pin offsets 0.000 um | own pin check |
| starting utilization of the tile | 52% | 54.8% at the floorplan, 57.0% placed, 56.9% routed | floorplan, own checks |
| tile layers, M6 share kept free | M1 to M6, a third of M6 | M1 to M6, three bands that keep 22.6 um of the 67.77 um height free | sign-off routing |
| top layers | M1 to M7, M8 and M9 for power | as stated, 0 DRC markers judged | sign-off routing, drc |
| cells | tile 52,000, top 32,000 (ceilings) | 21,351 and 14,317 synthesized (14,349 at 2.2) | sign-off size |
| spare cells of the top used by the metal change | | 7 of 331, no cell added, moved or resized, 16 nets routed again | sign-off frozen, goals |
| layers that a metal-only change may alter | M1 to M9, V1 to V9 | M2 to M7 and V1 to V6 differ | own mask comparison |

The plan estimated 26,000 cells a tile and 224,000 over the block. Two lanes a
tile are the most that the design takes, and they synthesize to 21,351 cells at
0.800 ns. The block has 185,157 synthesized cells over both levels
(8 x 21,351 + 14,349), and 229,596 placed cells without taps and fill
(8 x 24,570 + 33,036), 1,291 of them spares. The fakeram SRAMs have a
typical-only timing view, so every path that touches them rests on that view
with a 10% derate and is an estimate. The block's power counts each SRAM at
its Liberty's charge on every clock edge plus the specification's assumed
3 mW or 2 mW.

## Status

Release 2.3 is commit b45dc77. From a fresh clone of it beside the locked
limits, `make signoff SIGNOFF_OPTIONS=--release` rebuilt both levels of
release 2.2 to GDS, found every stage's checksum equal to release 2.2's notes,
made the metal change, gave SIGNOFF PASS under `--release` for the tile, the
2.2 top and the 2.3 top (`madrone_fri_metal`) with their lock and record
checks, and every own check passed on both top layouts, and `make handoff`
built the 2.3 hand-off (96 minutes; [doc/release.rst](doc/release.rst) gives every step and stage checksum). The release is signed off in
full, and signoff/pending is empty. Later commits change documents, name two
make variables of the own checks once, and let the two picture scripts share
their drawing routine; every check reads the same files and both pictures are
byte for byte as before. After them the release's change is folded into rtl/,
model/ and tb/ and the metal stage leaves the flow, ahead of a new layout of
the top, so this tree no longer builds release 2.3; it is rebuilt from its
commit ([doc/release.rst](doc/release.rst), Rebuilding earlier releases).

Against release 2.2 the release changes these figures (runs record
"Release 2.3: STATUS[4] in metal"):

| figure | 2.2 | 2.3 |
|---|---|---|
| STATUS[4] | reads 0 | the open grind search |
| top cells, spares used | 33,036, none of 331 | the same 33,036, 7 of 331 |
| nets of the top with new wires | | 16, of which 7 new, 390 um for the open term |
| masks that differ | | M2 to M7 and V1 to V6, drawing only |
| top wire length | 327,387 um | 327,789 um |
| top setup / hold slack | +73.2 / +13.4 ps | +73.2 / +13.4 ps |
| new path, open term to the read data, setup at SS / hold at FF | | +222.7 / +191.9 ps (stage's extraction) |
| power on the workload at TT, block | 225.0 mW | 225.0 mW |
| synthesized cells of the top's RTL | 14,349 | 14,317 (the patched RTL) |
| reach of spares, all kinds / nearest free BUFx2 | 28.3 um / 28.3 um | 28.3 um / 157.1 um |

What the release changes:

* The RTL, model and bench change was a patch in `eco/` that make applied to
  a copy under build/madrone_fri_metal; the release's rtl/ and tb/ stayed
  release 2.2's, and the locked bench kept judging the 2.2 database.
* Every stage of both rebuilt levels was compared with release 2.2's notes
  before the metal stage ran. The metal stage finds the
  arbiter's open term and the STATUS read decode by their truth tables, and
  takes four spare buffers of column 1 and three gates beside the register
  core (specification, Open search status).
* Sign-off holds the change to 2.2's final layout with `[frozen]` (base
  layers, netlist, logic, clock tree, pins, outline), with the seven spares and
  the read-data register of bit 4 as its exceptions, no cell added, removed,
  moved or resized, and 16 nets routed again. The spare rules take the list of
  used spares, and a mask comparison allows only metal and via layers to
  differ.

Release 2.2 is commit 43fd4de, release 2.1 commit e976b81, release 2.0 commit
2b1a507, release 1.2 commit 1561a50, release 1.1 commit 180f11c and release
1.0 commit ba252a7. [doc/release.rst](doc/release.rst) gives each release's
run and the commands that rebuild it from a fresh clone of its commit.

Open and weak points:

* The top's spares take 1.08% of release 2.1's placed cells, over the plan's
  1%, since its registers lie in 22 groups that the 30 um reach must each
  cover.
* The 2.2 top ECO's hold margin of 20 ps added about 2,400 hold buffers (the
  top's placed cells rose from 30,655 to 33,036, +0.25 mW) to reach the +5 ps
  floor at an input port, whose budget sign-off counts from a gated register.
  Release 2.3 keeps every cell of 2.2, so only a new layout can recover them.
* STATUS[4] gives the state of the read's decode cycle only. An abort written
  after a read that saw it high acts on whichever search is open in its own
  decision cycle, some 55 to 75 `clk` cycles later, which can be a queued
  command's (interface specification, Grind abort).
* The metal change used the BUFx2 of four clusters of column 1, so a later
  change that needs a buffer near the feeder's registers finds the nearest
  free one 157 um away, and the nearest free AND2 or AOI21 lies 46 um from the
  register core. The other kinds keep the 28.3 um reach.
* The new path's slack at SS and FF is the metal stage's, from the router's
  extraction; sign-off times it among all paths and reports the worst alone.
* The Liberty views of the top are written again from the 2.3 layout, and
  their entries move by up to 0.38 ps against 2.2's, so the ASIC takes the
  2.3 views; the LEF is byte for byte 2.2's.
* The result stream's outputs bind on the reset pin's one-period bound:
  `rst_n` enters at the south edge and must reach the gate at the north-east
  corner, about 440 um, within the 400 ps that the output budget leaves. At
  2.2 sign-off the worst of these paths, `rst_n` to `gr_tuser[1]`, keeps
  +86.4 ps at SS. It lost 42 ps at 2.1 to the route stage's area sizing and a
  hold buffer on the gate's output (runs record "Reset pin path to gr_tlast").
* An integrator who times shift mode in OpenSTA with the kit's own Liberty
  leaves every gated register untimed, and needs the copy that the plain
  constraints check reads ([doc/integration.rst](doc/integration.rst)).
* A pulse on `rst_n` shorter than the specified minimum that spans no `clk`
  edge closes the port gates at once, but they open for one cycle at the next
  edge, while the logic behind them enters its reset, and close again until it
  leaves. The specified minimum length rules such a pulse out.
* Survivors of the mutant draws: two in the tile (`grind_tile.sv:155`, the
  difficulty mask, and `grind_lane.sv:66`, the nonce register) and four control
  survivors at the top, all in logic unchanged since release 2.0, as listed
  there (verification plan, "At the 1.25 GHz grade"). The draws meet their
  bars.
* The flow's timer could not time RVT XOR and XNOR gates at FF, since the fast
  RVT library's arcs for them differ from the slow one's, so the recovery leaves
  those gates LVT. Sign-off times each corner in a session of its own.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so the
  trunk's triple spacing is shown by the extracted coupling only.
* The abort's latency bound (sixth or seventh `clk` edge) rests on the
  request path's one-period constraint. The testbench sees only the sixth
  edge, because a simulation without delays has no synchronizer spread.
* The SRAMs are fakeram views with no layout and a typical-only timing view, so
  their timing is an estimate and the merged GDS holds them as empty cells.

## Building and testing

The tools that the project needs are the installed sign-off command `signoff`,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The flow uses the
ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), Verilator, OpenROAD,
OpenSTA (`sta`, for the hand-off checks) and KLayout, and Python 3.11 with pytest.

| command | what it does |
|---|---|
| `make test` | the landing test: model and check tests, the benches, the sign-off's lock, design, bench, coverage and mutant checks, the tile's flow through placement with equivalence and floorplan checks, and the early sign-off of both levels |
| `make tile-final tile-views` | the tile to GDS, LEF and timing views |
| `make top-final` | the top to GDS |
| `make handoff` | after `make signoff`, the hand-off of the tile and of the top (GDS, LEF, Liberty at SS and FF, netlist, SPEF, plain SDC of each mode) and the flat tile-to-tile timing and pin offset reports in build/handoff, with a manifest; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of the tile, the comparison of every tile stage with release 2.2's notes (`make tile-released`), which the top's stages wait for, the sign-off of the top, and the project's own checks; `SIGNOFF_OPTIONS=--record` or `--release` is passed to every sign-off run |
| `make tile-equivalence-release` | proves the synthesized tile equal to release 2.0's RTL, register by register (needs the repository's history) |
| `make top-equivalence` | proves the top's final netlist equal to its RTL, with synthesis's hints for the inferred clock gates |
| `make power-estimate` | a level's power by group from a sign-off run's inputs, or from a candidate's placed layout with the run's own workload activity |
| `make tile-equivalence-final` | proves the tile's final netlist, with its spares, equal to its RTL |
| `make check-spares-tile check-spares-top` | the spare rules on each level's final layout (part of the own checks of `make signoff`) |
| `make check-spares-metal` | the spare rules on a metal-only change of the top, with the list of the spares that it used (`SPARES_METAL_DEF` and `SPARES_METAL_USED` must be given) |
| `make check-masks` | the mask comparison of a metal-only revision against the GDS that it changed, which allows only metal and via layers to differ (`MASKS_OLD_GDS` and `MASKS_NEW_GDS` must be given) |
| `make spare-maps` | a picture of each level's registers, macros and spare clusters with their reach |
| `make stage-checksums` | the md5 of each level's synthesized netlist and of every stage's database and DEF, for the release notes; `STAGE_BUILD` names another build folder |
| `make bench-broken` | applies each broken copy of STATUS[4] in eco/broken/ to a copy of the sources and runs the top-level bench on it, and fails unless `+test=grind_open` fails on each |
| `make tile-released` | compares the tile's synthesized netlist and every stage's database and DEF with release 2.2's notes, and fails on any difference |
| `make tile-spare-trial top-spare-trial` | a metal-only change on a scratch copy of each level's final database, which is not released: a spare buffer goes into one net with slack and only the nets whose connections change are routed again, with DEF, netlist and GDS in build/LEVEL/trial (runs record "Spare trial: a metal-only change at both levels") |
| `make tile-trial-signoff top-trial-signoff` | the sign-off of each trial (signoff/LEVEL_trial.toml), held to the level's final layout by `[frozen]`; the top's needs the tile's own whole run |

`build/` holds every result and is never committed. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.
