"""Zizania-DPP reference model."""

from .calibration import RESET_CALIBRATION, Calibration, calibrations_from_table, table_words
from .channel import (channel_response, clip, offset_to_signed, pole_step, saturate, signed_to_offset,
                      zero_cancel)
from .constants import *
from .group import (CountedEvent, EpochSchedule, GroupResult, PeakEvent, bin_of, find_peaks, neighbours,
                    pixel_index, pixel_response, row_and_column, run_group, sum_clusters)
from .registers import *
from .top import (Header, Record, TopResult, build_records, pack_header, records_without_overrun, run_top,
                  saturating_increment, unpack_header)
