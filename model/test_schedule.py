# ----------------------------------------------------------------------------
# test_schedule.py
# Combination issue schedule of a tile
# ----------------------------------------------------------------------------

import random

import pytest

import jizera


def station_per_cycle(lanes):
    """Issue one station at a time, the schedule of design review finding 10."""
    schedule = []
    for station in range(jizera.STATIONS):
        for first in range(0, jizera.COMBINATIONS, lanes):
            last = min(first + lanes, jizera.COMBINATIONS)
            schedule.append(tuple((station, c) for c in range(first, last)))
    return tuple(schedule)


def random_keys(rng):
    return [[rng.randrange(4) for _ in range(jizera.COMBINATIONS)] for _ in range(jizera.STATIONS)]


@pytest.mark.parametrize("lanes, cycles", [(2, 24), (3, 16)])
def test_cycles_per_seed(lanes, cycles):
    schedule = jizera.issue_schedule(lanes)
    assert jizera.check_schedule(schedule) == cycles == jizera.tile_busy_cycles(lanes)
    assert all(len(slots) == lanes for slots in schedule)


def test_three_lanes_cross_station_boundaries():
    schedule = jizera.issue_schedule(3)
    assert schedule[5] == ((0, 15), (1, 0), (1, 1))
    assert schedule[10] == ((1, 14), (1, 15), (2, 0))


@pytest.mark.parametrize("lanes", [2, 3])
def test_same_best_as_sequential_search(lanes):
    schedule = jizera.issue_schedule(lanes)
    rng = random.Random(lanes)
    for _ in range(3000):
        keys = random_keys(rng)
        assert jizera.scheduled_best(schedule, keys) == jizera.sequential_best(keys)


def test_station_per_cycle_takes_18_cycles_at_3_lanes():
    assert jizera.check_schedule(station_per_cycle(3)) == 18


def test_lane_priority_reversed_is_caught():
    schedule = tuple(tuple(reversed(slots)) for slots in jizera.issue_schedule(3))
    with pytest.raises(jizera.ModelError):
        jizera.check_schedule(schedule)

    rng = random.Random(9)
    differs = 0
    for _ in range(500):
        keys = random_keys(rng)
        differs += jizera.scheduled_best(schedule, keys) != jizera.sequential_best(keys)
    assert differs > 0


def test_lane_count_must_divide_combinations():
    with pytest.raises(jizera.ModelError):
        jizera.issue_schedule(5)
    with pytest.raises(jizera.ModelError):
        jizera.tile_busy_cycles(4)
