# ----------------------------------------------------------------------------
# test_precision.py
# Sensitivity of case precision to faults of the fit arithmetic
# ----------------------------------------------------------------------------

import pytest

import gen_cases
import jizera

EXACT = ("exact", None)


@pytest.fixture(scope="module")
def case():
    return gen_cases.build_precision(jizera.package_lanes())


def words(case, records, fault):
    block = case.block
    return [gen_cases.fault_result(record.captured, block.layer_z, block.layer_y, block.sagitta_ratio,
                                   block.pt_config, block.pt_table, fault) for record in records]


def model_words(records):
    return [(record.result >> 17 & 1 == 1, record.result & 0xFFFF) for record in records]


def test_booth_digits_sum_to_the_value():
    for value, group, width in ((0x1ABCDEF3, 3, 30), (0xA6D3, 2, 18), (-70001, 2, 18), (65535, 2, 18)):
        digits = gen_cases.booth_digits(value, group, width)
        assert sum(digit << (group * k) for k, digit in enumerate(digits)) == value


def test_exact_arithmetic_matches_the_model(case):
    assert words(case, case.seeds, EXACT) == model_words(case.seeds)


@pytest.mark.parametrize("tile", range(jizera.TILES))
def test_each_tile_fault_changes_a_result(case, tile):
    records = [record for record in case.seeds if record.tile == tile]
    faults = gen_cases.SAGITTA_DIGITS if tile == 0 else (gen_cases.PRECISION_FAULTS[tile],)
    for fault in faults:
        changed = sum(a != b for a, b in zip(words(case, records, fault), model_words(records)))
        assert changed, f"{fault} changes no result on tile {tile}"
