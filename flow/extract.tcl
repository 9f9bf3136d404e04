# Parasitics of a routed database for the ECO stage, in a session of its own
#   EXTRACT_IN=... EXTRACT_SPEF=... openroad -exit flow/extract.tcl

# The extractor drops the router's patch wires from the database in memory,
# and the router then stops on the wires that are left (DRT-1010), so the
# ECO session reads this SPEF and never extracts itself.
read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
