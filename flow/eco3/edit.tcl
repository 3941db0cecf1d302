# ECO 3 edit

set edit_name eco3
source flow/common/metal_edit.tcl
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Incremental global routing has to see every change.
global_route -start_incremental

# revision field
set_revision_field [expr {$::env(ECO_REVISION)}] eco3

# reset complement
# The slave's own complement of the AXI reset is on its worst setup path,
# so the gates take theirs from a spare inverter on the reset's net.
set aresetn [port_net s_axi_aresetn]
set near [only_inst {u_axi.s_axi_awready$*}]
set aresetn_n [use_gate INVx2 $near aresetn_n [list A $aresetn]]

# reset gate of each handshake output
# Each port's output buffer reads the register's Q from an inverter on
# its QN. The buffer takes NOR(QN, ~aresetn) instead, and the inverter
# keeps its other loads.
set gates {
    s_axi_awready NOR2x1 {A B}
    s_axi_wready NOR2x1 {A B}
    s_axi_bvalid OAI22x1 {{A1 B1} {A2 B2}}
    s_axi_arready OAI22x1 {{A1 B1} {A2 B2}}
    s_axi_rvalid AOI22x1 {{A1 A2} {B1 B2}}
}
foreach {port function pins} $gates {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco3 edit: no port $port" }
    set buffer [driver [$bterm getNet]]
    if {$buffer eq "NULL" || ![is_buffer $buffer]} { error "eco3 edit: $port has no output buffer" }
    set value [pin_net $buffer A]
    set inverter [driver $value]
    if {$inverter eq "NULL" || ![is_inverter $inverter]} { error "eco3 edit: $port's buffer does not read an inverter" }
    set register_n [pin_net $inverter A]
    set register [driver $register_n]
    if {$register eq "NULL" || ![string match "u_axi.$port\$*" [plain $register]]
        || [[pin $register QN] getNet] ne $register_n} {
        error "eco3 edit: $port's inverter does not read the QN of u_axi.$port"
    }

    # Pins of one input are joined, so that an AOI22 or an OAI22 is a NOR2
    # gate with no pin left on a tie net.
    lassign $pins first second
    set inputs {}
    foreach name $first { lappend inputs $name $register_n }
    foreach name $second { lappend inputs $name $aresetn_n }
    set gated [use_gate $function $register [string range $port 6 end]_gated $inputs]
    move_pin [pin $buffer A] $gated
    note "$port: output buffer [plain $buffer] moves from [$value getName] to [$gated getName]"
}

# record the spares
write_spares $stage_dir/spares_used.txt flow/eco3/edit.tcl "ECO 3"

restore_kept
foreach inst $used_spares {
    $inst setDoNotTouch 1
}
clear_touched_wires
write_changes $stage_dir/changes.txt flow/eco3/edit.tcl

# list the nets that are routed again
write_nets $stage_dir/nets.txt flow/eco3/edit.tcl "ECO 3"
