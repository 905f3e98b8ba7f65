# SLVT recovery on the routed slice

source [file join [file dirname [info script]] setup.tcl]
source $::env(SLICE_FINISH)

set block [ord::get_db_block]
set db [ord::get_db]
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Time on extracted parasitics, since the swaps need no new wires. A swapped cell loses
# the annotation of its nets, so the parasitics are extracted again after each round.
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(SLICE_OUTPUT)].spef
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    read_spef $::spef
}
extract

# Count the cells by flavour, without taps and fill
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

# Find the worst setup slack through a cell's outputs. A cell whose slack cannot be read,
# or is infinite as on the clock tree, stays as it is.
proc output_slack {cell} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq "" || $worst > 1e6} {
        return -1e9
    }
    return $worst
}

puts [format "-- before: SLVT %.2f%% of cells, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [slvt_share] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set start_wns [sta::worst_slack -max -corner slow]

# Swap SLVT cells with ample setup slack for their LVT twins, which share the footprint.
# A swap slows a cell by about a tenth, so a margin of 80 ps covers long paths through many.
set margin 80.0
set swapped {}
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $name]} {
        continue
    }
    set twin [string range $name 0 end-2]L
    if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
    }
    if {[output_slack $cell] > $margin} {
        lappend swapped [list $cell $name $twin]
    }
}
foreach item $swapped {
    lassign $item cell name twin
    replace_cell $cell $twin
}
puts "-- [llength $swapped] SLVT cells with more than $margin ps of setup slack swapped to LVT"
extract
puts [format "-- swapped: setup WNS %.1f ps at SS" [sta::worst_slack -max -corner slow]]

# Put back any swapped cell that now lies on a path with less than 10 ps of slack
set restored 0
foreach item $swapped {
    lassign $item cell name twin
    if {[output_slack $cell] < 10.0} {
        replace_cell $cell $name
        incr restored
    }
}
puts "-- $restored cells restored to SLVT"
extract

puts [format "-- after: SLVT %.2f%% of cells, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [slvt_share] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Write the swaps and the last extraction for the ECO stage, which applies them to the routed
# database. Extraction drops the router's patches, so this session's database is kept only as
# the stage's record.
set record [open [file rootname $::env(SLICE_OUTPUT)].swaps w]
foreach item $swapped {
    lassign $item cell name twin
    set master [get_property $cell ref_name]
    if {$master ne $name} {
        puts $record [list [[sta::sta_to_db_inst $cell] getName] $master]
    }
}
close $record
write_db $::env(SLICE_OUTPUT)
