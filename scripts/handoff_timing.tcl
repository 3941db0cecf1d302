# Timing of the hand-off views

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}

read_verilog $::env(TIMING_NETLIST)
link_design $::env(TOP)
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)

# Time recovery, removal and clock gate checks too, as sign-off does.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -format full_clock_expanded -digits 3 > $::env(TIMING_REPORTS)/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $::env(TIMING_REPORTS)/hold.rpt

# worst slacks in ps
puts "slack setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "slack hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
