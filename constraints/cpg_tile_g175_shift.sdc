# Tile, scan shift mode, 175 MHz grade

# Shift is the same 25 MHz at both grades.
source [file join [file dirname [info script]] cpg_tile_shift.sdc]
