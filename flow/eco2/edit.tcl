# ECO 2 edit

set edit_name eco2
source flow/common/metal_edit.tcl
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Incremental global routing has to see every change.
global_route -start_incremental

# revision field
set_revision_field [expr {$::env(ECO_REVISION)}] eco2

# SLIP_OFF in the slave
# The FORMAT register's next state is an AO33 of the AXI reset, its write
# enable and its complement, the write data's bit 0 and the register itself.
set format_flop [only_inst {u_axi.format$*}]
set format_next [driver [pin_net $format_flop D]]
if {![string match AO33* [master_name $format_next]]} {
    error "eco2 edit: FORMAT's next state comes from [master_name $format_next]"
}
set format_value [pin_net $format_flop QN]
set aresetn ""
foreach product {A B} {
    set others {}
    set role ""
    foreach index {1 2 3} {
        set net [pin_net $format_next $product$index]
        set port [port_of $net]
        if {$port eq "s_axi_aresetn"} {
            set aresetn $net
        } elseif {$port eq {s_axi_wdata[0]}} {
            set role write
        } elseif {[driver $net] ne "NULL" && [is_inverter [driver $net]]
                  && [through_buffers [pin_net [driver $net] A]] eq $format_value} {
            set role hold
        } else {
            lappend others $net
        }
    }
    if {$role eq "" || [llength $others] != 1} { error "eco2 edit: product $product of FORMAT's next state not understood" }
    set enable($role) [lindex $others 0]
}
if {$aresetn eq ""} { error "eco2 edit: FORMAT's next state has no AXI reset" }
note "FORMAT's write enable [$enable(write) getName], its complement [$enable(hold) getName], AXI reset [$aresetn getName]"

# SLIP_OFF's flop on a spare beside FORMAT, next state
# aresetn & (enable ? wdata[1] : SLIP_OFF).
set write_data [port_net {s_axi_wdata[1]}]
set slip_flop_next [odb::dbNet_create $block eco2_slip_off_next]
lassign [use_flop $format_flop u_axi.slip_off $slip_flop_next] slip_flop slip_off_n
set slip_off [use_gate INVx2 $slip_flop slip_off [list A $slip_off_n]]
set slip_mux_n [use_gate AOI22x1 $slip_flop slip_off_mux_n \
    [list A1 $enable(write) A2 $write_data B1 $enable(hold) B2 $slip_off]]

# The AXI reset's net is on the slave's worst setup path, so the reset's
# complement is taken from an inverter that it already drives.
set aresetn_n ""
foreach iterm [$aresetn getITerms] {
    if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
        set aresetn_n [pin_net [$iterm getInst] Y]
    }
}
if {$aresetn_n eq ""} { set aresetn_n [use_gate INVx2 $slip_flop aresetn_n [list A $aresetn]] }
note "AXI reset's complement [$aresetn_n getName]"
use_gate NOR2x1 $slip_flop slip_off_next [list A $slip_mux_n B $aresetn_n] $slip_flop_next

# read-back in FORMAT[1]
# FORMAT[0] is read through an OR of the register's complement with part
# of the address decode, and an OA22 that adds the rest of it. NOR of the
# two decode terms selects address 0x04.
set decode_or ""
foreach iterm [$format_value getITerms] {
    if {[$iterm isInputSignal] && [string match OR2* [master_name [$iterm getInst]]]} {
        set decode_or [$iterm getInst]
    }
}
if {$decode_or eq ""} { error "eco2 edit: no OR on FORMAT's read path" }
set decode_low [expr {[pin_net $decode_or A] eq $format_value ? [pin_net $decode_or B] : [pin_net $decode_or A]}]
set decode_out [pin_net $decode_or Y]
set decode_oa [lindex [loads $decode_out [pin $decode_or Y]] 0]
if {[llength [loads $decode_out [pin $decode_or Y]]] != 1 || ![string match OA22* [master_name [$decode_oa getInst]]]} {
    error "eco2 edit: FORMAT's read term does not feed one OA22"
}
set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$decode_oa getMTerm] getName]]
set decode_high [pin_net [$decode_oa getInst] $partner]
set read_select [use_gate NOR2x1 $slip_flop format_select [list A $decode_low B $decode_high]]
set read_term_n [use_gate NAND2x1 $slip_flop slip_off_read_n [list A $read_select B $slip_off]]

# The read data flop's next state is an AO22 of the read value with the
# read strobe, and of itself with the strobe's complement. The read value
# comes through the address decode and is the late input, so the new term
# joins the other pair: a spare AO22 gives the flop's hold value or, while
# the strobe is high, FORMAT[1]'s term, and takes both pins of that pair.
set data_flop [only_inst {u_axi.s_axi_rdata\[1\]$*}]
set data_next [driver [pin_net $data_flop D]]
if {![string match AO22* [master_name $data_next]]} {
    error "eco2 edit: read data bit 1's next state comes from [master_name $data_next]"
}
set data_value [pin_net $data_flop QN]
set hold_pair ""
foreach {first second} {A1 A2 B1 B2} {
    foreach {own other} [list $first $second $second $first] {
        set net [pin_net $data_next $own]
        if {[driver $net] ne "NULL" && [is_inverter [driver $net]]
            && [through_buffers [pin_net [driver $net] A]] eq $data_value} {
            set hold_pair [list $own $other $first $second]
        }
    }
}
if {$hold_pair eq ""} { error "eco2 edit: read data bit 1 does not hold itself through an inverter" }
lassign $hold_pair own_pin strobe_n_pin first second
set value_pins [expr {$first eq "A1" ? {B1 B2} : {A1 A2}}]
set strobe ""
foreach name $value_pins {
    set cone [register_cone [pin_net $data_next $name]]
    if {[lsearch -glob $cone {u_axi.s_axi_arready*}] >= 0 && [lsearch -glob $cone {u_axi.ring*}] < 0} {
        if {$strobe ne ""} { error "eco2 edit: two read strobes at read data bit 1" }
        set strobe [pin_net $data_next $name]
    }
}
if {$strobe eq ""} { error "eco2 edit: no read strobe at read data bit 1" }
set read_term [use_gate INVx2 $slip_flop slip_off_read [list A $read_term_n]]
set hold_value [use_gate AO22x1 $data_flop read_hold \
    [list A1 $strobe A2 $read_term B1 [pin_net $data_next $strobe_n_pin] B2 [pin_net $data_next $own_pin]]]
move_pin [pin $data_next $first] $hold_value
move_pin [pin $data_next $second] $hold_value

# core copy of SLIP_OFF
# It is kept as an enable on a spare flop beside the slip detector's
# pair logic, and its QN is SLIP_OFF.
set pair_flop [only_inst {u_slip.stored_valid$*}]
set crossing [odb::dbNet_create $block eco2_slip_off_core]
lassign [use_flop $pair_flop u_slip.slip_on $crossing] core_flop core_slip_off

# The slave's flop is over 400 um from the copy, which a flop's QN can't
# drive within the slew and load limits. The crossing goes through spare
# buffers, the first beside the flop and then each within reach of the
# one before, taking the one nearest the copy.
set reach [expr {200 * $units}]
set here $slip_flop
set link $slip_off_n
set hops 0
while {$hops == 0 || [distance $here $core_flop] > $reach} {
    set best ""
    set best_left inf
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]] || ![string match BUFx2_* [master_name $inst]]} continue
        if {![spare_free $inst] || [distance $here $inst] > $reach} continue
        set left [expr {$hops == 0 ? [distance $here $inst] : [distance $inst $core_flop]}]
        if {$left < $best_left} {
            set best $inst
            set best_left $left
        }
    }
    if {$best eq ""} { error "eco2 edit: no free spare buffer within reach of [plain $here]" }
    incr hops
    set link [use_gate BUFx2 $best slip_off_link_$hops [list A $link]]
    set here $best
}
move_pin [pin $core_flop D] $link
set touched [lsearch -all -inline -not -exact $touched $crossing]
odb::dbNet_destroy $crossing
note "u_slip.slip_on: D=[$link getName] after $hops spare buffers"

# gate the pair
# The stored pilot's valid reaches the pair logic as its complement. Every
# load of it apart from its own next state and the scan chain, with any
# hold buffers on that link, takes ~(stored_valid & slip_on) instead.
set stored_n [pin_net $pair_flop QN]
set own_next [driver [pin_net $pair_flop D]]
proc scan_link {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} { return 0 }
    foreach load [loads [pin_net $inst Y] [pin $inst Y]] {
        if {![scan_link $load]} { return 0 }
    }
    return 1
}
set pair_loads {}
foreach iterm [loads $stored_n [pin $pair_flop QN]] {
    if {[$iterm getInst] eq $own_next || [scan_link $iterm]} continue
    lappend pair_loads $iterm
}
if {![llength $pair_loads]} { error "eco2 edit: the stored pilot's valid has no load in the pair logic" }
set enabled [use_gate NOR2x1 $pair_flop pair_enabled [list A $stored_n B $core_slip_off]]
set enabled_n [use_gate INVx2 $pair_flop pair_enabled_n [list A $enabled]]
foreach iterm $pair_loads {
    note "pair load [plain [$iterm getInst]]/[[$iterm getMTerm] getName] moves to [$enabled_n getName]"
    move_pin $iterm $enabled_n
}

# record the spares
write_spares $stage_dir/spares_used.txt flow/eco2/edit.tcl "ECO 2"

restore_kept
foreach inst $used_spares {
    $inst setDoNotTouch 1
}
clear_touched_wires
write_changes $stage_dir/changes.txt flow/eco2/edit.tcl

# list the nets that are routed again
write_nets $stage_dir/nets.txt flow/eco2/edit.tcl "ECO 2"
