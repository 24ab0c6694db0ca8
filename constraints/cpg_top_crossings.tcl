# Clock domain crossings

# The clocks have no phase relation, so each crossing is bounded at one
# sample period from its launching register, whatever the clock trees add,
# and has no hold check.
set crossing_bound $sample_period

# Host FIFO pointers, both ways
set pointers [get_cells {u_host_*.u_fifo.write_gray* u_host_*.u_fifo.read_gray*}]
set pointer_syncs [get_cells {u_host_*.u_fifo.g_pointer_sync*.u_*_sync.stage*0*}]

# Bound the Gray pointers into the first stage of their three-stage
# synchronizers, because only the bound keeps the pointer bits in step.
set_max_delay $crossing_bound -ignore_clock_latency -from $pointers -to $pointer_syncs

# Drop the hold check on the same paths, because the capturing clock has no
# phase relation to the launching one.
set_false_path -hold -from $pointers -to $pointer_syncs

# Host FIFO words
set fifo_words [get_cells {u_host_*.u_fifo.memory*}]
set fifo_heads [get_cells {u_host_*.u_fifo.rd_data*}]

# Bound the FIFO words into the read side's head register, because a word
# is read only after its write pointer has passed three synchronizer stages
# and it does not change until the read pointer has come back.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to $fifo_heads

# Drop the hold check on the same paths, because a word stands still while
# it can be read.
set_false_path -hold -from $fifo_words -to $fifo_heads

# Reset pins
set reset_pins [get_ports {rst_sample_n rst_fabric_n}]

# Bound each reset pin into the reset synchronizers and the peer-reset flags
# of both domains, because it is asserted with no relation to either clock.
# In shift mode the pins pass the synchronizers and reach every register.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins

# Drop the removal and hold checks from the reset pins, because the
# synchronizers take care of the release.
set_false_path -hold -from $reset_pins
