# Global-route capacity by layer

# Adjusted here and not at the floorplan, because the placer reads them too
# and would then inflate cells. Met1 loses most to cell pins and rails.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_SCRIPTS)/padding.tcl
