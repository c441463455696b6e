# bfw_pair routing and finishing settings

# The routed block's GDS from its hand-off folder goes into the pair's. Before the block is routed the copies stay empty cells.
PAIR_BLOCK_GDS ?= $(PAIR_VIEWS)/bfw.gds
ifneq ($(wildcard $(PAIR_BLOCK_GDS)),)
  export ADDITIONAL_GDS = $(PAIR_BLOCK_GDS)
  export GDS_ALLOW_EMPTY = fakeram.*
else
  export GDS_ALLOW_EMPTY = fakeram.*|bfw
endif
