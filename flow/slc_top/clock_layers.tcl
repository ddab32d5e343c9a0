# Clock nets that drive no register: M6 and M7
# The floorplan stage stores the layer range in the database, so a global route that starts
# from an older placement would keep the range it was placed with (run 52 kept M4 and up).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
