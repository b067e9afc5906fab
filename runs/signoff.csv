name,figure,value
sbuf,bench_ingress_rate,4
sbuf,bench_refill_latency_cycles,10
sbuf,bench_refill_rate,0.9961
sbuf,cell_area_um2,16646.8
sbuf,core_area_um2,56288
sbuf,die_area_um2,58385.4
sbuf,excepted_endpoints,692
sbuf,exceptions,20
sbuf,hold_slack_ns,-0.090089
sbuf,max_delays_ns,0.9375
sbuf,period_ns,0.9375
sbuf,power_mw,117.014
sbuf,setup_slack_ns,-0.065009
sbuf,synth_cells,93206
sbuf,timed_endpoints,81768
sbuf,wire_length_um,1.14027e+06
