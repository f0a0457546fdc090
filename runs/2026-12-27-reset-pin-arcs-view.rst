Model check: the reset pin's arcs in the top's views
=====================================================

At release 2.1 ``make check-handoff-model`` failed on five arcs from ``rst_n``
to the grind result outputs at SS:

.. code-block:: text

   FAIL rst_n to gr_tlast fall at SS is +3.64 ps off the netlist
   FAIL rst_n to gr_tlast rise at SS is +3.12 ps off the netlist
   FAIL rst_n to gr_tuser[0] fall at SS is +3.61 ps off the netlist
   FAIL rst_n to gr_tuser[1] fall at SS is +3.59 ps off the netlist
   FAIL rst_n to gr_tvalid fall at SS is +3.64 ps off the netlist
   model correlation: fail

The other arcs were 1.5 to 2.99 ps slow, every one of them on the model side.
We worked on a copy of the release 2.1 build. No layout stage ran. The top's
views were written again from the release's final top database with
``make top-views``, the hand-off was assembled with ``make handoff`` with every
other stage output held as it was (``make -o``), and the check ran with
``make -o handoff check-handoff-model``. Written again with the release's
scripts, both Liberty files came out byte for byte as released, and the check
repeated the release's report line for line.

Diagnosis
---------

We followed the falling arc from ``rst_n`` to ``gr_tlast`` at SS through the
view's table, the router's own timing in a session set up as the views stage
sets it, and the check's netlist session. The router's session had the
check's 20 ps edge on ``rst_n``, 5 fF on the output and no derate.

========================================================  ========
reading                                                   ps
========================================================  ========
model in the wrapper (check)                              294.27
router, views session                                     294.45
router, views session, each gate input timed alone        291.06
final netlist with sign-off's parasitics (check)          290.62
========================================================  ========

We then checked what the view is written from, one item at a time:

* Table points. The arcs' input slew points are 0, 20, 40, 80, 160 and
  316.7 ps, so the check's 20 ps edge is read without interpolation. Along the
  load the points are 0.2557 and 5.76 fF, where 0.2557 fF is the output's own
  wire, given as the pin's capacitance. The check's total of 5.2557 fF lies
  between them, and the table reads 0.18 ps under the router's own timing
  there. Interpolation is not the cause.
* Input slew. The table's 20 ps row is the router's timing with a 20 ps edge
  set at the pin (289.99 ps in the table against 290.17 ps with no outside
  load).
* Load. Both sides see 5.256 fF on ``gr_tlast``, 5 fF from the constraints and
  0.256 fF of wire.
* Corners. Each view is written in a session that holds one corner's
  libraries. The FF view's arcs are the fast corner's (172.73 ps for this arc
  against 294.27 ps at SS), and they are 1.5 to 1.95 ps slow in the same way.
* Derates. The session reads the 5% derates, but the tables carry none. The
  rising arc reads 279.52 ps in the router without derate and 293.50 ps with
  it, and the table gives 279.46 ps.

The gap lies in one cell of each arc, the port gate's AO22. By default the
router, and the model writer with it, times two inputs of a gate that carry
one signal as switching together. ``rst_n`` reaches the grind result gate
(``u_gr_open.u_bypass_gate``) on B1 and, through a second buffer chain, on A2.
A2 shares its term with A1, which is ``test_mode``, held at 0 in functional
mode, so A2 cannot switch the output, and it arrives about 268 ps after B1.
The router still times B1 as switching together with A2. The coefficient and
grind command gates take ``rst_n`` on A2 and B2 from one net, with A1 again on
``test_mode``, and read 2.5 ps slow in the same cell (``cf_tvalid`` falling,
30.99 against 28.49 ps). OpenSTA, which sign-off and the check use, times each
input alone.

Delay from the driving buffer's output to the grind result gate's output, in ps:

==============  ==================  ==============  ==========
edge, corner    inputs as one       inputs alone    excess
==============  ==================  ==============  ==========
fall, SS        44.45               41.25           3.20
rise, SS        36.22               33.54           2.68
fall, FF        26.83               25.19           1.64
rise, FF        21.82               20.28           1.54
==============  ==================  ==============  ==========

The gate's slower falling edge costs the next buffer another 0.19 ps at SS.
What remains is the wire from the pin to the first buffer, which the router
reads as 1.48 ps with a 20 ps edge and OpenSTA as 1.03 ps. The three parts
add up to the measured gap: -0.18 + 3.39 + 0.45 = +3.66 ps, against +3.64 ps.

The record "Model check: the reset pin's arcs on the release 2.0 hand-off"
took the excess for a property of the long buffer chains that these arcs
cross. The chains are timed alike on both sides, and the excess comes from the
port gate alone, which is why the coefficient stream's short arcs were as far
off at 2.0.

Fix
---

The top views' hook in ``tools/`` now has the router time every gate input
alone before the model is written, as sign-off does (Tools, section Layout).
The tolerance stays at 3 ps. The 2.1 Liberty marked 89 output pins as lying
behind inputs timed together, and the new one marks none. The tile's Liberty
marks none either, so its views were left as they are.

The hand-off LEF is byte for byte release 2.1's
(``59ca69ea32d6a8ceee22a0915eade9d2``), and ``make check-abstract`` passes with
no difference in 508 pins. Of the hand-off files only the two Liberty files of
the top changed (SS ``8f9c9469...``, FF ``65152d76...``).

Result
------

The check ran at commit 12e0994 and passes in every row:

.. code-block:: text

   rst_n to gr_tlast        fall  SS        290.85       290.62       +0.22
   rst_n to gr_tvalid       fall  SS        290.75       290.50       +0.25
   rst_n to gc_tready       rise  SS        250.45       250.20       +0.25
   tolerance 3.0 ps
   model correlation: pass

Model minus netlist, in ps:

====================  =========  ========  =========  ========
arc                   SS 2.1     SS now    FF 2.1     FF now
====================  =========  ========  =========  ========
``gr_tlast`` fall     +3.64      +0.22     +1.95      +0.23
``gr_tlast`` rise     +3.12      +0.24     +1.82      +0.19
``gr_tvalid`` fall    +3.64      +0.25     +1.93      +0.22
``gr_tuser[0]`` fall  +3.61      +0.22     +1.93      +0.21
``gr_tuser[1]`` fall  +3.59      +0.20     +1.93      +0.21
``gc_tready`` fall    +2.99      +0.02     +1.56      +0.06
``cw_tready`` fall    +2.68      +0.06     +1.60      +0.08
``cf_tvalid`` fall    +2.64      +0.11     +1.60      +0.12
all 36 arcs, worst    +3.64      +0.25     +1.95      +0.23
====================  =========  ========  =========  ========

The port groups stay within the tolerance. Nine of the 22 figures moved. The
six that moved by more than 0.03 ps moved toward the netlist, and the worst is
unchanged:

===============================  =====  =====
group, model minus netlist (ps)  2.1    now
===============================  =====  =====
codeword in, hold FF             -0.16  -0.10
grind command in, setup SS       -0.82  -0.27
grind result out, setup SS       -0.59  -0.39
register port in, setup SS       -0.24  +0.07
register port in, hold FF        -0.27  -0.08
grind command out, hold FF       -0.09  +0.01
worst of all 22 figures          0.82   0.76
===============================  =====  =====

The early arcs from ``rst_n`` became slower too. At 20 ps and no outside load
the early fall to ``gr_tlast`` reads 271.02 ps, where the 2.1 view gave
268.48 ps, so the 2.1 view was up to 2.5 ps optimistic there. The reset pin
has no hold check, and the check compares late arcs only.

Not checked
-----------

* Sign-off did not run again, since no layout changed.
* The hand-off was built on a copy of the release build with the other stage
  outputs held, not from a fresh clone.
* The router's layout stages still time inputs that carry one signal as
  switching together. Their repairs were not examined for it.
* The 0.45 ps on the reset pin's own wire stays in the model.
