Tile: whole sign-off of the buffered layout
===========================================

The layout with port buffers was signed off whole, with ``--record``, which wrote
the tile's row of ``runs/signoff.csv``. Every check of the layout, its timing and
its equivalence passed. The run failed on the testbench and on one entry of the
sign-off configuration:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 25 s
           fail latch: 4 latches not listed under [[allow]] what = "latch":
           scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3
   ERROR bench        0 of 1 items passed, 59 s
           error run: the bench does not build: %Error-MODMISSING:
           rtl/sram_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64'
   PASS  slack        30 of 30 items passed, 220 s
   PASS  drc          3 of 3 items passed, 510 s
   SIGNOFF FAIL grind_tile (not signed off): 19 passed; failed: bench, coverage,
   mutants, gatesim, structure, power, ir

``coverage``, ``mutants`` and ``gatesim`` fail on the same bench build, and
``power`` and ``ir`` have no activity without it. Neither cause lies in the layout:
the lockup latches need their ``[[allow]]`` entry, and the bench's SRAM wrappers
need the macro models named in the tile's configuration. Power and static IR drop
are therefore unchecked.

Figures
-------

=======================  ===============  =============
figure                   SS               FF
=======================  ===============  =============
setup slack (func)       +24.0 ps         +76.6 ps
hold slack (func)        +17.8 ps         +8.9 ps
hold slack (shift)       +17.8 ps         +8.9 ps
clock latency (mean)     183.7 ps         107.4 ps
=======================  ===============  =============

* Clock skew 9.2 ps, port register skew 4.7 ps, largest clock pin slew 24.5 ps.
* Cell area 3638 um2 (sign-off's count, fill and taps left out), utilization 56.1%.
* Wire 228,904 um, no router violation, no DRC marker outside the 11 rules that
  stock blocks break (16,242 such markers on 36 of 77 windows).

The whole run took 8.5 minutes with ``-j 4``.
