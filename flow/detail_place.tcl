# Detailed placement

source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Hold the spare clusters where they were legalized
# Repair after the tree may place the cells again, which spread the eight-pair
# tile's clusters up to 109 um from their grid centres. Firm cells stay put,
# and the tree builder and repair may still connect and size the spare flops
# and the quarter gates.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "place: $held spare cells held in place"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
