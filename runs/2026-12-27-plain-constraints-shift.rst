Hand-off constraints: the clock gates' arcs in shift mode
==========================================================

At release 2.1 ``make check-handoff-sdc`` failed on the shift hold at FF at
both levels. The session that reads the plain constraints missed sign-off's
worst shift hold path, which in both levels ends at a register behind a clock
gate:

.. code-block:: text

   grind_tile   shift  hold   FF          12.529        6.700      +5.829
   madrone_fri  shift  hold   FF          12.412        9.939      +2.473
   FAIL grind_tile shift hold at FF is +5.829 ps off sign-off
   FAIL madrone_fri shift hold at FF is +2.473 ps off sign-off

We had put this down to OpenSTA passing no clock edge through a gate whose
scan enable is held high. The gate's arcs do not bear that out on their own.
The arc from CLK to GCLK that carries the rising edge has no condition, and
the condition of the falling arc, ``(ENA) + (!ENA * SE)``, holds with SE at 1.

Cause
-----

We compared the two sessions on the 2.1 layouts. Both read the same mode
constraints: one clock with propagated latency, the case analysis of
``scan_en`` and ``test_mode`` at 1, the 5% derates under on-chip variation,
and at the top the crossing bounds. The plain SDC holds no latency,
clock gating check or disabled arc. The libraries differ. Sign-off's timing
reads its own copy of each of the kit's sequential libraries, and each copy
differs from the kit's file in ten lines, the ``when`` of the falling
CLK to GCLK arc of each ICG cell. The check's session read the kit's files.

Each ICG of the kit has three timing groups from CLK to GCLK: one without a
condition, with rise and fall tables, and two falling arcs with the conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA takes an arc set without
a condition as the default of the conditional sets between the same pins, and
disables it when one of their conditions is constant 1. It evaluates the
condition as a function, so ``ENA + !ENA * SE`` is 1 with SE at 1 while ENA is
unknown. The default set goes, with it the only rising arc, and only the
falling edge of the clock passes the gate. ENA held at 1 has the same effect.
The cause is therefore neither one arc nor the constraints, but the default
rule applied to the kit's arcs.

A small netlist shows it: one ICGx1, a free-running scan flop and three scan
flops behind the gate, read in ``sta`` with the kit's LVT FF library.
``report_disabled_edges`` and ``report_arrival gated_0/CLK`` give:

.. code-block:: text

   scan_en held at 1, the kit's library:
   gate CLK GCLK constant SE=1
   gate CLK GCLK when: !ENA*!SE constant SE=1
   (clk v) r ---:--- f 5008.14:5008.83

   scan_en held at 1, the copy without the falling arc's condition:
   gate CLK GCLK when: !ENA*!SE constant SE=1
   (clk ^) r 8.89:9.62 f ---:---

With ``scan_en`` held at 0, or left free, the kit's library passes the rising
edge as well. So OpenSTA does time these paths, given arcs that its default
rule leaves in place. The check's own tests keep a smaller form of this
netlist.

On the 2.1 hand-off in shift mode at FF, the kit's libraries leave most
registers without a rising clock edge. The counts are of the edge-triggered
clock pins that OpenSTA finds, at the top with the SRAMs and tile models:

===========  =========  =================  ============================
level        registers  with the kit's     with the copy
===========  =========  =================  ============================
grind_tile   3,919      589                3,919
madrone_fri  3,191      1,249              3,191
===========  =========  =================  ============================

Both gates of the tile and all 143 of the top lose their unconditional arc.

Fix
---

The fix lies in how the check's sessions read the cells.
``scripts/clock_gate_arcs.py`` writes a run-time copy of a library in which
every clock gate's conditional arc from its clock pin to its gated output
that holds whenever the test pin is high has no condition. It finds the pins
by their clock gate attributes, and it fails on a library without a clock
gate, on a gate without an unconditional arc or without such a condition, and
on a file that it cannot read. The hand-off sessions of
``make check-handoff-sdc`` read these copies of the six sequential libraries
that they use, in ``build/checks/liberty``. Apart from blank lines the copies
equal sign-off's line for line.

The plain constraints do not change. A constant 1 on SE, which shift mode
needs, is enough to trigger the rule, so no line of SDC avoids it without
changing the mode. The reference pins of the port budgets stay among the
registers that no gate drives, so that an integrator whose OpenSTA reads the
kit's library keeps a clocked reference. The integration notes say which
paths such a session leaves untimed.

Result
------

We ran the check at commit 4015afb on a copy of the release 2.1 hand-off
(``make -o handoff check-handoff-sdc``), with the 2.1 sign-off figures. The
SDC files, netlists, SPEF and Liberty of the hand-off are those of the release
run.

.. code-block:: text

   grind_tile   shift  hold   FF           6.700        6.700      +0.000
   madrone_fri  shift  hold   FF          10.639        9.939      +0.700
   hand-off constraints: pass

==========================  ==========  ==========  ==========  ==========
slack (ps)                  sign-off    before      after       after -
                                                                sign-off
==========================  ==========  ==========  ==========  ==========
tile, func, setup at SS     +29.757     +30.940     +30.940     +1.183
tile, func, hold at FF      +6.700      +6.700      +6.700      +0.000
tile, shift, setup at SS    +1889.839   +1888.656   +1888.656   -1.183
tile, shift, hold at FF     +6.700      +12.529     +6.700      +0.000
top, func, setup at SS      +73.647     +73.647     +73.647     +0.000
top, func, hold at FF       +9.939      +10.639     +10.639     +0.700
top, shift, setup at SS     +1305.809   +1305.327   +1305.327   -0.482
top, shift, hold at FF      +9.939      +12.412     +10.639     +0.700
==========================  ==========  ==========  ==========  ==========

The worst shift hold paths are now sign-off's: the tile's from
``g_lane[1].u_lane.state_q[1003]`` to the SI of ``state_q[555]``, and the
top's from ``cw_tdata[44]`` into a gated register of the loader. The top's
0.700 ps is the one of the functional mode. Sign-off takes the budget's
reference at a gated register, the hand-off at an ungated one.

The before column is the check's run at 6193005 on the same copy, with the
kit's libraries. It is the check seen to fail on that input. The script's
tests fail it on a library without a gate, on a gate whose only condition
needs SE low, on an unbalanced condition and on a cut file. A further test
times a small gated block in shift mode, where only the copy brings in the
gated flops' paths (hold +24.9 ps against +149.1 ps).

Not run: ``make handoff`` and the model check. Only a comment of the writer
changed, but make will write the plain constraints again at the next
``make handoff``, and we expect them to differ from 2.1's in their title line
alone. The functional sessions give 2.1's figures at every row, so the model
check, which reads their reference arrivals, is not affected.
