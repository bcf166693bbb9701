run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
part_place_first,uncommitted,xru_part,place,-38.0,-156.9,19.4,,,2739.3,52.4,ALIGN_DEPTH 8 before the prefetch change; cfg_lane_en to the read row counters; ideal clocks
part_place_second,f61e5b3,xru_part,place,0.0,0.0,20.8,,,3106.2,52.5,ALIGN_DEPTH 12; worst setup +43.2 ps; ideal clocks; no global route
part_route_first,uncommitted,xru_part,final,0.0,0.0,4.2,0,0,3471.8,58.7,600 ps exchange budgets; RVT tree; setup +40.5 ps at SS; sign-off setup +44 ps and hold +5.5 ps
part_route_budget,uncommitted,xru_part,final,-31.8,-4171.3,5.2,0,0,3544.4,59.9,700 ps in and 800 ps out on the exchange; all 144 xchg_out paths from the S2 registers miss
part_route_hold16,uncommitted,xru_part,final,-31.5,-4120.9,7.9,0,0,3676.6,62.1,hold margin 16 ps; 5772 hold buffers for 2.7 ps of hold; dropped
part_route_final,b04a0c3,xru_part,final,0.0,0.0,6.6,0,0,3518.0,59.5,LVT tree with 20 ps useful skew; output inverters folded; SDFH sizing; 5 ps input hold allowance; sign-off setup +15.1 ps and hold +6.5 ps
top_place_first,uncommitted,xru_top,place,-211.6,-2804.4,1.9,10752,,7119.9,45.1,scan hop 3 to 4; BIST select fan-out; collar compare; partition 0 and 4 exchange budget; overflow is over the 25% derated capacity
top_place_second,a4942b7,xru_top,place,-4.4,-27.0,-18.9,,,6857.7,44.9,collar select through 14 repair buffers to the SRAM address; ideal clocks
top_route_chains,uncommitted,xru_top,final,-234.0,-122810.9,-0.4,5353,0,11301.3,47.6,repair-built broadcast chains along the spine's edges; a third of the spine's wires on M2
top_route_trunk,uncommitted,xru_top,final,-220.8,-87680.8,-5.8,,0,8798.3,46.0,one broadcast trunk per bit in the bands beside the SRAM pairs; one buffer per column
top_route_partition_delay,uncommitted,xru_top,final,-162.3,-29935.4,1.4,,0,8585.8,45.8,delay buffers at partition clock pins; spread 8.7 ps at SS
top_route_first,c968929,xru_top,final,-68.3,-1751.3,10.4,1095,2,9862.2,46.7,trunk buffers every 70 um; west column 40 ps later; sign-off setup -99.4 ps and shift hold -339.8 ps; scan_en slew 3.8 ns; VDD drop 4.94%
part_route_second,0ec4285,xru_part,final,0.0,0.0,1.1,2,0,3261.1,55.1,broadcast inputs 40 ps minimum and hold repaired against each port's budget; 1361 hold buffers (3951 before); sign-off setup +22.1 ps and hold +2.2 ps; SIGNOFF PASS
top_route_scan,fb42cf0,xru_top,final,-18.7,-44.4,-19.0,143,0,10959.5,45.3,top scan chains and lock-up latches; 650 x 250 um on the bump pitch; 6.25 um M8/M9 pairs; sign-off setup -17.4 ps and FF hold -21.8 ps; 75 slew pins; VDD 1.80% VSS 1.71%
top_route_fenced,uncommitted,xru_top,global_route,-46.1,-160.3,-25.3,2329,,,,repair buffers inside the east fence joined it; dropped
top_route_eco_reroute,uncommitted,xru_top,final,,,,,3231,,,repair on extracted routes and an incremental detailed route; dropped
top_route_split,0462345,xru_top,final,2.1,0.0,6.7,1471,0,10278.4,44.9,input hold allowance; hold repaired once with margin; long wires over 60% of the slew limit split on the global routes; 0 slew pins in the flow
top_route_inverter,uncommitted,xru_top,final,22.8,0.0,5.2,123,0,,,chains after the partitions; broadcast inverters fenced at their registers; 25 routed slew pins at a 60% split share
top_route_eco,2106ac7,xru_top,final,19.6,0.0,6.7,128,0,10695.1,45.1,45% split share; 25 ps setup margin; one RVT register swapped to LVT on the routed database (-5.9 ps before)
top_route_final,733a9eb,xru_top,final,18.8,0.0,6.9,128,0,10776.7,45.2,router from M2 up; long wires split from 35% of the slew limit; one register swapped to LVT; rebuilt from a clean clone with equal results
top_closure_tree,600336e,xru_top,final,22.1,0.0,8.7,,0,10716.3,45.1,SRAM clock buffers of their own; east leaf buffers in the east fence; layout tool's own parasitics
top_closure_extract,uncommitted,xru_top,final,17.3,0.0,1.3,,0,9783.9,44.6,open extractor's parasitics; far drops at their pins; fail bits at their collars; 25 ps setup margin; -69.0 ps before 710 Vt swaps
top_closure_margins,4a514c7,xru_top,final,21.0,0.0,2.7,,0,10226.6,44.8,setup margin 50 ps; hold margin 20 ps; +6.9 ps before 26 Vt swaps; IR at the virus window VDD 2.30% and VSS 2.44% without partition power
top_closure_lines8,uncommitted,xru_top,final,-13.9,-13.9,-2.9,,0,11083.6,45.4,broadcast trunks on eight lines over 60% of each band; 13415 electrical repair buffers; dropped
top_closure_lines3,e6b215c,xru_top,final,34.6,0.0,9.7,157,0,10122.5,44.8,trunks on three lines over 30% of each band; M8 and M9 straps 2 um; -36.6 ps before 374 Vt swaps
top_closure_lines5,uncommitted,xru_top,final,17.3,0.0,0.3,,0,9825.0,44.6,trunks on five lines over 45% of each band; M8 and M9 straps 2 um; -51.0 ps before 238 Vt swaps
top_release,0c389dc,xru_top,final,20.4,0.0,13.0,91,0,10045.7,44.7,no chain ends on a synchronizer's first stage; +4.7 ps before 44 Vt swaps; the release run's whole top sign-off was stopped by the out-of-memory killer
top_scan_slew,a42059b,xru_top,final,25.6,0.0,12.4,84,0,10027.7,44.7,scan_en and scan_mode tree drivers over 288 ps upsized after the global-route repair (3); +11.3 ps before 34 Vt swaps; sign-off slack electrical clocks power and IR pass
eco1_first,uncommitted,xru_top,final,-23.1,-55.1,12.4,,0,,,ECO 1 with the new cones joined straight to the 1.0 nets: 1.0 paths from the reset and event flops lost setup and two register nets reached 470 ps of slew
eco1_second,uncommitted,xru_top,final,5.4,0.0,12.4,,0,,,a buffer on every 1.0 net that gains loads; six hold buffers on a new D pin left +5.4 ps at SS
eco1_third,1f9bd2c,xru_top,final,16.4,0.0,12.4,105,0,10142.2,44.8,ECO 1 on the routed 1.0 top: 1863 cells added (924 of them buffers on 1.0 nets) and 445 swept; hold repair keeps the setup margin
top_1_2_trial,uncommitted,xru_top,final,-20.8,-40.9,8.9,119,0,9813.5,44.6,release 1.1 RTL with DERR_LANES merged in the 1.0 flow: the reset inverter placed near the east end so the reset ran out and back to u_regs.lane_en; 237 Vt swaps
top_1_2_reset,uncommitted,xru_top,final,34.1,0.0,-5.9,142,0,,,gates between the reset stage and the partitions moved to the stage after placement; 32 xchg_in inputs missed hold at FF on the routes
top_1_2_hold,uncommitted,xru_top,final,34.1,0.0,2.7,142,0,10273.4,44.9,routed hold stage at a 3 ps margin: 174 buffers on xchg_in inputs
top_1_2_rtl_split,uncommitted,xru_top,global_route,-160.7,,,,,,,release 1.2 RTL: the reset stage's net split by column and its column buffer moved with the gates; stopped
top_1_2_rtl_move,uncommitted,xru_top,global_route,-93.5,-1836.4,3.7,126,,,,release 1.2 RTL: reset gates taken before placement; broadcast paths into u_part0 missed; stopped
top_1_2_rtl,uncommitted,xru_top,final,-13.1,,11.5,,0,,,release 1.2 RTL with the reset move after placement: a scan hop from the east fence into a register-file strip left as 20 small buffers; 257 Vt swaps
top_1_2_relays,c213d1b,xru_top,final,36.8,0.0,4.4,85,0,9916.3,44.6,trunk buffers on 168 long scan hops; 399 Vt swaps; the hold stage at 3 ps added nothing
top_1_2,14650fc,xru_top,final,36.8,0.0,9.9,85,0,9923.2,44.7,hold stage at a 10 ps margin: 95 buffers on xchg_in inputs; the release 1.2 layout
top_1_2_lines6,uncommitted,xru_top,final,27.2,0.0,6.4,,0,,,six trunk lines over 56% of each band: signoff power and ir with partitions at 15.7 mW read VDD 1.63% VSS 1.797%; the hold stage hit its 1000-endpoint cap (1405 buffers); not in the flow
top_1_2_m5m6,uncommitted,xru_top,final,20.3,0.0,9.6,411,0,10290.2,44.9,M5 and M6 straps at 2.7 um pitch (run at 4 threads): the hold stage buffered 857 inputs (1021 buffers); signoff power and ir with partitions at 15.7 mW read VDD 1.62% VSS 1.65% and 384.8 mW; not in the flow
top_1_2_m5,4dbfdef,xru_top,final,37.9,0.0,12.6,140,0,10170.8,44.8,M5 straps at 2.7 um pitch; the hold stage buffered 1 input; signoff power and ir with partitions at 15.7 mW read VDD 1.62% VSS 1.65% (worst at the partitions' pins) and 372.5 mW; the release 1.2 layout
top_1_3,22e5f56,xru_top,final,31.8,0.0,10.0,124,0,10223.8,44.8,AXI slave takes core_rst_n at the pin as well; the hold stage buffered 19 inputs (12 xchg_in registers and 7 scan inputs of u_part0); signoff --release SIGNOFF PASS (setup +32.0 ps at SS hold +9.9 ps at FF IR VDD 1.63% VSS 1.66% 373.4 mW); the release 1.3 layout
