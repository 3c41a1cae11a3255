# ============================================================================
# dedup.py: per-channel, per-plane sequence windows
# ============================================================================

WINDOW = 52
SEQUENCE_BITS = 11


class Window:
    def __init__(self):
        self.valid = False
        self.head = 0
        self.seen = 0

    def copy(self):
        window = Window()
        window.valid, window.head, window.seen = self.valid, self.head, self.seen
        return window


class Dedup:
    def __init__(self, window=WINDOW, sequence_bits=SEQUENCE_BITS):
        self.window = window
        self.modulus = 1 << sequence_bits
        self.half = self.modulus >> 1
        self.windows = {}
        self.drop_enable = True
        self.accepted = 0
        self.dropped = 0

    def get(self, channel, plane):
        return self.windows.setdefault((channel, plane), Window())

    def delta(self, a, b):
        difference = (a - b) % self.modulus
        return difference - self.modulus if difference >= self.half else difference

    def has_seen(self, window, sequence):
        if not window.valid:
            return False
        difference = self.delta(sequence, window.head)
        if difference == 0:
            return True
        if -self.window <= difference <= -1:
            return bool((window.seen >> (-difference - 1)) & 1)
        return False

    def verdict(self, channel, plane, sequence):
        """True when the message is forwarded. The windows are not changed."""
        own = self.get(channel, plane)
        other = self.get(channel, 1 - plane)
        too_old = own.valid and self.delta(sequence, own.head) < -self.window
        return not (self.has_seen(own, sequence) or self.has_seen(other, sequence) or too_old)

    def message(self, channel, plane, sequence):
        """Apply one message and return True when it is forwarded."""
        forward = self.verdict(channel, plane, sequence)
        own = self.get(channel, plane)
        other = self.get(channel, 1 - plane)
        mask = (1 << self.window) - 1

        # other plane, from its window before this update
        if other.valid and self.delta(sequence, other.head) > self.window:
            other.valid, other.head, other.seen = False, 0, 0

        # arriving plane
        if not own.valid:
            own.valid, own.head, own.seen = True, sequence, 0
        else:
            difference = self.delta(sequence, own.head)
            if difference > 0:
                own.seen = ((own.seen << difference) | (1 << (difference - 1))) & mask
                own.head = sequence
            elif -self.window <= difference <= -1:
                own.seen |= 1 << (-difference - 1)

        if not self.drop_enable:
            forward = True
        if forward:
            self.accepted += 1
        else:
            self.dropped += 1
        return forward
