run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,opu_tile,8361258,detail_place,40.0,0.0,,,,4537.1,20451,first synthesis and placement; core area; SLVT 19.4%
r02,opu_top,1cc7733,detail_place,-39.7,-39.7,,,,118323.7,23327,first L floorplan; core area with SRAMs and tiles; SLVT 9.5%
r03,opu_tile,d99065f,detail_place,35.6,0.0,,,,4409.9,19911,gate enables per reset rule; 59.6% utilization; SLVT 16.7%
r04,opu_top,d99065f,detail_place,48.2,0.0,,,,113439.9,21979,tile abstract from r03; 72.6% utilization with macros; SLVT 8.7%
r05,opu_tile,b051b36,detail_place,46.3,0.0,,0,,4409.9,19915,repeat of r03 at 8 threads with the final scripts; global route estimate 19.9% usage
r06,opu_top,b051b36,detail_place,53.2,0.0,,0,,113439.9,22019,abstract from r05; no cell in the notch after legalization; global route estimate 10.8% usage
r07,opu_tile,6c79952,final,-32.4,-775.7,9.6,0,0,4745.8,21246,first route and sign-off; flow timed without extracted parasitics; 5 clock pins at 83 ps slew (TT); SLVT 15.9%
r08,opu_tile,16ea172,final,15.1,0.0,10.3,0,11203,4745.8,21246,extracted timing read back; clock wires buffered over 60 um (61 ps slew at TT on 3 pins); empty ECO saved an extracted database without router patches
r09,opu_tile,2425ad2,final,23.9,0.0,11.2,0,0,4745.8,21235,SIGNOFF PASS; clock wires buffered over 50 um; empty ECO keeps the routed database; SLVT 15.9%; 63.2% utilization
r10,opu_top,47f556f,final,-2.5,-2.5,-274.9,0,6,162380,25799,first route and sign-off of the top; tree leaves 1223 hold misses (SS) and 335 ps flat skew; VSS IR 11.8%; SLVT 7.9%; 365559 cells in the unit
r11,opu_tile,5f69ccf,final,14.9,0.0,11.7,0,0,4745.8,21581,SIGNOFF PASS; registers balanced by delay buffers at branch points; clock skew 39.9 ps (r09 71.4) and latency 340 ps at SS; SLVT 15.3%
r11,opu_top,2ffacfa,global_route,13.5,0.0,-29.5,16821,,113378.7,26397,clock-tree stage: registers 621-672 ps at SS and 1166 legal hold buffers after balancing and 38 gate clones; global route stopped after 50 congestion iterations (GRT-0116); the placement alone gave 18391 after 3
r12,opu_top,d19a8c1,global_route,13.1,0.0,5.0,3941,,113415.6,26446,serpentine drain chains; placement converges in global route (0 after 7 iterations); after the tree global route stopped with 3941 (GRT-0116) at the west notch margin and the outer row-to-row hops
r13,opu_top,4c5af59,final,34.7,0.0,-25.4,0,0,162380,26507,"serpentine chains with 9/7.5/12 um margins and channels; soft blockage beside the south notch; routed clean; sign-off: hold 38 endpoints (-25.4 ps), 83 data and 8 clock pins over slew, flat skew 116.7 ps SS; IR 1.02/1.86%"
r14,opu_top,be7e741,final,9.6,0.0,3.1,0,0,162380,27425,closing stages on the routed r13 database: 3 clock-leaf drivers moved to their sinks and 545 registers delayed; slew and hold repaired with margins; SIGNOFF PASS; flat skew 87.2 ps SS / 87.1 FF; flat setup -10.0 ps on one input path
r15,opu_top,3d7cbc6,final,31.8,0.0,3.5,0,0,162380,27441,last stage delays the issue context gate's fourth clone (enable check 18.5 ps against a 30 ps margin); sign-off PASS; flat check passes: setup +14.0 ps at SS and skew 87.2 ps SS / 87.1 FF
r16,opu_top,3c63ead,final,27.5,0.0,6.7,0,1,162380,28231,tile views limit input slew to 320 ps and the top ties each constant load on its own (r15 had 1008 tile pins over the limit); SRAM clock buffers beyond 40 um; sign-off fails on routing only: one M4 spacing marker at the west notch edge after the last stage's full reroute; record passed within 2% of r15
r17,opu_top,aa10e14,final,29.0,0.0,2.2,0,0,162380,29011,"views carry the derates and setup at a 160 ps pin slew limit; top setup repair keeps buffers; last stage reroutes after DRT-1231 in a new session (not needed in r17); sign-off PASS after --record (cell area +5.5%); flat check passes: setup +29.0 ps SS, hold +1.0 SS / +5.8 FF, skew 97.4 ps SS / 81.1 FF"
r18,opu_top,c2d4241,final,37.6,0.0,5.1,0,0,162380,29617,"trial from an empty build folder before the key and last-stage changes; equal to the reported build up to the tree and not from global route on; SIGNOFF PASS at both levels (lock not applicable outside the project folder); flat setup +18.4 ps, hold +17.4 SS / +5.1 FF, skew 79.6 SS / 81.7 FF"
r18,opu_tile,f0f4d73,final,14.9,0.0,11.7,0,0,4745.8,21581,release 1.1: built from an empty folder with r11's figures; SIGNOFF PASS and the release run passed
r18,opu_top,f0f4d73,final,38.2,0.0,5.1,0,0,162380,29617,"release 1.1: built from an empty folder with every stage keyed on its inputs; the last stage leaves port nets as routed; SIGNOFF PASS and the release run passed; flat setup +18.3 ps, hold +17.4 SS / +5.1 FF, skew 79.7 SS / 81.7 FF; IR 1.01/1.83%"
r19,opu_tile,3d63838,final,23.3,0.0,9.2,0,0,4745.8,20378,"clock tree built from the floorplan: root at the pin, eight SLVT taps on the long axis, gates at their registers' centroid; registers 124 to 152 ps after the pin at SS (late), 374 hold buffers, 4.686 mW; SIGNOFF PASS, figures recorded"
r19,opu_top,b2bab81,final,53.2,0.0,3.3,0,0,162380,29348,"trunk along the tile channels, one register root, SLVT clock cells; last stage buffers outlying clock pins; SIGNOFF PASS (figures recorded), not from an empty folder; flat setup +53.2 ps, hold +18.0 SS / +3.3 FF, skew 93.0 SS / 70.8 FF, mean insertion 396.9 ps at SS; 1,934 hold buffers; 121.75 mW"
r20,opu_top,51a6bce,global_route,-16.8,-16.8,,0,,113415.6,28065,"trial A in a scratch folder on r19's placement (script not committed): the near registers in regions that no SRAM column crosses, each with its own root; global route's latency table: register spread 71.6 ps SS and 85.1 ps FF, 810 hold buffers; not routed"
r20,opu_top,51a6bce,global_route,-2.9,-2.9,,0,,113415.6,28143,"trial B (script not committed): regions, and the gates that capture input ports clocked 40 ps early, their straight copies 55 and 70 ps; spread 122.1 ps SS and 110.0 ps FF, 866 hold buffers, 534 on port nets; not routed"
r20,opu_top,51a6bce,global_route,14.5,0.0,,0,,113415.6,28302,"trial C (script not committed): regions, balanced once more on a global route of the tree stage; spread 68.1 ps SS and 77.8 ps FF, 900 hold buffers; not routed"
r20,opu_top,51a6bce,global_route,10.9,0.0,,0,,113415.6,28565,"trial D (script not committed): r19's tree balanced once more on a global route of the tree stage; spread 105.3 ps SS and 93.7 ps FF, 1,182 hold buffers; not routed"
r20,opu_top,89a7176,touch,14.0,0.0,3.3,,0,162380,,"working folder on r19's closing stage: last stage repairs hold to +8 ps; 12 hold buffers, one of 110 ps on a lane path (setup +53.2 to +14.0 ps); the worst hold, a scan hop delayed by the stage's outlier clock buffer, stays at +3.3 ps; reverted in 57a1393; cell count not kept"
r20,opu_top,7d938e5,touch,44.8,0.0,9.8,,0,162380,,"working folder: outlier clock buffers moved ahead of the closing stage's route and skew step, last stage repairs hold to +8 ps with a 30 ps setup floor; the skew step delayed ten registers that looked early, register spread 137.6 ps SS (late); not built further; cell count not kept"
r20,opu_top,dfa6828,touch,56.7,0.0,9.1,,0,162380,29361,"working folder: outlier clock buffers after the closing stage's skew step; register spread 98.9 ps SS and 66.8 ps FF (latency table), flat check hold +18.3 ps SS and +6.3 ps FF, skew 85.5 ps SS and 73.0 ps FF; not built from empty, not signed off"
r20,opu_tile,51a6bce,final,23.3,0.0,9.2,0,0,4745.8,20378,"release 1.2: built from an empty folder (make signoff started again twice in the same folder after stops by hand); equal to r19's files; SIGNOFF PASS (28) and the release run passed"
r20,opu_top,51a6bce,final,53.2,0.0,3.3,0,0,162380,29348,"release 1.2: r19's trees built from an empty folder; equal to r19's working folder up to global route byte for byte and at the last stage in its figures; SIGNOFF PASS (30) and the release run passed; flat setup +53.2 ps, hold +18.0 SS / +3.3 FF, skew 93.0 SS / 70.8 FF, mean insertion 396.9 ps"
r21,opu_tile,1830e2a,final,23.3,0.0,9.2,0,0,4745.8,20378,"release 1.3: built from an empty folder in one make signoff; equal to r19's files; SIGNOFF PASS (28) and the release run passed"
r21,opu_top,1830e2a,final,56.7,0.0,6.3,0,0,162380,29361,"release 1.3: outlier clock buffers after the closing stage's skew step, built from an empty folder; last stage setup +56.7 ps and hold +9.1 ps as in r20's working folder; SIGNOFF PASS (30) and the release run passed; flat setup +56.7 ps, hold +18.3 SS / +6.3 FF, skew 85.5 SS / 73.0 FF, mean insertion 397.7 ps; global route latency table spread 75.8 SS / 73.5 FF"
r22,opu_top_eco1,698fa30,final,54.1,0.0,4.6,0,0,162380,29660,"ECO 1 on r21's routed top in a working folder: 314 cells added, 15 removed, 0 moved, 854 nets rerouted; SIGNOFF FAIL on the hold goal only (4.6 ps at FF against 5), 29 checks passed; flat skew 89.6 SS / 79.1 FF, hold +4.6 FF; not release 1.4"
r23,opu_tile,c6e7c11,final,23.3,0.0,9.2,0,0,4745.8,,"release 1.3's tile built again from an empty folder on a new machine; SIGNOFF PASS (28) with r21's recorded figures"
r23,opu_top,c6e7c11,final,56.7,0.0,9.1,0,0,162380,,"release 1.3's top built again from an empty folder on a new machine; last stage setup +56.7 ps and hold +9.1 ps as in r21; crossings PASS (7 of 7) with config_overwrite qualified; not signed off as a whole in this run"
r23,opu_top,c6e7c11,signoff,56.7,0.0,6.3,0,0,162380,29361,"signoff run on release 1.3's top rebuilt from empty: SIGNOFF PASS (30) with r21's figures; make handoff and handoff-readback pass in both modes"
r23,opu_top_eco1,4386173,final,53.8,0.0,5.5,0,0,162380,29655,"ECO 1 with OVERFLOWS and the APB response gate on r23's rebuilt release top: 311 cells added, 17 removed, 0 moved, 844 nets rerouted; SIGNOFF PASS (30); crossings PASS 7/7; flat skew 86.9 SS / 77.2 FF (FF over 76.0, pending), hold +5.5 FF; views read back in both modes; not release 1.4"
