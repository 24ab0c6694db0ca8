# Top settings of the 175 MHz grade, over the level's own

# SRAM clocks
# At 5.714 ns the read path wants the SRAM clock early and the SRAM inputs
# want it late. Timed on the first routed layout of the grade, the two
# balance for the slip-event queue at a lead of about 0.6 ns and for the
# geometry queues at 0.9 to 1.05 ns, so every pin is held to 0.75 to 0.95 ns.
set sram_clock_lead 0.75
set sram_clock_window 0.2

# DAC ports
# The DAC input's hold padding is sized to the fast corner's need alone,
# without the repair's hold margin, because at 175 MHz every 0.1 ns of it
# costs about 0.25 ns of the 1.18 ns that the DAC budget leaves inside. The
# DAC outputs get none before the ECO: their registers stand at the pins,
# and the layout tool times output ports from an earlier reference arrival
# than sign-off, which padded outputs that sign-off finds 0.23 ns clear of
# hold.
set exact_hold_ports {dac_enable}
set unpadded_hold_ports {dac_data* dac_valid}

