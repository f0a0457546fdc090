Release 2.5
===========

Release 2.5 of Madrone-FRI is commit a6d12a4. It is the next full-mask
revision after release 2.4 and a drop-in replacement for it: STATUS[1] and
STATUS[2] rise with the first beat written into a pair, the register front
takes no request once its reset has begun, and the top is laid out afresh
from its floorplan. The tile is release 2.2's, and every tile stage has the
checksum of release 2.2's notes.

Contents
--------

* ``rtl/fri_engine.sv`` and ``rtl/reg_front.sv``: the two rules (integration
  notes, Changes in release 2.5), with the register request crossing's
  reason in ``signoff/madrone_fri.common.toml``.
* The engine's and the register port's unit benches, and
  ``tb/status_load_tb.sv`` with its vectors from the reference model, which
  ``make test-benches`` runs (verification plan, Pair status and the
  register request).
* ``flow/madrone_fri/power.tcl``: one set of M9 pairs. ``flow/madrone_fri/eco.tcl``:
  its own extraction after each round.
* ``eco/release_2.3/``: release 2.3's metal change, which runs at commit
  b45dc77 and is outside the build and CI here.

Release run
-----------

The release was built from a fresh clone of commit a6d12a4 on 2026-12-28,
beside the folder of locked limits of the release, with an empty build folder
and 8 threads:

.. code-block:: sh

   git clone <repository> madrone-fri-2.5
   cd madrone-fri-2.5
   git checkout --detach a6d12a4
   make signoff SIGNOFF_OPTIONS=--release
   make handoff

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS and its ``--release`` sign-off       18 min  SIGNOFF PASS
tile stages against release 2.2's notes          5 s     every row equal
top to GDS and its ``--release`` sign-off        28 min  SIGNOFF PASS
own checks                                       6 min   every one passes
``make handoff``                                 3 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

It took 52 minutes in all. ``make signoff`` ended with exit 0, and the pending
list is empty, so the release is signed off in full. Both runs' lock checks
passed, and their record checks compared every figure with
``runs/signoff.csv``, written by the development tree's whole runs of the same
layouts, and passed.

Every stage's database and DEF has the checksum of the development tree's
build, and the tile's those of release 2.2's notes (``make stage-checksums``):

=================  ==========  ===================================  ================================
level              stage       database md5 (netlist at synthesis)  DEF md5
=================  ==========  ===================================  ================================
grind_tile         synthesis   fdba86b83d4818e817cebcdbcc52b024
grind_tile         floorplan   6bf4b6fea794aa9da5406d16ca14254b     0ca03ed15a2a083bf90896ccfe414438
grind_tile         scan        31c67bb4957bdd534b46a72a54594200     0b256e1f9bd658c0c4c3dc447efbca0b
grind_tile         placement   ddc8309ea0b0d2f83b3845ebd6c6d4eb     785a1b37e5f0f9b6d7cfdd312bfc08a3
grind_tile         clock tree  334fc79a3b7c52e3d9d1769b2dd86002     3d09a72335f96ad79e79c06c612bb0be
grind_tile         route       b477470454ebc9379a8ac36daedd8e7d     74bc28a851b565692d81a0393cb2a747
grind_tile         ECO         c48cf8cdf08d94bdf82e0e055f21fc5f     5bfff23830b0bc66a4629cc810d66d76
grind_tile         final       fe30e311508aee217284f357a8c2893a     44faddbebaedc61d2f49b89873f17332
madrone_fri        synthesis   c8cd0ab572037996b8a3672d74e95931
madrone_fri        floorplan   4652c9e687499b479c43e00db27953b6     52d2156a91b4e4c3886e1ce36104e663
madrone_fri        scan        beb1b36829c938d8c1cbb24d847b613e     9d0b9c966116ab992ec29a36976c1a2a
madrone_fri        placement   446e648cc1e5398dbabd88271f670ba1     257a2883c07c7b0c3c7100b3f7a57362
madrone_fri        clock tree  3374ae831eaef0c719061a98198a4d45     1be8ba7ea70035ff5ec818d5563ebf62
madrone_fri        route       cf474bdfaeb3f81d7119a174a916f465     6908877b9ee27cba1347b26de19fed9b
madrone_fri        ECO         6fe7635168a17f79e04cc8de877d0c98     6908877b9ee27cba1347b26de19fed9b
madrone_fri        final       359cbb05bf615cc110be371ed60a983e     ef308189b1900b273260901a30e0debf
=================  ==========  ===================================  ================================

The hand-off's GDS files have md5 ``d8a001bc05169dc68ce7e4ecadf91ecc``
(grind_tile, release 2.2's) and ``ce1dd2b2f6f6538b3b8f60f52dc8e353``
(madrone_fri). Both hand-off LEFs are byte for byte those of release 2.4 (tile
md5 ``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` finds the
top's 508 pins and the tile's 805 as the pin tables give them.

=================================  ============  ============
figure                             madrone_fri   madrone_fri
                                   2.4           2.5
=================================  ============  ============
setup slack at SS                  +49.8 ps      +56.8 ps
hold slack at FF                   +9.2 ps       +9.3 ps
power on the workload at TT        224.7 mW      225.1 mW
static IR drop (limit)             1.69% (2.2%)  1.69% (2.2%)
wire length                        329,227 um    330,183 um
placed cells                       30,094        30,878
hold buffers                       2,597         3,059
synthesized cells                  14,317        14,213
=================================  ============  ============

The flat skew over the flops of every level is 54.1 ps at SS and 55.5 ps at
FF, the flat tile-to-tile setup +106.0 ps and hold +90.8 ps at FF. The SLVT
share of the top is 18.0%. Every own check passed: the flat checks, the scan
flush of every chain, the four-state reset runs on the RTL and the 2.5
netlist, the cell, pin, abstract and spare checks, and the hand-off
constraints and model checks.

Release 2.4 rebuilt
-------------------

On the machine of this release, a worktree of commit 9729605 with a copy of
the tile's build rebuilt release 2.4's top with ``make top-final top-views``
in 6 minutes. Its final database has the checksum of release 2.4's notes
(``9b5645fc0730345ff5d47ca397ea2ae2``) and its LEF is ``59ca69ea…``. Its
Liberty views are the 2.4 side of the comparison in the integration notes,
Changes in release 2.5.

What stays open in release 2.5
------------------------------

Nothing is pending at sign-off. The README lists the weak points, among them
the two edges in which a STATUS read does not yet see a frame's first beat,
and the ECO's sign-off SPEF path, which has run once, by hand, on a scratch
copy.

Release 2.4
===========

Release 2.4 of Madrone-FRI is commit 9729605. It is the next full-mask
revision after release 2.3 and a drop-in replacement for it: STATUS[4] is part
of the RTL, and the top is laid out afresh from its floorplan with the flow
reading its port budgets as sign-off reads them. The tile is release 2.2's,
and every tile stage has the checksum of release 2.2's notes.

Contents
--------

* ``rtl/``, ``model/`` and ``tb/`` hold release 2.3's change, byte for byte
  the copy that its patch made (verification plan, Open search status). The
  patch, the metal stage and their make targets have left the flow.
* ``flow/madrone_fri/budgets.tcl``: the top's port budgets read on the
  session's parasitics and each corner's reference, in the tree, route, ECO
  and final stages and the top's spare trial, with the setup aim of 35 ps and
  the ECO hold margin of 8 ps that the correlation gives (specification, Clock
  tree, and runs record "Release 2.4: the top laid out afresh").
* ``make tile-released``: every tile stage compared with the release 2.2
  table below. ``make signoff`` runs it after the tile's sign-off, and the
  top's stages wait for it.
* ``make port-correlation``: the top's worst port paths of a sign-off run
  beside the router's reading of them.
* The spare edit procedures in one set (``flow/spare_edit.tcl``), and the
  hand-off of the tile (release 2.2's) and of the 2.4 top (integration
  notes, Changes in release 2.4).

Release run
-----------

The release was built from a fresh clone of commit 9729605 on 2026-12-27,
beside the folder of locked limits of the release, with an empty build folder
and 8 threads:

.. code-block:: sh

   git clone <repository> madrone-fri-2.4
   cd madrone-fri-2.4
   git checkout --detach 9729605
   make signoff SIGNOFF_OPTIONS=--release
   make handoff

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS and its ``--release`` sign-off       17 min  SIGNOFF PASS
tile stages against release 2.2's notes          5 s     every row equal
top to GDS and its ``--release`` sign-off        22 min  SIGNOFF PASS
own checks                                       5 min   every one passes
``make handoff``                                 3 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

It took 44 minutes in all. ``make signoff`` ended with exit 0, and the pending
list is empty, so the release is signed off in full. Both runs' lock checks
passed, and their record checks compared every figure with
``runs/signoff.csv``, written by the development tree's whole runs of the same
layouts, and passed.

Every stage's database and DEF has the checksum of the development tree's
build, and the tile's those of release 2.2's notes (``make stage-checksums``):

=================  ==========  ===================================  ================================
level              stage       database md5 (netlist at synthesis)  DEF md5
=================  ==========  ===================================  ================================
grind_tile         synthesis   fdba86b83d4818e817cebcdbcc52b024
grind_tile         floorplan   6bf4b6fea794aa9da5406d16ca14254b     0ca03ed15a2a083bf90896ccfe414438
grind_tile         scan        31c67bb4957bdd534b46a72a54594200     0b256e1f9bd658c0c4c3dc447efbca0b
grind_tile         placement   ddc8309ea0b0d2f83b3845ebd6c6d4eb     785a1b37e5f0f9b6d7cfdd312bfc08a3
grind_tile         clock tree  334fc79a3b7c52e3d9d1769b2dd86002     3d09a72335f96ad79e79c06c612bb0be
grind_tile         route       b477470454ebc9379a8ac36daedd8e7d     74bc28a851b565692d81a0393cb2a747
grind_tile         ECO         c48cf8cdf08d94bdf82e0e055f21fc5f     5bfff23830b0bc66a4629cc810d66d76
grind_tile         final       fe30e311508aee217284f357a8c2893a     44faddbebaedc61d2f49b89873f17332
madrone_fri        synthesis   62aaa5c2fea219d881e5a5a69e621c04
madrone_fri        floorplan   b7ffc404ce9e108d684446f5e93e324c     9c11b2cc7c7b11ed786dedd896b3e324
madrone_fri        scan        31fa4af9c289bd91b9b1f8e6be1f3ce5     b84871f6c8395ac9b4517fc029d738ef
madrone_fri        placement   4bcb36fb6c5391200d1b0767f86f180a     f4364705e9b6a40e00202359184e90fa
madrone_fri        clock tree  7b586862473ec7349e14f8011dbef7cc     62bb0ddd781eb56c3dcb9f85f5b1bbe6
madrone_fri        route       de10e2aeaabd4ab3ac7b7bdf9df8cc7d     4802c6ccf75cd0263450f69e8ea807f3
madrone_fri        ECO         72ee3ca6e93b3abe34844e1d0be10ff4     4802c6ccf75cd0263450f69e8ea807f3
madrone_fri        final       9b5645fc0730345ff5d47ca397ea2ae2     90ea62dbc7168537d4c0872691493967
=================  ==========  ===================================  ================================

The hand-off's GDS files have md5 ``d8a001bc05169dc68ce7e4ecadf91ecc``
(grind_tile, release 2.2's) and ``9885d2f1cd6efdffaee2c1691bbb632a``
(madrone_fri). Both hand-off LEFs are byte for byte those of release 2.3 (tile
md5 ``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` finds the
top's 508 pins and the tile's 805 as the pin tables give them.

=================================  ============  ============
figure                             madrone_fri   madrone_fri
                                   2.3           2.4
=================================  ============  ============
setup slack at SS                  +73.2 ps      +49.8 ps
hold slack at FF                   +13.4 ps      +9.2 ps
power on the workload at TT        225.0 mW      224.7 mW
static IR drop (limit)             1.69% (2.2%)  1.69% (2.2%)
wire length                        327,789 um    329,227 um
placed cells                       33,036        30,094
hold buffers                       5,858         2,597
synthesized cells                  14,317        14,317
=================================  ============  ============

The flat skew over the flops of every level is 50.9 ps at SS and 53.9 ps at
FF, the flat tile-to-tile setup +110.0 ps and hold +91.0 ps at FF. The SLVT
share of the top is 17.1%. Every own check passed: the flat checks, the scan
flush of every chain, the four-state reset runs on the RTL and the 2.4
netlist, the cell, pin, abstract and spare checks, and the hand-off
constraints and model checks. ``make port-correlation`` on the release
build's top read every listed hold path at FF within 0.24 ps of sign-off.

What stays open in release 2.4
------------------------------

Nothing is pending at sign-off. The README lists the weak points: the router
reads the output budgets and a few input paths worse than sign-off, the top's
hold floor is now kept by 4.2 ps, and the flat skew rose to 54 ps.

Release 2.3
===========

Release 2.3 of Madrone-FRI is commit b45dc77. It adds STATUS[4], the open grind
search, as the block's first metal-only revision: the top is release 2.2's
final layout with seven of its spare cells connected and 16 nets routed again,
and the tile, every cell of the top and every base layer are release 2.2's.
The RTL and benches of the release are release 2.2's with the patch in
``eco/`` applied (interface specification, Register map and Grind abort).

The later tree folds that patch into the sources and no longer holds the
metal stage, the patched copy or their make targets, so release 2.3 is
rebuilt from its commit, as in Rebuilding earlier releases:

.. code-block:: sh

   git clone <repository> madrone-fri-2.3
   cd madrone-fri-2.3
   git checkout --detach b45dc77
   make signoff SIGNOFF_OPTIONS=--release LAYOUT_THREADS=8 SIGNOFF_JOBS=8
   make handoff

Contents
--------

* ``eco/status_open.patch``: STATUS[4] in the register core, the arbiter's
  output and the top's wire, the model's open search, and the bench's model
  of it with the new test ``+test=grind_open`` (verification plan, Open
  search status).
* ``make metal-start``: every stage of both rebuilt levels compared with the
  release 2.2 table below, before the change runs.
* ``make metal-final``: the metal stage on 2.2's final top, which finds its
  nets by their truth tables and takes the spares on the way (runs record
  "Release 2.3: STATUS[4] in metal").
* ``signoff/madrone_fri_metal.toml`` with ``[frozen]`` from 2.2's final DEF,
  the spare rules with the used list, the mask comparison and the
  equivalence of the final netlist with the patched RTL.
* The hand-off of the tile (release 2.2's) and of the 2.3 top (integration
  notes, Changes in release 2.3).

Release run
-----------

The release was built from a fresh clone of commit b45dc77 on 2026-12-27,
beside the folder of locked limits of the release, with an empty build folder
and 8 threads. ``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both levels
of release 2.2 to GDS, ran ``signoff run --release`` on the tile and on the
2.2 top, compared every stage with release 2.2's notes, made the metal change,
ran ``signoff run --release`` on it, and then every own check on both top
layouts, and ``make handoff`` followed:

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS and its ``--release`` sign-off       19 min  SIGNOFF PASS
top to GDS and its ``--release`` sign-off        33 min  SIGNOFF PASS
stage checksums against release 2.2              12 s    every row equal
metal change to GDS                              3 min   16 nets, 7 spares
``madrone_fri_metal`` ``--release`` sign-off     30 min  SIGNOFF PASS
own checks of both top layouts                   11 min  every one passes
``make handoff``                                 4 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

It took 96 minutes in all. ``make signoff`` ended with exit 0, and the
pending list is empty, so the release is signed off in full. The three runs'
lock checks passed, and their record checks compared every figure with
``runs/signoff.csv``, written by the development tree's whole runs of the
same layouts, and passed. A first release run, of commit a3ad0d0, was stopped
when the metal layout's picture found no tile abstract in the metal folder, a
dependency that the development build had met by chance. Commit b45dc77 adds
that dependency and changes nothing else.

Every stage's database has the checksum of release 2.2's notes, and the metal
stage's those of the development tree's build (``make stage-checksums``):

=================  ==========  ===================================  ================================
level              stage       database md5 (netlist at synthesis)  DEF md5
=================  ==========  ===================================  ================================
grind_tile         synthesis   fdba86b83d4818e817cebcdbcc52b024
grind_tile         floorplan   6bf4b6fea794aa9da5406d16ca14254b     0ca03ed15a2a083bf90896ccfe414438
grind_tile         scan        31c67bb4957bdd534b46a72a54594200     0b256e1f9bd658c0c4c3dc447efbca0b
grind_tile         placement   ddc8309ea0b0d2f83b3845ebd6c6d4eb     785a1b37e5f0f9b6d7cfdd312bfc08a3
grind_tile         clock tree  334fc79a3b7c52e3d9d1769b2dd86002     3d09a72335f96ad79e79c06c612bb0be
grind_tile         route       b477470454ebc9379a8ac36daedd8e7d     74bc28a851b565692d81a0393cb2a747
grind_tile         ECO         c48cf8cdf08d94bdf82e0e055f21fc5f     5bfff23830b0bc66a4629cc810d66d76
grind_tile         final       fe30e311508aee217284f357a8c2893a     44faddbebaedc61d2f49b89873f17332
madrone_fri        synthesis   ef8e78810cd7abeae760c0a628957f1c
madrone_fri        floorplan   f109bc88cd6998eaefc6e8fd60e7a103     7fc0a0ff7e12498fd7c16a06640a29db
madrone_fri        scan        d02427ba40a056118299190732347bcc     ebb2099161bb8e3328844bf696729b3c
madrone_fri        placement   f72ed5cd8f670bfb3e4b013b40f1fb52     2ced28bac9d565fb5ff2a64d0f9c4826
madrone_fri        clock tree  3b66761ac303c038db402aa88a880747     c98d7fa3762e864a25f9cc5a944f58e9
madrone_fri        route       cbd79b92415b97e58d5296313689eb9e     1b4af9604e31febc8aa33d4976c8b31d
madrone_fri        ECO         113500ed35fb1de8c4ba292eb7082477     960fae594b5fcf46ac2bfa84a41db04c
madrone_fri        final       47a4907f5fd1bb6f168e205cbd92c196     148117af57c8dc5d4fb1d7ed4743b545
madrone_fri_metal  metal       9050f732e056a8353e2137b2a4bc8b5d     4adbef8e70044d79816796969b425a01
=================  ==========  ===================================  ================================

The hand-off's GDS files have md5 ``d8a001bc05169dc68ce7e4ecadf91ecc``
(grind_tile, release 2.2's) and ``998b98ca2e1badf10b071735d67cecc3``
(madrone_fri). Both hand-off LEFs are byte for byte those of release 2.2, and so of 2.1 (tile md5
``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` and
``check-abstract-kept`` pass.

=================================  ============  ============
figure                             madrone_fri   madrone_fri
                                   2.2           2.3
=================================  ============  ============
setup slack at SS                  +73.2 ps      +73.2 ps
hold slack at FF                   +13.4 ps      +13.4 ps
power on the workload at TT        225.0 mW      225.0 mW
static IR drop (limit)             1.69% (2.2%)  1.69% (2.2%)
wire length                        327,387 um    327,789 um
cells, spares used                 33,036, none  33,036, 7
synthesized cells                  14,349        14,317
=================================  ============  ============

The flat skew over the flops of every level is 42.2 ps at SS and 38.0 ps at
FF, the flat tile-to-tile setup +107.8 ps and hold +90.9 ps at FF. The SLVT
share of the top is 14.5%. The mask comparison finds M2 to M7 and V1 to V6
(drawing) changed and every other layer the same. Every own check
passed on both top layouts: the flat checks, the scan flush of every chain
(traced in the 2.3 netlist, and the same chains as the placement's
description), the four-state reset runs on the patched RTL and the 2.3
netlist, the cell, pin and abstract checks, the spare rules with the used
list, the mask comparison, the equivalence of the 2.3 netlist with the
patched RTL, the hand-off constraints check and the model check.

What stays open in release 2.3
------------------------------

* The 2.2 top ECO's hold buffers (about 2,400 from the 20 ps margin) stay,
  since a metal-only change keeps every cell; only a new layout recovers them.
* Every item that stays open in release 2.2 (below).

Release 2.2
===========

Release 2.2 of Madrone-FRI is commit 43fd4de. It adds spare cells to both
levels for metal-only changes, and is a drop-in replacement for release 2.1:
the RTL, the ports, registers and behaviour at the ports in functional mode,
the port budgets, the constraints, the outline, every pin's layer and shape
and the supply straps are the same. The scan chains are longer. Release 2.1
stays the grade's release with the power recovery, and release 1.2 the
1.125 GHz release.

Contents
--------

* Spare cell clusters at both levels, placed on the placement stage's global
  placement, fixed, with their own ties, and their flops in the chains
  (specification, Spare cells; runs record "Release 2.2: spare cells").
* The spare rules in both placed-design checks and on both final layouts,
  ``tile-equivalence-final``, ``make spare-maps``, and the trial of a
  metal-only change with its sign-off configurations (runs record "Spare
  trial: a metal-only change at both levels").
* The ECO stages' change detection by master and place whatever the status,
  the power recovery's hold guard, hold repair with the chains timed as in
  shift mode, and the top ECO's hold margin of 20 ps.
* The plain constraints check reading the clock gates' shift arc as sign-off
  does, and the top's views timing each gate input alone, so both checks that
  failed at release 2.1 pass.
* Detailed routing on one thread, GDS files without time stamps and
  ``make stage-checksums``, so that every machine gives the same databases.
* The hand-off of both levels from the 2.2 layouts (integration notes,
  Changes in release 2.2).

Release run
-----------

The release was built from a fresh clone of commit 43fd4de on 2026-12-27,
beside the folder of locked limits of the release, with an empty build folder
and 8 threads. ``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both levels
to GDS, ran ``signoff run --release`` on the tile and then on the top, and
then every own check, and ``make handoff`` followed:

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS                                      5 min   pass
tile's ``--release`` sign-off                    17 min  SIGNOFF PASS
top to GDS                                       5 min   pass
top's ``--release`` sign-off                     28 min  SIGNOFF PASS
own checks                                       9 min   every one passes
``make handoff``                                 2 min   18 files and MANIFEST.txt
===============================================  ======  ==========================

It took 64 minutes in all, with the rebuild of release 2.1 (below) running
beside it. ``make signoff`` ended with exit 0, and the pending list is empty,
so the release is signed off in full.

Both runs' lock checks passed, and both record checks compared every figure
with ``runs/signoff.csv``, written by the development tree's whole runs of the
same layouts, and passed. Every stage's database has the checksum that the
development tree's build gave it (``make stage-checksums``):

===========  ==========  ================================  ================================
level        stage       database md5 (netlist at          DEF md5
                         synthesis)
===========  ==========  ================================  ================================
grind_tile   synthesis   fdba86b83d4818e817cebcdbcc52b024
grind_tile   floorplan   6bf4b6fea794aa9da5406d16ca14254b  0ca03ed15a2a083bf90896ccfe414438
grind_tile   scan        31c67bb4957bdd534b46a72a54594200  0b256e1f9bd658c0c4c3dc447efbca0b
grind_tile   placement   ddc8309ea0b0d2f83b3845ebd6c6d4eb  785a1b37e5f0f9b6d7cfdd312bfc08a3
grind_tile   clock tree  334fc79a3b7c52e3d9d1769b2dd86002  3d09a72335f96ad79e79c06c612bb0be
grind_tile   route       b477470454ebc9379a8ac36daedd8e7d  74bc28a851b565692d81a0393cb2a747
grind_tile   ECO         c48cf8cdf08d94bdf82e0e055f21fc5f  5bfff23830b0bc66a4629cc810d66d76
grind_tile   final       fe30e311508aee217284f357a8c2893a  44faddbebaedc61d2f49b89873f17332
madrone_fri  synthesis   ef8e78810cd7abeae760c0a628957f1c
madrone_fri  floorplan   f109bc88cd6998eaefc6e8fd60e7a103  7fc0a0ff7e12498fd7c16a06640a29db
madrone_fri  scan        d02427ba40a056118299190732347bcc  ebb2099161bb8e3328844bf696729b3c
madrone_fri  placement   f72ed5cd8f670bfb3e4b013b40f1fb52  2ced28bac9d565fb5ff2a64d0f9c4826
madrone_fri  clock tree  3b66761ac303c038db402aa88a880747  c98d7fa3762e864a25f9cc5a944f58e9
madrone_fri  route       cbd79b92415b97e58d5296313689eb9e  1b4af9604e31febc8aa33d4976c8b31d
madrone_fri  ECO         113500ed35fb1de8c4ba292eb7082477  960fae594b5fcf46ac2bfa84a41db04c
madrone_fri  final       47a4907f5fd1bb6f168e205cbd92c196  148117af57c8dc5d4fb1d7ed4743b545
===========  ==========  ================================  ================================

The hand-off's GDS files have md5 ``d8a001bc05169dc68ce7e4ecadf91ecc``
(grind_tile) and ``471c2a45f1d145eda162d2c22e1f9d46`` (madrone_fri). Both
hand-off LEFs are byte for byte those of release 2.1 (tile md5
``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` and
``check-abstract-tile`` pass.

=================================  ============  ============  ============  ============
figure                             grind_tile    grind_tile    madrone_fri   madrone_fri
                                   2.1           2.2           2.1           2.2
=================================  ============  ============  ============  ============
power on the workload at TT        23.11 mW      23.14 mW      224.4 mW      225.0 mW
power goal                         24.0 mW       24.0 mW       235.0 mW      235.0 mW
workload energy (31,471 ns)        727.2 nJ      728.3 nJ      7,063.3 nJ    7,079.9 nJ
setup slack at SS                  +29.8 ps      +26.2 ps      +73.6 ps      +73.2 ps
hold slack at FF                   +6.7 ps       +8.7 ps       +9.9 ps       +13.4 ps
static IR drop (limit)             0.55% (0.8%)  0.57% (0.8%)  1.69% (2.2%)  1.69% (2.2%)
synthesized cells                  21,351        21,351        14,266        14,349
spare cells                                      120                         331
=================================  ============  ============  ============  ============

The flat skew over the flops of every level is 42.2 ps at SS and 38.0 ps at
FF, the flat tile-to-tile setup +107.8 ps and hold +90.9 ps at FF. The SLVT
share is 2.4% of the tile's cells and 14.5% of the top's, and the tile's hold
buffers take 3.93% of its cell area. The grind rate is 833.4 million nonces a
second. Every own check passed: the flat checks, the scan flush of every chain
with its spare flops, the four-state reset runs, the cell, pin and abstract
checks, the spare rules at both levels, the hand-off constraints check and
the model check.

Release 2.1 rebuilt
-------------------

In the same run, a fresh clone of commit e976b81 with an empty build folder
rebuilt release 2.1's final databases with ``make tile-final top-final``. The
tile's has the checksum of the 2.1 release notes,
``87682bdd20a0a2a36fcd21a9ab04f593``. The top's is
``36a11be94fbae4b014eea0da7f85f4c3``, not ``d207447d6566ce0898cb36529e85dda2``,
the same checksum that another machine's release run of 2.1 gave. Its DEF and
its sign-off figures are those of release 2.1. The router keeps a
floating-point figure in the database at its first detailed route whose last
digits follow the order in which its threads finish, and the run of release
2.2 beside it took cores away from the rebuild. This lies in the router, and
release 2.2's flow routes on one thread, which gave the same databases on 4
and on 15 cores (runs record "Top route stage: one database checksum on every
machine").

What stays open in release 2.2
------------------------------

* The top's spares take 1.08% of release 2.1's placed cells, over the plan's
  1%, because the 30 um reach needs 22 clusters there.
* The top ECO's hold margin of 20 ps added hold buffers, because sign-off
  counts the input budgets from a gated register that its tree clocks later
  at FF than the flow's session reads.
* The result stream's outputs bind on the reset pin's one-period bound,
  +86.4 ps at SS at sign-off (``rst_n`` to ``gr_tuser[1]``).
* A reset pulse shorter than the specified minimum opens the port gates for
  one cycle while the logic behind them enters its reset.
* Two survivors of the tile's mutant draw and four control survivors of the
  top's lie in logic that the release did not change, as at 2.0.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so only
  the extracted coupling shows the trunk's spacing.
* The abort's latency bound rests on the request path's constraint, and the
  testbench sees only its shorter end.
* The SRAMs are fakeram views with no layout and a typical-only timing view.

Release 2.1
===========

Release 2.1 of Madrone-FRI is commit e976b81. It recovers power at the
1.25 GHz grade and is a drop-in replacement for release 2.0: the ports,
registers and behaviour at the ports, the port budgets, the outline, every
pin's layer and shape and the supply straps are the same. Release 2.0 stays
the grade's first release, and release 1.2 the 1.125 GHz release.

Contents
--------

* The Keccak round in a complemented-lane form of chi, with the lanes' round
  input kept true, proved equal to release 2.0's RTL register by register
  (runs record "Tile: the round's logic for power").
* The tile's power recovery in its routed ECO stage and a clock tree of
  BUFx6f (runs record "Release 2.1: power recovery").
* Clock gates that synthesis infers at the top from its registers' enables,
  with the scan and clock tree stages that take them (runs record "Top: clock
  gates inferred from the RTL's enables").
* ``scripts/power_groups.py``, the power estimate's refusal of activity from
  another netlist, the model check's reset pin arcs, and the flat timing
  check's plain constraints.
* The hand-off of both levels from the 2.1 layouts (integration notes,
  Changes in release 2.1).

Release run
-----------

The release was built from a fresh clone of commit e976b81 on 2026-12-26,
beside the folder of locked limits of the release, with an empty build folder
and 8 threads. ``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both levels
to GDS, ran ``signoff run --release`` on the tile and then on the top, and
then every own check, and ``make handoff`` followed:

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile's ``--release`` sign-off                    17 min  SIGNOFF PASS
top's ``--release`` sign-off                     29 min  SIGNOFF PASS
both levels to GDS, own checks, hand-off checks  16 min  all but two pass (below)
``make handoff``                                 3 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

It took 62 minutes in all, with the rebuild of release 2.0 (below) running
beside it.

Both runs' lock checks passed, and both record checks compared every figure
with ``runs/signoff.csv``, written by the development tree's whole runs of the
same layouts, and passed. Each level's final database has the same checksum as
in the development tree:

===========  ==========================================
level        final database md5
===========  ==========================================
grind_tile   ``87682bdd20a0a2a36fcd21a9ab04f593``
madrone_fri  ``d207447d6566ce0898cb36529e85dda2``
===========  ==========================================

Both hand-off LEFs are byte for byte those of release 2.0 and 1.2 (tile md5
``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` and
``check-abstract-tile`` find 508 and 805 pins and both outlines equal to their
tables.

=================================  ============  ============  ============  ============
figure                             grind_tile    grind_tile    madrone_fri   madrone_fri
                                   2.0           2.1           2.0           2.1
=================================  ============  ============  ============  ============
power on the workload at TT        26.59 mW      23.11 mW      255.3 mW      224.4 mW
power goal                                       24.0 mW                     235.0 mW
workload energy (31,471 ns)        836.8 nJ      727.2 nJ      8,033.5 nJ    7,063.3 nJ
setup slack at SS                  +31.6 ps      +29.8 ps      +68.4 ps      +73.6 ps
hold slack at FF                   +8.6 ps       +6.7 ps       +13.7 ps      +9.9 ps
static IR drop (limit)             0.66% (0.8%)  0.55% (0.8%)  1.94% (2.2%)  1.69% (2.2%)
synthesized cells                  21,172        21,351        16,116        14,266
=================================  ============  ============  ============  ============

The flat skew over the flops of every level is 56.6 ps at SS and 41.2 ps at
FF, the flat tile-to-tile setup +100.6 ps and hold +92.8 ps at FF. The SLVT
share is 2.1% of the tile's cells and 17.3% of the top's, and the tile's hold
buffers take 3.95% of its cell area. The grind rate is 833.4 million nonces a
second, against the goal of 832.

Every own check passed but two, which stand in the pending list:
``check-handoff-sdc`` reads the shift hold at FF 5.83 ps (tile) and 2.47 ps
(top) off sign-off, against a tolerance of 2 ps, and ``check-handoff-model``
reads five arcs from ``rst_n`` to the grind result outputs 3.12 to 3.64 ps off
the netlist at SS, against 3 ps (section What stays open). The flat checks,
the scan flush of every chain, the four-state reset runs, the cell, pin and
abstract checks passed.

A first release run from commit 7c4327a gave SIGNOFF PASS at both levels
under ``--release`` and the same databases, but its flat skew and flat timing
checks failed: their new prerequisite, the top's plain constraints, was given
to a pattern rule, where make drops it, so in a fresh build the flat runs
started before the constraints existed. Commit e976b81 names it on each flat
run, and the release run was repeated from a fresh clone.

Release 2.0 rebuilt
-------------------

In the same run, a fresh clone of commit 2b1a507 with an empty build folder
rebuilt release 2.0's final databases with ``make tile-final top-final``:
``2ed5a8e0e003af35cc2b643464ec89cb`` (grind_tile) and
``414d42487e9df84b70c2d623a631a625`` (madrone_fri), the checksums of the 2.0
release notes. Its sign-off was not repeated: its limits files lack the power
goals that the lock now holds, so its lock check could not pass beside it.

What stays open in release 2.1
------------------------------

* The hand-off constraints check fails on the shift hold at FF at both
  levels, because ``sta`` passes no clock edge through a clock gate whose test
  enable is held at 1 and so leaves the lanes' and the top's gated registers
  untimed in shift, where sign-off times them. It stands in the pending list.
* The block's Liberty reads the arcs from ``rst_n`` to the grind result
  outputs up to 3.64 ps slower than the netlist at SS, over the model check's
  3 ps tolerance. It stands in the pending list.
* The result stream's outputs bind on the reset pin's one-period bound,
  +87.2 ps at SS at sign-off.
* The tile's hold slack is +6.7 ps against the floor of +5 ps, and the flat
  skew rose to 56.6 ps with the top's gated tree.
* A reset pulse shorter than the specified minimum opens the port gates for
  one cycle while the logic behind them enters its reset.
* Two survivors of the tile's mutant draw and four control survivors of the
  top's lie in logic that the release did not change, as at 2.0.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so only
  the extracted coupling shows the trunk's spacing.
* The abort's latency bound rests on the request path's constraint, and the
  testbench sees only its shorter end.
* The SRAMs are fakeram views with no layout and a typical-only timing view.

Release 2.0
===========

Release 2.0 of Madrone-FRI is commit 2b1a507, the block's 1.25 GHz grade. Both
levels are closed at a 0.800 ns core clock, and it is a drop-in replacement
for release 1.2: the ports, registers and port budgets are the same, and so
are the outline, every pin's layer and shape and the supply straps. Release
1.2 stays the 1.125 GHz release.

Contents
--------

* The constraints with every period-bound budget derived from 0.800 ns
  (specification, Timing budgets), and the locked limits of the grade.
* Port gate registers at each stream's edge and a register slice on the
  coefficient stream, with their unit benches (design review, Review of the
  1.25 GHz grade request).
* Both levels laid out afresh, with both outlines fixed by setting, the port
  edge regions and a repair aim of +30 ps at the top (runs record "Release
  2.0: the 1.25 GHz grade").
* ``check-abstract-tile`` among the own checks, which compares the tile's LEF
  with a pin table generated from release 1.2's tile LEF.
* The hand-off of both levels from the 2.0 layouts (integration notes,
  Changes in release 2.0).

Release run
-----------

The release was built from a fresh clone of commit 2b1a507 on 2026-12-26,
beside the folder of locked limits of the grade, with an empty build folder
and 8 threads. ``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both levels
to GDS, ran ``signoff run --release`` on the tile and then on the top, and
then every own check, and ``make handoff`` followed, in 52 minutes in all:

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS                                      1 min
tile's ``--release`` sign-off                    16 min  SIGNOFF PASS
top to GDS                                       3 min
top's ``--release`` sign-off                     25 min  SIGNOFF PASS
own checks, hand-off and abstract checks         7 min   every check passes
``make handoff``                                 4 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

Both runs' lock checks passed, and both record checks compared every figure
with ``runs/signoff.csv``, written by the development tree's whole runs of the
same layouts, and passed. Each level's final database has the same checksum as
in the development tree:

===========  ==========================================
level        final database md5
===========  ==========================================
grind_tile   ``2ed5a8e0e003af35cc2b643464ec89cb``
madrone_fri  ``414d42487e9df84b70c2d623a631a625``
===========  ==========================================

Both hand-off LEFs are byte for byte those of release 1.2 (tile md5
``ff88ee10dc6aa817e163af2648e844f1``, top md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` and
``check-abstract-tile`` find 508 and 805 pins and both outlines equal to their
tables.

=================================  ============  ============  ============
figure                             grind_tile    madrone_fri   madrone_fri
                                   2.0           1.2           2.0
=================================  ============  ============  ============
core clock                         800 ps        888.8 ps      800 ps
setup slack at SS                  +31.6 ps      +90.8 ps      +68.4 ps
hold slack at FF                   +8.6 ps       +13.6 ps      +13.7 ps
power on the workload at TT        26.59 mW      228.7 mW      255.3 mW
static IR drop (limit)             0.66% (0.8%)  1.73% (2.0%)  1.94% (2.2%)
synthesized cells                  21,172        15,276        16,116
die area                           6,891 um2     95,537 um2    95,537 um2
=================================  ============  ============  ============

The flat skew over the flops of every level is 35.3 ps at SS and 28.1 ps at
FF, the flat tile-to-tile setup +125.5 ps and hold +73.8 ps at FF, the plain
constraints read within 1.62 ps of sign-off and the block's model within 1.56
ps of its netlist. The SLVT share is 6.8% of the tile's cells and 18.6% of the
top's. The grind rate is 833.4 million nonces a second, against the goal of
832.

Release 1.2 rebuilt
~~~~~~~~~~~~~~~~~~~

In the same run, a fresh clone of commit 1561a50 with an empty build folder
rebuilt release 1.2's final databases with ``make tile-final top-final``, at 4
threads, in 6 minutes. Their checksums equal those of the release 1.2 notes:
``14e591c34c2f93dd69685d21c4c16a0e`` for ``grind_tile`` and
``2596235b410826b5498dc0bd8991e8db`` for ``madrone_fri``. Its sign-off was not
repeated, since its limits are no longer the lock's: a 1.2 clone beside
today's lock fails its lock check.

Commits after 2b1a507 change documents, the unit bench run scripts (which now
share one runner and pass their seeds as before), and the form of the top's
setting that lists the regions held through placement. The top rebuilt after
that setting has the same final database.

What stays open in release 2.0
------------------------------

* The result stream's outputs bind on the reset pin's one-period bound from
  the south edge to the north-east corner, and the model check compares only
  clocked paths at the outputs.
* A reset pulse shorter than the specified minimum opens the port gates for
  one cycle while the logic behind them enters its reset.
* One survivor of the top's mutant draw, in the tile's unchanged lane logic,
  shows at no port of the block and is caught only by the tile's own unit
  bench, and three more lie in logic that the grade did not change.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so only
  the extracted coupling shows the trunk's spacing.
* The abort's latency bound rests on the request path's constraint, and the
  testbench sees only its shorter end.
* The SRAMs are fakeram views with no layout and a typical-only timing view.
* OpenSTA's ``sta`` leaves the tile's lane registers untimed in shift mode, so
  the hand-off SDC check covers those paths in sign-off only.

Release 1.2
===========

Release 1.2 of Madrone-FRI is commit 1561a50. It holds the grind abort in its
RTL and testbench, and its top is laid out afresh from them. It is a drop-in
replacement for release 1.1: the ports, registers and cycle-by-cycle behaviour
are the same, and so are the outline, every pin's layer and shape and the
supply straps. ``grind_tile`` keeps its 1.0 layout.

Contents
--------

* The RTL with the abort, byte for byte the sources that release 1.1 built
  from its patch (runs record "Grind abort folded into the RTL"), and the
  testbench with ``+test=abort`` as its twelfth run.
* The top's flow with the centre channel kept for the clock trunk: the resume
  register's region, the channel blocked through every repair, and the trunk's
  spacing rule (runs record "Release 1.2: the abort folded and the top laid
  out afresh").
* ``check-abstract`` among the own checks, which compares the top's LEF with a
  pin table generated from release 1.1's hand-off LEF.
* The hand-off of both levels from the 1.2 layouts (integration notes,
  Changes in release 1.2).

Release run
-----------

The release was built from a fresh clone of commit 1561a50 on 2026-12-26,
beside the folder of locked limits, with an empty build folder and 8 threads.
``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both levels to GDS, ran
``signoff run --release`` on the tile and then on the top (whose levels check
reads the tile's run), and then every own check:

===============================================  ======  ==========================
step                                             time    result
===============================================  ======  ==========================
tile to GDS                                      1 min
tile's ``--release`` sign-off                    15 min  SIGNOFF PASS
top to GDS                                       4 min
top's ``--release`` sign-off                     25 min  SIGNOFF PASS
own checks, hand-off and abstract checks         7 min   every check passes
``make handoff``                                 3 s     18 files and MANIFEST.txt
===============================================  ======  ==========================

Both runs' lock checks passed, and both record checks compared every figure
with ``runs/signoff.csv`` and passed: the tile against its 1.0 figures, the top
against the recorded run of its 1.2 layout. Each level's final database has the
same checksum as in the development tree:

===========  ==========================================  ======================
level        final database md5                          as in
===========  ==========================================  ======================
grind_tile   ``14e591c34c2f93dd69685d21c4c16a0e``        releases 1.0 and 1.1
madrone_fri  ``2596235b410826b5498dc0bd8991e8db``        the recorded 1.2 run
===========  ==========================================  ======================

The top's hand-off LEF is byte for byte that of releases 1.0 and 1.1 (md5
``59ca69ea32d6a8ceee22a0915eade9d2``), and ``check-abstract`` finds its 508
pins and outline equal to the table generated from release 1.1's LEF.

=================================  ============  ============  ============
figure                             grind_tile    madrone_fri   madrone_fri
                                                 1.1           1.2
=================================  ============  ============  ============
setup slack at SS                  +21.7 ps      +67.8 ps      +90.8 ps
hold slack at FF                   +8.6 ps       +13.1 ps      +13.6 ps
power on the workload at TT        23.68 mW      228.7 mW      228.7 mW
static IR drop                     0.60%         1.73%         1.73%
synthesized cells                  20,264        15,276        15,276
placed cells (no taps or fill)     22,838        30,160        30,547
die area                           6,891 um2     95,537 um2    95,537 um2
=================================  ============  ============  ============

The flat skew over the flops of every level is 30.8 ps at SS and 25.0 ps at
FF, and the flat tile-to-tile hold +72.1 ps at FF. The SLVT share of the top's
cells is 8.96%.

Commits after 1561a50 change documents, a script's summary line, and the
top's region script and a settings comment in form only. The top rebuilt from
them has the same final database.

What stays open in release 1.2
------------------------------

* The grind outputs' worst paths meet their budgets with about 100 ps less
  margin than in release 1.1, because their cells are LVT in the fresh layout.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so only
  the extracted coupling shows the trunk's spacing.
* The abort's latency bound rests on the request path's constraint, and the
  testbench sees only its shorter end.
* The SRAMs are fakeram views with no layout and a typical-only timing view.
* Four survivors of the top's mutant draws change nothing that the
  specification defines (verification plan).
* OpenSTA's ``sta`` leaves the tile's lane registers untimed in shift mode, so
  the hand-off SDC check covers those paths in sign-off only.

Release 1.1
===========

Release 1.1 of Madrone-FRI is release 1.0 with the grind abort: GRIND_ABORT at
0x005 ends a search without a core reset, and the result GRIND_ABORTED carries
the nonce to resume from (interface specification, section Grind abort). It
was made as an engineering change on the released top's routed database.
The 1.0 RTL and flow stay as they are. The fresh clone below rebuilt the 1.0
top's final database with the same checksum as the development tree's 1.0
build, which was made before any commit of release 1.1.

Contents
--------

* The RTL and testbench patches in ``eco/`` (``rtl.patch``, ``tb.patch``), the
  abort's cases and their generator, and the added logic that the layout change
  builds (``eco/layout``).
* The change's stages: the synthesis of the added logic, the timing of the
  released paths, the change on the released database and the recovery stage
  (``flow/madrone_fri/eco_*``), and the resynthesis of the patched top.
* The change's sign-off configuration, ``signoff/madrone_fri_eco.toml``, with
  the top's locked limits, a ``[frozen]`` table against the released final DEF,
  and goals on the cells added, removed, moved and resized, the nets rerouted
  and the released outline.
* The hand-off with the changed top and the tile's release 1.0 views, checked
  as in release 1.0.

Release run
-----------

The release was built from a fresh clone of commit 180f11c on 2026-12-26, with an
empty build folder and 8 threads. ``make signoff SIGNOFF_OPTIONS=--release``
rebuilt the tile, the released top and the change to GDS, ran
``signoff run --release`` on each of the three configurations (tile first, then
the released top and the change, whose levels checks read the tile's run), and
then the own checks on the released and on the changed layout, the hand-off
checks included:

==================================================  ======  ==========================
step                                                time    result
==================================================  ======  ==========================
tile to GDS and its ``--release`` sign-off          18 min  SIGNOFF PASS
released top to GDS and its ``--release`` sign-off  25 min  SIGNOFF PASS
the change to GDS and its ``--release`` sign-off    14 min  SIGNOFF PASS
own checks of both layouts, hand-off checks         5 min   every check passes
``make handoff``                                    5 s     18 files and MANIFEST.txt
==================================================  ======  ==========================

The clone stood outside the folder that holds the locked limits, so its lock
checks were not applicable. ``signoff lock`` in the working tree of the same
commit gives LOCK PASS. The release runs' record checks compared every figure
with ``runs/signoff.csv`` and passed, so the tile, the released top and the
change repeat their recorded runs (records "Closing sign-off of both levels" and
"Release 1.1: grind abort on the released layout"). The changed top's final
database has the same checksum as in the recorded run.

=================================  ============  ============  ============
figure                             grind_tile    madrone_fri   madrone_fri
                                                 1.0           1.1
=================================  ============  ============  ============
setup slack at SS                  +21.7 ps      +66.8 ps      +67.8 ps
hold slack at FF                   +8.6 ps       +13.1 ps      +13.1 ps
power on the workload at TT        23.68 mW      228.5 mW      228.7 mW
static IR drop                     0.60%         1.73%         1.73%
synthesized cells                  20,264        14,715        15,276
placed cells (no taps or fill)     22,838        29,105        30,160
die area                           6,891 um2     95,537 um2    95,537 um2
=================================  ============  ============  ============

The change added 1,055 cells, removed and moved none, swapped 27 released
cells to SLVT in place and routed 1,313 nets again. The flat skew over the
flops of every level is 44.4 ps at SS and 30.6 ps at FF, and the flat
tile-to-tile hold +70.8 ps at FF.

What stays open in release 1.1
------------------------------

* Everything listed for release 1.0 below.
* The 64 wires that carry the feeder's next base to the arbiter strip run
  beside the clock trunk. The skew and the port budgets' reference moved by
  about 1 ps, and the slowed input paths were recovered by SLVT swaps.
* The abort's latency bound rests on the request path's constraint, and the
  testbench sees only its shorter end.

Release 1.0
===========

Release 1.0 of Madrone-FRI is commit ba252a7. It holds the hard
macro ``madrone_fri`` with its eight copies of the hardened ``grind_tile``, both
signed off at the specification's targets with the locked outline goals, and the
hand-off that chip integration takes from ``make handoff``.

Contents
--------

* RTL at its freeze (commit bd9ac04), the testbenches, the reference model and
  its generated cases.
* Constraints of both modes for each level, and the synthesis, scan, floorplan,
  power grid, placement, clock tree, routing, ECO and finishing scripts.
* The sign-off configurations of both levels with the locked limits.
* The hand-off of both levels: GDS, abstract LEF, Liberty at SS and FF, the
  final netlist, SPEF, plain SDC of each mode, the flat tile-to-tile timing
  report and the pin offset report, with a checksum list (see the integration
  notes).

Release run
-----------

The release was built from a fresh clone of commit ba252a7 on 2026-12-26, with
an empty build folder and 8 threads:

=====================================================  ======  ==========================
step                                                   time    result
=====================================================  ======  ==========================
``make signoff`` (both levels to GDS, the sign-off of  50 min  SIGNOFF PASS at both
each, the own checks)                                          levels, own checks pass
``signoff run signoff/grind_tile.toml --release``      15 min  SIGNOFF PASS
``signoff run signoff/madrone_fri.toml --release``     25 min  SIGNOFF PASS
``make handoff``                                       3 s     18 files and MANIFEST.txt
=====================================================  ======  ==========================

The clone stood outside the folder that holds the locked limits, so its lock
check was not applicable. ``signoff lock`` in the working tree of the same
commit gives LOCK PASS.

Every figure that the sign-off records, at both levels, equals that of the
closing run (runs record "Closing sign-off of both levels") to the last digit,
and so do the own checks' reports:

=================================  ============  ============
figure                             grind_tile    madrone_fri
=================================  ============  ============
setup slack at SS                  +21.7 ps      +66.8 ps
hold slack at FF                   +8.6 ps       +13.1 ps
scan shift setup at SS             +1,886 ps     +1,358 ps
power on the workload at TT        23.68 mW      228.5 mW
static IR drop                     0.60%         1.73%
synthesized cells                  20,264        14,715
placed cells (no taps or fill)     22,838        29,105
die area                           6,891 um2     95,537 um2
=================================  ============  ============

The flat skew over the flops of every level is 43.2 ps at SS and 29.6 ps at FF,
and the flat tile-to-tile hold +71.8 ps at FF.

What stays open
---------------

* The SRAMs are fakeram views with no layout and a typical-only timing view.
  Their timing is an estimate, and the merged GDS holds them as empty cells.
* Four survivors of the top's mutant draws change nothing that the
  specification defines. Three more are caught only by the RTL-only checks of
  the landing test.
* OpenSTA's ``sta`` leaves the tile's lane registers untimed in shift mode, so
  the hand-off SDC check covers those paths in sign-off only.
* After the release commit, the stream reset run gained a stage that kills one
  survivor of the tile's mutant draw, and the tile's unit bench joined the
  tile's sign-off as an extra bench, which kills six more. Two new unit-bench
  vectors (a hash with 17 leading zero bits at difficulty 18, and a difficulty
  that changes between command words) kill two more. The five survivors left
  change nothing reachable. These changes touch the testbenches, their
  generated vectors, the sign-off configuration and the documents only, not
  the design or the flow. A later commit moves the session setup that the two
  hand-off checks share into one file; their reports on the release build are
  unchanged.

Rebuilding earlier releases
===========================

Releases are named by commit. Each one is rebuilt from a fresh clone of its
commit with an empty build folder:

=======  ==========================================
release  commit
=======  ==========================================
1.0      ba252a7c19d83551fdf928b2be7c4646e201db62
1.1      180f11c5f814bc392a64725ee96ca2a1468ba351
1.2      1561a50d5b9775bc4a45cbe510162a32b9e4509a
2.0      2b1a507683b9bb3ba50a60131b2b1e47946562e6
2.1      e976b81c635657ec4860c59902717bd00c03bf1a
2.2      43fd4de3dabdb916c72e2386e55dc81d1cdf7066
2.3      b45dc775918d7cfad2f4949f01436dfb8d7a6eb5
2.4      9729605ca9106711da4a166eb1f9ccb591afc6e5
=======  ==========================================

.. code-block:: sh

   git clone <repository> madrone-fri
   cd madrone-fri
   git checkout --detach <commit>
   make signoff SIGNOFF_OPTIONS=--release LAYOUT_THREADS=8 SIGNOFF_JOBS=8
   make handoff

At 1.0, ``make signoff`` builds both levels to GDS and signs off each. At 1.1
it also rebuilds the 1.0 top and applies the abort change to its routed
database, and ``make handoff`` hands off the changed top. The hand-off is in
``build/handoff`` with its checksums in ``MANIFEST.txt``. At 2.3 it rebuilds
release 2.2's levels, compares their stage checksums with the 2.2 notes and
makes the metal change on the 2.2 top, and ``make handoff`` hands off the
changed top. At 2.4 it builds both levels, compares every tile stage with the
2.2 notes before the top's stages, and signs off each level.

