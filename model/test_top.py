# ----------------------------------------------------------------------------
# test_top.py
# Cycle rules of the block model
# ----------------------------------------------------------------------------

import random

import pytest

import jizera

ENTRY     = 10
SPARE     = 12
ROAD      = (10, 1)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def configured(lanes=2):
    writes = []
    for station in range(3):
        for layer in range(8):
            writes.append((jizera.ADDRESS_LAYER_Z + 8 * station + layer, 832 * layer))
            writes.append((jizera.ADDRESS_LAYER_Y + 8 * station + layer, 480 * (layer % 2)))
        writes.append((jizera.ADDRESS_RADIUS_TABLE + 0x100 * station + ENTRY,
                       jizera.radius_entry(100, 16)))
        writes.append((jizera.ADDRESS_RADIUS_TABLE + 0x100 * station + SPARE,
                       jizera.radius_entry(100, 0)))
    for index in range(256):
        writes.append((jizera.ADDRESS_PT_TABLE + index, 0x1000 + index))
    block = jizera.Block(lanes)
    block.configure(writes)
    return block


def hit(bcid, layer=0, tube=ROAD[0], fraction=0, index=ENTRY):
    return jizera.encode_hit(bcid, index, fraction, layer // 4, layer % 4, tube)


def seed(bcid, first=ROAD[0], width=ROAD[1]):
    return jizera.encode_seed(bcid, [jizera.encode_road(first, width)] * 3)


def run(block, length, hits=(), seeds=(), holds=None, reload_writes=()):
    """Drive un-held cycles 0 to length - 1; holds[u] lists held lines after u."""
    holds = holds or {}
    hits_at = {}
    for cycle, station, word in hits:
        hits_at.setdefault(cycle, {})[station] = word
    seeds_at = dict(seeds)
    for cycle in range(length):
        entry = hits_at.get(cycle, {})
        burst = holds.get(cycle, [])
        block.clock(jizera.Line(
            hit_valid  = tuple(station in entry for station in range(3)),
            hit_data   = tuple(entry.get(station, 0) for station in range(3)),
            seed_valid = cycle in seeds_at,
            seed_data  = seeds_at.get(cycle, 0),
            run_hold   = bool(burst),
        ), reload_writes)
        for index, line in enumerate(burst):
            block.clock(line._replace(run_hold=index < len(burst) - 1), reload_writes)
    block.finish()
    return block


def full_station(bcid, station=0, first_cycle=0):
    """Four in-road hits of one crossing in multilayer 0, slots 0 to 3."""
    return [(first_cycle + k, station, hit(bcid, layer=k)) for k in range(4)]


def record(block, arrival):
    return next(r for r in block.seeds if r.arrival == arrival)


# ----------------------------------------------------------------------------
# Seed acceptance
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("spacing", [1, 2, 3, 4, 5])
def test_seed_pairs_are_both_taken(spacing):
    block = run(configured(), 20, seeds=[(0, seed(100)), (spacing, seed(101))])
    first, second = block.seeds
    assert (first.accept, first.tile, first.drop) == (1, 0, None)
    assert (second.accept, second.tile, second.drop) == (spacing + 1, 1, None)
    assert [stamp for stamp, _ in block.results] == [60, spacing + 60]


def test_busy_drop_and_tile_reuse():
    offsets = (0, 4, 8, 12, 23, 24)
    block = run(configured(), 30, seeds=[(offset, seed(400 + offset)) for offset in offsets])
    assert [r.tile for r in block.seeds] == [0, 1, 2, 3, None, 0]
    assert record(block, 23).drop == "busy"
    assert record(block, 24).accept == 25
    assert block.results[4] == (83, jizera.encode_result(423, dropped=True))


PLAIN   = jizera.ORDER_PLAIN
SWAPPED = jizera.ORDER_SWAPPED

# order and read starts of stations 0, 1 and 2 for each seed, every tile free at first
READ_PATTERNS = {
    (0, 1, 2): [(PLAIN, (1, 6, 7)), (SWAPPED, (9, 2, 11)), (PLAIN, (5, 10, 15))],
    (0, 1, 4): [(PLAIN, (1, 6, 7)), (SWAPPED, (9, 2, 11)), (PLAIN, (5, 10, 15))],
    (0, 1, 2, 3): [(PLAIN, (1, 10, 7)), (SWAPPED, (9, 2, 11)), (PLAIN, (5, 14, 15)),
                   (SWAPPED, (13, 6, 19))],
    (0, 1, 2, 21, 24, 25): [(PLAIN, (1, 6, 7)), (SWAPPED, (9, 2, 11)), (PLAIN, (5, 10, 15)),
                            (PLAIN, (22, 29, 28)), (SWAPPED, (30, 25, 32)), (PLAIN, (26, 33, 36))],
}


def read_starts(entry):
    return tuple(started.start for started in entry.reads)


@pytest.mark.parametrize("offsets", READ_PATTERNS)
def test_read_order_and_starts(offsets):
    block = run(configured(), 40, seeds=[(offset, seed(200 + k)) for k, offset in enumerate(offsets)])
    assert [(r.order, read_starts(r)) for r in block.seeds] == READ_PATTERNS[offsets]
    assert [r.tile for r in block.seeds] == [k % jizera.TILES for k in range(len(offsets))]
    assert block.counters["DROPPED"] == 0
    for entry in block.seeds:
        for position, station in enumerate(entry.order):
            started = entry.reads[station]
            assert started.read.position == position
            assert entry.accept + jizera.READ_RELEASES[position] <= started.start
            assert started.lateness <= 0
    assert [stamp for stamp, _ in block.results] == [offset + 60 for offset in offsets]


def test_fifth_seed_with_every_tile_busy():
    offsets = (0, 1, 2, 3, 4, 24)
    block = run(configured(), 40, seeds=[(offset, seed(200 + offset)) for offset in offsets])
    dropped = record(block, 4)
    assert (dropped.accept, dropped.tile, dropped.drop, dropped.reads) == (5, None, "busy", [None] * 3)
    assert block.counters["DROPPED"] == 1
    assert block.events["drop_busy"] == 1
    assert (64, jizera.encode_result(204, dropped=True)) in block.results
    assert [stamp for stamp, _ in block.results] == [offset + 60 for offset in offsets]

    # The drop changes no tile and no read.
    plain = run(configured(), 40, seeds=[(offset, seed(200 + offset)) for offset in offsets if offset != 4])
    kept = [r for r in block.seeds if not r.drop]
    assert [(r.tile, r.order, read_starts(r)) for r in kept] == \
           [(r.tile, r.order, read_starts(r)) for r in plain.seeds]
    assert record(block, 24).tile == 0


def deferred_station_2(hits, crossing=100):
    """Four seeds in a row, the last of `crossing`, whose station 2 read in
    the third position starts 15 cycles after its acceptance."""
    seeds = [(20 + k, seed(500 + k)) for k in range(3)] + [(23, seed(crossing))]
    block = run(configured(), 70, hits=hits, seeds=seeds)
    entry = record(block, 23)
    assert (entry.accept, entry.order, entry.reads[2].start) == (24, SWAPPED, 39)
    return entry, block


@pytest.mark.parametrize("clear", range(21, 41))
def test_write_in_the_discard_window_of_a_last_position(clear):
    hits = full_station(100, station=2) + [(clear, 2, hit(164, tube=40))]
    entry, _ = deferred_station_2(hits)
    assert entry.reads[2].start == 39
    # written into slot 0 three cycles after the pins, read at the start
    kept = {1, 2, 3} if clear + 3 <= 39 else {0, 1, 2, 3}
    assert {slot for slot, *_ in entry.delivered[2]} == kept


def test_orbit_wrap_clear_after_the_read_of_its_slot():
    hits = full_station(3520, station=2)[:3] + [(4, 2, hit(3563, tube=40)), (38, 2, hit(0, tube=40))]
    entry, block = deferred_station_2(hits, crossing=3520)
    assert [slot for slot, *_ in entry.delivered[2]] == [0, 1, 2]
    assert block.events["clear_range"] == 2
    assert block.events["clear_across_wrap"] == 1


def test_three_lanes_are_refused():
    with pytest.raises(jizera.ModelError):
        jizera.Block(3)


def test_latency_is_fixed_under_random_holds():
    rng = random.Random(3)
    holds = {cycle: [jizera.Line()] * rng.randint(1, 5) for cycle in range(200) if rng.random() < 0.2}
    seeds = [(cycle, seed(500 + cycle)) for cycle in range(0, 200, 3)]
    block = run(configured(), 200, seeds=seeds, holds=holds)
    assert [stamp for stamp, _ in block.results] == [cycle + 60 for cycle, _ in seeds]


# ----------------------------------------------------------------------------
# Held inputs
# ----------------------------------------------------------------------------

def test_inputs_in_held_cycles_are_ignored_and_counted():
    held = jizera.Line(hit_valid=(True, True, False), hit_data=(hit(100, layer=1), hit(164), 0),
                       seed_valid=True, seed_data=seed(100))
    block = run(configured(), 20, hits=[(0, 0, hit(100))], seeds=[(10, seed(100))],
                holds={5: [held, jizera.Line()]})
    assert block.counters["HELD_INPUTS"] == 3
    assert len(block.seeds) == 1
    assert block.seeds[0].captured[0] == [(0, 10, 100)]
    assert block.newest[1] == 0


def test_counters_saturate():
    held = jizera.Line(hit_valid=(True, True, True), seed_valid=True)
    block = configured()
    block.clock(jizera.Line(run_hold=True))
    for _ in range(16400):
        block.clock(held._replace(run_hold=True))
    assert block.counters["HELD_INPUTS"] == 0xFFFF
    assert block.write_register(jizera.ADDRESS_HELD_INPUTS, 0) == jizera.ADDRESS_HELD_INPUTS << 16
    assert block.counters["HELD_INPUTS"] == 0


# ----------------------------------------------------------------------------
# Bucket store
# ----------------------------------------------------------------------------

def test_stale_words_of_crossing_64_earlier_are_masked():
    hits = full_station(100)[:3] + [(5, 1, hit(164))]
    block = run(configured(), 40, hits=hits, seeds=[(20, seed(164))])
    entry = block.seeds[0]
    assert entry.sample[0][0][0] == 3
    assert entry.delivered[0] == []
    assert entry.delivered[1] == [(0, 0, 0, 10, 100)]
    assert block.events["stale_word_masked"] == 3


@pytest.mark.parametrize("newer, delivered", [(163, 3), (164, 0)])
def test_distance_63_keeps_bucket_and_64_clears(newer, delivered):
    hits = full_station(100)[:3] + [(5, 0, hit(newer, tube=40))]
    block = run(configured(), 40, hits=hits, seeds=[(20, seed(100))])
    assert len(block.seeds[0].delivered[0]) == delivered
    assert block.newest[0] == newer


def test_clears_cross_the_orbit_wrap():
    hits = [(0, 0, hit(1700, tube=40)), (1, 0, hit(3400, tube=40)), (2, 0, hit(3520)),
            (3, 0, hit(3563, tube=40)), (4, 0, hit(0, layer=1))]
    block = run(configured(), 40, hits=hits, seeds=[(20, seed(3520)), (30, seed(0))])
    assert block.events["clear_across_wrap"] == 1
    assert record(block, 20).delivered[0] == []
    assert record(block, 30).captured[0] == [(1, 10, 100)]


def test_wrap_clear_covers_entered_buckets_only():
    hits = [(0, 0, hit(1700, tube=40)), (1, 0, hit(3400, tube=40)), (2, 0, hit(3530)),
            (3, 0, hit(3531)), (4, 0, hit(3563, tube=40)), (5, 0, hit(10, tube=40))]
    block = run(configured(), 40, hits=hits, seeds=[(20, seed(3530)), (30, seed(3531))])
    assert record(block, 20).delivered[0] == []
    assert len(record(block, 30).delivered[0]) == 1


def test_late_hit_is_written_without_clear():
    hits = [(0, 0, hit(1000, tube=40)), (1, 0, hit(990)), (2, 0, hit(872, tube=40))]
    block = run(configured(), 30, hits=hits, seeds=[(10, seed(990))])
    assert block.newest[0] == 1000
    assert block.events["late_hit"] == 2
    assert block.seeds[0].captured[0] == [(0, 10, 100)]


@pytest.mark.parametrize("late", [871, 2782, 3435])
def test_hit_far_behind_clears_and_becomes_newest(late):
    hits = [(0, 0, hit(1000, tube=40)), (1, 0, hit(late, layer=1)), (2, 0, hit(late, layer=2))]
    block = run(configured(), 30, hits=hits, seeds=[(10, seed(late))])
    assert block.newest[0] == late
    assert block.events["clear_behind"] == 1
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [1, 2]


def test_corrupt_crossing_far_ahead_costs_two_clears():
    hits = [(0, 0, hit(1000)), (1, 0, hit(2781, layer=1)), (2, 0, hit(1001, layer=2)),
            (3, 0, hit(1002, layer=3))]
    block = run(configured(), 30, hits=hits, seeds=[(10, seed(1001))])
    assert block.newest[0] == 1002
    assert block.events["clear_all"] == 1
    assert block.events["clear_behind"] == 1
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [2]


def test_full_bucket_counts_overflow():
    hits = [(k, 0, hit(100, layer=k % 4, fraction=k)) for k in range(6)]
    block = run(configured(), 30, hits=hits, seeds=[(20, seed(100))])
    assert block.counters["HIT_OVERFLOW"] == 2
    assert [radius for _, _, radius in block.seeds[0].captured[0]] == [100, 102, 104, 106]


def test_invalid_crossing_changes_nothing():
    hits = full_station(100)[:2] + [(5, 0, hit(3584 + 100 % 64, layer=3)), (6, 1, hit(3564))]
    block = run(configured(), 30, hits=hits, seeds=[(20, seed(100))])
    assert block.counters["HIT_INVALID"] == 2
    assert block.newest == [100, 0, 0]
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [0, 1]


# ----------------------------------------------------------------------------
# Gap since the last hit
# ----------------------------------------------------------------------------

def held(length):
    return [jizera.Line() for _ in range(length)]


def test_first_hit_after_reset_clears_and_becomes_newest():
    block = run(configured(), 30, hits=[(0, 0, hit(3000))], seeds=[(10, seed(3000))])
    assert block.newest[0] == 3000
    assert block.events["clear_stale"] == 1
    assert block.seeds[0].captured[0] == [(0, 10, 100)]


@pytest.mark.parametrize("gap, layers", [(255, [0, 1]), (256, [1])])
def test_gap_of_256_cycles_clears_the_station(gap, layers):
    hits = [(0, 0, hit(100, layer=0)), (gap, 0, hit(100, layer=1))]
    block = run(configured(), gap + 30, hits=hits, seeds=[(gap + 6, seed(100))])
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == layers
    assert block.events["clear_stale"] == 1 + (gap >= 256)


@pytest.mark.parametrize("length, layers", [(245, [0, 1]), (246, [1])])
def test_held_cycles_count_toward_the_gap(length, layers):
    hits = [(0, 0, hit(100, layer=0)), (10, 0, hit(100, layer=1))]
    block = run(configured(), 40, hits=hits, seeds=[(16, seed(100))], holds={5: held(length)})
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == layers


def test_invalid_crossing_does_not_restart_the_gap():
    hits = [(0, 0, hit(100, layer=0)), (200, 0, hit(3600)), (256, 0, hit(100, layer=1))]
    block = run(configured(), 290, hits=hits, seeds=[(262, seed(100))])
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [1]


def test_late_looking_crossing_after_a_hold_is_stored():
    hits = [(k, 0, hit(1064, layer=k % 4, tube=40)) for k in range(4)] + [(10, 0, hit(40))]
    block = run(configured(), 40, hits=hits, seeds=[(16, seed(40))], holds={6: held(300)})
    assert block.counters["HIT_OVERFLOW"] == 0
    assert block.newest[0] == 40
    assert block.seeds[0].captured[0] == [(0, 10, 100)]


def test_orbits_are_not_mixed_after_a_hold():
    hits = [(0, 0, hit(1990, layer=0)), (10, 0, hit(1990, layer=1))]
    block = run(configured(), 40, hits=hits, seeds=[(16, seed(1990))], holds={5: held(300)})
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [1]


def test_hit_in_flight_across_a_long_hold_is_not_stale():
    hits = [(0, 0, hit(100, layer=0)), (5, 0, hit(100, layer=1))]
    block = run(configured(), 40, hits=hits, seeds=[(12, seed(100))], holds={5: held(300)})
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [0, 1]
    assert block.events["clear_stale"] == 1


def test_first_hit_after_a_hold_keeps_a_deferred_read():
    hits = full_station(100) + [(18, 0, hit(200, tube=40))]
    seeds = [(15, seed(100)), (16, seed(100))]
    block = run(configured(), 50, hits=hits, seeds=seeds, holds={17: held(300)})
    assert len(record(block, 15).captured[0]) == 4
    deferred = record(block, 16)
    assert (deferred.accept, deferred.order, deferred.reads[0].start) == (17, (1, 0, 2), 20)
    assert [entry[0] for entry in deferred.delivered[0]] == [0, 1, 2, 3]
    # the first hit of the run and the one after the hold
    assert block.events["clear_stale"] == 2
    assert block.events["written_word_discarded"] == 0


# Four hits of crossing 100 per station, a seed accepted in A = 11 and a hold
# of 300 cycles from A + start. The first hit after the hold, in A + start + 1,
# is stale and of crossing 101, so it clears every bucket of its station but
# writes into none of the seed's slots.
@pytest.mark.parametrize("station", [1, 2])
@pytest.mark.parametrize("start", range(11))
def test_stale_clear_after_a_hold_keeps_the_seed_words(station, start):
    accept = 11
    hits = [entry for s in range(3) for entry in full_station(100, station=s)]
    stale = (accept + start + 1, station, hit(101, tube=40))
    held_block = run(configured(), 60, hits=hits + [stale], seeds=[(accept - 1, seed(100))],
                     holds={accept + start: held(300)})
    plain_block = run(configured(), 60, hits=hits + [stale], seeds=[(accept - 1, seed(100))])
    held_seed = held_block.seeds[0]
    plain_seed = plain_block.seeds[0]
    assert held_seed.accept == accept
    assert [len(captured) for captured in held_seed.captured] == [4, 4, 4]
    assert held_seed.captured == plain_seed.captured
    assert (held_seed.fit, held_seed.result) == (plain_seed.fit, plain_seed.result)
    # the first hit of each station and the one after the hold
    assert held_block.events["clear_stale"] == 4
    assert held_block.events["written_word_discarded"] == 0


def test_reload_line_counts_as_its_writes():
    rewrite = [(jizera.ADDRESS_PT_TABLE, 0x0BAD)] * 10
    hits = [(0, 0, hit(100, layer=0)), (10, 0, hit(100, layer=1))]
    block = run(configured(), 40, hits=hits, seeds=[(16, seed(100))],
                holds={5: reload_burst()}, reload_writes=rewrite)
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [1]

    with pytest.raises(jizera.ModelError):
        run(configured(), 40, hits=hits, seeds=[(16, seed(100))],
            holds={5: reload_burst()}, reload_writes=rewrite[:1])


# ----------------------------------------------------------------------------
# Readout cut-off and capture
# ----------------------------------------------------------------------------

def test_fill_sample_holds_hits_up_to_a_minus_4():
    accept = 11
    hits = [(0, 0, hit(100, layer=0)), (accept - 4, 0, hit(100, layer=1)),
            (accept - 3, 0, hit(100, layer=2)), (accept - 1, 0, hit(100, layer=3))]
    block = run(configured(), 30, hits=hits, seeds=[(accept - 1, seed(100))])
    assert [layer for layer, _, _ in block.seeds[0].captured[0]] == [0, 1]
    assert block.events["late_word_cut_off"] == 2


def test_deferred_read_keeps_the_sample_of_a():
    hits = [(0, 0, hit(101, layer=0)), (8, 0, hit(101, layer=1)), (9, 0, hit(101, layer=2)),
            (12, 0, hit(101, layer=3))]
    block = run(configured(), 40, hits=hits, seeds=[(10, seed(100)), (11, seed(101))])
    deferred = record(block, 11)
    assert (deferred.accept, deferred.order, deferred.reads[0].start) == (12, (1, 0, 2), 15)
    assert [layer for layer, _, _ in deferred.captured[0]] == [0, 1]


# The hit of crossing 164 clears bucket 36 and is written into its slot 0
# three cycles after the pins. Before A the sample holds it alone; from A up
# to the edge of slot 0's read it costs slot 0; later it costs nothing.
@pytest.mark.parametrize("station, offset, slots", [
    (0, -4, set()),
    (0, -3, {1, 2, 3}),
    (0, -2, {0, 1, 2, 3}),
    (0, 1, {0, 1, 2, 3}),
    (1, -7, set()),
    (1, -6, {1, 2, 3}),
    (1, -4, {1, 2, 3}),
    (1, -3, {1, 2, 3}),
    (1, -2, {0, 1, 2, 3}),
    (2, -9, {1, 2, 3}),
    (2, -3, {1, 2, 3}),
    (2, -2, {0, 1, 2, 3}),
])
def test_write_during_readout_discards_its_slot(station, offset, slots):
    accept = 11
    start = accept + jizera.READ_RELEASES[station]
    hits = full_station(100, station) + [(start + offset, station, hit(164, tube=40))]
    block = run(configured(), 40, hits=hits, seeds=[(accept - 1, seed(100))])
    entry = block.seeds[0]
    assert entry.reads[station].start == start
    assert {slot for slot, *_ in entry.delivered[station]} == slots


def test_capture_order_and_road():
    words = [
        (0, hit(100, layer=4)),
        (1, hit(100, layer=0)),
        (2, hit(100, layer=1, tube=12)),
        (3, hit(100, layer=5, tube=11)),
        (4, hit(100, layer=2)),
        (5, hit(100, layer=6)),
        (6, hit(100, layer=3, tube=9)),
        (7, hit(100, layer=7)),
    ]
    hits = [(cycle, 0, word) for cycle, word in words]
    block = run(configured(), 30, hits=hits,
                seeds=[(20, jizera.encode_seed(100, [jizera.encode_road(10, 2)] * 3))])
    captured = [layer for layer, _, _ in block.seeds[0].captured[0]]
    assert captured == [0, 4, 5, 2]
    assert block.events["word_out_of_road"] == 2
    assert block.events["capture_full"] == 2


@pytest.mark.parametrize("outer", [
    [hit(100, layer=0)],
    [hit(100, layer=2), hit(100, layer=2, fraction=4)],
    [],
])
def test_station_without_segment_gives_nofit(outer):
    hits = [(k, station, hit(100, layer=k)) for k in range(4) for station in (0, 1)]
    hits += [(4 + k, 2, word) for k, word in enumerate(outer)]
    block = run(configured(), 80, hits=hits, seeds=[(10, seed(100))])
    entry = block.seeds[0]
    assert [station.hits for station in entry.fit.stations] == [4, 4, len(outer)]
    assert entry.fit.stations[2].a == 0
    assert (entry.fit.nofit, entry.fit.sagitta, entry.fit.deflection) == (True, 0, 0)
    assert block.results == [(70, jizera.encode_result(100, nofit=True))]


# ----------------------------------------------------------------------------
# Tables and registers
# ----------------------------------------------------------------------------

def reload_burst():
    return [jizera.Line(), jizera.Line(reload=True), jizera.Line()]


def test_radius_write_is_seen_from_h_plus_1_equal_p():
    p = 20
    rewrite = [(jizera.ADDRESS_RADIUS_TABLE + SPARE, jizera.radius_entry(200, 0))]
    hits = [(p - 2, 0, hit(100, layer=0, index=SPARE)), (p - 1, 0, hit(100, layer=1, index=SPARE))]
    block = run(configured(), 40, hits=hits, seeds=[(p + 5, seed(100))],
                holds={p - 1: reload_burst()}, reload_writes=rewrite)
    assert [radius for _, _, radius in block.seeds[0].captured[0]] == [100, 200]


@pytest.mark.parametrize("reload_cycle, code", [(62, 0x1000), (61, 0x0BAD)])
def test_pt_write_is_seen_from_a_plus_55_equal_p(reload_cycle, code):
    hits = [(cycle, s, hit(100, layer=layer)) for cycle, layer in ((0, 0), (1, 2)) for s in range(3)]
    block = run(configured(), 80, hits=hits, seeds=[(5, seed(100))],
                holds={reload_cycle - 1: reload_burst()},
                reload_writes=[(jizera.ADDRESS_PT_TABLE, 0x0BAD)])
    entry = block.seeds[0]
    assert entry.accept + jizera.PT_READ_OFFSET == 61
    assert entry.result == jizera.encode_result(100, pt=code)


def test_table_write_without_hold_is_refused():
    block = configured()
    status = block.write_register(jizera.ADDRESS_PT_TABLE + 3, 0x55)
    assert status == (jizera.ADDRESS_PT_TABLE + 3) << 16 | 2 << 1 | 1
    assert block.pt_table[3] == 0x1003
    assert block.write_register(0x0050, 1) & 1
    assert block.error == (jizera.ADDRESS_PT_TABLE + 3) << 16 | 2 << 1 | 1
    assert block.write_register(jizera.ADDRESS_ERROR, 1) == jizera.ADDRESS_ERROR << 16
    assert block.write_register(jizera.ADDRESS_ID, 1) == 4 << 1 | 1


def test_configuration_rejects_refused_write():
    with pytest.raises(jizera.ModelError):
        jizera.Block().configure([(0x0050, 0)])


def test_reload_line_must_be_held():
    block = configured()
    with pytest.raises(jizera.ModelError):
        block.clock(jizera.Line(reload=True, run_hold=True))


def test_unloaded_radius_entry_is_an_error():
    with pytest.raises(jizera.ModelError):
        run(configured(), 10, hits=[(0, 0, hit(100, index=99))])


def test_stimulus_must_end_unheld():
    block = configured()
    block.clock(jizera.Line(run_hold=True))
    with pytest.raises(jizera.ModelError):
        block.finish()
