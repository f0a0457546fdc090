#!/usr/bin/env python3
import hashlib
import random
import sys
from pathlib import Path

LANES = 2
ROUNDS = 24
NONCE_MASK = (1 << 64) - 1

# A word driven in cycle t is registered at the end of it, so its final state
# sits in the lanes in cycle t + 25 and its slot on res_out in cycle t + 26.
COMPARE_DELAY = ROUNDS + 1
RESULT_DELAY = ROUNDS + 2

# LINE LAYOUT (bit offset, width), shared with grind_tile_tb.sv
FIELDS = {
    "rst_n": (0, 1),
    "cmd_valid": (1, 1),
    "cmd_stop": (2, 1),
    "base": (3, 65),
    "difficulty": (68, 6),
    "digest": (74, 256),
    "res_in_valid": (330, 1),
    "res_in_hit": (331, 1),
    "res_in_nonce": (332, 64),
    "exp_res_valid": (396, 1),
    "exp_res_hit": (397, 1),
    "exp_res_nonce": (398, 64),
    "exp_compare": (462, 1),
    "exp_lane_hit": (463, 2),
    "exp_lane_state": (465, 512),
    "exp_out_base": (977, 65),
    "exp_cmd_valid": (1042, 1),
    "exp_cmd_stop": (1043, 1),
    "exp_rst_out_n": (1044, 1),
    "check_known": (1045, 1),
    "present": (1046, 1),
}
LINE_BITS = 1048


def lane_nonce(base, lane):
    total = (base & NONCE_MASK) + lane
    overflow = (base >> 64) | (total >> 64)
    return total & NONCE_MASK, overflow & 1


def forward_base(base):
    nonce, overflow = lane_nonce(base, LANES)
    return (overflow << 64) | nonce


def lane_hash(digest, nonce):
    return hashlib.sha3_256(digest + nonce.to_bytes(8, "little")).digest()


def leading_zeros(hash_bytes):
    word = int.from_bytes(hash_bytes[:8], "big")
    return 64 - word.bit_length()


def passes(hash_bytes, difficulty):
    return int.from_bytes(hash_bytes[:8], "big") < (1 << (64 - difficulty))


class Schedule:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.digest = bytes(32)
        self.difficulty = 1

    def line(self, t):
        while len(self.lines) <= t:
            self.lines.append({
                "rst_n": 1,
                "base": self.random.getrandbits(65),
                "digest": int.from_bytes(self.digest, "little"),
                "difficulty": self.difficulty,
            })
        return self.lines[t]

    def end(self):
        return len(self.lines)

    def idle(self, cycles):
        start = self.end()
        for t in range(start, start + cycles):
            self.line(t)
        return self.end()

    def grind(self, digest, difficulty):
        self.digest = digest
        self.difficulty = difficulty

    def idle_difficulty(self, first, last, difficulty):
        for t in range(first, last + 1):
            assert not self.line(t).get("cmd_valid", 0)
            self.line(t)["difficulty"] = difficulty

    def reset(self, t, cycles):
        for offset in range(cycles):
            self.line(t + offset)["rst_n"] = 0

    def stop(self, t):
        self.line(t)["cmd_stop"] = 1

    def batch(self, t, base, res_in=(0, 0, 0), reported=True):
        """Issue one command word in cycle t and expect its result unless it is ended."""
        word = self.line(t)
        word["cmd_valid"] = 1
        word["base"] = base
        word["digest"] = int.from_bytes(self.digest, "little")
        word["difficulty"] = self.difficulty

        lane_states = 0
        lane_hits = 0
        lowest = None
        for lane in range(LANES):
            nonce, overflow = lane_nonce(base, lane)
            hash_bytes = lane_hash(self.digest, nonce)
            lane_states |= int.from_bytes(hash_bytes, "little") << (256 * lane)
            hit = passes(hash_bytes, self.difficulty) and not overflow
            lane_hits |= int(hit) << lane
            if hit and lowest is None:
                lowest = nonce

        compare = self.line(t + COMPARE_DELAY)
        compare["res_in_valid"], compare["res_in_hit"], compare["res_in_nonce"] = res_in
        if not reported:
            return lane_hits

        compare["exp_compare"] = 1
        compare["exp_lane_hit"] = lane_hits
        compare["exp_lane_state"] = lane_states

        incoming = res_in[0] and res_in[1]
        result = self.line(t + RESULT_DELAY)
        result["exp_res_valid"] = 1
        result["exp_res_hit"] = int(incoming or lowest is not None)
        if incoming:
            result["exp_res_nonce"] = res_in[2]
        elif lowest is not None:
            result["exp_res_nonce"] = lowest
        return lane_hits

    def find_base(self, want):
        """Random base whose lanes pass or fail as `want` asks, one bool per lane."""
        while True:
            base = self.random.getrandbits(64)
            hits = []
            for lane in range(LANES):
                nonce, _ = lane_nonce(base, lane)
                hits.append(passes(lane_hash(self.digest, nonce), self.difficulty))
            if hits == list(want):
                return base

    def find_boundary_base(self, zeros):
        """Random base whose lane 0 hash has exactly `zeros` leading zero bits."""
        while True:
            base = self.random.getrandbits(64)
            if leading_zeros(lane_hash(self.digest, base)) == zeros:
                return base

    def finish(self):
        """Fill in the chain outputs that follow from the inputs one cycle earlier."""
        self.idle(RESULT_DELAY + 2)
        control_reset = True
        for t, line in enumerate(self.lines):
            line["present"] = 1
            line["check_known"] = int(t >= 4)
            if t == 0:
                continue
            previous = self.lines[t - 1]
            line["exp_rst_out_n"] = previous["rst_n"]
            line["exp_out_base"] = forward_base(previous["base"])
            if control_reset:
                line["exp_cmd_valid"] = 0
                line["exp_cmd_stop"] = 0
            else:
                line["exp_cmd_valid"] = previous.get("cmd_valid", 0)
                line["exp_cmd_stop"] = previous.get("cmd_stop", 0)
            control_reset = not previous["rst_n"]


def encode(line):
    word = 0
    for name, (offset, width) in FIELDS.items():
        value = line.get(name, 0)
        assert 0 <= value < (1 << width), name
        word |= value << offset
    return f"{word:0{LINE_BITS // 4}x}"


def build(seed):
    schedule = Schedule(seed)
    rand = schedule.random
    schedule.reset(0, 6)
    schedule.idle(8)

    # EVERY LANE PATTERN, BACK TO BACK, WITH EACH KIND OF INCOMING SLOT
    schedule.grind(rand.randbytes(32), 1)
    patterns = [(False, False), (True, False), (False, True), (True, True)]
    t = schedule.end()
    for index in range(16):
        base = schedule.find_base(patterns[index % 4])
        case = index // 4
        if case == 0:
            res_in = (0, 0, 0)
        elif case == 1:
            res_in = (1, 0, rand.getrandbits(64))
        elif case == 2:
            res_in = (1, 1, rand.getrandbits(64))
        else:
            res_in = (0, 1, rand.getrandbits(64))
        schedule.batch(t + ROUNDS * index, base, res_in)
    schedule.idle(4)

    # DIFFICULTY BOUNDARIES
    for difficulty in (7, 13):
        schedule.grind(rand.randbytes(32), difficulty)
        t = schedule.end() + 3
        for index, zeros in enumerate((difficulty - 1, difficulty, difficulty + 1, difficulty)):
            schedule.batch(t + ROUNDS * index, schedule.find_boundary_base(zeros), (1, 0, 0))
        schedule.idle(4)

    schedule.grind(rand.randbytes(32), 40)
    t = schedule.end() + 1
    for index in range(3):
        schedule.batch(t + ROUNDS * index, rand.getrandbits(64), (1, 0, 0))

    # STOP
    # A stop word registered in any cycle up to the compare cycle ends the hash.
    schedule.grind(rand.randbytes(32), 1)
    for stop_offset, reported in ((10, False), (1, False), (23, False), (24, False), (25, True)):
        t = schedule.end() + 2
        schedule.batch(t, schedule.find_base((True, True)), (1, 0, 0), reported=reported)
        schedule.stop(t + stop_offset)
        schedule.batch(t + 2 * ROUNDS, schedule.find_base((False, True)), (1, 0, 0))
    schedule.idle(4)

    # A WORD IN MID-HASH RESTARTS THE LANES
    t = schedule.end() + 2
    schedule.batch(t, schedule.find_base((True, True)), (1, 0, 0), reported=False)
    schedule.batch(t + 12, schedule.find_base((False, True)), (1, 0, 0))
    schedule.batch(t + 12 + ROUNDS, schedule.find_base((True, False)), (1, 0, 0))
    schedule.idle(4)

    # RESET IN MID-HASH, THEN A WORD IN THE FIRST CYCLE THE TILE ACCEPTS
    t = schedule.end()
    schedule.batch(t, schedule.find_base((True, False)), (1, 0, 0), reported=False)
    schedule.reset(t + 8, 16)
    schedule.batch(t + 8 + 16 + 1, schedule.find_base((True, True)), (1, 1, 5))
    schedule.batch(t + 8 + 16 + 1 + ROUNDS, schedule.find_base((False, True)), (0, 0, 0))
    schedule.idle(4)

    # OVERFLOW
    # Lane 1 of base 2^64 - 1 hashes nonce 0 and must not report, whatever its hash.
    while True:
        digest = rand.randbytes(32)
        if passes(lane_hash(digest, 0), 1) and not passes(lane_hash(digest, NONCE_MASK), 1):
            break
    schedule.grind(digest, 1)
    t = schedule.end() + 1
    hits = schedule.batch(t, NONCE_MASK, (1, 0, 0))
    assert hits == 0
    overflow_base = 1 << 64
    while True:
        low = rand.getrandbits(64)
        if all(passes(lane_hash(digest, (low + lane) & NONCE_MASK), 1) for lane in range(LANES)):
            break
    hits = schedule.batch(t + ROUNDS, overflow_base | low, (1, 0, 0))
    assert hits == 0
    schedule.batch(t + 2 * ROUNDS, NONCE_MASK - 1, (1, 0, 0))
    schedule.batch(t + 3 * ROUNDS, NONCE_MASK - 2, (0, 0, 0))
    schedule.idle(4)

    # HASH BIT 46 AT D = 18
    # Bit 46 of the hash word decides a hit only from d = 18 on, and a random hash reaches
    # it once in 2^18 nonces. These lane 0 nonces were found by counting up from 0.
    schedule.grind(bytes(range(32)), 18)
    clear_bit = 4849
    set_bit = 105999
    assert leading_zeros(lane_hash(schedule.digest, clear_bit)) == 17
    assert leading_zeros(lane_hash(schedule.digest, set_bit)) >= 18
    t = schedule.end() + 1
    assert schedule.batch(t, clear_bit, (1, 0, 0)) & 1 == 0
    assert schedule.batch(t + ROUNDS, set_bit, (1, 0, 0)) & 1 == 1
    schedule.grind(schedule.digest, 17)
    assert schedule.batch(t + 2 * ROUNDS, clear_bit, (1, 0, 0)) & 1 == 1
    schedule.idle(4)

    # DIFFICULTY CHANGES BETWEEN WORDS
    # A hash is compared against the difficulty of its own word, whatever the inputs carry
    # in the cycles without cmd_in_valid.
    schedule.grind(rand.randbytes(32), 1)
    t = schedule.end() + 1
    schedule.batch(t, schedule.find_base((True, True)), (1, 0, 0))
    schedule.idle_difficulty(t + 1, t + RESULT_DELAY, 40)
    passing = schedule.find_base((True, True))
    schedule.grind(schedule.digest, 40)
    t = t + RESULT_DELAY + 1
    assert schedule.batch(t, passing, (1, 0, 0)) == 0
    schedule.idle_difficulty(t + 1, t + RESULT_DELAY, 1)

    schedule.finish()
    return schedule.lines


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent / "tile_vectors.hex"
    lines = build(seed=20611)
    out.write_text("".join(encode(line) + "\n" for line in lines))
    compares = sum(line.get("exp_compare", 0) for line in lines)
    hits = sum(line.get("exp_res_hit", 0) for line in lines)
    print(f"{out}: {len(lines)} cycles, {compares} compares, {hits} result hits")


if __name__ == "__main__":
    main()
