# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC "NAME=VALUE .." SOURCES..
lassign $argv top out sdc parameters
set sources [lrange $argv 4 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_thread_count $threads
file mkdir $out

# slow corner, LVT and SLVT
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
proc slow_libraries {vt} {
    lmap group {AO INVBUF OA SEQ SIMPLE} {
        lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0
    }
}
read_liberty [slow_libraries LVT]
read_liberty [slow_libraries SLVT]

# RVT only for the port driver and instantiated cells, never chosen
read_liberty [slow_libraries RVT]
read_liberty $lib_dir/fakeram_256x128.lib

# cells the flow does not take
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# flops only where a scan twin exists (DFFHQN to SDFH), and no latches
set_dont_use {DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# SLVT costs leakage, so timing alone brings it in; the derate leaves layout room on top of the SDC's
set_layout_estimate -figures {leak_price 0.5 derate 0.05}
set_reset_inputs rst_n

# registers stay by name and stored value, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

set cells [get_cells -hierarchical *]
set flops 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell $cells {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $name]} { incr flops }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set total [expr {[llength $cells] - $macros}]

set estimate [open $out/estimate.txt]
regexp {, slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate

set summary [open $out/summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / $total}]]"
puts $summary "worst_slack_estimate_ps [format %.1f $estimated_slack]"
puts $summary "worst_slack_ideal_ps [format %.1f [worst_slack -max]]"
close $summary
