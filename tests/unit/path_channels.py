"""Channel powers of the unit tests, written from the specification apart from the reference model.

Each bin counts only in the lowest-numbered enabled channel that holds it. With
exclusive=False every channel counts every bin it holds, which is the earlier rule
and serves as a broken input.
"""

POINTS = 1024
CHANNELS = 16
SHAPE_LAST = 63
RECT_WEIGHT = 32768
MASK64 = (1 << 64) - 1


def fields(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 1, (word >> 31) & 1


def holders(channels, shape, b):
    """(channel, weight) of every enabled channel holding bin b, lowest first."""
    found = []
    for j, word in enumerate(channels):
        start, stop, shaped, enable = fields(word)
        offset = (b - start) % POINTS
        if not enable or offset > (stop - start) % POINTS:
            continue
        if shaped:
            weight = shape[min(offset, (stop - b) % POINTS, SHAPE_LAST)]
        else:
            weight = RECT_WEIGHT
        found.append((j, weight))
    return found


def channel_powers(channels, shape, frames, exclusive=True):
    table = [holders(channels, shape, b) for b in range(POINTS)]
    if exclusive:
        table = [held[:1] for held in table]
    power = [0] * CHANNELS
    for frame in frames:
        for b, held in enumerate(table):
            for j, weight in held:
                power[j] += (frame[b] * weight) >> 15
    return [value & MASK64 for value in power]


def coverage(channels, shape):
    """Figures that show which cases a configuration reaches, over one frame in output order."""
    owner = [holders(channels, shape, b)[:1] for b in range(POINTS)]
    both = 0
    run = [0, 0]
    longest = 0
    clamped = 0
    previous = [None, None]
    for q in range(POINTS // 2):
        k = int(f"{q:09b}"[::-1], 2)
        lanes = [owner[k], owner[k + POINTS // 2]]
        if lanes[0] and lanes[1] and lanes[0][0][0] == lanes[1][0][0]:
            both += 1
        for lane, held in enumerate(lanes):
            channel = held[0][0] if held else None
            run[lane] = run[lane] + 1 if channel is not None and channel == previous[lane] else 1
            longest = max(longest, run[lane])
            previous[lane] = channel
    for b in range(POINTS):
        if owner[b]:
            j = owner[b][0][0]
            start, stop, shaped, _ = fields(channels[j])
            if shaped and min((b - start) % POINTS, (stop - b) % POINTS) >= SHAPE_LAST:
                clamped += 1
    shadowed = []
    for j in range(CHANNELS):
        held = sum(1 for b in range(POINTS) for i, _ in holders(channels, shape, b) if i == j)
        owned = sum(1 for b in range(POINTS) if owner[b] and owner[b][0][0] == j)
        if owned < held:
            shadowed.append(f"{j}:{held - owned}")
    wrapped = [j for j, word in enumerate(channels) if fields(word)[3] and fields(word)[0] > fields(word)[1]]
    return (f"both lanes in one channel {both} cycles, longest run {longest} cycles, "
            f"{clamped} shaped bins at the clamp, wrapping channels {wrapped}, "
            f"bins lost to lower channels {' '.join(shadowed) or 'none'}")
