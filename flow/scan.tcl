# Scan tracing

# Scan twins of the plain flops
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set inputs {}
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[$gate findITerm CLK] ne "NULL"} {
      set iterm [$gate findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Find the cell that drives a pin, looking through buffers
proc source_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set iterm [$inst findITerm A]
  }
  return [list none ""]
}

# Tell whether a flop is the first stage of a synchronizer
proc first_stage {inst domain} {
  global asynchronous_ports
  lassign [source_of [$inst findITerm D]] kind source
  switch $kind {
    port {
      return [expr {$source in $asynchronous_ports}]
    }
    cell {
      set master [[$source getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        lassign [source_of [$inst findITerm RESET_B]] reset_kind reset_source
        return [expr {$reset_kind eq "port" && $reset_source in $asynchronous_ports}]
      }
      set clock [$source findITerm CLK]
      if {[string match sg13g2_*df* $master] && $clock ne "NULL"} {
        return [expr {[clock_port $clock] ne $domain}]
      }
    }
  }
  return 0
}

# List the scan flops of each clock domain
proc scan_flops {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
  }
  return $domains
}
