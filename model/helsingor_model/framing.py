# ============================================================================
# framing.py: ingress beat framing, CRC check and hunt
# ============================================================================

from .crc import crc16

MESSAGE_BEATS = 7

# events reported at a beat
NONE = 0
COMMIT = 1
DISCARD = 2
LOCK = 3


class Framer:
    """Beats are counted in groups of seven from rst_n, beat 0 first."""

    def __init__(self):
        self.locked = True
        self.group = []
        self.bad_in_row = 0
        self.history = []
        self.beat_count = 0
        self.good_at = []

    def beat(self, value):
        """Take one beat and return (event, committed message or None)."""
        self.history = (self.history + [value])[-MESSAGE_BEATS:]
        self.beat_count += 1

        if self.locked:
            self.group.append(value)
            if len(self.group) < MESSAGE_BEATS:
                return NONE, None
            message, self.group = self.group, []
            if crc16(message[:6]) == message[6]:
                self.bad_in_row = 0
                return COMMIT, message[:6]
            self.bad_in_row += 1
            if self.bad_in_row == 2:
                self.locked = False
                self.good_at = []
            return DISCARD, None

        # hunting: a good CRC over the last seven beats at every beat
        self.good_at = [count for count in self.good_at if self.beat_count - count <= MESSAGE_BEATS]
        if len(self.history) == MESSAGE_BEATS and crc16(self.history[:6]) == self.history[6]:
            if self.beat_count - MESSAGE_BEATS in self.good_at:
                self.locked = True
                self.bad_in_row = 0
                self.group = []
                return LOCK, None
            self.good_at.append(self.beat_count)
        return NONE, None
