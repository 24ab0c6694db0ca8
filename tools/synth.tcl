# Synthesis of one level

# Level and output folder, from the project root
lassign $argv level out sdc
file mkdir $out
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Slow corner libraries, macros last
set liberty [list \
    $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
foreach file $liberty {
    read_liberty $file
}

# Wires of the process
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count 8

# Keep out pads, scan flops, latches, delay cells, three-state drivers, the
# clock gate without test enable and the cells that layout adds itself. Scan
# flops are swapped in after the floorplan, and the clock gates that the RTL
# instantiates stay as they are.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill* sg13g2_decap*
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the tile is a hardened block at the top
# FLOW_RTL names another folder of RTL, such as a patched copy.
set rtl rtl
if {[info exists ::env(FLOW_RTL)]} {
    set rtl $::env(FLOW_RTL)
}
set sources [lsort [glob $rtl/*.v]]
puts "synth: reading [llength $sources] RTL files from $rtl for $level"
set defines {}
if {[info exists ::env(FLOW_DEFINES)]} {
    foreach define $::env(FLOW_DEFINES) {
        lappend defines -define $define
        puts "synth: define $define"
    }
}
if {$level eq "cpg_top"} {
    read_rtl -top cpg_top -include $rtl -blackbox cpg_tile {*}$defines $sources
} else {
    read_rtl -top $level -include $rtl {*}$defines $sources
}

read_sdc -read_dir /opt/signoff $sdc

# Hold the instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: $level with [llength $gates] clock gates held"

synthesize -stages $out/stages
write_netlist $out/synth.v
puts "synth: netlist written, reporting"

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -group_path_count 10 -format end > $out/checks.rpt
report_self_check > $out/self_check.rpt

# Reference and job for the equivalence check
write_reference -findings $out/ref.findings $out/ref.v
set clocks {clk_sample}
set control_rule ""
if {$level eq "cpg_top"} {
    set clocks {clk_sample clk_fabric}
    set control_rule "control_rule: off\n"
}
set lib_list [join [lmap file $liberty {format "'%s'" $file}] ", "]
set job [open $out/equiv.yaml w]
puts -nonewline $job "input_paths:
  - \['synth/ref.v', 'synth/ref.v.boxes'\]
  - \['synth/synth.v', 'synth/ref.v.boxes'\]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: \[$lib_list\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[join $clocks {, }]\]
${control_rule}hints: \['synth/stages'\]
report_json: 'synth/equiv.json'
log_file: 'synth/equiv.log'
threads: 8
budget_wall_s: 1800
"
close $job

# Job for the placed netlist, whose chains drive the scan outputs that the
# RTL ties low; they are compared with scan_en held low, against a reference
# without scan_out that tools.mk writes.
set job [open $out/equiv_placed.yaml w]
puts -nonewline $job "input_paths:
  - \['synth/ref_placed.v', 'synth/ref_placed.v.boxes'\]
  - \['place/placed_noscan.v', 'synth/ref_placed.v.boxes'\]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: \[$lib_list\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[join $clocks {, }]\]
${control_rule}constants: {scan_en: 0}
report_json: 'place/equiv.json'
log_file: 'place/equiv.log'
threads: 8
budget_wall_s: 1800
"
close $job
puts "synth: wrote $out/synth.v, $out/ref.v and the equivalence jobs"
