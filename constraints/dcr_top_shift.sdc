# Top shift exceptions

# Drop hold between the clocks at the registers' D pins. In shift scan_en selects SI at every
# scan flop, so no D input is captured, and the two trees' latencies (about 210 ps for ahb_clk
# and 650 ps for core_clk at SS in layout T17) would read the functional crossings as hold
# misses. The chains' own crossing, from the ahb_clk flops of chain 67 through its lockup latch
# into SI, stays timed. Sign-off reads this file in shift only.
set_false_path -hold -from [get_clocks ahb_clk] \
  -to [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins -of_objects [all_registers -clock ahb_clk -edge_triggered] -filter "name == D"]

# Hold both resets high, as the shift procedure does throughout shift
set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n}]
