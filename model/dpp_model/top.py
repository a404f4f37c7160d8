"""Frame, slot and record model."""

from bisect import bisect_left
from dataclasses import dataclass, field
from typing import NamedTuple

from .constants import BINS, COUNTER_MAX, DEFAULT_PIXELS_PER_ROW, ROWS, SLOTS
from .group import GroupResult, run_group

HEADER_RESERVED_MASK = 0x0000F8FC


class Header(NamedTuple):
    """Fields of a record header word."""

    frame: int
    slot: int
    merged: bool
    overrun: bool


def pack_header(frame, slot, merged, overrun):
    """Return the header word {frame[15:0], 5'b0, slot[2:0], 6'b0, merged, overrun}."""
    if not 0 <= slot < SLOTS:
        raise ValueError(f"slot out of range: {slot}")
    return (frame & 0xFFFF) << 16 | slot << 8 | int(bool(merged)) << 1 | int(bool(overrun))


def unpack_header(word):
    """Split a header word into its fields, raising ValueError if a reserved bit is set."""
    if word & HEADER_RESERVED_MASK:
        raise ValueError(f"header 0x{word:08x} has reserved bits set")
    return Header(word >> 16 & 0xFFFF, word >> 8 & 0x7, bool(word >> 1 & 1), bool(word & 1))


def saturating_increment(value):
    """Return value + 1, held at 0xFFFFFFFF."""
    return min(value + 1, COUNTER_MAX)


@dataclass
class Record:
    """One frame record: the counters of one slot and the header that goes with them.

    frame_number counts every frame since counting first started (the header keeps its low 16 bits). The record
    covers samples first_sample to end_sample - 1 and holds `frames` frames (more than one when merged).
    """

    frame_number: int
    slot: int
    first_sample: int
    pixels_per_row: int = DEFAULT_PIXELS_PER_ROW
    end_sample: int = -1
    frames: int = 1
    overrun: bool = False
    counts: list = field(default=None)

    def __post_init__(self):
        if self.counts is None:
            self.counts = [[0] * BINS for _ in range(ROWS * self.pixels_per_row)]

    @property
    def frame(self):
        """Frame number as the header carries it (16 bits, wrapping)."""
        return self.frame_number & 0xFFFF

    @property
    def merged(self):
        """True when more than one frame was counted into the slot."""
        return self.frames > 1

    @property
    def event_count(self):
        """Total of all counters (saturated values as held)."""
        return sum(sum(bins) for bins in self.counts)

    def count(self, pixel, bin_index):
        """Add one event to a counter, saturating at 0xFFFFFFFF."""
        self.counts[pixel][bin_index] = saturating_increment(self.counts[pixel][bin_index])

    def header(self):
        """Return the header word."""
        return pack_header(self.frame, self.slot, self.merged, self.overrun)

    def words(self):
        """Return the record as sent: header, then bank 0 pixel 0 bins 0..7, ..., bank 3 pixel P-1 bin 7."""
        words = [self.header()]
        for bins in self.counts:
            words.extend(bins)
        return words


def build_records(counts, markers, pixels_per_row=DEFAULT_PIXELS_PER_ROW, count_enable=None, busy_markers=(),
                  complete_before=None):
    """Return the records of every frame that a marker ended, in the order they are sent.

    counts are CountedEvents and markers the samples that carry the frame marker. count_enable[i] tells whether
    COUNT_EN was 1 and every bank clear when marker i reached the lane input (default: always). busy_markers are
    the markers at which the next slot still held a record not completely read out. Such a marker ends the frame
    and advances the frame number, but counting stays in the same slot, the record is marked merged and the
    overrun flag is set. A busy marker that would start counting is ignored, and one that stops counting acts as
    usual. Markers after complete_before are ignored because the events before them are not all known.
    """
    markers = list(markers)
    if any(later <= earlier for earlier, later in zip(markers, markers[1:])):
        raise ValueError("markers must be strictly increasing sample indices")
    enable = [True] * len(markers) if count_enable is None else [bool(value) for value in count_enable]
    if len(enable) != len(markers):
        raise ValueError(f"{len(enable)} count_enable values for {len(markers)} markers")
    busy = set(busy_markers)
    if not busy <= set(markers):
        raise ValueError(f"busy markers that are not markers: {sorted(busy - set(markers))}")

    # walk the markers
    records = []
    open_record = None
    frame_number = -1
    slot = -1
    merge_samples = []
    for marker, enabled in zip(markers, enable):
        if complete_before is not None and marker > complete_before:
            break

        if open_record is not None:
            if enabled and marker in busy:
                open_record.frames += 1
                frame_number += 1
                merge_samples.append(marker)
                continue
            open_record.end_sample = marker
            records.append(open_record)
            open_record = None

        # start only into a free slot
        if enabled and marker not in busy:
            frame_number += 1
            slot = (slot + 1) % SLOTS
            open_record = Record(frame_number, slot, marker, pixels_per_row)

    # fill the counters
    ordered = sorted(counts, key=lambda event: event.sample)
    samples = [event.sample for event in ordered]
    for record in records:
        start = bisect_left(samples, record.first_sample)
        stop = bisect_left(samples, record.end_sample)
        for event in ordered[start:stop]:
            record.count(event.pixel, event.bin)
        record.overrun = any(sample < record.end_sample for sample in merge_samples)
    return records


def records_without_overrun(counts, markers, pixels_per_row=DEFAULT_PIXELS_PER_ROW, count_enable=None,
                            complete_before=None):
    """Return the records when the link keeps up, so that no marker finds the next slot busy."""
    return build_records(counts, markers, pixels_per_row, count_enable, (), complete_before)


@dataclass
class TopResult:
    """Outputs of run_top: the group's results and the records."""

    group: GroupResult
    records: list

    def words(self):
        """Return every record's words in send order."""
        return [word for record in self.records for word in record.words()]


def run_top(raw_samples, markers, epochs=(), pixels_per_row=DEFAULT_PIXELS_PER_ROW, count_enable=None,
            busy_markers=()):
    """Run the group on raw ADC words and build the records that the markers close.

    Sample n is the word on adc_data with sample 0 the first after reset, and markers are the samples with
    adc_frame set. An epoch that a load applies at a marker starts at that marker's sample.
    """
    group = run_group(raw_samples, epochs, pixels_per_row, markers)
    records = build_records(group.counts, markers, pixels_per_row, count_enable, busy_markers,
                            group.counts_complete_before)
    return TopResult(group, records)
