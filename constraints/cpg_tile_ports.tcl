# Tile ports

# Drive every input as a top register would
# A session that writes the tile's timing views sets timing_view and leaves
# the driver out, because the written model would count its delay into
# every arc at the top.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sample]

# Every tile input is launched by a top register and reaches a tile port
# register through one wire, and every output leaves a tile register for a
# top register. Each side of the boundary gets half of the period: the top
# spends its half on clock-to-output and the wire, the tile on its port
# buffer and setup. The same split holds for the scan ports in shift mode.
set half [expr {$sample_period / 2.0}]
set data_inputs [all_inputs -no_clocks]
set data_inputs [delete_from_list $data_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -max $half $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The reset comes from the top's synchronizer, whose register and buffered
# wire reach every tile within 1.5 ns, so the tile keeps the rest of the cycle
# for its own reset tree of about 3,400 flops.
set_input_delay {*}$outside -max 1.5 [get_ports rst_sample_n]
