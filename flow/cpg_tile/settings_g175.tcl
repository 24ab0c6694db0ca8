# Tile settings of the 175 MHz grade, over the level's own

# Floorplan
# The grade keeps the released outline of the 150 MHz grade.
set die_size {749.28 839.16}
