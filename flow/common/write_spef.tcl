# Parasitics of a finished level

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_db $::env(STAGE_INPUT)

# Stop on a database without drawn wires, which would give an empty SPEF.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} {
    error "parasitics: $::env(STAGE_INPUT) has no routed net"
}
puts "parasitics: $wired routed nets in $::env(STAGE_INPUT)"

# Extract for files rather than for the timer, so that an open or a
# short in the layout stops the run instead of passing as a warning.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's rules hold one process corner, so every timing corner gets
# the same extraction under its own name.
foreach corner $::env(SPEF_CORNERS) {
    set spef $::env(SPEF_DIR)/$::env(TOP)_$corner.spef
    write_spef $spef
    puts "parasitics: wrote $spef"
}
