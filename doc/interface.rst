.. ---------------------------------------------------------------------------
.. interface.rst
.. Jizera-SME ports, words, registers and timing rules
.. ---------------------------------------------------------------------------

============================
Jizera-SME Interface
============================

1. Overview
===========

Jizera-SME takes three hit streams and a seed stream on ``clk`` and returns one
result word for every seed, at a fixed latency of 60 un-held cycles. Tables
and configuration are loaded over a four-phase register port on ``cfg_clk``.
All clk-side inputs and outputs are registered at the pins. The arithmetic
behind the result is given in the *Jizera-SME Block Specification*.

2. Ports
========

The block's ports are listed in the following table, grouped by interface.
Input and output delays are against the mean clock arrival at the port
registers.

=====================  =====  =====  ========  ==================================  ===========
Port                   Dir    Width  Clock     Function                            Budget
=====================  =====  =====  ========  ==================================  ===========
clk                    in     1                compute clock, 137.5 MHz
cfg_clk                in     1                register port clock, 40 MHz
rst_n                  in     1      async     clk domain reset, active low
cfg_rst_n              in     1      async     cfg_clk domain reset, active low
hit0_valid             in     1      clk       station 0 hit valid                 2.6 ns in
hit0_data              in     32     clk       station 0 hit word                  2.6 ns in
hit1_valid, hit1_data  in     1, 32  clk       station 1 hit                       2.6 ns in
hit2_valid, hit2_data  in     1, 32  clk       station 2 hit                       2.6 ns in
seed_valid             in     1      clk       seed valid                          3.6 ns in
seed_data              in     64     clk       seed word                           3.6 ns in
run_hold               in     1      clk       global hold request                 3.6 ns in
result_valid           out    1      clk       result valid                        3.3 ns out
result_data            out    32     clk       result word                         3.3 ns out
reg_req                in     1      cfg_clk   access request                      10 ns in
reg_write              in     1      cfg_clk   1 write, 0 read                     10 ns in
reg_addr               in     16     cfg_clk   register address                    10 ns in
reg_wdata              in     32     cfg_clk   write data                          10 ns in
reg_ack                out    1      cfg_clk   access acknowledge                  10 ns out
reg_rdata              out    32     cfg_clk   read data or write status           10 ns out
scan_en                in     1      static    scan shift enable                   shift only
test_mode              in     1      static    test mode, reset bypass             shift only
scan_in                in     32     clk/cfg   scan chain inputs                   shift only
scan_out               out    32     clk/cfg   scan chain outputs                  shift only
=====================  =====  =====  ========  ==================================  ===========

The streams are valid-only. A word is taken in every cycle in which its valid
is high, with no back-pressure.

3. Words
========

3.1 Hit word
------------

The hit word of ``hitS_data`` is given in the following table.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
31:20    bcid        bunch crossing, 0 to 3563
19:12    drift_idx   drift time, radius table index
11:9     drift_frac  drift time, fraction in eighths of a table step
8        ml          multilayer, 0 or 1
7:6      layer       layer within the multilayer
5:0      tube        tube within the layer, 0 to 63
=======  ==========  ========================================================

3.2 Seed word
-------------

The seed word of ``seed_data`` is given in the following table. Bits 63:60
and the reserved road bits are ignored.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
59:48    bcid        bunch crossing of the seed
47:32    road2       road of station 2
31:16    road1       road of station 1
15:0     road0       road of station 0
=======  ==========  ========================================================

Each 16-bit road holds the first tube in bits 5:0 and the width minus one in
bits 7:6. A road accepts tubes ``first`` to ``first + width - 1``, compared
without wrap, so a road that reaches past tube 63 ends at 63. A seed with a
crossing of 3564 or more is processed as any other. No stored word can match
it, so its result is marked ``nofit``.

3.3 Result word
---------------

The result word of ``result_data`` is given in the following table.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
31:20    bcid        bunch crossing of the seed
19       dropped     the seed was not fitted (busy)
18       nofit       a station had no segment
17       charge      the sagitta is negative
16       reserved    0
15:0     pt          pT code from the pT table
=======  ==========  ========================================================

A dropped seed returns its crossing with ``dropped`` set and every other field
0. A seed marked ``nofit`` returns ``charge`` 0 and ``pt`` 0.

3.4 Table entries
-----------------

A radius table entry holds the radius ``r0`` (9 bits, unsigned, 1/32 mm) in
bits 8:0 and the step ``delta`` to the next entry (10 bits, signed) in bits
25:16. The other bits are stored and ignored. A pT table entry holds the pT
code in bits 15:0.

4. Timing Rules on clk
======================

4.1 Held cycles
---------------

``run_hold`` is sampled by the hold register at every rising edge of ``clk``.
A cycle is held when ``run_hold`` was high at the rising edge that starts it.
The first cycle after a reset of the clk domain is un-held, because the hold
register is still in reset at the edge that starts it. The un-held cycles are
numbered in order, and every rule below counts in that number, except the
gap of section 4.2, which counts every clk cycle. Inputs that are valid in a
held cycle are ignored and counted in ``HELD_INPUTS``, one count for each
valid hit and each valid seed.

4.2 Hits
--------

A hit on the pins in un-held cycle ``h`` reads its radius table at the end of
un-held cycle ``h + 1``, and is counted in its bucket's fill count at the end
of un-held cycle ``h + 3``. A clear of buckets by a newer crossing takes effect
at the same point, before the hit's own count. The hit is written into its hit
buffer at the end of un-held cycle ``h + 4``.

Each station measures the gap since its last in-orbit hit (crossing below
3564) in clk cycles, held cycles included. A hit on the pins in un-held cycle
``h`` is stale when it is the station's first in-orbit hit after a reset of
the clk domain, or when the station's previous in-orbit hit was on the pins
256 or more clk cycles earlier. Without a hold between them, that is a
previous hit in un-held cycle ``h - 256`` or earlier, and every held cycle
between the two hits counts as one cycle more. A stale hit clears the fill
counts of every bucket of its station in both buffers, at the end of un-held
cycle ``h + 3`` like any other clear, and its crossing becomes the station's
newest crossing whatever its distance. A hit with a crossing of 3564 or more
is never stale and does not restart the gap. Neither is a hit in a held
cycle, which is ignored (section 4.1), so a long hold makes the first hit
after it stale even when hits keep arriving during the hold.

4.3 Seed acceptance
-------------------

A seed on the pins in un-held cycle ``s`` is accepted or dropped in cycle
``A = s + 1``. It is dropped (busy) when no tile is free at ``A``. Tile ``t``
is free when it has had no seed since reset, or when ``A`` is at least
``At + 48 / LANES``, with ``At`` the acceptance cycle of its last seed.
Otherwise the lowest-numbered free tile takes it. A dropped seed is counted
in ``DROPPED`` and changes no ``At`` and no station read. No seed is dropped
for any other reason.

4.4 Station reads
-----------------

Each station has a read sequencer for its two hit buffers. A read that
starts in cycle ``R`` reads slot ``j`` (0 to 3) of both buffers at the end of
cycle ``R + 1 + j``, and the station can start its next read in cycle
``R + 4``.

An accepted seed gets the station order (1, 0, 2) when ``L1 < L0``, and
(0, 1, 2) otherwise. ``Ls``, the load of station ``s`` in cycle ``A``, is
``4 n + max(0, Rs + 4 - A)``, where ``n`` is the number of reads of station
``s`` that are pending (accepted and not started) at the start of cycle ``A``
with a deadline of at most ``A + 3``, and ``Rs`` the start of the station's
last read before cycle ``A``; a station that has had no read since reset
counts 0 for the second term. Both are taken at the start of cycle ``A``:
``n`` includes a pending read that starts in ``A``, ``Rs`` is the start of
the last read before ``A``, and the seed's own reads are not counted.

The seed's read of the station at position ``p`` of its order (``p`` = 0, 1,
2) is released in cycle ``A + 3p`` and has the deadline ``A + 3 + 8p``. In
each un-held cycle in which a station can start a read, it starts, among its
pending reads that are released, the one with the earliest deadline; between
equal deadlines, the one of the seed accepted first. A read released in
cycle ``A`` can start in cycle ``A``. Every read starts at the latest in its
deadline cycle: an exhaustive search of the schedule over every sequence of
arrivals shows it, with at most three pending reads at stations 0 and 1 and
four at station 2, the read added in the cycle included (model test
``test_readout_deadlines_all_arrivals``).

Examples, all tiles free and no earlier seed: seeds in cycles 0, 1, 2 and 3
are accepted in cycles 1 to 4 with the orders (0, 1, 2), (1, 0, 2),
(0, 1, 2) and (1, 0, 2). Station 0 starts its reads in cycles 1 (first
seed), 5 (third seed), 9 (second seed, second position) and 13 (fourth seed,
second position), station 1 in cycles 2, 6, 10 and 14, and station 2 in
cycles 7, 11, 15 and 19. A fifth seed in cycle 4 is dropped, since all four
tiles are busy.

4.5 Bucket cut-off
------------------

The fill counts of the seed's bucket at every station are sampled as they
stand during cycle ``A``, before the updates at its end. The sample holds
exactly the hits that were on the pins up to cycle ``A - 4``. The word of
slot ``j`` in one buffer of a station is discarded when a hit is written into
that slot of that buffer at the end of any cycle from ``A + 1`` to
``R + 1 + j``, the end of the slot's read, with ``R`` the start of that
station's read. That is a hit on the pins in cycles ``A - 3`` to ``R + j - 3``
(section 4.2). Without a clear of the bucket, every hit counted after the
sample takes a slot at or above the sampled count. After a clear, by a newer
crossing or by a stale hit, the next hits of that bucket and multilayer take
slots 0, 1, 2 and 3 in turn, and only those slots are lost. A clear that
writes nothing into the seed's slots discards nothing. The window runs to
each station's own read: with the orders above, a station read in the third
position can lose a word to a write up to 23 cycles after acceptance. A
seed accepted just before a hold therefore keeps its words when the first
hit after the hold is stale and belongs to another bucket.

4.6 Results
-----------

The result of a seed on the pins in un-held cycle ``s`` is on the pins in the
cycle that directly follows un-held cycle ``s + 59`` at 2 lanes, for one
cycle, whether the seed was fitted or dropped. ``result_valid`` is low in
every other cycle. ``result_data`` keeps the last result word while
``result_valid`` is low, and is 0 after reset. The pT table is read for the
seed at the end of un-held cycle ``A + 55``.

4.7 Table writes and the pipeline
---------------------------------

Table writes are carried out only while the hold register is set, so they
fall between two un-held cycles ``P - 1`` and ``P``. A hit on the pins in
un-held cycle ``h`` sees the written radius entry when ``h + 1 >= P``. A seed
sees a written pT entry when its pT table read (section 4.6) is at the end of
un-held cycle ``P`` or later.

The geometry registers, ``SAGITTA_RATIO`` and ``PT_CONFIG`` must be written
only while ``STATUS.busy`` is 0. A seed in flight during such a write may use
a mix of old and new values.

5. Register Port
================

5.1 Handshake
-------------

The port is a four-phase handshake on ``cfg_clk``. Every input is registered
at the pins and every output comes from a register.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until it sees ``reg_ack`` high.
2. The block carries out the access in the clk domain and raises ``reg_ack``
   with ``reg_rdata`` valid. For a read, ``reg_rdata`` is the register value.
   For a write, it is the status word of section 5.3.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it
   has seen ``reg_ack`` low.

The clk side acts only on a rising request. It decides alone when it is ready,
after it has seen the internal request low following its own reset, and no
acknowledge is given while it is not ready. The time from request to
acknowledge is not fixed, because the handshake crosses clock domains.

5.2 Register map
----------------

The registers are listed in the following table. RO is read-only, RW is read
and write, WO is write-only, HW is written only while the hold register is
set, and W1C clears the register when bit 0 is written as 1. A write to a counter clears it,
whatever the data.

===============  ===============  ======  ==========  ===========================================
Address          Name             Access  Reset       Contents
===============  ===============  ======  ==========  ===========================================
0x0000           ID               RO      0x4A5A0100  block identifier and version
0x0001           STATUS           RO      live        [0] hold, [1] error, [7:4] LANES, [8] busy
0x0002           ERROR            W1C     0           [0] valid, [3:1] reason, [31:16] address
0x0003           DROPPED          RO, W   0           [15:0] dropped seeds, saturating
0x0004           HELD_INPUTS      RO, W   0           [15:0] inputs ignored under hold, saturating
0x0005           HIT_OVERFLOW     RO, W   0           [15:0] full-bucket hits, saturating
0x0006           HIT_INVALID      RO, W   0           [15:0] crossing 3564 or more, saturating
0x0010           PT_CONFIG        RW      0           [3:0] SAG_SHIFT, [7:4] DEFL_SHIFT
0x0011           SAGITTA_RATIO    RW      0x8000      [15:0] R, 2^-16 units
0x0100-0x0117    LAYER_Z          WO      0           [15:0] z of station s, layer l at 8s + l
0x0120-0x0137    LAYER_Y          WO      0           [15:0] y of tube 0, station s, layer l
0x1000-0x10FF    RADIUS_TABLE_0   HW      undefined   station 0 radius table entry
0x1100-0x11FF    RADIUS_TABLE_1   HW      undefined   station 1 radius table entry
0x1200-0x12FF    RADIUS_TABLE_2   HW      undefined   station 2 radius table entry
0x2000-0x20FF    PT_TABLE         HW      undefined   [15:0] pT code
===============  ===============  ======  ==========  ===========================================

Unused bits read as 0. ``STATUS.busy`` is 1 from cycle ``A`` of an accepted
or dropped seed to the cycle before its result is on the pins. Tables are
write-only, because a read would change the data on an SRAM output that a
held pipeline still has to take.

The counters count each event once, in the following cycles. ``DROPPED``
counts a seed at the end of the clk cycle after its cycle ``A``,
``HIT_INVALID`` a hit on the pins in un-held cycle ``h`` at the end of the
clk cycle after un-held cycle ``h + 1``, and ``HIT_OVERFLOW`` at the end of
the clk cycle after un-held cycle ``h + 4``. An input of a held cycle is
counted in ``HELD_INPUTS`` at the end of the second clk cycle after it. A
counter is cleared in the clk cycle in which its write is carried out,
which the handshake does not fix, so an event counted within a few cycles
of a clear may or may not be kept.

5.3 Refused accesses and the status word
----------------------------------------

An access is refused for one of the reasons in the following table. A refused
write changes nothing itself. A table write that is passed again after a reset
of the clk domain and then refused may already have been written by its first
try (section 6.1). A refused read returns 0. A read or write of an unknown
address has reason 1.

======  ====================================================
Reason  Cause
======  ====================================================
1       unknown address
2       table write while the hold register is clear
3       read of a write-only address
4       write to a read-only address (ID, STATUS)
======  ====================================================

Every write acknowledge returns a status word on ``reg_rdata``, with the
address in bits 31:16, the reason in bits 3:1 and bit 0 set when the write was
refused. Bits 15:4 are 0, and so are bits 3:0 of an accepted write. The first
refused access, read or write, since ``ERROR`` was last cleared is kept in
``ERROR`` with its reason and address, and ``STATUS.error`` is set. Later
refusals do not overwrite it. Writing ``ERROR`` with bit 0 set clears the
whole register. The other bits of that write are ignored.

6. Resets
=========

6.1 Reset of the clk domain
---------------------------

While ``rst_n`` is low, the clk domain of the top and of all tiles is held in
reset. When ``rst_n`` has been high at three rising edges of ``clk``, the
block takes inputs again, starting with the cycle that ends at the third
edge. Inputs before that are ignored and not counted.

A reset of the clk domain alone has the following effects:

* every seed and hit in flight is lost, and no result is given for it;
* fill counts are cleared, and the first in-orbit hit of every station is
  stale (section 4.2);
* configuration registers, ``ERROR`` and the counters return to their reset
  values;
* SRAM contents are kept, so the tables stay loaded. A table write cut by the
  reset is carried out or not: the address, the data and the address select
  at the table macros come from registers that the reset does not change, so
  no other entry is written;
* ``result_valid`` is low until the first new result.

A register access that is not completed before ``rst_n`` falls is
acknowledged only after the reset ends. The cfg_clk side keeps the host's
request pending and passes it again once the clk side is ready, so the access
is carried out after the reset and acknowledged once. Because the handshake
crosses through synchronizers, an access carried out shortly before
``rst_n`` falls can still be acknowledged while ``rst_n`` is low, or after
the reset, with the data or status of that access. A configuration write
acknowledged so is undone by the reset, like every other configuration value.
The cfg_clk side raises ``reg_ack`` only after the clk side's ready flag has
stayed high for three cfg_clk cycles after the result was taken. If it sees
the ready flag fall before it has raised ``reg_ack``, it passes the access
again, so an access that the clk side had
already carried out before the reset is carried out a second time after it.
Its acknowledge then carries the data or status of the second execution. Carrying out a write twice leaves the same
state as carrying it out once after the reset, with one exception. A table
write whose second execution finds the hold register clear is refused with
reason 2, although its first execution has already written the entry.
Every access is acknowledged exactly once. An access that starts in the first cycle after the reset
ends is treated the same way. An acknowledge already given stays high until
the host lowers ``reg_req``, as usual.

6.2 Reset of the cfg_clk domain
-------------------------------

While ``cfg_rst_n`` is low, ``reg_ack`` is low and the register-port inputs
are ignored. The clk side sees the internal request fall. An access that it
has already carried out stays done, and it then lowers its done flag. An
access interrupted by ``cfg_rst_n`` is therefore carried out or not, and never
acknowledged, so the host must treat its outcome as unknown. The cfg_clk side
takes inputs again at the third rising edge of ``cfg_clk`` with ``cfg_rst_n``
high. An access whose request is raised in the first cycle after the reset
ends, or later, and held is carried out and acknowledged once. A request
that stays high through the reset is taken as a new access when the reset
ends, even when its access was carried out and acknowledged before the
reset, so the host must lower ``reg_req`` while ``cfg_rst_n`` is low unless
it wants the access carried out again. A table write carried out again
after the hold register has been cleared is refused with reason 2, as in
section 6.1. The address, data and direction of an access are taken from the pins
when its request is raised and are not cleared by ``cfg_rst_n``, so an
interrupted access is carried out with its own address and data or not at
all, and no other register changes. Traffic on ``clk`` is not affected.

7. Conflicts
============

The outcome wherever two requests can meet on one address or resource is
given in the following table.

=====================================================  ===========================================================
Meeting                                                Outcome
=====================================================  ===========================================================
readout and hit write on one word                      the word is discarded by the cut-off of section 4.5
hit write and bucket clear in one cycle                the clear comes first, then the write
two stations writing in one cycle                      no conflict, each station has its own buffers
late hit into a bucket reused by a newer crossing      written if there is room, never delivered to the wrong seed
first hit after a gap of 256 cycles or a reset         stale, clears every bucket of its station, see section 4.2
readout across a hold and the first hit after it       words kept unless that hit is written into a slot of the seed, see section 4.5
bucket clear during a readout                          no word discarded by the clear itself, see section 4.5
table write and pipeline table read                    no conflict, table writes are refused unless held
register read of a table                               refused, reason 3
register access during a clk domain reset              carried out after the reset, perhaps twice, acknowledged once
register access during a cfg_clk domain reset          ignored, see section 6.2
register access under hold                             carried out as usual
hold cleared before a table write is carried out       refused, reason 2
seeds in consecutive cycles with tiles free             all accepted, reads ordered by deadline, see section 4.4
two stations' reads of different seeds in one cycle    no conflict, each station has its own sequencer
hit more than 128 crossings behind the newest          clears every bucket of its station, see section 4.2
seed with every tile busy                              dropped, flagged and counted
seed or hit in a held cycle                            ignored and counted in HELD_INPUTS
seed or hit during a reset                             ignored and not counted
configuration write while STATUS.busy is set           seeds in flight may use a mix of values
counter clear and count in one cycle                   the clear wins, the count is lost
=====================================================  ===========================================================

8. Tile Interface
=================

8.1 Ports
---------

The fit tile ``jizera_tile`` has the ports in the following table, all on its
top edge. All inputs come from top-level registers, ``bcast_hit_valid``
through a crossing compare, and all outputs go to top-level registers, on
``clk``.

================  =====  =====  ====================================================
Port              Dir    Width  Function
================  =====  =====  ====================================================
clk               in     1      compute clock
rst_n             in     1      the top's synchronized clk-domain reset
hold              in     1      the hold register, high in held cycles
bcast_start       in     1      start strobe of this tile's next seed
bcast_swap        in     1      the seed's station order is (1, 0, 2)
bcast_valid       in     3      broadcast beat valid, bit s for station s
bcast_own         in     3      station s's beat belongs to this tile's seed
bcast_beat        in     6      station s's beat number in bits 2s+1:2s
bcast_road        in     48     station s's road in bits 16s+15:16s
bcast_hit_valid   in     6      word k delivered
bcast_hit         in     102    six hit words of 17 bits
conf_valid        in     1      configuration write strobe
conf_addr         in     6      configuration register
conf_data         in     16     configuration data
fit_valid         out    1      fit result valid
fit_nofit         out    1      a station had no segment
fit_sagitta       out    16     S, signed
fit_deflection    out    16     D, signed
scan_en           in     1      scan shift enable
test_mode         in     1      test mode
scan_in           in     6      scan chain inputs
scan_out          out    6      scan chain outputs
================  =====  =====  ====================================================

Word ``k`` of ``bcast_hit`` is bits ``17k + 16`` to ``17k`` and comes from
station ``k / 2``, multilayer ``k mod 2``. It holds the radius in bits 16:8,
the layer in bits 7:6 and the tube in bits 5:0.

8.2 Broadcast
-------------

A tile's seed begins with ``bcast_start`` high at that tile only, for one
un-held cycle ``a``, with ``bcast_swap`` giving the seed's station order:
(0, 1, 2) when low, (1, 0, 2) when high. Starts to one tile are at least
``48 / LANES`` un-held cycles apart.

Each station's words of a seed are broadcast in four consecutive un-held
cycles, beats 0 to 3, with ``bcast_valid[s]`` high, field ``s`` of
``bcast_beat`` equal to the beat, ``bcast_own[s]`` high at the owning tile
only, and road ``s`` of ``bcast_road`` holding the seed's road of that station,
unchanged through the four beats. The three stations' broadcasts are
independent: each may carry a different seed, for a different tile, in any
cycle. For a seed started in cycle ``a``, beat 0 of the station at position
``p`` of its order is on the tile's pins in a cycle from ``a + 2 + 3p`` to
``a + 5 + 8p``, and each station's beats of the seed come after those of the
tile's previous seed.

8.3 Configuration bus
---------------------

A cycle with ``conf_valid`` high writes ``conf_data`` to configuration
register ``conf_addr``: 0 to 23 is ``LAYER_Z`` (``8s + l``), 24 to 47 is
``LAYER_Y`` and 48 is ``SAGITTA_RATIO``. Other addresses are ignored. The
configuration registers are not held and reset to 0, except
``SAGITTA_RATIO``, which resets to 0x8000.

8.4 Fit result
--------------

If the start strobe of a seed is on the tile's pins in un-held cycle ``a``,
its fit result is on the tile's pins in un-held cycle ``a + 52`` at 2 lanes.
The ``fit_*`` outputs are registers of the held
pipeline, so they keep their value through held cycles. Every ``fit_*``
output is 0 while ``fit_valid`` is low, so the top can merge the four tiles
by OR.
