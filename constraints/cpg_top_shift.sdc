# Top, scan shift mode

set sample_period 40.0
set fabric_period 40.0
source [file join [file dirname [info script]] cpg_top_clocks.tcl]

# Open every clock gate and pass the reset pins around their synchronizers,
# because the chains must shift on every edge with the resets held by the
# tester.
set_case_analysis 1 [get_ports test_mode]

# Put every flop on its scan input, because this mode times the shift
# alone and the tester holds scan_en high throughout it.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cpg_top_ports.tcl]
# Bound the FIFO crossings as in functional mode. The scan flops still check
# their functional input against the other clock, and no chain joins the two
# clocks, so these exceptions cover no shift path.
source [file join [file dirname [info script]] cpg_top_crossings.tcl]
source [file join [file dirname [info script]] cpg_top_resets.tcl]
