# ----------------------------------------------------------------------------
# common.py    Shared number formats and tables
# ----------------------------------------------------------------------------

import math

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def rnd15(value):
    return (value + (1 << 14)) >> 15


# Quarter-wave sine table, half-step offset
SINE_TABLE = [round(32767 * math.sin(2 * math.pi * (address + 0.5) / 1024)) for address in range(256)]


def sin_cos(phase):
    """(sin, cos) of a 32-bit phase from its top ten bits."""
    quadrant = (phase >> 30) & 3
    address = (phase >> 22) & 0xFF
    forward = SINE_TABLE[address]
    mirror = SINE_TABLE[255 - address]
    if quadrant == 0:
        return forward, mirror
    if quadrant == 1:
        return mirror, -forward
    if quadrant == 2:
        return -forward, -mirror
    return -mirror, forward
