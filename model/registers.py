from .checks import SEGMENTS, aclr_check, log_words, mask_check, window_config
from .datapath import TAPS
from .partition import CHANNELS, ID as PATH_ID, MIN_WARMUP, Partition

PATHS = 4
ID = 0x41434C52
MASK_ENTRIES = 512
FRAME_PAIRS = 512
LOG_SLOTS = 8
SAMPLE_BITS = 14

# top registers
CONTROL = 0x0001
STATUS = 0x0002
FRAMES = 0x0003
WARMUP = 0x0004
START_AT = 0x0005
ORIGIN = 0x0006
SAMPLE_INDEX = 0x0007
MASK_CONFIG = 0x0008
MEAS_COUNT = 0x0009
IRQ_ENABLE = 0x000A
BIST_RESULT = 0x000B
ACLR_RESULT = 0x000C
ACLR_LIMIT = 0x0010
COEF_FILL = 0x0020
MASK_FILL_LIMIT = 0x0021
MASK_FILL = 0x0022
COEF = 0x2000
MASK = 0x4000
LOG = 0x5000
PATH = 0x8000
ALL_PATHS = 0xC000

# partition registers
PATH_STATUS = 0x001
VIDEO = 0x003
PATH_BIST_RESULT = 0x004
FRAMES_DONE = 0x005
CHANNEL = 0x010
SHAPE = 0x040
POWER = 0x100
AVERAGE = 0x800

# status bits
DONE = 1 << 2
GAP = 1 << 3
MISALIGN = 1 << 4
REFUSED = 1 << 5
BIST_DONE = 1 << 7
BIST_FAIL = 1 << 8
ALARM_SHIFT = 16
STATUS_W1C = DONE | GAP | MISALIGN | REFUSED | BIST_DONE | BIST_FAIL | (0xF << ALARM_SHIFT)
PATH_DONE = 1 << 1


def path_address(path, register):
    return PATH + 0x1000 * path + register


def log_address(slot, path, segment, word):
    return LOG + 4 * (64 * slot + 16 * path + segment) + word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_line(pairs):
    # pairs[p] is ((I0, Q0), (I1, Q1)) of path p
    line = 0
    field = (1 << SAMPLE_BITS) - 1
    for p, lanes in enumerate(pairs):
        for lane, (i, q) in enumerate(lanes):
            shift = 56 * p + 28 * lane
            line |= (i & field) << shift
            line |= (q & field) << (shift + SAMPLE_BITS)
    return line


def unpack_line(line):
    pairs = []
    for p in range(PATHS):
        lanes = []
        for lane in range(2):
            shift = 56 * p + 28 * lane
            i = signed(line >> shift, SAMPLE_BITS)
            q = signed(line >> (shift + SAMPLE_BITS), SAMPLE_BITS)
            lanes.append((i, q))
        pairs.append(tuple(lanes))
    return pairs


class Chip:
    def __init__(self):
        self.paths = [Partition() for _ in range(PATHS)]
        self.branches = self.paths[0].points
        self.coef = [None] * (TAPS * self.branches)
        self.mask_limit = [None] * MASK_ENTRIES
        self.mask_segment = [None] * MASK_ENTRIES
        self.log = [None] * (4 * LOG_SLOTS * PATHS * SEGMENTS)
        self.status = 0
        self.frames = 16
        self.warmup = 4
        self.start_at = 0
        self.origin = 0
        self.mask_config = 0x001
        self.meas_count = 0
        self.irq_enable = 0x1F
        self.aclr_result = [0] * PATHS
        self.aclr_limit = [0] * CHANNELS
        self.mask_fill_limit = 0
        self.mask_result = []

    # register writes

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address >= ALL_PATHS and address < ALL_PATHS + 0x1000:
            for p in range(PATHS):
                self.write_path(p, address - ALL_PATHS, data)
        elif address >= PATH and address < ALL_PATHS:
            self.write_path((address - PATH) >> 12, address & 0xFFF, data)
        elif address >= COEF and address < COEF + len(self.coef):
            self.coef[address - COEF] = signed(data, 16)
        elif address >= MASK and address < MASK + 2 * MASK_ENTRIES:
            entry = (address - MASK) >> 1
            if address & 1:
                self.mask_segment[entry] = data & 0x1F
            else:
                self.mask_limit[entry] = data
        elif address == STATUS:
            self.status &= ~(data & STATUS_W1C)
        elif address == FRAMES:
            self.frames = data & 0xFFFF
        elif address == WARMUP:
            self.warmup = data & 0xFF
        elif address == START_AT:
            self.start_at = data
        elif address == MASK_CONFIG:
            self.mask_config = data & 0x1F7F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif ACLR_LIMIT < address < ACLR_LIMIT + CHANNELS:
            self.aclr_limit[address - ACLR_LIMIT] = data & 0xFFFFFF
        elif address == COEF_FILL:
            self.coef_fill(data)
        elif address == MASK_FILL_LIMIT:
            self.mask_fill_limit = data
        elif address == MASK_FILL:
            for e in range(MASK_ENTRIES):
                self.mask_limit[e] = self.mask_fill_limit
                self.mask_segment[e] = data & 0x1F
        elif address == CONTROL:
            raise ValueError("the model starts a measurement through measure()")

    def coef_fill(self, data):
        value = signed(data, 16)
        taps = range(TAPS) if (data >> 19) & 1 else [(data >> 16) & 7]
        for t in taps:
            if t < TAPS:
                for c in range(self.branches):
                    self.coef[c + self.branches * t] = value

    def write_path(self, p, register, data):
        path = self.paths[p]
        if register == VIDEO:
            path.video = data & 0xF
        elif CHANNEL <= register < CHANNEL + CHANNELS:
            path.channel[register - CHANNEL] = data & 0x801FFFFF
        elif SHAPE <= register < SHAPE + len(path.shape):
            path.shape[register - SHAPE] = data & 0xFFFF

    # register reads

    def read(self, address):
        if address >= ALL_PATHS and address < ALL_PATHS + 0x1000:
            return self.read_path(0, address - ALL_PATHS)
        if address >= PATH and address < ALL_PATHS:
            return self.read_path((address - PATH) >> 12, address & 0xFFF)
        if address >= COEF and address < COEF + len(self.coef):
            return self.coef[address - COEF] & 0xFFFF
        if address >= MASK and address < MASK + 2 * MASK_ENTRIES:
            entry = (address - MASK) >> 1
            return self.mask_segment[entry] if address & 1 else self.mask_limit[entry]
        if address >= LOG and address < LOG + len(self.log):
            return self.log[address - LOG]
        if ACLR_RESULT <= address < ACLR_RESULT + PATHS:
            return self.aclr_result[address - ACLR_RESULT]
        if ACLR_LIMIT < address < ACLR_LIMIT + CHANNELS:
            return self.aclr_limit[address - ACLR_LIMIT]
        simple = {
            0x0000: ID,
            STATUS: self.status,
            FRAMES: self.frames,
            WARMUP: self.warmup,
            START_AT: self.start_at,
            ORIGIN: self.origin,
            MASK_CONFIG: self.mask_config,
            MEAS_COUNT: self.meas_count,
            IRQ_ENABLE: self.irq_enable,
            BIST_RESULT: 0,
            MASK_FILL_LIMIT: self.mask_fill_limit,
        }
        return simple.get(address, 0)

    def read_path(self, p, register):
        path = self.paths[p]
        if register == 0x000:
            return PATH_ID
        if register == PATH_STATUS:
            return PATH_DONE if path.done else 0
        if register == VIDEO:
            return path.video
        if register == PATH_BIST_RESULT:
            return 0
        if register == FRAMES_DONE:
            return path.frames_done & 0xFFFF
        if CHANNEL <= register < CHANNEL + CHANNELS:
            return path.channel[register - CHANNEL]
        if SHAPE <= register < SHAPE + len(path.shape):
            return path.shape[register - SHAPE]
        if POWER <= register < POWER + 2 * CHANNELS:
            j = (register - POWER) >> 1
            return (path.power[j] >> (32 * (register & 1))) & 0xFFFFFFFF
        if AVERAGE <= register < AVERAGE + 2 * path.points:
            b = (register - AVERAGE) >> 1
            return path.peak[b] if register & 1 else path.average[b]
        return 0

    def irq_alarm(self):
        return ((self.status >> ALARM_SHIFT) & (self.irq_enable >> 1)) & 0xF

    def irq_done(self):
        return int(bool(self.status & DONE) and self.irq_enable & 1)

    # measurement

    def effective_frames(self):
        return max(self.warmup, MIN_WARMUP), self.frames or 1

    def measure(self, lines, origin=0):
        self.meas_count += 1
        self.origin = origin
        self.status &= ~(DONE | GAP | MISALIGN | (0xF << ALARM_SHIFT))
        warmup, frames = self.effective_frames()
        assert len(lines) >= FRAME_PAIRS * (warmup + frames)
        assert None not in self.coef

        samples = [[] for _ in range(PATHS)]
        for line in lines:
            for p, lanes in enumerate(unpack_line(line)):
                samples[p].extend(lanes)
        for p, path in enumerate(self.paths):
            path.measure(samples[p], self.coef, warmup, frames)
        self.check()

    def check(self):
        assert None not in self.mask_limit and None not in self.mask_segment
        window, shift = window_config(self.mask_config)
        entries = [
            (limit, segment & 0xF, segment >> 4)
            for limit, segment in zip(self.mask_limit, self.mask_segment)
        ]
        slot = self.meas_count % LOG_SLOTS
        alarm = 0
        self.mask_result = []
        for p, path in enumerate(self.paths):
            worst, mask_failed = mask_check(path.average, entries, window, shift)
            self.aclr_result[p] = aclr_check(path.power, self.aclr_limit)
            self.mask_result.append((worst, mask_failed))
            if mask_failed or self.aclr_result[p]:
                alarm |= 1 << p
            for g, record in enumerate(worst):
                base = log_address(slot, p, g, 0) - LOG
                self.log[base:base + 4] = log_words(record, self.meas_count)
        self.status |= DONE | (alarm << ALARM_SHIFT)
