# Top session setup

source $::env(TOP_PLATFORM)
source $::env(PLATFORM_TCL)

# Read both corners, each with its own slice timing model
define_corners slow fast
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/dcr_slice_ss.lib] {
    read_liberty -corner slow $file
}
foreach file [concat $::env(BC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/dcr_slice_ff.lib] {
    read_liberty -corner fast $file
}

# Read the database of the stage before, keep the resizer off the cells that synthesis
# may not use, and set wire parasitics
if {[file extension $::env(TOP_INPUT)] eq ".odb"} {
    read_db $::env(TOP_INPUT)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
}

# Floorplan settings
set aspect_ratio 1.3
set channel_width 12.0
set channel_limit 12.0
set edge_channel 8.0
set row_halo {1.08 0.54}

# Monitor keep-out, 45 um plus a 5 um halo, and the slice notch that holds it
set keepout_size 55.0
set notch_depth 23.5
set notch_height 55.0

# Take the notch from the slice outline: its centre lies h/3 - 1.5 um above the band
# edge, as the slice floorplan places it (NOTCH_CENTRE_SHIFT)
set slice_master [[ord::get_db] findMaster dcr_slice]
if {$slice_master ne "NULL"} {
    set notch_bottom [expr {[ord::dbu_to_microns [$slice_master getHeight]] / 3.0 - 1.5 - $notch_height / 2.0}]
}

# Top logic region, sized at 56% of the rows it holds and allowed to grow by repair
set region_utilization 0.56
set region_limit 0.65

# Row area in um2 inside a box given in um
proc row_area {block x0 y0 x1 y1} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [ord::dbu_to_microns [$box xMax]]) - max($x0, [ord::dbu_to_microns [$box xMin]])}]
        set dy [expr {min($y1, [ord::dbu_to_microns [$box yMax]]) - max($y0, [ord::dbu_to_microns [$box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}

# Add the repair buffers that land in the top logic region to its group. The legalizer
# keeps every other cell out of a region, and could not move 540 of them that far (DPL-0036).
proc join_region {block} {
    set region [lindex [$block getRegions] 0]
    set group [lindex [$region getGroups] 0]
    set fence [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "-- $joined repair buffers joined the top logic region"
}
