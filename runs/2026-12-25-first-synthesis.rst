First synthesis and the lane count
==================================

The tile was synthesized at full size from its first RTL, at SS with LVT as the
main flavour, SLVT allowed and scan-twinless flops barred. The top's own logic
was synthesized with the tile and the SRAMs as macros.

=====================================  ===========  ==================
run                                    cells        area (um2)
=====================================  ===========  ==================
tile, ``LANES_PER_TILE`` = 2           20,167       3,098 (20,264 cells with the final script)
tile, ``LANES_PER_TILE`` = 1 (scratch)  11,331       not kept
top's own logic                        14,804       2,260 with scan flops
=====================================  ===========  ==================

The plan sets the lane count to the value whose tile count lies nearest 26,000.
Two lanes give 20,167 (5,833 away) and one lane 11,331 (14,669 away), so
``LANES_PER_TILE`` stays 2 and the throughput goal stays locked at 666 nonces per
thousand cycles. The one-lane count came from a scratch copy built with a parameter
override, so the committed package never changed.

Both counts lie well under the locked ceilings (52,000 for the tile and 32,000 for
the top) and under the plan's estimates (26,000 and 16,000). The tile is smaller
than planned because the round's multiplexer reduces to AND gates for the
constant lanes of the initial state.

Placement
---------

Both levels were then taken through scan and placement at SS with 5% OCV, 27 ps
setup uncertainty and ideal clocks (150 ps estimated latency at the tile).

=========  ==================  ===========  =========  ===============
level      outline (um)        setup WNS    hold WNS   utilization
=========  ==================  ===========  =========  ===============
tile       101.68 x 67.77      +24.4 ps     -9.6 ps    53.9%
top        230.364 x 414.720   +23 ps       +3.7 ps    12.1% of rows
=========  ==================  ===========  =========  ===============

The tile's first placement missed by 83 ps. The scan outputs, launched by the
lockup latches on the falling edge, missed a 450 ps output budget, and the chain
input adders (``cmd_in_base`` into ``lane_base_q``) missed by 40 ps. The scan ports
got 600 ps in and 300 ps out, the other chain ports 400 ps in and 500 ps out, and
synthesis builds the adders against a late derate of 1.15. Hold before the clock
tree is left to the tree stage.

At the top, setup swung between -12 and -101 ps across placement densities of 0.5
to 0.8 without timing repair. A setup repair after ``repair_design`` holds it
between +15 and +45 ps. The longest paths run the full die height, from the
arbiter at the north edge to the GRINDS counter at the south, and from the
``rst_n`` pin to the stream handshake outputs.
