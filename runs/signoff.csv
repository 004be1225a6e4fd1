name,figure,value
ppu_lane,bench_busy_end_ns,7807
ppu_lane,bench_busy_start_ns,3944
ppu_lane,bench_cycles,12541
ppu_lane,bench_idle_end_ns,11827
ppu_lane,bench_idle_start_ns,9941
ppu_lane,bench_points_per_kcycle,500
ppu_lane,bench_points_per_kcycle_two_lanes,250
ppu_lane,cell_area_um2,7286.79
ppu_lane,core_area_um2,40783.5
ppu_lane,die_area_um2,41673.2
ppu_lane,excepted_endpoints,0
ppu_lane,exceptions,1
ppu_lane,hold_slack_ns,0.000633
ppu_lane,period_ns,0.943
ppu_lane,power_mw,51.8125
ppu_lane,setup_slack_ns,0.014312
ppu_lane,synth_cells,47761
ppu_lane,timed_endpoints,38943
ppu_lane,wire_length_um,424638
volcano_ppu,bench_busy_end_ns,7807
volcano_ppu,bench_busy_start_ns,3944
volcano_ppu,bench_cycles,12541
volcano_ppu,bench_idle_end_ns,11827
volcano_ppu,bench_idle_start_ns,9941
volcano_ppu,bench_points_per_kcycle,500
volcano_ppu,bench_points_per_kcycle_two_lanes,250
volcano_ppu,cell_area_um2,6306.08
volcano_ppu,core_area_um2,386521
volcano_ppu,die_area_um2,398618
volcano_ppu,excepted_endpoints,10572
volcano_ppu,exceptions,2
volcano_ppu,hold_slack_ns,0.003295
volcano_ppu,period_ns,0.943
volcano_ppu,power_mw,441.631
volcano_ppu,setup_slack_ns,0.011286
volcano_ppu,synth_cells,27148
volcano_ppu,timed_endpoints,53196
volcano_ppu,wire_length_um,1.16167e+06
