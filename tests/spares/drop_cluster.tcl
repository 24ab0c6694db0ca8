# Layout with one spare cluster missing

source flow/setup.tcl

# Remove every cell of the cluster that CHECK_CLUSTER names
set removed 0
foreach inst [$block getInsts] {
  if {[string match "$::env(CHECK_CLUSTER)_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no cell of $::env(CHECK_CLUSTER) to remove"
}
puts "spares: removed $removed cells of $::env(CHECK_CLUSTER)"

write_db $::env(FLOW_OUT)
