# Extraction of a routed database in a session of its own, since extraction drops the router's patches

source [file dirname [info script]]/settings/common.tcl
set_thread_count $::env(THREADS)
read_db $::env(FROM_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
