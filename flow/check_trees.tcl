# Clock and buffer tree check

if {![info exists block]} {
  source flow/setup.tcl
}
set tree_limit 8
set tree_passed 0
set tree_failed 0
proc tree_check {ok message} {
  global tree_passed tree_failed
  if {$ok} {
    puts "pass: $message"
    incr tree_passed
  } else {
    puts "FAIL: $message"
    incr tree_failed
  }
}
proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Walk a net's buffer tree and gather its sinks, nets and depth
proc tree_of {net {depth 0}} {
  set sinks {}
  set nets [list $net]
  set levels $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 64} {
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output ne "NULL"} {
        lassign [tree_of $output [expr {$depth + 1}]] more_sinks more_nets more_levels
        lappend sinks {*}$more_sinks
        lappend nets {*}$more_nets
        set levels [expr {max($levels, $more_levels)}]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $nets $levels]
}

# Find the source of each clock, scan enable and reset tree
# A source is a port or a cell other than a buffer that drives register
# clock, scan enable or reset pins through buffers alone. Tie cells that
# hold the reset pins of registers without a reset are left out.
set sources {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  foreach {pin kind} {CLK clock SCE scan_enable RESET_B reset} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} {
        break
      }
      set input ""
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set input $other
        }
      }
      set net [$input getNet]
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    dict set sources [list $kind [$net getName]] $net
  }
}

# Hold each tree to the fanout limit, and each clock to a tree of its own
foreach key [lsort [dict keys $sources]] {
  lassign $key kind name
  set net [dict get $sources $key]
  lassign [tree_of $net] sinks nets levels
  set registers 0
  foreach sink $sinks {
    incr registers [is_register [$sink getInst]]
  }
  if {[llength $sinks] <= 1} {
    continue
  }
  set widest 0
  foreach tree_net $nets {
    set widest [expr {max($widest, [llength [$tree_net getITerms]] + [llength [$tree_net getBTerms]] - 1)}]
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr direct
    }
  }
  set summary "$kind $name: [llength $sinks] sinks behind [expr {[llength $nets] - 1}] buffers in $levels levels, at most $widest loads a net"
  if {$kind eq "clock"} {
    tree_check [expr {$direct == 0}] "$summary, [expr {$direct ? "$direct registers on the source itself" : "none on the source"}]"
  }
  tree_check [expr {$widest <= $tree_limit}] "$summary, limit $tree_limit"
}

puts "tree check: $tree_passed passed, $tree_failed failed"
if {$tree_failed > 0 || $tree_passed == 0} {
  error "tree check failed"
}
