# Options of laypnr's repair_timing for the hold repairs before routing: without -hold_missed_only it
# also adds cells at endpoints that meet the hold budget narrowly. Sourced by the flow's hooks after
# the tree and on the global routes.
set ::rxc_hold_repair_args {-hold_missed_only}
