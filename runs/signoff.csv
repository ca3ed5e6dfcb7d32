name,figure,value
dibr,bench_pixels_per_clock,3.91
dibr,cell_area_um2,951362
dibr,core_area_um2,6.80032e+06
dibr,die_area_um2,6.864e+06
dibr,die_aspect,1.41818
dibr,excepted_endpoints,1420
dibr,exceptions,14
dibr,hold_slack_ns,0.074741
dibr,max_delays_ns,49.615
dibr,period_ns,9.615
dibr,power_mw,256.23
dibr,setup_slack_ns,0.622561
dibr,synth_cells,63301
dibr,timed_endpoints,69463
dibr,wire_length_um,5.09514e+06
dibr_eco,bench_pixels_per_clock,3.91
dibr_eco,cell_area_um2,956630
dibr_eco,core_area_um2,6.80032e+06
dibr_eco,die_area_um2,6.864e+06
dibr_eco,die_aspect,1.41818
dibr_eco,eco_changed_cells_pct,4.14574
dibr_eco,excepted_endpoints,1420
dibr_eco,exceptions,14
dibr_eco,hold_slack_ns,0.066808
dibr_eco,max_delays_ns,49.615
dibr_eco,period_ns,9.615
dibr_eco,power_mw,260.188
dibr_eco,setup_slack_ns,0.366777
dibr_eco,synth_cells,63301
dibr_eco,timed_endpoints,69463
dibr_eco,wire_length_um,5.09531e+06
dibr_revb,bench_pixels_per_clock,3.91
dibr_revb,cell_area_um2,917052
dibr_revb,core_area_um2,6.80032e+06
dibr_revb,die_area_um2,6.864e+06
dibr_revb,die_aspect,1.41818
dibr_revb,excepted_endpoints,1420
dibr_revb,exceptions,14
dibr_revb,hold_slack_ns,0.028012
dibr_revb,max_delays_ns,49.615
dibr_revb,period_ns,9.615
dibr_revb,power_mw,234.772
dibr_revb,setup_slack_ns,0.135333
dibr_revb,synth_cells,62786
dibr_revb,timed_endpoints,69403
dibr_revb,wire_length_um,4.99908e+06
