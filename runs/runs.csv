run,commit,stage,wns_clk_ps,wns_fab_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
p1,61613d6,3_3_place,-101.4,94.7,-367.9,18.2,0.0991,-,6904.6,stand-in netlist; L2 pin band and bank grid settled
p2,61613d6,3_3_place,-31.0,80.3,-1345.6,10.8,-,-,-,RTL before commit; unconstrained scan and reset ends; clock groups replaced by bounds
p3,82a446e,3_3_place,39.3,72.1,0.0,3.0,0.0995,-,11454.0,scan pins at 100 ps outside in functional mode
p4,82a446e,3_3_place,74.5,163.6,0.0,15.9,0.0987,-,11558.2,scan_en tree kept from placement; hold buffers barred; setup repair (before it -57.8 and 98.9)
r1,aa0c9ff,4_cts,35.3,75.7,0.0,7.2,-,-,-,tree with banks hung ~50 ps early at SS; 4432 hold buffers at both corners; placement wires
r1,aa0c9ff,5_1_global_route,47.6,78.3,0.0,8.9,0,-,-,M4-M7 adjustment 0.15; 8 edges one track over the adjusted capacity; repaired (before 18.0 and 63.2)
r1,aa0c9ff,6_final,47.7,86.0,0.0,5.4,-,0,12260.1,routed and filled; signoff layout groups pass; hold at FF
r2,463e801,4_cts,3.2,56.0,0.0,7.6,-,-,-,nets renamed apart from cells; tree rebuilt (1438 clk buffers); bank feeds -26 to -64 ps at SS
r2,463e801,5_1_global_route,32.3,66.7,0.0,6.7,0,-,-,2 edges one track over the adjusted capacity; repaired (before 3.8 and 53.7)
r2,463e801,6_final,35.0,70.6,0.0,3.5,-,0,12342.1,flow figures on extracted wires; whole sign-off run
r3,96ce22d,signoff,36.5,70.6,0.0,3.8,-,0,12342.1,whole sign-off run: SIGNOFF PASS; figures recorded
h1,17eac7b,6_final,37.6,73.9,0.0,11.1,-,0,12175.5,placement of 96ce22d; chains ordered by clock arrival after the tree; fabric tree aligned; hold margin 10 ps; 3774 hold buffers
h1b,17eac7b,6_final,35.2,49.2,0.0,5.8,-,0,12187.0,as h1 without the fabric root delay; 4082 hold buffers (1095 at L2 outputs); not kept
f1,3570a48,formal,-,-,-,-,-,-,-,"write-buffer bound proved: at most 8 of 10 entries busy; second round: entries 8 and 9 never busy, 8-entry copy never runs out (depth-3 induction)"
r4,0afe170,6_final,51.7,74.7,0.0,10.3,-,0,12180.7,re-frozen database in a clean clone; flow figures on extracted wires; 3852 hold buffers
r4,0afe170,signoff,56.1,-,0.0,7.5,-,0,12180.7,whole sign-off run of make signoff: SIGNOFF PASS; figures recorded
e1,0afe170,eco,19.8,-,0.0,12.6,-,0,12353.4,kit update ECO: 1962 banned cells swapped; 598 added; 2149 resized; ECO stage's own extraction
e1,0afe170,signoff,34.5,-,0.0,12.1,-,0,12353.4,whole sign-off run of the ECO under the update's views: SIGNOFF PASS; figures recorded
rel1,0afe170,release,56.1,-,0.0,7.5,-,0,12180.7,signoff --release on both configurations after make signoff: SIGNOFF PASS for the frozen and the ECO database
r5,3ff91f0,synth,-,-,-,-,-,-,8773.6,eight-entry write buffer (RTL eedbc01): 66330 cells synthesized against 71757
r5,3ff91f0,signoff,60.5,-,0.0,9.3,-,0,11189.4,whole sign-off run of make signoff in a clean clone: SIGNOFF PASS; figures recorded; 3817 hold buffers
e2,3ff91f0,eco,18.3,-,0.0,12.8,-,0,-,kit update ECO on r5: 1591 banned cells swapped; 617 added; 1805 resized; ECO stage's own extraction
e2,3ff91f0,signoff,33.2,-,0.0,11.8,-,0,11339.0,whole sign-off run of the ECO under the update's views: SIGNOFF PASS; figures recorded
rel2,3ff91f0,release,60.5,-,0.0,9.3,-,0,11189.4,signoff --release on both configurations after make signoff: SIGNOFF PASS for the frozen and the ECO database
r6,d5ea281,signoff,60.5,-,0.0,9.3,-,0,11189.4,make signoff in a clean clone for release 1.2: SIGNOFF PASS; record compared; figures equal to r5; hand-off read alone within 0.7 ps of sign-off
e3,d5ea281,signoff,33.2,-,0.0,11.8,-,0,11339.0,ECO of r6 under the update's views: SIGNOFF PASS; record compared; figures equal to e2
rel3,d5ea281,release,60.5,-,0.0,9.3,-,0,11189.4,signoff --release on both configurations after make signoff: SIGNOFF PASS for the frozen and the ECO database
g1,ceded46,signoff-part,53.8,-,0.0,7.9,-,-,11036.8,work-tree trial of the gated valid bits: flow; ECO; sign-off power and slack only: 87.71 mW frozen and 88.13 mW ECO
r7,ceded46,signoff,53.8,-,0.0,7.9,-,0,11036.8,make signoff-record in a clean clone: SIGNOFF PASS; standard cells 21.71 mW (25.70 in r5); floorplan check stopped at a clock inverter in two scan links; hand-off shift SS hold 2.2 ps off sign-off
e4,ceded46,signoff,32.9,-,0.0,13.0,-,0,11188.5,ECO of r7: SIGNOFF FAIL on electrical (scan enable tree slew 338 ps against 320 at three clock-gate SE pins); standard cells 22.13 mW
r8,fae8154,signoff,53.8,-,0.0,7.9,-,0,11036.8,make signoff-record in a clean clone: SIGNOFF PASS; equal to r7; own checks pass; figures recorded
e5,fae8154,signoff,32.9,-,0.0,13.0,-,0,11188.5,ECO of r8 with the scan enable tree sized up: SIGNOFF PASS; 88.13 mW; figures recorded
v2,fddaae5,handoff,53.8,-,0.0,7.9,-,-,-,hand-off of r8 and e5 with sign-off's reference registers: read alone within 0.5 ps of sign-off; views pass with three causes added and res_ready hold waived (pessimistic; cause not found)
r9,fddaae5,signoff,53.8,-,0.0,7.9,-,0,11036.8,make signoff in a clean clone: SIGNOFF PASS; record compared: equal to r8; own checks and hand-off checks pass; exit 0
e6,fddaae5,signoff,32.9,-,0.0,13.0,-,0,11188.5,ECO of r9: SIGNOFF PASS; equal to e5; 88.13 mW; banned-cell check passes
rel4,fddaae5,release,53.8,-,0.0,7.9,-,0,11036.8,signoff --release on both configurations after make signoff: SIGNOFF PASS for the frozen and the ECO database; release 1.3
f2,3775831,eco_route,-,-,-,-,12299,184,-,functional ECO with the new synthesis's cones (2967 cells; 1521 swept): incremental global route overflow 12299; detailed routing stopped at 184 violations and extraction refused the layout
f3,3775831,eco_route,20.6,-,0.0,13.1,-,0,-,functional ECO with one selecting gate per changed register (599 cells): routed clean; flow's extraction; merge loop 48.9 ps before and 20.6 ps after
r10,eccadb7,signoff,38.4,-,0.0,13.0,-,0,11160.9,make signoff-record in a clean clone: functional ECO SIGNOFF FAIL on goals (bench latency figure 85 from a stalling test in a combined testbench run); stopped during the kit ECO's sign-off
r11,8b7d9b8,signoff,38.4,99.5,0.0,13.0,-,0,11160.9,make signoff-record in a clean clone: SIGNOFF PASS for the functional ECO of release 1.3; base record and equivalence pass; own checks pass; figures recorded; make handoff-views failed on the kit ECO (scan_in shift FF -6.4 ps) until b8c057f
e8,8b7d9b8,signoff,30.7,97.8,0.0,13.0,-,0,11269.4,kit ECO of r11: SIGNOFF PASS; 1764 banned cells swapped; banned-cell check passes; figures recorded
rel5,b8c057f,release,38.4,99.5,0.0,13.0,-,0,11160.9,signoff --release on both configurations after make signoff-record (r11 and e8) and make handoff-views: SIGNOFF PASS for the functional ECO and the kit ECO database; release 1.4
g1,bc23ac2,signoff,28.9,70.4,0.0,10.3,0,0,11275.8,1 GHz grade first trial on the late kit release: global route +23.1 ps (flow); sign-off setup and hold met; power and ir stopped on the workload's 875 MHz bench period; four west banks lead 21.4 to 24.0 ps (plan 25)
g2,402f13d,signoff,13.0,69.3,0.0,7.9,0,0,-,1 GHz grade with short banks fed again: --only slack electrical power ir all pass (94.3 mW); bank lead 33.4 to 65.7 ps at SS; make grade-checks passes; worst path ras_y to the bank select with two hold buffers
r12,a7827f1,signoff,38.4,99.5,0.0,13.0,-,0,11160.9,make signoff-record in a clean clone (release 1.5): SIGNOFF PASS for the functional ECO; every recorded figure equal to r11
e9,a7827f1,signoff,30.7,97.8,0.0,13.0,-,0,11269.4,kit ECO of r12: SIGNOFF PASS; figures equal to e8; banned-cell check passes
g3,a7827f1,signoff,13.0,69.3,0.0,7.9,0,0,11162.2,1 GHz grade in the clean run: SIGNOFF PASS; own checks pass; same final DEF as g2; handoff-views and power-groups failed on the grade and passed after cefc570 and dcd45c4 in the same clone
rel6,d973008,release,13.0,69.3,0.0,7.9,0,0,11162.2,signoff --release on the three configurations after make signoff-record (r12 e9 g3) and the rerun of handoff-views and power-groups: SIGNOFF PASS for all three with release true; release 1.5
t1,55b775c,bench,-,-,-,-,-,-,-,guard-band runs on release 1.5's RTL: guard guard_banks random_guard fail at their first guard footprint under the simulator and in sign-off's bench (12 of 16); pass on a scratch copy with the plan's guard band
s1,4db8672,signoff,-,-,-,-,-,0,11416.1,spare trial in a scratch folder: tie cell and tie net shared a name (netlist reader stopped); scan enable leaf 408 ps at L2 clock-gate enables (electrical); after the leaf split electrical passes; first ECO trial wires 12 spares with frozen base_layers passing
b1,5cd43c2,signoff,22.7,68.1,0.0,8.2,0,0,11476.0,1 GHz base with 896 spares and the 60 ps clock slew limit: sign-off 29 passed and record failed on release 1.5's area (11476 against 11162); grade-checks pass; worst clock pin 53.0 ps at SS
m1,17b4456,signoff,22.8,68.1,0.0,8.2,0,0,11476.0,metal-only ECO of the guard band on b1: first map failed slew 330 ps at SS on r_write_off across the lanes; second map 14 spares; sign-off 29 passed and record had no row; equivalence EQUIVALENT; masks M2-M7 and V1-V6; 0 cells changed
r13,c6a6dc6,signoff,38.4,99.5,0.0,13.0,-,0,11160.9,make signoff-record in a clean clone (release 1.6) with release 1.5's RTL from history: SIGNOFF PASS; record unchanged (equal to r11 and r12)
e10,c6a6dc6,signoff,30.7,97.8,0.0,13.0,-,0,11269.4,kit ECO of r13: SIGNOFF PASS; record unchanged; banned-cell check passes
b2,c6a6dc6,signoff,22.7,68.1,0.0,8.2,0,0,11476.0,1 GHz base in the clean run: SIGNOFF PASS with the record renewed; own checks pass; final DEF the same file as b1's
m2,c6a6dc6,signoff,22.8,68.1,0.0,8.2,0,0,11476.0,metal-only ECO in the clean run: SIGNOFF PASS with a new record row; equivalence EQUIVALENT and its bad case refused; masks M2-M7 and V1-V6; final DEF the same file as m1's
r14,406f0ee,signoff,-,-,-,-,-,-,-,make signoff-record in a clean clone stopped: two sign-offs side by side ran out of the machine's memory and the kernel killed the 1 GHz base's sign-off; one sign-off at a time from 0327136
r15,f543217,signoff,38.4,99.5,0.0,13.0,-,0,11160.9,make signoff-record in a clean clone exited 0 after the 875 MHz pair only: a brace group's exit ended the recipe (fixed in 275ded9); that pair SIGNOFF PASS with the record unchanged and the four final DEFs equal to r13's; 1 GHz pair and hand-off steps not run
rel7,275ded9,release,22.8,68.1,0.0,8.2,0,0,11476.0,signoff --release on the four configurations in the clone of r13 e10 b2 m2: SIGNOFF PASS for all four with release true and the record equal; release 1.6
d1,37db70f,signoff,29.5,-,0.0,3.8,69,0,8597.7,two-lane derivative's first layout (ten credits and eight entries a lane): layout checks pass; bench still the four-lane copy; 4817 hold buffers (8.1%) with 3900 at the ports; 4 clock pins over 60 ps at SS
d2,d2d4baa,route,-,-,-,11.1,-,0,8401.5,port registers skewed at the tree step (first form); 3938 hold buffers; flow figures only; not signed off
d3,8d0ee17,signoff,52.9,-,0.0,11.8,20,0,7254.8,derivative without lane credits and with four buffer entries: every check passes but the record (no row yet); 3253 hold buffers; five tree leaf buffers drive nothing
d4,3628719,signoff,79.3,-,0.0,10.0,-,0,7179.5,SIGNOFF PASS with --record; 2232 hold buffers (4.5%); own check fails on two banks leading by 24.7 and 24.8 ps against 25
d5,9835acb,signoff,-,-,-,5.9,-,0,7157.7,sign-off fails port skew on fab_clk at SS (48.8 ps against 47.6) after the L2 stage 2 was skewed 20 ps late
d6,8c3a1d9,signoff,68.1,-,0.0,3.2,-,0,7180.8,two-lane derivative's final layout: SIGNOFF PASS with --record and every own check; 2443 hold buffers (4.9%); hold at FF under the flow's 10 ps aim at ras_cover[64]
x1,2d717bb,4_cts,-,-,-,-,-,-,-,the 1 GHz base rebuilt from synthesis through the tree step after the derivative's flow changes: synth.v and every DEF to 4_cts byte for byte equal to the clean run r13's
x2,4ae630a,synth,-,-,-,-,-,-,-,the checkout's RTL at four lanes synthesized at the 1 GHz ECO's settings: synth.v byte for byte equal to the clean run's (m2's input)
r16,701ec4d,signoff,38.4,99.5,0.0,13.0,-,0,11160.9,make -j 2 signoff-record in a clean clone of the five databases: functional ECO SIGNOFF PASS; record unchanged; final DEF equal to r13's; own checks pass
e11,701ec4d,signoff,30.7,97.8,0.0,13.0,-,0,11269.4,kit ECO in the clean run: SIGNOFF PASS; record unchanged; final DEF equal to e10's; banned-cell check passes
b3,701ec4d,signoff,22.7,68.1,0.0,8.2,0,0,11476.0,1 GHz base in the clean run with the late release's extraction rules after routing: SIGNOFF PASS; record unchanged; final DEF equal to b2's; flow's post-route setup at SS +18.8 ps (+27.7 with the installed rules)
m3,701ec4d,signoff,22.8,68.1,0.0,8.2,0,0,11476.0,metal-only ECO in the clean run: SIGNOFF PASS; record unchanged; equivalence EQUIVALENT and bad case refused; masks M2-M7 and V1-V6; final DEF equal to m2's
d7,701ec4d,signoff,68.1,-,0.0,3.2,-,0,7180.8,two-lane derivative in the clean run with the late release's extraction rules after routing: SIGNOFF PASS; record equal to d6's; own checks pass; flow's post-route setup at SS +48.2 ps (+60.5 with the installed rules)
