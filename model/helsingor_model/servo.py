# ============================================================================
# servo.py: 96-bit time, PI loop, holdover average and step
# ============================================================================

from .timebase import saturate

TIME_MODULUS = 1 << 96
INCREMENT_MODULUS = 1 << 40
FRACTION_BITS = 32
NOMINAL_INCREMENT = 0x7_84CF_E134


class Servo:
    def __init__(self, nominal=NOMINAL_INCREMENT, kp=0x0400, ki=0x0010, step_threshold=0x2710,
                 holdover_timeout=0x0400):
        self.nominal = nominal
        self.kp = kp
        self.ki = ki
        self.step_threshold = step_threshold
        self.holdover_timeout = holdover_timeout
        self.enable = True

        self.time = 0
        self.increment = nominal
        self.average = nominal
        self.integral = 0
        self.holdover = True
        self.sample_age = 0

    def nanoseconds(self):
        return self.time >> FRACTION_BITS

    def run(self, cycles):
        self.time = (self.time + cycles * self.increment) % TIME_MODULUS

    def load(self, nanoseconds):
        self.time = (nanoseconds << FRACTION_BITS) % TIME_MODULUS

    def sample(self, offset):
        """Apply one offset sample in ns and return True when it steps the time."""
        if not self.enable:
            return False
        offset = saturate(offset, 32)
        step = abs(offset) >= self.step_threshold

        if step:
            self.time = (self.time + (offset << FRACTION_BITS)) % TIME_MODULUS
        else:
            self.integral += offset * self.ki
            correction = saturate(offset * self.kp + self.integral, 32)
            self.increment = (self.nominal + correction) % INCREMENT_MODULUS

        # moves by a 256th of the difference, rounded toward minus infinity
        self.average += (self.increment - self.average) >> 8
        self.holdover = False
        self.sample_age = 0
        return step

    def enter_holdover(self):
        self.holdover = True
        self.increment = self.average

    def tick(self, grandmaster_selected=True):
        self.sample_age += 1
        if not self.holdover and (not grandmaster_selected or self.sample_age > self.holdover_timeout):
            self.enter_holdover()
