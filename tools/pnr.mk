# Options of the router's own, beyond OpenROAD's, for the layout stages

# Clock tree
# The tree builder trades skew for slack unless it is bounded. The bound
# takes in a reserve for routing, so it sits below the skew targets of
# 80 ps in a tile and 100 ps over the hierarchy.
TILE_CTS_ARGS ?= -max_skew 40
TOP_CTS_ARGS ?= -max_skew 60

# Repairs
# Hold repair pads, beyond the margin, ends that meet it narrowly. The
# margins are set from measured gaps, so that padding is left out. At the
# top's global route setup repair changes the cells of failing paths only,
# not every path that met.
HOLD_ARGS ?= -hold_missed_only
RECOVERY_ARGS ?=
TILE_CTS_SETUP_ARGS ?=
TILE_GRT_SETUP_ARGS ?=
TOP_CTS_SETUP_ARGS ?=
TOP_GRT_SETUP_ARGS ?= -few_cells
