"""Fixed-point helpers shared by every unit model."""


def sat(value, bits):
    """Saturate a signed integer to the given two's-complement width."""
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    if value > top:
        return top
    if value < bottom:
        return bottom
    return value


def sat_flag(value, bits):
    """Saturate and report whether the value was clipped."""
    clipped = sat(value, bits)
    return clipped, clipped != value


def rhe_shift(value, shift):
    """Divide by 2**shift, rounding half to even (exact for negative values)."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def narrow(value, shift, bits):
    """Round half to even by 2**shift, then saturate to bits."""
    return sat(rhe_shift(value, shift), bits)


def wrap(value, bits):
    """Two's-complement wrap to the given width (for counters and phases)."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_complex(re, im, bits=16):
    """Pack re into the upper half and im into the lower half of a word."""
    return (to_unsigned(re, bits) << bits) | to_unsigned(im, bits)


def unpack_complex(word, bits=16):
    return wrap(word >> bits, bits), wrap(word, bits)
