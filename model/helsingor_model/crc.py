# ============================================================================
# crc.py: CRC-16/CCITT-FALSE over message beats
# ============================================================================

POLYNOMIAL = 0x1021
INITIAL = 0xFFFF


def crc16(beats):
    crc = INITIAL
    for beat in beats:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (beat >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= POLYNOMIAL
    return crc


def with_crc(beats):
    beats = list(beats)
    return beats + [crc16(beats)]
