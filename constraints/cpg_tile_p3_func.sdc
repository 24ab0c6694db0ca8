# Tile, functional mode, twelve-pair derivative

# The derivative runs at the 150 MHz grade's clocks and budgets.
source [file join [file dirname [info script]] cpg_tile_func.sdc]
