# Register kit setup

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Read the tile's layout
# A database holds the technology and the cells. A DEF is read over the LEFs
# of the IHP kit instead, for a release of OpenROAD older than the one that
# wrote the database, which cannot read it.
if {![info exists ::env(FLOW_IN)]} {
  error "FLOW_IN must name the tile's database or DEF"
}
if {[file extension $::env(FLOW_IN)] eq ".def"} {
  set lef_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
  read_lef $lef_folder/sg13g2_tech.lef
  read_lef $lef_folder/sg13g2_stdcell.lef
  read_def $::env(FLOW_IN)
} else {
  read_db $::env(FLOW_IN)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "register kit: [$block getName] read from $::env(FLOW_IN)"
