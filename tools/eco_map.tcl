# usage: gatesyn tools/eco_map.tcl PATCH.v OUT.v PERIOD_PS CELLS..
# maps the patch of a layout change at the slow corner, onto the kinds of the spare cells or, given
# the single word "flow", onto the cells that the layout flow may use
lassign $argv patch out period
set kinds [lrange $argv 3 end]

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
if {$kinds eq "flow"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* TIE*}
} else {
    set_dont_use *
    unset_dont_use $kinds
}
set_port_buffer -none

read_rtl -top eco_patch $patch
synthesize -period $period
write_netlist -noattr $out
report_cell_usage -flat
