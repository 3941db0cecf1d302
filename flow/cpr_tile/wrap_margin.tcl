# Wrap slot margin

# The wrap slots leave the tile the least room: into the exchange
# registers two OA222 levels and the wire across the tile, and through the
# tile one OR gate between the port buffers, which also takes the tile's
# own word from its register. Placement works on them against a slot
# bound and slot output delays WRAP_MARGIN ps tighter than the
# constraints', so that it keeps their cells on short paths, and the later
# stages and sign-off read the constraints' own.
foreach name {wrap_to_register exchange_out} {
    if {![info exists ::$name]} { error "wrap margin: the constraints set no $name" }
}
set wrap_bound [expr {$::wrap_to_register - $::env(WRAP_MARGIN)}]
set_max_delay $wrap_bound -from [get_ports {eb_wrap_in[*] wb_wrap_in[*]}] -to [all_registers -data_pins]
set_output_delay {*}[at_mean_arrival clk] -max [expr {$::exchange_out + $::env(WRAP_MARGIN)}] \
    [get_ports {eb_wrap_out[*] wb_wrap_out[*]}]
puts "wrap margin: slot bound $wrap_bound ps, slot outputs $::env(WRAP_MARGIN) ps tighter"
