# Parasitics of a routed database, written as SPEF for the ECO that follows
# Extraction runs in a session of its own: it drops the router's patches from the wires in memory, and the ECO's
# detailed_route then found hundreds of thousands of violations on nets that it had not touched.
source [file dirname [info script]]/backend_settings.tcl
read_db $::env(FLOW_OUT)/$::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_OUTPUT)
