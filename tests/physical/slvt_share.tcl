# Threshold flavour of the standard cells

set limit $::env(PHYS_SLVT_LIMIT)
set failures {}

# Taps, fill and decap carry no logic, so they are left out of every count. ASAP7 gives
# taps the class CORE WELLTAP and fill and decap CORE SPACER.
set excluded_types {CORE_WELLTAP CORE_SPACER}

# Count the cells of one database by flavour
proc count_flavours {file} {
    global excluded_types
    if {![file readable $file]} {
        error "missing database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set counts [dict create LVT 0 RVT 0 SLVT 0 excluded 0 blocks {}]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict lappend counts blocks $name
            continue
        }
        if {[$master getType] in $excluded_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr counts excluded
            continue
        }
        switch -regexp $name {
            {_ASAP7_75t_L$} { dict incr counts LVT }
            {_ASAP7_75t_R$} { dict incr counts RVT }
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            default { lappend unknown $name }
        }
    }
    dict set counts name [$block getName]
    dict set counts unknown [lsort -unique $unknown]
    dict set counts unknown_count [llength $unknown]
    return $counts
}

proc share {counts flavour} {
    set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
    return [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]
}

proc report {label counts} {
    set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
    puts [format "-- %-18s %8d cells: LVT %7d (%4.1f%%), RVT %7d (%4.1f%%), SLVT %7d (%4.1f%%)" $label $total \
        [dict get $counts LVT] [share $counts LVT] [dict get $counts RVT] [share $counts RVT] \
        [dict get $counts SLVT] [share $counts SLVT]]
}

# Read both levels
set levels {}
foreach {level file} [list slice $::env(PHYS_SLICE_DB) top $::env(PHYS_TOP_DB)] {
    if {[catch {count_flavours $file} counts]} {
        puts "SLVT SHARE FAIL: $counts"
        exit 1
    }
    puts "-- $level: [dict get $counts name] from $file, [dict get $counts excluded] taps, fill and decap left out"
    if {[dict get $counts unknown_count]} {
        lappend failures "[dict get $counts unknown_count] $level cells of no known flavour ([lrange [dict get $counts unknown] 0 4])"
    }
    dict set levels $level $counts
}
set slice [dict get $levels slice]
set top [dict get $levels top]
if {[dict get $slice name] ne "dcr_slice" || [dict get $top name] ne "dcr_top"} {
    puts "SLVT SHARE FAIL: the databases hold [dict get $slice name] and [dict get $top name], not dcr_slice and dcr_top"
    exit 1
}

# Count the slice copies in the top
set copies [llength [lsearch -all -exact [dict get $top blocks] dcr_slice]]
if {$copies != 8} {
    lappend failures "the top holds $copies copies of dcr_slice, not 8"
}

# Add the top's own cells and every slice copy
set design [dict create]
foreach flavour {LVT RVT SLVT} {
    dict set design $flavour [expr {[dict get $top $flavour] + $copies * [dict get $slice $flavour]}]
}
report "dcr_slice" $slice
report "dcr_top own cells" $top
report "design, $copies slices" $design

set slvt [share $design SLVT]
if {$slvt > $limit} {
    lappend failures [format "SLVT is %.2f%% of the design's cells, above %s%%" $slvt $limit]
}
if {[llength $failures]} {
    puts "SLVT SHARE FAIL: [join $failures {; }]"
    exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% of the design's cells are SLVT, at most %s%%" $slvt $limit]
