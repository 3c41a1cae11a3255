# ============================================================================
# grandmaster.py: candidate table, ranking and failover
# ============================================================================

CANDIDATES = 8


class Candidate:
    def __init__(self, identity, priority, clock_class, accuracy, link):
        self.identity = identity
        self.priority = priority
        self.clock_class = clock_class
        self.accuracy = accuracy
        self.link = link
        self.age = 0

    def rank(self):
        return (self.priority, self.clock_class, self.accuracy, self.identity)


def announce_fields(payload):
    """Identity, accuracy, class and priority from an ANNOUNCE payload."""
    return (payload & 0xFFFFFFFF, (payload >> 32) & 0xFF, (payload >> 40) & 0xFF,
            (payload >> 48) & 0xFF)


class GrandmasterTable:
    def __init__(self, candidates=CANDIDATES, timeout=0x0800):
        self.entries = [None] * candidates
        self.timeout = timeout
        self.drops = 0

    def announce(self, identity, priority, clock_class, accuracy, link):
        for entry in self.entries:
            if entry is not None and entry.identity == identity:
                entry.priority, entry.clock_class = priority, clock_class
                entry.accuracy, entry.link, entry.age = accuracy, link, 0
                return True
        for index, entry in enumerate(self.entries):
            if entry is None:
                self.entries[index] = Candidate(identity, priority, clock_class, accuracy, link)
                return True
        self.drops = (self.drops + 1) & 0xFFFF
        return False

    def tick(self):
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            entry.age += 1
            if entry.age > self.timeout:
                self.entries[index] = None

    def selected(self):
        valid = [entry for entry in self.entries if entry is not None]
        return min(valid, key=Candidate.rank) if valid else None
