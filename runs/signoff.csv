name,figure,value
sbuf,bench_ingress_rate,4
sbuf,bench_refill_latency_cycles,10
sbuf,bench_refill_rate,0.9961
sbuf,cell_area_um2,16981.4
sbuf,core_area_um2,57244.8
sbuf,die_area_um2,59360
sbuf,excepted_endpoints,692
sbuf,exceptions,20
sbuf,hold_slack_ns,0.003529
sbuf,max_delays_ns,0.9375
sbuf,period_ns,0.9375
sbuf,power_mw,123.58
sbuf,setup_slack_ns,-0.013735
sbuf,synth_cells,99696
sbuf,timed_endpoints,82815
sbuf,wire_length_um,1.16478e+06
