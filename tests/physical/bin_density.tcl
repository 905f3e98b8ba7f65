# Cell density of the top logic region in square bins
#
# Reads PHYS_DB and reports, for bins of PHYS_BIN um over the region's fence, the standard
# cell area (taps and fill left out) over the row area in each bin, the densest bins, and the
# largest signal fanouts inside the region (clock, reset and scan enable nets left out).

set bin_um [expr {[info exists ::env(PHYS_BIN)] ? $::env(PHYS_BIN) : 10.0}]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PHYS_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]

# Find the region's fence
set fence {}
foreach region [$block getRegions] {
    if {[$region getName] eq "top_logic"} {
        set fence [lindex [$region getBoundaries] 0]
    }
}
if {$fence eq ""} {
    error "bin_density: no region named top_logic in $::env(PHYS_DB)"
}
set x0 [$fence xMin]
set y0 [$fence yMin]
set columns [expr {([$fence xMax] - $x0 + $bin - 1) / $bin}]
set lines [expr {([$fence yMax] - $y0 + $bin - 1) / $bin}]

# Add the overlap of a box with every bin it touches
proc add_box {name bx0 by0 bx1 by1} {
    global x0 y0 bin columns lines
    upvar #0 $name area
    set c0 [expr {max(0, ($bx0 - $x0) / $bin)}]
    set c1 [expr {min($columns - 1, ($bx1 - 1 - $x0) / $bin)}]
    set l0 [expr {max(0, ($by0 - $y0) / $bin)}]
    set l1 [expr {min($lines - 1, ($by1 - 1 - $y0) / $bin)}]
    for {set c $c0} {$c <= $c1} {incr c} {
        for {set l $l0} {$l <= $l1} {incr l} {
            set ox [expr {min($bx1, $x0 + ($c + 1) * $bin) - max($bx0, $x0 + $c * $bin)}]
            set oy [expr {min($by1, $y0 + ($l + 1) * $bin) - max($by0, $y0 + $l * $bin)}]
            if {$ox > 0 && $oy > 0} {
                dict incr area "$c $l" [expr {$ox * $oy}]
            }
        }
    }
}

# Sum rows and cells into the bins
set row_area [dict create]
set cell_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    add_box cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Report the densest bins
set results {}
dict for {key rows} $row_area {
    if {$rows < 0.5 * $bin * $bin} continue
    set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
    lassign $key c l
    lappend results [list [expr {100.0 * $cells / $rows}] [expr {($x0 + $c * $bin) / double($dbu)}] [expr {($y0 + $l * $bin) / double($dbu)}]]
}
set results [lsort -real -decreasing -index 0 $results]
puts [format "-- %d bins of %.0f um over the region, densest %.1f%%" [llength $results] $bin_um [lindex $results 0 0]]
foreach item [lrange $results 0 9] {
    lassign $item density x y
    puts [format "   bin at x %.1f y %.1f um: %.1f%%" $x $y $density]
}

# Report the largest fanouts inside the region
set fanouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[regexp {clk|rst|scan_en} $name]} continue
    set loads 0
    set inside 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            lassign [[$iterm getInst] getLocation] lx ly
            if {$lx >= $x0 && $lx < [$fence xMax] && $ly >= $y0 && $ly < [$fence yMax]} {
                incr inside
            }
        }
    }
    if {$inside > 0} {
        lappend fanouts [list $loads $name]
    }
}
foreach item [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 4] {
    puts [format "   fanout %d: %s" {*}$item]
}
