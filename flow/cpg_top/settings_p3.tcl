# Top settings of the twelve-pair derivative, over the level's own

# Floorplan
# The floorplan's rule sizes the core from the cells with scan flops and the
# macros at 62%, with the tiles on their own die: 3,655.68 x 1,829.52 um,
# and a die of 3,696.00 x 1,874.88 um (6.93 mm2, 1.97:1). The die is fixed
# here so that it stays put when repair or the tile's views move a little.
set die_size {3696.00 1874.88}

# Scan
# The specification bounds the derivative's chains at 610 flops.
set chain_limit 610

# Clock tree
# The wider die takes the 600 um spacing of the trunk buffers to a mean
# register latency of 2.73 to 2.82 ns at the slow corner (R23), against the
# 2.8 ns target. Buffers 1,200 um apart gave 2.06 ns on the same placement,
# with the DAC registers 21 to 39 ps after the mean (R23).
set clock_buffer_distance 1200
