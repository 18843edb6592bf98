.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their coverage
.. ---------------------------------------------------------------------------

========================
Jizera-SME Design Review
========================

1. Scope
========

The plan of the block was reviewed against the requirements before any design
work, by reviewers who had no part in it and saw only the requirements and the
plan. Each fault below was shown with a failing case. The plan was then
fixed, and every fix is part of the *Jizera-SME Block Specification* and the
*Jizera-SME Interface*. Findings 12 to 15 come from a second review of the
plan, held against the design as it then stood. Findings 16 to 22 come from a
review of the specification and interface as changed for findings 12 to 15,
against the requirements alone. Findings 23 to 29 come from a review of a
proposed per-station readout that would withdraw the departure of finding 13,
held against the requirements, the specification and the interface.
Findings 30 to 35 come from a review of the specification and interface as
changed for that readout, against the requirements alone. Findings 36 to 43
come from a review of the plan as changed for the multiplicand copies of the
lanes and the tile outline that they need, against the requirements alone.
Findings 44 to 48 come from a review of the specification and interface as
changed for the written-slot cut-off, the unreset table port and the access
fields held from the request's rise, against the requirements alone.
Findings 49 to 53 come from a review of the plan's clock paragraph as
changed for the sign-off repair stage's tile clock delay (*Run P29:
Derated Tile Views and a Tile Clock Delay*), against the requirements
alone; the review was held after the change had been laid out. The last column
names the test or run that covers the fault. Bench runs are named by their plusargs.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - Seed A at cycle 0 and seed B at cycle 3, the next bunch crossing,
       with tiles 1 to 3 idle: B is dropped because A's four-cycle readout
       is in progress. At the rated random rate 15 to 24% of seeds are lost
       with tiles free, and at 3 lanes with a seed every 4 cycles every
       second seed is lost.
     - A one-entry seed queue in front of the readout. The seed carries its
       wait (0 to 3) and its result is padded by 3 minus the wait, so the
       latency stays fixed at exactly 60 (52 at 3 lanes). A third seed
       inside one readout window is dropped, which is part of the busy
       condition (Interface, section 4.3).
     - Bench run ``test=spacing,orders``: seed pairs and triples at
       spacings 1 to 4 and at bunch-crossing spacing, with acceptance,
       dropped flag and exact latency of every result. Model test of the
       acceptance rule.
   * - 2
     - serious
     - Crossing 100 leaves three hits in bucket 36, crossing 164 has none in
       that multilayer, and the seed for 164 reads bucket 36 and receives
       the hits of crossing 100. At the orbit wrap (3564 = 55 x 64 + 44)
       buckets 0 to 43 are reused after 44 crossings.
     - Every stored word keeps its full crossing and the readout discards a
       mismatch. Fill counts are cleared as the newest crossing seen moves
       into a bucket, with the orbit wrap handled (Specification,
       section 2.2).
     - Bench run ``test=sparse``: crossings 64 apart and across the orbit
       wrap, checked against the model. Model tests of the clear rule.
   * - 3
     - moderate
     - A seed's readout reads slot 2 of its bucket in the cycle in which
       port A writes a late hit to that slot. The two-port macro has no
       conflict handling, while its model returns the old word, so a bench
       would pass.
     - The fill count is sampled when the readout starts and slots at or
       above it are discarded. A clear of the bucket during the readout
       discards the slots not yet read (Interface, section 4.4).
     - Bench run ``test=sparse``: a late hit written into a bucket during
       its readout. The model applies the same cut-off.
   * - 4
     - serious
     - A station with three hits (z 0, 1664, 2496, tube positions 140, -169,
       354, radii 402, 447, 229, in 1/32 mm): with a truncated mean z the
       key keeps the line of chi-square 350 over the one of 126. About 0.5%
       of random three-hit stations choose wrongly.
     - Exact integer centering ``z' = n z - sum(z)`` and the key
       ``K = A (n sum(y^2) - sum(y)^2) - n B^2``, which is ``n^3 Szz``
       times the chi-square. The slope is ``n B / A`` (Specification,
       section 2.6).
     - Model tests of both cases and a random sweep over 1 to 4 hits
       against a floating-point fit. Bench run ``test=threehit``.
   * - 5
     - moderate
     - Any register access: ``reg_write``, ``reg_addr`` and ``reg_wdata``
       went straight into clk flops and ``reg_rdata`` came from clk flops,
       so the 10 ns budgets against cfg_clk could be neither met nor shown.
     - Every register-port input and output is registered on cfg_clk. Only
       the handshake crosses, and the held data is qualified by it
       (Specification, section 5.2).
     - Sign-off timing of the top: the ``reg_*`` budgets judged against
       cfg_clk in mode ``func``. The crossings check of the top.
   * - 6
     - moderate
     - A table write with ``run_hold`` low is refused, but the host sees the
       same acknowledge as for a completed write, and a read answered with
       an error cannot be told from data.
     - Every write acknowledge returns a status word. A refused access sets
       a sticky error register with its reason and address, and no
       acknowledge is given while the clk domain is in reset (Interface,
       section 5.3).
     - Bench run ``test=registers``: a table write without the hold, an
       unknown address and other refusals, then readback of the status and
       error registers.
   * - 7
     - moderate
     - After ``rst_n`` alone is released, a write in the first cfg_clk
       cycle is both answered with an error and carried out. A
       ``cfg_rst_n`` alone in mid-handshake leaves a table write done but
       never acknowledged.
     - The clk side alone decides readiness, after it has seen the request
       low following its reset, acts only on a rising request, and gives no
       acknowledge while it is not ready. The outcome of each reset alone is
       stated (Interface, section 6).
     - Bench runs ``test=reset_clk`` and ``test=reset_cfg``: each reset
       alone in mid-traffic, each followed by an access in the first cycle
       after the reset ends.
   * - 8
     - moderate
     - Every flop is on a scan chain, so shifting a 0 into a reset
       synchronizer's last stage resets its whole domain in the middle of
       the shift.
     - The reset synchronizer wrapper passes the reset pin while
       ``test_mode`` is high, and both reset pins are held inactive in
       shift mode (Specification, section 5.4).
     - Scan shift simulation through every chain of both levels, which
       watches every reset net and fails a netlist without the bypass. The
       sign-off crossing check searches functional mode only, and failed a
       shift-mode entry for the reset pins as matching nothing, so the
       configuration gives the shift-mode reason as a comment.
   * - 9
     - serious
     - A short leg of 1,500 x 950 um cannot hold the ten SRAMs with their
       halos (1.38 mm2) and about 12,700 cells at 52%. The cells alone would
       fill what is left at 100%, and the 1,152 fill-count flops alone take
       0.073 mm2.
     - The short leg is sized from a drawn macro placement (first estimate
       1,650 x 1,060 um, bounding box about 3,250 x 1,950 um), 52% holds
       over the whole top level, and logic not tied to a macro sits in the
       spine's left part (Specification, section 6).
     - First top floorplan and placement: the project's utilization check
       at 52% over the top's own area, and global route without overflow.
   * - 10
     - moderate
     - At 3 lanes, the 16 combinations of a station do not divide by 3, so
       issuing one station at a time takes 18 cycles per seed, one seed per
       4.5 cycles and not per 4.
     - Combination issue runs across station boundaries, with a station
       tag in every lane slot and one running minimum per station
       (Specification, section 3.1).
     - Model test of the issue schedule at 3 lanes. If ``LANES`` were set
       to 3, the sustained workload at one seed every 4 cycles with no drop.
   * - 11
     - moderate
     - The farthest broadcast bit runs about 4.2 mm from the top row of
       hit-buffer registers to ``u_tile3``, not 2.5 mm, so a tile budget
       derived from 2.5 mm understates the top's share by about 0.85 ns.
     - The hit buffers sit at the foot of the short leg nearest the spine,
       and the ``bcast_*`` and ``hold`` budgets are taken from the drawn
       placement to ``u_tile3`` (Specification, section 7).
     - Flat timing report of worst slack on the broadcast and hold paths
       into each tile instance. Tile sign-off with those budgets.
   * - 12
     - serious
     - A station's newest crossing is 2000 when a table reload hold begins,
       and the hold lasts several orbits. The first hit after it has
       crossing 1000, which looks late, so no bucket is cleared until
       crossing 2001, about 25 us later, and most hits are lost to full
       buckets. If traffic resumes at 1990, the words stored for 1990
       before the hold match their crossing, and a seed is fitted with hits
       of an earlier orbit. After reset the newest crossing is 0, so a first
       hit at 3000 also looks late.
     - Each station measures the gap since its last in-orbit hit on the
       pins, in clk cycles with held cycles included. A hit after a gap of
       256 cycles or more (the buffers span 220), or first after a reset, is
       stale. It clears every bucket of its station and becomes the newest
       crossing (Specification, section 2.2, and Interface, section 4.2).
       Because the gap is measured at the pins, hits already in the pipeline
       when a hold begins are stored as before it.
     - Model tests of the gap rule: gaps of 255 and 256 cycles, held cycles
       and reload lines counted, a late-looking crossing and a repeated
       crossing after a hold, a hit in flight across a hold and a pending
       readout cut by the first hit after it. Bench runs ``test=reload``,
       whose reload hold makes every station stale, and ``test=sparse``.
   * - 13
     - moderate
     - With all four tiles free, seeds in cycles 0, 1 and 2 lose the third
       to the queue, although only a seed that finds every tile busy may be
       dropped. Seeds in cycles 0, 1 and 4 lose the third as well. It would
       need a wait of 4, so a latency of 61 cannot occur.
     - Each station's buffer pair is read by a sequencer of its own, each
       seed takes the station order (0, 1, 2) or (1, 0, 2) by the two
       ports' load, and reads start by deadlines 3, 11 and 19 cycles after
       acceptance, earliest deadline first (Specification, section 2.4;
       Interface, sections 4.3 and 4.4). A seed is dropped only with every
       tile busy.
     - Bench run ``test=spacing,orders,arrivals,readout``: the directed
       patterns 0,1,2; 0,1,4; 0,1,2,3; 0,1,2,21,24,25 and a fifth seed with
       every tile busy, plain and with a hold inside the readout, random
       arrivals at the full rate and in bursts, the bench's own reference
       of every read start, and ``FIGURE free_tile_drops`` (0). Model test
       ``test_readout_deadlines_all_arrivals`` (exhaustive) and the long
       random-arrival run (``make model-long``).
   * - 14
     - moderate
     - The host raises ``reg_req`` and ``rst_n`` is pulsed alone before the
       acknowledge. In the plan the cfg_clk side holds the request until it
       is acknowledged, while the clk side waits after its reset to see the
       request low, so the port hangs until a cfg_clk reset.
     - None needed. The cfg_clk side drops its request when the clk side's
       synchronized ready flag falls and passes the access again once it
       rises, so the access is carried out after the reset and acknowledged
       once (Interface, section 6.1). A table write so repeated may be
       reported refused although its first try wrote the entry, which is
       stated there.
     - Bench runs ``test=reset_clk`` and ``test=reset_sweep`` (``rst_n`` at
       every cfg_clk cycle of a write).
   * - 15
     - moderate
     - An outer station with one hit, two hits in one layer, or no hit
       gives ``A = 0`` and a slope of 0/0, and the plan names no result flag
       for it, so the merger would receive an ordinary pT code.
     - None needed. A station has a segment only with two or more hits and
       ``A`` not 0. Otherwise the result carries the ``nofit`` flag, with
       sagitta, deflection, charge and pT code 0 at the fixed latency
       (Specification, sections 2.7 and 2.8, and Interface, section 3.3).
     - Bench run ``test=threehit``, whose vectors hold seeds with ``A = 0``.
       Model test of one hit, one layer and an empty station.
   * - 16
     - moderate
     - Hits stream every cycle through a table-reload hold of 7,000 cycles.
       If a hit in a held cycle restarted the gap, the first hit after the
       hold would not be stale, would look late against the old newest
       crossing, and no bucket would be cleared for about 5,000 cycles.
     - The interface now states that a hit in a held cycle is ignored, so
       it neither restarts the gap nor is stale (Interface, section 4.2).
       The RTL counts only hits in un-held cycles.
     - Bench run ``test=sparse``: a hold of 600 cycles with a hit on every
       station in every held cycle, crossings just behind the newest, and
       traffic resuming 100 crossings behind it. Bench run ``test=reload``.
   * - 17
     - moderate
     - Seeds in un-held cycles 0, 3, 4 and 5: the seed at 4 is dropped and
       the one at 5 is accepted with a wait of 3, which contradicted the
       summaries that a third seed in consecutive cycles is always dropped
       and that a seed one cycle after another waits.
     - The summaries are replaced by the exact rule: a seed is dropped for
       the queue exactly when it arrives before the readout start of the
       last accepted seed (Interface, section 4.3, and Specification,
       section 2.4).
     - Bench run ``test=spacing,orders``. Model test ``test_seed_triples``.
   * - 18
     - minor
     - Seeds at bunch-crossing spacing before a hold of 100 cycles and one
       in the first un-held cycle after it: the queue does not advance in
       held cycles, so that seed is dropped with tiles free, although the
       specification claimed no drops at crossing spacing.
     - The specification states that its drop figures are for traffic
       without a hold and that a seed right after a hold can be dropped
       for the queue (Specification, section 2.4).
     - Bench run ``test=workload`` (random holds) checks every result
       against the model, which applies the same rule.
   * - 19
     - moderate
     - A write is carried out and ``rst_n`` falls shortly after. Without a
       further rule, the cfg_clk side could see ``done`` and raise
       ``reg_ack`` with an accepted status while ``rst_n`` is low, and the
       written value is then lost.
     - The cfg_clk side raises ``reg_ack`` only after the clk side's ready
       flag has stayed high for three cfg_clk cycles after the result was
       taken, and otherwise passes the access again. Both flags are reset
       together and cross through equal synchronizers. An access that the
       clk side finished earlier can still be acknowledged during the
       reset, and this is stated (Interface, section 6.1).
     - Bench run ``test=reset_sweep``.
   * - 20
     - minor
     - If the clk side's request synchronizer resets to 0, a request held
       high through a short ``rst_n`` pulse looks like a new rising request
       after it, and a write is carried out again after its acknowledge.
     - The request synchronizer and its edge detector reset to 1, and the
       clk side becomes ready only after sampling the request low
       (Specification, section 5.2).
     - Bench runs ``test=reset_clk`` and ``test=reset_sweep``.
   * - 21
     - minor
     - One corrupt hit of crossing 2781 while the newest crossing is 1000
       clears every bucket and becomes the newest. Every correct hit after
       it looks late, so no bucket is cleared for about 6,100 cycles, and
       buckets fill and overflow.
     - A hit more than 128 crossings behind the newest crossing clears every
       bucket of its station and becomes the newest, so one corrupt
       crossing costs two clears (Specification, section 2.2).
     - Bench run ``test=sparse``: hits 128 and 129 crossings behind the
       newest. Model tests ``test_hit_far_behind_clears_and_becomes_newest``
       and ``test_corrupt_crossing_far_ahead_costs_two_clears``.
   * - 22
     - minor
     - The latency table and the text of the specification split the
       tile's 47 cycles differently (setup 6 against 8, lane pipeline 5
       against 4), although both totals were 60.
     - The latency table now gives the split of the RTL, and the text
       refers to it (Specification, section 3.2).
     - Bench run ``test=workload``: every result at exactly 60 cycles.
   * - 23
     - serious
     - With each station's buffer pair read by its own sequencer and every
       seed fitting its stations in the order 0, 1, 2, station 0's port
       serves the first station of every seed. Seeds in cycles 0, 1 and 2
       then need 12 cycles of it, so the third waits 6 cycles, and seeds in
       cycles 0, 1, 2 and 3 make the fourth wait 9. The latency budget has
       3 cycles of wait and no spare cycle.
     - Each seed fits its stations in an order of its own: the k-th
       accepted seed since reset takes the rotation k mod 3 of (0, 1, 2),
       and each station's sequencer starts the pending read with the
       earliest deadline, the deadline of position p being 3 + 8 p cycles
       after acceptance. A cycle model of this schedule, written for the
       review and not yet part of the project's model, met every deadline over
       random arrivals at the full rate, random bursts and the patterns
       0,1,2; 0,1,4; 0,1,2,3; 0,1,2,21,24,25 and 19,20, with reads allowed
       to start in the cycle of acceptance. Starting them one cycle later
       needs a deadline of 4 (latency 61).
     - Bench run ``test=spacing,orders,arrivals,readout`` (``FIGURE
       free_tile_drops`` 0) and the model's long random-arrival run; model
       test ``test_readout_deadlines_all_arrivals``.
   * - 24
     - serious
     - Found while sizing finding 23's fix. With the rotated orders,
       station 0 or 1 is fitted last for two seeds in three. Its slope
       divide takes a start clock and eight digit clocks after its best
       combination is known, while the stage from the last comparison to
       the tile result has 6 cycles, in which only the mean of station 2
       is divided today. The last station's slope would add about four
       cycles to the latency. Orders that keep station 2 last need a wait
       of 5 cycles.
     - Station 2 is always fitted last. With the two orders (0, 1, 2) and
       (1, 0, 2), chosen per seed by the ports' load and with releases of 0,
       3 and 6 cycles, an exhaustive search meets every deadline with the
       3-cycle budget, so no divider changes and the tile's final stage is
       unchanged.
     - Model test ``test_readout_deadlines_all_arrivals``, and the bench's
       latency check at 60 cycles in every run.
   * - 25
     - serious
     - A proposal kept the result pad of three cycles minus the first read's
       wait while the tile started its setup at a fixed cycle after
       acceptance. A lone seed then leaves at 63 cycles, and of seeds in
       cycles 0, 1 and 2 two results meet on the result port in one cycle.
     - The tile starts on a strobe one cycle after acceptance and no pad is
       applied, so every result, dropped ones included, leaves at exactly
       60 cycles (Interface, sections 4.6 and 8.4).
     - Bench latency check on a lone seed, on 0,1,2, on 0,1,2,3,4 (the
       fifth dropped) and on the random full-rate run with holds.
   * - 26
     - moderate
     - Seeds in cycles 0, 20, 21, 22 and 24: tile 0 takes the first with
       the order 0, 1, 2 and the fifth with 2, 0, 1. The first seed's
       station 2 comparisons end in cycle 47, and the fifth seed's station 2
       comparisons begin in cycle 48, while the first seed's select still
       needs station 2's best. One running minimum per station is
       overwritten. The same seeds show that a station's words for the
       tile's next seed reach the tile before it has set up that station of
       its current seed.
     - Station 2 stays last, so each position's running minimum is as
       before, and the tile keeps one store per station: the third
       position's read is released 6 cycles after acceptance, so its first
       word reaches the store 4 cycles after the previous seed's last read
       of it, and the first two positions keep 6 cycles (Specification,
       section 3.2).
     - Bench runs with seeds 24 cycles apart on one tile and both orders
       (``test=workload``, ``test=spacing,orders,arrivals,readout``), against
       the model. In the orders case every seed's order differs from that of
       the next seed on its tile, and its pT code depends on the order used
       for its deflection.
   * - 27
     - moderate
     - Seeds in cycles 19 and 20: if reads may start only a cycle after
       acceptance, the second seed's first read misses its deadline by one
       cycle. The acceptance, the order and the earliest-deadline pick then
       share one clock cycle from the seed pin register.
     - The same-cycle start is a rule of the schedule. The order and each
       station's free flag are registered a cycle ahead, so the start waits
       only on the acceptance; an assertion in the bench fails on any read
       that starts after its deadline.
     - Synthesis timing of the acceptance-to-sequencer path, and the bench
       assertion in every run.
   * - 28
     - moderate
     - In 0,1,2,3 the fourth seed reads station 1 in its last position,
       starting at cycle 13. A clear of station 1's bucket at the end of
       cycle 15 discards its slots 2 and 3 and keeps 0 and 1. A testbench
       that assumes reads at acceptance keeps all four, and one that assumes
       reads at the deadline discards all four.
     - The schedule is stated as a rule in the Interface document, with the
       fill counts sampled at acceptance and the discard window of each
       station running to its own read, so the model follows it.
     - Model and bench cases with a clear in every cycle from acceptance
       minus 3 to the last read of a station in the last position.
   * - 29
     - minor
     - A proposal gave the longest read deferral as 19 cycles and the bucket
       reuse as 64 crossings. The model gives 10 cycles, and at the orbit
       wrap a bucket is reused after 44 crossings.
     - The figures follow the model and the wrap case of section 2.2 of the
       specification.
     - Model test of the orbit wrap with a deferred station read.
   * - 30
     - moderate
     - A seed accepted in cycle 100 with the order (0, 1, 2) reads station
       1 from cycle 103 and station 2 from 106. A hold of 300 cycles
       follows, and in the first un-held cycle after it stations 1 and 2
       each get an in-orbit hit of another bucket, stale because the gap
       counts held cycles. Their clears at the end of cycle 104 discard
       slots 1 to 3 of station 1 and every slot of station 2, so the seed
       is marked nofit although its words are still in the buffers. With
       other seeds arriving just before it, the same seed's station 2 read
       moves from cycle 17 to 26 and loses its words to a clear that a lone
       seed would not see.
     - A slot is discarded only when a hit is written into that same slot
       of that buffer from the end of cycle A + 1 to the end of the slot's
       read. The dispatch keeps, for each tile's seed, a flag per station,
       multilayer and slot, set by the writes of the buffer write stages
       into the seed's bucket, in place of the clear flag of each station.
       A clear alone discards nothing (specification, section 2.3;
       interface, section 4.5).
     - Model tests of the write window (a write in every cycle up to a
       third-position read, and at each offset of the three stations'
       reads); the sparse case's writes during reads; the bench's readout
       test, whose write into a seed's slot 0 shows each read start; bench
       test ``test=holdstale`` (a 300-cycle hold from each cycle of the
       seed's reads, then a stale hit on station 1 or 2); the bench's
       bit-exact comparison with the model in every run.
   * - 31
     - moderate
     - Sections of the specification that the change did not touch still
       describe the frozen design: the RTL freeze names the interpolation
       change as the last logic change, and the sizes and the tile's port
       budgets come from runs of a tile whose ports have changed.
     - The freeze section records the per-station readout as a change after
       the freeze, with the requirement and finding 13 as its reason; sizes,
       budgets and views are taken again from the next runs of both levels.
     - The next runs of both levels from their sources.
   * - 32
     - minor
     - At 3 lanes, seeds on the pins in cycles 0, 2, 3 and 4 make the
       fourth seed's station 0 read, due at cycle 8, start at 9, while the
       specification still offers 3 lanes as an accepted size.
     - ``LANES`` is fixed at 2 and the 3-lane column is marked as not
       supported; the model refuses 3 lanes for the block.
     - Model test of the 3-lane refusal.
   * - 33
     - minor
     - The note on long holds in the bucket cut-off section said that a
       clear at the end of ``A + 4`` discards every slot read at the end of
       ``A + 4`` or later, which would discard slot 0 of a read that starts
       in ``A + 3``, against the rule.
     - The note reads "at the end of ``A + 5`` or later" (Interface,
       section 4.5).
     - Model test of the discard window, a clear in every cycle.
   * - 34
     - minor
     - Three rules could be read two ways: whether the fill-count sample at
       the end of ``A`` includes that edge's updates, whether the load's
       last read start includes a read that starts in ``A``, and the end
       points of the discard window in the specification.
     - The interface states the sample as the counts held during ``A``,
       both load terms as taken at the start of ``A``, and the
       specification refers to the interface's end points.
     - Bench reference of the schedule and ``make readout-probe`` against
       the read ports in every run.
   * - 35
     - minor
     - The schedule has no slack. Releasing the second position at
       ``A + 4``, counting every pending read in the load, or keeping the
       order (0, 1, 2) makes a read start after its deadline (seeds at 0,
       1, 5, 8 and at 0, 1, 2), which would hand a tile late words
       silently.
     - The model refuses a late read (an error, never a silent pass), the
       exhaustive search is seen to fail on a changed rule, and the bench
       fails on any read that starts after its deadline.
     - Model test ``test_readout_deadlines_all_arrivals`` and its failing
       counterpart, the bench assertion in every run.
   * - 36
     - major
     - The requirements set the tiles' utilization at 58%, and the changed
       plan sizes the tile outline at 59% of the estimated placed cells. If
       the placed tile then measures 59%, the target is missed, and at 58%
       the outline would be 1,339,200 um2, over the outline goal of
       1,324,000 um2.
     - The 59% is the outline estimate's divisor, not the placed figure.
       The estimate counts 21% of placement repair, and the placed tile
       measures 58.4% of its rows (run T24), against 57.3% for the tile of
       run T22 on the same outline. The target stays 58% in the floorplan
       target check, with its tolerance of 2 points.
     - ``make check-targets`` (utilization against 58%) on every placed
       tile, in CI; run T24's placement.
   * - 37
     - minor
     - The plan gives the copies' growth as 1.4% of the tile's cells, which
       does not agree with 128 to 160 flops out of 35,500 cells, and does
       not say how many multipliers take copies.
     - Only the key stage's multiplier of each lane takes the station
       constant as its multiplicand. Synthesis had merged the two lanes'
       equal registers into one of 32 flops, which drove both lanes'
       multipliers; the kept copies are 2 x 3 x 32 = 192 flops, so 160 are
       added. The 1.4% is of cell area: synthesis gives 561,337 um2
       against 553,521 um2 before, since a scan flop is about three times
       the average cell.
     - Outline report of the tile's floorplan (cells, flops, area), run
       T24.
   * - 38
     - major
     - Synthesis merges registers with equal inputs, so three copies
       written alike collapse into one and the fanout stays, while
       equivalence still passes.
     - Each copy's register process is kept (``keep`` on the process, which
       the front end passes to its flop cells), as the lane's swing enables
       already are.
     - The synthesized tile of run T24 holds 96 multiplicand flops per lane
       (three copies of 32); the sign-off netlist check and equivalence on
       each routed tile.
   * - 39
     - minor
     - Copies made by the flow instead of the RTL would map one register of
       the RTL to three in the netlist, which the register-matched
       equivalence check would not accept.
     - The copies are written in the RTL, with one name each.
     - Sign-off equivalence on the routed tile.
   * - 40
     - minor
     - After a scan shift the copies can hold different values, and a seed
       sent without a reset would then use a mixed multiplicand.
     - Every copy loads the selected station constant in every un-held
       cycle, as the single register did, so all copies are equal from the
       first functional clock after the shift, before any product uses
       them.
     - Scan shift simulation of the tile followed by the bench's functional
       runs; four-state check after reset.
   * - 41
     - minor
     - Mutants of one copy (a lost reset, say) can be impossible to see at
       the ports, since every copy reloads before its value is used.
     - A survivor of this kind gets a test or a written reason why no port
       can show it, as for the other survivors.
     - Sign-off mutant check of the tile.
   * - 42
     - minor
     - More flops could push a scan chain past its length limit.
     - The tile's 4,826 flops fill six chains of at most 805, under the
       limit of 1,000.
     - Scan chain report of the floorplan target check.
   * - 43
     - minor
     - Copies built as an extra stage would add a cycle to the fixed latency
       of 60.
     - The copies replace the register in the same stage.
     - Bench run ``test=workload`` (``FIGURE latency_cycles``).
   * - 44
     - serious
     - The host writes ``DROPPED`` and sees ``reg_ack`` at cfg_clk cycle 8,
       but lowers ``reg_req`` only at cycle 15, which the handshake allows.
       ``cfg_rst_n`` falls at cycle 10. The request, still high when the
       reset ends, is taken as a new access, so ``DROPPED`` is cleared a
       second time and its acknowledge comes while the host has already
       started its next access.
     - None in the RTL in this pass. The Interface, section 6.2, states
       that a request held high through the reset is a new access, even
       after an acknowledge, and that the host must lower ``reg_req``
       while ``cfg_rst_n`` is low. A fix would take a request as new only
       when it rises after the reset.
     - Not covered by a test of its own; listed as open in the README.
   * - 45
     - moderate
     - A table write under hold with ``rst_n`` falling 0.1 ns before the
       edge at which the macro takes it: with only the address, data and
       address select out of reset, the chip and write enables still fall
       inside the macro's setup window, and the entry can end up neither
       old nor new.
     - Every table macro input in a write cycle now comes from registers
       without reset (the command fields, a copy of the execute strobe and
       a copy of the hold register), so no macro input changes between
       clock edges under ``rst_n`` and the write is carried out whole.
     - The reset cut simulation of every table macro input but the clock,
       with ``rst_n`` falling at swept times inside the write cycle, and of
       the entry written.
   * - 46
     - moderate
     - Seeds on the pins in cycles 0, 2, 3 and 4 with all tiles free: in
       cycle 5 the station 0 read of the seed accepted in 4 is pending and
       starts in 5. The sentence that no read starting in ``A`` is counted
       gives ``L0`` = 0 and the order (0, 1, 2), and the fourth seed's
       station 0 read then starts in cycle 9 against its deadline of 8.
     - The Interface, section 4.4, now says that ``n`` includes a pending
       read that starts in ``A``, as the model and the RTL count it.
     - Model test ``test_readout_deadlines_all_arrivals`` (every arrival
       sequence) and the bench's comparison with the model.
   * - 47
     - moderate
     - A corrupt crossing 100 ahead of the newest clears every bucket and
       becomes ``N``. The true hits after it look late for about 100
       crossings, so no bucket is cleared, and a bucket reused after 64
       crossings can fill with two crossings' hits, so hits are lost as
       overflow.
     - None in the RTL in this pass. The specification, section 2.2, now
       states that a corrupt crossing from 1 to 128 ahead is not caught.
     - Not covered by a test of its own; listed as open in the README.
   * - 48
     - minor
     - A counter's clear and count in one cycle cannot be placed at the
       pins, because the cycle in which a register write is carried out is
       not fixed, and ``HELD_INPUTS`` was given in held-cycle numbers,
       which the Interface does not define.
     - The Interface, section 5.2, counts held inputs in clk cycles and
       states that an event within a few cycles of a clear may or may not
       be kept.
     - Not a test of its own.
   * - 49
     - moderate
     - The functional mode holds ``scan_en`` at 0, so a path from a scan
       port into a tile captures nothing there, yet the functional
       constraints give the scan ports half the period, and the clock
       delay was added to meet that budget.
     - None: the budget is the Interface's, and its paths are still met
       at sign-off (+0.126 ns at ``u_tile3/scan_in[5]``, run P29).
     - Top sign-off, slack check, in both modes.
   * - 50
     - moderate
     - With 0.10 ns of margin and 0.35 ns of delay at most, a miss of
       0.28 ns cannot be closed by the clock delay alone.
     - The inverter chains after the clock delay close the rest; P29 meets
       setup at sign-off by 0.126 ns.
     - Top sign-off, slack check.
   * - 51
     - major
     - A later tile clock worsens hold into that tile at the fast corner,
       and the stage that adds it times only the slow corner and is the
       last repair stage.
     - None in the stage. P29's hold into ``u_tile2`` and ``u_tile3`` is
       met at sign-off and in the flat run (the worst hold of each is a
       top-level path, +0.0035 ns and +0.004 ns).
     - Top sign-off, slack check at the fast corner; ``make flat-timing``.
   * - 52
     - major
     - The clock section balances tile registers with the top's, and all
       four tiles share one view and one set of port budgets, so a tile
       clocked 0.19 or 0.23 ns late departs from the plan and can pass at
       the top while a flat run fails.
     - None in the plan; the specification's clock section states the
       delay. The flat run is the check.
     - ``make flat-timing`` (passed on P29).
   * - 53
     - minor
     - The derates might be applied twice, once in the tile's view and
       once by the top.
     - None needed: the shifts go only into check values, and the top
       sets no ``-cell_check`` derate; its derates reach only delay arcs.
     - Flat against top-level slack at ``u_tile2/rst_n``.
