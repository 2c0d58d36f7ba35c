# Parasitics of a routed database, in a session of its own: extract_parasitics drops the
# router's min-area patches from the database that it reads, and the ECO stage's detailed
# route on such a database stopped at non-orthogonal wires (DRT-1010, run 8).
source flow/dfe/setup.tcl
source flow/libraries.tcl

set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
