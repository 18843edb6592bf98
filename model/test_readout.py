# ----------------------------------------------------------------------------
# test_readout.py
# Station read schedule over every arrival sequence
# ----------------------------------------------------------------------------

import random

import pytest

import arrivals_long
import jizera

SEARCH_STATES = 10903

BAD_SCHEDULES = {
    "releases at acceptance": {"releases": (0, 0, 0)},
    "order fixed": {"order": lambda loads: jizera.ORDER_PLAIN},
}


def drive(block, arrivals, length):
    road = jizera.encode_road(0, 1)
    for cycle in range(length):
        block.clock(jizera.Line(seed_valid=cycle in arrivals,
                                seed_data=jizera.encode_seed(100 + cycle, [road] * 3)))
    block.finish()
    return block


# ----------------------------------------------------------------------------
# Exhaustive search
# ----------------------------------------------------------------------------

def test_readout_deadlines_all_arrivals():
    search = jizera.search_readout()
    print(f"readout search: {search.states} states, at most {search.peak} pending reads")
    assert search.late is None
    assert search.peak == jizera.PENDING_LIMITS == (3, 3, 4)
    assert search.states == SEARCH_STATES


@pytest.mark.parametrize("name", BAD_SCHEDULES)
def test_search_finds_late_read_of_a_bad_schedule(name):
    search = jizera.search_readout(jizera.ReadoutSchedule(pending_limits=None, **BAD_SCHEDULES[name]))
    assert isinstance(search.late, jizera.LateRead)
    assert search.states < SEARCH_STATES

    # The block model stops on the arrivals that the search found.
    block = jizera.Block()
    block.readout = jizera.ReadoutSchedule(pending_limits=None, **BAD_SCHEDULES[name])
    arrivals = {cycle for cycle, accepted in enumerate(search.acceptances) if accepted}
    with pytest.raises(jizera.LateRead):
        drive(block, arrivals, len(search.acceptances))


def test_pending_bound_is_enforced():
    with pytest.raises(jizera.PendingOverflow):
        jizera.search_readout(jizera.ReadoutSchedule(pending_limits=(3, 3, 3)))

    block = jizera.Block()
    block.readout = jizera.ReadoutSchedule(pending_limits=(3, 3, 3))
    with pytest.raises(jizera.PendingOverflow):
        drive(block, {0, 1, 2, 3}, 10)


def test_three_lane_timing_misses_deadlines_for_every_release():
    deadlines = (3, 7, 11)
    for second in range(deadlines[1] + 1):
        for third in range(second, deadlines[2] + 1):
            schedule = jizera.ReadoutSchedule(jizera.tile_busy_cycles(3), releases=(0, second, third),
                                              deadlines=deadlines, pending_limits=None)
            assert jizera.search_readout(schedule).late is not None, (second, third)


def test_undecided_search_fails():
    with pytest.raises(jizera.ModelError):
        jizera.search_readout(state_limit=1000)


# ----------------------------------------------------------------------------
# Random arrivals
# ----------------------------------------------------------------------------

SHORT_CYCLES = 30000


@pytest.mark.parametrize("name", arrivals_long.PATTERNS)
def test_random_arrivals_drop_only_with_every_tile_busy(name):
    make, rng_seed = arrivals_long.PATTERNS[name]
    arrivals = make(random.Random(rng_seed), SHORT_CYCLES)
    tally = arrivals_long.run_arrivals(arrivals, SHORT_CYCLES)
    assert tally.seeds == len(arrivals)
    assert tally.free_drops == 0
    assert tally.busy_drops > 0
    assert tally.stamps_off == 0


def test_free_tile_drop_count_sees_a_lost_tile(monkeypatch):
    original = jizera.ReadoutSchedule.free_tiles
    monkeypatch.setattr(jizera.ReadoutSchedule, "free_tiles",
                        lambda self, cycle: [tile for tile in original(self, cycle) if tile != 3])
    arrivals = arrivals_long.uniform_arrivals(random.Random(1), 3000)
    assert arrivals_long.run_arrivals(arrivals, 3000).free_drops > 0
