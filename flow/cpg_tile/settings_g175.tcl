# Tile settings of the 175 MHz grade, over the level's own

# Floorplan
# The grade keeps the released outline of the 150 MHz grade.
set die_size {749.28 839.16}

# Timing repair
# The grade's synthesis and timing repair leave the tile at 62.3% placed, over
# the 62% that the utilization check allows, while the tile meets 5.714 ns
# with 0.7 ns to spare. Area comes back from the paths off the critical ones.
set area_recovery_percent 50
