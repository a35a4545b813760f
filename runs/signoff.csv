name,figure,value
fortepiano_ifc,bench_full_load_end_ns,49494.6
fortepiano_ifc,bench_full_load_start_ns,122.46
fortepiano_ifc,bench_idle_end_ns,4050.6
fortepiano_ifc,bench_idle_start_ns,282.6
fortepiano_ifc,bench_prg_cycles,96
fortepiano_ifc,bench_sym3_end_ns,49494.6
fortepiano_ifc,bench_sym3_start_ns,37154.4
fortepiano_ifc,cell_area_um2,4673.78
fortepiano_ifc,core_area_um2,158290
fortepiano_ifc,die_area_um2,160730
fortepiano_ifc,excepted_endpoints,8
fortepiano_ifc,exceptions,3
fortepiano_ifc,hold_slack_ns,0.004921
fortepiano_ifc,max_delays_ns,0.941
fortepiano_ifc,period_ns,0.941
fortepiano_ifc,power_mw,143.248
fortepiano_ifc,setup_slack_ns,-0.002492
fortepiano_ifc,synth_cells,20337
fortepiano_ifc,timed_endpoints,23468
fortepiano_ifc,wire_length_um,339873
ifc_carrier,bench_full_load_end_ns,49494.6
ifc_carrier,bench_full_load_start_ns,122.46
ifc_carrier,bench_idle_end_ns,4050.6
ifc_carrier,bench_idle_start_ns,282.6
ifc_carrier,bench_prg_cycles,96
ifc_carrier,bench_sym3_end_ns,49494.6
ifc_carrier,bench_sym3_start_ns,37154.4
ifc_carrier,cell_area_um2,13590.8
ifc_carrier,core_area_um2,33298.4
ifc_carrier,die_area_um2,34684.1
ifc_carrier,excepted_endpoints,0
ifc_carrier,exceptions,1
ifc_carrier,hold_slack_ns,0.006327
ifc_carrier,period_ns,0.941
ifc_carrier,power_mw,27.7572
ifc_carrier,setup_slack_ns,0.006274
ifc_carrier,synth_cells,80908
ifc_carrier,timed_endpoints,56052
ifc_carrier,wire_length_um,574311
