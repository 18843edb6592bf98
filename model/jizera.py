#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# jizera.py
# Bit-exact reference model of Jizera-SME
# ----------------------------------------------------------------------------

import argparse
import collections
import copy
import pathlib
import re
import sys
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ORBIT          = 3564
NEWER_LIMIT    = 1781
BEHIND_LIMIT   = 128
STATIONS       = 3
MULTILAYERS    = 2
LAYERS         = 8
BUCKETS        = 64
SLOTS          = 4
TILES          = 4
COMBINATIONS   = 16
KEPT_HITS      = 4
TUBE_PITCH     = 960
COUNTER_MAX    = 0xFFFF
GAP_CYCLES     = 256

# A register access takes at least eight cfg_clk cycles, which is more than
# 27 clk cycles. Only this lower bound of a reload line's length is known.
ACCESS_CYCLES_MIN = 27

ADDRESS_ID            = 0x0000
ADDRESS_STATUS        = 0x0001
ADDRESS_ERROR         = 0x0002
ADDRESS_DROPPED       = 0x0003
ADDRESS_HELD_INPUTS   = 0x0004
ADDRESS_HIT_OVERFLOW  = 0x0005
ADDRESS_HIT_INVALID   = 0x0006
ADDRESS_PT_CONFIG     = 0x0010
ADDRESS_SAGITTA_RATIO = 0x0011
ADDRESS_LAYER_Z       = 0x0100
ADDRESS_LAYER_Y       = 0x0120
ADDRESS_RADIUS_TABLE  = 0x1000
ADDRESS_PT_TABLE      = 0x2000

COUNTER_NAMES = ("DROPPED", "HELD_INPUTS", "HIT_OVERFLOW", "HIT_INVALID")
COUNTER_ADDRESSES = {
    ADDRESS_DROPPED:      "DROPPED",
    ADDRESS_HELD_INPUTS:  "HELD_INPUTS",
    ADDRESS_HIT_OVERFLOW: "HIT_OVERFLOW",
    ADDRESS_HIT_INVALID:  "HIT_INVALID",
}

REASON_UNKNOWN_ADDRESS = 1
REASON_TABLE_NOT_HELD  = 2
REASON_READ_ONLY       = 4

ROOT = pathlib.Path(__file__).resolve().parent.parent


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

def tile_busy_cycles(lanes):
    if lanes not in (2, 3):
        raise ModelError(f"LANES must be 2 or 3, not {lanes}")
    return 3 * COMBINATIONS // lanes


def block_latency(lanes):
    return 36 + tile_busy_cycles(lanes)


def package_lanes(package=ROOT / "rtl" / "jz_pkg.sv"):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"no LANES constant in {package}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def wrap_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def wrap_unsigned(value, width):
    return value & ((1 << width) - 1)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

class HitWord(NamedTuple):
    bcid: int
    drift_idx: int
    drift_frac: int
    ml: int
    layer: int
    tube: int


class Road(NamedTuple):
    first: int
    width: int

    def accepts(self, tube):
        return self.first <= tube <= self.first + self.width - 1


class SeedWord(NamedTuple):
    bcid: int
    roads: tuple


def decode_hit(word):
    return HitWord(
        bcid       = word >> 20 & 0xFFF,
        drift_idx  = word >> 12 & 0xFF,
        drift_frac = word >> 9 & 0x7,
        ml         = word >> 8 & 0x1,
        layer      = word >> 6 & 0x3,
        tube       = word & 0x3F,
    )


def encode_hit(bcid, drift_idx, drift_frac, ml, layer, tube):
    fields = ((bcid, 12), (drift_idx, 8), (drift_frac, 3), (ml, 1), (layer, 2), (tube, 6))
    for value, width in fields:
        if not 0 <= value < 1 << width:
            raise ModelError(f"hit field {value} does not fit {width} bits")
    return bcid << 20 | drift_idx << 12 | drift_frac << 9 | ml << 8 | layer << 6 | tube


def decode_road(field):
    return Road(first=field & 0x3F, width=(field >> 6 & 0x3) + 1)


def encode_road(first, width, reserved=0):
    if not 0 <= first < 64 or not 1 <= width <= 4:
        raise ModelError(f"road {first}+{width} is not encodable")
    return (reserved & 0xFF) << 8 | (width - 1) << 6 | first


def decode_seed(word):
    roads = tuple(decode_road(word >> (16 * station) & 0xFFFF) for station in range(STATIONS))
    return SeedWord(bcid=word >> 48 & 0xFFF, roads=roads)


def encode_seed(bcid, road_fields, spare=0):
    word = (spare & 0xF) << 60 | (bcid & 0xFFF) << 48
    for station, field in enumerate(road_fields):
        word |= (field & 0xFFFF) << (16 * station)
    return word


def encode_result(bcid, dropped=False, nofit=False, charge=False, pt=0):
    return (bcid & 0xFFF) << 20 | int(dropped) << 19 | int(nofit) << 18 | int(charge) << 17 | pt & 0xFFFF


# ----------------------------------------------------------------------------
# Radius interpolation
# ----------------------------------------------------------------------------

def radius_entry(r0, delta):
    return (delta & 0x3FF) << 16 | r0 & 0x1FF


def interpolate_radius(entry, fraction):
    r0 = entry & 0x1FF
    delta = wrap_signed(entry >> 16, 10)
    return min(511, max(0, r0 + trunc_div(delta * fraction, 8)))


# ----------------------------------------------------------------------------
# Station fit
# ----------------------------------------------------------------------------

class Combination(NamedTuple):
    key: int
    sum_u: int
    b: int


class StationFit(NamedTuple):
    hits: int
    a: int
    combinations: tuple
    best: int
    segment: bool
    slope: int
    mean: int


def station_positions(kept, layer_z, layer_y):
    """Positions z, yt and radii r of the kept hits (layer, tube, radius)."""
    z = [wrap_signed(layer_z[layer], 16) for layer, _, _ in kept]
    yt = [wrap_signed(layer_y[layer] + TUBE_PITCH * tube, 16) for layer, tube, _ in kept]
    r = [radius for _, _, radius in kept]
    return z, yt, r


def combination_keys(z, yt, r):
    n = len(z)
    sum_z = wrap_signed(sum(z), 18)
    centered = [wrap_signed(n * zi - sum_z, 17) for zi in z]
    a = wrap_unsigned(sum(zc * zc for zc in centered), 32)
    offsets = [wrap_signed(yi - yt[0], 14) for yi in yt]

    combinations = []
    for combination in range(COMBINATIONS):
        u = []
        for i in range(n):
            if combination >> i & 1:
                u.append(wrap_signed(offsets[i] + r[i], 14))
            else:
                u.append(wrap_signed(offsets[i] - r[i], 14))
        sum_u = wrap_signed(sum(u), 16)
        sum_uu = wrap_unsigned(sum(ui * ui for ui in u), 27)
        x = wrap_unsigned(n * sum_uu - sum_u * sum_u, 29)
        b = wrap_signed(sum(zc * ui for zc, ui in zip(centered, u)), 31)
        key = wrap_unsigned(a * x - n * b * b, 61)
        combinations.append(Combination(key, sum_u, b))
    return a, tuple(combinations)


def fit_station(z, yt, r, with_slope=True):
    n = len(z)
    if n == 0:
        empty = (Combination(0, 0, 0),) * COMBINATIONS
        return StationFit(0, 0, empty, 0, False, 0, 0)

    a, combinations = combination_keys(z, yt, r)
    best = min(range(COMBINATIONS), key=lambda c: (combinations[c].key, c))
    segment = n >= 2 and a != 0
    slope = 0
    mean = 0
    if segment:
        chosen = combinations[best]
        if with_slope:
            slope = sat16(trunc_div(n * chosen.b * 4096, a))
        mean = wrap_signed(yt[0] + trunc_div(chosen.sum_u, n), 17)
    return StationFit(n, a, combinations, best, segment, slope, mean)


# ----------------------------------------------------------------------------
# Sagitta, deflection and result
# ----------------------------------------------------------------------------

class SeedFit(NamedTuple):
    stations: tuple
    nofit: bool
    sagitta: int
    deflection: int


def fit_seed(captured, layer_z, layer_y, ratio):
    stations = []
    for station in range(STATIONS):
        z, yt, r = station_positions(captured[station], layer_z[station], layer_y[station])
        stations.append(fit_station(z, yt, r, with_slope=station < 2))

    if not all(fit.segment for fit in stations):
        return SeedFit(tuple(stations), True, 0, 0)

    y0, y1, y2 = (fit.mean for fit in stations)
    sagitta = sat16(y1 - y0 - trunc_div((y2 - y0) * ratio, 65536))
    deflection = sat16(stations[1].slope - stations[0].slope)
    return SeedFit(tuple(stations), False, sagitta, deflection)


def pt_index(sagitta, deflection, pt_config):
    sag_shift = pt_config & 0xF
    defl_shift = pt_config >> 4 & 0xF
    sbin = min(15, abs(sagitta) >> sag_shift)
    dbin = min(15, abs(deflection) >> defl_shift)
    return 16 * sbin + dbin


# ----------------------------------------------------------------------------
# Combination issue schedule
# ----------------------------------------------------------------------------

def issue_schedule(lanes):
    """Lane slots per cycle as (station, combination), issued across stations."""
    total = STATIONS * COMBINATIONS
    if lanes < 1 or total % lanes:
        raise ModelError(f"{lanes} lanes do not divide {total} combinations")
    schedule = []
    for cycle in range(total // lanes):
        slots = []
        for lane in range(lanes):
            issue = cycle * lanes + lane
            slots.append((issue // COMBINATIONS, issue % COMBINATIONS))
        schedule.append(tuple(slots))
    return tuple(schedule)


def check_schedule(schedule):
    """Return the cycle count if every station's combinations are issued
    once and in rising order of (cycle, lane), which makes a running minimum
    with lane 0 first pick the lowest index among equal keys."""
    issued = [[] for _ in range(STATIONS)]
    for slots in schedule:
        for station, combination in slots:
            issued[station].append(combination)
    for station, order in enumerate(issued):
        if order != list(range(COMBINATIONS)):
            raise ModelError(f"station {station} is issued in order {order}")
    return len(schedule)


def scheduled_best(schedule, keys):
    running = [None] * STATIONS
    for slots in schedule:
        for station, combination in slots:
            key = keys[station][combination]
            if running[station] is None or key < running[station][0]:
                running[station] = (key, combination)
    return [entry[1] for entry in running]


def sequential_best(keys):
    return [min(range(COMBINATIONS), key=lambda c: (row[c], c)) for row in keys]


# ----------------------------------------------------------------------------
# Station read schedule
# ----------------------------------------------------------------------------

SCHEDULE_LANES = 2
READ_CYCLES    = 4
READ_RELEASES  = (0, 3, 6)
READ_DEADLINES = (3, 11, 19)
PENDING_LIMITS = (3, 3, 4)
PT_READ_OFFSET = 55
ORDER_PLAIN    = (0, 1, 2)
ORDER_SWAPPED  = (1, 0, 2)


class LateRead(ModelError):
    pass


class PendingOverflow(ModelError):
    pass


class StationRead(NamedTuple):
    deadline: int
    accept: int
    station: int
    position: int
    release: int
    seed: object = None


class StartedRead(NamedTuple):
    read: StationRead
    start: int

    @property
    def lateness(self):
        return self.start - self.read.deadline


def station_order(loads):
    return ORDER_SWAPPED if loads[1] < loads[0] else ORDER_PLAIN


class ReadoutSchedule:
    """Tile acceptance and the station read sequencers, counted in un-held
    cycles. The block model and the exhaustive search both run this code."""

    def __init__(self, busy_cycles=tile_busy_cycles(SCHEDULE_LANES), releases=READ_RELEASES,
                 deadlines=READ_DEADLINES, order=station_order, pending_limits=PENDING_LIMITS):
        self.busy_cycles = busy_cycles
        self.releases = releases
        self.deadlines = deadlines
        self.order = order
        self.pending_limits = pending_limits
        self.tile_accepts = [None] * TILES
        self.last_start = [None] * STATIONS
        self.pending = [[] for _ in range(STATIONS)]
        self.peak = [0] * STATIONS

    def copy(self):
        other = copy.copy(self)
        other.tile_accepts = list(self.tile_accepts)
        other.last_start = list(self.last_start)
        other.pending = [list(reads) for reads in self.pending]
        other.peak = list(self.peak)
        return other

    def free_tiles(self, cycle):
        return [tile for tile, accept in enumerate(self.tile_accepts)
                if accept is None or cycle >= accept + self.busy_cycles]

    def sequencer_busy(self, station, cycle):
        last = self.last_start[station]
        return 0 if last is None else max(0, last + READ_CYCLES - cycle)

    def load(self, station, cycle):
        urgent = sum(1 for read in self.pending[station] if read.deadline <= cycle + self.deadlines[0])
        return READ_CYCLES * urgent + self.sequencer_busy(station, cycle)

    def accept(self, cycle, seed=None):
        """Tile and station order of a seed accepted in `cycle`, or None when
        every tile is busy. Call before start_reads of the same cycle."""
        free = self.free_tiles(cycle)
        if not free:
            return None
        tile = free[0]
        order = self.order((self.load(0, cycle), self.load(1, cycle)))
        self.tile_accepts[tile] = cycle
        for position, station in enumerate(order):
            self.pending[station].append(StationRead(cycle + self.deadlines[position], cycle, station,
                                                     position, cycle + self.releases[position], seed))
        return tile, order

    def start_reads(self, cycle):
        """Start the released read with the earliest deadline at every free
        sequencer, ties to the seed accepted first."""
        started = []
        for station, pending in enumerate(self.pending):
            self.peak[station] = max(self.peak[station], len(pending))
            if self.pending_limits and len(pending) > self.pending_limits[station]:
                raise PendingOverflow(f"cycle {cycle}: station {station} holds {len(pending)} "
                                      f"pending reads, more than {self.pending_limits[station]}")
            if self.sequencer_busy(station, cycle):
                continue
            released = [read for read in pending if read.release <= cycle]
            if released:
                read = min(released, key=lambda read: (read.deadline, read.accept))
                pending.remove(read)
                self.last_start[station] = cycle
                started.append(StartedRead(read, cycle))

        # A read still pending in its deadline cycle can only start late.
        for pending in self.pending:
            for read in pending:
                if read.deadline <= cycle:
                    raise LateRead(f"cycle {cycle}: the station {read.station} read of the seed "
                                   f"accepted in {read.accept} (position {read.position}) is not "
                                   f"started by its deadline {read.deadline}")
        return started

    def state(self, cycle):
        """The schedule at the start of `cycle`, relative to that cycle, with
        the tiles unordered because the reads do not depend on which tile."""
        tiles = tuple(sorted(0 if accept is None else max(0, accept + self.busy_cycles - cycle)
                             for accept in self.tile_accepts))
        stations = tuple((self.sequencer_busy(station, cycle),
                          tuple(sorted((read.deadline - cycle, max(0, read.release - cycle),
                                        read.accept - cycle, read.position)
                                       for read in self.pending[station])))
                         for station in range(STATIONS))
        return tiles, stations


class ReadoutSearch(NamedTuple):
    states: int
    peak: tuple
    late: object
    acceptances: tuple


def search_readout(schedule=None, state_limit=1_000_000):
    """Breadth-first search of every state that the schedule reaches when any
    un-held cycle may accept a seed or not. Holds stop the schedule, so they
    add no state. Stops at the first late read, with the acceptance pattern
    (one flag per cycle from cycle 0) that leads to it."""
    schedule = schedule or ReadoutSchedule()
    initial = schedule.state(0)
    parents = {initial: None}
    frontier = collections.deque([(initial, schedule, 0)])
    peak = [0] * STATIONS

    def pattern(state, last):
        flags = [last]
        while parents[state] is not None:
            state, flag = parents[state]
            flags.append(flag)
        return tuple(reversed(flags))

    while frontier:
        state, current, cycle = frontier.popleft()
        for accepted in (False, True):
            following = current.copy()
            try:
                if accepted:
                    following.accept(cycle)
                following.start_reads(cycle)
            except LateRead as error:
                return ReadoutSearch(len(parents), tuple(peak), error, pattern(state, accepted))
            peak = [max(a, b) for a, b in zip(peak, following.peak)]
            successor = following.state(cycle + 1)
            if successor in parents:
                continue
            parents[successor] = (state, accepted)
            if len(parents) > state_limit:
                raise ModelError(f"readout search passes {state_limit} states undecided")
            frontier.append((successor, following, cycle + 1))
    return ReadoutSearch(len(parents), tuple(peak), None, ())


# ----------------------------------------------------------------------------
# Stimulus lines
# ----------------------------------------------------------------------------

class Line(NamedTuple):
    hit_valid: tuple = (False, False, False)
    hit_data: tuple = (0, 0, 0)
    seed_valid: bool = False
    seed_data: int = 0
    run_hold: bool = False
    reload: bool = False


def encode_line(line):
    value = int(line.reload) << 172 | int(line.run_hold) << 171
    for station in range(STATIONS):
        value |= int(line.hit_valid[station]) << (168 + station)
        value |= (line.hit_data[station] & 0xFFFFFFFF) << (72 + 32 * station)
    value |= int(line.seed_valid) << 71
    value |= line.seed_data & (1 << 64) - 1
    return value


def decode_line(value):
    if value >> 173 or value >> 64 & 0x7F:
        raise ModelError(f"stimulus line {value:044x} has reserved bits set")
    return Line(
        hit_valid  = tuple(bool(value >> (168 + station) & 1) for station in range(STATIONS)),
        hit_data   = tuple(value >> (72 + 32 * station) & 0xFFFFFFFF for station in range(STATIONS)),
        seed_valid = bool(value >> 71 & 1),
        seed_data  = value & (1 << 64) - 1,
        run_hold   = bool(value >> 171 & 1),
        reload     = bool(value >> 172 & 1),
    )


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class StoredHit(NamedTuple):
    bcid: int
    layer: int
    tube: int
    radius: int


class SeedRecord:
    def __init__(self, seed, arrival, accept, tile, drop, order):
        self.seed = seed
        self.arrival = arrival
        self.accept = accept
        self.tile = tile
        self.drop = drop
        self.order = order
        self.reads = [None] * STATIONS
        self.sample = None
        self.delivered = [[] for _ in range(STATIONS)]
        self.captured = [[] for _ in range(STATIONS)]
        self.fit = None
        self.result = None


class _HitInFlight:
    def __init__(self, station, word, arrival, stale):
        self.station = station
        self.word = word
        self.arrival = arrival
        self.stale = stale
        self.radius = None


class Block:
    """Cycle model of the block, one call of clock() per clk cycle."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.busy_cycles = tile_busy_cycles(lanes)
        self.latency = block_latency(lanes)
        if lanes != SCHEDULE_LANES:
            raise ModelError(f"the station read schedule is built for {SCHEDULE_LANES} lanes, "
                             f"not {lanes}")
        self.readout = ReadoutSchedule(self.busy_cycles)

        self.layer_z = [[0] * LAYERS for _ in range(STATIONS)]
        self.layer_y = [[0] * LAYERS for _ in range(STATIONS)]
        self.sagitta_ratio = 0x8000
        self.pt_config = 0
        self.radius_tables = [{} for _ in range(STATIONS)]
        self.pt_table = {}
        self.table_writes = collections.Counter()
        self.error = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        self.hold_register = False
        self.line_number = 0
        self.cycle = 0
        self.clock_count = 0
        self.last_reload = None
        self.last_taken = [None] * STATIONS
        self.newest = [0] * STATIONS
        self.fill = [[[0] * BUCKETS for _ in range(MULTILAYERS)] for _ in range(STATIONS)]
        self.slots = [[[[None] * SLOTS for _ in range(BUCKETS)] for _ in range(MULTILAYERS)]
                      for _ in range(STATIONS)]
        self.writes = [{} for _ in range(STATIONS)]

        self.hits_in_flight = []
        self.arriving = None
        self.station_reads = []
        self.readouts = []
        self.seeds = []
        self.results = []
        self.events = collections.Counter()

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write_register(self, address, data):
        """Carry out a write and return its status word."""
        reason = self._write(address, data & 0xFFFFFFFF)
        if reason:
            self._refuse(address, reason)
            return address << 16 | reason << 1 | 1
        return address << 16

    def _write(self, address, data):
        if address in (ADDRESS_ID, ADDRESS_STATUS):
            return REASON_READ_ONLY
        if address == ADDRESS_ERROR:
            if data & 1:
                self.error = 0
            return 0
        if address in COUNTER_ADDRESSES:
            self.counters[COUNTER_ADDRESSES[address]] = 0
            return 0
        if address == ADDRESS_PT_CONFIG:
            self.pt_config = data & 0xFF
            return 0
        if address == ADDRESS_SAGITTA_RATIO:
            self.sagitta_ratio = data & 0xFFFF
            return 0
        if ADDRESS_LAYER_Z <= address < ADDRESS_LAYER_Z + STATIONS * LAYERS:
            offset = address - ADDRESS_LAYER_Z
            self.layer_z[offset // LAYERS][offset % LAYERS] = data & 0xFFFF
            return 0
        if ADDRESS_LAYER_Y <= address < ADDRESS_LAYER_Y + STATIONS * LAYERS:
            offset = address - ADDRESS_LAYER_Y
            self.layer_y[offset // LAYERS][offset % LAYERS] = data & 0xFFFF
            return 0
        if ADDRESS_RADIUS_TABLE <= address < ADDRESS_RADIUS_TABLE + STATIONS * 0x100:
            if not self.hold_register:
                return REASON_TABLE_NOT_HELD
            offset = address - ADDRESS_RADIUS_TABLE
            self.radius_tables[offset >> 8][offset & 0xFF] = data
            self.table_writes[address] += 1
            return 0
        if ADDRESS_PT_TABLE <= address < ADDRESS_PT_TABLE + 0x100:
            if not self.hold_register:
                return REASON_TABLE_NOT_HELD
            self.pt_table[address - ADDRESS_PT_TABLE] = data & 0xFFFF
            self.table_writes[address] += 1
            return 0
        return REASON_UNKNOWN_ADDRESS

    def _refuse(self, address, reason):
        if not self.error & 1:
            self.error = address << 16 | reason << 1 | 1

    def configure(self, writes):
        """Apply (address, data) writes with run_hold high before line 0."""
        if self.line_number:
            raise ModelError("configuration must come before the first line")
        self.hold_register = True
        for address, data in writes:
            status = self.write_register(address, data)
            if status & 1:
                raise ModelError(f"configuration write {address:04x} refused, status {status:08x}")
        self.hold_register = False

    # ------------------------------------------------------------------------
    # Clock
    # ------------------------------------------------------------------------

    def clock(self, line, reload_writes=()):
        held = self.hold_register
        inputs = sum(line.hit_valid) + int(line.seed_valid)
        duration = 1
        if line.reload:
            if not held or not line.run_hold or inputs:
                raise ModelError(f"line {self.line_number}: a reload line must be held, "
                                 "keep run_hold high and carry no input")
            duration = max(1, ACCESS_CYCLES_MIN * len(reload_writes))
            for address, data in reload_writes:
                status = self.write_register(address, data)
                if status & 1:
                    raise ModelError(f"reload write {address:04x} refused, status {status:08x}")
            self.events["reload"] += 1
            self.last_reload = self.clock_count
        if held:
            self._add("HELD_INPUTS", inputs)
            self.events["held_input"] += inputs
            if not inputs:
                self.events["held_cycle"] += 1
        else:
            self._unheld(line)
        self.hold_register = line.run_hold
        self.line_number += 1
        self.clock_count += duration

    def finish(self):
        """Run idle un-held cycles until every result is out."""
        if self.hold_register:
            raise ModelError("the stimulus ends with run_hold high")
        while self.hits_in_flight or self.arriving or self.readouts:
            self.clock(Line())
        self.results.sort()
        return self.results

    def _add(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _unheld(self, line):
        cycle = self.cycle
        for station in range(STATIONS):
            if line.hit_valid[station]:
                word = decode_hit(line.hit_data[station])
                self.hits_in_flight.append(_HitInFlight(station, word, cycle, self._gap(station, word)))

        # acceptance of the seed on the pins in the cycle before
        arriving = self.arriving
        self.arriving = (decode_seed(line.seed_data), cycle) if line.seed_valid else None
        if arriving:
            self._accept(*arriving, cycle)

        # read starts
        for started in self.readout.start_reads(cycle):
            self._start_read(started)

        # radius table reads
        for hit in self.hits_in_flight:
            if hit.arrival + 1 == cycle:
                hit.radius = self._radius(hit)

        # The sample is taken ahead of this cycle's counts, so it holds the
        # hits that were on the pins up to A - 4.
        for seed in self.readouts:
            if seed.accept == cycle:
                self._sample(seed)

        # clears and bucket writes
        remaining = []
        for hit in self.hits_in_flight:
            if hit.arrival + 3 == cycle:
                self._store(hit, cycle)
            else:
                remaining.append(hit)
        self.hits_in_flight = remaining

        # slot reads
        remaining = []
        for seed, started in self.station_reads:
            slot = cycle - started.start - 1
            if 0 <= slot < SLOTS:
                self._read_slot(seed, started.read.station, started.start, slot)
            if slot < SLOTS - 1:
                remaining.append((seed, started))
        self.station_reads = remaining

        # pT table reads
        remaining = []
        for seed in self.readouts:
            if seed.accept + PT_READ_OFFSET == cycle:
                self._finish_seed(seed)
            else:
                remaining.append(seed)
        self.readouts = remaining

        # write log beyond any discard window
        for station in range(STATIONS):
            for old in [c for c in self.writes[station] if c < cycle - READ_DEADLINES[-1] - SLOTS]:
                del self.writes[station][old]
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Hit intake and bucket store
    # ------------------------------------------------------------------------

    def _radius(self, hit):
        table = self.radius_tables[hit.station]
        if hit.word.drift_idx not in table:
            raise ModelError(f"cycle {hit.arrival}: station {hit.station} hit reads radius entry "
                             f"{hit.word.drift_idx}, which is not loaded")
        address = ADDRESS_RADIUS_TABLE + 0x100 * hit.station + hit.word.drift_idx
        self.events[f"radius_read_version{self.table_writes[address]}"] += 1

        entry = table[hit.word.drift_idx]
        step = wrap_signed(entry >> 16, 10) * hit.word.drift_frac
        unclamped = (entry & 0x1FF) + trunc_div(step, 8)
        if unclamped < 0:
            self.events["radius_clamp_low"] += 1
        elif unclamped > 511:
            self.events["radius_clamp_high"] += 1
        if step < 0 and step % 8:
            self.events["radius_negative_truncation"] += 1
        return interpolate_radius(entry, hit.word.drift_frac)

    def _gap(self, station, word):
        """A hit is stale when it is its station's first in-orbit hit, or when
        the one before came GAP_CYCLES or more clk cycles earlier, held cycles
        included."""
        if word.bcid >= ORBIT:
            return False
        last = self.last_taken[station]
        self.last_taken[station] = self.clock_count
        if last is None or self.clock_count - last >= GAP_CYCLES:
            return True
        if self.last_reload is not None and self.last_reload >= last:
            raise ModelError(f"cycle {self.cycle}: station {station} hit follows a reload line "
                             "whose length decides whether the station is stale")
        return False

    def _store(self, hit, cycle):
        station = hit.station
        word = hit.word
        if word.bcid >= ORBIT:
            self._add("HIT_INVALID")
            self.events["hit_invalid"] += 1
            return

        newest = self.newest[station]
        distance = (word.bcid - newest) % ORBIT
        cleared = None
        if hit.stale:
            cleared = frozenset(range(BUCKETS))
            self.events["clear_stale"] += 1
        elif distance > NEWER_LIMIT and ORBIT - distance > BEHIND_LIMIT:
            cleared = frozenset(range(BUCKETS))
            self.events["clear_behind"] += 1
        elif 1 <= distance <= NEWER_LIMIT:
            if distance >= BUCKETS:
                cleared = frozenset(range(BUCKETS))
                self.events["clear_all"] += 1
            else:
                cleared = frozenset((newest + k) % ORBIT % BUCKETS for k in range(1, distance + 1))
                self.events["clear_range"] += 1
            if newest + distance >= ORBIT:
                self.events["clear_across_wrap"] += 1
        elif distance:
            self.events["late_hit"] += 1

        if cleared is not None:
            for multilayer in range(MULTILAYERS):
                for bucket in cleared:
                    self.fill[station][multilayer][bucket] = 0
            self.newest[station] = word.bcid

        bucket = word.bcid % BUCKETS
        fill = self.fill[station][word.ml][bucket]
        if fill == SLOTS:
            self._add("HIT_OVERFLOW")
            self.events["hit_overflow"] += 1
            return
        self.slots[station][word.ml][bucket][fill] = StoredHit(word.bcid, word.layer, word.tube,
                                                                hit.radius)
        self.fill[station][word.ml][bucket] = fill + 1
        self.writes[station].setdefault(cycle, set()).add((word.ml, bucket, fill))

    # ------------------------------------------------------------------------
    # Seed dispatch and readout
    # ------------------------------------------------------------------------

    def _accept(self, seed, arrival, cycle):
        record = SeedRecord(seed, arrival, cycle, None, None, None)
        self.seeds.append(record)
        taken = self.readout.accept(cycle, record)
        if not taken:
            record.drop = "busy"
            self._add("DROPPED")
            self.events["drop_busy"] += 1
            record.result = encode_result(seed.bcid, dropped=True)
            self.results.append((arrival + self.latency, record.result))
            return

        record.tile, record.order = taken
        self.events[f"tile_{record.tile}"] += 1
        self.events["order_" + "".join(map(str, record.order))] += 1
        self.readouts.append(record)

    def _start_read(self, started):
        read = started.read
        seed = read.seed
        seed.reads[read.station] = started
        self.station_reads.append((seed, started))
        self.events[f"read_position{read.position}_start_{started.start - read.accept}"] += 1
        self.events[f"read_lateness_{started.lateness}"] += 1

    def _sample(self, seed):
        bucket = seed.seed.bcid % BUCKETS
        seed.sample = [[(self.fill[station][multilayer][bucket],
                         tuple(self.slots[station][multilayer][bucket]))
                        for multilayer in range(MULTILAYERS)]
                       for station in range(STATIONS)]

    def _read_slot(self, seed, station, start, slot):
        bucket = seed.seed.bcid % BUCKETS
        window = range(seed.accept, start + slot + 1)
        road = seed.seed.roads[station]
        for multilayer in range(MULTILAYERS):
            fill, words = seed.sample[station][multilayer]
            if slot >= fill:
                live = self.slots[station][multilayer][bucket][slot]
                if (self.fill[station][multilayer][bucket] > slot and live is not None
                        and live.bcid == seed.seed.bcid):
                    self.events["late_word_cut_off"] += 1
                continue
            # The word read is the one sampled at A unless a hit has been
            # written into its slot since, which the discard window covers up
            # to a write on the edge of the read.
            word = words[slot]
            if any((multilayer, bucket, slot) in self.writes[station].get(c, ()) for c in window):
                self.events["written_word_discarded"] += 1
                continue
            if word.bcid != seed.seed.bcid:
                self.events["stale_word_masked"] += 1
                continue

            self.events["word_delivered"] += 1
            kept = (multilayer * 4 + word.layer, word.tube, word.radius)
            seed.delivered[station].append((slot, multilayer) + kept)
            if not road.accepts(word.tube):
                self.events["word_out_of_road"] += 1
            elif len(seed.captured[station]) == KEPT_HITS:
                self.events["capture_full"] += 1
            else:
                seed.captured[station].append(kept)

    def _finish_seed(self, seed):
        fit = fit_seed(seed.captured, self.layer_z, self.layer_y, self.sagitta_ratio)
        seed.fit = fit
        self._fit_events(fit)
        if fit.nofit:
            seed.result = encode_result(seed.seed.bcid, nofit=True)
        else:
            index = pt_index(fit.sagitta, fit.deflection, self.pt_config)
            if index not in self.pt_table:
                raise ModelError(f"cycle {self.cycle}: pT entry {index} is not loaded")
            self.events[f"pt_read_version{self.table_writes[ADDRESS_PT_TABLE + index]}"] += 1
            seed.result = encode_result(seed.seed.bcid, charge=fit.sagitta < 0,
                                        pt=self.pt_table[index])
        self.results.append((seed.arrival + self.latency, seed.result))

    def _fit_events(self, fit):
        self.events["nofit" if fit.nofit else "fit"] += 1
        for station in fit.stations:
            self.events[f"station_hits_{station.hits}"] += 1
            if station.hits and not station.segment:
                self.events["station_without_segment"] += 1
            keys = [c.key for c in station.combinations[:1 << station.hits]]
            if station.segment and keys.count(keys[station.best]) > 1:
                self.events["tie"] += 1
            if station.slope in (-32768, 32767):
                self.events["slope_saturated"] += 1
        if not fit.nofit:
            if fit.sagitta in (-32768, 32767):
                self.events["sagitta_saturated"] += 1
            if fit.deflection in (-32768, 32767):
                self.events["deflection_saturated"] += 1
            if fit.sagitta < 0:
                self.events["charge"] += 1


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

WRITE_DIGITS    = 12
STIMULUS_DIGITS = 44
RESULT_DIGITS   = 16
COUNTER_DIGITS  = 4


def read_hex(path, digits):
    """Values of a $readmemh file up to its sentinel of all F digits."""
    values = []
    sentinel = "F" * digits
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits or not re.fullmatch(r"[0-9A-Fa-f]+", text):
            raise ModelError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
        if text.upper() == sentinel:
            return values
        values.append(int(text, 16))
    raise ModelError(f"{path}: no sentinel line")


def format_hex(values, digits, header):
    lines = [f"// {text}" for text in header]
    lines += [f"{value:0{digits}X}" for value in values]
    lines.append("F" * digits)
    return "\n".join(lines) + "\n"


def read_writes(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path, WRITE_DIGITS)]


def write_values(writes):
    return [address << 32 | data for address, data in writes]


def result_values(results):
    return [stamp << 32 | word for stamp, word in results]


def counter_values(block):
    return [block.counters[name] for name in COUNTER_NAMES]


def simulate(writes, lines, reload_writes=(), lanes=2):
    block = Block(lanes)
    block.configure(writes)
    for line in lines:
        block.clock(line, reload_writes)
    block.stimulus_lines = len(lines)
    block.finish()
    return block


def simulate_case(stem, lanes):
    stem = pathlib.Path(stem)
    writes = read_writes(stem.with_suffix(".cfg"))
    lines = [decode_line(value) for value in read_hex(stem.with_suffix(".stim"), STIMULUS_DIGITS)]
    reload_path = stem.with_suffix(".reload")
    reload_writes = read_writes(reload_path) if reload_path.exists() else ()
    if any(line.reload for line in lines) and not reload_path.exists():
        raise ModelError(f"{stem}: a line is flagged for reload, but there is no .reload file")
    return simulate(writes, lines, reload_writes, lanes)


def compare_case(stem, lanes):
    """Replay a case from its files and list every difference from .exp and .cnt."""
    stem = pathlib.Path(stem)
    block = simulate_case(stem, lanes)
    misses = []
    expected = read_hex(stem.with_suffix(".exp"), RESULT_DIGITS)
    produced = result_values(block.results)
    if len(expected) != len(produced):
        misses.append(f"{len(produced)} results, the file holds {len(expected)}")
    for index, (want, got) in enumerate(zip(expected, produced)):
        if want != got:
            misses.append(f"result {index}: model {got:016X}, file {want:016X}")
    counters = read_hex(stem.with_suffix(".cnt"), COUNTER_DIGITS)
    if counters != counter_values(block):
        misses.append(f"counters: model {counter_values(block)}, file {counters}")
    return block, misses


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay Jizera-SME case files through the model.")
    parser.add_argument("cases", nargs="+", help="case path without suffix, e.g. tests/cases/short")
    parser.add_argument("--lanes", type=int, default=None, help="LANES, default from rtl/jz_pkg.sv")
    arguments = parser.parse_args(argv)
    lanes = arguments.lanes or package_lanes()

    failed = False
    for stem in arguments.cases:
        try:
            block, misses = compare_case(stem, lanes)
        except (ModelError, OSError) as error:
            print(f"FAIL {stem}: {error}")
            failed = True
            continue
        for miss in misses[:20]:
            print(f"  {miss}")
        dropped = block.counters["DROPPED"]
        print(f"{'FAIL' if misses else 'PASS'} {stem}: {block.stimulus_lines} lines, "
              f"{len(block.seeds)} seeds, {len(block.results)} results, {dropped} dropped")
        failed |= bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
