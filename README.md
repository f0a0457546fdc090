# Madrone-FRI

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover,
running at 1.25 GHz at SS, 0.63 V, 100 C (release 2.0). The FRI final-layer
engine loads a proof's last codeword (256 elements of BabyBear's quartic
extension), runs an inverse NTT over it, checks that its degree is below 32 and
streams out the 32 low coefficients. The grinder searches for the smallest nonce
whose SHA3-256 hash with the transcript digest has d leading zero bits, in eight
identical tiles of two Keccak lanes. The block has five SRAMs and a register
port on its own clock. The prover ASIC carries four copies.

Release 2.0 is the 1.25 GHz grade, a drop-in replacement for release 1.2 with
the same ports, registers, outline, pins and port budgets. Release 1.2 stays
the block's 1.125 GHz release. A write to GRIND_ABORT (0x005) ends a search and
returns GRIND_ABORTED with the nonce to resume from.

The design is built at two levels: `grind_tile` (hardened once, placed eight
times) and the top `madrone_fri`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the runs in [runs/](runs/README.rst).

![madrone_fri 2.0, routed: eight tiles in two columns, SRAMs and engine along the south edge](runs/images/madrone_fri_2.0.png)

## Targets and results

The figures come from the release run of commit 2b1a507: both levels' whole
sign-off runs under `--release` (SIGNOFF PASS) and the project's own checks on
the same layouts ([doc/release.rst](doc/release.rst)). They equal those of the
development tree's whole runs with `--record` (the top's at commit 48e89ba),
which wrote runs/signoff.csv (runs record "Release 2.0: the 1.25 GHz grade").
The source column names the check that measured it.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 800 ps | setup slack +31.6 ps (tile), +68.4 ps (top) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | 0 ps | +8.6 ps (tile), +13.7 ps (top), at FF | sign-off slack |
| register port clock | 5 ns | setup +2,246.4 ps at SS, hold +13.7 ps at FF at its input ports | own model check, netlist session |
| scan shift, every clock at 100 MHz | 10 ns | setup +1,261.6 ps, hold +13.7 ps (top) | sign-off slack |
| final layer, last beat in to last beat out | under 4,500 cycles | 3,908 cycles (3.13 us) | bench workload |
| grind throughput | 666 nonces per 1,000 cycles, 832 million a second | 666.7, 833.4 million a second | bench workload, sign-off goals |
| hit to result port after the farthest lane | 8 cycles | 6 cycles (E + 33 + 24b, checked exactly) | bench grind |
| skew across tiles and top | 100 ps | 35.3 ps SS, 28.1 ps FF (tiles' spread 1.0 ps) | own flat skew check |
| tile-to-tile paths, flat | met | setup +125.5 ps, hold +73.8 ps at FF | own flat timing check |
| static IR drop, tile + top | 0.8% + 2.2% of 3% | 0.66% + 1.94% | sign-off ir |
| hold buffers in the tile | under 8% of cell area | 4.05% | own cell check |
| SLVT share of cells | at most 25% | 6.8% (tile), 18.6% (top) | own cell check |
| tile outline | about 3:2, at most 6,900 um2 | 101.682 x 67.770 um (1.500), 6,891 um2 | sign-off goals |
| block outline | at most 95,600 um2 | 230.364 x 414.720 um, 95,537 um2 | sign-off goals |
| channel between stacked tiles | 10 um | 7.83 um, pin offsets 0.000 um | own pin check |
| starting utilization of the tile | 52% | 52.6% at the floorplan, 57.4% routed | floorplan, own cell check |
| tile layers, M6 share kept free | M1 to M6, a third of M6 | M1 to M6, three bands that keep 22.6 um of the 67.77 um height free | sign-off routing |
| top layers | M1 to M7, M8 and M9 for power | as stated, 0 DRC markers judged | sign-off routing, drc |
| cells | tile 52,000, top 32,000 (ceilings) | 21,172 and 16,116 synthesized | sign-off size |

The plan estimated 26,000 cells a tile and 224,000 over the block. Two lanes a
tile are the most that the design takes, and they synthesize to 21,172 cells at
0.800 ns. The block has 185,492 synthesized cells over both levels
(8 x 21,172 + 16,116), and 225,439 placed cells without taps and fill
(8 x 24,244 + 31,487). Power on the workload at TT is 26.59 mW for one tile and
255.3 mW for the block. The fakeram SRAMs have a typical-only timing view, so
every path that touches them rests on that view with a 10% derate and is an
estimate.

## Status

Release 2.0 is commit 2b1a507. From a fresh clone of it beside the locked
limits, `make signoff SIGNOFF_OPTIONS=--release` rebuilt both levels to GDS,
passed the lock check, gave SIGNOFF PASS under `--release` at both levels with
their record checks, passed every own check, and `make handoff` built the
hand-off, in 52 minutes in all. Both final databases have the checksums of the
development tree, both hand-off LEFs are byte for byte release 1.2's, and a
fresh clone of 1561a50 rebuilt release 1.2's databases with the checksums of
its release notes ([doc/release.rst](doc/release.rst)). Later commits change
documents, the form of one top setting (the top rebuilt from it has the same
final database), the unit bench run scripts, which now share one runner and
pass as before, and the model check, which now also compares the reset pin's
arcs and fails on the release 2.0 hand-off (open points below).

Against release 1.2 (888.8 ps) the grade changes these figures:

| figure | 1.2 | 2.0 |
|---|---|---|
| core clock | 888.8 ps | 800 ps |
| top setup slack at SS | +90.8 ps | +68.4 ps |
| top hold slack at FF | +13.6 ps | +13.7 ps |
| tile setup slack at SS | +21.7 ps | +31.6 ps |
| flat skew over all levels, SS / FF | 30.8 / 25.0 ps | 35.3 / 28.1 ps |
| flat tile-to-tile hold at FF | +72.1 ps | +73.8 ps |
| static drop, tile / top | 0.60% / 1.73% | 0.66% / 1.94% |
| SLVT share, tile / top | 3.4% / 8.96% | 6.8% / 18.6% |
| power on the workload at TT, tile / block | 23.68 / 228.7 mW | 26.59 / 255.3 mW |
| final layer | 3.47 us | 3.13 us |
| grind rate | 750 million a second | 833 million a second |

For the grade, each stream's ready or valid is gated by a register beside its
pins, set straight from `rst_n`, instead of by the core reset's synchronizer in
the south strip, and the coefficient stream leaves from a register slice by its
pins that only `cf_tready` reaches. After the port takes the last beat of the
oldest coefficient frame with both pairs taken, `cw_tready` rises one cycle
later than in release 1.2. The multiplier closed with Vt and sizing alone and
keeps five stages. Both outlines are fixed by setting, and the tile is laid out
afresh on the same RTL (runs record "Release 2.0: the 1.25 GHz grade",
integration notes, Changes in release 2.0).

Release 1.2 is commit 1561a50, release 1.1 commit 180f11c and release 1.0
commit ba252a7. [doc/release.rst](doc/release.rst) gives each release's run and
the commands that rebuild it from a fresh clone of its commit.

Open and weak points:

* The result stream's outputs bind on the reset pin's one-period bound:
  `rst_n` enters at the south edge and must reach the gate at the north-east
  corner, about 440 um, within the 400 ps that the output budget leaves. In the
  release 2.0 sign-off run the worst of these paths, `rst_n` to `gr_tuser[0]`,
  kept +129.4 ps at SS (specification, Port budgets).
* The model check compares the block's arcs from `rst_n` to the gated outputs
  with the netlist on their own, since the port groups take only clocked paths.
  On the release 2.0 hand-off the model reads them 1.47 to 3.08 ps slower than
  the netlist, and the check fails on three arcs of the coefficient stream, at
  most 0.08 ps over its 3 ps tolerance (runs record "Model check: the reset
  pin's arcs on the release 2.0 hand-off").
* A pulse on `rst_n` shorter than the specified minimum that spans no `clk`
  edge closes the port gates at once, but they open for one cycle at the next
  edge, while the logic behind them enters its reset, and close again until it
  leaves. In release 1.2 they stayed closed throughout. The specified minimum
  length rules such a pulse out.
* One survivor of the top's mutant draw, in the tile's unchanged lane logic
  (`grind_lane.sv:66`), shows at no port of the block, since the feeder changes
  a column's base only with a command word; the tile's own unit bench fails on
  it, but the top's draw cannot use a bench of another top. Three more lie in
  logic that the grade did not change, as before (verification plan, "At the
  1.25 GHz grade").
* The top's global route left 3 gcell edges one track over capacity at the
  engine band's top edge; detailed routing is clean.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so the
  trunk's triple spacing is shown by the extracted coupling only.
* The abort's latency bound (sixth or seventh `clk` edge) rests on the
  request path's one-period constraint. The testbench sees only the sixth
  edge, because a simulation without delays has no synchronizer spread.
* The SRAMs are fakeram views with no layout and a typical-only timing view, so
  their timing is an estimate and the merged GDS holds them as empty cells.
* OpenSTA's `sta` leaves the tile's lane registers untimed in shift mode, where
  sign-off times them, so the hand-off SDC check covers those paths in sign-off
  only.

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

`build/` holds every result and is never committed. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.
