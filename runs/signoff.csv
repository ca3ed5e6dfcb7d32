name,figure,value
dibr,bench_pixels_per_clock,3.91
dibr,cell_area_um2,953872
dibr,core_area_um2,6.80032e+06
dibr,die_area_um2,6.864e+06
dibr,die_aspect,1.41818
dibr,excepted_endpoints,1420
dibr,exceptions,14
dibr,hold_slack_ns,0.044095
dibr,max_delays_ns,49.615
dibr,period_ns,9.615
dibr,power_mw,256.583
dibr,setup_slack_ns,0.506625
dibr,synth_cells,63301
dibr,timed_endpoints,69463
dibr,wire_length_um,5.09903e+06
