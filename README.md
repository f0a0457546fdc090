# Madrone-FRI

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover,
running at 1.25 GHz at SS, 0.63 V, 100 C (release 2.1). The FRI final-layer
engine loads a proof's last codeword (256 elements of BabyBear's quartic
extension), runs an inverse NTT over it, checks that its degree is below 32 and
streams out the 32 low coefficients. The grinder searches for the smallest nonce
whose SHA3-256 hash with the transcript digest has d leading zero bits, in eight
identical tiles of two Keccak lanes. The block has five SRAMs and a register
port on its own clock. The prover ASIC carries four copies.

Release 2.1 recovers power at the 1.25 GHz grade. It is a drop-in replacement
for release 2.0 with the same ports, registers, behaviour at the ports, outline,
pins, supply straps and port budgets. Release 2.0 stays the grade's first
release, and release 1.2 the block's 1.125 GHz release. A write to GRIND_ABORT
(0x005) ends a search and returns GRIND_ABORTED with the nonce to resume from.

The design is built at two levels: `grind_tile` (hardened once, placed eight
times) and the top `madrone_fri`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the runs in [runs/](runs/README.rst).

![madrone_fri 2.1, routed: eight tiles in two columns, SRAMs and engine along the south edge](runs/images/madrone_fri_2.1.png)

## Targets and results

The figures come from the release run of commit e976b81: both levels' whole
sign-off runs under `--release` (SIGNOFF PASS) and the project's own checks on
the same layouts ([doc/release.rst](doc/release.rst)). They equal those of the
development tree's whole runs with `--record` at commit e32e60e, which wrote
runs/signoff.csv (runs record "Release 2.1: power recovery"). The source column names the check
that measured it.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 800 ps | setup slack +29.8 ps (tile), +73.6 ps (top) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | 0 ps | +6.7 ps (tile), +9.9 ps (top), at FF | sign-off slack |
| power of a tile on the workload at TT | 24.0 mW | 23.11 mW | sign-off power, goals |
| power of the block on the workload at TT, with its tiles and SRAMs | 235.0 mW | 224.4 mW | sign-off power, goals |
| register port clock | 5 ns | setup +2,154.6 ps at SS, hold +14.5 ps at FF at its input ports | own model check, netlist session |
| scan shift, every clock at 100 MHz | 10 ns | setup +1,305.8 ps, hold +9.9 ps (top) | sign-off slack |
| final layer, last beat in to last beat out | under 4,500 cycles | 3,908 cycles (3.13 us) | bench workload |
| grind throughput | 666 nonces per 1,000 cycles, 832 million a second | 666.7, 833.4 million a second | bench workload, sign-off goals |
| hit to result port after the farthest lane | 8 cycles | 6 cycles (E + 33 + 24b, checked exactly) | bench grind |
| skew across tiles and top | 100 ps | 56.6 ps SS, 41.2 ps FF (tiles' spread 0.7 ps) | own flat skew check |
| tile-to-tile paths, flat | met | setup +100.6 ps, hold +92.8 ps at FF | own flat timing check |
| static IR drop, tile + top | 0.8% + 2.2% of 3% | 0.55% + 1.69% | sign-off ir |
| hold buffers in the tile | under 8% of cell area | 3.95% | own cell check |
| SLVT share of cells | at most 25% | 2.1% (tile), 17.3% (top) | own cell check |
| tile outline | about 3:2, at most 6,900 um2 | 101.682 x 67.770 um (1.500), 6,891 um2 | sign-off goals |
| block outline | at most 95,600 um2 | 230.364 x 414.720 um, 95,537 um2 | sign-off goals |
| channel between stacked tiles | 10 um | 7.83 um, pin offsets 0.000 um | own pin check |
| starting utilization of the tile | 52% | 54.8% at the floorplan, 57.0% routed | floorplan, own cell check |
| tile layers, M6 share kept free | M1 to M6, a third of M6 | M1 to M6, three bands that keep 22.6 um of the 67.77 um height free | sign-off routing |
| top layers | M1 to M7, M8 and M9 for power | as stated, 0 DRC markers judged | sign-off routing, drc |
| cells | tile 52,000, top 32,000 (ceilings) | 21,351 and 14,266 synthesized | sign-off size |

The plan estimated 26,000 cells a tile and 224,000 over the block. Two lanes a
tile are the most that the design takes, and they synthesize to 21,351 cells at
0.800 ns. The block has 185,074 synthesized cells over both levels
(8 x 21,351 + 14,266), and 226,905 placed cells without taps and fill
(8 x 24,547 + 30,529). The fakeram SRAMs have a typical-only timing view, so
every path that touches them rests on that view with a 10% derate and is an
estimate. The block's power counts each SRAM at its Liberty's charge on every
clock edge plus the specification's assumed 3 mW or 2 mW.

## Status

Release 2.1 is commit e976b81. From a fresh clone of it beside the locked
limits, `make signoff SIGNOFF_OPTIONS=--release` rebuilt both levels to GDS,
passed the lock check, gave SIGNOFF PASS under `--release` at both levels with
their record checks, and `make handoff` built the hand-off, in 62 minutes in
all. Every own check passed but two, which stand in signoff/pending (open
points below). Both final databases have the checksums of the development
tree, both hand-off LEFs are byte for byte release 2.0's, and a fresh clone of
2b1a507 rebuilt release 2.0's databases with the checksums of its release
notes ([doc/release.rst](doc/release.rst)). The figures above are those of the
release run. Later commits change documents and the hand-off constraints check only.

Against release 2.0 the release changes these figures:

| figure | 2.0 | 2.1 |
|---|---|---|
| power on the workload at TT, tile | 26.59 mW | 23.11 mW |
| power on the workload at TT, block | 255.3 mW | 224.4 mW |
| four blocks | 1,021 mW | 898 mW |
| workload energy, tile / block (31,471 ns both) | 836.8 / 8,033.5 nJ | 727.2 / 7,063.3 nJ |
| tile setup / hold slack | +31.6 / +8.6 ps | +29.8 / +6.7 ps |
| top setup / hold slack | +68.4 / +13.7 ps | +73.6 / +9.9 ps |
| flat skew over all levels, SS / FF | 35.3 / 28.1 ps | 56.6 / 41.2 ps |
| flat tile-to-tile hold at FF | +73.8 ps | +92.8 ps |
| static drop, tile / top | 0.66% / 1.94% | 0.55% / 1.69% |
| SLVT share, tile / top | 6.8% / 18.6% | 2.1% / 17.3% |
| tile wire length | 231,960 um | 224,230 um |

Three changes make the saving (runs record "Release 2.1: power recovery"):

* The Keccak round takes a complemented-lane form of chi with NAND and NOR
  terms, and each lane's round input is kept true, so its load select is a NOR
  on the flop's QN. The state register keeps the true state, and the tile is
  proved equal to release 2.0's RTL register by register (runs record "Tile:
  the round's logic for power").
* The tile's routed ECO stage recovers power: cells with slack take smaller
  XOR, NOR, NAND and inverter sizes and then LVT or RVT in place of SLVT and
  LVT, registers first, within a 24 ps flow margin. The tile's clock tree is
  built from BUFx6f.
* Synthesis infers 143 clock gates at the top from the registers' own enables
  in the engine, feeder, arbiter and register core. The tile's chains and the
  SRAM clocks stay ungated (runs record "Top: clock gates inferred from the
  RTL's enables").

Release 2.0 is commit 2b1a507, release 1.2 commit 1561a50, release 1.1 commit
180f11c and release 1.0 commit ba252a7. [doc/release.rst](doc/release.rst) gives
each release's run and the commands that rebuild it from a fresh clone of its
commit.

Open and weak points:

* The hand-off constraints check failed in shift mode at FF at 2.1, 5.8 ps
  (tile) and 2.5 ps (top) off sign-off against a 2 ps tolerance. With the
  kit's own Liberty, OpenSTA disables each clock gate's unconditional rising
  arc once `scan_en` is held at 1, because a conditional falling arc beside it
  then holds, so `sta` left every gated register untimed in shift. The check's
  sessions now read the sequential libraries with that falling arc
  unconditional, as sign-off does, and pass on the 2.1 layouts within 0.7 ps
  (runs record "Hand-off constraints: the clock gates' arcs in shift mode").
  An integrator who times shift mode in OpenSTA needs the same copy
  ([doc/integration.rst](doc/integration.rst)).
* The model check's arcs from `rst_n` to the grind result outputs read up to
  3.64 ps slower in the block's Liberty than in the netlist at SS, over the
  3 ps tolerance (2.0: up to 3.08 ps on the coefficient stream). Views written
  by OpenSTA fail the port groups by up to 68.6 ps, so the views stay with the
  router and the row stands in signoff/pending (runs record "Model check: the
  reset pin's arcs on the release 2.0 hand-off").
* The result stream's outputs bind on the reset pin's one-period bound:
  `rst_n` enters at the south edge and must reach the gate at the north-east
  corner, about 440 um, within the 400 ps that the output budget leaves. At
  2.1 sign-off the worst of these paths, `rst_n` to `gr_tlast`, keeps +87.2 ps
  at SS (2.0: +129.4 ps to `gr_tuser[0]`; specification, Port budgets).
* The tile's hold slack fell from +8.6 to +6.7 ps, on a scan path from an LVT
  flop into an RVT flop's SI; the floor is +5 ps. The top's gated tree raised
  the flat skew to 56.6 ps at SS, within the 100 ps limit.
* A pulse on `rst_n` shorter than the specified minimum that spans no `clk`
  edge closes the port gates at once, but they open for one cycle at the next
  edge, while the logic behind them enters its reset, and close again until it
  leaves. The specified minimum length rules such a pulse out.
* Survivors of the mutant draws: two in the tile (`grind_tile.sv:155`, the
  difficulty mask, and `grind_lane.sv:66`, the nonce register) and four control
  survivors at the top, all in logic that releases 2.0 and 2.1 did not change,
  as listed at 2.0 (verification plan, "At the 1.25 GHz grade"). The draws meet
  their bars.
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
| `make handoff` | after `make signoff`, the hand-off of both levels (GDS, LEF, Liberty at SS and FF, netlist, SPEF, plain SDC of each mode) and the flat tile-to-tile timing and pin offset reports in build/handoff, with a manifest; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each, and the project's own checks; `SIGNOFF_OPTIONS=--record` or `--release` is passed to both sign-off runs |
| `make tile-equivalence-release` | proves the synthesized tile equal to release 2.0's RTL, register by register (needs the repository's history) |
| `make top-equivalence` | proves the top's final netlist equal to its RTL, with synthesis's hints for the inferred clock gates |
| `make power-estimate` | a level's power by group from a sign-off run's inputs, or from a candidate's layout with the activity of a workload run on its own netlist |
| `make stage-checksums` | the md5 of each level's synthesized netlist and of every stage's database and DEF, for the release notes; `STAGE_BUILD` names another build folder |
| `make tile-spare-trial top-spare-trial` | a metal-only change on a scratch copy of each level's final database, which is not released: a spare buffer goes into one net with slack and only the nets whose connections change are routed again, with DEF, netlist and GDS in build/LEVEL/trial (runs record "Spare cells: a trial of a metal-only change") |
| `make tile-trial-signoff top-trial-signoff` | the sign-off of each trial (signoff/LEVEL_trial.toml), held to the level's final layout by `[frozen]`; the top's needs the tile's own whole run |

`build/` holds every result and is never committed. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.
