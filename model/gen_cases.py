#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsp_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py tests/cases"

OP_TRANSFER = 0
OP_RESET = 1
OP_ARM = 2
OP_MARK = 3
OP_DRAIN = 4
OP_REPEAT = 5
OP_BEGIN = 6
OP_SCAN = 7
OP_END = 15

FLAG_ROW = 1
FLAG_MEASURE_FIRST = 2
FLAG_MEASURE_LAST = 4
FLAG_AT_WORD = 8
FLAG_MEETS_CLIP = 16
FLAG_ON_ACCESS = 32
FLAG_TEST_EXIT = 64

# What a reset armed on an access waits for: the kind of access at the pins
# of each memory in its set, and the kind of word on the east port
ACCESS_ANY = 0
ACCESS_READ = 1
ACCESS_WRITE = 2
WORD_ANY = 0
WORD_ROW = 1
WORD_READBACK = 2

# Readback flags. A LANES read may give 4 or 8. An ID read's line holds the
# block identifier with the revision byte as 00: the bench takes the revision
# from the model's revision file at run time, so that a revision step leaves
# the cases as they are.
READBACK_LANES = 1
READBACK_ID = 2

# A STATUS line with this flag holds the model's QUEUE_STALL in bit 6, which
# the bench must also find from the stalls that it sees. In a case that does
# not build its stalls, bit 6 is 0 and the bench alone decides it, because
# the stalls there depend on the lane count and on random reset times.
READBACK_STALL = 4

# First cycle after a row's last beat in which afe_ready is high, at 8 and 4 lanes
READY_AFTER_ROW = {8: 5, 4: 6}

SINE = [round(2047 * math.sin(2 * math.pi * j / 1024)) for j in range(1024)]


class Lcg:
    """64-bit LCG, so the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & ((1 << 64) - 1)

    def bits(self, count):
        value = 0
        for _ in range((count + 31) // 32):
            self.state = (self.state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
            value = (value << 32) | (self.state >> 32)
        return value & ((1 << count) - 1)

    def below(self, limit):
        return self.bits(32) % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def choice(self, items):
        return items[self.below(len(items))]

    def noise(self, spread):
        return sum(self.between(-spread, spread) for _ in range(3)) // 3


def clip12(x):
    return min(max(x, -2048), 2047)


def clip16(x):
    return min(max(x, -32768), 32767)


# Sample patterns

def touch_instants(rng, count, start, step, amplitudes, phases, noise=6):
    instants = []
    for i in range(count):
        theta = ((start + i * step) % 65536) >> 6
        samples = []
        for k in range(m.CHANNELS):
            wave = (amplitudes[k] * SINE[(theta + phases[k] + 256) % 1024]) >> 11
            samples.append(clip12(wave + rng.noise(noise)))
        instants.append(samples)
    return instants


def random_instants(rng, count, limit=2047):
    return [[rng.between(-limit - 1, limit) for _ in range(m.CHANNELS)] for _ in range(count)]


def constant_instants(samples, count):
    return [list(samples) for _ in range(count)]


def panel(rng, base=900, spread=400):
    amplitudes = [base + rng.between(-spread, spread) for _ in range(m.CHANNELS)]
    phases = [(k * 7 + rng.between(0, 40)) % 1024 for k in range(m.CHANNELS)]
    return amplitudes, phases


def touched(amplitudes, centre, width, depth):
    result = list(amplitudes)
    for k in range(m.CHANNELS):
        distance = abs(k - centre)
        if distance < width:
            result[k] = result[k] * (width * 8 - depth * (width - distance)) // (width * 8)
    return result


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = Lcg(seed)
        self.model = m.TspModel()
        self.entries = []
        self.row_words = []
        self.readbacks = []
        self.next_tag = 1
        self.estimate = 0
        self.in_segment = False
        self.counts = {"bursts": 0, "beats": 0, "packets": 0, "resets": 0}

        # Cycles since the latest row's last beat at each lane count, where known
        self.clock = None
        self.requests = 0
        self.last_tags = None

        # Set by a case that tells the model of each queue stall it builds
        self.stalls_known = False

    # Stimulus entries

    def emit(self, op, param=0, flags=0, cfg=0, data=0):
        if param >> 20:
            raise ValueError("parameter does not fit 20 bits")
        self.entries.append((op, param, flags, cfg, data))

    def advance(self, cfg, data, gap, at_word):
        """Count the transfer's cycle from the latest row's last beat, at 8 and
        at 4 lanes, while it is known. The bench takes a transfer at row word k
        exactly k cycles after the row's word 0 is on the east port. A later
        packet is taken after its gap, or once afe_ready rises after the last
        beat. The request queue cannot hold it back while fewer than 4 requests
        have come since the burst start, because the burst lasts at least 256
        cycles and empties the queue of older ones."""
        if at_word is not None:
            if self.last_tags is None:
                raise ValueError("a transfer at a row word needs a row before it")
            clock = {lanes: latency + at_word for lanes, latency in m.ROW_LATENCY.items()}
            if self.clock is not None and clock[8] <= self.clock[8]:
                raise ValueError(f"a transfer at row word {at_word} comes too late")
            self.clock = clock
        elif self.clock is not None and cfg and self.requests < 4:
            self.clock = {lanes: max(cycle + gap + 1, READY_AFTER_ROW[lanes])
                          for lanes, cycle in self.clock.items()}
        else:
            self.clock = None
        opcode = data >> 92 if cfg else 0
        if opcode in (m.OP_REGISTER_READ, m.OP_MEMORY_WRITE, m.OP_MEMORY_READ):
            self.requests += 1

        # The same case runs at 4 and 8 lanes, so a STATUS access must see the
        # same clipped words at both
        if opcode in (m.OP_REGISTER_WRITE, m.OP_REGISTER_READ) \
                and ((data >> 80) & 0xFF) == m.REG_STATUS and self.clock is not None:
            for word in self.model.clipped_cycles:
                seen = {lanes: latency + word - self.model.latency <= self.clock[lanes]
                        for lanes, latency in m.ROW_LATENCY.items()}
                if len(set(seen.values())) > 1:
                    raise ValueError("a STATUS access meets a clipped word in different cycles "
                                     "at 4 and 8 lanes")
        cycle = None if self.clock is None else self.clock[8]
        if opcode == m.OP_BURST_START and (data & 0x3F) < m.ROWS:
            self.clock = None
            self.requests = 0
        return cycle

    def transfer(self, cfg, data, gap=0, flags=0, at_word=None):
        cycle = self.advance(cfg, data, gap, at_word)
        rows, readbacks = self.model.accept(cfg, data, cycle)
        if rows:
            flags |= FLAG_ROW
            for row in rows:
                self.row_words += list(zip(row.tags, row.words))
            self.clock = dict.fromkeys(m.ROW_LATENCY, 0)
            self.last_tags = rows[-1].tags
        status_read = cfg and data >> 92 == m.OP_REGISTER_READ \
            and ((data >> 80) & 0xFF) == m.REG_STATUS
        for readback in readbacks:
            if status_read:
                if not self.stalls_known and readback.data & m.QUEUE_STALL:
                    raise ValueError("QUEUE_STALL set in a case that does not build its stalls")
                self.readbacks.append((READBACK_STALL if self.stalls_known else 0, readback.tag,
                                       readback.data))
            elif readback.ident:
                if readback.data != m.ID_VALUE:
                    raise ValueError(f"an ID read gave {readback.data:#x}, not {m.ID_VALUE:#x}")
                self.readbacks.append((READBACK_ID, readback.tag, readback.data & ~0xFF))
            else:
                self.readbacks.append((READBACK_LANES if readback.lanes else 0, readback.tag,
                                       readback.data))
        if flags & FLAG_MEETS_CLIP:
            if at_word is None or not 0 <= at_word + 1 < m.ROW_WORDS \
                    or not self.last_tags[at_word + 1] & 0x10:
                raise ValueError("a transfer marked to meet a clipped word is not followed by one")
        param = gap
        if at_word is not None:
            flags |= FLAG_AT_WORD
            param = at_word & 0xFFFFF
        self.emit(OP_TRANSFER, param, flags, cfg, data)
        self.estimate += 2 * (gap + 1) + (10 if rows else 0)
        if cfg:
            self.counts["packets"] += 1
            if (data >> 92) in (m.OP_MEMORY_WRITE, m.OP_MEMORY_READ):
                self.estimate += 60
        else:
            self.counts["beats"] += 1
        return rows

    def filler(self):
        return 0 if self.rng.chance(1, 4) else self.rng.bits(96)

    def tag(self):
        tag = self.next_tag
        self.next_tag = self.next_tag % 0xFFF + 1
        return tag

    # Packets

    def write_register(self, address, value, gap=0, at_word=None, flags=0):
        self.transfer(1, m.register_write(address, value, self.filler()), gap, flags, at_word)

    def read_register(self, address, gap=0, tag=None, at_word=None):
        tag = self.tag() if tag is None else tag
        self.transfer(1, m.register_read(address, tag, self.filler()), gap, at_word=at_word)

    def write_memory(self, memory, address, word, gap=0):
        self.transfer(1, m.memory_write(memory, address, word, self.filler()), gap)

    def read_memory(self, memory, address, gap=0):
        self.transfer(1, m.memory_read(memory, address, self.tag(), self.filler()), gap)

    def start(self, row, gap=0):
        self.counts["bursts"] += 1
        self.transfer(1, m.burst_start(row, self.filler()), gap)

    def write_codes(self, codes):
        for v, code in enumerate(codes):
            self.write_register(m.REG_PHASE_CODE + v, code | (self.rng.bits(22) << 10))

    def write_settings(self, start, step, codes, control):
        """A 64-beat burst length, the NCO's start and step, the phase codes
        and CONTROL, in that order"""
        self.write_register(m.REG_BURST_LENGTH, 64)
        self.write_register(m.REG_NCO_START, start)
        self.write_register(m.REG_NCO_STEP, step)
        self.write_codes(codes)
        self.write_register(m.REG_CONTROL, control)

    def write_baselines(self, row, values, gap=0):
        for w in range(m.ROW_WORDS):
            self.write_memory(m.BASELINE, 8 * row + w, m.pack16(values[4 * w:4 * w + 4]), gap)

    # Bursts

    def burst(self, row, instants, gap=0, start_gap=0, inserts=None, flags=None):
        """Send a burst. gap is a number or a function of the beat index;
        inserts maps a beat index to actions sent before that beat."""
        self.start(row, start_gap)
        beats = [beat for samples in instants for beat in m.instant_beats(samples)]
        rows = []
        for index, beat in enumerate(beats):
            for action in (inserts or {}).get(index, []):
                action()
            beat_gap = gap(index) if callable(gap) else gap
            beat_flags = (flags or {}).get(index, 0)
            rows += self.transfer(0, beat, beat_gap, beat_flags)
        return rows

    def beats(self, instants, gap=0, count=None):
        beats = [beat for samples in instants for beat in m.instant_beats(samples)]
        for beat in beats[:count]:
            self.transfer(0, beat, gap)

    # Control entries

    def drain(self, idle=16):
        self.emit(OP_DRAIN, idle)
        self.estimate += 4 * 80 + idle
        self.model.settle()
        self.clock = None

    def reset(self, length=2):
        if self.in_segment:
            raise ValueError("a fixed reset inside a reset segment")
        self.drain()
        self.emit(OP_RESET, length)
        self.estimate += length + 4
        self.counts["resets"] += 1
        self.model.reset(quiet=True)

    def arm(self, earliest, latest):
        self.clock = None
        self.emit(OP_ARM, 0, 0, 0, earliest | (latest << 20))
        self.estimate += latest + 8
        self.in_segment = True
        self.counts["resets"] += 1

    def arm_on_access(self, offset, memories, access, word, earliest, latest, at_word=False):
        """Arm a reset that the bench asserts offset eighths of a cycle after a
        rising edge, in the first cycle from earliest to latest with a word of
        the kind on the east port. The cycles count from the arm, or with
        at_word from the latest row's word 0 and signed. The window must put
        that cycle where every memory of the set has an access of the kind at
        its pins, which the bench checks where it watches the pins."""
        if not 0 < offset < 8 or offset == 4:
            raise ValueError("a reset offset lies between the edges, in eighths of a cycle")
        if at_word and self.last_tags is None:
            raise ValueError("a window from a row word needs a row before it")
        mask = sum(1 << memory for memory in memories)
        data = (earliest & 0xFFFFF) | ((latest & 0xFFFFF) << 20) | (offset << 40) | (mask << 44) \
            | (access << 48) | (word << 50)
        self.clock = None
        self.emit(OP_ARM, 0, FLAG_ON_ACCESS | (FLAG_AT_WORD if at_word else 0), 0, data)
        self.estimate += latest + 60
        self.in_segment = True
        self.counts["resets"] += 1

    def arm_test_exit(self, earliest, latest, hold=2):
        """Arm the exit from test mode: in the first cycle from earliest to latest,
        counted signed from the latest row's word 0, with a clipped row word on
        the east port, the bench stops clk_core low, enters test mode, asserts
        rst_core_n and leaves test mode. The reset is then held for hold cycles
        after the clock starts again."""
        if self.last_tags is None:
            raise ValueError("a window from a row word needs a row before it")
        if not [w for w in range(m.ROW_WORDS) if earliest <= w <= latest and self.last_tags[w] & 0x10]:
            raise ValueError("no clipped row word in the window of the exit from test mode")
        if not 2 <= hold <= 255:
            raise ValueError("rst_core_n is held for 2 to 255 cycles")
        data = (earliest & 0xFFFFF) | ((latest & 0xFFFFF) << 20) | (hold << 40)
        self.clock = None
        self.emit(OP_ARM, 0, FLAG_TEST_EXIT | FLAG_AT_WORD, 0, data)
        self.estimate += latest + 60
        self.in_segment = True
        self.counts["resets"] += 1

    def mark(self):
        self.emit(OP_MARK)
        self.in_segment = False
        self.model.reset(quiet=False)
        self.clock = None

    def scan(self, cycles, packets):
        """Offer packets in test mode; the bench then resets, so none may take effect."""
        self.drain()
        self.emit(OP_SCAN, cycles, 0, 0, len(packets))
        for packet in packets:
            self.emit(OP_TRANSFER, 0, 0, 1, packet)
        self.estimate += cycles + 8
        self.counts["resets"] += 1
        self.model.reset(quiet=True)

    def repeat(self, beat, count):
        for _ in range(count):
            rows, readbacks = self.model.accept(0, beat)
            if rows or readbacks:
                raise ValueError("repeated beats must be dropped")
        self.emit(OP_REPEAT, count, 0, 0, beat)
        self.clock = None
        self.estimate += 2 * count
        self.counts["beats"] += count

    def prologue(self):
        self.emit(OP_RESET, 4)
        self.estimate += 8
        self.read_register(m.REG_LANES)
        self.read_register(m.REG_ID)
        self.drain()

    # Row planning

    def preview(self, row, instants, start, step, codes):
        return m.compute_row(row, instants, start, step, codes, [0] * 8, None, False)

    def baseline_near(self, preview, spread=40):
        return [clip16(y + self.rng.between(-spread, spread)) for y in preview.y]

    def baseline_limits(self, preview, image_words=None):
        """Baselines that put each channel's result on or just past a limit."""
        if image_words is None:
            previous = [0] * m.CHANNELS
            targets = (32767, 32768, 32769, -32768, -32769, -32770, 0)
        else:
            previous = [value for word in image_words for value in m.unpack16(word)]
            targets = (65533, 65534, 65535, -65536, -65537, -65538, 1, -1)
        values = []
        for k, y in enumerate(preview.y):
            choices = [y + previous[k] - target for target in targets
                       if -32768 <= y + previous[k] - target <= 32767]
            values.append(choices[k % len(choices)] if choices else clip16(y))
        return values

    def baseline_targets(self, preview, targets, averaged=False):
        """Baselines, and previous image values for an averaged row, that give every
        channel its target a_k. A target is reached only from a y_k of its own sign."""
        baselines = []
        previous = []
        for k, (y, target) in enumerate(zip(preview.y, targets)):
            if averaged:
                total = 2 * target - self.rng.below(2)
                image = clip16((total - y) // 2)
            else:
                total = target
                image = 0
            baseline = y + image - total
            if not -32768 <= baseline <= 32767:
                raise ValueError(f"channel {k}: a_k = {target} is out of reach from y_k = {y}")
            baselines.append(baseline)
            previous.append(image)
        return baselines, previous

    # Output files

    def write(self, folder):
        if self.in_segment:
            raise ValueError("reset segment left open")
        self.emit(OP_END)
        watchdog = 2 * self.estimate + 4000
        begin = (OP_BEGIN, 0, 0, 0,
                 watchdog | (len(self.row_words) << 32) | (len(self.readbacks) << 64))
        header = f"// Generated by {COMMAND}\n"
        with open(os.path.join(folder, self.name + ".stim"), "w") as stream:
            stream.write(header)
            for op, param, flags, cfg, data in [begin] + self.entries:
                stream.write(f"{op:x}{param:05x}{(flags << 1) | cfg:02x}{data:024x}\n")
        with open(os.path.join(folder, self.name + ".rows"), "w") as stream:
            stream.write(header)
            for tag, data in self.row_words:
                stream.write(f"{tag:04x}{data:016x}\n")
        with open(os.path.join(folder, self.name + ".rdbk"), "w") as stream:
            stream.write(header)
            for flags, tag, data in self.readbacks:
                stream.write(f"{flags:x}{tag:04x}{data:016x}\n")
        return watchdog


# Tuning helpers for arithmetic corners

def projection_ties(case, frame_i, frame_q, codes, values, negative):
    codes = list(codes)
    for v in values:
        candidates = []
        for code in range(1024):
            c, s = m.coefficients(code)
            x = frame_i[v] * c + frame_q[v] * s
            if x & 0x1FF == 0x100 and (x < 0) == negative:
                candidates.append(code)
        if candidates:
            codes[v] = case.rng.choice(candidates)
    return codes


def tune_closing_error(case, frame_i, frame_q, codes, target):
    codes = list(codes)

    def contribution(v, code):
        c, s = m.coefficients(code)
        sign = -1 if v == m.CHANNELS else 1
        return sign * m.rnd(frame_i[v] * c + frame_q[v] * s, 9)

    def error():
        return m.project(frame_i, frame_q, codes)[2]

    # Approach the target one code at a time
    for _ in range(400):
        if abs(error() - target) < 64:
            break
        v = case.rng.below(m.VALUES)
        base = error() - contribution(v, codes[v])
        codes[v] = min(range(1024), key=lambda code: abs(base + contribution(v, code) - target))

    # Close the last steps with pairs of codes, since one code moves the error in steps of 3 or more
    for v in range(m.VALUES):
        moves = {}
        for code in range(1024):
            moves.setdefault(contribution(v, code) - contribution(v, codes[v]), code)
        for u in range(m.VALUES):
            if u == v:
                continue
            need = target - error()
            for code in range(1024):
                rest = need - (contribution(u, code) - contribution(u, codes[u]))
                if rest in moves:
                    codes[u] = code
                    codes[v] = moves[rest]
                    if error() != target:
                        raise RuntimeError("closing error tuning is inconsistent")
                    return codes
    raise RuntimeError(f"closing error {target} not reached")


def tie_instants(case, count):
    """Differences of 32 times an odd number at cos 30 and sin 6 put every
    accumulator of a 64-instant burst on a rounding tie."""
    samples = []
    x = 32 * case.rng.choice([-5, -3, -1, 1, 3, 5])
    for _ in range(m.CHANNELS):
        samples.append(x)
        step = 32 * case.rng.choice([-3, -1, 1, 3])
        x = x + step if -1900 < x + step < 1900 else x - step
    return constant_instants(samples, count)


def extreme_instants(count, sign=1, rng=None):
    samples = [2047 if k % 2 == 0 else -2048 for k in range(m.CHANNELS)]
    if rng is not None:
        samples[20:] = [rng.between(-2048, 2047) for _ in range(12)]
    if sign < 0:
        samples = [-1 - s for s in samples]
    return constant_instants(samples, count)


# Runs

def workload():
    case = Case("workload", 1)
    rng = case.rng
    case.prologue()
    rows = list(range(14))
    start, step = 0x00A5, 0x0817
    codes = [(300 + 9 * v + rng.between(0, 20)) % 1024 for v in range(m.VALUES)]
    amplitudes, phases = panel(rng)
    case.write_register(m.REG_NCO_START, start)
    case.write_register(m.REG_NCO_STEP, step)
    case.write_codes(codes)
    for row in rows:
        calibration = case.preview(row, touch_instants(Lcg(row), 64, start, step, amplitudes,
                                                       phases), start, step, codes)
        case.write_baselines(row, case.baseline_near(calibration, 12))
    case.write_register(m.REG_CONTROL, 1)
    case.drain()

    # Measure one 256-instant burst with valid held high
    case.write_register(m.REG_BURST_LENGTH, 256)
    instants = touch_instants(rng, 256, start, step, amplitudes, phases)
    flags = {0: FLAG_MEASURE_FIRST, 1023: FLAG_MEASURE_LAST}
    case.burst(0, instants, flags=flags)
    case.write_register(m.REG_BURST_LENGTH, 64)

    # Stream three frames of rows with a moving touch
    for frame in range(3):
        for row in rows:
            centre = (4 * frame + row) % m.CHANNELS
            frame_amplitudes = touched(amplitudes, centre, 4, 5 if row % 3 else 0)
            instants = touch_instants(rng, 64, start, step, frame_amplitudes, phases)
            inserts = {}
            if row % 5 == 2:
                inserts[rng.between(1, 250)] = [lambda: case.read_register(m.REG_STATUS)]
            case.burst(row, instants, inserts=inserts)
    case.read_register(m.REG_DROPPED_BEATS)
    case.read_register(m.REG_STATUS)
    case.drain()
    return case


def pacing():
    case = Case("pacing", 2)
    rng = case.rng
    case.prologue()
    start, step = 0x1234, 0x0CC7
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    amplitudes, phases = panel(rng, 1200, 500)
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_START, start)
    case.write_register(m.REG_NCO_STEP, step)
    case.write_codes(codes)
    rows = list(range(20, 28))
    for row in rows:
        calibration = case.preview(row, touch_instants(Lcg(100 + row), 64, start, step,
                                                       amplitudes, phases), start, step, codes)
        case.write_baselines(row, case.baseline_near(calibration, 200))
    case.write_register(m.REG_CONTROL, 1)
    case.drain()

    # Paced, one beat in four cycles
    for row in rows:
        instants = touch_instants(rng, 64, start, step, touched(amplitudes, row, 3, 6), phases)
        case.burst(row, instants, gap=3, start_gap=3)

    # Clumped, valid always high
    for row in rows:
        instants = touch_instants(rng, 64, start, step, amplitudes, phases)
        case.burst(row, instants)

    # Irregular, with long pauses before the last beat
    for row in rows:
        instants = touch_instants(rng, 64, start, step, touched(amplitudes, 31 - row, 5, 7),
                                  phases)
        pause = rng.between(20, 90)
        case.burst(row, instants, start_gap=rng.between(0, 9),
                   gap=lambda index, pause=pause: pause if index == 255 else
                   rng.choice([0, 0, 0, 1, 2, 3, 5, 8]))
    case.read_register(m.REG_STATUS)
    case.drain()
    return case


def config():
    case = Case("config", 3)
    rng = case.rng
    case.prologue()
    start, step = 0x04F1, 0x0A93
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    amplitudes, phases = panel(rng, 1000, 600)
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_START, start)
    case.write_register(m.REG_NCO_STEP, step)
    case.write_codes(codes)
    for row in range(10, 18):
        case.write_baselines(row, [rng.between(-3000, 3000) for _ in range(32)])
    case.drain()

    def frame():
        return touch_instants(rng, 64, 0, step, touched(amplitudes, rng.below(32), 4, 6),
                              phases, 12)

    # Register reads and writes in mid-burst
    inserts = {
        5: [lambda: case.write_register(m.REG_NCO_START, 0x9C5B | 0xABCD0000),
            lambda: case.write_register(m.REG_NCO_STEP, 0x1CB9)],
        6: [lambda: case.read_register(m.REG_NCO_START),
            lambda: case.read_register(m.REG_STATUS)],
        100: [lambda: case.write_register(m.REG_BURST_LENGTH, 96),
              lambda: case.read_register(m.REG_BURST_LENGTH)],
        130: [lambda: case.write_register(m.REG_PHASE_CODE + 3, 700),
              lambda: case.write_register(m.REG_CONTROL, 1)],
        131: [lambda: case.read_register(m.REG_PHASE_CODE + 3)],
    }
    case.burst(10, frame(), inserts=inserts)

    # Packets in the second priming cycle and right after flush
    case.start(11)
    case.write_register(m.REG_PHASE_CODE + 7, 0x155)
    case.read_register(m.REG_STATUS)
    case.beats(touch_instants(rng, 96, 0x9C5B, 0x1CB9, amplitudes, phases))
    case.write_register(m.REG_PHASE_CODE + 8, 0x2AA)
    case.read_register(m.REG_PHASE_CODE + 8)
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_START, start)
    case.write_register(m.REG_NCO_STEP, step)
    case.start(12)
    case.read_memory(m.BASELINE, 8 * 12 + 3)
    case.beats(frame())
    case.start(13, gap=2)
    case.write_memory(m.IMAGE, 8 * 13, 0x1234)
    case.beats(frame())

    # DR-4: a phase code in the last instant, then a back-to-back burst
    last = 255
    inserts = {
        last - 2: [lambda: case.write_register(m.REG_PHASE_CODE + 20, 0x3C1)],
        last: [lambda: case.write_register(m.REG_PHASE_CODE + 32, 0x0F0),
               lambda: case.write_register(m.REG_CONTROL, 0)],
    }
    case.burst(14, frame(), inserts=inserts)
    case.write_register(m.REG_PHASE_CODE + 21, 0x111)
    case.burst(15, frame())
    case.burst(14, frame(), start_gap=1)

    # Readbacks against row words during reintegration
    case.write_register(m.REG_CONTROL, 1)
    case.burst(16, frame())
    case.read_register(m.REG_ID)
    case.read_register(m.REG_CONTROL, gap=20)
    for gap in (12, 0, 0, 0, 0, 0, 1, 0, 2):
        case.read_register(m.REG_PHASE_CODE + rng.below(33), gap=gap)
    case.burst(17, frame())
    for gap in (30, 0, 0):
        case.read_memory(m.FRAME_I, 9 * 17 + rng.below(9), gap=gap)
        case.read_register(m.REG_STATUS)
    for gap in (2, 0, 0, 0, 0, 0):
        case.read_memory(m.IMAGE, 8 * 17 + rng.below(8), gap=gap)
    case.drain()

    # Projection ties, then a closing error on a rounding tie
    case.write_register(m.REG_BURST_LENGTH, 256)
    case.write_register(m.REG_NCO_START, 0)
    case.write_register(m.REG_NCO_STEP, 0x0400)
    case.write_register(m.REG_CONTROL, 0)
    big = touch_instants(rng, 256, 0, 0x0400, [1900 - 30 * k for k in range(32)],
                         [(512 * k + 90 + 5 * k) % 1024 for k in range(32)], 3)
    preview = case.preview(10, big, 0, 0x0400, [0] * 33)
    tied = projection_ties(case, preview.frame_i, preview.frame_q, codes, range(0, 33, 2), False)
    tied = projection_ties(case, preview.frame_i, preview.frame_q, tied, range(1, 33, 2), True)
    case.write_codes(tied)
    case.burst(10, big)
    tuned = tune_closing_error(case, preview.frame_i, preview.frame_q, codes, 32768)
    case.write_codes(tuned)
    case.burst(11, big)
    tuned = tune_closing_error(case, preview.frame_i, preview.frame_q, codes, -32768)
    case.write_codes(tuned)
    case.burst(12, big)

    # Results on and past the output limits, plain and averaged
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_STEP, step)
    case.write_codes(codes)
    instants = frame()
    preview = case.preview(13, instants, 0, step, codes)
    case.write_baselines(13, case.baseline_limits(preview))
    case.burst(13, instants)
    case.write_register(m.REG_CONTROL, 1)
    instants = frame()
    preview = case.preview(13, instants, 0, step, codes)
    image = case.model.memories[m.IMAGE][8 * 13:8 * 13 + 8]
    case.write_baselines(13, case.baseline_limits(preview, image))
    case.burst(13, instants)
    case.drain()

    # Status, unknown packets and undefined bits
    case.read_register(m.REG_STATUS)
    case.write_register(m.REG_STATUS, 0xFFFFFFE0)
    case.read_register(m.REG_STATUS)
    case.write_register(m.REG_ID, 0xFFFFFFFF)
    case.write_register(m.REG_LANES, 0)
    case.read_register(m.REG_ID)
    case.read_register(m.REG_LANES)
    case.read_register(m.REG_STATUS)
    for address in (0x08, 0x3F, 0x61, 0xFF):
        case.read_register(address)
        case.read_register(m.REG_STATUS)
        case.write_register(m.REG_STATUS, m.BAD_PACKET)
        case.write_register(address, 0xFFFFFFFF)
        case.read_register(m.REG_STATUS)
        case.write_register(m.REG_STATUS, m.BAD_PACKET | 0xFFFFFF00)
    for opcode in (0, 6, 7, 15):
        case.transfer(1, m.raw_packet(opcode, rng.bits(92)))
        case.read_register(m.REG_STATUS)
        case.write_register(m.REG_STATUS, 0xF)
    case.write_register(m.REG_CONTROL, 0xFFFFFFFF)
    case.write_register(m.REG_NCO_START, 0xFFFFFFFF)
    case.write_register(m.REG_PHASE_CODE + 32, 0xFFFFFFFF)
    for address in (m.REG_CONTROL, m.REG_NCO_START, m.REG_PHASE_CODE + 32, m.REG_STATUS):
        case.read_register(address)
    case.drain()
    return case


def memory():
    case = Case("memory", 4)
    rng = case.rng
    case.prologue()
    start, step = 0x20E3, 0x06B1
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    amplitudes, phases = panel(rng, 800, 300)
    rows = list(range(40, 46))
    case.write_settings(start, step, codes, 1)
    for row in rows:
        calibration = case.preview(row, touch_instants(Lcg(200 + row), 64, start, step,
                                                       amplitudes, phases), start, step, codes)
        case.write_baselines(row, case.baseline_near(calibration, 300))
        for w in range(m.FRAME_WORDS):
            case.write_memory(m.FRAME_I, 9 * row + w, rng.bits(64))
            case.write_memory(m.FRAME_Q, 9 * row + w, rng.bits(64))
        for w in range(m.ROW_WORDS):
            case.write_memory(m.IMAGE, 8 * row + w, rng.bits(64))
    for address in (0, 447, 448, 503, 504, 511):
        for memory in range(4):
            case.write_memory(memory, address, rng.bits(64))
    case.read_memory(m.IMAGE, 511)
    case.drain()

    def frame():
        return touch_instants(rng, 64, start, step, touched(amplitudes, rng.below(32), 3, 6),
                              phases)

    def random_access(row):
        memory = rng.below(4)
        if memory < 2:
            address = 9 * row + rng.below(9)
        else:
            address = 8 * row + rng.below(8)
        if rng.chance(1, 2):
            case.read_memory(memory, address)
        else:
            case.write_memory(memory, address, rng.bits(64))

    for rnd in range(3):
        for index, row in enumerate(rows):
            base = 8 * row
            inserts = {
                0: [lambda row=row: case.read_memory(m.FRAME_I, 9 * row + 2),
                    lambda row=row: case.read_memory(m.FRAME_Q, 9 * row + 8)],
                37: [lambda row=row: random_access(row) for _ in range(6)],
                200: [lambda base=base: case.write_memory(m.BASELINE, base + 3,
                                                          rng.bits(64) & 0x0FFF0FFF0FFF0FFF),
                      lambda base=base: case.read_memory(m.BASELINE, base + 3)],
                253: [lambda base=base: case.write_memory(m.IMAGE, base + 5, rng.bits(64)),
                      lambda base=base: case.read_memory(m.IMAGE, base + 5),
                      lambda base=base: case.write_memory(m.IMAGE, base + 6, 0),
                      lambda base=base: case.read_memory(m.IMAGE, base + 6)],
            }
            case.burst(row, frame(), inserts=inserts)

            # Three requests queued, then packets that are not requests
            if rnd == 0:
                for w in range(3):
                    case.write_memory(m.FRAME_Q, 9 * row + w, rng.bits(64))
                case.write_register(m.REG_CONTROL, 1)
                case.start(63)
                case.transfer(1, m.raw_packet(9, rng.bits(92)))
                case.write_register(m.REG_STATUS, m.BAD_PACKET | m.ROW_REJECTED)
                case.drain(0)

            # Three readbacks owed behind the row words, then a packet that owes none
            if rnd == 2:
                case.read_register(m.REG_CONTROL, gap=42)
                case.read_register(m.REG_STATUS)
                case.read_register(m.REG_BURST_LENGTH)
                case.write_register(m.REG_NCO_STEP, step)
                case.write_memory(m.IMAGE, 8 * row + 7, rng.bits(64))
                case.drain(0)

            # Requests back to back while the row holds the memories and the east port
            following = rows[(index + 1) % len(rows)]
            for w in (0, 8, 4):
                case.read_memory(m.FRAME_I, 9 * row + w)
                case.read_memory(m.FRAME_Q, 9 * row + w)
            case.read_memory(m.IMAGE, base)
            case.write_memory(m.IMAGE, base + 7, rng.bits(64))
            case.read_memory(m.IMAGE, base + 7)
            case.read_register(m.REG_STATUS)
            case.write_memory(m.BASELINE, 8 * following + 1, rng.bits(64) & 0x00FF00FF00FF00FF)
            case.read_memory(m.BASELINE, 8 * following + 1)
            case.write_memory(m.FRAME_I, 9 * row + 3, rng.bits(64))
            case.write_memory(m.FRAME_Q, 9 * row + 3, rng.bits(64))
            case.read_memory(m.FRAME_I, 9 * row + 3)
            case.read_memory(rng.below(4), rng.choice([0, 511, 448, 504]))
            case.write_memory(rng.below(4), rng.choice([0, 511, 448, 504]), rng.bits(64))
            if rnd == 1:
                case.drain(0)

    # DR-7: test mode writes no memory word
    case.read_memory(m.IMAGE, 8 * rows[0])
    targets = [(m.BASELINE, 8 * row + w) for row in rows[:2] for w in range(8)]
    targets += [(m.IMAGE, 8 * rows[2] + w) for w in range(8)]
    targets += [(m.FRAME_I, 9 * rows[3] + w) for w in range(9)]
    packets = [m.memory_write(memory, address, rng.bits(64)) for memory, address in targets]
    packets += [m.register_write(m.REG_CONTROL, 0), m.burst_start(rows[0])]
    case.scan(300, packets)
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_START, start)
    case.write_register(m.REG_NCO_STEP, step)
    case.write_codes(codes)
    for memory, address in targets:
        case.read_memory(memory, address)
    case.burst(rows[0], frame())
    case.burst(rows[1], frame())
    case.drain()
    return case


def framing():
    case = Case("framing", 5)
    rng = case.rng
    case.prologue()
    rows = (0, 1, 5, 30, 54, 55)
    for row in rows:
        case.write_baselines(row, [rng.between(-20000, 20000) for _ in range(32)])
    case.read_memory(m.BASELINE, 0)

    # DR-5: the first burst after reset starts at a phase of its own
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_START, 0x5A7F)
    case.write_register(m.REG_NCO_STEP, 0x0D81)
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    case.write_codes(codes)
    case.burst(5, random_instants(rng, 64, 1500))
    end_phase = (0x5A7F + 64 * 0x0D81) % 65536
    case.write_register(m.REG_NCO_START, (end_phase + 0x8000) % 65536)
    case.write_register(m.REG_NCO_STEP, 0xF3C5)
    case.burst(30, random_instants(rng, 64, 1500))

    # DR-1: only the last instant is non-zero
    case.write_register(m.REG_NCO_START, 0x0C3D)
    case.write_register(m.REG_NCO_STEP, 0x2481)
    instants = constant_instants([0] * 32, 63) + random_instants(rng, 1)
    case.burst(54, instants)
    instants = constant_instants([0] * 32, 63) + [[2047 if k % 3 else -2048 for k in range(32)]]
    case.burst(55, instants, gap=1)

    # Rounding ties in every accumulator
    case.write_register(m.REG_NCO_START, 0x0800)
    case.write_register(m.REG_NCO_STEP, 0)
    case.burst(0, tie_instants(case, 64))
    case.burst(1, tie_instants(case, 64))

    # DR-8: burst-length limits
    for value in (63, 64, 1024, 1025):
        case.write_register(m.REG_BURST_LENGTH, value)
        case.read_register(m.REG_BURST_LENGTH)
        case.read_register(m.REG_STATUS)
        case.write_register(m.REG_STATUS, m.LENGTH_REJECTED)
    for value in (0, 1, 1536, 2047):
        case.write_register(m.REG_BURST_LENGTH, value)
    case.read_register(m.REG_BURST_LENGTH)
    # Bits above the field are ignored: 0x1000 reads as 0 (rejected), 0x840 as 64
    case.write_register(m.REG_BURST_LENGTH, 0x1000)
    case.write_register(m.REG_BURST_LENGTH, 0x8000_0840)
    case.read_register(m.REG_BURST_LENGTH)
    case.read_register(m.REG_STATUS)
    case.write_register(m.REG_STATUS, 0xF)
    case.write_register(m.REG_NCO_START, 0)
    case.write_register(m.REG_NCO_STEP, 0x8000)
    big = [samples if i % 2 == 0 else [-1 - s for s in samples]
           for i, samples in enumerate(extreme_instants(1024, rng=rng))]
    preview = case.preview(55, big, 0, 0x8000, [0] * 33)
    tuned = tune_closing_error(case, preview.frame_i, preview.frame_q, [0] * 33, -131072)
    case.write_codes(tuned)
    case.burst(55, big)
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_STEP, 0x0000)
    case.write_codes([512] * 33)
    case.burst(0, extreme_instants(64, -1))
    case.write_codes(codes)
    case.write_register(m.REG_NCO_STEP, 0x0D81)

    # Second review (c): burst-start packets inside an open burst
    for position in (0, 1, 4 * 7 + 2, 4 * 64 - 1):
        case.start(rng.choice(rows))
        case.beats(random_instants(rng, 64, 600), count=position)
        case.burst(rng.choice(rows), random_instants(rng, 64, 900), start_gap=rng.below(3))
        case.read_register(m.REG_STATUS)
        case.write_register(m.REG_STATUS, m.BURST_ABANDONED)
    case.start(1)
    case.start(1)
    case.start(1)
    case.burst(1, random_instants(rng, 64, 2047))

    # Rejected rows inside and outside a burst
    inserts = {100: [lambda: case.start(56), lambda: case.start(63)],
               101: [lambda: case.read_register(m.REG_STATUS)]}
    case.burst(30, random_instants(rng, 64, 1000), inserts=inserts)
    case.read_register(m.REG_STATUS)
    case.write_register(m.REG_STATUS, m.ROW_REJECTED | m.BURST_ABANDONED)
    case.start(62)
    case.beats(random_instants(rng, 2, 100), count=5)
    case.read_register(m.REG_DROPPED_BEATS)
    case.read_register(m.REG_STATUS)
    case.write_register(m.REG_DROPPED_BEATS, 0)
    case.read_register(m.REG_DROPPED_BEATS)

    # Dropped-beat counter saturation
    case.repeat(m.pack_beat([5, -5, 7, -7, 9, -9, 11, -11]), 65534)
    case.read_register(m.REG_DROPPED_BEATS)
    case.repeat(0, 3)
    case.read_register(m.REG_DROPPED_BEATS)
    case.write_register(m.REG_DROPPED_BEATS, 0xFFFFFFFF)
    case.read_register(m.REG_DROPPED_BEATS)
    case.burst(55, random_instants(rng, 64, 2047), gap=lambda index: index % 2)
    case.read_register(m.REG_DROPPED_BEATS)
    case.drain()
    return case


def first_frame():
    case = Case("first_frame", 6)
    rng = case.rng
    case.prologue()
    start, step = 0x01C3, 0x0979
    codes = [(600 + 5 * v + rng.between(0, 30)) % 1024 for v in range(m.VALUES)]
    amplitudes, phases = panel(rng)

    def setup():
        case.write_settings(start, step, codes, 1)

    def frame(row):
        return touch_instants(rng, 64, start, step, touched(amplitudes, row % 32, 3, 4), phases)

    setup()
    for row in range(m.ROWS):
        calibration = case.preview(row, touch_instants(Lcg(300 + row), 64, start, step,
                                                       amplitudes, phases), start, step, codes)
        case.write_baselines(row, case.baseline_near(calibration, 60))
    case.read_memory(m.BASELINE, 8 * m.ROWS - 1)

    # Leave images of an earlier frame in the image memory
    stale = list(range(31, 41)) + list(range(0, 6))
    for row in stale + stale[:4]:
        case.burst(row, frame(row))

    # Second review (b): rows 31 to 55, then 0 to 30, after a reset
    case.reset(2)
    setup()
    for row in list(range(31, 56)) + list(range(0, 31)):
        case.burst(row, frame(row))
    for row in (31, 40, 55, 0, 30, 6):
        case.burst(row, frame(row))
    case.read_register(m.REG_STATUS)
    case.drain()
    return case


def reset():
    case = Case("reset", 7)
    rng = case.rng
    case.prologue()
    rows = (2, 3, 50, 51)
    start, step = 0x03D9, 0x0B8B
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    amplitudes, phases = panel(rng, 1000, 500)
    for row in rows:
        calibration = case.preview(row, touch_instants(Lcg(400 + row), 64, start, step,
                                                       amplitudes, phases), start, step, codes)
        case.write_baselines(row, case.baseline_near(calibration, 100))
    case.read_memory(m.BASELINE, 8 * 51 + 7)
    case.drain()

    def setup(average=1):
        case.write_register(m.REG_BURST_LENGTH, 64)
        case.write_register(m.REG_NCO_START, start)
        case.write_register(m.REG_NCO_STEP, step)
        case.write_codes(codes[:8] + [rng.below(1024) for _ in range(25)])
        case.write_register(m.REG_CONTROL, average)

    def frame(row):
        return touch_instants(rng, 64, start, step, touched(amplitudes, row % 32, 3, 5), phases)

    # DR-6: reset in mid-burst, then the AFE finishes its old burst
    setup()
    case.arm(150, 150)
    case.burst(2, frame(2))
    case.mark()
    case.beats(frame(2), count=4 * 40 + 2)
    case.read_register(m.REG_DROPPED_BEATS)
    setup()
    case.burst(2, frame(2))
    case.burst(3, frame(3))
    case.read_register(m.REG_DROPPED_BEATS)
    case.read_register(m.REG_STATUS)
    case.drain()

    # Resets at points drawn from the seed
    for segment in range(8):
        case.arm(1, 900)
        kind = segment % 5
        if kind == 0:
            case.beats(frame(3), count=rng.between(1, 12))
        elif kind == 1:
            case.read_register(m.REG_STATUS)
        elif kind == 2:
            case.read_memory(m.BASELINE, 8 * rng.choice(rows) + rng.below(8))
        elif kind == 3:
            case.write_register(m.REG_BURST_LENGTH, 64)
        else:
            case.start(50)
            case.beats(frame(50), count=8)
        setup(segment % 2)
        first, second = rng.choice(rows), rng.choice(rows)
        inserts = {rng.below(256): [lambda: case.write_memory(m.IMAGE, 8 * 50 + 1, rng.bits(64)),
                                    lambda: case.read_memory(m.IMAGE, 8 * 50 + 1)]}
        case.burst(first, frame(first), inserts=inserts)
        case.read_register(m.REG_DROPPED_BEATS)
        case.read_memory(m.FRAME_Q, 9 * first + rng.below(9))
        case.burst(second, frame(second), gap=lambda index: rng.choice([0, 0, 1, 3]))
        for gap in (0, 0, 0, 0, 0, 0):
            case.read_memory(m.IMAGE, 8 * second + rng.below(8), gap)
        case.burst(first, frame(first))
        case.mark()

    # Full bursts after the last reset
    case.read_register(m.REG_DROPPED_BEATS)
    case.read_register(m.REG_STATUS)
    setup()
    for row in (2, 3, 2, 3, 51):
        case.burst(row, frame(row))
        case.read_memory(m.FRAME_I, 9 * row + 8)
    case.drain()
    return case


def reset_assert():
    """Resets asserted between clock edges, each at its own offset within the
    cycle, while a memory access is at the SRAM pins and a word is on the east
    port, and one exit from test mode with clk_core stopped while a clipped
    row word is on the port. Every memory word is written first and read back
    at the end, and no word that the resets cannot reach may change."""
    case = Case("reset_assert", 19)
    rng = case.rng
    case.prologue()
    start, step = 0x2C65, 0x0937
    codes = [rng.below(1024) for _ in range(m.VALUES)]
    amplitudes, phases = panel(rng, 900, 400)

    # Fill every memory
    for memory in range(4):
        for address in range(m.MEMORY_DEPTH):
            case.write_memory(memory, address, rng.bits(64))
    case.read_memory(m.IMAGE, m.MEMORY_DEPTH - 1)
    case.drain()

    def setup(average=1):
        case.write_settings(start, step, codes, average)

    def frame(row):
        return touch_instants(rng, 64, start, step, touched(amplitudes, row % 32, 3, 5), phases)

    def row_reset(row, offset, memories, access, word, earliest, latest, reads=0):
        """Arm after the row's last beat, then read registers back to back, so
        that runs of readback words leave during the row's memory window"""
        case.burst(row, frame(row))
        case.arm_on_access(offset, memories, access, word, earliest, latest, at_word=True)
        for _ in range(reads):
            case.read_register(rng.choice([m.REG_CONTROL, m.REG_NCO_START, m.REG_NCO_STEP]))
        case.mark()

    def config_reset(memory, offset, access, addresses):
        """Reads of the memory, each followed by a write of a word with the value
        that it holds, so that the word is the same whether the write is done or
        not"""
        case.arm_on_access(offset, [memory], access, WORD_READBACK, 6, 40)
        for read_address, write_address in addresses:
            case.read_memory(memory, read_address)
            if access == ACCESS_WRITE:
                case.write_memory(memory, write_address,
                                  case.model.read_memory(memory, write_address))
        case.mark()

    def words(first, count):
        return [(rng.between(first, first + count - 1), rng.between(first, first + count - 1))
                for _ in range(12)]

    # Row word 0 with the row's baseline read and image write
    setup(0)
    case.drain()
    row_reset(12, 1, [m.BASELINE, m.IMAGE], ACCESS_ANY, WORD_ROW, 0, 8)

    # Row word 2 with the row's baseline read
    setup()
    case.burst(20, frame(20))
    case.drain()
    row_reset(13, 3, [m.BASELINE], ACCESS_READ, WORD_ROW, 2, 8)

    # A readback word with the row's frame writes
    setup()
    case.drain()
    row_reset(44, 5, [m.FRAME_I, m.FRAME_Q], ACCESS_WRITE, WORD_READBACK, -31, 0, reads=16)

    # A readback word with a baseline write by configuration
    setup()
    case.drain()
    config_reset(m.BASELINE, 7, ACCESS_WRITE, words(0, m.MEMORY_DEPTH))

    # A readback word with a baseline read by configuration
    setup()
    case.drain()
    config_reset(m.BASELINE, 1, ACCESS_READ, words(0, m.MEMORY_DEPTH))

    # A readback word with the image read of an averaged row
    setup()
    case.burst(30, frame(30))
    case.drain()
    row_reset(30, 3, [m.IMAGE], ACCESS_READ, WORD_READBACK, -27, 0, reads=16)

    # A readback word with an image write by configuration, to words no row uses
    setup()
    case.drain()
    config_reset(m.IMAGE, 5, ACCESS_WRITE, words(8 * m.ROWS, m.MEMORY_DEPTH - 8 * m.ROWS))

    # Row word 6 with its image write, after the baseline reads
    setup()
    case.drain()
    row_reset(12, 7, [m.IMAGE], ACCESS_WRITE, WORD_ROW, 6, 8)

    # Leave test mode at a clipped row word, on the clipping case's settings
    clip_start, clip_step = 0x2000, 0
    clip_codes = [rng.between(120, 136) for _ in range(m.VALUES)]
    top, bottom = 32767, -32768
    clipped_words = [[top, bottom, 1200, -900], [bottom, top, top, bottom], [0, 4000, -4000, 20],
                     [top] * 4, [bottom] * 4, [-700, 32768, bottom, 900],
                     [-32769, top, 3000, -32770], [top, bottom, bottom, top]]
    case.write_settings(clip_start, clip_step, clip_codes, 0)
    instants = aim_row(case, 27, clipped_words, False, clip_start, clip_step, clip_codes)
    case.read_memory(m.BASELINE, 8 * 27 + 7)
    case.drain()
    case.burst(27, instants)
    case.arm_test_exit(0, 7)
    case.mark()

    # Read every word that the resets could not reach
    setup()
    case.burst(20, frame(20))
    case.drain()
    for memory in range(4):
        for address in range(m.MEMORY_DEPTH):
            if case.model.memories[memory][address] is not None:
                case.read_memory(memory, address)
            elif memory == m.BASELINE:
                raise ValueError(f"baseline word {address} is in doubt after the resets")
    case.drain()
    return case


def signed_instants(rng, signs, count):
    levels = [sign * rng.between(400, 1800) for sign in signs]
    return [[clip12(level + rng.noise(6)) for level in levels] for _ in range(count)]


def aim_row(case, row, words, averaged, start, step, codes):
    """Write the baselines, and the previous image of an averaged row, that give
    each channel of the row its target a_k, and return the row's instants."""
    targets = [value for word in words for value in word]
    instants = signed_instants(case.rng, [1 if target > 0 else -1 for target in targets], 64)
    preview = case.preview(row, instants, start, step, codes)
    baselines, previous = case.baseline_targets(preview, targets, averaged)
    case.write_baselines(row, baselines)
    if averaged:
        for w in range(m.ROW_WORDS):
            case.write_memory(m.IMAGE, 8 * row + w, m.pack16(previous[4 * w:4 * w + 4]))
    return instants


def clipping():
    case = Case("clipping", 9)
    rng = case.rng
    case.prologue()
    start, step = 0x2000, 0
    codes = [rng.between(120, 136) for _ in range(m.VALUES)]
    case.write_settings(start, step, codes, 0)
    case.drain()

    top, bottom, over, under = 32767, -32768, 32768, -32769

    # First and last words clipped, one channel over the top in each position
    edges = [[over, top, bottom, top], [top] * 4, [bottom, over, top, bottom], [bottom] * 4,
             [top, bottom, over, bottom], [over, under, over, under],
             [bottom, top, bottom, top], [top, bottom, top, over]]

    # First and last words on the limits, one channel under the bottom in each position
    inner = [[top, bottom, top, bottom], [under, bottom, top, bottom],
             [top, under, bottom, top], [bottom, top, bottom, top],
             [bottom, top, under, top], [top, bottom, bottom, under],
             [under, under, top, bottom], [bottom] * 4]

    def send(row, words, averaged, tags):
        case.burst(row, aim_row(case, row, words, averaged, start, step, codes))

        # Read four registers from 37 cycles after the last beat. Two readbacks leave
        # before word 0 and two after word 7 at 8 lanes, three and one at 4 lanes.
        for index, tag in enumerate(tags):
            case.read_register(rng.choice([m.REG_STATUS, m.REG_CONTROL, m.REG_NCO_START]),
                               gap=36 if index == 0 else 0, tag=tag)
        case.drain(0)

    # Readbacks next to the first and last row words have tag bit 4 set, except
    # around the averaged clipped row, where it is clear
    send(42, edges, False, [0x010, 0x9D3, 0x7F5, 0x010])
    send(21, inner, False, [0xFEF, 0x010, 0x03A, 0x5D0])
    case.write_register(m.REG_CONTROL, 1)
    send(21, edges, True, [0xFEF, 0xFEF, 0x2C1, 0xFEF])
    send(42, inner, True, [0x010, 0x010, 0xC5F, 0x010])
    case.read_memory(m.IMAGE, 8 * 42 + 7)
    case.drain()
    return case


def reset_in_row(name, seed, positions):
    """Resets in the words of a clipped, averaged row. A position is the reset's
    cycle, counted from the cycle after the row's last beat but one. The last
    beat waits 2 cycles, so that it is taken in the same cycle at 4 and 8 lanes,
    and the row's words then leave in cycles 47 to 54 (48 to 55 at 4 lanes).
    Positions 47 to 54 cut the row after each of words 0 to 6 at both lane counts."""
    case = Case(name, seed)
    rng = case.rng
    case.prologue()
    start, step = 0x2000, 0
    codes = [rng.between(120, 136) for _ in range(m.VALUES)]
    row = 37
    top, bottom = 32767, -32768
    case.rows_after_reset = []

    def setup():
        case.write_settings(start, step, codes, 1)

    def inside():
        return rng.choice([top, bottom, rng.between(-30000, 30000)])

    def clipped():
        return rng.choice([32768 + rng.below(64), -32769 - rng.below(64)])

    def words(clipped_words):
        result = []
        for w in range(m.ROW_WORDS):
            word = [inside() for _ in range(4)]
            if w in clipped_words:
                word[rng.below(4)] = clipped()
            result.append(word)
        return result

    def send(pattern, averaged, gap=0, inserts=None):
        instants = aim_row(case, row, pattern, averaged, start, step, codes)
        case.drain(0)
        case.burst(row, instants, gap=gap, inserts=inserts)

    # Write the row's image once, so that the cut rows are averaged
    setup()
    send(words({0, 3, 7}), False)

    for position in positions:
        # Cut a row whose every word is clipped
        last = 4 * 64 - 1
        send(words(range(m.ROW_WORDS)), True, gap=lambda index: 2 if index == last else 0,
             inserts={last: [lambda position=position: case.arm(position, position)]})
        case.mark()

        # Rows after the reset: unclipped and not averaged, then averaged with clipped words
        case.read_register(m.REG_STATUS)
        setup()
        case.rows_after_reset.append(len(case.row_words))
        send(words(()), False)
        send(words({w for w in range(m.ROW_WORDS) if rng.chance(1, 2)} | {position % 8}), True)
        case.drain()
    return case


def clip_reset():
    return reset_in_row("clip_reset", 10, range(47, 55))


def bad_clip_reset():
    """One cut row, then the next row's word 0 expected with tag bit 4 left set,
    so the bench must fail."""
    case = reset_in_row("bad_clip_reset", 10, [50])
    index = case.rows_after_reset[0]
    tag, data = case.row_words[index]
    case.row_words[index] = (tag | 0x010, data)
    return case


def status_clipped(name, seed):
    """STATUS.ROW_CLIPPED against the words of a row on the east port. A
    transfer at word k is taken k cycles after the row's word 0 is on the
    port, which is the same at 4 and 8 lanes."""
    case = Case(name, seed)
    rng = case.rng
    case.prologue()
    start, step = 0x2000, 0
    codes = [rng.between(120, 136) for _ in range(m.VALUES)]
    row = 19
    top, bottom = 32767, -32768
    case.status_reads = []

    def setup():
        case.write_settings(start, step, codes, 0)

    def words(clipped_words):
        result = []
        for w in range(m.ROW_WORDS):
            word = [rng.choice([top, bottom, rng.between(-30000, 30000)]) for _ in range(4)]
            if w in clipped_words:
                word[rng.below(4)] = rng.choice([32768 + rng.below(64), -32769 - rng.below(64)])
            result.append(word)
        return result

    def send(clipped_words, averaged=False, gap=0, inserts=None):
        instants = aim_row(case, row, words(clipped_words), averaged, start, step, codes)
        case.drain(0)
        case.burst(row, instants, gap=gap, inserts=inserts)

    def status(at_word=None, tag=None):
        case.read_register(m.REG_STATUS, tag=tag, at_word=at_word)
        case.status_reads.append(len(case.readbacks) - 1)

    def clear(value=m.ROW_CLIPPED, at_word=None, flags=0):
        case.write_register(m.REG_STATUS, value, at_word=at_word, flags=flags)

    # Clear after reset, and left clear by clean rows, plain and averaged, and
    # by readback words with tag bit 4
    setup()
    status(tag=0x010)
    send(())
    status(at_word=-1, tag=0x010)
    status(at_word=8, tag=0xFF0)
    case.write_register(m.REG_CONTROL, 1)
    send((), averaged=True)
    status(at_word=8, tag=0x7D0)
    case.write_register(m.REG_CONTROL, 0)
    case.drain(0)
    status()

    # Set by a clipped word from its own cycle on
    send({3})
    status(at_word=2)
    status(at_word=3)
    case.drain(0)
    status()

    # Kept by writes of 0 to the bit and by writes of other registers, cleared
    # by a write of 1
    for value in (0, 0xFFFFFFDF, m.BURST_OPEN):
        clear(value)
        status()
    case.write_register(m.REG_ID, 0xFFFFFFFF)
    case.write_register(m.REG_CONTROL, 0xFFFFFFFE)
    status()
    clear()
    status()
    clear(0)
    status()

    # A write clears the word on the port in its own cycle. A write in the
    # cycle before a clipped word meets it at the same edge, and the word wins.
    send({2, 5})
    clear(at_word=2)
    status(at_word=3)
    clear(at_word=4, flags=FLAG_MEETS_CLIP)
    status(at_word=5)
    case.drain(0)
    status()
    send({0})
    clear(at_word=-1, flags=FLAG_MEETS_CLIP)
    status(at_word=0)
    case.drain(0)
    status()

    # With the other sticky bits, and BURST_OPEN beside them
    clear(0xFFFFFFFF)
    status()
    case.start(row)
    case.beats(random_instants(rng, 2, 500), count=5)
    inserts = {40: [lambda: case.write_register(m.REG_BURST_LENGTH, 63),
                    lambda: case.start(60),
                    lambda: case.transfer(1, m.raw_packet(9, rng.bits(92)))],
               41: [status]}
    send({6}, inserts=inserts)
    case.drain(0)
    status()
    clear()
    status()
    send({1, 4})
    case.drain(0)
    status()
    clear(0xF)
    status()
    clear()
    status()

    # Reset after a clipped row, and in clipping rows after their first words
    # (positions as in reset_in_row)
    send({7})
    case.reset(2)
    status()
    last = 4 * 64 - 1
    for position in (50, 53):
        setup()
        send(range(m.ROW_WORDS), gap=lambda index: 2 if index == last else 0,
             inserts={last: [lambda position=position: case.arm(position, position)]})
        case.mark()
        status()

    # Set again after the reset
    setup()
    send({7})
    status(at_word=6)
    status(at_word=7)
    case.drain()
    return case


def row_clipped():
    return status_clipped("row_clipped", 11)


def bad_row_clipped():
    """The first STATUS read after a clipped word expected with ROW_CLIPPED clear,
    so the bench must fail."""
    case = status_clipped("bad_row_clipped", 11)
    index = next(index for index in case.status_reads
                 if case.readbacks[index][2] & m.ROW_CLIPPED)
    flags, tag, data = case.readbacks[index]
    case.readbacks[index] = (flags, tag, data & ~m.ROW_CLIPPED)
    return case


def queue_stall_case(name, seed):
    """STATUS.QUEUE_STALL against queue stalls that the case builds on purpose.
    Four register reads back to back owe four readback words in the two cycles
    after the fourth, and memory writes accepted after a row's last beat wait
    in the queue until the row's memory window ends. A transfer offered at
    once then meets afe_ready held low by the queue, at 4 and at 8 lanes.

    A STATUS write and a queue stall never reach the bit at one edge. The
    write is not a request, so the cycle after it cannot start with a full
    queue or four words owed. The case comes as close as the ports allow
    from both sides: a clear that is the first transfer accepted after a
    stall, and a stall two cycles after a clear."""
    case = Case(name, seed)
    case.stalls_known = True
    rng = case.rng
    row = 23
    start, step = 0x1000, 0x0400
    case.status_reads = []

    def status(gap=0):
        case.read_register(m.REG_STATUS, gap)
        case.status_reads.append(len(case.readbacks) - 1)

    def clear(value=m.QUEUE_STALL, gap=0):
        case.write_register(m.REG_STATUS, value, gap)

    def fill_owed(drain=True):
        if drain:
            case.drain(0)
        for _ in range(4):
            status()
        case.model.queue_stall()

    def send_row():
        case.write_register(m.REG_BURST_LENGTH, 64)
        case.write_register(m.REG_NCO_START, start)
        case.write_register(m.REG_NCO_STEP, step)
        instants = random_instants(rng, 64, 300)
        preview = case.preview(row, instants, start, step, [0] * m.VALUES)
        case.write_baselines(row, case.baseline_near(preview), gap=1)
        case.drain(0)
        for result in case.burst(row, instants):
            if any(tag & 0x10 for tag in result.tags):
                raise ValueError("the row clips, so STATUS reads would need their cycles")

    # First access after reset, offered while the reset holds afe_ready low
    case.emit(OP_RESET, 4)
    case.estimate += 8
    status()
    case.read_register(m.REG_LANES)
    case.read_register(m.REG_ID)
    case.drain()

    # Burst start, beats at 4 lanes and the last beat hold afe_ready low
    # while afe_valid stays high, and leave the bit clear
    send_row()
    status()
    case.drain(0)
    status()

    # Reads accepted before the stall, the fourth too, return the old value
    fill_owed()
    status()
    case.drain(0)
    status()

    # Writes that leave the bit set
    for value in (0, m.ROW_CLIPPED, 0xFFFFFFBF, m.BURST_OPEN):
        clear(value)
        status()
    for address in (m.REG_ID, m.REG_CONTROL, m.REG_NCO_START, m.REG_DROPPED_BEATS):
        case.write_register(address, 0xFFFFFFFE)
    case.write_memory(m.BASELINE, 500, m.MASK64)
    status()

    # Write 1 clears, write 0 keeps it clear
    clear()
    status()
    clear(0)
    status()
    case.drain(0)

    # afe_valid low through the hold cycles is no stall, high in the last one is
    for _ in range(4):
        status()
    status(gap=2)
    case.drain(0)
    fill_owed()
    status(gap=1)
    case.drain(0)

    # Clear as the first transfer accepted after a stall
    clear()
    status()
    case.drain(0)
    fill_owed()
    clear()
    status()
    case.drain(0)

    # Stall two cycles after a clear: the read after the clear fills the
    # owed words and returns 0, the next read is held and returns 1
    fill_owed()
    status()
    case.drain(0)
    for _ in range(3):
        status()
    clear()
    status()
    case.model.queue_stall()
    status()
    case.drain(0)

    # Stall in a row's memory window, where memory writes wait in the queue
    clear()
    status()
    send_row()
    for address in range(448, 451):
        case.write_memory(m.BASELINE, address, rng.bits(64))
    status()
    case.model.queue_stall()
    status()
    case.drain(0)
    status()

    # Reset clears it, and the first access after reset reads 0
    case.reset(2)
    status()

    # Reset in the middle of a stall
    fill_owed()
    status()
    case.drain(0)
    case.arm(4, 5)
    fill_owed(drain=False)
    status()
    case.mark()
    status()

    # Set again after the reset
    fill_owed()
    status()
    case.drain()
    return case


def queue_stall():
    return queue_stall_case("queue_stall", 17)


def bad_queue_stall():
    """The first STATUS read after a queue stall expected with QUEUE_STALL
    clear, so the bench must fail on the case against its own count."""
    case = queue_stall_case("bad_queue_stall", 17)
    index = next(index for index in case.status_reads
                 if case.readbacks[index][2] & m.QUEUE_STALL)
    flags, tag, data = case.readbacks[index]
    case.readbacks[index] = (flags, tag, data & ~m.QUEUE_STALL)
    return case


def bad_expect():
    """A short run whose expected results are wrong on purpose, so the bench must fail."""
    case = Case("bad_expect", 8)
    rng = case.rng
    case.prologue()
    case.write_register(m.REG_BURST_LENGTH, 64)
    case.write_register(m.REG_NCO_STEP, 0x0400)
    case.write_baselines(9, [rng.between(-100, 100) for _ in range(32)])
    case.burst(9, random_instants(rng, 64, 500))
    case.read_register(m.REG_BURST_LENGTH)
    case.burst(9, random_instants(rng, 64, 500))
    case.drain()
    tag, data = case.row_words[11]
    case.row_words[11] = (tag, data ^ (1 << 17))
    flags, tag, data = case.readbacks[2]
    case.readbacks[2] = (flags, tag, data ^ 1)
    return case


def bad_id_part():
    """An ID read whose line expects block identifier 0x545351, so the bench must
    fail on the part field."""
    case = Case("bad_id_part", 8)
    case.prologue()
    case.read_register(m.REG_ID)
    case.drain()
    index = max(index for index, (flags, _, _) in enumerate(case.readbacks) if flags == READBACK_ID)
    flags, tag, data = case.readbacks[index]
    case.readbacks[index] = (flags, tag, data ^ (1 << 8))
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("folder")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for builder in RUNS:
        if args.only and builder.__name__ not in args.only:
            continue
        case = builder()
        watchdog = case.write(args.folder)
        stats = case.model.stats
        corners = " ".join(f"{key}={stats[key]}" for key in sorted(stats)
                           if key.startswith(("tie", "sat", "limit")))
        print(f"{case.name}: {len(case.entries)} entries, {len(case.row_words) // 8} rows, "
              f"{len(case.readbacks)} readbacks, watchdog {watchdog} cycles")
        print(f"  {corners}")


RUNS = [workload, pacing, config, memory, framing, first_frame, reset, clipping, clip_reset,
        row_clipped, queue_stall, reset_assert, bad_expect, bad_clip_reset, bad_row_clipped, bad_queue_stall,
        bad_id_part]

if __name__ == "__main__":
    main()
