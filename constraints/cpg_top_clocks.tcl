# Top clocks

create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
