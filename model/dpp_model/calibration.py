"""Pixel calibration."""

from dataclasses import dataclass

from .constants import AMPLITUDE_MAX, B_BITS, BINS, SHIFT_MAX, TILE_WORDS, WORDS_PER_PIXEL


@dataclass(frozen=True)
class Calibration:
    """Calibration fields of one pixel, as the tile's shadow registers hold them."""

    b: int = 0
    k1: int = 0
    k2: int = 0
    enable: bool = False
    trigger: int = 0
    thresholds: tuple = (0,) * BINS

    def __post_init__(self):
        # check field ranges
        thresholds = tuple(self.thresholds)
        if not 0 <= self.b < (1 << B_BITS):
            raise ValueError(f"b out of range: {self.b}")
        for name in ("k1", "k2"):
            if not 0 <= getattr(self, name) <= SHIFT_MAX:
                raise ValueError(f"{name} out of range: {getattr(self, name)}")
        if not 0 <= self.trigger <= AMPLITUDE_MAX:
            raise ValueError(f"trigger out of range: {self.trigger}")
        if len(thresholds) != BINS or not all(0 <= value <= AMPLITUDE_MAX for value in thresholds):
            raise ValueError(f"thresholds must be {BINS} values of 16 bits: {thresholds}")
        object.__setattr__(self, "enable", bool(self.enable))
        object.__setattr__(self, "thresholds", thresholds)

    def to_words(self):
        """Return the pixel's 16 table words. Words 6 to 15 and unused bits are zero."""
        words = [0] * WORDS_PER_PIXEL
        words[0] = self.b | self.k1 << 16 | self.k2 << 20 | int(self.enable) << 31
        words[1] = self.trigger
        for pair in range(BINS // 2):
            words[2 + pair] = self.thresholds[2 * pair] | self.thresholds[2 * pair + 1] << 16
        return words

    @classmethod
    def from_words(cls, words):
        """Decode words 0 to 5 of a pixel. Unused bits and later words are ignored."""
        if len(words) < TILE_WORDS:
            raise ValueError(f"need at least {TILE_WORDS} words, got {len(words)}")
        thresholds = []
        for pair in range(BINS // 2):
            thresholds.append(words[2 + pair] & 0xFFFF)
            thresholds.append(words[2 + pair] >> 16 & 0xFFFF)
        return cls(
            b=words[0] & 0x3FF,
            k1=words[0] >> 16 & 0xF,
            k2=words[0] >> 20 & 0xF,
            enable=bool(words[0] >> 31 & 1),
            trigger=words[1] & 0xFFFF,
            thresholds=tuple(thresholds),
        )


RESET_CALIBRATION = Calibration()


def table_words(calibrations):
    """Return the calibration table image: word pixel*16 + word for every pixel in order."""
    words = []
    for calibration in calibrations:
        words.extend(calibration.to_words())
    return words


def calibrations_from_table(words, pixel_count):
    """Decode a table image into one Calibration per pixel."""
    if len(words) < pixel_count * WORDS_PER_PIXEL:
        raise ValueError(f"table holds {len(words)} words, {pixel_count} pixels need {pixel_count * WORDS_PER_PIXEL}")
    return [
        Calibration.from_words(words[pixel * WORDS_PER_PIXEL:(pixel + 1) * WORDS_PER_PIXEL])
        for pixel in range(pixel_count)
    ]
