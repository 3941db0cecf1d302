# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each plain flop takes its scan twin of the same drive and threshold.
# Both have only QN, so the function stays and the chain inverts at each flop.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan swap: no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$dont_touch} { $scan_inst setDoNotTouch 1 }
    incr swapped
}

# Flops that stay plain have no place in a chain. Blocks, such as the tiles
# and register files of the top, scan their flops inside or not at all.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} { error "scan swap: flops without a scan twin: [join [lrange $plain 0 9] {, }]" }

global_connect
puts "scan swap: $swapped flops"
