name,figure,value
dibr,bench_pixels_per_clock,3.86
dibr,cell_area_um2,921025
dibr,core_area_um2,6.80032e+06
dibr,die_area_um2,6.864e+06
dibr,die_aspect,1.41818
dibr,excepted_endpoints,1428
dibr,exceptions,14
dibr,hold_slack_ns,0.120437
dibr,max_delays_ns,49.615
dibr,period_ns,9.615
dibr,power_mw,247.287
dibr,setup_slack_ns,0.240257
dibr,synth_cells,62018
dibr,timed_endpoints,69297
dibr,wire_length_um,4.86213e+06
