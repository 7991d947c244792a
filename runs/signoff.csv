name,figure,value
uluru_rake,bench_cycles,88655
uluru_rake,bench_finger_chips_per_chip,256
uluru_rake,bench_idle_end_ns,355602
uluru_rake,bench_idle_start_ns,142895
uluru_rake,bench_link_latency_cycles,9.81
uluru_rake,bench_workload_end_ns,568930
uluru_rake,bench_workload_start_ns,360599
uluru_rake,cell_area_um2,1.60337e+06
uluru_rake,core_area_um2,7.60122e+06
uluru_rake,die_area_um2,7.67767e+06
uluru_rake,excepted_endpoints,13941
uluru_rake,exceptions,29
uluru_rake,hold_slack_ns,0.05402
uluru_rake,max_delays_ns,53.563
uluru_rake,multicycles,3
uluru_rake,period_ns,9.042
uluru_rake,power_mw,259.583
uluru_rake,setup_slack_ns,-0.441186
uluru_rake,synth_cells,83294
uluru_rake,timed_endpoints,119678
uluru_rake,wire_length_um,1.17541e+07
