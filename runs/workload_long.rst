.. ---------------------------------------------------------------------------
.. workload_long.rst
.. Long workload of the RTL against the model
.. ---------------------------------------------------------------------------

==========================================
Long Workload: RTL against the Model
==========================================

1. Run
======

``make workload-long`` was run once on commit d0b6e6a, outside CI. The
model's generator (``model/gen_cases.py --long``) wrote four segments into
``build/workload_long/cases``, Verilator built the testbench with the kit's
SRAM models at four threads, and the bench ran its test ``workload_long``.
Every result of the RTL was compared bit for bit with the model's, and its
latency with the fixed latency of 60 un-held cycles.

Each segment holds 17,000 un-held cycles with a seed in any cycle at a
probability of 1/6, followed by 17,000 cycles of bursts of 2 to 5 seeds in
consecutive cycles, each burst after 2 to 34 idle cycles. Every seed has a
muon of 2 to 4 hits a station, some with an out-of-road hit, on the hit
streams in the 48 cycles before it. A hold of 1 to 8 cycles follows 3% of
the un-held cycles. The segments differ as given in the following table.

=======  ===========  ====================================================
Segment  Random seed  Events
=======  ===========  ====================================================
0        0x5710       ``cfg_rst_n`` asserted at line 19,268, cutting a read and then a write
1        0x5711       a hold of 600 lines with a reload of 328 table entries in it
2        0x5712       ``rst_n`` asserted for 12 cycles at line 34,816 of 38,685
3        0x5713       none
=======  ===========  ====================================================

Between segments the bench reads and clears the counters and writes the
next segment's configuration and tables under hold. The block then idles for
thousands of cycles, so the first hit of each station is stale and the
block starts the segment as the model starts after reset. After ``rst_n``
the first register access was raised in the first cycle after the reset
ended. After ``cfg_rst_n`` a read was raised in that cycle, and the write
that the reset cut carried the value that ``PT_CONFIG`` already held, so
the configuration is the same whether or not it was carried out.

2. Results
==========

The run passed. Its figures are given in the following table.

=======  ======  =======  =======  ==============  ===========  =======
Segment  Seeds   Results  Dropped  With tile free  Held cycles  Latency
=======  ======  =======  =======  ==============  ===========  =======
0        5,548   5,548    2,023    824             4,456        60
1        5,681   5,681    2,109    842             19,188       60
2        5,004   4,997    1,775    636             4,127        60
3        5,537   5,537    2,024    795             4,629        60
total    21,770  21,763   7,931    3,097           32,400       60
=======  ======  =======  =======  ==============  ===========  =======

The bench's own lines were::

   long_0: cfg_rst_n asserted at line 19268
   long_2: rst_n asserted at line 34816, 4997 results seen, 7 seeds in flight
   FIGURE seeds 21770
   FIGURE results_checked 21763
   FIGURE seeds_lost_to_rst_n 7
   FIGURE dropped_seeds 7931
   FIGURE free_tile_drops 3097
   FIGURE held_cycles 32400
   FIGURE latency_cycles 60
   FIGURE cycles 231129
   BENCH PASS

Every result matched the model at exactly 60 un-held cycles, dropped seeds
included, and the counters matched at the end of segments 0, 1 and 3. The
seven seeds in flight at ``rst_n`` gave no result, as the interface
requires, and no result appeared until the next segment. The held cycles
include the 14,000 or so cycles that the reload's register writes took.
The bench's count of free-tile drops equals the model's in every full
segment (824, 842 and 795).

The make target took 12 min 57 s: 1 min for the generator and its replay
of the files, 10 min 49 s for the Verilator build and 57 s for the run of
231,129 clk cycles.

3. Drops
========

A seed that would wait more than three cycles is dropped even when a tile is
free (*Jizera-SME Block Specification*, section 2.4). The model splits the
drops of the four generated segments by section as given in the following
table. Its counts include the 539 seeds of segment 2 after the reset line,
which the bench did not drive.

==============  ======  ==========  ========  ===============
Section         Seeds   For queue   Busy      With tile free
==============  ======  ==========  ========  ===============
full rate       11,247  8.1%        19.3%     2.9%
bursts          11,062  41.3%       4.8%      26.1%
==============  ======  ==========  ========  ===============

At the full rate the shares are close to the 8.1% and 2.8% that the
specification gives for such arrivals. In a burst that starts with the
readout idle, every seed after the second is lost to the queue, so most
free-tile drops come from the bursts.

4. Open Items
=============

- 3,097 seeds were dropped with a tile free. The known departure stands in
  the frozen RTL. The sign-off goal holds free-tile drops to 0 and judges
  the figure of the bench's run ``test=spacing,arrivals``, which prints
  111, so that goal is not met.
- The model has no reset. Traffic across ``rst_n`` is checked only in that
  no result appears for a seed in flight, and the last tenth of segment 2
  was not driven. The tables are written again after the reset, so this run
  does not show that they survive it (bench run ``test=reset_clk`` does).
- Only the RTL was simulated. The run was not repeated on a netlist, and
  its activity was not used for power.
