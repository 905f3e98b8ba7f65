===================
Netlist simulations
===================

The project's own netlist simulations (tests/netlist) ran on the routed slice netlist of run S6
(build/dcr_slice/6_final.v, eight copies) under the stitched top netlist of run T6
(3_2_stitch.v), since the top has no routed netlist yet. The stitched top netlist names each
link repeater like its output net, which Verilog does not allow in one scope. The flow now names
the nets apart, and for these runs the instances were renamed in a copy of the netlist.

======================  ========================================================  =======
Target                  Result                                                    Verdict
======================  ========================================================  =======
make netsim-scan-slice  8 chains of the routed slice, 505 and 506 flops, each     PASS
                        returns the pattern after its length with its parity
make netsim-scan-top    68 chains: 64 through the slices, 1,027 to 1,028 flops    PASS
                        on chains 64 to 66 (core_clk) and 347 on chain 67
                        (ahb_clk)
make netsim-mbist       2,627 core_clk cycles from start to done, all 80 fail     PASS
                        bits clear; with bank 5 of slice 3 faulted only bit 35
                        is set
make netsim-reset       no control output unknown after reset, 1,157 core_clk     PASS
                        cycles and 3 register reads, at 6 ahb_clk periods of
                        bridge reset (see below)
======================  ========================================================  =======

Four-state reset
================

The first Icarus run on the synthesized netlists found ahb_hreadyout and ahb_hresp unknown after
the bridge reset. The bridge's response state had no reset term, and in gates it stayed unknown
until the synchronized flags resolved, one edge after the bridge reset. The reset branch now reads
two flags of its own, which are defined after one edge (DR-21). On the stitched netlist with that
change, a 4-period ahb_rst_n still left both outputs unknown at its release::

    [16.300 ns] ahb_hreadyout[0] is x
    [16.300 ns] ahb_hresp[0] is x
    NETSIM RESET FAIL 2 output bits are X or Z after reset at 1029.018 ns

The synchronizer takes 3 of the 4 edges and the response state 2 more, so the minimum bridge reset
is now 6 ahb_clk periods in the plan, the interface specification and both benches. At 6 periods
the run passes::

    reset bench: 1157 core_clk cycles, 3 reads checked, 0 output bits unknown
    NETSIM RESET PASS
