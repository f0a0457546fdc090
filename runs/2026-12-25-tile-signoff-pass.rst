Tile: first clean sign-off
==========================

With the scan lockup latches listed under ``[[allow]]`` and the bench's SRAM models
named in the tile's configuration, the whole sign-off of the routed tile passed.
The run before it failed only ``record``, because the bench figures and the power
were not in ``runs/signoff.csv`` yet, so it was repeated with ``--record``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  bench        14 of 14 items passed
           note: tested through a level above, as madrone_fri_tb.dut.u_tile_c0_r0, ...
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
           23.55 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD 0.567 % (at most 1), 3.97 mV
           drop/VSS 0.58071 % (at most 1), 4.07 mV
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS grind_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

=============================  ==============  ==============
figure                         failing run     passing run
=============================  ==============  ==============
setup slack (SS)               +24.0 ps        +24.0 ps
hold slack (FF)                +8.9 ps         +8.9 ps
power (TT, workload)           not measured    23.55 mW
IR drop                        not measured    0.58% of 1%
port register skew (SS)        4.7 ps          3.5 ps
=============================  ==============  ==============

The whole run took 15 minutes with ``-j 6``. The bench, gate simulation and
mutants run the top's bench with this tile as ``u_tile_c0_r0`` and its seven
copies, so the tile's power is that of the top's workload run.
