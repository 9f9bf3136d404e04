# Layer parasitics for the flow's estimates (placement and global route),
# each corner on the resistance that sign-off's extraction gives it
#
# The platform's table fits every layer's resistance at about the kit's
# minimum extraction rules (met1 0.89 ohm/um), and sign-off extracts the slow
# corner with the maximum rules (met1 and met2 1.66 ohm/um, met3 and met4
# 0.23). On run r37's routed base the 96 nets behind the 301 slew misses at
# ss carried 78 mm of met1 and 21 mm of met2 against 19 mm of met3 and met4;
# scan_out[14], 2,258 um of met1, extracted at 3,791 ohm where the
# platform's table gives 2,016, with the capacitance within 10% (0.354 pF
# against 0.388). The repairs before detailed routing therefore saw long
# nets at about half their resistance and left them over the slew limit,
# 20% margin or not. The platform's via resistances were also ten times
# too low on via3 and sixty times on via4.
#
# So the capacitances stay the platform's fit, and each corner takes the
# wire resistance of the kit's extraction rules that sign-off uses for it,
# read here from those rules (the first width's entry of each layer's
# RESOVER table, in kohm/um), with the cut resistances that flow/extract.tcl
# gives the extraction. The corners are the flow's slow and fast ones; a
# session of a single corner takes the role in SIGNOFF_ROLE, slow if unset.
# flow/extract.tcl reads the cut resistances from here and sets
# ::layer_rc_table_only first, so that nothing else is applied.

namespace eval ::layer_rc {
    # Cut resistances in ohm, as sign-off's extraction reads them
    variable cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    # Rules of each role, and the layers in the rules' order (li1 is Metal 1)
    variable rules {slow max typical nom fast min}
    variable layers {li1 met1 met2 met3 met4 met5}

    # Wire resistance of each layer in kohm/um from one rules file
    proc wire_resistance {file} {
        variable layers
        set handle [open $file]
        set lines [split [read $handle] "\n"]
        close $handle
        set result [dict create]
        for {set i 0} {$i < [llength $lines]} {incr i} {
            if {![regexp {^Metal (\d+) RESOVER 0$} [lindex $lines $i] -> index]} continue
            # The table's header, then rows of: 0 distance 0 resistance
            set row [lindex $lines [expr {$i + 2}]]
            if {[llength $row] != 4 || ![string is double -strict [lindex $row 3]]} {
                error "layer_rc: unreadable RESOVER row for Metal $index in $file: '$row'"
            }
            dict set result [lindex $layers [expr {$index - 1}]] [lindex $row 3]
        }
        foreach layer $layers {
            if {![dict exists $result $layer]} {
                error "layer_rc: no resistance for $layer in $file"
            }
        }
        return $result
    }

    proc apply {} {
        variable cuts
        variable rules
        set flow_home /opt/orfs/flow
        if {[info exists ::env(FLOW_HOME)]} {
            set flow_home $::env(FLOW_HOME)
        }
        source $flow_home/platforms/sky130hd/setRC.tcl
        set base $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
        set scenes [sta::scenes]
        if {[llength $scenes] > 1} {
            set roles {}
            foreach scene $scenes {
                if {![dict exists $rules $scene]} {
                    error "layer_rc: corner $scene is none of [dict keys $rules]"
                }
                lappend roles $scene $scene
            }
        } else {
            set role slow
            if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
                set role $::env(SIGNOFF_ROLE)
            }
            if {![dict exists $rules $role]} {
                error "layer_rc: role $role is none of [dict keys $rules]"
            }
            set roles [list "" $role]
        }
        set tech [ord::get_db_tech]
        foreach {scene role} $roles {
            set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
            # The platform's capacitance as that corner holds it (F/m), in
            # the command's units (pF/um); set_layer_rc sets both at once
            set held [sta::find_scene [expr {$scene eq "" ? [lindex $scenes 0] : $scene}]]
            dict for {layer kohms} [wire_resistance $base.[dict get $rules $role].calibre] {
                set farads [est::layer_capacitance [$tech findLayer $layer] $held]
                set picofarads [expr {[sta::capacitance_sta_ui $farads] / [sta::distance_sta_ui 1.0]}]
                set_layer_rc {*}$corner -layer $layer -resistance $kohms -capacitance $picofarads
            }
            foreach {cut ohms} $cuts {
                set_layer_rc {*}$corner -via $cut -resistance [expr {$ohms / 1000.0}]
            }
            # The platform's estimate layers, now with these resistances
            set_wire_rc {*}$corner -signal -layer met1
            set_wire_rc {*}$corner -clock -layer met3
        }
    }
}
if {![info exists ::layer_rc_table_only]} {
    ::layer_rc::apply
}
