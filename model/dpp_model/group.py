"""Pixel group model."""

from bisect import bisect_right
from dataclasses import dataclass, field

from .calibration import RESET_CALIBRATION, Calibration
from .channel import offset_to_signed, pole_step, zero_cancel
from .constants import AMPLITUDE_MAX, DEAD_TIME, DEFAULT_PIXELS_PER_ROW, ROWS


@dataclass(frozen=True)
class PeakEvent:
    """Peak of one pixel at sample m, with its amplitude clipped to 16 bits."""

    sample: int
    pixel: int
    amplitude: int


@dataclass(frozen=True)
class CountedEvent:
    """Local maximum that reached threshold 0, with its summed energy and bin."""

    sample: int
    pixel: int
    energy: int
    bin: int
    frame_index: int = -1


def pixel_index(row, column, pixels_per_row=DEFAULT_PIXELS_PER_ROW):
    """Return the pixel index r*P + c."""
    return row * pixels_per_row + column


def row_and_column(pixel, pixels_per_row=DEFAULT_PIXELS_PER_ROW):
    """Return (row, column) of a pixel index."""
    return divmod(pixel, pixels_per_row)


def neighbours(pixel, pixels_per_row=DEFAULT_PIXELS_PER_ROW):
    """Return the indices of the pixel's neighbours inside the group, in row-major order."""
    row, column = row_and_column(pixel, pixels_per_row)
    found = []
    for other_row in (row - 1, row, row + 1):
        for other_column in (column - 1, column, column + 1):
            if (other_row, other_column) == (row, column):
                continue
            if 0 <= other_row < ROWS and 0 <= other_column < pixels_per_row:
                found.append(pixel_index(other_row, other_column, pixels_per_row))
    return found


class EpochSchedule:
    """Calibration in force at each sample.

    epochs is a sequence of (start_sample, calibrations), one Calibration per pixel. A sample uses the last epoch
    that starts at or before it, and the reset calibration (every pixel disabled) before the first one.
    """

    def __init__(self, epochs, pixel_count):
        ordered = sorted(epochs, key=lambda epoch: epoch[0])
        self.pixel_count = pixel_count
        self.starts = [start for start, _ in ordered]
        self.calibrations = []

        # check epochs
        if len(set(self.starts)) != len(self.starts):
            raise ValueError(f"two epochs start at one sample: {self.starts}")
        for start, calibrations in ordered:
            calibrations = list(calibrations)
            if len(calibrations) != pixel_count:
                raise ValueError(f"epoch at {start} has {len(calibrations)} calibrations, expected {pixel_count}")
            if not all(isinstance(item, Calibration) for item in calibrations):
                raise TypeError(f"epoch at {start} holds something other than Calibration")
            self.calibrations.append(calibrations)

    def epoch_index(self, sample):
        """Return the index of the epoch in force at sample, or -1 before the first."""
        return bisect_right(self.starts, sample) - 1

    def calibration(self, sample, pixel):
        """Return the Calibration of pixel at sample."""
        index = self.epoch_index(sample)
        if index < 0:
            return RESET_CALIBRATION
        return self.calibrations[index][pixel]


def pixel_response(raw_words, pixel, schedule):
    """Return y of one pixel for every sample, from reset, following the epoch schedule."""
    x_previous = 0
    y = 0
    response = []
    for sample, raw in enumerate(raw_words):
        calibration = schedule.calibration(sample, pixel)
        x = offset_to_signed(raw)
        y = pole_step(y, zero_cancel(x, x_previous, calibration.b), calibration.k1, calibration.k2)
        response.append(y)
        x_previous = x
    return response


def find_peaks(y, pixel, schedule):
    """Return the PeakEvents of one pixel, decided up to sample len(y) - 2."""
    peaks = []
    last_peak = None
    for sample in range(len(y) - 1):
        calibration = schedule.calibration(sample, pixel)
        before = y[sample - 1] if sample > 0 else 0
        here = y[sample]

        # test shape, trigger and enable
        if not (calibration.enable and here > before and here >= y[sample + 1] and here > calibration.trigger):
            continue

        # hold off inside the dead time
        if last_peak is not None and sample - last_peak < DEAD_TIME:
            continue

        peaks.append(PeakEvent(sample, pixel, min(here, AMPLITUDE_MAX)))
        last_peak = sample
    return peaks


def bin_of(energy, thresholds):
    """Return the highest j whose threshold the energy reaches, or None below threshold 0."""
    if energy < thresholds[0]:
        return None
    return max(index for index, threshold in enumerate(thresholds) if energy >= threshold)


def sum_clusters(peaks, pixels_per_row=DEFAULT_PIXELS_PER_ROW, schedule=None, complete_before=None, markers=()):
    """Return the CountedEvents of a group from all of its PeakEvents.

    Only local maxima at samples below complete_before are judged (default: every peak), because a maximum at m
    needs the neighbours' peaks at m + 1. The schedule supplies each maximum's thresholds. Without one, every pixel
    has the reset calibration, whose thresholds are all zero, and every maximum lands in bin 7.
    """
    pixel_count = ROWS * pixels_per_row
    if schedule is None:
        schedule = EpochSchedule((), pixel_count)
    markers = sorted(markers)

    # index peaks by pixel and sample
    amplitude_at = [dict() for _ in range(pixel_count)]
    for peak in peaks:
        if peak.sample in amplitude_at[peak.pixel]:
            raise ValueError(f"two peaks of pixel {peak.pixel} at sample {peak.sample}")
        amplitude_at[peak.pixel][peak.sample] = peak.amplitude

    counted = []
    for peak in sorted(peaks, key=lambda event: (event.sample, event.pixel)):
        if complete_before is not None and peak.sample >= complete_before:
            continue

        # gather coincident neighbours
        coincident = []
        for other in neighbours(peak.pixel, pixels_per_row):
            hits = [amplitude_at[other][sample]
                    for sample in (peak.sample - 1, peak.sample, peak.sample + 1)
                    if sample in amplitude_at[other]]
            if len(hits) > 1:
                raise ValueError(f"pixel {other} has two peaks within one sample of {peak.sample}")
            coincident.extend((other, amplitude) for amplitude in hits)

        # apply the local-maximum and tie rule
        beaten = any(amplitude > peak.amplitude or (amplitude == peak.amplitude and other < peak.pixel)
                     for other, amplitude in coincident)
        if beaten:
            continue

        # sum, clip and bin
        energy = min(peak.amplitude + sum(amplitude for _, amplitude in coincident), AMPLITUDE_MAX)
        thresholds = schedule.calibration(peak.sample, peak.pixel).thresholds
        bin_index = bin_of(energy, thresholds)
        if bin_index is None:
            continue
        frame_index = bisect_right(markers, peak.sample) - 1
        counted.append(CountedEvent(peak.sample, peak.pixel, energy, bin_index, frame_index))
    return counted


@dataclass
class GroupResult:
    """Outputs of run_group: pole outputs, peak events and counted events of every pixel."""

    pixels_per_row: int
    sample_count: int
    y: list
    peaks: list
    counts: list
    markers: list = field(default_factory=list)

    @property
    def peaks_complete_before(self):
        """Peaks are decided for samples below this (the last sample has no successor)."""
        return max(self.sample_count - 1, 0)

    @property
    def counts_complete_before(self):
        """Counted events are decided for samples below this (neighbours' peaks at m + 1 are needed)."""
        return max(self.sample_count - 2, 0)

    def peaks_of_row(self, row):
        """Return the peaks of one tile's row."""
        return [peak for peak in self.peaks if peak.pixel // self.pixels_per_row == row]

    def counts_of_row(self, row):
        """Return the counted events of one tile's row."""
        return [count for count in self.counts if count.pixel // self.pixels_per_row == row]


def run_group(raw_samples, epochs=(), pixels_per_row=DEFAULT_PIXELS_PER_ROW, markers=()):
    """Run the whole group on raw ADC words.

    raw_samples[n][pixel] is the offset-binary word of pixel r*P + c at sample n, with sample 0 the first one after
    reset. epochs gives the calibration (see EpochSchedule). markers are the samples that carry the frame marker and
    only tag each counted event with its frame_index.
    """
    if pixels_per_row not in (3, 4):
        raise ValueError(f"PIXELS_PER_ROW must be 3 or 4, got {pixels_per_row}")
    pixel_count = ROWS * pixels_per_row
    samples = [list(words) for words in raw_samples]
    for sample, words in enumerate(samples):
        if len(words) != pixel_count:
            raise ValueError(f"sample {sample} has {len(words)} words, expected {pixel_count}")
    schedule = EpochSchedule(epochs, pixel_count)

    # run every channel
    y = []
    peaks = []
    for pixel in range(pixel_count):
        response = pixel_response([words[pixel] for words in samples], pixel, schedule)
        y.append(response)
        peaks.extend(find_peaks(response, pixel, schedule))
    peaks.sort(key=lambda event: (event.sample, event.pixel))

    # sum clusters where every neighbour is known
    sample_count = len(samples)
    counts = sum_clusters(peaks, pixels_per_row, schedule, max(sample_count - 2, 0), markers)
    return GroupResult(pixels_per_row, sample_count, y, peaks, counts, sorted(markers))
