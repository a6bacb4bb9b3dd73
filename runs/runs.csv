run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
veq_bank_place_moved,veq_bank,place,0.0,0.0,-6.2,,,6217,11924,ports moved by the flow pin placer; ideal clock; hold at FF before the tree
veq_ring_place_moved,veq_ring,place,0.0,0.0,-4.8,,,8147,32831,ports moved by the flow pin placer; ideal clock; hold at FF before the tree
veq_bank_cts_leaf,veq_bank,cts,-27.6,-430.5,-182.5,,,,,macro clocks on the nearest leaf net; hold repair stopped at RSZ-0060
veq_bank_cts_moved,veq_bank,cts,0.0,0.0,4.8,,,6612,15723,own buffer per macro two levels above the leaf; 3080 hold buffers; hold margin 8 ps; ports moved
veq_ring_cts_moved,veq_ring,cts,0.0,0.0,7.6,,,8642,36959,own buffer per macro two levels above the leaf; 2653 hold buffers; hold margin 8 ps; ports moved
veq_bank_route_offtrack,veq_bank,route,,,,0,,,,macro M4 pins off track; detailed route stopped at DRT-0255
veq_bank_grt_ontrack,veq_bank,grt,,,,47,,,,macro pins on tracks; ports moved to the north edge by the flow; overflow over the payload files; M4-M6 at 5% keep-back still 21
veq_top_place_raw,veq_top,place,-2.0,-2.0,,159050,,1375,9216,raw abstracts of the placed partitions with their pins as placed; dispatch station mid-spine; 20 um east strip
veq_top_place,veq_top,place,10.6,0.0,,0,,1382,7717,abstracts with restored pins; no dispatch station; merge placed by bit; 10 um east strip; +8.8 ps on global-route parasitics
veq_top_cts_first,veq_top,cts,-76.8,-81.3,3.9,,,1613,10514,top tree on the partitions' clock-tree views; flat insertion 903.6 ps and skew 392.6 ps against 560 and 100
veq_bank_place,veq_bank,place,0.0,0.0,-9.9,,,6229,12051,ports fixed; macro pins on M4 tracks; ideal clock
veq_ring_place,veq_ring,place,0.0,0.0,-2.3,,,8162,32989,ports fixed; macro pins on M4 tracks; ideal clock
veq_bank_cts,veq_bank,cts,0.0,0.0,7.0,,,6567,15234,ports fixed; 2437 hold buffers; registers 255-313 ps at SS
veq_ring_cts,veq_ring,cts,0.0,0.0,7.8,,,8643,36874,ports fixed; 2446 hold buffers; registers 305-372 ps at SS
veq_bank_grt,veq_bank,grt,0.0,0.0,0.0,0,,6601,15767,global-route parasitics; 531 more hold buffers
veq_ring_grt,veq_ring,grt,0.0,0.0,0.0,0,,8718,37952,global-route parasitics; 1076 more hold buffers
veq_top_place_treeviews,veq_top,place,9.3,0.0,,0,,1616,9838,abstracts of the partitions' clock-tree databases with restored pins and free pin access; 200 ps slew and 600 ps dsp_ bound in repair; +9.0 ps on global-route parasitics; bank 2 dsp_ at 638 ps
veq_top_cts,veq_top,cts,-61.5,-61.5,8.1,,,1939,12692,same tree flow on the final placement; flat insertion 875.0 ps and skew 352.0 ps against 560 and 100
veq_top_route_first,veq_top,route,,,,0,,,,detailed route stopped at DRT-0073: the abstracts' obstructions cover the partition pins
veq_bank_route,veq_bank,route,,,,0,45,,,ports fixed; detailed route unfinished; violations after the sixth pass (7434 1010 764 66 45 45)
veq_ring_route,veq_ring,route,,,,0,1978,,,ports fixed; detailed route unfinished; violations after the second pass (14186 1978)
veq_top_route,veq_top,route,,,,0,0,1939,12692,abstracts with M4 and M5 obstructions 0.1 um inside the edge; 0 router violations after 5 iterations; not timed
veq_bank_route2,veq_bank,route,,,,0,0,,,ports clear of straps; scan chains in leaf order; 1610 hold buffers; passes 7653 1214 964 38 6 6 0; full signoff setup -3.8 ps hold -18.1 ps
veq_ring_route2,veq_ring,route,,,,0,0,,,ports clear of straps; scan chains in leaf order; 2183 hold buffers; passes 15699 2575 1784 44 1 1 0; full signoff setup +8.4 ps hold -81.8 ps
veq_top_trunk,veq_top,route,35.1,,-122.6,0,,,,own clock trunk from a south-edge clk port; routed on the routed partitions' views; full signoff setup +35.1 ps hold -122.6 ps
veq_bank_grt3,veq_bank,grt,14.3,,8.0,0,,,,trees trimmed to 35 ps below the latest leaf; clock rule on upper tree levels; scan tail fixed; 399 hold buffers
veq_bank_route3,veq_bank,route,39.3,,-6.1,0,3,,,passes 7894 1310 830 15 4 3 3 in 1 h 07 min; timing on extracted parasitics in the ECO session
veq_bank_eco,veq_bank,route,39.3,,8.2,0,0,,,ECO round: 57 nets routed again (56 changed and net3099 after DRT-1231); passes 103 11 6 3 3 0; 39 min in the router
veq_ring_grt3,veq_ring,grt,-85.7,-1037.8,8.1,0,,,,trees trimmed to 35 ps below the latest leaf; clock rule on upper tree levels; scan tail fixed; 425 hold buffers
veq_ring_route3,veq_ring,route,-42.6,,0.6,0,0,,,passes 14690 1663 1133 33 5 5 0 in 1 h 34 min; timing on extracted parasitics in the ECO session
veq_ring_eco,veq_ring,route,16.1,,8.1,0,0,,,ECO round: 70 nets routed again (69 changed and net4310 after DRT-1231); passes 176 9 6 2 2 0; 43 min in the router
veq_top_cts3,veq_top,cts,11.7,0.0,8.9,,,,,on the routed partitions' views; SS and FF loaded; 2118 hold buffers; partitions' mean arrival 493.2 ps
veq_top_route3,veq_top,route,32.0,,8.8,0,0,,,repair after global route (setup -12.3 hold -11.4 before, 134 hold buffers); passes 6198 1362 1005 22 2 2 6 0
veq_top_signoff3,veq_top,final,69.7,,-14.1,0,168,99958,11511,sign-off run of 22:25: hold -14.1 ps at FF; removal -69.8 ps in shift; DRC M6.W.2 and V7.M7.EN.1; flat insertion 634.3 ps and skew 186.6 ps
make_signoff_bank,veq_bank,final,42.8,0.0,7.6,0,0,11305,,make signoff of 08:02 (runs/make_signoff.rst); second sign-off run after the route ECO's clock leaf copy; SIGNOFF PASS
make_signoff_ring,veq_ring,final,26.7,0.0,3.5,0,0,15031,,make signoff of 08:02; first sign-off run; SIGNOFF PASS
make_signoff_top,veq_top,final,20.8,0.0,6.3,0,0,99958,14698,make signoff of 08:02; second sign-off run after the ECO round (one hold buffer); SIGNOFF PASS; flat timing clean
bank_gate_copies_c,veq_bank,route,55.7,,3.9,0,10,,,clock gate copies and delay buffer removal (runs/bank_clock_spread.rst); routed spread 50.1 ps; stopped at 10 markers in its ECO round
release_1_0_bank,veq_bank,final,42.8,0.0,7.6,0,0,11305,,make signoff of c9d725b from a clean checkout in one pass (runs/release_1_0.rst); SIGNOFF PASS on its first sign-off run
release_1_0_ring,veq_ring,final,26.7,0.0,3.5,0,0,15031,,make signoff of c9d725b; SIGNOFF PASS
release_1_0_top,veq_top,final,20.8,0.0,6.3,0,0,99958,14698,make signoff of c9d725b; SIGNOFF PASS; flat timing clean; insertion 546.4 ps and skew 72.2 ps
bank_pin_slots,veq_bank,route,,,,0,2168,,,routing obstructions beside every signal pin (runs/abstract_pin_slots.rst); 2168 pin-to-obstruction spacing markers; stopped in its ECO round
bank_budget_set,veq_bank,final,41.2,,-4.6,0,0,11305,,re-derived budget set (doc/budgets.rst; not committed); SIGNOFF FAIL on slack only: one scan input's hold at FF
ring_budget_set,veq_ring,final,-1.1,,-11.2,0,0,15031,,re-derived budget set (not committed); SIGNOFF FAIL on slack only: one setup endpoint at SS and six u_msi scan inputs' hold at FF
budget_set_2_bank,veq_bank,final,41.3,0.0,8.0,0,0,11305,14868,second budget set; route ECO in three rounds; make signoff of 27c1e02 in a build folder that held the partition stages; SIGNOFF PASS
budget_set_2_ring,veq_ring,final,0.8,0.0,8.1,0,0,15031,35914,second budget set; ECO rounds 1 to 3 setup -1.1 -1.7 +0.8 ps; SIGNOFF PASS
budget_set_2_top,veq_top,final,9.4,0.0,18.7,0,0,99958,14376,make signoff of 27c1e02; SIGNOFF PASS; flat timing clean; port budgets and clock routes pass; insertion 530.3 ps and skew 78.1 ps
abstract_shapes_top,veq_top,final,9.6,,18.8,0,0,99958,,top on abstracts with the shapes in the pin openings as obstructions of their own width (commit 7c02560) on the 27c1e02 partitions; ECO without the tree clock rule; signoff --only routing drc lvs slack macros all PASS; route passes 8846 2134 1311 38 5 4 4 0; ECO 6 0
release_1_1_bank,veq_bank,final,41.3,0.0,8.0,0,0,11305,14868,make signoff of 7b7206c from a clean checkout; SIGNOFF PASS; --release PASS (28)
release_1_1_ring,veq_ring,final,0.8,0.0,8.1,0,0,15031,35914,same build; ECO rounds setup -1.1 -1.7 +0.8 ps as before; SIGNOFF PASS; --release PASS (28)
release_1_1_top,veq_top,final,10.8,0.0,18.9,0,0,99958,,same build (17503 s); SIGNOFF PASS; --release PASS (29); flat clean (func SS setup +11.4 ps, FF hold +8.0 ps); port budgets miss by 0.3 ps at bank 2 rst_n min FF; check-abstracts miss
make_signoff_2_bank,veq_bank,final,41.3,0.0,8.0,0,0,11305,14868,make signoff of db2331f (partition stages of 150f421 reused by hash); SIGNOFF PASS (28 with lock); repeats release 1.1
make_signoff_2_ring,veq_ring,final,-0.8,-0.8,8.1,0,0,15031,35504,same build; deferred timer MSI repair; ECO rounds -0.9 -1.4 -0.7 ps; SIGNOFF FAIL on slack (axi_wready to a clock gate enable)
make_signoff_2_top,veq_top,final,31.2,0.0,24.3,0,0,99958,,same build (7501 s second invocation); SIGNOFF FAIL on levels only; flat timing clean; flat insertion 547.5 ps passes and skew 108.4 ps fails on extracted parasitics; check-abstracts passes; ECO changed no net
bank_gate_copies_d,veq_bank,final,25.0,0.0,8.2,0,0,11305,14402,bank flow of 150f421 with VEQ_GATE_SPAN_UM 30 and VEQ_DELAY_BUFFERS_OUT 1; signoff 27 passed, record failed (wire length); extracted clock spread 63.8 ps against 92.9
ring_gate_copies_a,veq_ring,route,-1.7,-1.7,8.0,0,,15031,,ring writer flow of 150f421 with VEQ_GATE_SPAN_UM 30 VEQ_DELAY_BUFFERS_OUT 1 and a final ECO aim of 10 ps; rounds -2.8 -3.4 ps extracted and -1.7 ps on estimates after the third repair; worst endpoint u_wdata.u_second_gate enable from axi_wready; not signed off
make_signoff_3_bank,veq_bank,final,21.0,0.0,8.0,0,0,11305,14774,make signoff of de8a416 (bank stages of 2382513 reused by hash); gate copies and delay buffers out; ret_ minimum -75 ps; SIGNOFF PASS (28 with lock); clock pins 265.2 to 323.5 ps extracted
make_signoff_3_ring,veq_ring,final,26.0,0.0,8.0,0,0,15031,35551,same build (ring stages of 454afdd); two late clock gates on the write-data skid; ECO rounds +23.9 +24.9 +24.9 ps; SIGNOFF PASS (28) on the run repeated after the stale pending row was removed
make_signoff_3_top,veq_top,final,10.9,0.0,6.2,0,0,99958,14713,same build (6894 s second invocation); SIGNOFF PASS (29 with levels); every project check passes; flat insertion 515.9 ps and skew 94.3 ps on extracted parasitics; ECO routed 2 nets
