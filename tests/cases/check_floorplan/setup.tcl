set platform_dir /opt/orfs/flow/platforms/asap7
set lef_files [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set tap_master TAPCELL_ASAP7_75t_L
set macro_master fakeram_256x128
set macro_west_pattern *u_sram_lo*
set macro_east_pattern *u_sram_hi*
set macro_halo {1.08 1.08}
set macro_channel 8.1
set signal_layers {M2 M8}
set clock_layers {M4 M7}
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192
set scan_chains 8
set start_utilization 0.5
