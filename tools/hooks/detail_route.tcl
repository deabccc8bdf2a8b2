# ----------------------------------------------------------------------------
# detail_route.tcl    laypnr wiring check after detailed routing
# ----------------------------------------------------------------------------

# check_wiring traces the metal of every net for opens, dead ends and rings,
# which the rule check does not see.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    error "check_wiring: $wiring_faults wiring faults"
}
