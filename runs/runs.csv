date,level,run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),record
2026-12-25,tile,first route,detailed route (stopped),+20.8,0,+10.0,0,3,,2026-12-25-tile-pin-tracks.rst
2026-12-25,tile,first sign-off,sign-off,+28.8,0,+8.8,0,0,3641,2026-12-25-tile-port-buffers.rst
2026-12-25,tile,port buffers,sign-off (slack and electrical),+24.0,0,+8.9,0,0,3663,2026-12-25-tile-port-buffers.rst
2026-12-25,tile,ECO on an 850 ps clock,ECO,+0.5,0,+9.1,0,0,,2026-12-25-tile-eco-check.rst
2026-12-25,tile,whole sign-off,sign-off,+24.0,0,+8.9,0,0,3638,2026-12-25-tile-signoff.rst
2026-12-25,tile,first synthesis (two lanes),synthesis,,,,,,3098,2026-12-25-first-synthesis.rst
2026-12-25,tile,placement,placement (ideal clocks),+24.4,0,-9.6,,,3521,2026-12-25-first-synthesis.rst
2026-12-25,top,placement,placement (ideal clocks),+23,0,+3.7,0,,3465,2026-12-25-first-synthesis.rst
2026-12-25,top,first route,detailed route (stopped),+40.2,0,+10.0,512,,3387,2026-12-25-top-pin-access.rst
2026-12-25,top,pins centred on tracks,ECO,+34.5,0,+6.4,96,0,3387,2026-12-25-top-pin-access.rst
2026-12-25,top,first layout,sign-off (slack electrical clocks),+41.2,0,+1.4,96,0,3387,2026-12-25-top-first-route.rst
2026-12-25,top,port buffers,sign-off (slack electrical clocks),+87.9,0,+4.1,96,0,3410,2026-12-25-top-first-route.rst
2026-12-25,top,grid and adjustments,ECO,+48.7,0,+9.5,0,0,3431,2026-12-25-top-first-route.rst
2026-12-25,tile,clean sign-off,sign-off (PASS),+24.0,0,+8.9,0,0,3638,2026-12-25-tile-signoff-pass.rst
2026-12-25,top,first whole sign-off,sign-off,+93.2,0,+8.7,0,0,3420,2026-12-25-top-signoff.rst
2026-12-25,top,M9 over the tile middles,sign-off,+49.7,0,+8.3,0,0,3440,2026-12-25-top-signoff.rst
2026-12-25,top,sign-off after the tile's new run,sign-off (PASS),+49.7,0,+8.3,0,0,3440,2026-12-25-top-signoff.rst
2026-12-26,top,hand-off views and model correlation,views (from the signed-off layouts),+49.7,0,+8.3,0,0,3440,2026-12-26-handoff-views.rst
2026-12-26,tile,chain pins on M3,sign-off (timing and layout),+21.7,0,+8.6,0,0,3628,2026-12-26-tile-chain-pins-one-layer.rst
2026-12-26,top,one track grid with the M3 pin tile,final (router figures),+46.0,0,+12.8,0,0,3533,2026-12-26-tile-chain-pins-one-layer.rst
2026-12-26,top,placement legalized before repair,placement (ideal clocks),+56.7,0,+1.8,,,3328,2026-12-26-top-placement-and-skew.rst
2026-12-26,top,SRAM taps and ECO hold margin,sign-off (timing clocks routing),+54.3,0,+13.7,0,0,3416,2026-12-26-top-placement-and-skew.rst
2026-12-26,tile,closing sign-off,sign-off (PASS),+21.7,0,+8.6,0,0,3628,2026-12-26-closing-signoff.rst
2026-12-26,top,closing sign-off,sign-off (PASS),+66.8,0,+13.1,0,0,3538,2026-12-26-closing-signoff.rst
2026-12-26,top,release 1.1 change: first trial,change (router figures),-36.5,-52.3,+13.4,0,0,3638,2026-12-26-release-1.1-eco.rst
2026-12-26,top,release 1.1 change: SLVT swap on data paths only,sign-off (all but levels),+65.0,0,+13.1,0,0,3646,2026-12-26-release-1.1-eco.rst
2026-12-26,top,release 1.1 change: recovery stage,sign-off (record),+67.8,0,+13.1,0,0,3646,2026-12-26-release-1.1-eco.rst
2026-12-26,top,grind abort folded into the RTL,synthesis,,,,,,,2026-12-26-abort-folded.rst
2026-12-26,tile,trial at 0.800 ns (planning),clock tree (stage check failed on setup),-12.3,-31.0,+10.0,,,3717,2026-12-26-planning-data.rst
2026-12-26,top,trial at 0.800 ns (planning),clock tree (stage check failed on setup),-111.2,-6053.6,+6.8,,,3083,2026-12-26-planning-data.rst
2026-12-26,top,trial at 0.800 ns with the far-missed stream outputs unconstrained (diagnostic),clock tree (stage check failed on setup),-21.2,-1645.3,+5.9,,,3088,2026-12-26-planning-data.rst
2026-12-26,top,release 1.2: folded RTL on the released flow,final (router figures),+66.8,0,+14.2,0,0,3633,2026-12-26-release-1.2.rst
2026-12-26,top,"release 1.2: channel kept for the trunk, resume region, trunk rule",final (router figures),+61.8,0,+14.2,0,0,3683,2026-12-26-release-1.2.rst
2026-12-26,top,release 1.2: repair after the tree aimed at +70 ps,sign-off (record),+90.8,0,+13.6,0,0,3719,2026-12-26-release-1.2.rst
2026-12-26,tile,0.800 ns with the outline derived from synthesis,route (stage check failed on one violation),+5.9,0,+8.7,0,1,3749,2026-12-26-release-2.0.rst
2026-12-26,tile,release 2.0: 0.800 ns on the released outline,sign-off (record),+31.6,0,+8.6,0,0,3724,2026-12-26-release-2.0.rst
2026-12-26,top,1.2 RTL at 0.800 ns with a +70 ps repair aim,detailed route (router figures),+71.1,0,+9.5,0,0,3847,2026-12-26-release-2.0.rst
2026-12-26,top,port gates released with the other regions before placement,clock tree (stage check failed on setup),-49.6,,+10.0,,,,2026-12-26-release-2.0.rst
2026-12-26,top,release 2.0: port edge regions held through placement,sign-off (record),+68.4,0,+13.7,3,0,4018,2026-12-26-release-2.0.rst
2026-12-26,top,reset pin arcs of the release 2.0 hand-off,model check (no layout stage; three arcs over the tolerance),,,,,,,2026-12-26-reset-pin-arcs.rst
2026-12-26,top,hand-off views written by OpenSTA,model check (no layout stage; 20 group rows and 31 arcs over the tolerance),,,,,,,2026-12-26-reset-pin-arcs.rst
2026-12-26,tile,complemented chi and NOR load selects (power 25.754 mW),sign-off slack and power,+29.9,0,+8.9,,0,3924,2026-12-26-round-logic.rst
2026-12-26,top,clock gates driving their flops with no tree,clock tree (stopped: 220 ps clock slew at SS),+18.8,0,+10.0,,,3077,2026-12-26-top-clock-gates.rst
2026-12-26,top,clock gates with their trees in the taps' tree run,final (router figures; top spread 148 ps at SS),+44.9,0,+14.1,0,0,3956,2026-12-26-top-clock-gates.rst
2026-12-26,top,clock gates with gated trees built first,sign-off (power slack clocks),+20.0,0,+13.4,0,0,3935,2026-12-26-top-clock-gates.rst
2026-12-26,top,clock gates and a 50 ps repair aim,sign-off (power slack clocks),+22.2,0,+12.9,1,0,3937,2026-12-26-top-clock-gates.rst
2026-12-26,tile,recovery T1: XOR2x2 and INVx1 sizes and LVT to RVT at 15 ps (25.159 mW),sign-off power and slack,+22.9,0,+8.4,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T2: placement density 0.75 (26.152 mW),sign-off power,,,,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T3: clock tree of BUFx4 and BUFx6f (26.360 mW),sign-off power,,,,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T4: T1 with density 0.75 (24.953 mW),sign-off power and slack (under the +20 ps floor),+19.5,0,+6.7,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T5: recovery with SLVT to LVT and registers first (24.962 mW),sign-off power,,,,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T6: T5 at 18 ps with density 0.75 (24.745 mW),sign-off power and slack (under the floor),+13.0,0,+8.1,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T7: T6 with a tree of BUFx4 and BUFx6f (24.684 mW),sign-off power and slack (under the floor),+18.2,0,+5.6,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T8: sizes routed before the swaps at 18 ps (24.972 mW),sign-off power and slack,+22.7,0,+8.8,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T10: new round form with T8's recovery (24.372 mW),sign-off power and slack (under the floor),+16.5,0,+7.2,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T11: T10 at 24 ps with XOR2x1 and XNOR2x1 sized (23.684 mW),sign-off power and slack (under the floor),+19.2,0,+7.6,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T12: T11 with a tree of BUFx6f (23.785 mW),sign-off power and slack,+30.0,0,+8.7,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T13: T11 with NOR2x1 and NAND2x1 sized (23.050 mW),sign-off power and slack,+22.8,0,+7.6,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,T14: T13 with a tree of BUFx6f (23.110 mW),sign-off power and slack,+29.8,0,+6.7,,,,2026-12-26-release-2.1-power.rst
2026-12-26,tile,release 2.1 layout (23.108 mW),sign-off (record),+29.8,0,+6.7,0,0,3698,2026-12-26-release-2.1-power.rst
2026-12-26,top,release 2.1 layout with the 2.1 tile (224.44 mW),sign-off (record),+73.6,0,+9.9,,0,3910,2026-12-26-release-2.1-power.rst
2026-12-27,top,reset pin arcs of the release 2.1 hand-off,model check (no layout stage; five arcs over the tolerance),,,,,,,2026-12-27-reset-pin-arcs-view.rst
2026-12-27,top,top views with each gate input timed alone,views and model check (release 2.1 final layout; every row within the tolerance),,,,,,,2026-12-27-reset-pin-arcs-view.rst
2026-12-27,tile,hand-off constraints check with the clock gates' shift arc unconditional,own check on the 2.1 hand-off (no layout stage; shift hold at FF +6.700 ps as sign-off),,,,,,,2026-12-27-plain-constraints-shift.rst
2026-12-27,top,hand-off constraints check with the clock gates' shift arc unconditional,own check on the 2.1 hand-off (no layout stage; shift hold at FF +10.639 ps against +9.939 ps),,,,,,,2026-12-27-plain-constraints-shift.rst
2026-12-27,top,release 2.1 route stage rerun on 4 to 15 cores (detailed routing on one thread),detailed route,+66.8,0,+9.8,0,0,3794,2026-12-27-top-route-checksum.rst
2026-12-27,top,reset pin paths of releases 2.0 and 2.1 rebuilt from their sign-off inputs,sign-off timing read again,,,,,,,2026-12-27-reset-path-gr-tlast.rst
2026-12-27,top,spare cell layout with the ECO's 12 ps hold margin (hold under the +5 ps floor),sign-off (record),+73.5,0,+4.7,,0,3915,2026-12-27-release-2.2-spares.rst
2026-12-27,top,spare cell layout with the ECO's 20 ps hold margin,sign-off (levels failed on a rebuilt tile GDS),+73.2,0,+13.4,,0,4104,2026-12-27-release-2.2-spares.rst
2026-12-27,tile,spare cell layout (23.143 mW),sign-off (record),+26.2,0,+8.7,0,0,3693,2026-12-27-release-2.2-spares.rst
2026-12-27,top,spare cell layout with the ECO's 20 ps hold margin (224.97 mW),sign-off (record),+73.2,0,+13.4,,0,4104,2026-12-27-release-2.2-spares.rst
2026-12-27,tile,spare trial: spare_1_BUFx2_0 into a round net (frozen to the final layout),sign-off (record),+26.2,0,+8.7,,0,3693,2026-12-27-spare-trial.rst
2026-12-27,top,spare trial: spare_18_BUFx2_0 into an arbiter net (frozen to the final layout),sign-off (record),+73.2,0,+13.4,,0,4104,2026-12-27-spare-trial.rst
2026-12-27,top,release 2.3 metal stage: STATUS[4] from seven spares on 2.2's final top (router's extraction),metal change,+68.1,0,+22.5,,0,4104,2026-12-27-release-2.3-status-open.rst
2026-12-27,top,release 2.3 metal layout (frozen to 2.2's final layout),sign-off (record),+73.2,0,+13.4,,0,4104,2026-12-27-release-2.3-status-open.rst
2026-12-27,top,release 2.4 layout with budgets read per corner: tree stage (router's estimate),clock tree,+19.9,0,+10.0,,,3127,2026-12-27-release-2.4-top-afresh.rst
2026-12-27,top,release 2.4 layout: routed and final (router's extraction; no ECO round needed),final,+47.7,0,+9.5,0,0,3869,2026-12-27-release-2.4-top-afresh.rst
2026-12-27,top,release 2.4 layout (224.68 mW),sign-off (record),+49.8,0,+9.2,,0,3869,2026-12-27-release-2.4-top-afresh.rst
2026-12-27,top,spare trial on the 2.4 top: spare_4_BUFx2_0 in front of _28784_/A1 (frozen to the final layout),sign-off (record),+49.8,0,+9.2,,0,3869,2026-12-27-release-2.4-top-afresh.rst
2026-12-28,top,release 2.5 layout (pair status from the first beat): tree stage (router's estimate),clock tree,+37.4,0,+10.0,,,3144,2026-12-28-release-2.5-pair-status.rst
2026-12-28,top,release 2.5 layout: routed and final (router's extraction; no ECO round needed),final,+53.2,0,+9.7,0,0,3926,2026-12-28-release-2.5-pair-status.rst
2026-12-28,top,release 2.5 layout (225.08 mW),sign-off (record),+56.8,0,+9.3,,0,3926,2026-12-28-release-2.5-pair-status.rst
