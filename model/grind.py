import hashlib
import random
from dataclasses import dataclass

NONCE_MAX = 2**64 - 1
MASK64 = 2**64 - 1
DIFFICULTY_MIN = 1
DIFFICULTY_MAX = 40
COMMAND_BEATS = 6
TILE_ROWS = 4
TILE_COLUMNS = 2

GRIND_FOUND = 0
GRIND_EXHAUSTED = 1
GRIND_BAD_COMMAND = 2
GRIND_ABORTED = 3

RESULT_LATENCY = 33
BATCH_CYCLES = 24
RUN_STATE_LATENCY = 1


@dataclass
class Command:
    digest_bytes: bytes
    start: int
    difficulty: int


@dataclass
class BadCommand:
    reason: str


@dataclass
class GrindResult:
    status: int
    nonce: int
    batch: int | None = None
    row: int | None = None
    column: int | None = None
    lane: int | None = None


@dataclass
class GrindCase:
    digest_bytes: bytes
    start: int
    difficulty: int
    result: GrindResult


@dataclass
class AbortOutcome:
    judged: int             # batches judged by the end of the decision cycle
    search_open: bool
    acted: bool
    result: GrindResult
    edge: int | None        # gr_tvalid rises; None for a status-only result


class BatchLimitExceeded(RuntimeError):
    pass


# HASH

def digest_words(digest_bytes):
    return [int.from_bytes(digest_bytes[8 * k:8 * k + 8], "little") for k in range(4)]


def keccak_lanes_initial(digest_words, nonce):
    lanes = [0] * 25
    lanes[0:4] = list(digest_words)
    lanes[4] = nonce
    lanes[5] = 0x06
    lanes[16] = 0x80 << 56
    return lanes


def lanes_to_bytes(lanes, count=200):
    data = b"".join(lane.to_bytes(8, "little") for lane in lanes)
    return data[:count]


def hash_nonce(digest_bytes, nonce):
    return hashlib.sha3_256(bytes(digest_bytes) + nonce.to_bytes(8, "little")).digest()


def leading_value(hash_bytes):
    return int.from_bytes(hash_bytes[:8], "big")


def difficulty_bound(d):
    return 1 << (64 - d)


def passes(digest_bytes, nonce, d):
    return leading_value(hash_nonce(digest_bytes, nonce)) < difficulty_bound(d)


# KECCAK-F[1600]

def _round_constants():
    constants = []
    state = 1
    for _ in range(24):
        constant = 0
        for j in range(7):
            if state & 1:
                constant |= 1 << ((1 << j) - 1)
            state <<= 1
            if state & 0x100:
                state ^= 0x171
        constants.append(constant)
    return constants


def _rotation_offsets():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = _round_constants()
ROTATION_OFFSETS = _rotation_offsets()


def _rotate(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64 if amount else value


def keccak_round(lanes, round_index):
    column_parity = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20]
                     for x in range(5)]
    theta = [column_parity[(x - 1) % 5] ^ _rotate(column_parity[(x + 1) % 5], 1) for x in range(5)]
    state = [lanes[i] ^ theta[i % 5] for i in range(25)]

    moved = [0] * 25
    for x in range(5):
        for y in range(5):
            moved[y + 5 * ((2 * x + 3 * y) % 5)] = _rotate(state[x + 5 * y], ROTATION_OFFSETS[x + 5 * y])

    state = [moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y])
             for y in range(5) for x in range(5)]
    state = [lane & MASK64 for lane in state]
    state[0] ^= ROUND_CONSTANTS[round_index]
    return state


def keccak_f1600(lanes):
    for round_index in range(24):
        lanes = keccak_round(lanes, round_index)
    return lanes


def output_value(lanes):
    """First 64 output bits read big-endian: the byte-swap of lane 0."""
    return int.from_bytes(lanes[0].to_bytes(8, "little"), "big")


# NONCE ORDER

def batch_size(L=2):
    return TILE_COLUMNS * TILE_ROWS * L


def lane_offset(column, row, lane, L=2):
    return 4 * L * column + L * row + lane


def lane_position(offset, L=2):
    """(column, row, lane) of an offset within a batch."""
    column, rest = divmod(offset, 4 * L)
    row, lane = divmod(rest, L)
    return column, row, lane


def batch_nonces(start, b, L=2):
    """Nonces of batch b by offset; None where the nonce is above 2^64 - 1."""
    base = start + batch_size(L) * b
    return [base + k if base + k <= NONCE_MAX else None for k in range(batch_size(L))]


def last_batch(start, L=2):
    return (NONCE_MAX - start) // batch_size(L)


# COMMANDS

def command_beats(digest_bytes, start, d):
    beats = digest_words(digest_bytes) + [start, d]
    lasts = [False] * 5 + [True]
    return beats, lasts


def split_frames(beats, lasts):
    """Split at each TLAST. Trailing beats without TLAST form no frame yet."""
    frames = []
    current = []
    for beat, last in zip(beats, lasts):
        current.append(beat)
        if last:
            frames.append(current)
            current = []
    return frames


def parse_frame(frame):
    if len(frame) != COMMAND_BEATS:
        return BadCommand(f"frame of {len(frame)} beats")
    d = frame[5]
    if not DIFFICULTY_MIN <= d <= DIFFICULTY_MAX:
        return BadCommand(f"difficulty {d:#x}")
    digest = b"".join(word.to_bytes(8, "little") for word in frame[:4])
    return Command(digest, frame[4], d)


def parse_command(beats, lasts):
    if not lasts or not lasts[-1] or any(lasts[:-1]) or len(beats) != len(lasts):
        raise ValueError("beats must form exactly one frame ending on TLAST")
    return parse_frame(list(beats))


def commands_from_stream(beats, lasts):
    return [parse_frame(frame) for frame in split_frames(beats, lasts)]


# SEARCH

def grind(digest_bytes, start, d, L=2, max_batches=None):
    if not DIFFICULTY_MIN <= d <= DIFFICULTY_MAX:
        raise ValueError(f"difficulty {d} outside 1 to 40")
    if not 0 <= start <= NONCE_MAX:
        raise ValueError("start nonce must fit in 64 bits")

    bound = difficulty_bound(d)
    final = last_batch(start, L)
    for b in range(final + 1):
        if max_batches is not None and b >= max_batches:
            raise BatchLimitExceeded(f"no result within {max_batches} batches")
        for offset, nonce in enumerate(batch_nonces(start, b, L)):
            if nonce is None:
                break
            if leading_value(hash_nonce(digest_bytes, nonce)) < bound:
                column, row, lane = lane_position(offset, L)
                return GrindResult(GRIND_FOUND, nonce, b, row, column, lane)
    return GrindResult(GRIND_EXHAUSTED, 0, final)


def run_command(command, L=2, max_batches=None):
    if isinstance(command, BadCommand):
        return GrindResult(GRIND_BAD_COMMAND, 0)
    return grind(command.digest_bytes, command.start, command.difficulty, L, max_batches)


def aborted_grind(digest_bytes, start, d, judged, L=2):
    """Result of a search aborted after the arbiter has judged its first judged batches.

    A hit in those batches, or the last batch among them, ends the search as it
    would without the abort.
    """
    if judged < 0:
        raise ValueError("judged batches must not be negative")
    try:
        return grind(digest_bytes, start, d, L, max_batches=judged)
    except BatchLimitExceeded:
        return GrindResult(GRIND_ABORTED, start + batch_size(L) * judged)


# TIMING

def result_edge(E, batch):
    return E + RESULT_LATENCY + BATCH_CYCLES * batch


def nonces_per_kcycle(L, b1, b2, c1, c2):
    return 8000 * L * (b2 - b1) / (c2 - c1)


def slot_edge(E, batch):
    return result_edge(E, batch) - 1


def batches_judged(E, D, start, L=2):
    """Batches whose slots the arbiter has registered by edge D."""
    if D < slot_edge(E, 0):
        return 0
    return min((D - slot_edge(E, 0)) // BATCH_CYCLES + 1, last_batch(start, L) + 1)


def abort_outcome(command, E, D, L=2, max_batches=None):
    """An abort whose decision cycle runs from edge D to D + 1, for a command accepted at E.

    max_batches bounds the search only where the abort is dropped before the
    run state begins.
    """
    if isinstance(command, BadCommand):
        return AbortOutcome(0, False, False, run_command(command), None)

    judged = batches_judged(E, D, command.start, L)
    if D < E + RUN_STATE_LATENCY:
        result = run_command(command, L, max_batches)
        return AbortOutcome(judged, False, False, result, result_edge(E, result.batch))

    result = aborted_grind(command.digest_bytes, command.start, command.difficulty, judged, L)
    if result.status == GRIND_ABORTED:
        return AbortOutcome(judged, True, True, result, D + 1)

    # A result from the slots judged in the decision cycle itself loads at D + 1
    # and takes precedence over the abort, so the search is still open here.
    edge = result_edge(E, result.batch)
    return AbortOutcome(judged, edge > D, False, result, edge)


def search_open(command, E, C, aborts=(), L=2):
    """STATUS[4] in the cycle from edge C to C + 1, for a command accepted at E.

    aborts holds the edges that start the decision cycles of writes to GRIND_ABORT.
    The search opens at E + 1 and closes at the edge that loads its result: its own
    result edge, or the edge after the decision cycle of the first abort that acts.
    A read returns the value of its decode cycle, which starts at C1 + 2.
    """
    if isinstance(command, BadCommand) or C < E + RUN_STATE_LATENCY:
        return False
    for D in sorted(aborts):
        if abort_outcome(command, E, D, L).acted:
            return C <= D
    result = run_command(command, L)
    return C < result_edge(E, result.batch)


# CASE GENERATION

def _difficulty_for(distance):
    return min(DIFFICULTY_MAX, max(DIFFICULTY_MIN, (2 * (distance + 1)).bit_length()))


def find_first_hit(batch, row, column, lane=0, L=2, seed=0, d=None, scan_from=None,
                   attempts=200):
    """A seeded (digest, start, d) whose first hit is at the given batch and lane.

    scan_from fixes where the nonce scan begins, for cases near 2^64 - 1.
    """
    rng = random.Random(f"first-hit {seed} {batch} {row} {column} {lane} {L}")
    distance = batch_size(L) * batch + lane_offset(column, row, lane, L)
    if d is None:
        d = _difficulty_for(distance)
    bound = difficulty_bound(d)
    scan_length = max(64, 32 << d)

    for _ in range(attempts):
        digest = rng.randbytes(32)
        first = scan_from if scan_from is not None else rng.getrandbits(63)
        previous_hit = first - 1
        for nonce in range(first, min(first + scan_length, NONCE_MAX + 1)):
            if leading_value(hash_nonce(digest, nonce)) >= bound:
                continue
            start = nonce - distance
            if start > previous_hit:
                result = grind(digest, start, d, L, max_batches=batch + 1)
                if (result.status, result.batch, result.row, result.column, result.lane) != \
                        (GRIND_FOUND, batch, row, column, lane):
                    raise AssertionError("search and grind disagree")
                return GrindCase(digest, start, d, result)
            previous_hit = nonce
    raise RuntimeError("no case found; raise attempts or pick another seed")


def find_grind_pair(apart=100, L=2, seed=0, first_batch=2):
    """Two grinds whose winning batches differ by at least apart."""
    rng = random.Random(f"pair {seed} {apart} {L}")
    cases = []
    for b in (first_batch, first_batch + apart):
        column = rng.randrange(TILE_COLUMNS)
        row = rng.randrange(TILE_ROWS)
        lane = rng.randrange(L)
        cases.append(find_first_hit(b, row, column, lane, L, seed=rng.getrandbits(32)))
    return cases


def find_exhausted(span, L=2, seed=0, d=8, attempts=1000):
    """A seeded case whose nonces from 2^64 - span to 2^64 - 1 all fail."""
    rng = random.Random(f"exhausted {seed} {span} {L} {d}")
    start = NONCE_MAX + 1 - span
    for _ in range(attempts):
        digest = rng.randbytes(32)
        result = grind(digest, start, d, L)
        if result.status == GRIND_EXHAUSTED:
            return GrindCase(digest, start, d, result)
    raise RuntimeError("no exhausted case found; lower d or span")
