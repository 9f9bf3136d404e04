# Parasitics of a routed database for the ECO stage, in a session of its own
#   EXTRACT_IN=... EXTRACT_SPEF=PREFIX openroad -exit flow/extract.tcl
# writes PREFIX_slow.spef and PREFIX_fast.spef

# The extractor drops the router's patch wires from the database in memory,
# and the router then stops on the wires that are left (DRT-1010), so the
# ECO session reads these SPEFs and never extracts itself.
read_db $::env(EXTRACT_IN)

# As sign-off extracts: the kit's maximum rules for ss and minimum rules for
# ff, with the kit's cut resistances, since the platform's technology LEF
# gives the vias none. With the platform's single model, the ECO stage read
# -0.39 ns of setup on run r23's routed base where sign-off read -0.99 ns.
set ::layer_rc_table_only 1
source [file join [file dirname [info script]] layer_rc.tcl]
foreach {layer ohms} $::layer_rc::cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
