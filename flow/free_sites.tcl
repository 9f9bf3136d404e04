# The nearest free stretch of a row for a cell, shared by the ECO round's
# move of a cell without pin access (flow/eco.tcl) and its antenna diodes
# (flow/eco_antenna.tcl)

namespace eval free_sites {}

# Offset in x, in whole sites from first_step up to max_sites each way (the
# left one first at equal distance), at which a cell from x0 to x0 + width
# overlaps no span of taken ({xmin xmax} each) and stays within low and
# high; "" when there is none
proc free_sites::nearest {taken x0 width low high site first_step max_sites} {
    for {set step $first_step} {$step <= $max_sites} {incr step} {
        foreach dx [lsort -unique -integer [list [expr {-$step * $site}] [expr {$step * $site}]]] {
            set from [expr {$x0 + $dx}]
            set to [expr {$from + $width}]
            if {$from < $low || $to > $high} continue
            set free 1
            foreach span $taken {
                if {[lindex $span 1] > $from && [lindex $span 0] < $to} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $dx
            }
        }
    }
    return ""
}
