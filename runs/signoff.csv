name,figure,value
frangipani_drx,bench_turnaround_cycles,48871
frangipani_drx,cell_area_um2,2.19766e+06
frangipani_drx,core_area_um2,5.0795e+06
frangipani_drx,die_area_um2,5.18434e+06
frangipani_drx,excepted_endpoints,31322
frangipani_drx,exceptions,7
frangipani_drx,hold_slack_ns,0.021652
frangipani_drx,max_delays_ns,7.8
frangipani_drx,period_ns,7.8125
frangipani_drx,power_mw,37.8646
frangipani_drx,setup_slack_ns,0.101798
frangipani_drx,synth_cells,124286
frangipani_drx,timed_endpoints,115322
frangipani_drx,wire_length_um,8.73346e+06
