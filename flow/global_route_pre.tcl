# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# Each tag SRAM brings about 520 pins out of a 46.8 um west face on M4, so the wires leaving it climb
# at once and run west on M6, which overflowed the stock reserve of a quarter of its tracks there.
# The layers above M4 carry no cell pins and keep a smaller reserve, M6 the smallest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ESCAPE_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(UPPER_LAYER_ADJUSTMENT)
