# 1.2 GHZ GRADE
# Read over the block's settings for the grade's layout.

# FLOORPLAN
set macro_moves {}              ;# label and shift along the row, um
