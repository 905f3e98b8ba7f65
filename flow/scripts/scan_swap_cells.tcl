# Scan flop swap, shared by both levels

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie scan inputs low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each DFFHQN for the SDFH of the same drive and Vt
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# Keep the resizer off the tie net: stitching replaces every one of its loads.
$tie_net setDoNotTouch 1

# Report the flop count
puts "-- $scan_level scan: $swapped flops swapped to SDFH, [llength $left] sequential cells left without scan"
foreach item $left {
    puts "   $item"
}
if {[llength $left]} {
    error "flops without a scan twin remain"
}
