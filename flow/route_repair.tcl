# Repair on global-route parasitics, after the antenna repair

# Sourced by the antenna repair wrapper in flow/global_route.tcl. The flow's
# hook after global routing comes too late: by then an estimate on
# global-route parasitics stops with EST-0104.

# The diodes load the nets they sit on, so slew, capacitance and timing are
# repaired again after them: run r20 repaired only ahead of them and ended
# with 532 slew pins at ss, worst at diodes. Setup goes ahead of hold, so that
# hold repair sees the final setup slack and pads no path that needs it.
# Each step ends with an incremental route of the nets it changed.
proc ::reroute_changed {name} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
reroute_changed repair_design

# Global-route parasitics read setup 0.6 ns better than sign-off's
# extraction on the merge tree's longest loop (run r23), so setup is
# repaired with that much margin here
repair_timing -setup -setup_margin 0.6 -repair_tns 100 -verbose
reroute_changed repair_setup

repair_timing_helper -hold
reroute_changed repair_hold

# Removal on the reset pins: after the tree the flow saw 0.15 ns
# everywhere, and sign-off read -0.73 ns at ss on the reset synchronizer's
# first stage in shift mode (run r23). One delay cell a round, each round
# routed and estimated before the next: four rounds on unrouted delay
# nets with a 0.40 ns margin stacked cells on the reset tree and left
# recovery at -6.75 ns. The delay cells are made by odb calls, so the
# router is in its incremental mode before they exist: made ahead of it,
# their nets were unknown to it and detailed placement stopped on a
# segmentation fault in its callback.
source $::env(FLOW_SCRIPTS)/removal.tcl
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_removal 0.15 0 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_removal_$round.rpt
    estimate_parasitics -global_routing
}

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
report_worst_slack -max
report_worst_slack -min
