# Flow settings with signal routing on the supply layers and no chain count

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export BTI_MACRO_CHANNEL = 8.64
