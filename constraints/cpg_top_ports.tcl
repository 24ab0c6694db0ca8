# Top ports

# Drive every input as the logic around the block would
# A session that writes the timing views sets timing_view and leaves the
# driver out, because the written model would count its delay into every
# arc of the chip.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets against the mean clock arrival
# The mean is that of the top's own registers. A session that times the top
# flat, with the tiles' registers in the design, names the top's reference
# pins in port_reference instead, as the tiles' registers would move it.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set sample_outside [list -clock clk_sample -reference_pin [get_pins [dict get $::port_reference clk_sample]]]
  set fabric_outside [list -clock clk_fabric -reference_pin [get_pins [dict get $::port_reference clk_fabric]]]
} else {
  set sample_outside [at_mean_arrival clk_sample]
  set fabric_outside [at_mean_arrival clk_fabric]
}

# DAC interface link, east edge
# A mode file can set the budget in ns; else it is 65% of the period.
if {![info exists dac_budget]} {
  set dac_budget [expr {0.65 * $sample_period}]
}
set_input_delay {*}$sample_outside -max $dac_budget [get_ports dac_enable]
set_input_delay {*}$sample_outside -min 0.0 [get_ports dac_enable]
set_output_delay {*}$sample_outside -max $dac_budget [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {dac_data[*] dac_valid}]

# Epoch pulse, west edge
set_input_delay {*}$sample_outside -max 3.3 [get_ports epoch_pulse]
set_input_delay {*}$sample_outside -min 0.0 [get_ports epoch_pulse]

# Host streams, west edge
set host_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$fabric_outside -max 4.5 $host_inputs
set_input_delay {*}$fabric_outside -min 0.0 $host_inputs
set_output_delay {*}$fabric_outside -max 4.5 $host_outputs
set_output_delay {*}$fabric_outside -min 0.0 $host_outputs

# Scan ports: chain 7 on clk_fabric, all others on clk_sample
set sample_scan_budget [expr {0.4 * $sample_period}]
set sample_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[7]}]]
set sample_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[7]}]]
set_input_delay {*}$sample_outside -max $sample_scan_budget $sample_scan_in
set_input_delay {*}$sample_outside -min 0.0 $sample_scan_in
set_output_delay {*}$sample_outside -max $sample_scan_budget $sample_scan_out
set_output_delay {*}$sample_outside -min 0.0 $sample_scan_out

set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]
