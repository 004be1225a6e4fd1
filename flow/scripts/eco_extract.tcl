# PARASITICS FOR THE ECO
# Extraction orders every net's wire in the database (RCX), and the detailed router then read some
# of the reordered wires as open, so it runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
source [file dirname [info script]]/eco_procs.tcl
eco_extract $::env(ECO_EXTRACT_SPEF)
