from .arith import sat32

SEGMENTS = 16
NO_MARGIN = 0x7FFFFFFF
LEVEL_MAX = (1 << 32) - 1


def window_config(word):
    window = word & 0x7F
    window = min(max(window, 1), 64)
    shift = (word >> 8) & 0x1F
    return window, shift


def mask_check(average, entries, window, shift):
    # entries[e] is (limit, segment, enable) of mask entry e
    worst = [
        {"margin": NO_MARGIN, "level": 0, "position": 0, "valid": 0}
        for _ in range(SEGMENTS)
    ]
    failed = False
    total = sum(average[:window])
    for b in range(len(average) - window + 1):
        if b > 0:
            total += average[b + window - 1] - average[b - 1]
        limit, segment, enable = entries[b >> 1]
        if not enable:
            continue
        level = min(total >> shift, LEVEL_MAX)
        margin = sat32(limit - level)
        if margin < 0:
            failed = True
        record = worst[segment]
        if not record["valid"] or margin < record["margin"]:
            record.update(margin=margin, level=level, position=b, valid=1)
    return worst, failed


def aclr_check(power, limits):
    failing = 0
    for j in range(1, len(power)):
        if limits[j] and power[j] * limits[j] > power[0]:
            failing |= 1 << j
    return failing


def log_words(record, meas_count):
    return [
        record["margin"] & 0xFFFFFFFF,
        record["level"],
        (record["valid"] << 31) | record["position"],
        meas_count & 0xFFFFFFFF,
    ]
