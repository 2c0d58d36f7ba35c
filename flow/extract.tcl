# Parasitics of a routed database, in a session of its own: extract_parasitics drops the
# router's min-area patches from the database that it reads, and the ECO stage's detailed
# route on such a database stopped at non-orthogonal wires (DRT-1010, run 8). The
# parasitics are read back from the SPEF in every later session, because read in the
# session that extracted them they reach neither corner of the timer, and every net is
# timed with its pin capacitance alone (run 9's routed database: +0.865 ns read there
# against -1.974 ns from the SPEF).
source flow/dfe/setup.tcl
source flow/libraries.tcl
source flow/parasitics.tcl

read_db $::env(EXTRACT_DB)
extract_corner_spefs $::env(EXTRACT_SPEF)
