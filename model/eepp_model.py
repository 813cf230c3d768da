# ============================================================================
# eepp_model.py : bit-exact reference model of the EEPP macro
# ============================================================================
"""Cycle-level golden model of the EEPP post-processor.

The model takes the configuration loaded over APB and one 41-bit feed word
per clock cycle. It returns the corr_* word expected for every feed cycle,
the counters and the master table after the run.
"""

from collections import deque
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

LANES           = 4
BLOCK_POSITIONS = 64
BLOCK_CYCLES    = 16
OUTPUT_DELAY    = 38
LMS_LAG         = 47
WHITEN_LAG      = 8
TABLE_ENTRIES   = 32
MASTER_BITS     = 25
FRACTION_BITS   = 15
COUNTER_MAX     = 0xFFFF

# Flip offsets of each event type, index 0 first
EVENTS = (
    (0,),
    (0, 1),
    (0, 2),
    (0, 1, 2, 3),
    (0, 1, 3),
    (0, 2, 3),
    (0, 1, 2, 3, 4),
    (0, 4),
    (0, 1, 2, 4),
    (0, 2, 3, 4),
)

# Master entry fields
P1, P2, P3, S, L = range(5)


# ============================================================================
# Arithmetic
# ============================================================================

def saturate(value, bits):
    """Limit value to the signed two's-complement range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturate_unsigned(value, bits):
    """Limit value to 0 .. 2**bits - 1."""
    return min(max(value, 0), (1 << bits) - 1)


def floor_shift(value, bits):
    """Divide by 2**bits, rounding toward minus infinity."""
    return value // (1 << bits)


def to_signed(value, bits):
    """Read an unsigned field as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Parity syndrome in GF(4)
# ============================================================================

# D**t modulo 1 + D + D**2, for t mod 3, written as r1 r0
POWER_OF_D = (0b01, 0b10, 0b11)


def times_d(value, power=1):
    """Multiply a GF(4) element by D**power."""
    for _ in range(power % 3):
        value = (0b00, 0b10, 0b11, 0b01)[value]
    return value


def residue(offsets):
    """Residue of a flip pattern modulo 1 + D + D**2."""
    result = 0
    for offset in offsets:
        result ^= POWER_OF_D[offset % 3]
    return result


def syndrome_change(event, block_offset):
    """Syndrome change of an event that starts at a block offset."""
    return times_d(residue(EVENTS[event]), block_offset)


def block_syndrome(bits):
    """Syndrome of the decisions of one block, bit t at D**t."""
    result = 0
    for offset, bit in enumerate(bits):
        if bit:
            result ^= POWER_OF_D[offset % 3]
    return result


# ============================================================================
# Feed word
# ============================================================================

@dataclass
class FeedCycle:
    samples:   tuple
    decisions: tuple
    valid:     bool
    sos:       bool
    eos:       bool
    select:    int


def pack_feed(samples=(0, 0, 0, 0), decisions=(0, 0, 0, 0), valid=True,
              sos=False, eos=False, select=0):
    """Build a 41-bit feed word."""
    word = 0
    for lane in range(LANES):
        word |= (samples[lane] & 0xFF) << (8 * lane)
        word |= (decisions[lane] & 1) << (32 + lane)
    word |= int(bool(valid)) << 36
    word |= int(bool(sos)) << 37
    word |= int(bool(eos)) << 38
    word |= (select & 3) << 39
    return word


def unpack_feed(word):
    """Split a 41-bit feed word into its fields."""
    samples = tuple(to_signed(word >> (8 * lane), 8) for lane in range(LANES))
    decisions = tuple((word >> (32 + lane)) & 1 for lane in range(LANES))
    return FeedCycle(samples, decisions, bool((word >> 36) & 1),
                     bool((word >> 37) & 1), bool((word >> 38) & 1),
                     (word >> 39) & 3)


def corr_word(valid, sos, eos, bits):
    """Expected corr_* word, {1'b0, valid, sos, eos, bits[3:0]}."""
    return (int(valid) << 6) | (int(sos) << 5) | (int(eos) << 4) | (bits & 0xF)


# ============================================================================
# Configuration
# ============================================================================

def default_table():
    return [[0, 0, 0, 0, 0] for _ in range(TABLE_ENTRIES)]


@dataclass
class Config:
    """Core configuration as loaded over APB before the feed starts."""
    target:     tuple = (0, 0, 0)
    step_tap:   int   = 0
    step_std:   int   = 0
    norm:       int   = 0
    copy:       int   = 0
    enable:     bool  = True
    table:      list  = field(default_factory=default_table)
    num_events: int   = 8


# ============================================================================
# Framing
# ============================================================================

@dataclass
class Sector:
    first:       int
    last:        int
    selected:    bool
    ended_early: bool = False

    @property
    def cycles(self):
        return self.last - self.first + 1

    @property
    def partial(self):
        return self.cycles % BLOCK_CYCLES != 0

    @property
    def framing_error(self):
        return self.ended_early or self.partial


def frame_sectors(feed, enable, copy):
    """Find every sector on the feed and resolve its last cycle.

    Cycles after the end of the list are idle, so a sector still open at the
    end is closed by a gap.
    """
    sectors = []
    current = None

    for cycle in range(len(feed) + 1):
        word = unpack_feed(feed[cycle] if cycle < len(feed) else 0)

        # Gap or restart
        if current is not None and (not word.valid or word.sos):
            current.last = cycle - 1
            current.ended_early = True
            sectors.append(current)
            current = None

        # Sector start
        if current is None and word.valid and word.sos:
            current = Sector(cycle, cycle, enable and word.select == copy)

        # Sector end
        if current is not None and word.valid and word.eos:
            current.last = cycle
            sectors.append(current)
            current = None

    return sectors


# ============================================================================
# Pattern tables and LMS adaptation
# ============================================================================

@dataclass(frozen=True)
class LaneEntry:
    p1: int
    p2: int
    p3: int
    s:  int
    l:  int


def lane_entry(master):
    """Top 46 bits of a master entry, in lane format."""
    return LaneEntry(floor_shift(master[P1], FRACTION_BITS),
                     floor_shift(master[P2], FRACTION_BITS),
                     floor_shift(master[P3], FRACTION_BITS),
                     floor_shift(master[S], FRACTION_BITS),
                     master[L])


class PatternTables:
    """Master table and the lane tables that the pattern fetch reads.

    Every lane holds the same copy, so one copy is kept. An update made from
    feed cycle c reaches it for fetches of feed cycle c + LMS_LAG and later.
    The whitening of an update reads a view of the master that holds the
    updates from feed cycles up to WHITEN_LAG before its own.
    """

    def __init__(self, table):
        self.master = [list(entry) for entry in table]
        self.lane = [lane_entry(entry) for entry in self.master]
        self.view = list(self.lane)
        self.pending = deque()
        self.view_pending = deque()

    def fetch(self, cycle, index):
        while self.pending and self.pending[0][0] <= cycle - LMS_LAG:
            _, entry, value = self.pending.popleft()
            self.lane[entry] = value
        return self.lane[index]

    def whitening_entry(self, cycle, index):
        while self.view_pending and self.view_pending[0][0] <= cycle - WHITEN_LAG:
            _, entry, value = self.view_pending.popleft()
            self.view[entry] = value
        return self.view[index]

    def update(self, cycle, index, w, z, past_errors, config):
        entry = self.master[index]
        tap_scale = 1 << (FRACTION_BITS - config.step_tap)
        std_scale = 1 << (FRACTION_BITS - config.step_std)

        for field_index, error in zip((P1, P2, P3), past_errors):
            entry[field_index] = saturate(entry[field_index] + w * error * tap_scale,
                                          MASTER_BITS)
        entry[S] = saturate_unsigned(entry[S] + (config.norm - abs(z)) * std_scale,
                                     MASTER_BITS)

        self.pending.append((cycle, index, lane_entry(entry)))
        self.view_pending.append((cycle, index, lane_entry(entry)))


# ============================================================================
# Error signal, pattern index and whitening
# ============================================================================

def reconvolve(samples, decisions, target):
    """Error of every position of a sector, 0 at positions 0 and 1."""
    g0, g1, g2 = target
    count = len(samples)
    errors = [0] * count
    for k in range(2, count):
        ideal = g0 * decisions[k] + g1 * decisions[k - 1] + g2 * decisions[k - 2]
        errors[k] = saturate(samples[k] - ideal, 8)
    return errors


def pattern_index(decisions, k):
    """5-bit index from decisions k-2 .. k+2, with pad decisions of 0."""
    count = len(decisions)
    index = 0
    for position in range(k - 2, k + 3):
        bit = decisions[position] if 0 <= position < count else 0
        index = (index << 1) | bit
    return index


@dataclass
class Whitened:
    w: int
    z: int
    x: int
    q: int


def whiten(error, past_errors, entry):
    """Whitening, normalization and the q term of one position."""
    e1, e2, e3 = past_errors
    prediction = floor_shift(entry.p1 * e1 + entry.p2 * e2 + entry.p3 * e3, 8)
    w = saturate(error - prediction, 10)
    z = saturate(floor_shift(w * entry.s, 8), 10)
    x = saturate(floor_shift(z * entry.s, 8), 10)
    q = floor_shift(entry.s * entry.s, 8)
    return Whitened(w, z, x, q)


# ============================================================================
# Correlators
# ============================================================================

def target_correlation(target):
    """R0, R1 and R2 of the target."""
    g0, g1, g2 = target
    return (g0 * g0 + g1 * g1 + g2 * g2, g0 * g1 + g1 * g2, g0 * g2)


def event_score(offsets, k, decisions, filtered, q, log_variance, correlation):
    """Score of one event type that starts at position k."""
    signs = [1 - 2 * decisions[k + offset] for offset in offsets]

    c = sum(sign * filtered[k + offset] for sign, offset in zip(signs, offsets))

    energy = len(offsets) * correlation[0]
    for first in range(len(offsets)):
        for second in range(first + 1, len(offsets)):
            distance = offsets[second] - offsets[first]
            if distance <= 2:
                energy += 2 * signs[first] * signs[second] * correlation[distance]

    return saturate(floor_shift(2 * c - floor_shift(energy * q, 8), 4) - log_variance, 16)


# ============================================================================
# Ranking
# ============================================================================

@dataclass(frozen=True)
class Candidate:
    score:    int
    position: int
    event:    int
    change:   int
    last:     int

    def key(self):
        return (-self.score, self.position, self.event)


def keep_best(candidates):
    """The two best candidates for each nonzero syndrome change."""
    kept = {0b01: [], 0b10: [], 0b11: []}
    for candidate in sorted(candidates, key=Candidate.key):
        if len(kept[candidate.change]) < 2:
            kept[candidate.change].append(candidate)
    return kept


def overlap(first, second):
    return not (first.last < second.position or second.last < first.position)


def choose_option(kept, syndrome):
    """Best single event or pair that clears the syndrome, or None."""
    options = []
    if kept[syndrome]:
        options.append((kept[syndrome][0],))

    lower, higher = sorted(change for change in (0b01, 0b10, 0b11) if change != syndrome)
    for first in kept[lower]:
        for second in kept[higher]:
            if not overlap(first, second):
                options.append((first, second))

    chosen = None
    best = None
    for option in options:
        score = sum(candidate.score for candidate in option)
        if best is None or score > best:
            best = score
            chosen = option
    return chosen


# ============================================================================
# Sector processing
# ============================================================================

@dataclass
class BlockResult:
    sector_first: int
    block:        int
    syndrome:     int
    status:       str
    chosen:       tuple = ()
    kept:         dict  = field(default_factory=dict)


def rank_block(block, decisions, filtered, q, log_variance, correlation, config):
    """Rank one whole block. Returns its result and the flipped positions."""
    base = BLOCK_POSITIONS * block
    syndrome = block_syndrome(decisions[base:base + BLOCK_POSITIONS])
    if syndrome == 0:
        return BlockResult(0, block, syndrome, "clean"), []

    candidates = []
    for offset in range(BLOCK_POSITIONS):
        k = base + offset
        if k < 2:
            continue
        for event in range(config.num_events):
            offsets = EVENTS[event]
            if offset + offsets[-1] >= BLOCK_POSITIONS:
                continue
            score = event_score(offsets, k, decisions, filtered, q[k],
                                log_variance[k], correlation)
            if score > 0:
                candidates.append(Candidate(score, k, event,
                                            syndrome_change(event, offset),
                                            k + offsets[-1]))

    kept = keep_best(candidates)
    chosen = choose_option(kept, syndrome)
    if chosen is None:
        return BlockResult(0, block, syndrome, "failed", (), kept), []

    flips = [candidate.position + offset
             for candidate in chosen for offset in EVENTS[candidate.event]]
    return BlockResult(0, block, syndrome, "corrected", chosen, kept), flips


def process_sector(sector, words, config, tables):
    """Process one selected sector. Returns corrected decisions and block results.

    The forward path runs cycle by cycle. Each whole block is ranked and
    corrected once its scores are known, and the LMS update of each cycle is
    made from the corrected sequence before the first fetch that sees it.
    """
    cycles = sector.cycles
    count = LANES * cycles
    samples = [sample for word in words for sample in word.samples]
    decisions = [bit for word in words for bit in word.decisions]
    corrected = list(decisions)
    whole_blocks = cycles // BLOCK_CYCLES
    g0, g1, g2 = config.target

    errors = reconvolve(samples, decisions, config.target)
    index = [pattern_index(decisions, k) for k in range(count)]
    whitened = [None] * count
    log_variance = [0] * count
    correlation = target_correlation(config.target)

    # Ranking, once x is known up to two positions past the block
    results = []
    ranked = 0

    def x_at(position):
        return whitened[position].x if position < count else 0

    def rank_ready(known):
        nonlocal ranked
        while ranked < whole_blocks:
            end = BLOCK_POSITIONS * (ranked + 1) + 2
            if end > known and known < count:
                return
            filtered = {}
            for k in range(BLOCK_POSITIONS * ranked, min(end, count)):
                filtered[k] = g0 * x_at(k) + g1 * x_at(k + 1) + g2 * x_at(k + 2)
            q = {k: whitened[k].q for k in range(BLOCK_POSITIONS * ranked,
                                                  BLOCK_POSITIONS * (ranked + 1))}
            result, flips = rank_block(ranked, decisions, filtered, q, log_variance,
                                       correlation, config)
            result.sector_first = sector.first
            for position in flips:
                corrected[position] ^= 1
            results.append(result)
            ranked += 1

    # LMS updates from the corrected sequence
    updated = 1

    def corrected_error(position):
        if position < 2:
            return 0
        ideal = (g0 * corrected[position] + g1 * corrected[position - 1]
                 + g2 * corrected[position - 2])
        return saturate(samples[position] - ideal, 8)

    def update_ready(last):
        nonlocal updated
        while updated <= last:
            k = LANES * updated + updated % LANES
            needed = min(k + 2, count - 1) // BLOCK_POSITIONS
            if needed < whole_blocks and needed >= ranked:
                raise RuntimeError("LMS update ahead of its block's correction")
            cycle = sector.first + updated
            past = tuple(corrected_error(k - n) for n in (1, 2, 3))
            entry = tables.whitening_entry(cycle, pattern_index(corrected, k))
            terms = whiten(corrected_error(k), past, entry)
            tables.update(cycle, pattern_index(corrected, k), terms.w, terms.z, past, config)
            updated += 1

    # Forward path
    for c in range(cycles):
        cycle = sector.first + c
        update_ready(min(c - LMS_LAG, cycles - 1))
        for lane in range(LANES):
            k = LANES * c + lane
            entry = tables.fetch(cycle, index[k])
            past = tuple(errors[k - n] if k >= n else 0 for n in (1, 2, 3))
            whitened[k] = whiten(errors[k], past, entry)
            log_variance[k] = entry.l
        rank_ready(LANES * (c + 1))

    rank_ready(count)
    update_ready(cycles - 1)

    if sector.partial:
        remainder = decisions[BLOCK_POSITIONS * whole_blocks:]
        results.append(BlockResult(sector.first, whole_blocks, block_syndrome(remainder),
                                   "partial"))

    return corrected, results


# ============================================================================
# Top level
# ============================================================================

COUNTER_NAMES = ("SECTORS", "BLOCKS", "CORRECTED", "FAILED", "FRAMING")


@dataclass
class Result:
    output:   list
    counters: dict
    table:    list
    sectors:  list
    blocks:   list


def run(config, feed):
    """Run the model over a list of feed words."""
    words = [unpack_feed(word) for word in feed]
    tables = PatternTables(config.table)
    output = [0] * len(feed)
    counts = dict.fromkeys(COUNTER_NAMES, 0)
    blocks = []

    sectors = frame_sectors(feed, config.enable, config.copy)
    for sector in sectors:
        if not sector.selected:
            continue

        corrected, results = process_sector(sector, words[sector.first:sector.last + 1],
                                            config, tables)
        for c in range(sector.cycles):
            bits = sum(corrected[LANES * c + lane] << lane for lane in range(LANES))
            output[sector.first + c] = corr_word(True, c == 0, c == sector.cycles - 1, bits)

        counts["SECTORS"] += 1
        counts["FRAMING"] += int(sector.framing_error)
        for result in results:
            if result.status == "partial":
                continue
            counts["BLOCKS"] += 1
            counts["CORRECTED"] += int(result.status == "corrected")
            counts["FAILED"] += int(result.status == "failed")
        blocks.extend(results)

    counters = {name: min(value, COUNTER_MAX) for name, value in counts.items()}
    return Result(output, counters, tables.master, sectors, blocks)


def master_words(table):
    """The 160 table words as read over APB, P fields sign-extended."""
    words = []
    for entry in table:
        for field_index in (P1, P2, P3, S, L):
            words.append(entry[field_index] & 0xFFFFFFFF)
    return words
