# Flow settings of the 160 MHz speed grade
# Read after revision A's settings, which hold for the grade except where set here.

# Outline and memories
# The grade drops into revision A's place in the chip: its die is revision A's, and its memory channels are the
# widths that revision A's floorplan computes, so that the memories, the rows and every pin that
# the floorplan derives from them land where revision A has them.
set die_size {2316.38 1447.74}
set memory_channels {153.38 361.28}
