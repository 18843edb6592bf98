# ----------------------------------------------------------------------------
# test_cases.py
# Bench vector files and their generator
# ----------------------------------------------------------------------------

import shutil

import pytest

import gen_cases
import jizera

CASES = tuple(gen_cases.BUILDERS)


@pytest.fixture(scope="module")
def lanes():
    return jizera.package_lanes()


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_stimulus_line_round_trip():
    line = jizera.Line(hit_valid=(True, False, True), hit_data=(0x12345678, 0xDEADBEEF, 0xFFFFFFFF),
                       seed_valid=True, seed_data=0xF123456789ABCDEF, run_hold=True, reload=False)
    value = jizera.encode_line(line)
    assert value >> 168 & 0x7 == 0b101
    assert value >> 171 & 1
    assert value >> 71 & 1
    assert jizera.decode_line(value) == line


def test_reserved_stimulus_bits_are_rejected():
    with pytest.raises(jizera.ModelError):
        jizera.decode_line(1 << 64)
    with pytest.raises(jizera.ModelError):
        jizera.decode_line(1 << 174)


def test_hex_reader_rejects_bad_files(tmp_path):
    good = tmp_path / "good.cnt"
    good.write_text("// header\n0001\n0002\nFFFF\n")
    assert jizera.read_hex(good, 4) == [1, 2]

    for name, text in (("short", "// header\n001\nFFFF\n"),
                       ("letters", "00G1\nFFFF\n"),
                       ("open", "0001\n0002\n")):
        path = tmp_path / f"{name}.cnt"
        path.write_text(text)
        with pytest.raises(jizera.ModelError):
            jizera.read_hex(path, 4)


def test_seed_and_hit_words():
    word = jizera.encode_hit(3563, 0xAB, 5, 1, 2, 63)
    assert jizera.decode_hit(word) == jizera.HitWord(3563, 0xAB, 5, 1, 2, 63)
    seed = jizera.decode_seed(jizera.encode_seed(77, [jizera.encode_road(60, 4, 0xFF),
                                                      jizera.encode_road(0, 1),
                                                      jizera.encode_road(5, 2)], 0xF))
    assert seed.bcid == 77
    assert seed.roads == (jizera.Road(60, 4), jizera.Road(0, 1), jizera.Road(5, 2))
    assert seed.roads[0].accepts(63) and not seed.roads[0].accepts(59)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_committed_vectors_are_current(lanes):
    assert gen_cases.main(["--check"]) == 0


@pytest.mark.parametrize("name", CASES)
def test_files_carry_generator_line(name):
    for suffix in gen_cases.SUFFIXES:
        path = gen_cases.CASE_DIRECTORY / (name + suffix)
        if suffix == ".reload" and not path.exists():
            continue
        assert path.read_text().splitlines()[0] == "// " + gen_cases.GENERATED_BY


@pytest.mark.parametrize("name", CASES)
def test_results_keep_fixed_latency(name, lanes):
    block = jizera.simulate_case(gen_cases.CASE_DIRECTORY / name, lanes)
    stamps = sorted(r.arrival + jizera.block_latency(lanes) for r in block.seeds)
    assert [stamp for stamp, _ in block.results] == stamps
    assert len(block.results) == len(block.seeds)


def test_workload_rate_and_size(lanes):
    case = gen_cases.build_workload(lanes)
    arrivals = [r.arrival for r in case.seeds]
    spacing = {b - a for a, b in zip(arrivals, arrivals[1:])}
    assert spacing == {jizera.tile_busy_cycles(lanes) // jizera.TILES}
    assert 150 <= len(arrivals) <= 250
    assert case.block.counters["DROPPED"] == 0


# ----------------------------------------------------------------------------
# Checks fail on bad input
# ----------------------------------------------------------------------------

def test_replay_reports_a_changed_result(tmp_path, lanes):
    for suffix in (".cfg", ".stim", ".exp", ".cnt"):
        shutil.copy(gen_cases.CASE_DIRECTORY / ("short" + suffix), tmp_path)
    expected = tmp_path / "short.exp"
    lines = expected.read_text().splitlines()
    index = next(i for i, text in enumerate(lines) if not text.startswith("//"))
    lines[index] = lines[index][:-1] + ("0" if lines[index][-1] != "0" else "1")
    expected.write_text("\n".join(lines) + "\n")

    _, misses = jizera.compare_case(tmp_path / "short", lanes)
    assert misses
    assert jizera.main([str(tmp_path / "short"), "--lanes", str(lanes)]) == 1


def test_check_reports_a_changed_file(tmp_path, lanes):
    for path in gen_cases.CASE_DIRECTORY.glob("short.*"):
        shutil.copy(path, tmp_path)
    assert gen_cases.main(["--check", "--output", str(tmp_path), "short"]) == 0

    counters = tmp_path / "short.cnt"
    counters.write_text(counters.read_text().replace("0000\n", "0001\n", 1))
    assert gen_cases.main(["--check", "--output", str(tmp_path), "short"]) == 1

    (tmp_path / "short.exp").unlink()
    assert gen_cases.main(["--check", "--output", str(tmp_path), "short"]) == 1


def test_missing_radius_entry_stops_generation():
    builder = gen_cases.CaseBuilder("broken", 2, 1)
    builder.add_hit(0, 0, jizera.encode_hit(100, 0xEE, 0, 0, 0, 10))
    builder.entry(4)
    with pytest.raises(gen_cases.GenerationError):
        builder.build()
