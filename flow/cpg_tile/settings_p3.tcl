# Tile settings of the twelve-pair derivative, over the level's own

# Floorplan
# A core of 253 rows of 1,796 sites (862.08 x 956.34 um, 824,442 um2) from
# trial placements: it starts the tile at 59.2% and places it at 61.6%.
# Placement and repair add 19,700 to 20,300 um2 to the 488,406 um2 of
# cells with scan flops, so the window that keeps both figures in their
# bands is a core of 820,500 to 827,800 um2.
set die_size {872.64 971.46}

# Scan
# The specification bounds the derivative's chains at 610 flops.
set chain_limit 610
