read_db $::env(ODB_FILE)

# TRIAL GLOBAL ROUTE
# Routes the placed design once, clock included as a plain net, to show where wires crowd.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_FILE) -verbose
