set platform_dir /opt/orfs/flow/platforms/asap7
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {L SL R} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef
set site asap7sc7p5t
set core_margin 1.08
set macro_master fakeram_256x128
set macro_west_pattern *u_sram_lo*
set macro_east_pattern *u_sram_hi*
set macro_halo {1.08 1.08}
set macro_channel 8.1
set place_density 0.55
