# layout constraints: the functional ones with scan_en left free, so that placement, the clock
# tree and hold repair also see the shift paths and the clock gates' test enables. Sign-off
# times each mode with its own constraints.
source constraints/embrasure_rf_func.sdc

unset_case_analysis [get_ports scan_en]
