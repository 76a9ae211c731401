set block embrasure_rf

# kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L SL R}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef

# corners, slow first
set liberty_files {}
foreach corner {SS FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    }
  }
  # regular Vt only for the clock gates of the RTL and the port driver of the constraints
  foreach group {INVBUF SEQ} {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_2*.lib*]]
  }
  # the fakeram view is typical only, so both corners read it
  lappend files $lib_dir/fakeram_256x128.lib
  dict set liberty_files $corner $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN*}
# the delay cells, barred with the other xp sizes, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# wires above M7 have no resistance in setRC, and clock wires estimate on M5
set upper_layer_rc {M8 8.4e-3 1.6e-1 M9 8.9e-3 1.6e-1}
set clock_wire_layer M5

# floorplan
# the starting utilization that the floorplan check expects within 1%: in the compact's fixed die, that of its
# netlist with scan flops
set start_utilization 0.55
set aspect_ratio 0.5
# compact outline: 85% of the 296.298 x 149.310 um die of releases 1.0 to 2.2, on the row and site grid
set die_area {0 0 274.158 137.16}
set core_margin 1.08
set macro_master fakeram_256x128
set macro_west_pattern *u_sram_lo*
set macro_east_pattern *u_sram_hi*
set macro_halo {1.08 1.08}
set macro_channel 8.1
set channel_mouth 6.0
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192

# signal pin regions: the north pins in thirds of the centre column, the south control pins within
# pin_south_centre of the middle, lane buses in their lane half, scan pins on the sides below the macros
set pin_groups {
  north_centre {clk rst_n iss_* err_* ls_wb_valid ls_wb_ready ls_wb_warp* ls_wb_reg* ls_wb_comp*}
  north_lanes {ls_wb_data* ls_wb_lane_mask*}
  south_centre {opr_valid opr_ready opr_comp* opr_warp* opr_dst* opr_tag* opr_last
    alu_wb_valid alu_wb_ready alu_wb_warp* alu_wb_reg* alu_wb_comp*}
  south_lanes {opr_a* opr_b* opr_c* opr_lane_mask* alu_wb_data* alu_wb_lane_mask*}
  sides {scan_*}
}
set pin_south_centre 12.0
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# power grid
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
# M8 carries the current across, so M6 only joins the stacked vias to M5 and is kept narrow for
# the horizontal routing over the macros
set m6_strap {0.16 5.4 0.513}
set m7_strap {0.032 10.752}
set m8_strap {1.6 5.4}
set m9_strap {1.6 10.8}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.52
# a plain buffer, not the smallest cell that buffers, which is a delay cell
set port_buffer BUFx2_ASAP7_75t_L
set scan_chains 16
# register clock gates: one size without the DC gates' full-width M2, at least this far apart (um) and
# within reach of their registers' middle
set register_gate_master ICGx5_ASAP7_75t_SL
set clock_gate_apart_x 3.0
set clock_gate_apart_y 2.7
set clock_gate_reach 12.0

# clock tree and repair
set macro_clock_pin clk
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cell_pattern BUF*
set clock_gate_pattern ICG*
# Clock report limits on the registers' spread and on the macros' mean against the registers' mean, as a
# share of the period. The report takes the period from the constraints that it reads.
set clock_limit_share 0.05
# The wrapper's gate (x1) takes 190 ps at SS to drive a macro's clock pin, the x2 gate 86 ps. No cell of the
# layout is at regular Vt, whose implant layers would enter the abstract.
set macro_clock_gate ICGx2_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
# a small buffer on the clock port for the macros' branch, since the top's driver sees its input
set macro_clock_root_buffer BUFx6f_ASAP7_75t_L
# Lead of the macros' clock pins at the placement estimate, and a first guess of the delay from the macros'
# buffer at the clock port through the gate. The clock stage feeds each group's buffer from the macros' buffer
# at the clock port and sizes it to clock the macros nearest this many ps ahead of the registers' mean arrival;
# with that one feed, the cost per um of wire (macro_clock_ps_per_um) chooses nothing. The placement estimate
# prices that branch above extraction at SS, and a change of the branch's delay at SS moves it at FF by a
# fraction of that change, so the clock report reads more lead than the aim, and more at FF than at SS. The
# aim is therefore set low, so that the lead at FF stays within the report's limit.
set macro_clock_lead 3
set macro_clock_gate_delay 130
set macro_clock_ps_per_um 0.5
set clock_max_skew 40
set clock_max_slew 50
set setup_margin 10
# On the endpoints that repair left within 5 ps of the margin, placement estimates read at most 3.6 ps
# more hold slack at FF than sign-off, so 10 ps leaves them at least 6 ps. Input ports share no clock path
# with their registers and read up to 15 ps more, so the clock stage repairs them to 20 ps.
set hold_margin 10
set port_hold_margin 20
set hold_buffer_percent 40
# relinking behind the tree: columns (um) that cut the flops of a tree leaf into pieces, and stretches
# (um) of a leg within which the later-clocked piece goes first
set scan_piece_width 20
set scan_stretch 4

# routing
set route_threads 8
# global-route estimates read at most 5.3 ps more hold slack than sign-off near the margin, 99.9% of
# them within 3.8 ps, so 10 ps leaves at least 4.7 ps
set route_hold_margin 10
set route_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
