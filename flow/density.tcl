# Placed density of every logic region and channel against its budget

source $::env(FLOW_SCRIPTS)/outline.tcl
set geometry [outline::compute $::env(VARIANT)]
set report [open $::env(REPORTS_DIR)/region_density.rpt w]
puts $report [format "%-6s %12s %12s %8s" region row_um2 cell_um2 density]
dict for {name figures} [outline::densities $geometry] {
    lassign $figures rows cells density
    puts $report [format "%-6s %12.0f %12.0f %8.3f" $name $rows $cells $density]
    set budget [dict get $geometry region_budget placed]
    if {$density > $budget} {
        utl::warn FLW 921 "region $name is placed at [format %.1f [expr {100 * $density}]]%, over the [format %.0f [expr {100 * $budget}]]% budget"
    } else {
        utl::info FLW 922 "region $name is placed at [format %.1f [expr {100 * $density}]]%"
    }
}
close $report

# Repair and legalization added cells since the grid was built: tie them to
# the supplies now, so every placed database is complete
global_connect
