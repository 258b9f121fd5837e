# Constraints read alone on the placed database, for checks of the constraint files
source [file dirname [info script]]/setup.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock
