# ============================================================================
# log.py: 256-entry log of forwarded messages
# ============================================================================

ENTRIES = 256


class Log:
    def __init__(self):
        self.entries = [[0] * 8 for _ in range(ENTRIES)]
        self.write_index = 0
        self.count = 0
        self.enable = True

    def write(self, beats, arrival_time):
        """Log beats 0 to 5 of a forwarded message and arrival time bits 31:0."""
        if not self.enable:
            return
        arrival = arrival_time & 0xFFFFFFFF
        self.entries[self.write_index] = list(beats[:6]) + [arrival & 0xFFFF, arrival >> 16]
        self.write_index = (self.write_index + 1) % ENTRIES
        self.count = (self.count + 1) & 0xFFFF

    def read(self, index):
        """LOG_DATA0 to LOG_DATA7 of one entry."""
        return list(self.entries[index % ENTRIES])
