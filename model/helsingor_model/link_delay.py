# ============================================================================
# link_delay.py: probe samples and one-way delay per link
# ============================================================================

from .timebase import to_signed

LINKS = 16
SAMPLES = 16
ROUND_TRIP_MODULUS = 1 << 48
SAMPLE_LIMIT = (1 << 32) - 1


def round_trip(arrival_time, payload):
    """Round trip of a PROBE_RESPONSE, or None when it is discarded."""
    departure = payload & (ROUND_TRIP_MODULUS - 1)
    turnaround = (payload >> 48) & 0xFFFF
    sample = (arrival_time - departure) % ROUND_TRIP_MODULUS - turnaround
    if 0 <= sample <= SAMPLE_LIMIT:
        return sample
    return None


class LinkDelay:
    def __init__(self):
        self.samples = [[] for _ in range(LINKS)]
        self.asymmetry = [0] * LINKS
        self.discards = 0

    def response(self, link, arrival_time, payload):
        sample = round_trip(arrival_time, payload)
        if sample is None:
            self.discards = (self.discards + 1) & 0xFFFF
            return None
        self.samples[link] = (self.samples[link] + [sample])[-SAMPLES:]
        return sample

    def clear(self):
        self.samples = [[] for _ in range(LINKS)]

    def filtered(self, link):
        """Half the mean of the last 16 round trips, 0 until there are 16."""
        held = self.samples[link]
        return sum(held) // 32 if len(held) == SAMPLES else 0

    def one_way(self, link):
        return self.filtered(link) + to_signed(self.asymmetry[link], 16)
