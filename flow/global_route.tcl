# Global-route capacity by layer

# Adjusted here and not at the floorplan, because the placer reads them too
# and would then inflate cells. Met1 and met2 keep the kit's 20% reserve,
# since the channels carry no cells; heavier reserves of 45% and 35% left
# 4,547 overflow in the reduced outline where these left 85 (runs r09, r10).
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_SCRIPTS)/padding.tcl

# Gcells that cross a macro's long edge have no vertical capacity, so each
# net to a pin on that edge counts one overflow there. The flow's own
# incremental routes after repair stop on that residue (GRT-0116), so they
# are given the same allowance as the main route (GLOBAL_ROUTE_ARGS).
if {[info commands ::flow_global_route] eq ""} {
    rename ::global_route ::flow_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::flow_global_route {*}$args
    }
}

# Antenna repair right after global routing: jumpers first, which lift the
# part of a long lower-layer route next to the gate onto the layer above and
# need no cell, then diodes for what is left, with a 30% margin on the ratio
# for the detailed router's own choices: with 20% the reduced outline of
# run r37 kept 15 nets up to 18% over the met3 ratio after detailed
# routing. The repairs of slew and timing follow in flow/route_repair.tcl. Jumpers alone took 443 violations to
# 321 (run r19). Diodes in the hub had stalled the router when 1,924 went in
# without the repair of long nets before them (run r12).
if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 30
        }
        set result [::flow_repair_antennas {*}$args]
        source $::env(FLOW_SCRIPTS)/route_repair.tcl
        return $result
    }
}
