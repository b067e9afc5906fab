name,figure,value
sbuf,bench_ingress_rate,4
sbuf,bench_refill_latency_cycles,10
sbuf,bench_refill_rate,0.9961
sbuf,cell_area_um2,16954.7
sbuf,core_area_um2,56939.5
sbuf,die_area_um2,59049.1
sbuf,excepted_endpoints,692
sbuf,exceptions,20
sbuf,hold_slack_ns,0.0014
sbuf,max_delays_ns,0.9375
sbuf,period_ns,0.9375
sbuf,power_mw,122.399
sbuf,setup_slack_ns,0.004808
sbuf,synth_cells,98730
sbuf,timed_endpoints,81768
sbuf,wire_length_um,1.20992e+06
