====
Runs
====

Every run below was made on this checkout's flow with 8 threads (slice) or 6 threads (top), at
the slow corner SS (0.63 V, 100 C) for setup and the fast corner FF for hold (the hold column), with ideal clocks
and placement parasitics. Hold is not repaired before the clock tree, so the hold figures are for
information. No run has reached the clock tree, so overflow and DRC counts do not exist yet.
Macro timing rests on the abstract SRAM models, so every slack here is an estimate.

=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================
Run    Level       Stage        Setup WNS    Setup TNS    Hold WNS   Overflow  DRC    Cell area          Record
=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================
S1     dcr_slice   synthesis    n/a          n/a          n/a        n/a       n/a    5,474 um2          Slice synthesis
S2     dcr_slice   placement    -87.5 ps     -37.4 ns     -18.4 ps   n/a       n/a    5,871 um2, 55.3%   Slice placement
S3     dcr_slice   placement    -58.9 ps     -2.17 ns     -18.6 ps   n/a       n/a    5,895 um2, 55.2%   Slice placement
S4     dcr_slice   placement    -45.3 ps     -1.60 ns     -18.5 ps   n/a       n/a    5,866 um2, 55.1%   Slice placement
T1     dcr_top     placement    -211.8 ps    -3.42 ns     0.5 ps     n/a       n/a    3,148 um2, 55.8%   Top placement
T2     dcr_top     placement    -69.9 ps     -0.16 ns     21.0 ps    n/a       n/a    3,100 um2, 56.0%   Top placement
T3     dcr_top     placement    -75.5 ps     -0.26 ns     21.0 ps    n/a       n/a    3,100 um2, 56.0%   Top placement
=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================
