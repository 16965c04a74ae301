# GDS merge
# The kit ships no layout for either memory, so both stay empty cells in the
# GDS, and sign-off takes them as black boxes with their LEF pins.
export GDS_ALLOW_EMPTY = fakeram_256x128$$|fakeram7_64x256$$
