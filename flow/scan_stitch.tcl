# Scan stitching

source flow/setup.tcl
source flow/scan.tcl

# Remove a buffer or tie cell that no longer drives anything
proc remove_unloaded {inst} {
  if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Order a strip of flops up its west half and down its east half
proc strip_order {strip} {
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

set domains [scan_flops]
set buffer_master [$db findMaster sg13g2_buf_1]
set gate_master [$db findMaster sg13g2_and2_1]
set scan_enable [$block findNet scan_en]
foreach {domain chains} $scan_domains {
  if {![dict exists $domains $domain]} {
    error "no scan flops on $domain"
  }

  # Cut the domain into strips from west to east, one a chain
  set located {}
  foreach inst [dict get $domains $domain] {
    set box [$inst getBBox]
    lappend located [list $inst [$box xCenter] [$box yCenter]]
  }
  set located [lsort -real -index 1 $located]
  set length [expr {int(ceil([llength $located] / double([llength $chains])))}]
  if {$length > $chain_limit} {
    puts "scan: $domain needs chains of $length flops, over the limit of $chain_limit"
  }
  set stages 0
  foreach entry $located {
    incr stages [first_stage [lindex $entry 0] $domain]
  }
  puts "scan: $domain has [llength $located] flops, $stages of them first synchronizer stages"

  foreach chain $chains {
    set strip [lrange $located 0 [expr {$length - 1}]]
    set located [lrange $located $length end]
    set order [strip_order $strip]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [first_stage [lindex $order $i] $domain]} {incr i -1} {}
    if {$i < 0} {
      error "chain $chain holds only first synchronizer stages"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

    # Link the flops from scan_in to scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        $iterm disconnect
        remove_unloaded $cell
      }
    }

    # Gate the chain's end with scan_en on its way to scan_out
    # The port then stays low in functional mode, as the RTL ties it, and
    # does not toggle with the last flop.
    set gate [odb::dbInst_create $block $gate_master scan_out_${chain}_gate]
    set gated [odb::dbNet_create $block scan_out_${chain}_gated]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net
    foreach cell [list $gate $buffer] {
      $cell setLocation {*}[[lindex $order end] getLocation]
      $cell setPlacementStatus PLACED
    }
    puts "scan: chain $chain on $domain, [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

write_db $::env(FLOW_OUT)
