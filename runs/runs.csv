run,commit,stage,wns_clk_ps,wns_fab_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
p1,61613d6,3_3_place,-101.4,94.7,-367.9,18.2,0.0991,-,6904.6,stand-in netlist; L2 pin band and bank grid settled
p2,61613d6,3_3_place,-31.0,80.3,-1345.6,10.8,-,-,-,RTL before commit; unconstrained scan and reset ends; clock groups replaced by bounds
p3,82a446e,3_3_place,39.3,72.1,0.0,3.0,0.0995,-,11454.0,scan pins at 100 ps outside in functional mode
p4,82a446e,3_3_place,74.5,163.6,0.0,15.9,0.0987,-,11558.2,scan_en tree kept from placement; hold buffers barred; setup repair (before it -57.8 and 98.9)
