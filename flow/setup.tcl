# Stage setup

set level $::env(FLOW_LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2
source flow/$level/settings.tcl

# Take the speed grade's own settings over the level's
# FLOW_GRADE is empty for the 150 MHz grade, which has none.
set grade ""
set grade_suffix ""
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade $::env(FLOW_GRADE)
  set grade_suffix _$grade
  source flow/$level/settings_$grade.tcl
}

set_thread_count 8

# Pick the corners
# A stage that sets flow_corners before this file is timed at each of them
# for setup and hold. All others take one corner, slow unless FLOW_CORNER
# names another.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
if {![info exists flow_corners]} {
  set flow_corners [list $corner]
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}

# Read the kit
# Take the technology and cell LEFs of the flow platform, which sign-off reads
# too; the kit's own technology LEF names via rules that the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_masters {
  set sram_lef $platform/lef/$sram.lef
  if {![file exists $sram_lef]} {
    set sram_lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  read_lef $sram_lef
}
foreach block_master $block_masters {
  read_lef $::env(FLOW_VIEWS)/$block_master.lef
}

# Read the timing views of each corner
foreach view_corner $flow_corners {
  set scope {}
  if {[llength $flow_corners] > 1} {
    set scope [list -corner $view_corner]
  }
  read_liberty {*}$scope $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $view_corner].lib
  foreach sram $sram_masters {
    read_liberty {*}$scope $kit/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $view_corner].lib
  }
  foreach block_master $block_masters {
    read_liberty {*}$scope $::env(FLOW_VIEWS)/${block_master}_$view_corner.lib
  }
}

# Read the design
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_verilog $::env(FLOW_IN)
  link_design $level
} else {
  read_db $::env(FLOW_IN)
}
if {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_extraction_rules_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nets, buffers and inverters from each port that matches patterns
# to its register, for the hold repairs to leave alone
proc port_chain {patterns} {
  global block
  set objects {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![llength [lmap pattern $patterns {if {[string match $pattern $port]} {set pattern} else continue}]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && $net ni $objects} {
      lappend objects $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          continue
        }
        set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          lappend objects $inst
          set next [[$inst findITerm $output] getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          lappend objects $inst
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
  }
  return $objects
}
