# Timing of a synthesized netlist

# Level and mode, from the project root
set level $::env(LEVEL)
set mode $::env(MODE)
set build $::env(BUILD)
set out $build/$level/synth
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "timing: $level in $mode mode at the slow corner"

# Slow corner views
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $libs/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $libs/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The top is timed flat, with the tile's netlist in each of its places
if {$level eq "cpg_top"} {
    read_verilog $build/cpg_tile/synth/synth.v
}
read_verilog $out/synth.v
link_design $level
read_sdc $::env(SDC)

# Count the level's own cells by kind
if {$mode eq "func"} {
    set counts [dict create]
    foreach cell [get_cells *] {
        if {[string match u_tile_* [get_full_name $cell]]} {
            continue
        }
        set master [get_property $cell ref_name]
        switch -glob $master {
            sg13g2_buf_*   { set kind buffers }
            sg13g2_inv_*   { set kind inverters }
            sg13g2_tie*    { set kind ties }
            sg13g2_dfr*    { set kind registers }
            sg13g2_slgcp_* { set kind clock_gates }
            sg13g2_*       { set kind logic }
            default        { set kind macros }
        }
        dict incr counts $kind
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set summary [open $out/cell_kinds.rpt w]
    puts $summary "cells $total"
    dict for {kind count} $counts {
        puts $summary "$kind $count"
    }
    close $summary
    puts "timing: $total cells, $counts"
}

# Buffer the nets of high fanout, as the first repair of the layout will.
# Without it the reset and epoch nets swamp the report.
repair_design

# Worst setup and hold paths, ideal clocks and no wires. Paths are grouped
# by start and end with tile numbers, bit indexes and cell tags removed, so
# that a bus shows once.
proc stem {name} {
    regsub {^u_tile_[0-9]+/} $name {u_tile_*/} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\$_[A-Za-z0-9_]+_} $name {} name
    return $name
}

set report [open $out/timing_$mode.rpt w]
foreach side {max min} {
    set worst [dict create]
    set crossing [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set key "[stem $start] -> [stem $finish]"
        set row [list $key [get_property $end slack] $start $finish]
        if {![dict exists $worst $key]} {
            dict set worst $key $row
        }
        if {!([string match u_tile_* $start] && [string match u_tile_* $finish]) && ![dict exists $crossing $key]} {
            dict set crossing $key $row
        }
    }
    set tables [list "ten worst path groups" $worst]
    if {$level eq "cpg_top"} {
        lappend tables "ten worst path groups outside the tiles" $crossing
    }
    foreach {title groups} $tables {
        puts $report "# $side: $title, of [dict size $groups]: slack, group, worst start and end"
        foreach row [lrange [lsort -real -index 1 [dict values $groups]] 0 9] {
            lassign $row key slack start finish
            puts $report [format "%8.3f  %-40s  %s -> %s" $slack $key $start $finish]
        }
    }
}
close $report
report_checks -path_delay max -group_path_count 3 > $out/paths_$mode.rpt
report_tns
report_wns
report_worst_slack -min

