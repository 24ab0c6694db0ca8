# Clock domain crossings

# The clocks have no phase relation, so each crossing is bounded at one
# sample period from its launching register, whatever the clock trees add,
# and has no hold check. Each exception names one FIFO and one direction, so
# that its start and end points are on different clocks.
set crossing_bound $sample_period

foreach fifo {u_host_rx.u_fifo u_host_tx.u_fifo} {
    # Bound the Gray pointers into the first stage of their three-stage
    # synchronizers, because only the bound keeps the pointer bits in step.
    set write_pointer [get_cells $fifo.write_gray*]
    set write_sync [get_cells $fifo.g_pointer_sync*.u_write_sync.stage*0*]
    set read_pointer [get_cells $fifo.read_gray*]
    set read_sync [get_cells $fifo.g_pointer_sync*.u_read_sync.stage*0*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_sync
    set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_sync

    # Drop the hold check on the same paths, because the capturing clock has
    # no phase relation to the launching one.
    set_false_path -hold -from $write_pointer -to $write_sync
    set_false_path -hold -from $read_pointer -to $read_sync

    # Bound the FIFO words into the read side's head register, because a
    # word is read only after its write pointer has passed three synchronizer
    # stages, and it does not change until the read pointer has come back.
    set words [get_cells $fifo.memory*]
    set head [get_cells $fifo.rd_data*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $words -to $head

    # Drop the hold check on the same paths, because a word stands still
    # while it can be read.
    set_false_path -hold -from $words -to $head
}
