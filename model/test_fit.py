# ----------------------------------------------------------------------------
# test_fit.py
# Station fit, key widths and result arithmetic
# ----------------------------------------------------------------------------

import random
from fractions import Fraction

import numpy
import pytest

import jizera

FINDING_Z_WIDE  = (0, 1664, 2496)
FINDING_Z_TIGHT = (0, 832, 2496)
FINDING_YT      = (140, -169, 354)
FINDING_R       = (402, 447, 229)


# ----------------------------------------------------------------------------
# Reference fits
# ----------------------------------------------------------------------------

def placed(yt, r, combination):
    return [y + (radius if combination >> i & 1 else -radius)
            for i, (y, radius) in enumerate(zip(yt, r))]


def exact_chi_square(z, y):
    n = len(z)
    z_mean = Fraction(sum(z), n)
    y_mean = Fraction(sum(y), n)
    szz = sum((zi - z_mean) ** 2 for zi in z)
    szy = sum((zi - z_mean) * (yi - y_mean) for zi, yi in zip(z, y))
    syy = sum((yi - y_mean) ** 2 for yi in y)
    return syy - szy * szy / szz


def float_chi_square(z, y):
    design = numpy.column_stack([numpy.ones(len(z)), numpy.array(z, dtype=float)])
    coefficients, *_ = numpy.linalg.lstsq(design, numpy.array(y, dtype=float), rcond=None)
    residual = numpy.array(y, dtype=float) - design @ coefficients
    return float(residual @ residual)


def reference_best(z, yt, r):
    n = len(z)
    chi = [exact_chi_square(z, placed(yt, r, c)) for c in range(1 << n)]
    return min(range(1 << n), key=lambda c: (chi[c], c)), chi


def truncated_mean_best(z, yt, r):
    """Key of the plan before review: mean z truncated, absolute positions."""
    n = len(z)
    z_mean = jizera.trunc_div(sum(z), n)
    centered = [zi - z_mean for zi in z]
    a = sum(zc * zc for zc in centered)
    keys = []
    for combination in range(1 << n):
        y = placed(yt, r, combination)
        x = n * sum(yi * yi for yi in y) - sum(y) ** 2
        b = sum(zc * yi for zc, yi in zip(centered, y))
        keys.append(a * x - n * b * b)
    return min(range(1 << n), key=lambda c: (keys[c], c))


def random_station(rng, n):
    """A station inside the geometry domain of the key widths."""
    base = rng.randint(-16000, 16000 - 16383)
    if rng.random() < 0.15:
        pitch = rng.choice((832, 1000, 2048))
        z = [base + pitch * i for i in range(n)]
        yt0 = rng.randint(-28000, 28000)
        yt = [yt0] * n
        r = [rng.randint(0, 511)] * n
        return z, yt, r
    z = [base + rng.randint(0, 16383) for _ in range(n)]
    yt0 = rng.randint(-28000, 28000)
    yt = [yt0] + [yt0 + rng.randint(-4095, 4095) for _ in range(n - 1)]
    r = [rng.randint(0, 511) for _ in range(n)]
    return z, yt, r


# ----------------------------------------------------------------------------
# Design review finding 4
# ----------------------------------------------------------------------------

def test_finding_wide_geometry_takes_line_of_chi_square_126():
    fit = jizera.fit_station(list(FINDING_Z_WIDE), list(FINDING_YT), list(FINDING_R))
    best, chi = reference_best(FINDING_Z_WIDE, FINDING_YT, FINDING_R)

    assert chi[3] == 126
    assert chi[6] == 350
    assert fit.best == best == 3
    assert fit.segment
    assert truncated_mean_best(FINDING_Z_WIDE, FINDING_YT, FINDING_R) == 6


def test_finding_tight_geometry_matches_exact_fit():
    fit = jizera.fit_station(list(FINDING_Z_TIGHT), list(FINDING_YT), list(FINDING_R))
    best, chi = reference_best(FINDING_Z_TIGHT, FINDING_YT, FINDING_R)

    assert fit.best == best == 3
    assert chi[3] == Fraction(140625, 14)
    # No two of the eight lines have equal chi-square here, so this geometry
    # holds no tie for either key.
    assert len(set(chi)) == 8
    assert truncated_mean_best(FINDING_Z_TIGHT, FINDING_YT, FINDING_R) == 3


def test_key_is_n_cubed_szz_times_chi_square():
    z, yt, r = list(FINDING_Z_WIDE), list(FINDING_YT), list(FINDING_R)
    fit = jizera.fit_station(z, yt, r)
    n = 3
    mean = Fraction(sum(z), n)
    szz = sum((zi - mean) ** 2 for zi in z)
    for combination in range(8):
        chi = exact_chi_square(z, placed(yt, r, combination))
        assert fit.combinations[combination].key == n ** 3 * szz * chi


# ----------------------------------------------------------------------------
# Random sweep against a least-squares fit
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("n", [1, 2, 3, 4])
def test_sweep_against_least_squares(n):
    rng = random.Random(4000 + n)
    for _ in range(300):
        z, yt, r = random_station(rng, n)
        fit = jizera.fit_station(z, yt, r)
        if n < 2 or len(set(z)) == 1:
            assert not fit.segment
            assert fit.best == 0
            continue

        best, chi = reference_best(z, yt, r)
        assert fit.segment
        assert fit.best == best, (z, yt, r)
        floats = [float_chi_square(z, placed(yt, r, c)) for c in range(1 << n)]
        assert floats[fit.best] <= min(floats) * (1 + 1e-9) + 1e-6

        combination = fit.combinations[fit.best]
        assert combination.key < 1 << 61
        assert -(1 << 30) <= combination.b < 1 << 30
        assert fit.a < 1 << 32


def test_sweep_ties_go_to_lowest_index():
    rng = random.Random(77)
    ties = 0
    for _ in range(400):
        n = rng.choice((2, 3, 4))
        pitch = rng.choice((832, 1664))
        z = [pitch * i for i in range(n)]
        yt = [rng.randint(-1000, 1000)] * n
        r = [rng.randint(1, 480)] * n
        fit = jizera.fit_station(z, yt, r)
        best, chi = reference_best(z, yt, r)
        ties += chi.count(chi[best]) > 1
        assert fit.best == best
    assert ties == 400


def test_truncated_mean_key_is_caught_by_the_sweep():
    rng = random.Random(4)
    layer_z = (0, 832, 1664, 2496, 8000, 8832, 9664, 10496)
    misses = 0
    for _ in range(1500):
        layers = rng.sample(range(8), 3)
        z = [layer_z[layer] for layer in layers]
        yt = [rng.randint(-600, 600) + 960 * rng.randint(0, 3) for _ in range(3)]
        r = [rng.randint(0, 480) for _ in range(3)]
        best, _ = reference_best(z, yt, r)
        assert jizera.fit_station(z, yt, r).best == best
        misses += truncated_mean_best(z, yt, r) != best
    assert misses > 0


# ----------------------------------------------------------------------------
# Widths, divides and saturation
# ----------------------------------------------------------------------------

def test_wrap_helpers():
    assert jizera.wrap_signed(0x8000, 16) == -32768
    assert jizera.wrap_signed(0x7FFF, 16) == 32767
    assert jizera.wrap_signed(-1, 14) == -1
    assert jizera.wrap_signed(1 << 13, 14) == -(1 << 13)
    assert jizera.wrap_unsigned(-1, 29) == (1 << 29) - 1


def test_truncation_toward_zero():
    assert jizera.trunc_div(-7, 2) == -3
    assert jizera.trunc_div(7, -2) == -3
    assert jizera.trunc_div(-7, -2) == 3
    assert jizera.trunc_div(7, 2) == 3


def test_slope_and_mean_truncate_toward_zero():
    z = [0, 1000]
    yt = [0, 0]
    r = [0, 7]
    fit = jizera.fit_station(z, yt, r)
    chosen = fit.combinations[fit.best]
    assert fit.best == 0
    assert chosen.sum_u == -7
    assert fit.mean == -3
    assert fit.slope == jizera.trunc_div(2 * chosen.b * 4096, fit.a) == -28


def test_slope_saturates():
    fit = jizera.fit_station([0, 1], [0, 3000], [0, 0])
    assert fit.slope == 32767
    fit = jizera.fit_station([0, 1], [0, -3000], [0, 0])
    assert fit.slope == -32768


def test_station_two_has_no_slope():
    assert jizera.fit_station([0, 100], [0, 500], [0, 0], with_slope=False).slope == 0


def test_quantities_wrap_outside_domain():
    z = [0, 20000]
    fit = jizera.fit_station(z, [0, 0], [0, 0])
    centered = [-20000, 20000]
    assert fit.a == jizera.wrap_unsigned(sum(c * c for c in centered), 32)

    yt = [-30000, 30000]
    fit = jizera.fit_station([0, 832], yt, [0, 0])
    u = jizera.wrap_signed(60000, 14)
    assert fit.combinations[0].sum_u == jizera.wrap_signed(u, 16)

    fit = jizera.fit_station([0, 832], [0, 8000], [0, 400])
    assert fit.combinations[2].sum_u == 8400 - (1 << 14)


def test_same_layer_has_no_segment():
    fit = jizera.fit_station([832, 832], [0, 960], [100, 200])
    assert fit.a == 0
    assert not fit.segment
    assert fit.mean == 0


# ----------------------------------------------------------------------------
# Radius, sagitta, pT index and result word
# ----------------------------------------------------------------------------

def test_radius_interpolation():
    assert jizera.interpolate_radius(jizera.radius_entry(300, -13), 3) == 296
    assert jizera.interpolate_radius(jizera.radius_entry(300, 13), 3) == 304
    assert jizera.interpolate_radius(jizera.radius_entry(3, -200), 7) == 0
    assert jizera.interpolate_radius(jizera.radius_entry(505, 60), 6) == 511
    assert jizera.interpolate_radius(jizera.radius_entry(0, -1), 7) == 0
    assert jizera.interpolate_radius(0xFC00_0000 | jizera.radius_entry(100, -512), 4) == 0
    assert jizera.interpolate_radius(jizera.radius_entry(100, 511), 0) == 100


def test_sagitta_and_deflection():
    layer_z = [[0, 832, 1664, 2496, 0, 0, 0, 0]] * 3
    layer_y = [[0] * 8, [0] * 8, [0] * 8]
    captured = [
        [(0, 1, 100), (1, 1, 100), (2, 1, 100)],
        [(0, 3, 50), (1, 3, 60), (2, 3, 70)],
        [(0, 5, 10), (1, 5, 10), (3, 5, 10)],
    ]
    fit = jizera.fit_seed(captured, layer_z, layer_y, 0x8000)
    y0, y1, y2 = (station.mean for station in fit.stations)
    assert not fit.nofit
    assert fit.sagitta == jizera.sat16(y1 - y0 - jizera.trunc_div((y2 - y0) * 0x8000, 65536))
    assert fit.deflection == jizera.sat16(fit.stations[1].slope - fit.stations[0].slope)
    assert fit.stations[2].slope == 0


def test_nofit_zeroes_sagitta_and_deflection():
    layer_z = [[0, 832, 1664, 2496, 0, 0, 0, 0]] * 3
    layer_y = [[0] * 8] * 3
    captured = [[(0, 1, 100), (1, 1, 100)], [(0, 3, 50)], [(0, 5, 10), (1, 5, 10)]]
    fit = jizera.fit_seed(captured, layer_z, layer_y, 0x8000)
    assert fit.nofit
    assert (fit.sagitta, fit.deflection) == (0, 0)
    assert not fit.stations[1].segment


def test_pt_index():
    assert jizera.pt_index(0, 0, 0x00) == 0
    assert jizera.pt_index(-32768, 32767, 0x00) == 255
    assert jizera.pt_index(-300, 40, 0x58) == 16 * 1 + 1
    assert jizera.pt_index(5000, -700, 0x58) == 16 * 15 + 15


def test_result_word():
    assert jizera.encode_result(3563, dropped=True) == 3563 << 20 | 1 << 19
    assert jizera.encode_result(5, nofit=True) == 5 << 20 | 1 << 18
    assert jizera.encode_result(5, charge=True, pt=0xBEEF) == 5 << 20 | 1 << 17 | 0xBEEF
