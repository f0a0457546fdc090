Reset pin path to gr_tlast: 42 ps lost between releases 2.0 and 2.1
===================================================================

The pin ``rst_n`` reaches the grind result outputs through a chain of
buffers from the south edge to the result port gate ``u_gr_open`` at the
north-east corner, then through the gate's AO22 (``u_bypass_gate``) and the
output AND of each stream signal. The path is bound by the 0.800 ns maximum
delay on ``rst_n`` and the outputs' 400 ps budget. At release 2.0 its worst
end was ``gr_tuser[0]`` at +129.4 ps at SS. At release 2.1 it is ``gr_tlast``
at +87.2 ps.

We compared the two release runs' sign-off timing reports (functional mode,
SS) and rebuilt the paths in OpenROAD from each run's own sign-off inputs: its
final database, SPEF and Liberty files, and the constraints as sign-off read
them (``effective.sdc``). The rebuilt slacks equal sign-off's to 0.1 ps, and
add input pins, so that wire and cell delays stand apart. To see the flow's
own view, we also ran copies of the top's route stage, with timing reports
added around its repairs, on each release's clock tree database with that
release's flow. Both reproduced their release's repair counts exactly.

Report lines
------------

Release 2.0, ``rst_n`` to ``gr_tlast`` (+136.5 ps):

.. code-block:: text

   1    5.1837    0.0229    0.0104    0.0104 v rst_n (in)
   2    7.7610    0.0180    0.0222    0.0326 v rebuffer378/Y (BUFx6f_ASAP7_75t_SL)
   1    5.2511    0.0138    0.0277    0.0603 v rebuffer6329/Y (BUFx6f_ASAP7_75t_SL)
   1    6.7245    0.0157    0.0233    0.0836 v rebuffer391/Y (BUFx6f_ASAP7_75t_SL)
   1    6.3497    0.0147    0.0264    0.1101 v load_slew9046/Y (BUFx6f_ASAP7_75t_SL)
   1    5.8574    0.0139    0.0255    0.1356 v rebuffer379/Y (BUFx6f_ASAP7_75t_SL)
   1    5.2335    0.0137    0.0245    0.1601 v load_slew7999/Y (BUFx6f_ASAP7_75t_SL)
   1    5.7607    0.0137    0.0235    0.1836 v rebuffer384/Y (BUFx6f_ASAP7_75t_SL)
   3    2.1678    0.0170    0.0335    0.2171 v u_gr_open.u_bypass_gate/Y (AO22x2_ASAP7_75t_SL)
   2    2.4610    0.0156    0.0258    0.2429 v _20791_/Y (AND2x2_ASAP7_75t_SL)
   1    5.1257    0.0126    0.0200    0.2630 v _33210_/Y (BUFx6f_ASAP7_75t_SL)
                  0.0127    0.0006    0.2635 v gr_tlast (out)

Release 2.1, ``rst_n`` to ``gr_tlast`` (+87.2 ps):

.. code-block:: text

   1    4.9149    0.0220    0.0090    0.0090 v rst_n (in)
   1    3.2856    0.0109    0.0202    0.0292 v load_slew8280/Y (BUFx6f_ASAP7_75t_SL)
   2    1.3421    0.0118    0.0247    0.0539 v rebuffer8235/Y (BUFx2_ASAP7_75t_L)
   1    9.8997    0.0329    0.0268    0.0807 v rebuffer336/Y (BUFx3_ASAP7_75t_SL)
   1    8.4279    0.0292    0.0392    0.1200 v load_slew8678/Y (BUFx3_ASAP7_75t_SL)
   1   10.3989    0.0312    0.0415    0.1614 v rebuffer340/Y (BUFx4f_ASAP7_75t_L)
   1    7.9459    0.0278    0.0404    0.2019 v rebuffer333/Y (BUFx3_ASAP7_75t_SL)
   3    1.5251    0.0158    0.0433    0.2452 v u_gr_open.u_bypass_gate/Y (AO22x2_ASAP7_75t_L)
   1    0.9977    0.0105    0.0243    0.2695 v hold18074/Y (BUFx2_ASAP7_75t_L)
   2    2.6494    0.0127    0.0231    0.2925 v _18801_/Y (AND2x4_ASAP7_75t_L)
   1    5.2557    0.0127    0.0196    0.3121 v _29366_/Y (BUFx6f_ASAP7_75t_SL)
                  0.0128    0.0007    0.3128 v gr_tlast (out)

Stage by stage
--------------

Arrival increments in ps at SS, from the rebuilt paths:

===============================  ===============================  ======  =================================  ======  =======
stage                            2.0 cells                        2.0     2.1 cells                          2.1     change
===============================  ===============================  ======  =================================  ======  =======
pin ``rst_n``                    BUFx4 driver (constraints)       10.4    BUFx4 driver (constraints)         9.0     -1.4
chain cells to the AO22          7 x BUFx6f SLVT                  146.2   BUFx6f, BUFx3 x3 SLVT, BUFx2,      170.8   +24.6
                                                                          BUFx4f LVT
chain wires to the AO22          7 nets                           31.6    6 nets                             27.3    -4.3
port gate AO22 to its output     AO22x2 SLVT, pin B2              28.9    AO22x2 LVT, pin B1                 38.1    +9.2
hold buffer after the AO22       none                             0.0     ``hold18074``, BUFx2 LVT           24.3    +24.3
output AND                       AND2x2 SLVT                      25.8    AND2x4 LVT                         23.0    -2.8
last buffer and port             BUFx6f SLVT                      20.6    BUFx6f SLVT                        20.3    -0.3
total arrival                                                     263.5                                      312.8   +49.3
slack                                                             +136.5                                     +87.2   -49.3
===============================  ===============================  ======  =================================  ======  =======

The slews at the chain's buffer inputs rose from 17 to 25 ps at 2.0 to 11 to
39 ps at 2.1, and the AO22's input slew from 19 to 31 ps. The derates (1.05
late), the constraints, the ``rst_n`` pin, the gate register and the AO22
are as at 2.0: the register stands in the same row 0.27 um from its 2.0
place, and the AO22 2.8 um from it. The wires are 4.3 ps faster than at 2.0.
At ``gr_tuser[0]``, which has no hold buffer, the path lost 33.0 ps (+129.4 to
+96.4), so ``gr_tlast`` and ``gr_tvalid`` became the worst ends. The 42 ps of
the request is the difference between the two releases' worst ends.

Cause
-----

Both changes come from the top's route stage at 2.1. Its cells were as strong
as at 2.0 after the clock tree (BUFx12f, BUFx6f and BUFx4, AO22x2 SLVT). The
power recovery is not involved, since it runs in the tile's ECO stage alone.

* The repair on global routes sizes every cell together, for slack and area.
  It aims at 50 ps of setup, and this path had +119.6 ps in the flow's
  estimate, so it took five of the six chain buffers down to BUFx2, BUFx3 and
  BUFx4f and the AO22 and output AND to LVT. The path fell to +93.2 ps there,
  and the chain and the AO22 cost 29.5 ps at sign-off. The 2.1 repair sized 969
  cells down and swapped 3,940 thresholds (2.0: 159 and 1,995). At 2.0 the
  same step left this path at +126.7 ps as it was.
* The hold repair then padded the output hold at FF of the gate register
  ``u_gr_open.u_register``, whose ``QN`` passes the same AO22 to the outputs.
  That hold met the 10 ps margin by 13.2 ps, and the repair pads ends that
  meet it narrowly. It put one BUFx2 (``hold18074``) on the AO22's output
  toward ``gr_tlast`` and ``gr_tvalid``, and one on ``QN``, and took that hold
  to +36.8 ps. The first buffer lies on the reset path as well and costs it
  24.3 ps. At 2.0 the same hold had +24.3 ps at this point, and the repair
  added nothing there.

The gate register's output hold narrowed because of the top's clock gates,
which are new at 2.1. The output budgets count from a register at the mean
clock arrival of the top's registers, and that register now stands behind a
clock gate. At FF it is clocked later against the gate register than at 2.0:

===============================  ==================================  ==================================
FF clock arrival (ps)            release 2.0                         release 2.1
===============================  ==================================  ==================================
gate register, sign-off          187.0                               190.0
budget reference, sign-off       191.0 (``u_fri.u_control``)         203.3 (``u_fri.u_output``, gated)
reference after the gate         +4.0                                +13.3
gate register hold, sign-off     +58.5 (``gr_tvalid``)               +69.0 (``gr_tuser[1]``)
===============================  ==================================  ==================================

In the route stage's own timing the reference moved 10.7 ps later against the
gate register, and the gate register's hold before the repairs fell from
+24.3 to +10.4 ps.

No change was made. The path keeps +87.2 ps at sign-off, 67 ps over the
+20 ps floor, and the gate register's output hold keeps +69 ps at FF, so
neither step harms the release. Where this margin is wanted back, the route
stage could keep the chain and the AO22 out of the area sizing, or stop the
hold repair from padding ends that meet its margin. Both would change every
layout of the top and need a sign-off run.

What was not checked
--------------------

* The repair's choice of each cell was not traced inside the router. The
  cause rests on the cells before and after each repair in the two release
  runs' stage databases, and on the timing reports added around the repairs.
* Only the functional mode at SS and FF was read. The shift and capture
  modes hold ``rst_n`` paths to the same bounds and were not compared.
