# ============================================================================
# timebase.py: arrival time, residence and restamping
# ============================================================================

NANOSECONDS_PER_CYCLE = 10
COUNT_MODULUS = 1 << 32
TIME_MODULUS = 1 << 64
STALE_UNIT = 1024


def residence_cycles(count_now, count_at_beat0):
    return (count_now - count_at_beat0) % COUNT_MODULUS


def arrival_time(time_now, count_now, count_at_beat0):
    """Chip time at beat 0, from the time when the header leaves the RX FIFO."""
    residence = residence_cycles(count_now, count_at_beat0)
    return (time_now - residence * NANOSECONDS_PER_CYCLE) % TIME_MODULUS


def is_stale(count_now, count_at_beat0, stale_limit):
    return residence_cycles(count_now, count_at_beat0) > stale_limit * STALE_UNIT


def egress_corrected(payload, tx_residence_cycles):
    """TIME or PROBE payload as it leaves, with the TX FIFO residence added."""
    return (payload + tx_residence_cycles * NANOSECONDS_PER_CYCLE) % TIME_MODULUS


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def offset_sample(origin, delay, arrival):
    """Servo offset (T + delay) - A, saturated to a signed 32-bit value."""
    corrected = (origin + delay) % TIME_MODULUS
    return saturate(to_signed(corrected - arrival, 64), 32)


def restamped_payload(origin, delay, arrival, stamp):
    """Payload of one restamped copy: (T + delay) + (S - A)."""
    return (origin + delay + stamp - arrival) % TIME_MODULUS
