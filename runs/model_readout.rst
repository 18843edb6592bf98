.. ---------------------------------------------------------------------------
.. model_readout.rst
.. Per-station readout in the model, search and long runs
.. ---------------------------------------------------------------------------

=========================================
Model Readout: Search and Long Arrivals
=========================================

1. Change
=========

The model's seed dispatch was a one-entry queue in front of one readout of
all six buffers, which dropped a seed that would wait more than three cycles
even with a tile free. It now follows the per-station readout of the
*Jizera-SME Interface*, sections 4.3 to 4.6. A seed is accepted in the cycle
after it is on the pins by the lowest free tile and is dropped only with
every tile busy. Each accepted seed takes the station order (0, 1, 2) or
(1, 0, 2) by the loads of stations 0 and 1, and each station's sequencer
starts the released read with the earliest deadline. Fill counts are sampled
at the end of the acceptance cycle ``A`` for all stations, the discard
window of each station runs to its own read, and the pT table is read at the
end of ``A + 55``.

The acceptance and read rules are one class of ``model/jizera.py``
(``ReadoutSchedule``). The block model runs it cycle by cycle, and the
search of section 2 runs the same code. It raises an error when a read is
still pending in its deadline cycle, or when a station holds more pending
reads than 3, 3 and 4 (stations 0, 1 and 2, the read added in the cycle
included). The model refuses 3 lanes, since the schedule is built for 2.

2. Exhaustive Search
====================

``search_readout`` visits every state that the schedule reaches when each
un-held cycle accepts a seed or not, breadth first, with the tiles kept as
an unordered set of remaining busy cycles. Holds stop the whole schedule, so
they add no state. The model test ``test_readout_deadlines_all_arrivals``
runs it (``cd model && python3 -m pytest -q test_readout.py``). Its line
was::

   readout search: 10903 states, at most (3, 3, 4) pending reads

No read starts after its deadline, and the pending counts reach the bounds
that the model enforces. The same search was run on schedules that are
known to fail, to see the check fail. The following table gives the
results.

=====================================  =======  ========================================
Schedule                               States   First late read
=====================================  =======  ========================================
interface, 2 lanes                     10,903   none
every release at ``A``                 98       seeds accepted in 0 to 3, station 0 read of the fourth due in 6
order fixed at (0, 1, 2)               53       seeds accepted in 0 to 2, station 0 read of the third due in 5
bounds of 3, 3 and 3 pending reads     stops    station 2 holds 4 (``PendingOverflow``)
3-lane timing, any release             -        found for each of the 68 release pairs
=====================================  =======  ========================================

The 3-lane rows take tiles busy for 16 cycles and deadlines of 3, 7 and 11
cycles, with the second release from 0 to 7 and the third from the second
to 11. The arrivals that the search finds for the two bad schedules also
stop the block model with the same error when they are driven on its pins.

3. Long Random Arrivals
=======================

``make model-long`` (``model/arrivals_long.py``) drives seeds without hits
through the block model for 1,000,000 un-held cycles in each of three
patterns. Every read is checked against its deadline and the pending bounds
as it runs, and every result against the fixed latency of 60. A dropped seed
counts as dropped with a tile free when some tile had its last seed 24 or
more cycles before the drop, worked out again from the seeds' records. The
run was made on commit 42c4f1a and took 2 min 51 s. The following table
gives its figures.

=========  ===========  =======  ==========  ==============  =======  ==========
Pattern    Random seed  Seeds    Busy drops  With tile free  Pending  At deadline
=========  ===========  =======  ==========  ==============  =======  ==========
uniform    1            167,145  47,437      0               3/3/4    1,995
bursts     2            162,775  56,254      0               3/3/4    13,842
crossing   4            166,716  32,953      0               2/2/3    7,894
=========  ===========  =======  ==========  ==============  =======  ==========

The uniform pattern has a seed in any cycle with a probability of 1/6. The
bursts are those of the bench's arrivals case, 2 to 5 seeds in consecutive
cycles after 2 to 34 idle cycles. The crossing pattern puts seeds only on the
first clk cycle of a 25 ns bunch crossing, at the same mean rate. "At
deadline" counts reads that start in their deadline cycle. No result was off
the fixed latency.

The following table compares the drops with those of the queue model of
commit 4a3920f on the same arrivals.

=========  =======================  ==============  =============
Pattern    Queue model              Per-station     Difference
=========  =======================  ==============  =============
uniform    46,786 (4,756 free)      47,437 (0)      +651
bursts     75,023 (42,610 free)     56,254 (0)      -18,769
crossing   32,953 (0)               32,953 (0)      0
=========  =======================  ==============  =============

Under uniform arrivals the per-station readout drops 651 more seeds in all,
although none with a tile free. A seed that the queue dropped left its tile
free for a later seed, and the same seed now holds a tile for 24 cycles.
With one seed per 6 cycles, each holding one of four tiles for 24 cycles,
the tiles are offered a load of 4, so about 28% of the seeds are lost at
this rate in either model.

4. Bench Vectors
================

``python3 model/gen_cases.py`` rewrote the vectors in ``tests/cases``. The
cases workload, short, threehit, precision and compare are unchanged. The
following table gives the changed drop counts.

==========  ===========================  ===========================
Case        Before                       After
==========  ===========================  ===========================
arrivals    281 dropped, 111 tile free   238 dropped, 0 tile free
spacing     12 dropped                   5 dropped
overload    22 dropped                   22 dropped, other seeds
==========  ===========================  ===========================

The reload case now reloads between un-held cycles 272 and 273, because the
pT read moved from ``R + 52`` to ``A + 55``. The sparse case places each
clear relative to its own station's read and adds a clear late in the window
of a read in the third position. ``gen_cases.py --long`` still builds the
four segments of ``make workload-long`` (5,548, 5,681, 5,543 and 5,537
seeds, none dropped with a tile free).

5. Open Items
=============

- The testbench was not run on the new vectors in this run, on RTL or on a
  netlist. ``make workload-long`` was not run, only its generator.
- The search covers acceptance and the read starts. The bucket cut-off,
  the tile's hit store and the data path are covered by directed model
  tests and the bench cases, not by the search.
- The argument that holds add no state rests on every rule counting
  un-held cycles. The model checks holds only in directed tests.
