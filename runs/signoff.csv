name,figure,value
pxe_encoder,bench_decision_cycles,6
pxe_encoder,bench_detect_pixels_per_cycle,4
pxe_encoder,bench_plane_cycles,48
pxe_encoder,cell_area_um2,1.3784e+06
pxe_encoder,core_area_um2,3.69109e+06
pxe_encoder,die_area_um2,3.8629e+06
pxe_encoder,excepted_endpoints,346
pxe_encoder,exceptions,16
pxe_encoder,hold_slack_ns,0.051885
pxe_encoder,max_delays_ns,8
pxe_encoder,period_ns,8.474
pxe_encoder,power_mw,102.496
pxe_encoder,setup_slack_ns,0.996607
pxe_encoder,synth_cells,47538
pxe_encoder,timed_endpoints,57400
pxe_encoder,wire_length_um,4.03797e+06
pxe_encoder_a1,bench_decision_cycles,6
pxe_encoder_a1,bench_detect_pixels_per_cycle,4
pxe_encoder_a1,bench_plane_cycles,48
pxe_encoder_a1,cell_area_um2,1.3784e+06
pxe_encoder_a1,core_area_um2,3.69109e+06
pxe_encoder_a1,die_area_um2,3.8629e+06
pxe_encoder_a1,excepted_endpoints,346
pxe_encoder_a1,exceptions,16
pxe_encoder_a1,hold_slack_ns,0.051885
pxe_encoder_a1,max_delays_ns,8
pxe_encoder_a1,period_ns,8.474
pxe_encoder_a1,power_mw,102.497
pxe_encoder_a1,setup_slack_ns,0.996607
pxe_encoder_a1,synth_cells,47719
pxe_encoder_a1,timed_endpoints,57408
pxe_encoder_a1,wire_length_um,4.0412e+06
pxe_encoder_b0,bench_decision_cycles,6
pxe_encoder_b0,bench_detect_pixels_per_cycle,4
pxe_encoder_b0,bench_plane_cycles,48
pxe_encoder_b0,bench_refine1_subblock_cycles,69.3
pxe_encoder_b0,bench_refine1_tile_cycles,292.7
pxe_encoder_b0,bench_refine2_subblock_cycles,93
pxe_encoder_b0,bench_sweep_detect_pixels_per_cycle,1.327
pxe_encoder_b0,bench_sweep_refine_subblock_cycles,92.2
pxe_encoder_b0,cell_area_um2,1.75476e+06
pxe_encoder_b0,core_area_um2,3.69109e+06
pxe_encoder_b0,die_area_um2,3.8629e+06
pxe_encoder_b0,excepted_endpoints,354
pxe_encoder_b0,exceptions,16
pxe_encoder_b0,hold_slack_ns,0.027503
pxe_encoder_b0,max_delays_ns,8
pxe_encoder_b0,period_ns,8.474
pxe_encoder_b0,power_mw,120.909
pxe_encoder_b0,setup_slack_ns,0.946168
pxe_encoder_b0,synth_cells,68456
pxe_encoder_b0,timed_endpoints,69723
pxe_encoder_b0,wire_length_um,5.7059e+06
pxe_encoder_c0,bench_decision_cycles,6
pxe_encoder_c0,bench_detect_pixels_per_cycle,4
pxe_encoder_c0,bench_plane_cycles,48
pxe_encoder_c0,bench_refine1_subblock_cycles,69.3
pxe_encoder_c0,bench_refine1_tile_cycles,292.7
pxe_encoder_c0,bench_refine2_subblock_cycles,93
pxe_encoder_c0,bench_sweep_detect_pixels_per_cycle,1.327
pxe_encoder_c0,bench_sweep_refine_subblock_cycles,92.2
pxe_encoder_c0,cell_area_um2,1.78061e+06
pxe_encoder_c0,core_area_um2,3.69109e+06
pxe_encoder_c0,die_area_um2,3.8629e+06
pxe_encoder_c0,excepted_endpoints,354
pxe_encoder_c0,exceptions,16
pxe_encoder_c0,hold_slack_ns,0.067022
pxe_encoder_c0,max_delays_ns,8
pxe_encoder_c0,period_ns,8.474
pxe_encoder_c0,power_mw,72.8775
pxe_encoder_c0,setup_slack_ns,0.854351
pxe_encoder_c0,synth_cells,67251
pxe_encoder_c0,timed_endpoints,70495
pxe_encoder_c0,wire_length_um,5.70368e+06
pxe_encoder_d0,bench_decision_cycles,6
pxe_encoder_d0,bench_detect_pixels_per_cycle,4
pxe_encoder_d0,bench_large_refine1_tile_cycles,292
pxe_encoder_d0,bench_plane_cycles,48
pxe_encoder_d0,bench_refine1_subblock_cycles,69.3
pxe_encoder_d0,bench_refine1_tile_cycles,293.6
pxe_encoder_d0,bench_refine2_subblock_cycles,93.1
pxe_encoder_d0,bench_sweep_detect_pixels_per_cycle,1.327
pxe_encoder_d0,bench_sweep_refine_subblock_cycles,92.1
pxe_encoder_d0,cell_area_um2,1.68787e+06
pxe_encoder_d0,core_area_um2,4.73457e+06
pxe_encoder_d0,die_area_um2,4.92891e+06
pxe_encoder_d0,excepted_endpoints,354
pxe_encoder_d0,exceptions,16
pxe_encoder_d0,hold_slack_ns,0.027677
pxe_encoder_d0,max_delays_ns,8
pxe_encoder_d0,period_ns,8.474
pxe_encoder_d0,power_mw,82.4663
pxe_encoder_d0,setup_slack_ns,0.127518
pxe_encoder_d0,synth_cells,63029
pxe_encoder_d0,timed_endpoints,67941
pxe_encoder_d0,wire_length_um,4.99689e+06
