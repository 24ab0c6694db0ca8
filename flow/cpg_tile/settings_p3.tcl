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

# Spare cells
# The chains have room for 29 flops under their bound of 610, so each of the
# 25 clusters holds one flop and the four quarter enables take the rest.
set spare_flops 1

# Timing repair
# The spare cells take the tile past its placed band on the released
# outline, so area comes back from the paths off the critical ones.
set area_recovery_percent 50
