Release 1.0
===========

Release 1.0 of Madrone-FRI is commit ba252a7 (tag ``v1.0``). It holds the hard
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
