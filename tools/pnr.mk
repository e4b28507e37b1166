# Options of the router's own, beyond OpenROAD's, for the layout stages

# Clock tree
# The tree builder trades skew for slack unless it is bounded. The bound
# takes in a reserve for routing, so it sits below the skew targets of
# 80 ps in a tile and 100 ps over the hierarchy.
TILE_CTS_ARGS ?= -max_skew 40
TOP_CTS_ARGS ?= -max_skew 60
