# Tile settings

set sram_masters {}
set block_masters {}

# Floorplan
# One die serves both grades, so that either drops into the same place on
# the chip. Its core of 210 rows of 1,490 sites (715.20 x 793.80 um,
# 567,726 um2) comes from trial placements of both grades with the spare
# cells (R26): on the core of release 1.4 they started at 60.2% and 60.4%
# and placed at 62.6% and 62.4%, so the core grows until both grades place
# 0.3 points under the 62% ceiling.
set utilization 0.60
set die_size {725.76 808.92}
set aspect_ratio [expr {900.0 / 810.0}]
set core_margin 5.0
set signal_layers {Metal2 Metal4}
set site_name CoreSite

# Pins, west to east along the south edge
set pin_layer Metal2
set pin_groups {
  parameter   {par_valid par_pair* par_kind* par_data*}
  epoch       {epoch_strobe epoch_load clk_sample rst_sample_n slip_free* pair_enabled*}
  truth       {truth_pair* truth_word truth_data*}
  navigation  {nav_req_* nav_rsp_*}
  base_i      {psum_base_i*}
  base_q      {psum_base_q*}
  rover_i     {psum_rover_i*}
  rover_q     {psum_rover_q*}
  scan        {scan_en test_mode scan_in* scan_out*}
}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set power_pin_layer Metal5

# Bit-sliced registers, by the row of bit 0 against the phase's bit 0
# Frequency bit 24 + i stands beside phase bit i, which it is added into.
set pair_registers {frequency -24 phase 0 rover_offset 0}
set register_column_pitch 36.0
set sum_registers {
  sum_base_i  psum_base_i
  sum_base_q  psum_base_q
  sum_rover_i psum_rover_i
  sum_rover_q psum_rover_q
}
set sum_first_row 3

# Scan
set scan_domains {clk_sample {0 1 2 3 4 5 6 7}}
# The reset arrives released by the top's synchronizer, so no flop of the
# tile is the first stage of a synchronizer.
set asynchronous_ports {}
set chain_limit 600

# Spare cells
# Clusters stand on a grid of at most 200 um each way over the core, so that
# an ECO wire runs at most about 200 um: 4 x 4 clusters of two flops.
set spare_pitch 200.0
set spare_flops 2

# Placement
set place_density 0.68
set wide_net_fanout 100

# Port buffers
set port_buffer sg13g2_buf_4

# Clock tree
# IHP's cells allow a fanout of 8, clock nets included. The leaf clusters are
# sized from the leaf buffer at the slow corner (flow/cts.tcl). The slew aim
# keeps the clock pins under sign-off's 150 ps at the typical corner, where
# edges are about two thirds of the slow corner's.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_4
set clock_leaf_slew 0.2
set clock_fanout_limit 8
set clock_wire_capacitance 0.21e-3 ;# pF a micron, Metal2 and Metal3 as placement estimates them
# Trunk buffers 600 um apart reach the far rows with fewer levels than 200 um:
# 7 levels against 11, and a mean insertion 0.39 ns shorter on the placed
# tile in R14.
set clock_buffer_distance 600
set clock_max_skew 0.15

# Clock gates
# Before the tree a gate's enable must have this much setup to spare, the
# delay of the branch from the gate to its registers at the slow corner.
set gate_branch_margin 0.5

# Timing repair
set setup_margin 0.05
set hold_margin 0.05

# Ports that the hold repair with its margin leaves alone
set exact_hold_ports {}
set unpadded_hold_ports {}
set exact_hold_margin 0.02

# Post-route ECO
# Flat timing of R4's layouts showed the tile losing at most 0.1 ps of hold
# in place against its own timing (fast corner, both modes), far inside
# this margin.
set eco_hold_margin 0.05

# Routing
# Metal2 and Metal3 keep a share of their tracks for the detailed router,
# which reaches the cells' pins through them.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set route_slack_floor -0.1
set route_seed 7
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Give each input pin its own diode, for the wires that the top brings
set diode_inputs 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
