name,figure,value
dibr,bench_pixels_per_clock,3.91
dibr,cell_area_um2,957859
dibr,core_area_um2,6.80032e+06
dibr,die_area_um2,6.864e+06
dibr,die_aspect,1.41818
dibr,excepted_endpoints,1480
dibr,exceptions,14
dibr,hold_slack_ns,0.055452
dibr,max_delays_ns,49.615
dibr,period_ns,9.615
dibr,power_mw,257.594
dibr,setup_slack_ns,0.407178
dibr,synth_cells,63013
dibr,timed_endpoints,69438
dibr,wire_length_um,4.91495e+06
dibr_eco,bench_pixels_per_clock,3.91
dibr_eco,cell_area_um2,962129
dibr_eco,core_area_um2,6.80032e+06
dibr_eco,die_area_um2,6.864e+06
dibr_eco,die_aspect,1.41818
dibr_eco,eco_changed_cells_pct,3.40845
dibr_eco,excepted_endpoints,1480
dibr_eco,exceptions,14
dibr_eco,hold_slack_ns,0.066025
dibr_eco,max_delays_ns,49.615
dibr_eco,period_ns,9.615
dibr_eco,power_mw,261.46
dibr_eco,setup_slack_ns,0.109288
dibr_eco,synth_cells,63013
dibr_eco,timed_endpoints,69438
dibr_eco,wire_length_um,4.91387e+06
dibr_revb,bench_pixels_per_clock,3.91
dibr_revb,cell_area_um2,931939
dibr_revb,core_area_um2,6.80032e+06
dibr_revb,die_area_um2,6.864e+06
dibr_revb,die_aspect,1.41818
dibr_revb,excepted_endpoints,1480
dibr_revb,exceptions,14
dibr_revb,hold_slack_ns,0.021889
dibr_revb,max_delays_ns,49.615
dibr_revb,period_ns,9.615
dibr_revb,power_mw,237.176
dibr_revb,setup_slack_ns,0.05576
dibr_revb,synth_cells,61196
dibr_revb,timed_endpoints,69412
dibr_revb,wire_length_um,4.83114e+06
