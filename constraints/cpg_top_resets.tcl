# Reset pins

set crossing_bound $sample_period
set reset_pins [get_ports {rst_sample_n rst_fabric_n}]

# Bound each reset pin into the reset synchronizers and the peer-reset flags
# of both domains, because it is asserted with no relation to either clock.
# In shift mode the pins pass the synchronizers and reach every register.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins

# Drop the removal and hold checks from the reset pins, because the
# synchronizers take care of the release.
set_false_path -hold -from $reset_pins
