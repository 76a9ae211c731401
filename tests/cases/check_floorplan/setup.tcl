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
set die_area {0 0 160.0 97.0}
set pin_groups {
  north_centre {clk rst_n iss_* err_* ls_wb_valid ls_wb_ready ls_wb_warp* ls_wb_reg* ls_wb_comp*}
  north_lanes {ls_wb_data* ls_wb_lane_mask*}
  south_centre {opr_valid opr_ready opr_comp* opr_warp* opr_dst* opr_tag* opr_last
    alu_wb_valid alu_wb_ready alu_wb_warp* alu_wb_reg* alu_wb_comp*}
  south_lanes {opr_a* opr_b* opr_c* opr_lane_mask* alu_wb_data* alu_wb_lane_mask*}
  sides {scan_*}
}
set pin_south_centre 12.0
