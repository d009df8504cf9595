from .datapath import FFT_POINTS, TAPS, polyphase, power, transform

CHANNELS = 16
SHAPE_ENTRIES = 64
RECT_WEIGHT = 32768
MIN_WARMUP = 4

ID = 0x50415448


def channel_fields(word):
    return {
        "start": word & 0x3FF,
        "stop": (word >> 10) & 0x3FF,
        "shaped": (word >> 20) & 1,
        "enable": (word >> 31) & 1,
    }


class Partition:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.points = FFT_POINTS * lanes
        self.video = 0
        self.channel = [0] * CHANNELS
        self.shape = [0] * SHAPE_ENTRIES
        self.clear()

    def clear(self):
        self.power = [0] * CHANNELS
        self.average = [0] * self.points
        self.peak = [0] * self.points
        self.frames_done = 0
        self.done = 0

    def channel_span(self, j):
        # every bin of channel j with its weight, before lower channels take theirs
        fields = channel_fields(self.channel[j])
        if not fields["enable"]:
            return []
        start = fields["start"] % self.points
        stop = fields["stop"] % self.points
        span = (stop - start) % self.points
        weights = []
        for offset in range(span + 1):
            b = (start + offset) % self.points
            if fields["shaped"]:
                distance = min(offset, (stop - b) % self.points)
                weight = self.shape[min(distance, SHAPE_ENTRIES - 1)]
            else:
                weight = RECT_WEIGHT
            weights.append((b, weight))
        return weights

    def bin_channels(self):
        # owner[b] is (channel, weight) of the lowest enabled channel holding bin b
        owner = [None] * self.points
        for j in range(CHANNELS):
            for b, weight in self.channel_span(j):
                if owner[b] is None:
                    owner[b] = (j, weight)
        return owner

    def channel_weights(self, j):
        owner = self.bin_channels()
        return [(b, weight) for b, weight in self.channel_span(j) if owner[b][0] == j]

    def accumulate(self, bin_power):
        totals = [0] * CHANNELS
        for b, held in enumerate(self.bin_channels()):
            if held is not None:
                j, weight = held
                totals[j] += (bin_power[b] * weight) >> 15
        for j in range(CHANNELS):
            self.power[j] = (self.power[j] + totals[j]) & ((1 << 64) - 1)

        shift = self.video & 0xF
        first = self.frames_done == 0
        for b, p in enumerate(bin_power):
            if first:
                self.average[b] = p
                self.peak[b] = p
            else:
                self.average[b] += (p - self.average[b]) >> shift
                self.peak[b] = max(self.peak[b], p)
        self.frames_done += 1

    def frame_power(self, samples, coef, frame):
        history = []
        for t in range(TAPS):
            base = self.points * (frame - t)
            history.append(samples[base:base + self.points])
        return power(transform(polyphase(history, coef), self.lanes))

    def measure(self, samples, coef, warmup, frames):
        # samples[n] is (I, Q) of sample n after the origin
        assert warmup >= MIN_WARMUP
        assert len(samples) >= self.points * (warmup + frames)
        self.clear()
        for frame in range(warmup, warmup + frames):
            self.accumulate(self.frame_power(samples, coef, frame))
        self.done = 1

    def result_stream(self):
        words = list(self.power)
        words += [(self.peak[b] << 32) | self.average[b] for b in range(self.points)]
        return words
