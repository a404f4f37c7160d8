--- a/model/dpp_model/__init__.py
+++ b/model/dpp_model/__init__.py
@@ -7,5 +7,6 @@
 from .group import (CountedEvent, EpochSchedule, GroupResult, PeakEvent, bin_of, find_peaks, neighbours,
                     pixel_index, pixel_response, row_and_column, run_group, sum_clusters)
 from .registers import *
-from .top import (FrameNumbering, Header, Record, TopResult, build_records, frame_registers, pack_header,
-                  records_without_overrun, run_top, saturating_increment, unpack_header, walk_markers)
+from .top import (FrameNumbering, Header, Record, SingleFrame, TopResult, build_records, frame_registers,
+                  pack_header, records_without_overrun, run_top, saturating_increment, single_register,
+                  unpack_header, walk_markers)
