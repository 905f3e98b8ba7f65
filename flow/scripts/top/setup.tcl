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

# Repair with test_mode free. The SDC holds it by case analysis, and repair_design passes
# over constant nets, which left 1.29 ns of slew on its loads in run TL2 (layout T11).
# The flow times func, so the pin is held at 0 again afterwards.
proc repair_design_test_free {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# Floorplan settings
set aspect_ratio 1.3
set channel_width 12.0
set channel_limit 12.0
set edge_channel 11.8
set edge_column 10.0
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

# Add the repair buffers that land in the top logic region, or over the slices or in the
# channels within join_reach of the band beside it, to the region's group. The legalizer keeps
# every other cell out of a region: it could not move 540 of them that far (DPL-0036), and it
# put the buffers that repair left near the band into the nearest free rows, which are the
# channels' mouths. In run T9, 305 such cells stood in the mouths of the middle channel (107 of
# them from the placement stage's repair), and the detailed route did not converge there.
# Link repeaters and the hand-laid slice clock trunk keep their places.
set join_reach 20.0
proc join_region {block} {
    set region [$block findRegion top_logic]
    set group [lindex [$region getGroups] 0]
    set fence [lindex [$region getBoundaries] 0]
    set reach [ord::microns_to_dbu $::join_reach]
    set y0 [expr {[[[$block findInst u_slice_4] getBBox] yMax] - $reach}]
    set y1 [expr {[[[$block findInst u_slice_0] getBBox] yMin] + $reach}]
    set joined 0
    set near 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        if {[string match link_* [$inst getName]] || [string match clk_slice_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            if {$y < [$fence yMin] || $y >= [$fence yMax]} {
                incr near
            }
        }
    }
    puts "-- $joined repair buffers joined the top logic region, $near of them from outside it"
    join_stage_regions $block
}

# Add the port and repair buffers that land in a link stage region to its group
proc join_stage_regions {block} {
    foreach region [$block getRegions] {
        if {![string match link_* [$region getName]]} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
                || [string match link_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "-- $joined buffers joined region [$region getName]"
    }
}
