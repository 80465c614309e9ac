# Engineering change: extraction of a saved block (RESULTS_DIR/ECO_ODB.odb) to
# RESULTS_DIR/ECO_SPEF.spef, in a session that writes no database (see csirx_eco_extract).
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB).odb
source [file join [file dirname [info script]] eco_common.tcl]
csirx_eco_extract $::env(ECO_SPEF)
