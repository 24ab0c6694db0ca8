# Extraction at the timing corners

# Extract the routed wires and read them at each loaded corner
# The kit's extraction rules are nominal. The slow and fast files scale the
# capacitance by the spread of the kit's maximum and minimum rule sets, 12%
# each way, as the sign-off timing does.
proc read_extracted_parasitics {corners folder stem} {
  extract_parasitics -ext_model_file $::kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $folder/$stem.spef
  foreach corner $corners {
    set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set source [open $folder/$stem.spef]
    set target [open $folder/${stem}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
        set line "*C_UNIT [expr {$scale * $spread}] $unit"
      }
      puts $target $line
    }
    close $source
    close $target
    if {[llength $corners] > 1} {
      read_spef -corner $corner $folder/${stem}_$corner.spef
    } else {
      read_spef $folder/${stem}_$corner.spef
    }
  }
  file delete $folder/$stem.spef
}
