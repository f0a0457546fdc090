Top: clock gates inferred from the RTL's enables
================================================

The top's own cells drew 10.95 mW of the block's 255.27 mW on the workload at
release 2.0 (sign-off of 2b1a507): 2.69 mW in the clock tree, 5.07 mW in the
3,178 flops and 3.19 mW in logic. Most of the engine's, feeder's, arbiter's and
register core's registers already load under an enable, which synthesis had built
as a multiplexer in front of a flop clocked on every edge. No RTL changes here.

Prediction
----------

Synthesis with gating named 1,942 flops in enable banks of 8 bits or more. In
the 2.0 sign-off power report these flops drew 3.00 mW, 2.97 mW of it internal,
which is mostly the clock pin of a flop that holds its value. We expected 2.5 to
3 mW off the top's own power, less the gates' own clock power, with the tiles and
SRAMs unchanged.

Change
------

* Synthesis infers gates (ICGx2) for the enabled registers of ``u_fri``,
  ``u_feeder``, ``u_arbiter`` and ``u_reg_core``, in banks of at least 8 bits.
  It made 143 gates of 8 to 15 flops each, and the top fell from 16,129 to 14,302
  cells. The tiles are macros at the top, so their chains stay ungated, and the
  tile's netlist is unchanged.
* The scan stage moves each gate's test enable from the tie cell to ``scan_en``.
* The clock tree stage hangs the gates on the top's tap, builds a tree on each
  gated net first and then the taps' trees, which balance through the gates. The
  SRAM clock taps start above any gate, so the SRAM clocks run as at 2.0.
* Repair after the tree aims 50 ps above a met setup instead of 30.

Runs
----

Each run rebuilt the top from synthesis on the 2.0 tile (4 threads).

* Gated nets with no tree of their own: the gates drive their flops straight,
  and the banks spread up to 37 by 86 um. The largest clock slew at a register
  was 220 ps at SS after the tree, so the run was stopped there.
* Gated nets listed with the taps in one tree run: the gated flops came 30 to 100
  ps after the rest, and the top's own spread was 148 ps at SS after routing.
* Gated nets first, then the taps (commit 7c170b0): spread 47 ps at SS. Sign-off
  setup was +19.96 ps, on the path from ``cf_tready`` to
  ``u_fri.u_output.u_slice.count_q[1]``, against the +20 ps floor. The flow read
  it at +38.6 ps. With both corners loaded it counts the port budgets from a
  register 15 ps or so earlier than the mean at SS, which sign-off takes.
* The same with a repair aim of 50 ps (commit 4c6d2c4): sign-off +22.2 ps.

.. code-block:: text

   power  4 of 4 items passed
     total: 252.42 mW on the run test=workload, mode func, corner TT
     note: each grind_tile counts with the 26.59 mW of its own run

Results
-------

The 2.0 column is the release run of 2b1a507, and the gated one sign-off with
``--only power,slack,clocks`` on the last layout. The flat figures are the own
checks ``check-skew`` and ``check-flat``, on the 2.0 development build and on the
gated run's parasitics. SLVT share and cell area are the flow's final figures.

============================  ============  ============
figure                        2.0           gated
============================  ============  ============
block power (mW)              255.27        252.42
top clock tree (mW)           2.69          2.18
top sequential (mW)           5.07          2.55
top combinational (mW)        3.19          3.37
workload (ns)                 31,471        31,471
workload energy (nJ)          8,033.5       7,943.9
setup at SS (ps)              +68.4         +22.2
hold at FF (ps)               +13.7         +12.9
top clock skew (ps)           25.6          43.0
port skew at SS (ps)          12.4          25.3
flat skew SS / FF (ps)        35.3 / 28.1   49.5 / 37.0
tile to tile hold at FF (ps)  +73.8         +73.3
SLVT share of cells           18.7%         19.4%
cell area (um2)               4,018         3,937
============================  ============  ============

By instance group, the flops fell from 5.07 to 2.55 mW and the tree's buffers
from 2.68 to 2.04 mW. The gates add 0.14 mW and logic 0.16 mW. The top's own cells
draw 8.11 mW, 2.85 mW less, within the prediction. The SRAMs' Liberty power is
17.60 mW in both runs.

Checks
------

* The scan flush passes on every chain of the final top. A copy with one gate's
  test enable tied low fails chain 9 (128 of 128 bits wrong).
* ``top-equivalence`` proves the final netlist equal to the RTL with synthesis's
  hints. A copy with one gate's enable tied high fails.
* Sign-off design, bench, equiv and rtl pass, with the same 212 multiplier
  points resting on random cycles as at 2.0. Sign-off gatesim passes its 24 runs
  on the synthesized and the final netlist.
* The four-state reset run passes on the RTL and on the synthesized top.
* The top floorplan check passes with 143 gates, now that it traces a chain
  flop's clock through its gate and holds every gate's test enable to
  ``scan_en``.
* Every gate's clock pin is reached from ``clk`` through buffers alone, and every
  test enable from ``scan_en``.

Open
----

The block still misses its 235.0 mW goal. Setup at SS kept 2.2 ps over the floor,
and the flow's own reading of the input port paths is about 15 ps optimistic
with the wider spread. The handoff views, the IR drop and the mutant draws were
not run on this layout.
