# Kernel loop cycle timing at SS

# Read the SS views of every Vt in the flow
foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_verilog $::env(UNITS_NETLIST)
link_design dcr_kernel_loop_units
read_sdc $::env(UNITS_SDC)

# Report the worst path into each cycle's registers
proc report_cycle {cycle patterns} {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  if {[llength $cells] == 0} {
    error "cycle $cycle: no register matches $patterns"
  }
  set ends [find_timing_paths -path_delay max -to $cells]
  set worst [lindex $ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set points [llength [get_property $worst points]]
  puts [format "CYCLE %s slack %.1f ps registers %d from %s to %s (%d points)" \
    $cycle [get_property $worst slack] [llength $cells] $start $end $points]
  report_checks -path_delay max -to $cells -format full -digits 1 -fields {fanout}
}

puts "== kernel loop units, $::env(UNITS_LABEL): setup at SS, 889 ps, 27 ps uncertainty, 5% late derate, no wire"
foreach {cycle patterns} $::env(UNITS_CYCLES) {
  report_cycle $cycle $patterns
}
puts "== worst register-to-register path"
report_checks -path_delay max -format full -digits 1
report_tns -digits 1
report_wns -digits 1
