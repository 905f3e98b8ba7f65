# Top netlist to database

source [file join [file dirname [info script]] setup.tcl]

# Read the kit, the slice abstract and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(TOP_INPUT)
link_design dcr_top

# Count cells by kind
set counts [dict create cells 0 buffers 0 flops 0 slices 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts slices
        continue
    }
    dict incr counts cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match BUFx* $name] || [string match HB*x* $name]} {
        dict incr counts buffers
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr counts flops
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
        *_ASAP7_75t_R  { dict incr counts rvt }
    }
}
set cells [dict get $counts cells]
set logic [expr {$cells - [dict get $counts buffers]}]
puts [format "-- synthesized top: %d cells, %d without buffers (planned 14000, %+.0f%%), %d flops, %d slices, %.1f um2" \
    $cells $logic [expr {100.0 * $logic / 14000 - 100}] [dict get $counts flops] [dict get $counts slices] $area]
puts [format "-- Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
    [expr {100.0 * [dict get $counts lvt] / $cells}] [expr {100.0 * [dict get $counts rvt] / $cells}] \
    [expr {100.0 * [dict get $counts slvt] / $cells}]]
if {[dict get $counts slices] != 8} {
    error "expected 8 dcr_slice instances, found [dict get $counts slices]"
}

write_db $::env(TOP_OUTPUT)
