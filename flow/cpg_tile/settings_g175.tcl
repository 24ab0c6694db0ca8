# Tile settings of the 175 MHz grade, over the level's own

# Timing repair
# In release 1.1 the grade's synthesis and timing repair left the tile at
# 62.3% placed, over the 62% that the utilization check allows, while the
# tile met 5.714 ns with 0.7 ns to spare. Area comes back from the paths off
# the critical ones.
set area_recovery_percent 50
