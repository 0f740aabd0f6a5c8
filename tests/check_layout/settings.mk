export PLATFORM = asap7
export DESIGN_NAME = lpm_tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
