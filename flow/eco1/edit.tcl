# ECO 1 netlist edit

set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set added {}
set removed {}
set touched {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco edit: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco edit: [$inst getName]/$pin is not connected" }
    return $net
}

# An input port drives its buffer alone, and the logic hangs on the
# buffer's output.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco edit: no port $port" }
    set sinks [[$bterm getNet] getITerms]
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        error "eco edit: port $port does not drive one buffer"
    }
    return [pin_net [[lindex $sinks 0] getInst] Y]
}

proc new_net {name} {
    if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
    set net [odb::dbNet_create $::block eco1_net_$name]
    dict set ::nets $name $net
    return $net
}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Make a cell and wire it: pins map to existing nets (net objects) or to
# the change's own nets (names).
proc add_cell {name master_name anchor connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco edit: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    dict for {pin net} $connections {
        if {![string match *_p_odb__dbNet $net]} { set net [new_net $net] }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::added [list $inst $anchor]
    return $inst
}

set nets [dict create]

# inputs of the change
set read_address {}
set write_address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend read_address [port_net s_axi_araddr\[$bit\]]
    lappend write_address [port_net s_axi_awaddr\[$bit\]]
}
set arvalid [port_net s_axi_arvalid]
set awvalid [port_net s_axi_awvalid]
set wvalid [port_net s_axi_wvalid]
set aresetn [port_net s_axi_aresetn]
set arready_n [pin_net [find_inst {u_axi.s_axi_arready$_SDFF_PP0_}] QN]
set awready_n [pin_net [find_inst {u_axi.s_axi_awready$_SDFF_PP0_}] QN]
set rvalid [find_inst {u_axi.s_axi_rvalid$_SDFFE_PP0P_}]
set bvalid [find_inst {u_axi.s_axi_bvalid$_SDFFE_PP0P_}]
set rdata24 [find_inst {u_axi.s_axi_rdata[24]$_DFFE_PP_}]
lassign $read_address a0 a1 a2 a3 a4 a5 a6 a7
lassign $write_address w0 w1 w2 w3 w4 w5 w6 w7

# read response
# The flop keeps read_error itself, as the RTL's register does, so that
# sign-off compares it by name. Its QN is inverted to the port.
# D = aresetn & (read_now & unmapped | ~read_now & read_error).
add_cell eco1_read_high OR4x1_ASAP7_75t_L $rvalid [dict create A $a7 B $a6 C $a1 D $a0 Y read_high]
add_cell eco1_read_low OR3x1_ASAP7_75t_L $rvalid [dict create A $a4 B $a3 C $a2 Y read_low]
add_cell eco1_read_unmapped AO21x1_ASAP7_75t_L $rvalid [dict create A1 $a5 A2 read_low B read_high Y read_unmapped]
add_cell eco1_read_ready INVx1_ASAP7_75t_L $rvalid [dict create A $arready_n Y read_ready]
add_cell eco1_read_now AND2x2_ASAP7_75t_L $rvalid [dict create A read_ready B $arvalid Y read_now]
add_cell eco1_read_hold NOR2x1_ASAP7_75t_L $rvalid [dict create A read_now B read_error_n Y read_hold]
add_cell eco1_read_next AO21x1_ASAP7_75t_L $rvalid [dict create A1 read_now A2 read_unmapped B read_hold Y read_next]
add_cell eco1_read_d AND2x2_ASAP7_75t_L $rvalid [dict create A $aresetn B read_next Y read_d]
add_cell eco1_read_response INVx1_ASAP7_75t_L $rvalid [dict create A read_error_n Y read_error]
add_cell {u_axi.read_error$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L $rvalid \
    [dict create D read_d QN read_error_n CLK [pin_net $rvalid CLK] SE [pin_net $rvalid SE]]

# write response, likewise with write_now = awready & awvalid & wvalid
add_cell eco1_write_high OR4x1_ASAP7_75t_L $bvalid [dict create A $w7 B $w6 C $w1 D $w0 Y write_high]
add_cell eco1_write_low OR3x1_ASAP7_75t_L $bvalid [dict create A $w4 B $w3 C $w2 Y write_low]
add_cell eco1_write_unmapped AO21x1_ASAP7_75t_L $bvalid [dict create A1 $w5 A2 write_low B write_high Y write_unmapped]
add_cell eco1_write_ready INVx1_ASAP7_75t_L $bvalid [dict create A $awready_n Y write_ready]
add_cell eco1_write_now AND3x1_ASAP7_75t_L $bvalid [dict create A write_ready B $awvalid C $wvalid Y write_now]
add_cell eco1_write_hold NOR2x1_ASAP7_75t_L $bvalid [dict create A write_now B write_error_n Y write_hold]
add_cell eco1_write_next AO21x1_ASAP7_75t_L $bvalid [dict create A1 write_now A2 write_unmapped B write_hold Y write_next]
add_cell eco1_write_d AND2x2_ASAP7_75t_L $bvalid [dict create A $aresetn B write_next Y write_d]
add_cell eco1_write_response INVx1_ASAP7_75t_L $bvalid [dict create A write_error_n Y write_error]
add_cell {u_axi.write_error$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L $bvalid \
    [dict create D write_d QN write_error_n CLK [pin_net $bvalid CLK] SE [pin_net $bvalid SE]]

# revision
# INFO[24] is read as 1: the read data bit takes read_now & (araddr == 0)
# on top of its released next state.
set rdata24_next [pin_net $rdata24 D]
touch $rdata24_next
[$rdata24 findITerm D] disconnect
add_cell eco1_info_select NOR3x1_ASAP7_75t_L $rdata24 [dict create A read_high B read_low C $a5 Y info_select]
add_cell eco1_info_next AO21x1_ASAP7_75t_L $rdata24 [dict create A1 read_now A2 info_select B $rdata24_next Y info_next]
[$rdata24 findITerm D] connect [new_net info_next]

# responses at the ports
# Each port keeps its buffer, which now takes the response in place of a tie.
foreach {port net} [list s_axi_rresp\[1\] [new_net read_error] s_axi_bresp\[1\] [new_net write_error]] {
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set tie_net [pin_net $buffer A]
    set ties [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm getInst}] $buffer]
    if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
        error "eco edit: the buffer of $port is not driven by one tie cell"
    }
    [$buffer findITerm A] disconnect
    lappend removed [list [[lindex $ties 0] getName] [[[lindex $ties 0] getMaster] getName] "tie of $port, which the flop now drives"]
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $tie_net
    [$buffer findITerm A] connect $net
}

puts "eco edit: [llength $added] cells added, [llength $removed] removed"

# placement
place_in_free_sites $added
