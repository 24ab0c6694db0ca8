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
# The FIFO crossings need no bound here: with scan_en high no flop takes
# its functional input, and the exceptions would also cover shift paths
# between the same flops, whose hold checks are real.
source [file join [file dirname [info script]] cpg_top_resets.tcl]
