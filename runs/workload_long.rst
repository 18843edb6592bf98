.. ---------------------------------------------------------------------------
.. workload_long.rst
.. Long workload of the RTL against the model
.. ---------------------------------------------------------------------------

==========================================
Long Workload: RTL against the Model
==========================================

1. Run
======

``make workload-long`` was run on commit d0b6e6a with the one-entry seed
queue, again on the per-station readout (commit 6850e63 of the RTL,
bench and model), a third time on the bucket stores' registered clears
(commit c3d317f, at four threads, 18 s of run time), and a fourth time on
the written-slot cut-off with the unreset table port and access fields
(commit 5e46ed5, whose RTL, model and bench are those of the runs T29 and
P27 and of every later run, at four threads, 18 s of run time), outside CI. The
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

All four runs passed. The runs on the registered bucket clears and on the
written-slot cut-off gave the figures of the run on the per-station
readout to the last count, and their bench lines below are the same. Over
the four segments the model counted 15 stale clears (6 in segment 1, which
holds the hold of 600 lines, and 3 in each other segment), and no written
word discarded, no late word cut off and no stale word masked. The run
therefore exercises no discard by the cut-off; the bench's ``holdstale``
and ``sparse`` cases do. The figures of the run on the per-station readout
are given in the following table, with the queue's run of commit d0b6e6a
in the last two columns.

=======  ======  =======  =======  ==============  ===========  =======  ============  ==============
Segment  Seeds   Results  Dropped  With tile free  Held cycles  Latency  Queue: drops  Queue: tile free
=======  ======  =======  =======  ==============  ===========  =======  ============  ==============
0        5,548   5,548    1,694    0               4,456        60       2,023         824
1        5,681   5,681    1,785    0               19,188       60       2,109         842
2        5,004   4,997    1,524    0               4,127        60       1,775         636
3        5,537   5,537    1,718    0               4,629        60       2,024         795
total    21,770  21,763   6,721    0               32,400       60       7,931         3,097
=======  ======  =======  =======  ==============  ===========  =======  ============  ==============

The bench's own lines of the second, third and fourth runs were::

   long_0: cfg_rst_n asserted at line 19268
   long_2: rst_n asserted at line 34816, 4997 results seen, 7 seeds in flight
   FIGURE seeds 21770
   FIGURE results_checked 21763
   FIGURE seeds_lost_to_rst_n 7
   FIGURE dropped_seeds 6721
   FIGURE free_tile_drops 0
   FIGURE held_cycles 32400
   FIGURE latency_cycles 60
   FIGURE cycles 231129
   BENCH PASS

Every result matched the model at exactly 60 un-held cycles, dropped seeds
included, and the counters matched at the end of segments 0, 1 and 3. No
seed was dropped with a tile free: each of the 6,721 drops found all four
tiles busy by the bench's own reference of the acceptance rule. The seven
seeds in flight at ``rst_n`` gave no result, as the interface requires, and
no result appeared until the next segment. The held cycles include the
14,000 or so cycles that the reload's register writes took.

The make target took 17 min 0 s at two threads on a shared machine in the
second run and 6 min 46 s at four threads in the fourth, most of it in the
Verilator build.

3. Open Items
=============

- The model has no reset. Traffic across ``rst_n`` is checked only in that
  no result appears for a seed in flight, and the last tenth of segment 2
  was not driven. The tables are written again after the reset, so this run
  does not show that they survive it (bench run ``test=reset_clk`` does).
- Only the RTL was simulated. The run was not repeated on a netlist, and
  its activity was not used for power.
