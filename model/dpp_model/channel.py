"""Channel arithmetic."""

from .constants import B_BITS, B_ROUNDING, SAMPLE_OFFSET, SHIFT_MAX, Y_BITS


def offset_to_signed(raw):
    """Convert a 12-bit offset-binary ADC word to two's complement (raw - 2048)."""
    if not 0 <= raw < 2 * SAMPLE_OFFSET:
        raise ValueError(f"ADC word out of range: {raw}")
    return raw - SAMPLE_OFFSET


def signed_to_offset(x):
    """Convert a sample in -2048..2047 back to its offset-binary ADC word."""
    if not -SAMPLE_OFFSET <= x < SAMPLE_OFFSET:
        raise ValueError(f"sample out of range: {x}")
    return x + SAMPLE_OFFSET


def clip(value, low, high):
    """Clamp value to [low, high]."""
    return max(low, min(high, value))


def saturate(value, bits):
    """Clamp value to the range of a two's complement number of the given width."""
    return clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def zero_cancel(x, x_previous, b):
    """Return u = x - b * x_previous / 1024, rounded half up."""
    return x - ((b * x_previous + B_ROUNDING) >> B_BITS)


def pole_step(y_previous, u, k1, k2):
    """Return the next pole-section output, with floor shifts and 22-bit saturation."""
    if not (0 <= k1 <= SHIFT_MAX and 0 <= k2 <= SHIFT_MAX):
        raise ValueError(f"shift out of range: k1={k1} k2={k2}")
    return saturate(y_previous - (y_previous >> k1) - (y_previous >> k2) + u, Y_BITS)


def channel_response(x_samples, b, k1, k2):
    """Return y for a run of two's complement samples from reset under one calibration."""
    x_previous = 0
    y = 0
    response = []
    for x in x_samples:
        y = pole_step(y, zero_cancel(x, x_previous, b), k1, k2)
        response.append(y)
        x_previous = x
    return response
