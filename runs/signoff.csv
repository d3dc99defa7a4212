name,figure,value
frangipani_drx,bench_turnaround_cycles,51354
frangipani_drx,cell_area_um2,2.32411e+06
frangipani_drx,core_area_um2,5.0795e+06
frangipani_drx,die_area_um2,5.18434e+06
frangipani_drx,excepted_endpoints,31676
frangipani_drx,exceptions,7
frangipani_drx,hold_slack_ns,0.026892
frangipani_drx,max_delays_ns,7.8
frangipani_drx,period_ns,7.8125
frangipani_drx,power_mw,40.4834
frangipani_drx,setup_slack_ns,0.170745
frangipani_drx,synth_cells,135036
frangipani_drx,timed_endpoints,116563
frangipani_drx,wire_length_um,1.00818e+07
