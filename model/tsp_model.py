# Pontoise-TSP reference model

import math
import os
import re
from collections import Counter, namedtuple

ROWS = 56
CHANNELS = 32
VALUES = 33
BEATS_PER_INSTANT = 4
SAMPLES_PER_BEAT = 8
ROW_WORDS = 8
FRAME_WORDS = 9
MEMORY_DEPTH = 512
MIN_BURST = 64
MAX_BURST = 1024

# floor(2**20 / 31 + 1/2) in integers
RECIPROCAL = (2**21 + 31) // 62

FRAME_I = 0
FRAME_Q = 1
BASELINE = 2
IMAGE = 3
MEMORY_NAMES = ("frame_i", "frame_q", "baseline", "image")

OP_BURST_START = 1
OP_REGISTER_WRITE = 2
OP_REGISTER_READ = 3
OP_MEMORY_WRITE = 4
OP_MEMORY_READ = 5

REG_ID = 0x00
REG_LANES = 0x01
REG_CONTROL = 0x02
REG_BURST_LENGTH = 0x03
REG_NCO_START = 0x04
REG_NCO_STEP = 0x05
REG_STATUS = 0x06
REG_DROPPED_BEATS = 0x07
REG_PHASE_CODE = 0x40

# ID: the block identifier in bits [31:8] and the revision field in [7:0].
# The revision is defined once, in revision.hex beside this file, which the
# testbench reads at run time as well.
ID_PART = 0x54535000
REVISION_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "revision.hex")


class RevisionFileError(Exception):
    pass


def read_revision(path=REVISION_FILE):
    """The one value in a revision file: two hex digits, with // comments."""
    with open(path) as stream:
        words = [word for line in stream for word in line.split("//", 1)[0].split()]
    if len(words) != 1 or not re.fullmatch(r"[0-9a-fA-F]{2}", words[0]):
        raise RevisionFileError(f"{path} holds {words}, not one byte as two hex digits")
    return int(words[0], 16)


REVISION = read_revision()
ID_VALUE = ID_PART | REVISION

LENGTH_REJECTED = 1 << 0
BURST_ABANDONED = 1 << 1
ROW_REJECTED = 1 << 2
BAD_PACKET = 1 << 3
BURST_OPEN = 1 << 4
ROW_CLIPPED = 1 << 5
QUEUE_STALL = 1 << 6
STATUS_CLEARED = (LENGTH_REJECTED | BURST_ABANDONED | ROW_REJECTED | BAD_PACKET | ROW_CLIPPED
                  | QUEUE_STALL)

# Cycles from a row's last beat to its word 0 on the east port
ROW_LATENCY = {8: 45, 4: 46}

MASK64 = (1 << 64) - 1
MASK96 = (1 << 96) - 1

# lanes marks a LANES read and ident an ID read, whose revision byte the
# testbench takes from the revision file and not from the case
Readback = namedtuple("Readback", "tag data lanes ident", defaults=(False,))


class UnknownMemory(Exception):
    pass


class UnknownTiming(Exception):
    pass


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def saturate16(x):
    return min(max(x, -32768), 32767)


def clipped(values):
    return any(x > 32767 or x < -32768 for x in values)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def nco_tables():
    cos = [math.floor(31 * math.cos(2 * math.pi * j / 64) + 0.5) for j in range(64)]
    sin = [math.floor(31 * math.sin(2 * math.pi * j / 64) + 0.5) for j in range(64)]
    return cos, sin


NCO_COS, NCO_SIN = nco_tables()
QUARTER = [math.floor(511 * math.sin(math.pi * j / 512) + 0.5) for j in range(257)]


def trig(code):
    quadrant = (code >> 8) & 3
    j = code & 0xFF
    if quadrant == 0:
        return QUARTER[j]
    if quadrant == 1:
        return QUARTER[256 - j]
    if quadrant == 2:
        return -QUARTER[j]
    return -QUARTER[256 - j]


def coefficients(code):
    return trig((code + 256) % 1024), trig(code)


def nco_index(start, step, instant):
    return ((start + instant * step) % 65536) >> 10


def differences(samples):
    values = [samples[0]]
    values += [samples[k] - samples[k - 1] for k in range(1, CHANNELS)]
    values.append(samples[CHANNELS - 1])
    return values


# Demodulate one burst

def demodulate(instants, start, step, stats=None):
    acc_i = [0] * VALUES
    acc_q = [0] * VALUES
    for instant, samples in enumerate(instants):
        index = nco_index(start, step, instant)
        cos = NCO_COS[index]
        sin = NCO_SIN[index]
        for v, value in enumerate(differences(samples)):
            check_width(value, 13, "difference")
            acc_i[v] += check_width(value * cos, 19, "product")
            acc_q[v] += check_width(value * sin, 19, "product")
    for v in range(VALUES):
        check_width(acc_i[v], 29, "accumulator")
        check_width(acc_q[v], 29, "accumulator")
    frame_i = [check_width(rnd(x, 13), 16, "frame value") for x in acc_i]
    frame_q = [check_width(rnd(x, 13), 16, "frame value") for x in acc_q]
    if stats is not None:
        for x in acc_i + acc_q:
            if x & 0x1FFF == 0x1000:
                stats["tie_frame_" + ("neg" if x < 0 else "pos")] += 1
    return acc_i, acc_q, frame_i, frame_q


RowResult = namedtuple(
    "RowResult",
    "index averaged frame_i frame_q projections sums error corrections y out words tags "
    "frame_i_words frame_q_words")


def pack16(values):
    word = 0
    for m, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * m)
    return word


def unpack16(word):
    return [signed(word >> (16 * m), 16) for m in range(4)]


def frame_words(values):
    words = [pack16(values[4 * w:4 * w + 4]) for w in range(8)]
    words.append(values[32] & 0xFFFF)
    return words


# Pass 1: projection, running sum and closing error

def project(frame_i, frame_q, codes, stats=None):
    projections = []
    for v in range(VALUES):
        c, s = coefficients(codes[v])
        check_width(c, 10, "cosine coefficient")
        check_width(s, 10, "sine coefficient")
        x = frame_i[v] * c + frame_q[v] * s
        if stats is not None and x & 0x1FF == 0x100:
            stats["tie_projection_" + ("neg" if x < 0 else "pos")] += 1
        projections.append(check_width(rnd(x, 9), 18, "projection"))
    sums = []
    total = 0
    for k in range(CHANNELS):
        total += projections[k]
        sums.append(check_width(total, 24, "running sum"))
    error = check_width(sums[CHANNELS - 1] - projections[CHANNELS], 24, "closing error")
    return projections, sums, error


def reintegrate(row, frame_i, frame_q, codes, baseline_words, image_words, averaged, stats=None):
    projections, sums, error = project(frame_i, frame_q, codes, stats)
    corrections = []
    y = []
    results = []
    out = []
    for k in range(CHANNELS):
        x = k * error * RECIPROCAL
        if stats is not None and x & 0xFFFFF == 0x80000:
            stats["tie_correction_" + ("neg" if x < 0 else "pos")] += 1
        corrections.append(rnd(x, 20))
        y.append(sums[k] - corrections[k])
        baseline = unpack16(baseline_words[k // 4])[k % 4]
        d = y[k] - baseline
        if averaged:
            previous = unpack16(image_words[k // 4])[k % 4]
            if stats is not None and (d + previous) & 1:
                stats["tie_average_" + ("neg" if d + previous < 0 else "pos")] += 1
            a = rnd(d + previous, 1)
        else:
            a = d
        if stats is not None:
            if a > 32767:
                stats["saturate_pos"] += 1
            elif a < -32768:
                stats["saturate_neg"] += 1
            elif a in (32767, -32768):
                stats["limit_exact"] += 1
        results.append(a)
        out.append(saturate16(a))
    words = [pack16(out[4 * w:4 * w + 4]) for w in range(ROW_WORDS)]
    tags = [(row << 6) | (int(clipped(results[4 * w:4 * w + 4])) << 4) | (int(averaged) << 3) | w
            for w in range(ROW_WORDS)]
    return RowResult(row, averaged, frame_i, frame_q, projections, sums, error, corrections,
                     y, out, words, tags, frame_words(frame_i), frame_words(frame_q))


def compute_row(row, instants, start, step, codes, baseline_words, image_words, averaged,
                stats=None):
    _, _, frame_i, frame_q = demodulate(instants, start, step, stats)
    return reintegrate(row, frame_i, frame_q, codes, baseline_words, image_words, averaged, stats)


# Packets and beats

def pack_beat(samples):
    if len(samples) != SAMPLES_PER_BEAT:
        raise ValueError("a beat holds eight samples")
    data = 0
    for j, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} is not 12-bit")
        data |= (sample & 0xFFF) << (12 * j)
    return data


def unpack_beat(data):
    return [signed(data >> (12 * j), 12) for j in range(SAMPLES_PER_BEAT)]


def instant_beats(samples):
    return [pack_beat(samples[8 * b:8 * b + 8]) for b in range(BEATS_PER_INSTANT)]


def _field(value, low, width):
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit a {width}-bit field")
    return value << low


def _mask(*fields):
    mask = 0
    for low, width in fields:
        mask |= ((1 << width) - 1) << low
    return mask


def _packet(used, used_mask, filler):
    return used | (filler & MASK96 & ~used_mask)


def burst_start(row, filler=0):
    used = _field(OP_BURST_START, 92, 4) | _field(row, 0, 6)
    return _packet(used, _mask((92, 4), (0, 6)), filler)


def register_write(address, value, filler=0):
    used = _field(OP_REGISTER_WRITE, 92, 4) | _field(address, 80, 8) | _field(value, 0, 32)
    return _packet(used, _mask((92, 4), (80, 8), (0, 32)), filler)


def register_read(address, tag, filler=0):
    used = _field(OP_REGISTER_READ, 92, 4) | _field(address, 80, 8) | _field(tag, 68, 12)
    return _packet(used, _mask((92, 4), (80, 8), (68, 12)), filler)


def memory_write(memory, address, word, filler=0):
    used = (_field(OP_MEMORY_WRITE, 92, 4) | _field(memory, 90, 2) | _field(address, 80, 9)
            | _field(word, 0, 64))
    return _packet(used, _mask((92, 4), (90, 2), (80, 9), (0, 64)), filler)


def memory_read(memory, address, tag, filler=0):
    used = (_field(OP_MEMORY_READ, 92, 4) | _field(memory, 90, 2) | _field(address, 80, 9)
            | _field(tag, 68, 12))
    return _packet(used, _mask((92, 4), (90, 2), (80, 9), (68, 12)), filler)


def raw_packet(opcode, rest=0):
    return _field(opcode, 92, 4) | (rest & ((1 << 92) - 1))


class TspModel:

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.latency = ROW_LATENCY[lanes]
        self.stats = Counter()
        self.memories = [[None] * MEMORY_DEPTH for _ in range(4)]
        self.rows = []
        self.readbacks = []
        self.unsettled = set()
        self.unconfirmed = set()
        self.changed = set()
        self.reset(quiet=True)

    # Reset

    def reset(self, quiet=False):
        """Apply rst_core_n.

        A quiet reset follows a drain, so only memory writes that no later memory
        read has confirmed are in doubt. Any other reset may cut a row or a queued
        write anywhere, so every word written since the last settle is in doubt.
        A word in doubt keeps its value when every write to it wrote the value
        that it already held, since it then ends the same whether they were done
        or not.
        """
        doubtful = self.unconfirmed if quiet else self.unsettled | self.unconfirmed
        for memory, address in doubtful & self.changed:
            self.memories[memory][address] = None
        self.unsettled = set()
        self.unconfirmed = set()
        self.changed = set()
        self.control = 0
        self.burst_length = 256
        self.nco_start = 0
        self.nco_step = 0
        self.status = 0
        self.clipped_cycles = []
        self.dropped_beats = 0
        self.phase_codes = [0] * VALUES
        self.image_valid = [False] * ROWS
        self.burst = None

    def settle(self):
        """Mark rows and confirmed memory writes as done (the testbench drained)."""
        self.unsettled = set()
        self.changed &= self.unconfirmed
        self._pass_clipped_words(None)

    def _confirm(self):
        self.unconfirmed = set()
        self.changed &= self.unsettled

    # Registers

    def _pass_clipped_words(self, cycle):
        """Set ROW_CLIPPED for the latest row's clipped words that are on the east
        port in or before the cycle, counted from the row's last beat. None passes
        every word, which only a drain or the next row's last beat may do."""
        due = [word for word in self.clipped_cycles if cycle is not None and word > cycle]
        if len(due) < len(self.clipped_cycles):
            self.status |= ROW_CLIPPED
        self.clipped_cycles = due

    def queue_stall(self):
        """Record a queue stall: a cycle in which afe_valid is high while the
        request queue holds afe_ready low. The model has no cycles, so the case
        that builds the stall calls this between the transfers around it."""
        self.status |= QUEUE_STALL

    def _status_access(self, cycle):
        if self.clipped_cycles and cycle is None:
            raise UnknownTiming("a STATUS access while clipped row words are due on the east "
                                "port needs its cycle")
        if cycle is not None:
            self._pass_clipped_words(cycle)

    def read_register(self, address, cycle=None):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_LANES:
            return self.lanes
        if address == REG_CONTROL:
            return self.control
        if address == REG_BURST_LENGTH:
            return self.burst_length
        if address == REG_NCO_START:
            return self.nco_start
        if address == REG_NCO_STEP:
            return self.nco_step
        if address == REG_STATUS:
            self._status_access(cycle)
            return self.status | (BURST_OPEN if self.burst is not None else 0)
        if address == REG_DROPPED_BEATS:
            return self.dropped_beats
        if REG_PHASE_CODE <= address < REG_PHASE_CODE + VALUES:
            return self.phase_codes[address - REG_PHASE_CODE]
        self.status |= BAD_PACKET
        return 0

    def write_register(self, address, value, cycle=None):
        if address in (REG_ID, REG_LANES):
            return
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_BURST_LENGTH:
            value &= 0x7FF
            if MIN_BURST <= value <= MAX_BURST:
                self.burst_length = value
            else:
                self.status |= LENGTH_REJECTED
        elif address == REG_NCO_START:
            self.nco_start = value & 0xFFFF
        elif address == REG_NCO_STEP:
            self.nco_step = value & 0xFFFF
        elif address == REG_STATUS:
            # A clipped word in the next cycle sets the bit again at the same edge
            self._status_access(cycle)
            self.status &= ~(value & STATUS_CLEARED)
        elif address == REG_DROPPED_BEATS:
            self.dropped_beats = 0
        elif REG_PHASE_CODE <= address < REG_PHASE_CODE + VALUES:
            self.phase_codes[address - REG_PHASE_CODE] = value & 0x3FF
        else:
            self.status |= BAD_PACKET

    # Memories

    def read_memory(self, memory, address):
        word = self.memories[memory][address]
        if word is None:
            raise UnknownMemory(f"{MEMORY_NAMES[memory]}[{address}] is not known here")
        return word

    def write_memory(self, memory, address, word, by_row=False):
        if self.memories[memory][address] != word:
            self.changed.add((memory, address))
        self.memories[memory][address] = word
        self.unsettled.add((memory, address))
        if not by_row:
            self.unconfirmed.add((memory, address))

    # Transfers

    def accept(self, cfg, data, cycle=None):
        """Take one accepted transfer and return the rows and readbacks it causes.
        cycle counts from the latest row's last beat. A STATUS access needs it
        while that row's clipped words are due on the east port."""
        self.rows_out = []
        self.readbacks_out = []
        if cfg:
            self._packet(data, cycle)
        else:
            self._beat(data)
        self.rows.extend(self.rows_out)
        self.readbacks.extend(self.readbacks_out)
        return self.rows_out, self.readbacks_out

    def _readback(self, tag, data, lanes=False, ident=False):
        self.readbacks_out.append(Readback(tag, data, lanes, ident))

    def _packet(self, data, cycle=None):
        opcode = (data >> 92) & 0xF
        memory = (data >> 90) & 3
        address = (data >> 80) & 0x1FF
        tag = (data >> 68) & 0xFFF
        if opcode == OP_BURST_START:
            row = data & 0x3F
            if row >= ROWS:
                self.status |= ROW_REJECTED
                return
            if self.burst is not None:
                self.status |= BURST_ABANDONED
            self.burst = {
                "row": row, "length": self.burst_length, "start": self.nco_start,
                "step": self.nco_step, "beats": [], "instants": []}
        elif opcode == OP_REGISTER_WRITE:
            self.write_register(address & 0xFF, data & 0xFFFFFFFF, cycle)
        elif opcode == OP_REGISTER_READ:
            register = address & 0xFF
            self._readback(tag, self.read_register(register, cycle), register == REG_LANES,
                           register == REG_ID)
        elif opcode == OP_MEMORY_WRITE:
            self.write_memory(memory, address, data & MASK64)
        elif opcode == OP_MEMORY_READ:
            self._readback(tag, self.read_memory(memory, address))
            self._confirm()
        else:
            self.status |= BAD_PACKET

    def _beat(self, data):
        burst = self.burst
        if burst is None:
            self.dropped_beats = min(self.dropped_beats + 1, 65535)
            return
        burst["beats"].extend(unpack_beat(data))
        if len(burst["beats"]) == CHANNELS:
            burst["instants"].append(burst["beats"])
            burst["beats"] = []
            if len(burst["instants"]) == burst["length"]:
                self.burst = None
                self._close(burst)

    def _close(self, burst):
        # Writes queued before the last beat are performed before the row's accesses.
        self._confirm()
        row = burst["row"]
        averaged = bool(self.control & 1) and self.image_valid[row]
        baseline = [self.read_memory(BASELINE, 8 * row + w) for w in range(ROW_WORDS)]
        image = None
        if averaged:
            image = [self.read_memory(IMAGE, 8 * row + w) for w in range(ROW_WORDS)]
        result = compute_row(row, burst["instants"], burst["start"], burst["step"],
                             list(self.phase_codes), baseline, image, averaged, self.stats)
        for w in range(FRAME_WORDS):
            self.write_memory(FRAME_I, 9 * row + w, result.frame_i_words[w], by_row=True)
            self.write_memory(FRAME_Q, 9 * row + w, result.frame_q_words[w], by_row=True)
        for w in range(ROW_WORDS):
            self.write_memory(IMAGE, 8 * row + w, result.words[w], by_row=True)
        self.image_valid[row] = True

        # The last row's words left long before this last beat, as a burst takes
        # at least 256 cycles
        self._pass_clipped_words(None)
        self.clipped_cycles = [self.latency + w for w, tag in enumerate(result.tags) if tag & 0x10]
        self.stats["rows"] += 1
        self.stats["rows_averaged"] += int(averaged)
        self.rows_out.append(result)
