#!/usr/bin/env python3
# Writes the test cases of tests/cases from fixed seeds. Usage: python3 tests/cases/make_cases.py [--check]

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import lzmf_model as model  # noqa: E402

N = model.BLOCK_BYTES


# CRC-8 SAE J1850 (polynomial 0x1D, initial 0xFF, final XOR 0xFF)

def crc8_j1850(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1D) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ 0xFF


# Sensor log
#
# The recorder writes two kinds of record, little-endian, in time order:
#
#   sample record, 16 bytes
#     0  u32  timestamp, ms since power-up
#     4  u8   source id
#     5  u8   record type, 0x01
#     6  u16  reading 0
#     8  u16  reading 1
#     10 u16  reading 2 (signed values in two's complement)
#     12 u8   status flags (0x01 valid, 0x02 plausible, 0x30 vehicle state, 0x80 fault)
#     13 u8   diagnostic code, 0 when clear
#     14 u8   sequence count of the source
#     15 u8   CRC-8 SAE J1850 of bytes 0 to 14
#
#   event record, 20 bytes
#     0  u32  timestamp
#     4  u8   source id
#     5  u8   record type, 0x02
#     6  u16  event code
#     8  u16  trigger value
#     10 u16  reading 0, 1 and 2 of the source at the trigger (three u16)
#     16 u8   status flags
#     17 u8   diagnostic code
#     18 u8   sequence count of the source
#     19 u8   CRC-8 SAE J1850 of bytes 0 to 18
#
# Channel 0 logs chassis sensors (four wheel-speed sensors, steering angle, yaw
# rate) and channel 1 the traction battery and drive (pack, four cell modules,
# inverter, coolant loop). Readings follow a drive profile with sensor noise.

class Drive:
    def __init__(self, rng):
        self.rng = rng
        self.speed = rng.uniform(40.0, 90.0)
        self.acceleration = 0.0
        self.steering = rng.uniform(-20.0, 20.0)
        self.braking = False
        self.target = self.speed

    def advance(self, ms):
        rng = self.rng
        for _ in range(ms):
            if rng.random() < 0.0008:
                self.target = rng.uniform(0.0, 120.0)
            wanted = max(-3.0, min(2.0, (self.target - self.speed) * 0.4))
            self.acceleration += (wanted - self.acceleration) * 0.01
            self.speed = max(0.0, self.speed + self.acceleration * 0.0036)
            self.braking = self.acceleration < -1.0
            self.steering += rng.gauss(0.0, 0.15)
            self.steering *= 0.999


def u16(value):
    return int(round(value)) & 0xFFFF


def chassis_sources(rng):
    sources = []
    for ident, offset in ((0x21, 1.002), (0x22, 0.998), (0x23, 1.001), (0x24, 0.999)):
        brake = {"temperature": rng.uniform(400.0, 700.0)}

        def wheel(drive, offset=offset, brake=brake):
            if drive.braking:
                brake["temperature"] += 0.05
            else:
                brake["temperature"] -= 0.002
            return (u16(drive.speed * 100.0 * offset + rng.gauss(0.0, 4.0)),
                    u16(drive.acceleration * 100.0 + rng.gauss(0.0, 8.0)),
                    u16(brake["temperature"] + rng.gauss(0.0, 1.0)))
        sources.append((ident, 10, wheel))

    def steering(drive):
        return (u16(drive.steering * 10.0 + rng.gauss(0.0, 1.5)),
                u16(rng.gauss(0.0, 20.0)),
                u16(2750 + rng.gauss(0.0, 2.0)))
    sources.append((0x30, 10, steering))

    def yaw(drive):
        rate = drive.speed * drive.steering * 0.002
        return (u16(rate * 100.0 + rng.gauss(0.0, 6.0)),
                u16(rate * drive.speed * 0.3 + rng.gauss(0.0, 10.0)),
                u16(drive.acceleration * 100.0 + rng.gauss(0.0, 10.0)))
    sources.append((0x31, 20, yaw))
    return sources


def battery_sources(rng):
    pack = {"voltage": rng.uniform(370.0, 395.0), "temperature": rng.uniform(22.0, 31.0)}

    def current(drive):
        return drive.acceleration * drive.speed * 2.0 + drive.speed * 0.9 + 12.0

    def pack_sensor(drive):
        amps = current(drive)
        pack["temperature"] += abs(amps) * 1e-6
        return (u16((pack["voltage"] - amps * 0.04) * 100.0 + rng.gauss(0.0, 3.0)),
                u16(amps * 10.0 + rng.gauss(0.0, 5.0)),
                u16(pack["temperature"] * 10.0 + rng.gauss(0.0, 0.8)))
    sources = [(0x41, 10, pack_sensor)]

    for ident in (0x42, 0x43, 0x44, 0x45):
        skew = rng.uniform(-8.0, 8.0)
        warm = rng.uniform(-1.5, 1.5)

        def module(drive, skew=skew, warm=warm):
            amps = current(drive)
            return (u16(pack["voltage"] / 96.0 * 1000.0 - amps * 0.4 + skew + rng.gauss(0.0, 1.5)),
                    u16((pack["temperature"] + warm) * 10.0 + rng.gauss(0.0, 1.0)),
                    u16(rng.choice((0, 0, 0, 12, 25))))
        sources.append((ident, 100, module))

    def inverter(drive):
        return (u16(drive.speed * 85.0 + rng.gauss(0.0, 3.0)),
                u16(drive.acceleration * 600.0 + rng.gauss(0.0, 12.0)),
                u16((pack["temperature"] + 14.0) * 10.0 + rng.gauss(0.0, 1.2)))
    sources.append((0x50, 10, inverter))

    def coolant(drive):
        return (u16((pack["temperature"] + 3.0) * 10.0 + rng.gauss(0.0, 0.8)),
                u16((pack["temperature"] + 6.5) * 10.0 + rng.gauss(0.0, 0.8)),
                u16(1180 + rng.gauss(0.0, 6.0)))
    sources.append((0x51, 50, coolant))
    return sources


def sensor_log(seed, channel, size):
    rng = random.Random(seed)
    drive = Drive(rng)
    sources = chassis_sources(rng) if channel == 0 else battery_sources(rng)
    state = {ident: {"sequence": rng.getrandbits(8), "status": 0x13, "code": 0, "next": rng.randrange(period)}
             for ident, period, _ in sources}
    now = rng.randrange(200000, 4000000)
    log = bytearray()

    while len(log) < size:
        drive.advance(1)
        now += 1
        for ident, period, read in sources:
            entry = state[ident]
            if entry["next"] > 0:
                entry["next"] -= 1
                continue
            entry["next"] = period - 1

            status = 0x03 | (0x20 if drive.braking else 0x10)
            if entry["code"] == 0 and rng.random() < 0.0015:
                entry["code"] = rng.choice((0x11, 0x24, 0x3A, 0x52))
            elif entry["code"] and rng.random() < 0.02:
                entry["code"] = 0
            if entry["code"]:
                status |= 0x80
                status &= ~0x02

            readings = read(drive)
            stamp = now + (1 if rng.random() < 0.1 else 0)
            record = bytearray(stamp.to_bytes(4, "little"))
            record += bytes((ident, 0x01))
            for value in readings:
                record += value.to_bytes(2, "little")
            record += bytes((status, entry["code"], entry["sequence"]))
            record.append(crc8_j1850(record))
            log += record
            entry["sequence"] = (entry["sequence"] + 1) & 0xFF

            if (status & 0x30) != (entry["status"] & 0x30) or rng.random() < 0.002:
                event = bytearray(stamp.to_bytes(4, "little"))
                event += bytes((ident, 0x02))
                event += (0x0100 | (status & 0x30)).to_bytes(2, "little")
                event += readings[0].to_bytes(2, "little")
                for value in readings:
                    event += value.to_bytes(2, "little")
                event += bytes((status, entry["code"], entry["sequence"]))
                event.append(crc8_j1850(event))
                log += event
                entry["sequence"] = (entry["sequence"] + 1) & 0xFF
            entry["status"] = status
    return bytes(log[:size])


# Diagnostic text log, whose many shared prefixes make long chains

def text_log(seed, size):
    rng = random.Random(seed)
    modules = ("BMS", "VCU", "INV", "OBC", "DCDC", "ESC", "EPS", "TCU")
    messages = (
        ("cell voltage low %d mV", 2900, 3400),
        ("temperature high %d dC", 450, 700),
        ("contactor closed after %d ms", 20, 400),
        ("CAN timeout on id 0x%03X", 0x100, 0x7FF),
        ("DTC P0A%02X set", 0, 256),
        ("DTC P0A%02X cleared", 0, 256),
        ("isolation %d kOhm", 500, 5000),
        ("wake-up by source %d", 0, 8),
        ("precharge done %d ms", 80, 300),
        ("torque limited to %d Nm", 50, 350),
    )
    now = rng.randrange(100000, 900000)
    text = bytearray()
    while len(text) < size:
        now += rng.choice((1, 2, 5, 10, 10, 20, 50, 100, 250))
        form, low, high = rng.choice(messages)
        message = form % rng.randrange(low, high)
        text += ("%07d.%03d %s %s\n" % (now // 1000, now % 1000, rng.choice(modules), message)).encode()
    return bytes(text[:size])


def random_bytes(seed, size):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(size))


# Pattern blocks

def period_block(seed):
    # Runs of period 1 to 7, each long enough to hit the 258-byte limit twice,
    # between random gaps.
    rng = random.Random(seed)
    block = bytearray()
    for period in range(1, 8):
        block += random_bytes(rng.getrandbits(32), 16)
        unit = random_bytes(rng.getrandbits(32), period)
        block += (unit * (540 // period + 1))[:540]
    block += random_bytes(rng.getrandbits(32), N - len(block))
    return bytes(block)


def alignment_block(seed):
    # Copies of random strings whose source starts at each byte of a history
    # word, with lengths below, at and beyond the probe window. The bytes just
    # before and after each copy differ from the source's, so every match has
    # exactly the planted length.
    rng = random.Random(seed)
    block = bytearray(random_bytes(rng.getrandbits(32), N))
    cursor = 8
    for length in (3, 4, 5, 6, 7, 8, 9, 13, 40):
        for alignment in range(4):
            source = cursor + (alignment - cursor) % 4
            copy = source + length + rng.randrange(24, 80)
            string = random_bytes(rng.getrandbits(32), length)
            block[source:source + length] = string
            block[copy:copy + length] = string
            block[copy - 1] = block[source - 1] ^ 0x5A
            block[copy + length] = block[source + length] ^ 0xA5
            cursor = copy + length + 8
    assert cursor < N
    return bytes(block)


# Distance block: random bytes with two planted 8-byte strings. The first
# occurs at positions s and s + 2032 and must match, the second at t and
# t + 2033 and must not.

DISTANCE_PLANTS = {
    0: (100, 1000),
    1: (1501, 602),
}


def distance_block(seed, channel):
    rng = random.Random(seed)
    block = bytearray(random_bytes(rng.getrandbits(32), N))
    near, far = DISTANCE_PLANTS[channel]
    for source, distance in ((near, model.MAX_DISTANCE), (far, model.MAX_DISTANCE + 1)):
        string = random_bytes(rng.getrandbits(32), 8)
        copy = source + distance
        block[source:source + 8] = string
        block[copy:copy + 8] = string
        block[copy - 1] = block[source - 1] ^ 0x5A
        block[copy + 8] = block[source + 8] ^ 0xA5
    return bytes(block)


# Timing blocks. Each repeats one group of tokens after a warm-up, so that
# the engine settles into the schedule that the specification derives for it
# (section Walk timing). Word copies are planted from small dictionaries, and
# every other byte is chosen so that its three-byte hash never meets a word's.

def triple_hash(triple):
    return ((triple[0] << 1) ^ triple[1] ^ (triple[2] << 5) ^ (triple[2] >> 3)) & 0x1FF


TIMING_WARM_UP = 128


def literal_timing_block(seed):
    # Groups of eight bytes for depth 1: a three-byte word, then five bytes.
    # The word's previous copy is word-aligned and followed by another byte,
    # so the word is a match of three. Each of the five bytes has exactly one
    # visited candidate, which differs from it in the first byte.
    rng = random.Random(seed)
    words = []
    while len(words) < 16:
        word = tuple(rng.getrandbits(8) for _ in range(3))
        if triple_hash(word) not in {triple_hash(w) for w in words}:
            words.append(word)
    word_hashes = {triple_hash(w) for w in words}
    # Each word once in every round of sixteen groups, so that its previous copy is near
    order = []
    while len(order) * 8 < N + 8:
        round_order = rng.sample(range(len(words)), len(words))
        if order and round_order[0] == order[-1]:
            round_order.reverse()
        order += round_order

    block = []
    newest = {}
    byte_after = {}

    def fits(trial, first, start):
        added = {}
        for p in range(first, len(trial) - 2):
            triple = tuple(trial[p:p + 3])
            value = triple_hash(triple)
            if value in word_hashes:
                return False
            if p >= start + 3 and start >= TIMING_WARM_UP:
                candidate = added.get(value, newest.get(value))
                if candidate is None or p - candidate > model.MAX_DISTANCE or trial[candidate] == triple[0]:
                    return False
            added[value] = p
        return True

    def group(k):
        start = len(block)
        following = words[order[k + 1]]
        block.extend(words[order[k]])
        for j in range(5):
            ending = list(following[:2]) if j == 4 else []
            for byte in rng.sample(range(256), 256):
                if j == 0 and byte_after.get(order[k]) == byte:
                    continue
                if fits(block + [byte] + ending, len(block) - 2, start):
                    break
            else:
                return False
            block.append(byte)
            newest[triple_hash(block[-3:])] = len(block) - 3
        newest[triple_hash((block[-2], block[-1], following[0]))] = len(block) - 2
        newest[triple_hash((block[-1], following[0], following[1]))] = len(block) - 1
        byte_after[order[k]] = block[start + 3]
        return True

    # A group that finds no bytes is drawn again, then with another word after it
    for k in range(N // 8):
        kept = dict(newest)
        for attempt in range(64):
            if group(k):
                break
            del block[8 * k:]
            newest = dict(kept)
            if attempt % 8 == 7:
                swap = rng.randrange(k + 2, min(k + 16, len(order)))
                order[k + 1], order[swap] = order[swap], order[k + 1]
        else:
            raise RuntimeError("literal timing block: no bytes for the group at %d" % (8 * k))
    return bytes(block)


def word_timing_block(seed):
    # Groups of sixteen bytes for depth 4: a five-byte word A and an
    # eleven-byte word B, from six of each. A's four previous copies are each
    # followed by another B, so A is a match of five with four candidates and
    # no full probe. B's previous copy is a full probe that extends to eleven
    # bytes, because another A follows it.
    rng = random.Random(seed)
    a_words = [[rng.getrandbits(8) for _ in range(5)] for _ in range(6)]
    b_words = [[rng.getrandbits(8) for _ in range(11)] for _ in range(6)]
    for words in (a_words, b_words):
        for word, first in zip(words, rng.sample(range(256), len(words))):
            word[0] = first

    pairs = []
    successors = {}
    a_after_b = {}
    for k in range(N // 16):
        a = k % 6
        following = (k + 1) % 6
        used = successors.setdefault(a, [])
        options = [b for b in range(6) if b not in used[-4:] and a_after_b.get(b) != following]
        options.sort(key=lambda b: max([i for i, x in enumerate(used) if x == b], default=-1))
        used.append(options[0])
        a_after_b[options[0]] = following
        pairs.append((a, options[0]))

    # Change word bytes until no other three bytes share a hash with a word's first three
    for _ in range(20000):
        block = []
        for a, b in pairs:
            block += a_words[a] + b_words[b]
        owners = {}
        for p in range(N - 2):
            owners.setdefault(triple_hash(block[p:p + 3]), set()).add(tuple(block[p:p + 3]))
        clashing = [word for word in a_words + b_words if len(owners[triple_hash(word[:3])]) > 1]
        if not clashing:
            return bytes(block)
        word = rng.choice(clashing)
        word[rng.randrange(1, len(word))] = rng.getrandbits(8)
    raise RuntimeError("word timing block: hashes still clash")


# Checks that each directed case covers what it is for

def matches(block, depth, **options):
    return [step for step in model.parse(block, depth, **options) if step.length]


def check_pattern(blocks):
    found = matches(blocks[0], 8)
    assert {step.distance for step in found} >= set(range(1, 8)), "periods 1 to 7"
    assert any(step.length == model.MAX_LENGTH for step in found), "258-byte limit"
    found = matches(blocks[1], 8)
    kinds = {((step.position - step.distance) % 4, step.full) for step in found}
    assert kinds == {(a, f) for a in range(4) for f in (False, True)}, "alignments %s" % sorted(kinds)
    assert any(step.length == model.MIN_LENGTH for step in found), "shortest match"


def check_distance(block, channel):
    near, far = DISTANCE_PLANTS[channel]
    found = [(step.position, step.length, step.distance) for step in matches(block, 8)]
    assert found == [(near + model.MAX_DISTANCE, 8, model.MAX_DISTANCE)], found
    assert not matches(block, 8, max_distance=model.MAX_DISTANCE - 1)
    wider = [(step.position, step.distance) for step in matches(block, 8, max_distance=model.MAX_DISTANCE + 1)]
    assert (far + model.MAX_DISTANCE + 1, model.MAX_DISTANCE + 1) in wider


def check_depths_differ(block, depths):
    tokens = [tuple(model.compress(block, depth)) for depth in depths]
    assert len(set(tokens)) == len(depths), "depths %s give equal tokens" % (depths,)


def check_literal_timing(block):
    for step in model.parse(block, 1):
        if not 2 * TIMING_WARM_UP <= step.position < N - 16:
            continue
        if step.position % 8 == 0:
            kind = (step.length, len(step.candidates), (step.position - step.distance) % 4)
            assert kind == (3, 1, 0), "word at %d: %s" % (step.position, kind)
        else:
            kind = (step.length, len(step.candidates), step.candidates[0].probe if step.candidates else None)
            assert step.position % 8 >= 3 and kind == (0, 1, 0), "byte at %d: %s" % (step.position, kind)


def check_word_timing(block):
    for step in model.parse(block, 4):
        if not 4 * TIMING_WARM_UP <= step.position < N - 32:
            continue
        kind = (step.position % 16, step.length, len(step.candidates), step.full)
        assert kind in ((0, 5, 4, False), (5, 11, 1, True)), "token at %d: %s" % (step.position, kind)


# Cases

def build_cases():
    cases = []

    def add(name, channel_blocks, depths):
        for channel, blocks in enumerate(channel_blocks):
            cases.append(("%s_ch%d" % (name, channel), blocks, depths))

    # workload: one continuous log a channel, cut into blocks
    workload = [sensor_log(0x5EED0, 0, 6 * N), sensor_log(0x5EED1, 1, 6 * N)]
    add("workload", [[log[k:k + N] for k in range(0, 6 * N, N)] for log in workload], [model.RESET_DEPTH] * 6)

    add("random", [[random_bytes(0xA11 + 16 * channel + k, N) for k in range(3)] for channel in (0, 1)], [model.RESET_DEPTH] * 3)

    add("constant", [[bytes(N), bytes([0x5A]) * N], [bytes([0xFF]) * N, bytes(N)]], [model.RESET_DEPTH] * 2)

    pattern = [[period_block(0x9A7 + channel), alignment_block(0xA16 + channel)] for channel in (0, 1)]
    for blocks in pattern:
        check_pattern(blocks)
    add("pattern", pattern, [model.RESET_DEPTH] * 2)

    distance = [[distance_block(0xD15 + channel, channel)] for channel in (0, 1)]
    for channel in (0, 1):
        check_distance(distance[channel][0], channel)
    add("distance", distance, [model.RESET_DEPTH])

    # depth: the same data at three depths, then a change of depth between blocks
    same = [[text_log(0xDE0 + channel, N), sensor_log(0xDE2 + channel, channel, N)] for channel in (0, 1)]
    for blocks in same:
        for block in blocks:
            check_depths_differ(block, (1, 8, 15))
    for depth in (1, 8, 15):
        add("depth%d" % depth, same, [depth] * 2)

    mixed = [[text_log(0xDE4 + channel, N), sensor_log(0xDE6 + channel, channel, N), text_log(0xDE8 + channel, N)]
             for channel in (0, 1)]
    for blocks in mixed:
        for block in blocks:
            check_depths_differ(block, (8, 2, 15))
    add("depthmix", mixed, [8, 2, 15])

    # timing: the cycle counts of the specification's section Walk timing
    timing = [[literal_timing_block(0x71A + channel), word_timing_block(0x71C + channel)] for channel in (0, 1)]
    for blocks in timing:
        check_literal_timing(blocks[0])
        check_word_timing(blocks[1])
    add("timing", timing, [1, 4])
    return cases


def render(cases):
    files = {}
    lines = ["# Generated by tests/cases/make_cases.py from fixed seeds. Do not edit the files of this folder.",
             "# case blocks depth-of-each-block"]
    for name, blocks, depths in cases:
        beats = []
        tokens = []
        for block, depth in zip(blocks, depths):
            words = model.compress(block, depth)
            assert model.decompress(words) == block
            beats += model.beats_from_bytes(block)
            tokens += words
        files[name + ".in.hex"] = "".join("%08x\n" % beat for beat in beats)
        files[name + ".tok.hex"] = "".join("%08x\n" % word for word in tokens)
        lines.append(" ".join([name, str(len(blocks))] + [str(depth) for depth in depths]))
    files["cases.txt"] = "\n".join(lines) + "\n"
    return files


def summary(cases):
    print("%-16s %6s %7s %8s %10s" % ("case", "blocks", "tokens", "matched", "ratio"))
    for name, blocks, depths in cases:
        words = 0
        matched = 0
        for block, depth in zip(blocks, depths):
            steps = model.parse(block, depth)
            words += len(steps) + 1
            matched += sum(step.length for step in steps)
        size = len(blocks) * N
        print("%-16s %6d %7d %7.1f%% %10.3f" % (name, len(blocks), words, 100.0 * matched / size, size / (4.0 * words)))


def main():
    parser = argparse.ArgumentParser(description="write or check the generated test cases")
    parser.add_argument("--check", action="store_true", help="compare the files on disk with a fresh run")
    parser.add_argument("--summary", action="store_true", help="print tokens and ratio of each case")
    args = parser.parse_args()

    cases = build_cases()
    files = render(cases)

    if args.check:
        stale = [name for name, text in sorted(files.items())
                 if not (HERE / name).exists() or (HERE / name).read_text() != text]
        for name in stale:
            print("stale or missing: tests/cases/%s" % name)
        return 1 if stale else 0

    for name, text in sorted(files.items()):
        (HERE / name).write_text(text)
    if args.summary:
        summary(cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
