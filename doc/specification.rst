.. ---------------------------------------------------------------------------
.. specification.rst
.. Jizera-SME block specification
.. ---------------------------------------------------------------------------

==================================
Jizera-SME Block Specification
==================================

1. Design
=========

Jizera-SME is the sagitta momentum estimator of the Level-0 muon trigger
processor. It is a hard block on IHP SG13G2 that runs at 137.5 MHz and serves
one detector sector. Three hit streams, one per station (0 inner, 1 middle,
2 outer), are converted from drift time to radius and stored by bunch
crossing. Each seed from the barrel trigger is given to a free fit tile, which
receives the seed's hits, fits a straight segment in every station and forms
the sagitta and the inner-to-middle deflection. The top level maps these to a
pT code and emits one result word per seed, at a fixed latency.

The block is built as two levels. The top level ``jizera_sme`` holds the hit
intake, the bucket store, seed dispatch, the broadcast feeder, result merge
with the pT map, the register port and ten SRAMs. The hardened partition
``jizera_tile`` is one fit tile, placed four times as ``u_tile0`` to
``u_tile3``. The package constant ``LANES`` (combination lanes per tile) is
the only sizing parameter. It is set to 2 (see section 8.1).

Ports, word formats, registers and the outcome of every conflict seen at the
ports are given in the document *Jizera-SME Interface*. This document gives
the arithmetic, the pipeline, the clocking and the floorplan.

2. Function
===========

2.1 Hit intake
--------------

Each hit stream is registered at the pins. The drift time selects an entry of
the station's radius table and is interpolated linearly between that entry and
the next. A table entry holds the radius ``r0`` at the start of its interval
and the signed step ``delta`` to the next entry. With the drift time split into
an 8-bit index and a 3-bit fraction ``f``, the radius is::

    radius = clamp(r0 + trunc(delta * f / 8), 0, 511)

where ``trunc`` rounds toward zero. The hit is then written into the hit
buffer of its multilayer, at the bucket of its bunch crossing.

2.2 Bucket store
----------------

Each of the six hit buffers (one per multilayer per station) holds 64 buckets
of four slots. The word address is ``{bucket, slot}`` with ``bucket`` equal to
the low six bits of the bunch crossing. Every stored word keeps the full
12-bit crossing number.

Every bucket has a fill count from 0 to 4. A hit is written at slot ``fill``
and the count is incremented. A hit that finds its bucket full is dropped and
counted. A hit with a crossing number of 3564 or more is dropped and counted
as invalid, and changes nothing else.

Each station keeps the newest crossing ``N`` seen on its stream (0 after
reset). For a hit of crossing ``b``, the distance is
``d = (b - N) mod 3564``. A distance from 1 to 1781 makes the hit newer: every
crossing from ``N + 1`` to ``b`` (modulo 3564) is entered, the fill count of
each entered crossing's bucket is cleared in both buffers of the station, and
``N`` becomes ``b``. With a distance of 64 or more every bucket of the station
is cleared. A distance from 3436 to 3563 (a hit up to 128 crossings behind
``N``) or of 0 leaves ``N`` and the counts as they are. A distance from 1782
to 3435 puts the hit more than 128 crossings behind ``N``, further than any
drift time or link delay can explain, so ``N`` itself is taken to be wrong:
every bucket of the station is cleared and ``N`` becomes ``b``. One corrupt
crossing more than 128 crossings ahead then costs two clears, rather than
stopping every clear until the stream reaches it. One from 1 to 128
crossings ahead is not caught: the true hits after it look late, so the
station's buckets are not cleared until the stream reaches the corrupt
crossing, and a reused bucket can then fill with two crossings' hits. The clear comes before the hit's own write in
the same cycle.
Because the orbit of 3564 crossings is not a multiple of 64, buckets 0 to 43
are reused 44 crossings after the last crossing of an orbit, and the clear
rule applies across the orbit wrap without any special case.

A late hit, whose bucket already holds a newer crossing, is still written if
the bucket has room. Its word is never delivered to a seed of another
crossing, because readout compares crossings.

``N`` can only be trusted while the station's hits keep coming. After a
pause, a hold or a reset, the crossings on the stream have moved on by an
unknown amount, possibly by whole orbits. Without a further rule, a new hit
could look late against the old ``N`` and find its bucket full, or share a
bucket with words of an earlier orbit that carry the same crossing number.
Each station therefore measures the gap since its last in-orbit hit on the
pins, in clk cycles with held cycles included. The buffers span 64 crossings,
which is 1.6 us or 220 cycles, and the limit is set to 256 cycles. A hit
that arrives after a gap of 256 cycles or more, or first after a reset, is
stale. It clears every bucket of its station, and its crossing becomes ``N``
whatever its distance. The gap is measured at the pins, so a hit that was
already in the pipeline when a hold began is stored as if there had been no
hold. The exact rule is given in the Interface document, section "Hits".

2.3 Readout cut-off
-------------------

A seed's readout reads slots 0 to 3 of its bucket from all six buffers: each
station's two buffers are read together, one slot per cycle, in a read of
four cycles of that station's own (section 2.4). The fill counts of the
bucket are sampled once for all stations, in the cycle in which the seed is
accepted. A word is delivered only if all of the following hold:

* its slot is below the sampled fill count of its buffer;
* its stored crossing equals the seed's crossing;
* no hit was written into that slot of that buffer from the fill-count sample
  up to the read of the slot, with the end points stated in the Interface
  document, section "Bucket cut-off".

A hit written during its bucket's readout therefore never belongs to that
seed, and a read that meets a write on the same word is always discarded. A
clear of the bucket writes no word, so a seed keeps every slot into which no
hit has been written since the sample, whatever clears its station has seen.
The exact cycle rules at the pins are given in the Interface document,
section "Bucket cut-off".

2.4 Seed dispatch and broadcast
-------------------------------

A seed is given to the lowest-numbered free tile in the cycle after it is on
the pins. A seed is dropped, and flagged, only when all four tiles are busy;
no queue and no read port can drop it. Its result leaves at the same fixed
latency whether it is fitted or dropped.

Each station's pair of hit buffers has a read sequencer of its own, and a
seed's three stations are read at different times. The tile fits the three
stations of a seed one after the other, 8 cycles apart at 2 lanes, so it
needs the first station's hits 3 cycles after acceptance, the second's 8
cycles after the first's and the third's 16 cycles after the first's. Each seed is given one of two
station orders, (0, 1, 2) or (1, 0, 2): position ``p`` of the order names the
station that the tile fits ``p``-th. The order (1, 0, 2) is taken exactly when
station 1's read port is less loaded than station 0's at acceptance, so that
seeds arriving close together start their first reads on both ports.
Station 2 is always fitted last, so only stations 0 and 1, whose slopes are
divided while the third station is still being compared, change places, and
the tile's own schedule is unchanged.

A seed's read of position ``p`` has a release, 0, 3 or 6 cycles after
acceptance, before which it does not start, and a deadline, ``3 + 8 p``
cycles after acceptance, by which it starts. Each sequencer starts, whenever
it is free, the released read with the earliest deadline. The releases keep a
second- or third-position read from occupying a port that a first-position
read of a later seed needs, and keep the third station's words of a tile's
next seed off its hit store until the current seed's setup has read that
station. An exhaustive search over every sequence of seed arrivals shows that
every read starts by its deadline (model test
``test_readout_deadlines_all_arrivals``). The exact rules are given in the
Interface document, sections "Seed acceptance" and "Station reads".

Each station's words are broadcast to all four tiles in four beats as the
station is read, two words per beat (one per multilayer), with the seed's road
of that station and a mark for the owning tile; the three stations' broadcasts
are independent of each other. The owning tile is told of its seed, and of
the station order, by a start strobe in the cycle after acceptance, and fits
the seed on a fixed schedule from that strobe. The owning tile keeps, for each
station, the first four delivered words whose tube lies in the station's
road, in the order slot 0 to 3, and within a slot multilayer 0 before
multilayer 1. A road of first tube ``t0`` and width ``w`` (1 to 4) accepts
tubes ``t0`` to ``t0 + w - 1``.

The readout schedule is built for 2 lanes. At 3 lanes the four tiles would
take a seed every 4 cycles, the stations are fitted 4 cycles apart, and the
same search finds reads that miss their deadlines with these two orders; a
3-lane build would need a schedule of its own, which is not designed.

2.5 Station positions
---------------------

Each kept hit ``i`` of station ``s`` has its layer ``l`` (0 to 7, multilayer
times 4 plus layer), its tube ``t`` and its radius ``r``. Its positions come
from the station geometry registers::

    z(i)  = LAYER_Z[s][l]
    yt(i) = (LAYER_Y[s][l] + 960 * t) mod 2**16      (16-bit signed)

Positions are in 1/32 mm. The tube pitch is 960 (30 mm). The hit's
coordinate across the tubes is ``y(i) = yt(i) + r(i)`` or ``yt(i) - r(i)``.

2.6 Fit
-------

With ``n`` kept hits (0 to 4) a station has 16 left-right combinations ``c``.
Bit ``i`` of ``c`` set places hit ``i`` at ``yt + r``, clear places it at
``yt - r``. Bits of absent hits have no effect, so such combinations tie.

The fit uses exact integer centering, so no divide by ``n`` is needed. The
positions along the station are centered as ``z'(i) = n z(i) - sum(z)``, and
the coordinates across the tubes are taken relative to the first kept hit,
``u(i) = yt(i) - yt(0) +/- r(i)``. For each combination::

    A  = sum(z'^2)
    X  = n * sum(u^2) - sum(u)^2
    B  = sum(z' * u)
    K  = A * X - n * B^2

``K`` equals ``n^3 Szz`` times the chi-square of the combination's line, and
neither the centering of ``z`` nor the reference ``yt(0)`` changes it. ``A``
and ``n`` are the same for all combinations of a station, so the lowest ``K``
is exactly the lowest chi-square. Ties go to the lowest combination index.

Every quantity is held at the width in the following table, as a two's
complement or unsigned integer. Each is exact for the geometry domain stated
below the table. Outside that domain each quantity is taken modulo its width,
so the model and the RTL still agree bit for bit, but the result is no longer
a least-squares fit.

==========  ==============================  ========  ========
Quantity    Definition                      Width     Sign
==========  ==============================  ========  ========
n           kept hits                       3         unsigned
z           LAYER_Z                         16        signed
sum(z)      sum of z                        18        signed
z'          n z - sum(z)                    17        signed
A           sum of z'^2                     32        unsigned
yt          tube position                   16        signed
d           yt(i) - yt(0)                   14        signed
u           d +/- r                         14        signed
Su          sum of u                        16        signed
Suu         sum of u^2                      27        unsigned
X           n Suu - Su^2                    29        unsigned
B           sum of z' u                     31        signed
K           A X - n B^2                     61        unsigned
==========  ==============================  ========  ========

The domain is: within one station, layer positions ``LAYER_Z`` differ by less
than 2^14 (512 mm), and for every kept hit ``|yt(i) - yt(0)|`` is below 4096
(128 mm). The second condition holds for roads of up to four tubes when the
``LAYER_Y`` values of a station differ by less than 1216.

A station has a segment when ``n >= 2`` and ``A`` is not zero. For the best
combination the segment gives its slope and its mean coordinate::

    slope = sat16(trunc(n * B * 4096 / A))       (16-bit signed, 2^-12 units)
    Y     = yt(0) + trunc(Su / n)                (17-bit signed, 1/32 mm)

``sat16`` clamps to -32768 to 32767. The quotient, the product and the
differences inside ``sat16``, here and in section 2.7, are exact; only their
result is saturated. The slope is computed only for stations 0 and 1. A station without a segment has slope 0 and ``Y`` 0.

2.7 Sagitta and deflection
--------------------------

The sagitta is the distance of the middle station's point from the straight
line through the inner and outer points, with the geometric ratio of the
stations given by the register ``SAGITTA_RATIO`` (``R``, unsigned, 2^-16
units, the ratio of the middle to the outer station's distance from the inner
station)::

    S = sat16(Y1 - Y0 - trunc((Y2 - Y0) * R / 65536))
    D = sat16(slope1 - slope0)

``D`` is the inner-to-middle deflection in slope units. If any station has no
segment, the fit is marked ``nofit`` and both ``S`` and ``D`` are 0.

2.8 pT map and result
---------------------

The top forms an 8-bit pT index from the magnitudes of ``S`` and ``D``, with
the shifts of register ``PT_CONFIG``::

    sbin  = min(15, |S| >> SAG_SHIFT)
    dbin  = min(15, |D| >> DEFL_SHIFT)
    index = 16 * sbin + dbin

The pT code is the pT table entry at ``index``. The result word carries the
seed's crossing, the dropped and nofit flags, the charge (set when ``S`` is
negative) and the pT code. A dropped seed, or one marked nofit, has charge 0
and pT code 0.

3. Pipeline, Latency and Throughput
===================================

3.1 Throughput
--------------

A tile fits three stations of 16 combinations, so it issues 48 combinations
per seed, ``LANES`` per cycle. Combination issue runs across station
boundaries, with a station tag in every lane slot and one running minimum per
station, so a tile is busy for exactly ``48 / LANES`` cycles per seed (24 at
2 lanes, 16 at 3). It captures its next seed while the current one is fitted.
Four tiles therefore take one seed every 6 cycles at 2 lanes. The station
reads of section 2.4 serve every arrival pattern that the tiles can take, so
a seed is dropped only when all four tiles are busy.

3.2 Latency
-----------

Latency is counted in un-held clk cycles, from the cycle in which the seed is
on the pins to the cycle in which its result is on the pins. It is fixed for
every seed, accepted or dropped. The following table gives the budget.

===========================================================  =======  =======
Stage                                                        2 lanes  3 lanes
===========================================================  =======  =======
seed pin register, tile select and readout start             1        1
wait up to the first station's read deadline                3        3
hit buffer reads up to broadcast beat 0 at the tile pins     3        3
beats and capture                                            5        5
first station setup                                          8        8
combination issue (48/LANES)                                 24       16
lane pipeline                                                4        4
best select, slope, sagitta and tile result register         6        6
tile result to the pT table read                             2        2
pT read data register and result output register             4        4
total (limits 60 and 52)                                     60       52
===========================================================  =======  =======

The total meets the limits with no cycle to spare. The wait row is the
first-position read's deadline: a read that starts earlier leaves its words
in the tile's hit store until the tile's fixed schedule needs them, so the
latency does not depend on when the reads start and no result is padded.
The tile's own share, from its start strobe to its result at its pins, is 52
cycles at 2 lanes; measured from the latest cycle in which the first
position's beat 0 can be at its pins, it is the five tile rows of the table,
47 cycles. Only that total is seen at the tile's pins.

The hit store of a tile is single, one store per station. Station setup has
read a station's hits of one seed before the words of that station of the
tile's next seed can reach the store: at 2 lanes the setup reads the third
position's store up to 24 cycles after the first position's latest beat 0,
the next seed's start strobe comes at least 24 cycles after the current one,
and the third position's read is released 6 cycles after acceptance, so its
first word reaches the store at least 4 cycles after that last read; the
first two positions' stores are read at least 6 cycles before the next
seed's earliest words. Two sets of per-station terms, used in turn, let the
next seed's setup run while the current seed is issued. Seeds to one tile are
therefore accepted at least ``48 / LANES`` un-held cycles apart, which the
seed dispatch guarantees.

3.3 Global hold
---------------

The hold comes from run control on ``run_hold``. It is sampled by one top
register, the hold register. In the cycle after the hold register is set (a
held cycle), every pipeline register of the top and of all tiles keeps its
value. The hold is applied through the enables of the clock gates, so it fans
out to the gates and not to every flop. All SRAM enables of the pipeline are
gated by the hold. Table writes are the only SRAM accesses in held cycles, and
they are done with the read enable low, so read data already on an SRAM output
is unchanged when the pipeline resumes.

Configuration registers, status counters, the register port, the table
load path and the gap counters of the hit intake are not pipeline registers
and keep running under hold. The result output register is not held either.
Its valid bit is loaded as zero at the end of a held cycle, so each result is
presented for exactly one cycle.

4. Memories
===========

All SRAMs are kit macros behind wrappers, clocked by ``clk``, with the BIST
inputs tied inactive and ``A_DLY`` and ``B_DLY`` tied high. Read data goes
straight into a register placed at the macro's pins, because the slow-corner
access time (about 5.4 ns) leaves about 1.1 ns of the period once OCV and the
scan flop's setup are counted. The following table lists the instances.

======================  ===============================  =============================================
Instance                Macro                            Use
======================  ===============================  =============================================
u_hbuf_s{0,1,2}_m{0,1}  RM_IHPSG13_2P_256x32_c2_bm_bist  hit buffer, port A writes, port B reads
u_rtab_s{0,1,2}         RM_IHPSG13_1P_256x32_c2_bm_bist  drift-time-to-radius table
u_pttab                 RM_IHPSG13_1P_256x16_c2_bm_bist  pT table
======================  ===============================  =============================================

The two-port macro has no conflict handling between its ports. The readout
cut-off of section 2.3 keeps every delivered word clear of a write in the
same cycle.

5. Clocks, Resets, Modes and Test
=================================

5.1 Clocks
----------

The following table gives the clocks. They are asynchronous to each other.
Only the top has ``cfg_clk``.

=========  ==========  =========  ===================  ======================
Clock      Frequency   Period     Setup uncertainty    Hold uncertainty
=========  ==========  =========  ===================  ======================
clk        137.5 MHz   7.2727 ns  0.2182 ns (3%)       0.05 ns
cfg_clk    40 MHz      25 ns      0.75 ns (3%)         0.05 ns
=========  ==========  =========  ===================  ======================

``cfg_clk`` may run at any frequency up to 40 MHz, in any phase to ``clk``.
The gap limit of section 2.2 assumes ``clk`` at 137.5 MHz. ``clk`` may stop
only while ``rst_n`` is low, because the gap count of the hit intake would
stop while the crossings move on. ``cfg_clk`` may stop at any time.

5.2 Crossings
-------------

All configuration and status registers live in the clk domain. The cfg_clk
side registers every register-port input at the pins and drives ``reg_rdata``
and ``reg_ack`` from its own registers, so the 10 ns budgets are timed against
cfg_clk. Only the handshake crosses: the internal request and the clk side's
ready and done flags, each through a two-flop synchronizer. The held address
and write data are qualified by the synchronized request, and the read data by
the synchronized done flag. The clk side's request synchronizer resets to
high, so a request that stays high through a reset of the clk domain is never
taken as a new one. The clk side becomes ready only after it has sampled the
request low once its reset has ended.

5.3 Resets
----------

Each domain has its own active-low reset (``rst_n`` for clk, ``cfg_rst_n`` for
cfg_clk), asserted asynchronously and released through a two-flop reset
synchronizer. The synchronized clk reset also resets the tiles. What each
reset alone does to traffic in flight is stated in the Interface document,
section "Resets".

5.4 Modes and scan
------------------

The two sign-off modes are ``func`` (``scan_en`` 0, ``test_mode`` 0) and
``shift`` (``scan_en`` 1, ``test_mode`` 1, both clocks at 25 MHz). Every flop
is a scan flop, the reset synchronizers included. While ``test_mode`` is high
the reset synchronizer wrapper passes the reset pin instead of its
synchronized output, so shifting never resets a domain, and both reset pins
are held inactive in shift mode. Clock gates are kit cells with a test enable,
driven by ``scan_en``, instantiated through one wrapper module.

Scan is inserted after synthesis by the project's own scripts and stitched by
location. Chains hold at most 1,000 flops, never leave a tile instance and
never mix the two clocks. Each tile has six chains. The top's clk flops have
seven and its cfg_clk flops one. The 32 chains are brought out as
``scan_in[31:0]`` and ``scan_out[31:0]`` (tile ``k`` on bits ``6k`` to
``6k + 5``, the top's clk chains on bits 24 to 30 and its cfg_clk chain on
bit 31). No chain of either level ends on a flop whose data input is
reached from an input port of its level through combinational logic, so
that in functional operation no ``scan_out`` bit follows an input port.

``test_mode`` and ``scan_en`` are constant in the functional constraints, so
no repair buffers them. Each runs from its left-edge port through a buffer
at the port and a trunk along the spine with one buffer above every tile's
pin, which drives that tile and the next buffer.

6. Floorplan
============

6.1 Outline
-----------

The outline is an L. Its long leg runs along the bottom and holds the four
tiles in a row, ``u_tile0`` at the left and ``u_tile3`` past the notch corner,
with plain channels of at most 40 um between them. Above the tile row runs the
spine, a strip of top-level area that carries the broadcast, the hold tree,
the configuration bus and the result OR chain with their repeaters. The short
leg rises at the left above ``u_tile0`` and ``u_tile1`` and holds the SRAMs
and feeders. The link receiver fills the notch at the upper right. Hit pins
are on the two notch edges near the inner corner. Seeds, run control and the
register port are on the left edge, and results on the bottom edge at the foot
of a narrow top-level strip to the left of ``u_tile0``.

6.2 Sizes
---------

The sizes are derived from the first synthesis at 2 lanes, as given in the
following table. A scan flop is 14.5 um2 larger than the plain flop that it
replaces, and placement repair is allowed 21% in the tile and 19% in the top.

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
logic cells at synthesis               30,358                14,497
flops                                  4,603                 3,607
cell area without ABC buffers          543,701 um2           310,636 um2
with scan and repair                   738,722 um2           431,960 um2
own area at the target utilization     1,273,658 um2 (58%)   830,693 um2 (52%)
outline (runs T16 and P07)             1144.32 x 1145.34 um  L, 4672.32 x 1931.58 um
=====================================  ====================  ====================

The table gives the sizes at the RTL freeze. The multiplicand copies of the
lanes later added 160 flops (561,337 um2 of cells, 4,826 flops), and the
tile's outline estimate now divides the placed cells by 59% instead of 58%.
The tile then stays within its outline goal (1147.68 x 1149.12 um, or
1,318,824 um2 against at most 1,324,000 um2), and its placed cells fill
58.4% of its rows (run T24), since the estimate's repair allowance is larger
than the placed repair.

The top's own area is its core less the notch and the four tiles, which is
the short leg, the spine over the tile row and the left strip. Its cells and
SRAMs fill 51.0% of it in run P07, and its cells alone 44.1% of its rows.
The leg is made as tall as the 52% asks. The
tile is about twice the plan's, because the exact key needs about 8,000
cells a lane (*Choice of the Lane Count* in the run records).

These figures replace the planning estimates. The plan took a tile of 17,000
cells at an average of 17 um2 after scan, plus 15% for the clock tree and
repair, as about 0.57 mm2 at 58%, so about 760 um square. Its top held about 3,000 flops and 11,000 other cells, about 0.35 mm2 after
scan and repair, and 0.754 mm2 of SRAM, and so needed about 2.1 mm2 at 52%
with the SRAMs counted. The 52% holds over the whole top level, which is the
short leg, the spine and the left strip together.

The short leg is 2354.88 um wide, over ``u_tile0`` and ``u_tile1``. Every
SRAM blocks Metal1 to Metal4, so the SRAMs stand in columns that leave the
leg open between them. The hit buffers stand in two columns, one station to
a row, with station 0 at the foot and its pins facing the spine, so that its
read data go straight to the broadcast. Stations 1 and 2 face each other
across the leg's channel. Each radius table stands between its station's two
buffers, and the pT table at the top of the left column, where the left-edge
pins reach it clear of every SRAM. Halos are 40 um on pin edges and 20 um
elsewhere, with soft blockages over the narrow gaps. Every SRAM read-data
register is placed at its macro. The radius tables therefore sit about 1 mm
from the hit pins, and the pT table away from the left strip's foot, which
the placements of runs P02 to P07 showed to be the better trade for routing
(*Runs P04 to P08: Buffer Columns by Row*).

The registers of the hit and result ports are placed in compact arrays next
to their pins: those of stations 0 and 1 below the notch floor, those of
station 2 beside the notch wall and the result registers above the result
pins, with their own clock gates in the middle of the array. Every hit,
seed and run-control input goes straight into its register, so the input
budgets are spent on the wire from the pin alone. The one exception is the
bucket field of ``seed_data``, which also selects the bucket whose fill
counts the bucket stores sample for a seed that may start in the next cycle
(section 2.3).

Inside the tile the two lanes are fenced side by side along the bottom
edge during global placement, lane 0 at the left, and capture, setup,
issue, select and sagitta lie above them, toward the pins on the top edge.
Both lanes then take their terms from above and return their keys upward.
The fences are removed after global placement, so that repair buffers can
go where their nets need them.

6.3 Power
---------

Tiles route on Metal1 to Metal5 and have their supply pins on Metal5. The top
routes signals on Metal1 to Metal5 as well and adds TopMetal1 for its grid,
which crosses the tiles and joins their Metal5 straps. TopMetal2 belongs to the
chip. The static IR-drop limit of 3% per rail is shared out as 1.5% in each
tile and 1.5% in the top. The top's analysis is fed at the points where the
chip's TopMetal2 straps cross the top's TopMetal1. Until the chip's grid is
known, its TopMetal2 straps are taken as one VDD and VSS pair every 150 um,
VDD 75 um above the block's bottom edge and VSS 75 um above VDD. Chip
integration must confirm this pitch or give its own.

6.4 Clock
---------

The clock enters on the left edge. The top builds a trunk along the spine with
one tap per tile, advanced by the tile's own insertion delay, so that tile
registers and top registers are balanced in flat timing. SRAM clock pins are
balanced with the registers that capture their read data.

The sign-off repair stage may then delay a tile's clock. Where a tile's
inputs miss setup and its outputs have slack to spare, it puts buffers
ahead of that tile's tap, up to 0.35 ns at the slow corner. In run P30
``u_tile3`` is clocked 0.334 ns later and ``u_tile2`` 0.288 ns later than
the balance above. Sign-off and the flat timing judge the result.

Every pipeline register sits behind a clock gate of its unit, which the hold
disables. The seed line of the result merge runs from the seed dispatch to
the result pins, so it has a gate for every eight of its positions, and no
gated tree spans the line. The result output registers have gates of their
own next to them. A clock net that the tree builder leaves above the fanout
limit of 8 is split into groups of neighbours, each behind a buffer.

7. Critical Paths
=================

Two paths set the floorplan, and neither can be pipelined away, because the
hold acts in one cycle and the latency is fixed. The broadcast path runs from
the hit buffer read-data registers to the pin registers of ``u_tile3``. The
hold path runs from the hold register through the spine to the farthest tile's
``hold`` pin and through the tile's tree to its clock gates. With repeaters at
a regular pitch along the spine and the hold register placed near the middle
of its loads, both are expected to fit in the 7.05 ns left after setup
uncertainty (about 3.3 ns and 4.0 ns at 0.5 ns/mm). The tile's ``bcast_*`` and
``hold`` budgets are taken from the drawn placement, from the farthest driver
to the pins of ``u_tile3``, because one abstract and one set of port budgets
serve all four instances. Flat timing across both levels is the measure, and
the worst slack of both paths into each tile instance is reported.

8. Sizing
=========

8.1 Lanes
---------

``LANES`` was set after the first synthesis to the value, 2 or 3, whose
placed cell count came nearest 82,000 for the whole block, which was 2 (the
figures are in the run records). The per-station readout of section 2.4 is
built for 2 lanes only, so ``LANES`` is now fixed at 2. The 3-lane column of
the latency table in section 3.2 shows the budget that a 3-lane tile would
have, and is not supported: the model refuses 3 lanes for the block, and the
top's seed fields would be reused before their reads at a tile busy time of
16 cycles.

9. RTL Freeze
=============

The RTL of both levels was frozen at the commit that declares this section,
whose last logic change was to the hit intake's interpolation (run P09). From
then on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. The bench, the mutants and
line and branch coverage over every bench run are part of the landing checks.

The following changes were made after the freeze, each with its reason in
its commit:

* the hit, seed and run-control inputs go straight into registers at their
  pins, for the top's input timing;
* the pT code register loads only valid results, and the result line and
  the result output registers have clock gates of their own, for the
  four-state check and the top's clock slew and port skew;
* the per-station readout of section 2.4 replaces the one-entry queue,
  because the queue dropped seeds with a tile free, which the requirements
  allow only with every tile busy (design review, finding 13). It changed
  the seed dispatch, the broadcast, the bucket cut-off and the result line
  of the top, and the tile's broadcast ports, capture, setup order and
  sagitta unit.

One known departure stays in the frozen RTL. The
broadcast carries each station's whole 16-bit road field, of which a tile
reads only the first tube and width, so the upper 8 bits of each field reach
the tile pins and are not read.
