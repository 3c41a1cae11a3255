# ============================================================================
# pps.py: cycles of the PPS edges
# ============================================================================

FRACTION_BITS = 32
SECOND = 10**9
WIDTH_UNIT = 1024


def first_cycle_at(time, increment, target_nanoseconds):
    """First cycle count n with time + n * increment at or past the target."""
    target = target_nanoseconds << FRACTION_BITS
    if time >= target:
        return 0
    return -((time - target) // increment)


def pps_edges(time, increment, width, pulses=1):
    """(rise, fall) cycle counts from a time with a fixed increment. pps must rise
    within two cycles of rise and is high until fall."""
    edges = []
    second = (time >> FRACTION_BITS) // SECOND + 1
    for _ in range(pulses):
        start = second * SECOND
        rise = first_cycle_at(time, increment, start)
        fall = first_cycle_at(time, increment, start + width * WIDTH_UNIT)
        edges.append((rise, fall))
        second += 1
    return edges
