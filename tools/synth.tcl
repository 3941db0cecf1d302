# Synthesis

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting TOP]
set out_netlist [setting SYNTH_NETLIST]
set report_dir [file dirname $out_netlist]

set_thread_count [setting THREADS 4]

# libraries
# The LVT files come first, so they set the units and give the flops.
read_liberty -dont_use [setting DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Price the leaky thresholds up, so SLVT goes only where the clock needs it.
set_layout_estimate -figures [list leak_price [setting LEAK_PRICE 0.04]]

# register rules
# Keep every register of the RTL under its own name and polarity, because
# the equivalence check and the scan swap pair flops by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackbox_options {}
foreach module [setting BLACKBOXES] { lappend blackbox_options -blackbox $module }
read_rtl -top $top {*}$blackbox_options {*}[setting RTL_FILES]

# constraints
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# build
set stage_dir [setting SYNTH_STAGES]
if {$stage_dir ne ""} {
    synthesize -effort [setting SYNTH_EFFORT medium] -stages $stage_dir
} else {
    synthesize -effort [setting SYNTH_EFFORT medium]
}

# reports
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
write_netlist $out_netlist

# Count cells by threshold flavour from the written netlist.
set counts [dict create L 0 SL 0 R 0 other 0]
set total 0
set handle [open $out_netlist]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        if {$master in {module endmodule input output wire assign}} continue
        set flavour other
    }
    dict incr counts $flavour
    incr total
}
close $handle

set summary [open $report_dir/cells.txt w]
puts $summary "cells $total"
dict for {flavour count} $counts {
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $summary [format "%-6s %7d %6.2f%%" $flavour $count $share]
}
close $summary
puts "cells: $total, by flavour: $counts"

set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
if {$slvt_share > [setting SLVT_SHARE_MAX 35]} {
    error [format "SLVT cells are %.1f%% of the netlist, over the %s%% allowed: raise LEAK_PRICE" \
        $slvt_share [setting SLVT_SHARE_MAX 35]]
}
