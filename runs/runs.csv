run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
ssa_tile-place-1,ssa_tile,detailed placement,40.5,0.0,-9.2,not run,not run,3909
ssa_merge-synth-1,ssa_merge,synthesis (SLVT check failed),not run,not run,not run,not run,not run,not measured
ssa_merge-place-2,ssa_merge,detailed placement,-22.6,-39.4,-12.3,not run,not run,6495
ssa_tile-place-2,ssa_tile,detailed placement,25.0,0.0,-9.6,not run,not run,3914
ssa_tile-place-3,ssa_tile,detailed placement,89.8,0.0,-11.5,0,not run,3704
ssa_merge-place-3,ssa_merge,detailed placement,27.7,0.0,-11.8,0,not run,6254
ssa_tile-place-4,ssa_tile,floorplan (stopped),not run,not run,not run,not run,not run,not measured
ssa_merge-place-4,ssa_merge,detailed placement,37.0,0.0,-11.8,0,not run,6250
ssa_tile-place-5,ssa_tile,detailed placement,71.6,0.0,-9.4,0,not run,3709
ssa_top-place-1,ssa_top,global route probe,-36.3,-36.5,-8.3,0,not run,not measured
ssa_top-place-2,ssa_top,global route probe,-88.9,-833.0,-9.5,0,not run,3093
ssa_top-place-3,ssa_top,global route probe,79.6,0.0,-9.9,0,not run,not measured
ssa_tile-route-1,ssa_tile,final (GDS),35.7,0.0,4.3 (func fast); -33.2 (shift slow),0,0 (router),3883
ssa_merge-route-1,ssa_merge,final (GDS),26.7,0.0,2.4 (func fast); -33.1 (shift slow),0,0 (router),6468
ssa_tile-route-2,ssa_tile,final (GDS),35.6,0.0,4.6 (func and shift fast),0,0 (router),3884
ssa_merge-route-2,ssa_merge,detailed route (stopped),not run,not run,not run,0,not run,not measured
ssa_tile-route-3,ssa_tile,final (GDS); SIGNOFF PASS,38.1,0.0,5.3 (func fast),0,0,3857
ssa_merge-route-3,ssa_merge,final (GDS); superseded,-2.0,-2.0,3.7 (func fast),0,0 (router),not measured
ssa_merge-route-4,ssa_merge,final (GDS); SIGNOFF PASS,3.8,0.0,6.3 (func fast),0,0,6435
ssa_top-route-1,ssa_top,final (GDS); signoff fails,-0.5,-0.5,-14.6 (func fast),0,0 (router),not measured
ssa_top-route-2,ssa_top,final (GDS) and change stage; signoff open (slew),3.9,0.0,3.8 (func fast),0,0 (router),not measured
ssa_top-route-3,ssa_top,final (GDS) and change stage; signoff fails (FF hold),3.9,0.0,-8.6 (func fast; signoff -4.4),0,0 (router),not measured
ssa_top-route-3 (change of c9dba26),ssa_top,change stage again; signoff --only passed every check run (drc and function checks not run),3.9,0.0,-4.7 (func fast flat; signoff +2.2),0,0 (router),not measured
ssa_top-route-3 (change of 845cfcb),ssa_top,change stage again (port hold); signoff --only passed the 15 checks run (drc and function checks not run),3.9,0.0,4.5 (func fast flat; signoff +5.7),0,0 (router),not measured
ssa_top-route-4,ssa_top,final (GDS) and change stage; signoff --only passed 23 checks and goals with bench in a second run (drc and function checks not run),3.9,0.0,4.3 (FF flat; signoff +4.3),0,0 (router),not measured
ssa_top-route-5,ssa_top,final (GDS) and change stage (regional clock roots and a 31.5 um west band; flow not kept); floorplan check passed; flat timing failed FF hold; clock check failed (601.7 ps; skew 146.0 ps),3.9,0.0,-24.4 (FF flat),0,0 (router),not measured
ssa_top-route-6,ssa_top,final (GDS) and change stage twice (west band's own clock root; no wide-wire rule on root nets; port endpoint hold); floorplan check and flat timing and clock check and scan shift passed; signoff --only passed 21 checks (levels and function checks not run); drc open only on the M4.W.3 tool row; rebuilt identical by make signoff of 8a9ef15 and 0f9530e; make signoff of 1cc1684 (1 h 48 min) gave the same figures and views and a whole top signoff run OPEN on that row alone,3.9,0.0,5.6 (FF flat; signoff +7.8),0,0 (router),not measured
ssa_tile_drop-route-1,ssa_tile (drop),final (GDS) and views; row 0 add split after one carry level and rows 1 to 7 adding in the skew stage (earlier versions: whole subtract -60.0 ps placed; split after two levels -4.4 ps routed),18.6,0.0,5.4 (FF),0,0 (router),not measured
ssa_top_drop-route-1,ssa_top (drop),final (GDS) after both change passes; flat timing -25.9 ps in func at SS and clock check failed (merge clocked up to 642.9 ps; skew 160.8 ps),14.3,0.0,8.0 (FF),0,0 (router),not measured
ssa_top_drop-route-2,ssa_top (drop),final (GDS) after both change passes in release 1.0 (8738fb2); merge fed from the register tree; flat timing and clock check pass (skew 69.9 ps at SS),25.1,0.0,8.1 (FF),0,0 (router),2398
ssa_top-route-7,ssa_top,final (GDS) after both change passes; single core reset synchronizer (c4f36b9); change stage again with the clock slew repair (fb058c0) after a first signoff run failed clocks (7 clock pins over 60 ps at TT); flat timing and clock check pass (skew 63.3 ps at SS); signoff OPEN on the M4.W.3 tool row alone,8.3,0.0,8.0 (FF),0,0 (router),2468
ssa_top_drop-route-3,ssa_top (drop),final (GDS) after both change passes; single core reset synchronizer (c4f36b9); flat timing and clock check pass (skew 53.5 ps at SS); signoff OPEN on the M4.W.3 tool row alone,20.5,0.0,5.4 (FF),0,0 (router),2458
