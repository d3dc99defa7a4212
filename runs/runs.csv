run,netlist,synth_cells,stage,clk_core_wns_ns,clk_core_tns_ns,clk_core_failing_endpoints,clk_fabric_wns_ns,hold_wns_ns,congestion_peak_pct,die_over_capacity_pct,drc,placed_cells,cell_area_um2,utilization_pct,setting,hold_fast_wns_ns,grt_overflow
place-1,ICI_STAGES=3,156046,placed,-2.247,-344.804,980,3.593,-0.673,106,0,,,2578021,68.5,outline and macros only,,
place-2,ICI_STAGES=3,156046,placed,-3.150,-2453.666,2704,2.158,-0.680,236,17,,,2602268,69.0,exclusive bank strips and a band-tall exclusive fence on the resampler's named cells,,
place-3,ICI_STAGES=3,156046,placed,-3.323,-2739.792,2926,3.316,-0.680,203,16,,,2607135,69.1,inclusive bank strips and the band-tall fence made inclusive,,
place-4,ICI_STAGES=3,156046,placed,-1.434,-616.221,1526,4.198,-0.680,125,3,,,2599551,68.9,inclusive bank strips and a square inclusive fence on the resampler's named cells,,
place-5,ICI_STAGES=1,121102,placed,-1.615,-133.665,303,3.967,-0.680,103,0,,135546,2005745,60.0,inclusive bank strips only,,
place-6,ICI_STAGES=1,121102,placed,-1.082,-243.012,882,4.693,-0.663,101,0,,135470,2005894,60.0,no bank strips (reference for place-5),,
place-7,ICI_STAGES=1,121102,placed,-2.418,-491.899,1312,3.845,-0.679,128,3,,136952,2022151,60.3,bank strips and a square exclusive fence on the resampler's named cells,,
place-8,ICI_STAGES=1,121258,placed,-1.780,-156.950,319,3.787,-0.680,99,0,,135247,2001679,59.9,bank strips; netlist with module paths in every cell name,,
place-9,ICI_STAGES=1,121258,placed,-4.506,-768.001,1194,2.013,-0.680,120,1,,137799,2034438,60.5,bank strips and an inclusive fence on all 55547 resampler cells,,
place-10,ICI_STAGES=1,121258,placed,-5.123,-682.435,1028,3.868,-0.681,118,1,,137673,2034779,60.5,bank strips and an exclusive fence on all 55547 resampler cells,,
place-11,ICI_STAGES=1,121113,placed,-2.254,-142.706,375,4.069,-0.681,102,0,,135189,2005073,60.0,bank strips only; current flow,,
place-12,ICI_STAGES=1,121113,placed and setup-repaired,-0.959,-104.050,246,3.792,0.034,,,,,2000180,59.9,place-11 followed by the flow's optional post-placement repair; a side branch that the clock tree stage does not read,,
place-13,ICI_STAGES=1,120972,placed,0.299,0.000,0,4.508,-0.672,105,0,,133831,1986779,59.7,outline widened to 3361.9 um (54.4% at the start) and the old arrangement; reference for the runs below,,
place-14,ICI_STAGES=1,120972,placed,-0.090,-0.331,6,3.779,-0.677,109,0,,133628,1984228,67.9,2:1 outline at 62% (3150.7 x 1576.3 um); arrangement B: FD0 and FD1 as before; CH0 and CH1 stacked west of band F with band C of 200 um,,
place-15,ICI_STAGES=1,120972,placed,-2.090,-126.108,152,3.818,-0.690,120,0,,133473,1983206,67.9,62% outline; arrangement A: CH0 (R90) and CH1 (R270) standing face to face west of band F,,
place-16,ICI_STAGES=1,120972,placed,-0.316,-0.636,4,3.810,-0.686,102,0,,133664,1986472,68.0,62% outline; arrangement C: FD0 (R90) and FD1 (R270) standing face to face across band F; CH pair as in B,,
place-17,ICI_STAGES=1,120972,placed,-0.423,-4.081,16,3.818,-0.683,122,0,,133578,1986158,67.9,arrangement B with band C of 300 um,,
place-18,ICI_STAGES=1,120972,placed,-0.169,-0.763,10,3.178,-0.687,111,0,,133469,1986086,67.9,arrangement B with band C of 130 um,,
place-19,ICI_STAGES=1,124348,placed,0.185,0.000,0,2.512,-0.680,112,0,,136900,2058195,67.9,arrangement B as the flow's default on the RTL of commit ab06cc7 (core 3184.32 x 1595.16 um),,
place-20,ICI_STAGES=1,124348,placed,0.199,0.000,0,2.161,-0.644,,,,,2060645,68,eight scan chains stitched by location after global placement; lockup latch in chain 0,,
cts-1,ICI_STAGES=1,124348,clock tree,0.165,,,,,,,,,,,trees balanced alone: clk_core 1.99 to 2.24 ns and clk_fabric 1.40 to 1.42 ns; figures of the repair with the flow constraints,0.033,
cts-2,ICI_STAGES=1,124348,clock tree,-1.031,,,,,,,,,,,seven buffers at the clk_fabric root (mean 2.25 against 2.19 ns); miss from scan_en_i to the clock gates in the flow constraints,0.030,
cts-3,ICI_STAGES=1,124348,clock tree,0.353,0.000,0,2.409,0.158,,,,,2097002,69,no setup repair from scan_en_i; 1377 hold buffers,0.031,
grt-1,ICI_STAGES=1,124348,global route,,,,,,,,,,,,placement reserve 0.65 0.50 0.15 0.15 0.15 on Metal2 to TopMetal1,,984 tracks
grt-2,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.55 0.40 0.15 0.10 0.05,,609 tracks
grt-3,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.45 0.30 0.10 0.05 0,,180 tracks
grt-4,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.40 0.20 0.10 0 0.01,,108 tracks
grt-5,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-4 with 0.10 on Metal2 and Metal3 over the halos,,759 tracks
grt-6,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.35 0.10 0.10 0 0,,97 tracks
grt-7,ICI_STAGES=1,124348,global route,-0.815,,15,,,,,,,,,grt-6 with 100 rounds; detoured nets,,69 tracks
grt-8,ICI_STAGES=1,124348,global route,0.319,0.000,0,2.189,0.179,,,,,2119268,69,reserve 0.30 0 0.05 0 0; the flow setting,0.046,17 gcells
grt-9,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-8 without timing-driven routing,,14 gcells
grt-10,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.25 0 0.05 0 0 without timing-driven routing,,16 gcells and 7 edges over tracks
grt-11,ICI_STAGES=1,124348,global route,,,,,,,,,,,,reserve 0.30 0 0 0 0 without timing-driven routing,,15 gcells and 4 edges over tracks
grt-12,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-8 with 0.15 on TopMetal1 and 0.05 on Metal5,,229 gcells
route-1,ICI_STAGES=1,124348,routed,0.292,0.000,0,,,,,0,,,,detailed route from grt-8 with fill; no router violation after five minutes,0.004,17 gcells
eco-1,ICI_STAGES=1,124348,routed and repaired,0.292,0.000,0,2.14,0.163,,,0,141593,2120311,69,make finish from the netlist; hold repair on the routed layout (142 buffers); shift mode +0.233 setup and +0.029 hold,0.029,17 gcells
eco-2,ICI_STAGES=1,124348,routed and repaired,0.100,0.000,0,2.140,0.190,,,0,141669,2121188,69,extraction scaled by corner as sign-off does (1.12 slow and 0.88 fast); repair of slew and capacitance and a shift-mode setup pass on the routed layout; shift mode +0.119 setup and +0.035 hold,0.035,17 gcells
eco-3,ICI_STAGES=1,124348,routed and repaired,0.247,0.000,0,2.048,0.190,,,0,141669,2121218,69,eco-2 with a setup margin of 0.25 ns on the routed layout; sign-off read eco-2 at -0.026 ns on u_bist.din_pin[24] to PB0; shift mode +0.270 setup,0.035,17 gcells
grt-13,ICI_STAGES=1,124979,global route,-1.196,-11.537,37,2.361,,174,,,,,,one BIST request set for each of the ten banks (commit cfcc9f9); CH strips grew to 12 rows each in band C,,47 gcells
grt-14,ICI_STAGES=1,124906,global route,0.286,0.000,0,2.309,,174,,,,,,CH0 and CH1 share one BIST request set (commit cba226b); run in a working tree that also held trial edits of the scan stitching and flow constraints,0.028,8 gcells
eco-4,ICI_STAGES=1,124906,routed and repaired,0.096,0.000,0,2.125,0.151,,,0,142933,2203915,71,make finish from grt-14; routed repair on the router's extraction and final report by sign-off's; sign-off slack check: setup met and fast hold -0.008 ns at u_chmem.wdata_q[15] (3 endpoints),-0.008,
grt-15,ICI_STAGES=1,124906,global route,-0.031,-0.053,2,2.298,0.166,180,,,,,,make finish from commit fd46542 in a clean checkout,0.019,6 gcells
eco-5,ICI_STAGES=1,124906,routed and repaired,0.160,0.000,0,2.045,0.201,,,0,143608,2207836,71,grt-15 routed; repair on sign-off's extraction with a setup margin of 0.1 ns (380 hold buffers); shift +0.122 setup and +0.039 hold,0.039,6 gcells
grt-16,ICI_STAGES=1,124348,global route,0.319,0.000,0,,,,,,,2119268,,committed flow of eco-3 rerun as the reference of runs/scan_hold.rst and runs/grt_overflow.rst,0.046,17 gcells
grt-17,ICI_STAGES=1,124348,global route,0.361,0.000,0,,,,,,,2115781,,scan_en_i kept at 0 in repair; chains restitched in leaf order after the tree,0.055,11 gcells
grt-18,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-17 with a 7.2 um gap between the channel pair and band F,,6 gcells
grt-19,ICI_STAGES=1,124348,global route,,,,,,,,,,,,gap of 14.4 um,,3 gcells
grt-20,ICI_STAGES=1,124348,global route,,,,,,,,,,,,gap of 14.4 um and band F of 600 um,,2 gcells
grt-21,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-20 with the soft-symbol ports at the south end of band F,,3 gcells
grt-22,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-20 with the soft-symbol ports south of FD1,,1 gcell
grt-23,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-22 with FD0 and FD1 14.4 um short of the east edge,,0 gcells
grt-24,ICI_STAGES=1,124348,global route,,,,,,,,,,,,grt-23 with band F back at 520 um,,5 gcells
grt-25,ICI_STAGES=1,124896,global route,-0.031,,,,,,,,,2204726,,committed flow on the shared BIST sets; reproduces grt-15,0.019,6 gcells
grt-26,ICI_STAGES=1,124896,global route,0.254,,,,,,,,,,,scan and floorplan fixes with a gap of 14.4 um,0.040,1 gcell
grt-27,ICI_STAGES=1,124896,global route,0.187,,,,,,,,,2196271,,scan and floorplan fixes with a gap of 21.6 um (MACRO_GAP_F); repeated with identical figures,0.037,0 gcells
eco-6,ICI_STAGES=1,124906,routed and repaired,0.182,0.000,0,1.932,0.159,247,,0,142777,2198314,71,make finish of commit 2894b05 in a clean checkout (global route as grt-27); hold buffers 3645 after the tree and 251 and 265 in the later repairs; shift +0.401 setup and +0.030 hold,0.030,0 gcells
grt-28,ICI_STAGES=1,124906,global route,0.183,0.000,0,2.041,0.111,225,,,,2200304,,placement of eco-6 with scan_en_i freed in repair and bounded by the shift budget (12 ns input delay and one 40 ns period); tree sized down to buf_1 and inv_1 with 721 fanout buffers; stopped at check-grt,0.028,1 gcell
grt-29,ICI_STAGES=1,124906,global route,0.193,0.000,0,1.795,0.127,151,,,,2231601,,grt-28 with a bound of one clk_core period on scan_en_i; 1083 enable endpoints short after the tree and 1863 setup buffers at global routing; dropped,0.036,1 gcell
eco-7,ICI_STAGES=1,124906,routed and repaired,0.101,0.000,0,2.039,0.129,225,,0,143271,2202215,71,make finish with GRT_ACCEPTED_OVERFLOW=1 from the placement of eco-6 (global route as grt-28); scan_en_i tree 3386 cells in 2 to 38 levels with shift slack +15.491 setup and +0.148 hold at the slow corner and +0.086 hold at the fast; shift +0.753 setup and +0.033 hold,0.033,1 gcell
r11-a,ICI_STAGES=1,124497,global route,0.344,0.000,0,,,,,,,,,first layout with the 28 new clock gates and the spare cells (make finish of commit afee0ba); stopped at check-grt on a congestion report left by an earlier build in the same folder,,stale report
r11-b,ICI_STAGES=1,124497,routed and repaired,0.252,0.000,0,0.804,0.184,244,,0,143640,,,r11-a rerun with stale reports removed; bank hold margin 0; clk_core mean insertion 2.250/0.976 ns slow/fast before the root trim and 2.135/0.955 after two trims,0.027,0 gcells
r11-c,ICI_STAGES=1,124497,routed and repaired,0.165,0.000,0,,0.021,181,,0,144159,,,one clock gate for each BIST request set; tree 0.25 ns early at the slow corner; root trim for the fast corner first: means 1.919/0.871 and 1.911/0.890 ns; accepted one gcell at capacity,0.021,1 gcell
r11-d,ICI_STAGES=1,124497,routed and repaired,0.165,0.000,0,,0.021,181,,0,144159,,,r11-c with the spare tie nets renamed apart from their tie cells,0.021,1 gcell
r11-e,ICI_STAGES=1,124497,global route,0.374,0.000,0,,,133,,,,,,spare flops hung on the clk_core port before the tree: tree mean 2.33 ns at placement against 1.79; stopped at check-grt,,2 gcells
r11-f,ICI_STAGES=1,124497,routed and repaired,0.103,0.000,0,,0.026,,,0,,,,spare flops joined to the nearest leaves after the tree; one joined a leaf ahead of a clock gate and set the views' earliest register to 0.382 ns at the fast corner,0.026,
r11-g,ICI_STAGES=1,124497,routed and repaired,0.133,0.000,0,2.110,0.140,171,,0,144157,,,release 1.1 layout: spare flops only on leaves that clock registers; means 1.986/0.884 and 1.911/0.891 ns slow/fast; shift +0.696 setup and +0.039 hold,0.039,0 gcells
r11-h,ICI_STAGES=1,124497,routed and repaired,0.120,0.000,0,2.185,0.160,234,,0,,,,each spare flop clocked through a buffer of its own beside it; means 1.974/0.885 and 1.925/0.888 ns slow/fast; the integration check found the hold of soft_re_o and soft_exp_o 0.045 and 0.012 ns short at the slow corner,0.021,0 gcells
r11-i,ICI_STAGES=1,124497,routed and repaired,0.120,0.000,0,2.185,0.160,234,,0,143335,,,release 1.1 layout: r11-h with 0.1 ns of hold margin on the core outputs in the routed repair; every port budget met; shift +0.859 setup and +0.021 hold,0.021,0 gcells
r11-j,ICI_STAGES=1,124497,routed and repaired,0.117,0.000,0,,,,,0,,,,release 1.1 layout: spare flops moved beside the leaf buffers they join (r11-i slowed 13 leaf clock pins to 334 ps); means 1.973/0.883 and 1.891/0.882 ns slow/fast; every port budget met,0.022,0 gcells
r12-a,ICI_STAGES=1,124497,routed and repaired,0.117,0.000,0,,,,,0,143561,,,release 1.1 layout: r11-j with fill shapes of 1.0 to 5.0 um 0.43 um from other metal (flow/fill_rules.py); fill covers Metal2 20.2% and Metal3 16.2% of the die against 3.8% and 4.2%; slack and views unchanged,0.022,0 gcells
r13-t1,ICI_STAGES=1,124497,metal-only ECO trial,,,,,,,,14768,143561,,,fix of the sync on r12-a with the detailed route's top layer at Metal3: 308 nets with wire above it routed anew and 352 nets changed; dropped,,
r13-t2,ICI_STAGES=1,124497,metal-only ECO trial,,,,,,,,0,143561,,,global route of the patch closed on Metal4 to TopMetal1: guides on Metal1 to Metal3 only but the detailed router still laid the patch's nets on Metal4 and Metal5; dropped,,
r13-t3,ICI_STAGES=1,124497,metal-only ECO trial,,,,,,,,176573,143561,,,blockages 0.6 um round every clock wire to keep the patch off the trees: pins shut; dropped,,
r13-t4,ICI_STAGES=1,124497,metal-only ECO trial,,,,,,,,39283,143561,,,blockages 0.6 um round the clock trunks on Metal3 and above: 249 nets moved; dropped,,
r13-t5,ICI_STAGES=1,124497,metal-only ECO trial,,,,,,,,0,143561,,,patch routed first and without timing under guides below Metal4: clknet_1_0_0_clk_fabric still +10.8 fF; dropped,,
r13-t6,ICI_STAGES=1,124497,routed and repaired,0.112,0.000,0,1.982,0.158,,,0,143561,2197661,,first release 1.2 layout: 13 spare muxes and 2 spare buffers; fill left 0.43 um only from the lifted shapes (six fill spacing markers in the density and extra-rules decks) and one buffer drove 12 muxes (fanout over 8 in the recorded run); replaced by r13-a,0.022,0 gcells
r13-a,ICI_STAGES=1,124497,routed and repaired,0.101,0.000,0,1.981,0.158,,,0,143561,2197661,,release 1.2 layout: r12-a with the fix of the sync from 13 spare muxes and 3 spare buffers in metal only (make metal-eco); 62 nets routed anew; fill 0.43 um from every wire that could move and 2 um from the data and launch clock nets of setup paths that grounded fill brings within 0.15 ns; means 1.975/0.883 and 1.904/0.890 ns slow/fast,0.022,0 gcells
r21-a,ICI_STAGES=1,129900,global route,0.317,0.000,0,2.381,,108,0,,,2272766,70.2,first release 2.0 layout on release 1.2's floorplan (make grt of the release 2.0 RTL); placement +0.119 ns on clk_core (u_pilot.state to its operand registers); tree of buffers alone (CTS-0934) at 2.083 to 2.346 ns; 2 gcells over the Metal2 and Metal4 reserve at the south-west corners of u_fdmem.u_bank1 and u_chmem.u_bank1,0.045,2 gcells
r21-b,ICI_STAGES=1,129900,placement,0.119,0.000,0,2.576,,108,0,,,,70.2,r21-a with blockages at 50% density 40 um beside both corners; placement unchanged to the last digit; dropped,,2 gcells
r21-c,ICI_STAGES=1,129900,placement,,,,,,,,,,,,the estimator in an inclusive region outside the pocket south of FD1's second bank; detailed placement failed (DPL-0036) where the region overlapped the banks' register strips; dropped,,
r21-d,ICI_STAGES=1,129900,placement,-5.672,-1303.805,837,2.009,,896,,,,,,r21-c with the strips cut out of the region; the placer kept all other cells out of it as from a fence; dropped,,
r21-e,ICI_STAGES=1,129900,routed,,,,,,,,0,,,,r21-a routed with GRT_ACCEPTED_OVERFLOW=2: no violation after antenna repair; the routed means 2.278/0.988 ns (clk_core) and 2.300/1.029 ns (clk_fabric) lay past what the root trim takes out; the repair was stopped,,2 gcells
r21-f,ICI_STAGES=1,129900,routed and repaired,0.115,0.000,0,,0.180,,,0,,,,tree built from release 1.2's inverters and buffers (CTS_CELLS) at 1.786 to 2.032 ns at placement; global route +0.331 setup and +0.041 hold with 1 gcell over the reserve; trim fast corner first: means 1.977/0.895 and 1.941/0.880 ns slow/fast,0.023,1 gcell
r21-g,ICI_STAGES=1,129900,routed and repaired,0.115,0.000,0,,0.180,,,0,,,,r21-f with the trim weighing both corners alike: means 1.977/0.895 and 1.911/0.877 ns slow/fast; the trim reached no size of clk_core's tree because its root is an inverter,0.023,1 gcell
r21-h,ICI_STAGES=1,129890,routed and repaired,0.109,0.000,0,,0.180,,,0,149974,2261950,70.2,release 2.0 layout (make finish of the release 2.0 RTL): trim of both corners down to the first branches; means 1.972/0.893 and 1.915/0.880 ns slow/fast; fill kept off 310 critical nets; recorded run: every check passes but the power goal (40.684 mW); shift +2.749 setup and +0.022 hold,0.022,1 gcell
r27-a,ICI_STAGES=1,132298,routed and repaired,,,,,,162,0,0,,,70.6,mended release 2.0 RTL (make finish): 18 spare flops on register leaves and 26 on 4 leaf buffers of their own; global route +0.232 setup and +0.036 hold with 11 gcells over the Metal2 and Metal4 reserve and no edge over the tracks; trim at eight levels stopped after an hour in its first round,,11 gcells
r27-b,ICI_STAGES=1,132298,routed and repaired,0.004,0.000,0,2.246,0.126,,,0,,,70.6,r27-a with the trim at five levels: means 1.972/0.879 and 1.919/0.871 ns slow/fast; u_bist.rdata_q[51] at +0.004 after the second trim,0.030,11 gcells
r27-c,ICI_STAGES=1,132298,routed and repaired,0.010,0.000,0,2.246,0.126,,,0,,,70.6,r27-b with setup repair after the second trim (no move gained enough); sign-off electrical failed on one u_pilot net (3.166 ns against 2.507),0.030,11 gcells
r27-d,ICI_STAGES=1,132298,routed and repaired,0.013,0.000,0,2.246,,,,0,,,70.6,r27-c with a buffer after the driver of each net over a limit (a full repair_design there broke reset recovery by 0.505 ns); sign-off electrical failed on 5 slew and 2 capacitance pins of nets moved by that routing,0.029,11 gcells
r27-e,ICI_STAGES=1,132298,routed and repaired,0.021,0.000,0,2.246,0.129,,,0,,,70.6,r27-d with the limits repaired in rounds until no net is over (1; 2 and 1 nets) and slews held to 90% of the limit; sign-off electrical passed; the fill timing check failed at -0.015 ns on u_pilot.slot[0][27] and u_bist.rdata_q[51],0.030,11 gcells
r27-f,ICI_STAGES=1,132298,routed and repaired,0.048,0.000,0,,0.127,,,0,,2293180,70.6,release 2.0 layout of the mended RTL (make finish): slews held to 72% of the limit in the limit rounds (33 nets buffered) and fill kept 3 um from critical wires; means 1.973/0.879 and 1.919/0.871 ns slow/fast; fill timing +0.031 ns; recorded run SIGNOFF OPEN on the power goal alone (40.591 mW),0.033,11 gcells
r32-a,ICI_STAGES=1,134373,routed and repaired,,,,,,,,0,,,71.4,band-edge RTL (make finish): global route +0.195 setup with 1 gcell over the reserve; the tree builder strung five single inverters from clk_core's port (routed means 2.269/0.961 and 2.268/1.032 ns before the trim); the trim left clk_core +21/+39 ps; the ECO stopped in its limit rounds on bist_rdata_o[30] (2.21 ns from a buf_2 2 mm away),,1 gcell
r32-b,ICI_STAGES=1,134373,routed,,,,,,,,0,,,71.4,r32-a with limit buffers halfway to the loads and the trim's error split along the port buffer's ratio: clk_core stuck at +69/+35 ps in the estimate; stopped,,1 gcell
r32-c,ICI_STAGES=1,134373,routed,,,,,,,,0,,,71.4,r32-b with inverter pairs out of the chain tried in the routed trim: the trials judged moved loads on stale wires and clk_core went to +338/+146 ps in the estimate; stopped,,1 gcell
r32-d,ICI_STAGES=1,134373,routed,,,,,,,,0,,,71.4,r32-c with the pairs taken out at the tree stage instead (clk_core 2.236 to 2.133 ns at placement; routed 1.984/0.886 ns before the trim); the trim stopped clk_fabric 12/9 ps early in the estimate; stopped,,1 gcell
r32-e,ICI_STAGES=1,134373,routed,,,,,,,,0,,,71.4,r32-d with earliness counted as far as whole port buffers leave it: clk_fabric routed 1.894/0.891 ns after the first round and no move left; stopped,,1 gcell
r32-f,ICI_STAGES=1,134373,routed,,,,,,,,0,,,71.4,r32-e judged by the corner errors once the split error sees no gain: clk_fabric still 11 ps early in the estimate; stopped,,1 gcell
r32-g,ICI_STAGES=1,134373,routed and repaired,-0.129,,,,0.021,,,0,,,71.4,r32-f with the trim sizing 5 branching levels below single chains (at most 32 cells): means 1.978/0.886 and 1.904/0.893 ns after two rounds; setup -0.129 ns after the limit rounds on u_pilot's accumulator paths (0.3 ns of launch-capture skew),,1 gcell
r32-h,ICI_STAGES=1,134373,routed and repaired,-0.096,-0.689,11,,0.021,,,0,,2330746,71.4,release 2.0 layout of the band-edge RTL (make finish): r32-g with one more setup repair after the limit rounds (1% of the period priced at 10% of area); means 1.978/0.886 and 1.904/0.894 ns slow/fast; setup -0.096 ns on u_pilot's accumulator and operand paths; recorded run SIGNOFF FAIL on the mutants check's own baseline run (R2.0-13) with slack and power (41.052 mW) open,0.021,1 gcell
r35-a,ICI_STAGES=1,134984,global route,0.072,,,,,174,,,,,,four-tap RTL (dba9279) placed as r32-h: chain head against FD1's south bank and canceller north of FD1; streams over CH0 on TopMetal1; stopped,,146 gcells
r35-b,ICI_STAGES=1,,placed,-4.087,-459.706,400,,,,,,,,,842fd44 with the canceller gate: canceller in two inclusive boxes below and between FD1's banks; split around the south bank; stopped,,
r35-c,ICI_STAGES=1,,placed,,,,,,,,,,,,canceller in one inclusive box over FD1's south bank and its register strip: detailed placement failed (DPL-0036),,
r35-d,ICI_STAGES=1,,global route,,,,,,208,,,,,,842fd44 with the canceller gate placed free: chain head across the passage beside FD1's south bank; global routing stopped (GRT-0116),,
r35-e,ICI_STAGES=1,,placed,-5.367,-2025.541,834,,,490,,,,,,chain head in three inclusive boxes south of west of and between the channel banks; global routing stopped (GRT-0232),,
r35-f,ICI_STAGES=1,,global route,,,,,,,,,,,,unit anchors set before the flow's placement: no effect since it starts from the centre; as r35-d,,
r35-g,ICI_STAGES=1,,global route,-1.957,-25.894,63,,,184,,,,,,anchors at r32-h's unit centres and an incremental placement from them: canceller split around FD1's south bank,,44 gcells
r35-h,ICI_STAGES=1,,global route,0.024,,,,,194,,,,,,anchors: chain head west of the channel banks (1500 800) and canceller (2900 800),,398 gcells
r35-i,ICI_STAGES=1,,global route,-4.007,,,,,233,,,,,,anchors at r35-a's unit centres,,507 gcells
r35-j,ICI_STAGES=1,135046,routed and repaired,0.171,0.000,0,,0.027,178,,0,155463,2324114,71.3,release 2.0 layout of the four-tap RTL with the canceller gate (make finish): anchors chain head (2045 435) canceller (2840 810) output stage (3100 130) with the transform engine resampler and sync at r32-h's centres; means 2.042/0.936 (clk_core open) and 1.904/0.892 ns; setup +0.171 ns; recorded run SIGNOFF FAIL on electrical (scan_in_i[2] lost its port buffer) and on the mutants check's stale pending row with power (40.483 mW) open,0.027,4 gcells
r35-k,ICI_STAGES=1,135046,global route,0.159,,,,,,,,,,,5d112a5: anchors chain head at the channel banks' gap (2350 800) canceller (2950 800) output stage (3100 130),,45 gcells
r35-l,ICI_STAGES=1,135046,clock tree,,,,,,,,,,,,r35-j with the tree stage allowed to leave the slow mean up to 0.1 and then 0.3 ns below its target when taking out a pair of root inverters: no pair taken out since each pair's removal made the mean later (the four inverters repeat the 1.5 mm wire from the port); stopped and not kept,,
r35-m,ICI_STAGES=1,135046,routed,,,,,,136,,0,,,,r35-j with clock nets routed on Metal4 to TopMetal1: routed means 2.154/0.927 ns against r35-j's 2.152/0.926; stopped and not kept,,3 gcells
