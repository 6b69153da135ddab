Partition size against DELAY_DEPTH
==================================

The plan sets ``DELAY_DEPTH`` (20 to 32 cycles) so that the partition comes nearest 26,000 instances as placed. We
synthesized the whole partition at the two ends of the range and at the planned 24, with ``make size-part``, which
overrides the parameter in synthesis only. Synthesis is the project's own (Yosys with read_slang, slow corner,
1.0 ns, flops mapped to DFFHQN).

Results
-------

The first RTL gave these counts. Area includes the three macros (796 um2).

============= ============== ============ ========== ================== ==========
DELAY_DEPTH   Synthesized    Area (um2)   Flops      Placed             SLVT
============= ============== ============ ========== ================== ==========
20            32,087         5,660        8,068      33,500 (estimate)  7.3%
24            33,556         5,972        8,815      34,924             7.3%
32            36,503         6,596        10,323     37,900 (estimate)  7.6%
============= ============== ============ ========== ================== ==========

The placed figure at 24 is measured (cells, taps and macros after placement and repair). The estimates add the
same 1,368 placed-over-synthesized instances. Each cycle of depth costs about 370 cells and 190 flops, so even at 20
the partition has about 33,500 instances, 29% over the plan. No depth in the accepted range reaches 26,000.

The RTL then took a 16-entry command queue in the tracker and ``DELAY_DEPTH`` 20 as its default. The same run on it:

============= ============== ============ ========== ==========
DELAY_DEPTH   Synthesized    Area (um2)   Flops      SLVT
============= ============== ============ ========== ==========
20            35,313         6,115        8,640      8.0%
24            36,784         6,419        9,384      8.0%
32            39,502         7,020        10,868     8.4%
============= ============== ============ ========== ==========

At 20 the partition is still the nearest to the plan, so 20 stays. As the plan asks, the planned size of about
26,000 instances is to be corrected in the specification rather than met by cutting function. The flop count is
the main difference from the plan's 7,500 scan flops.

What was not checked
--------------------

The placed counts at 20 and 32 in the first table are estimates. Scan stitching, the clock tree and hold repair
will add instances at every depth.
