import hashlib

import pytest

from model import grind

TOP = 2**64 - 1
DIGEST = bytes(range(0x40, 0x60))


def leading_zero_bits(value):
    return 64 - value.bit_length()


def first_passing_nonce(digest, start, d):
    nonce = start
    while nonce <= TOP:
        value = int.from_bytes(hashlib.sha3_256(digest + nonce.to_bytes(8, "little")).digest()[:8], "big")
        if value >> (64 - d) == 0:
            return nonce
        nonce += 1
    return None


# HASH AND PASS RULE

def test_hand_built_block_matches_lane_layout():
    nonce = 0x0102030405060708
    block = bytearray(136)
    block[0:32] = DIGEST
    block[32:40] = bytes([8, 7, 6, 5, 4, 3, 2, 1])
    block[40] = 0x06
    block[135] = 0x80
    lanes = grind.keccak_lanes_initial(grind.digest_words(DIGEST), nonce)
    assert len(lanes) == 25
    assert grind.lanes_to_bytes(lanes, 136) == bytes(block)
    assert lanes[17:] == [0] * 8
    assert lanes[4] == nonce and lanes[5] == 6 and lanes[16] == 0x8000000000000000


def test_digest_words_follow_command_beats():
    words = grind.digest_words(DIGEST)
    assert words[0] == 0x4746454443424140
    assert words[3] == 0x5F5E5D5C5B5A5958


def test_hash_nonce_is_sha3_of_digest_and_little_endian_nonce():
    nonce = 0x0102030405060708
    expected = hashlib.sha3_256(DIGEST + bytes([8, 7, 6, 5, 4, 3, 2, 1])).digest()
    assert grind.hash_nonce(DIGEST, nonce) == expected


def test_permutation_known_answer():
    # SHA3-256 of the empty message, from the published test vectors.
    lanes = [0] * 25
    lanes[0] = 0x06
    lanes[16] = 0x80 << 56
    digest = grind.lanes_to_bytes(grind.keccak_f1600(lanes), 32)
    assert digest.hex() == "a7ffc6f8bf1ed76651c14756a061d662f580ff4de43b49fa82d80a4b80f8434a"


@pytest.mark.parametrize("nonce", [0, 1, 0x0102030405060708, TOP])
def test_permutation_of_initial_lanes_agrees_with_hashlib(nonce):
    lanes = grind.keccak_f1600(grind.keccak_lanes_initial(grind.digest_words(DIGEST), nonce))
    digest = hashlib.sha3_256(DIGEST + nonce.to_bytes(8, "little")).digest()
    assert grind.lanes_to_bytes(lanes, 32) == digest
    assert grind.output_value(lanes) == int.from_bytes(digest[:8], "big")


def test_leading_value_is_big_endian():
    data = bytes([0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07]) + bytes(24)
    assert grind.leading_value(data) == 0x0001020304050607


def test_passes_at_exact_difficulty():
    nonce = first_passing_nonce(DIGEST, 1000, 10)
    value = grind.leading_value(grind.hash_nonce(DIGEST, nonce))
    zeros = leading_zero_bits(value)
    assert zeros >= 10
    for d in range(1, zeros + 1):
        assert grind.passes(DIGEST, nonce, d)
    assert not grind.passes(DIGEST, nonce, zeros + 1)


# NONCE ORDER

def test_lane_offsets_for_two_lanes():
    assert grind.lane_offset(0, 0, 0) == 0
    assert grind.lane_offset(0, 0, 1) == 1
    assert grind.lane_offset(0, 1, 0) == 2
    assert grind.lane_offset(0, 3, 1) == 7
    assert grind.lane_offset(1, 0, 0) == 8
    assert grind.lane_offset(1, 3, 1) == 15
    offsets = [grind.lane_offset(c, r, l) for c in range(2) for r in range(4) for l in range(2)]
    assert offsets == list(range(16))


def test_lane_offsets_for_one_lane():
    offsets = [grind.lane_offset(c, r, 0, L=1) for c in range(2) for r in range(4)]
    assert offsets == list(range(8))
    assert grind.lane_offset(1, 2, 0, L=1) == 6


@pytest.mark.parametrize("L", [1, 2])
def test_batch_nonces(L):
    assert grind.batch_nonces(1000, 0, L) == list(range(1000, 1000 + 8 * L))
    assert grind.batch_nonces(1000, 5, L) == list(range(1000 + 40 * L, 1000 + 48 * L))


def test_batch_nonces_stop_at_top():
    nonces = grind.batch_nonces(TOP - 20, 1, 2)
    assert nonces[:5] == [TOP - 4, TOP - 3, TOP - 2, TOP - 1, TOP]
    assert nonces[5:] == [None] * 11


@pytest.mark.parametrize("L", [1, 2])
@pytest.mark.parametrize("start", [0, 12345, 2**63 + 7])
def test_grind_returns_smallest_passing_nonce(L, start):
    result = grind.grind(DIGEST, start, 6, L)
    nonce = first_passing_nonce(DIGEST, start, 6)
    assert result.status == grind.GRIND_FOUND
    assert result.nonce == nonce
    distance = nonce - start
    assert result.batch == distance // (8 * L)
    assert grind.lane_offset(result.column, result.row, result.lane, L) == distance % (8 * L)


def test_lane_count_changes_position_not_nonce():
    start = 777
    one = grind.grind(DIGEST, start, 7, L=1)
    two = grind.grind(DIGEST, start, 7, L=2)
    assert one.nonce == two.nonce
    distance = one.nonce - start
    assert (one.batch, two.batch) == (distance // 8, distance // 16)


def test_max_batches_guard():
    case = grind.find_first_hit(6, 1, 0)
    with pytest.raises(grind.BatchLimitExceeded):
        grind.grind(case.digest_bytes, case.start, case.difficulty, max_batches=6)
    assert grind.grind(case.digest_bytes, case.start, case.difficulty, max_batches=7) == case.result


# EXHAUSTION

def test_exhausted_near_top():
    case = grind.find_exhausted(40)
    assert case.start == TOP - 39
    assert first_passing_nonce(case.digest_bytes, case.start, case.difficulty) is None
    assert case.result.status == grind.GRIND_EXHAUSTED
    assert case.result.nonce == 0
    assert case.result.batch == 2


def test_hit_on_last_nonce():
    d = 3
    digest = next(bytes([k]) * 32 for k in range(256) if grind.passes(bytes([k]) * 32, TOP, d))
    misses = 0
    while not grind.passes(digest, TOP - misses - 1, d):
        misses += 1
    result = grind.grind(digest, TOP - misses, d)
    assert (result.status, result.nonce, result.batch) == (grind.GRIND_FOUND, TOP, misses // 16)


def test_start_at_top_without_hit():
    digest = next(bytes([k]) * 32 for k in range(256) if not grind.passes(bytes([k]) * 32, TOP, 1))
    result = grind.grind(digest, TOP, 1)
    assert (result.status, result.nonce, result.batch) == (grind.GRIND_EXHAUSTED, 0, 0)


def test_last_batch():
    assert grind.last_batch(TOP, 2) == 0
    assert grind.last_batch(TOP - 15, 2) == 0
    assert grind.last_batch(TOP - 16, 2) == 1
    assert grind.last_batch(TOP - 16, 1) == 2


# COMMANDS

def test_command_beats_round_trip():
    beats, lasts = grind.command_beats(DIGEST, 0xDEADBEEF, 17)
    command = grind.parse_command(beats, lasts)
    assert command == grind.Command(DIGEST, 0xDEADBEEF, 17)


@pytest.mark.parametrize("d", [0, 41, 0x41, 0x68, 2**64 - 1, 1 << 32 | 5])
def test_bad_difficulty(d):
    beats, lasts = grind.command_beats(DIGEST, 0, 1)
    beats[5] = d
    assert isinstance(grind.parse_command(beats, lasts), grind.BadCommand)


@pytest.mark.parametrize("d", [1, 40])
def test_difficulty_limits_accepted(d):
    beats, lasts = grind.command_beats(DIGEST, 0, d)
    assert grind.parse_command(beats, lasts).difficulty == d


def test_each_frame_gives_one_result():
    good_beats, good_lasts = grind.command_beats(DIGEST, 50, 4)
    beats = []
    lasts = []
    for length in (5, 6, 7, 12, 6):
        frame = (good_beats * 2)[:length]
        beats += frame
        lasts += [False] * (length - 1) + [True]
    results = grind.commands_from_stream(beats, lasts)
    assert len(results) == 5
    kinds = [type(r) for r in results]
    assert kinds == [grind.BadCommand, grind.Command, grind.BadCommand, grind.BadCommand, grind.Command]


def test_bad_command_result():
    result = grind.run_command(grind.BadCommand("frame of 5 beats"))
    assert (result.status, result.nonce) == (grind.GRIND_BAD_COMMAND, 0)


def test_grind_rejects_invalid_difficulty():
    for d in (0, 41):
        with pytest.raises(ValueError):
            grind.grind(DIGEST, 0, d, max_batches=4)


# TIMING

def test_result_edge():
    assert grind.result_edge(100, 0) == 133
    assert grind.result_edge(100, 3) == 205
    assert grind.result_edge(0, 100) == 2433


def test_nonces_per_kcycle():
    assert grind.nonces_per_kcycle(2, 2, 102, 1000, 3400) == pytest.approx(2000 / 3)
    assert grind.nonces_per_kcycle(1, 0, 100, 0, 2400) == pytest.approx(1000 / 3)


# CASE GENERATION

@pytest.mark.parametrize("row", [0, 3])
@pytest.mark.parametrize("column", [0, 1])
@pytest.mark.parametrize("batch", [0, 5])
def test_find_first_hit(batch, row, column):
    case = grind.find_first_hit(batch, row, column, lane=1)
    expected = case.start + 16 * batch + grind.lane_offset(column, row, 1)
    assert first_passing_nonce(case.digest_bytes, case.start, case.difficulty) == expected
    assert (case.result.batch, case.result.row, case.result.column, case.result.lane) == \
        (batch, row, column, 1)


def test_find_first_hit_is_seeded():
    assert grind.find_first_hit(2, 1, 1, seed=3) == grind.find_first_hit(2, 1, 1, seed=3)
    assert grind.find_first_hit(2, 1, 1, seed=3) != grind.find_first_hit(2, 1, 1, seed=4)


def test_find_first_hit_near_top():
    case = grind.find_first_hit(1, 2, 0, scan_from=TOP - 5000)
    assert TOP - 5000 <= case.start < case.result.nonce <= TOP
    assert first_passing_nonce(case.digest_bytes, case.start, case.difficulty) == case.result.nonce


def test_find_grind_pair():
    first, second = grind.find_grind_pair(apart=100)
    assert second.result.batch - first.result.batch >= 100
    for case in (first, second):
        assert first_passing_nonce(case.digest_bytes, case.start, case.difficulty) == case.result.nonce


# GRIND ABORT

EDGE = 100


def assert_resume_gives_uninterrupted(case, result, judged):
    assert result.status == grind.GRIND_ABORTED
    assert result.nonce == case.start + 16 * judged
    assert result.nonce <= TOP
    again = grind.grind(case.digest_bytes, result.nonce, case.difficulty)
    assert (again.status, again.nonce) == (case.result.status, case.result.nonce)
    assert (again.row, again.column, again.lane) == \
        (case.result.row, case.result.column, case.result.lane)
    assert again.batch == case.result.batch - judged


def test_abort_with_hit_in_batch_zero():
    case = grind.find_first_hit(0, 2, 1, lane=1)
    result = grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, 0)
    assert_resume_gives_uninterrupted(case, result, 0)
    for judged in (1, 2, 9):
        assert grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged) == case.result


def test_abort_with_hit_in_later_batch():
    case = grind.find_first_hit(6, 1, 0, lane=1)
    for judged in range(7):
        result = grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged)
        assert_resume_gives_uninterrupted(case, result, judged)
    for judged in (7, 8, 40):
        assert grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged) == case.result


@pytest.mark.parametrize("row", range(4))
@pytest.mark.parametrize("column", [0, 1])
def test_abort_with_hit_in_each_row_and_column(row, column):
    lane = (row + column) % 2
    case = grind.find_first_hit(2, row, column, lane=lane)
    assert (case.result.row, case.result.column, case.result.lane) == (row, column, lane)
    for judged in range(3):
        result = grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged)
        assert_resume_gives_uninterrupted(case, result, judged)
    assert grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, 3) == case.result


@pytest.mark.parametrize("span", [1, 40, 53])
def test_abort_of_exhausted_search(span):
    case = grind.find_exhausted(span)
    assert case.start % 16 != 0
    assert case.result.status == grind.GRIND_EXHAUSTED
    final = case.result.batch
    for judged in range(final + 1):
        result = grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged)
        assert_resume_gives_uninterrupted(case, result, judged)
    for judged in (final + 1, final + 2):
        assert grind.aborted_grind(case.digest_bytes, case.start, case.difficulty, judged) == case.result


def check_every_decision_cycle(case):
    command = grind.Command(case.digest_bytes, case.start, case.difficulty)
    last = case.result.batch
    last_slot = EDGE + 32 + 24 * last
    phases = set()
    for D in range(EDGE - 3, last_slot + 4):
        outcome = grind.abort_outcome(command, EDGE, D)
        judged = sum(1 for b in range(last + 1) if EDGE + 32 + 24 * b <= D)
        assert outcome.judged == judged
        if D < EDGE + 1 or D > last_slot:
            assert (outcome.search_open, outcome.acted) == (False, False)
            assert outcome.result == case.result
            assert outcome.edge == last_slot + 1
        elif D == last_slot:
            assert (outcome.search_open, outcome.acted) == (True, False)
            assert outcome.result == case.result
            assert outcome.edge == D + 1
        else:
            assert (outcome.search_open, outcome.acted) == (True, True)
            assert outcome.edge == D + 1
            assert_resume_gives_uninterrupted(case, outcome.result, judged)
            phases.add((D - EDGE) % 24)
    assert phases == set(range(24))


def test_abort_in_every_decision_cycle_before_hit():
    check_every_decision_cycle(grind.find_first_hit(4, 3, 1, lane=0))


def test_abort_in_every_decision_cycle_before_exhaustion():
    case = grind.find_exhausted(53)
    assert case.result.batch == 3
    check_every_decision_cycle(case)


@pytest.mark.parametrize("batch", [1, 3])
def test_abort_at_batch_issue_and_slot_edges(batch):
    case = grind.find_first_hit(5, 0, 1, lane=1)
    command = grind.Command(case.digest_bytes, case.start, case.difficulty)
    slot = EDGE + 32 + 24 * batch
    expected = {
        EDGE + 2 + 24 * batch: batch - 1,
        slot - 2: batch,
        slot - 1: batch,
        slot: batch + 1,
        slot + 1: batch + 1,
        slot + 2: batch + 1,
    }
    for D, judged in expected.items():
        outcome = grind.abort_outcome(command, EDGE, D)
        assert outcome.acted and outcome.edge == D + 1
        assert_resume_gives_uninterrupted(case, outcome.result, judged)


def test_abort_around_run_state_start():
    case = grind.find_first_hit(3, 2, 0, lane=0)
    command = grind.Command(case.digest_bytes, case.start, case.difficulty)
    dropped = grind.abort_outcome(command, EDGE, EDGE)
    assert not dropped.search_open and not dropped.acted
    assert dropped.result == case.result and dropped.edge == EDGE + 33 + 24 * 3
    for D in (EDGE + 1, EDGE + 2):
        outcome = grind.abort_outcome(command, EDGE, D)
        assert outcome.acted and outcome.edge == D + 1
        assert (outcome.result.status, outcome.result.nonce) == (grind.GRIND_ABORTED, case.start)


def test_abort_on_bad_command_is_dropped():
    outcome = grind.abort_outcome(grind.BadCommand("frame of 5 beats"), EDGE, EDGE + 40)
    assert not outcome.search_open and not outcome.acted
    assert (outcome.result.status, outcome.result.nonce) == (grind.GRIND_BAD_COMMAND, 0)
    assert outcome.edge is None


# OPEN SEARCH
# STATUS[4] per cycle, from the interface specification's edges: open from E + 1 up to
# the result's load edge E + 33 + 24b, or up to the decision cycle of an abort that acts.

def open_cycles(command, aborts=()):
    return [C - EDGE for C in range(EDGE - 4, EDGE + 240) if grind.search_open(command, EDGE, C, aborts)]


@pytest.fixture(scope="module")
def batch_four_hit():
    case = grind.find_first_hit(4, 3, 1, lane=0)
    return grind.Command(case.digest_bytes, case.start, case.difficulty)


def test_search_open_until_result_edge(batch_four_hit):
    assert open_cycles(batch_four_hit) == list(range(1, 129))


def test_search_open_until_exhaustion():
    case = grind.find_exhausted(53)
    command = grind.Command(case.digest_bytes, case.start, case.difficulty)
    assert open_cycles(command) == list(range(1, 33 + 24 * 3))


@pytest.mark.parametrize("decision", [1, 2, 60, 126, 127])
def test_search_open_until_abort_that_acts(batch_four_hit, decision):
    assert open_cycles(batch_four_hit, [EDGE + decision]) == list(range(1, decision + 1))


# An abort decided in the cycle that judges the hit's slots, or later, loses to the
# result, and one decided before the run state is dropped.
@pytest.mark.parametrize("decision", [-3, 0, 128, 129, 140])
def test_search_open_ignores_abort_that_does_not_act(batch_four_hit, decision):
    assert open_cycles(batch_four_hit, [EDGE + decision]) == list(range(1, 129))


def test_search_open_closes_at_first_abort_that_acts(batch_four_hit):
    aborts = [EDGE + 128, EDGE + 90, EDGE, EDGE + 100]
    assert open_cycles(batch_four_hit, aborts) == list(range(1, 91))


def test_search_open_never_for_bad_command():
    command = grind.BadCommand("frame of 5 beats")
    assert open_cycles(command) == []
    assert open_cycles(command, [EDGE + 2]) == []
