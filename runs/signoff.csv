name,figure,value
sbuf,bench_ingress_rate,4
sbuf,bench_refill_latency_cycles,10
sbuf,bench_refill_rate,0.9961
sbuf,cell_area_um2,16460
sbuf,core_area_um2,56190.6
sbuf,die_area_um2,58286.3
sbuf,excepted_endpoints,692
sbuf,exceptions,20
sbuf,hold_slack_ns,-0.077375
sbuf,max_delays_ns,0.9375
sbuf,period_ns,0.9375
sbuf,power_mw,116.669
sbuf,setup_slack_ns,-0.072969
sbuf,synth_cells,92915
sbuf,timed_endpoints,81768
sbuf,wire_length_um,1.13403e+06
