# Madrone-FRI

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover,
running at 1.25 GHz at SS, 0.63 V, 100 C (release 2.5). The FRI final-layer
engine loads a proof's last codeword (256 elements of BabyBear's quartic
extension), runs an inverse NTT over it, checks that its degree is below 32 and
streams out the 32 low coefficients. The grinder searches for the smallest nonce
whose SHA3-256 hash with the transcript digest has d leading zero bits, in eight
identical tiles of two Keccak lanes. The block has five SRAMs and a register
port on its own clock. The prover ASIC carries four copies.

Release 2.5 is the next full-mask revision after release 2.4, and a drop-in
replacement for it. STATUS[1] and STATUS[2] now rise with the first beat of a
frame written into the pair, as the interface specification gives them, so
software that waits for them to read zero before changing the table no longer
rewrites it under a frame that is still arriving. The register front takes no
request once its reset has begun, so the request that the core samples cannot
glitch. The top is laid out afresh with two flow scripts mended (the M9 grid
asks for the pairs that the layout has, and the ECO extracts its own result
after each round). The tile, the outline, the pins, the port budgets and both
LEFs stay release 2.4's. Release 2.4 folded STATUS[4] into the RTL, release
2.3 was a metal-only revision on release 2.2's spares, release 2.1 recovered
power at the 1.25 GHz grade, release 2.0 is the grade's first release, and
release 1.2 the block's 1.125 GHz release.

The design is built at two levels: `grind_tile` (hardened once, placed eight
times) and the top `madrone_fri`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the runs in [runs/](runs/README.rst).

![madrone_fri 2.5, routed: eight tiles in two columns, SRAMs and engine along the south edge](runs/images/madrone_fri_2.5.png)

## Targets and results

The figures come from the release run of commit a6d12a4: the whole
sign-off of the tile and the top under `--release`, and the project's own checks
on the same layouts ([doc/release.rst](doc/release.rst)). The tile's figures are
release 2.2's, which every tile stage's checksum matches. The source column
names the check that measured it.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 800 ps | setup slack +26.2 ps (tile), +56.8 ps (top) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | 0 ps | +8.7 ps (tile), +9.3 ps (top), at FF | sign-off slack |
| power of a tile on the workload at TT | 24.0 mW | 23.14 mW | sign-off power, goals |
| power of the block on the workload at TT, with its tiles and SRAMs | 235.0 mW | 225.1 mW | sign-off power, goals |
| register port clock | 5 ns | setup +2,177.9 ps at SS, hold +12.5 ps at FF at its input ports | own model check, netlist session |
| scan shift, every clock at 100 MHz | 10 ns | setup +1,380.9 ps, hold +9.3 ps (top) | sign-off slack |
| final layer, last beat in to last beat out | under 4,500 cycles | 3,908 cycles (3.13 us) | bench workload |
| grind throughput | 666 nonces per 1,000 cycles, 832 million a second | 666.7, 833.4 million a second | bench workload, sign-off goals |
| hit to result port after the farthest lane | 8 cycles | 6 cycles (E + 33 + 24b, checked exactly) | bench grind |
| skew across tiles and top | 100 ps | 54.1 ps SS, 55.5 ps FF | own flat skew check |
| tile-to-tile paths, flat | met | setup +106.0 ps, hold +90.8 ps at FF | own flat timing check |
| static IR drop, tile + top | 0.8% + 2.2% of 3% | 0.57% + 1.69% | sign-off ir |
| hold buffers in the tile | under 8% of cell area | 3.93% | own cell check |
| SLVT share of cells | at most 25% | 2.4% (tile), 18.0% (top) | own cell check |
| spare cells within reach of every register | 30 um | 28.6 um (tile), 27.9 um (top) | own spare check |
| tile outline | about 3:2, at most 6,900 um2 | 101.682 x 67.770 um (1.500), 6,891 um2 | sign-off goals |
| block outline | at most 95,600 um2 | 230.364 x 414.720 um, 95,537 um2 | sign-off goals |
| channel between stacked tiles | 10 um | 7.83 um, pin offsets 0.000 um | own pin check |
| starting utilization of the tile | 52% | 54.8% at the floorplan, 57.0% placed, 56.9% routed | floorplan, own checks |
| tile layers, M6 share kept free | M1 to M6, a third of M6 | M1 to M6, three bands that keep 22.6 um of the 67.77 um height free | sign-off routing |
| top layers | M1 to M7, M8 and M9 for power | as stated, 0 DRC markers judged | sign-off routing, drc |
| cells | tile 52,000, top 32,000 (ceilings) | 21,351 and 14,213 synthesized | sign-off size |

The plan estimated 26,000 cells a tile and 224,000 over the block. Two lanes a
tile are the most that the design takes, and they synthesize to 21,351 cells at
0.800 ns. The block has 184,021 synthesized cells over both levels
(8 x 21,351 + 14,213), and 227,438 placed cells without taps and fill
(8 x 24,570 + 30,878), 1,261 of them spares. The fakeram SRAMs have a
typical-only timing view, so every path that touches them rests on that view
with a 10% derate and is an estimate. The block's power counts each SRAM at
its Liberty's charge on every clock edge plus the specification's assumed
3 mW or 2 mW.

## Status

Release 2.5 is commit a6d12a4. From a fresh clone of it beside the
locked limits, `make signoff SIGNOFF_OPTIONS=--release` built both levels to
GDS, found every tile stage's checksum equal to release 2.2's notes, gave
SIGNOFF PASS under `--release` for the tile and the top with their lock and
record checks, and every own check passed, and `make handoff` built the
hand-off (52 minutes; [doc/release.rst](doc/release.rst) gives
every step and stage checksum). The release is signed off in full, and
signoff/pending is empty.

Against release 2.4 the release changes these figures (runs record
"Release 2.5: pair status from the first beat, the top laid out afresh"):

| figure | 2.4 | 2.5 |
|---|---|---|
| STATUS[1], STATUS[2] | high from the frame's TLAST | high from the frame's first written beat |
| top setup / hold slack | +49.8 / +9.2 ps | +56.8 / +9.3 ps |
| top hold buffers | 2,597 (0.52 mW) | 3,059 (0.65 mW) |
| top placed cells, without taps and fill | 30,094 | 30,878 |
| top SLVT share | 17.1% | 18.0% |
| power on the workload at TT, block | 224.68 mW | 225.08 mW |
| top wire length | 329,227 um | 330,183 um |
| flat skew, SS / FF | 50.9 / 53.9 ps | 54.1 / 55.5 ps |
| tile-to-tile setup / hold | +110.0 / +91.0 ps | +106.0 / +90.8 ps |
| top spares, reach | 22 clusters, 331 cells, 27.6 um | 20 clusters, 301 cells, 27.9 um |
| scan chains of the top | 1,553, 1,552 and 80 flops | 1,552, 1,552 and 80 flops, in a new order |

What the release changes:

* `rtl/fri_engine.sv` marks the load pair from its first written beat until the
  frame's end and ORs that into STATUS[2:1]. `rtl/reg_front.sv` gates the
  capture of a request with the reset synchronizer's first late stage, and
  the register request crossing's reason in the sign-off configuration now
  says why the reset gate cannot glitch.
* The engine's unit bench checks the pair bits against a model of the
  loader's take, a top-level test (`tb/status_load_tb.sv`) reads STATUS with
  part of a frame loaded and runs the table change with a frame in flight,
  and the register port's unit bench checks the request gate at a register
  reset. Each fails on release 2.4's RTL (verification plan, Pair status and
  the register request).
* The top's grid script asks for one set of M9 pairs, at the column span over
  11, which is the grid that the layout has. The top's ECO reads a sign-off
  SPEF before its first round only and extracts its own result after each
  round.

Release 2.4 is commit 9729605, release 2.3 commit b45dc77, release 2.2 commit
43fd4de, release 2.1 commit e976b81, release 2.0 commit 2b1a507, release 1.2
commit 1561a50, release 1.1 commit 180f11c and release 1.0 commit ba252a7.
[doc/release.rst](doc/release.rst) gives each release's run and the commands
that rebuild it from a fresh clone of its commit. Release 2.3's metal change
(its patch, stage scripts, make include, sign-off configuration and design
file) is kept in eco/release_2.3/ with the paths that it has at commit
b45dc77, where it runs; in this tree it is outside the build and CI, and its
layout tool hook stays in tools/hooks/madrone_fri_metal/.

Open and weak points:

* A STATUS read decoded in the two `clk` edges between a frame's first beat
  on `cw_` and its write into the pair reads the pair free, so the table
  change of the integration notes holds only if the stream has stopped before
  the polls start. No bench races a poll against a first beat.
* The request gate at a register reset is checked on the register front's own
  signals only, since a runt of one gate delay looks the same as none in a
  simulation without delays.
* The top's ECO path with a sign-off SPEF (`ECO_SPEF_DIR`) has run only once,
  by hand on a scratch copy with a raised hold margin, since no make target
  sets it and this layout needed no ECO round (runs record).
* The router times an output budget from the reference register's early arrival
  with credit for the shared clock path, where sign-off times it from the late
  arrival without credit, so the flow reads the coefficient outputs at SS
  35 to 36 ps worse than sign-off on this layout. Hold at FF agrees within
  0.2 ps on every listed path and input setup within 0.2 ps
  (`runs/reports/port_correlation_2.5.rpt`). Each difference errs on the safe
  side.
* The top's worst hold path is a scan link in the feeder
  (`command_digest[39]` to `command_digest[163]`, +9.3 ps at FF), 4.3 ps
  above the floor, since the ECO keeps 8 ps by its own extraction.
* The top has 3,059 hold buffers, 462 more than at 2.4 on a new placement and
  tree, and an SLVT share of 18.0% against the limit of 25%. The cause of the
  rise in hold buffers was not traced.
* The flat skew over all levels is 54.1 ps at SS and 55.5 ps at FF, as the
  tree lays the top's registers later than the tiles'. The limit is 100 ps,
  and the tile-to-tile paths keep their margins.
* STATUS[4] gives the state of the read's decode cycle only. An abort written
  after a read that saw it high acts on whichever search is open in its own
  decision cycle, some 55 to 75 `clk` cycles later, which can be a queued
  command's (interface specification, Grind abort).
* The locked bench skips the STATUS[4] check on reads in the first `reg_clk`
  edges after a register reset, and this release may not edit it (verification
  plan).
* The top's Liberty views are written anew, and their tables move by up to
  177 ps in delay and 331 ps in output transition against 2.4's at their
  largest loads and slews (integration notes, Changes in release 2.5); the
  LEFs are byte for byte 2.4's.
* The result stream's outputs bind on the reset pin's one-period bound:
  `rst_n` enters at the south edge and must reach the gate at the north-east
  corner, about 440 um, within the 400 ps that the output budget leaves. At
  2.5 sign-off the worst of these paths, `rst_n` to `gr_tuser[1]`, keeps
  +101.2 ps at SS.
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
| `make port-correlation` | after a sign-off run of the top, its 20 worst hold paths at FF and setup paths at SS through ports beside the router's slack on the same layout and parasitics, read with one shared reference register and with each corner's budgets (build/reports/port_correlation.rpt; `CORRELATION_RUN` and `CORRELATION_DB` name another run) |
| `make bench-broken` | applies each broken copy of STATUS[4] in eco/broken/ to a copy of the sources and runs the top-level bench on it, and fails unless `+test=grind_open` fails on each |
| `make tile-released` | compares the tile's synthesized netlist and every stage's database and DEF with release 2.2's notes, and fails on any difference |
| `make tile-spare-trial top-spare-trial` | a metal-only change on a scratch copy of each level's final database, which is not released: a spare buffer goes into one net with slack and only the nets whose connections change are routed again, with DEF, netlist and GDS in build/LEVEL/trial (runs record "Spare trial: a metal-only change at both levels") |
| `make tile-trial-signoff top-trial-signoff` | the sign-off of each trial (signoff/LEVEL_trial.toml), held to the level's final layout by `[frozen]`; the top's needs the tile's own whole run |

`build/` holds every result and is never committed. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.
