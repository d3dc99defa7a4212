run,netlist,synth_cells,stage,clk_core_wns_ns,clk_core_tns_ns,clk_core_failing_endpoints,clk_fabric_wns_ns,hold_wns_ns,congestion_peak_pct,die_over_capacity_pct,drc,placed_cells,cell_area_um2,utilization_pct,setting
place-1,ICI_STAGES=3,156046,placed,-2.247,-344.804,980,3.593,-0.673,106,0,,,2578021,68.5,outline and macros only
place-2,ICI_STAGES=3,156046,placed,-3.150,-2453.666,2704,2.158,-0.680,236,17,,,2602268,69.0,exclusive bank strips and a band-tall exclusive fence on the resampler's named cells
place-3,ICI_STAGES=3,156046,placed,-3.323,-2739.792,2926,3.316,-0.680,203,16,,,2607135,69.1,inclusive bank strips and the band-tall fence made inclusive
place-4,ICI_STAGES=3,156046,placed,-1.434,-616.221,1526,4.198,-0.680,125,3,,,2599551,68.9,inclusive bank strips and a square inclusive fence on the resampler's named cells
place-5,ICI_STAGES=1,121102,placed,-1.615,-133.665,303,3.967,-0.680,103,0,,135546,2005745,60.0,inclusive bank strips only
place-6,ICI_STAGES=1,121102,placed,-1.082,-243.012,882,4.693,-0.663,101,0,,135470,2005894,60.0,no bank strips (reference for place-5)
place-7,ICI_STAGES=1,121102,placed,-2.418,-491.899,1312,3.845,-0.679,128,3,,136952,2022151,60.3,bank strips and a square exclusive fence on the resampler's named cells
place-8,ICI_STAGES=1,121258,placed,-1.780,-156.950,319,3.787,-0.680,99,0,,135247,2001679,59.9,bank strips; netlist with module paths in every cell name
place-9,ICI_STAGES=1,121258,placed,-4.506,-768.001,1194,2.013,-0.680,120,1,,137799,2034438,60.5,bank strips and an inclusive fence on all 55547 resampler cells
place-10,ICI_STAGES=1,121258,placed,-5.123,-682.435,1028,3.868,-0.681,118,1,,137673,2034779,60.5,bank strips and an exclusive fence on all 55547 resampler cells
place-11,ICI_STAGES=1,121113,placed,-2.254,-142.706,375,4.069,-0.681,102,0,,135189,2005073,60.0,bank strips only; current flow
place-12,ICI_STAGES=1,121113,placed and setup-repaired,-0.959,-104.050,246,3.792,0.034,,,,,2000180,59.9,place-11 followed by the flow's optional post-placement repair; a side branch that the clock tree stage does not read
