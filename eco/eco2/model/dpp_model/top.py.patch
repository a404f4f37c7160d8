--- a/model/dpp_model/top.py
+++ b/model/dpp_model/top.py
@@ -6,7 +6,7 @@
 
 from .constants import BINS, COUNTER_MAX, DEFAULT_PIXELS_PER_ROW, ROWS, SLOTS
 from .group import GroupResult, run_group
-from .registers import FRAME_MASK
+from .registers import CTRL_SINGLE, FRAME_MASK
 
 HEADER_RESERVED_MASK = 0x0000F8FC
 
@@ -122,13 +122,38 @@
         return self.current if self.counting else self.next_frame
 
 
+class SingleFrame:
+    """CTRL.SINGLE, as writes of CTRL and frame markers change it."""
+
+    def __init__(self):
+        self.pending = False
+
+    def write(self, control):
+        """Write CTRL: a 1 in SINGLE sets it, and a 0 leaves it as it is."""
+        if control & CTRL_SINGLE:
+            self.pending = True
+
+    def reset(self):
+        """rst_adc_n clears the request."""
+        self.pending = False
+
+    def opens(self, held, busy):
+        """Tell whether a marker takes the request: no load is on its way, the block is ready (not held) and the
+        marker has a free slot for a frame (not busy)."""
+        return self.pending and not held and not busy
+
+
 def walk_markers(markers, count_enable=None, busy_markers=(), frame_writes=(), pixels_per_row=DEFAULT_PIXELS_PER_ROW,
-                 before=None, complete_before=None):
-    """Step the frame control through the markers and return (records, merge samples, FrameNumbering).
+                 before=None, complete_before=None, single_requests=(), held_markers=()):
+    """Step the frame control through the markers; return (records, merge samples, FrameNumbering, SingleFrame).
 
     The records have no counts yet. frame_writes are (sample, value) writes of NEXT_FRAME in the order they were
     made. A write is seen by the markers at later samples, so a marker at its own sample takes the old value and the
-    write numbers the frame after. With before set, only the markers and writes at earlier samples act.
+    write numbers the frame after. single_requests are the samples of CTRL writes with SINGLE set, seen in the same
+    way. held_markers are the markers at which SINGLE must wait: a load is on its way, or a bank is still being
+    cleared. A marker takes the count enable as 1 where SINGLE opens a frame, which it does only into a free slot,
+    so a busy marker never merges for it, and the request then clears. With before set, only the markers and
+    writes at earlier samples act.
     """
     markers = list(markers)
     if any(later <= earlier for earlier, later in zip(markers, markers[1:])):
@@ -139,8 +164,12 @@
     busy = set(busy_markers)
     if not busy <= set(markers):
         raise ValueError(f"busy markers that are not markers: {sorted(busy - set(markers))}")
+    held = set(held_markers)
+    if not held <= set(markers):
+        raise ValueError(f"held markers that are not markers: {sorted(held - set(markers))}")
 
     writes = sorted(frame_writes, key=lambda write: write[0])
+    requests = sorted(single_requests)
 
     # walk the markers
     records = []
@@ -149,6 +178,7 @@
     slot = -1
     merge_samples = []
     numbering = FrameNumbering()
+    single = SingleFrame()
     for marker, enabled in zip(markers, enable):
         if complete_before is not None and marker > complete_before:
             break
@@ -156,6 +186,10 @@
             break
         while writes and writes[0][0] < marker:
             numbering.write(writes.pop(0)[1])
+        while requests and requests[0] < marker:
+            single.write(CTRL_SINGLE)
+            requests.pop(0)
+        taken = single.opens(marker in held, marker in busy)
 
         if open_record is not None:
             if enabled and marker in busy:
@@ -170,29 +204,42 @@
             numbering.stop()
 
         # start only into a free slot
-        if enabled and marker not in busy:
+        if (enabled or taken) and marker not in busy:
             frame_number += 1
             slot = (slot + 1) % SLOTS
             open_record = Record(frame_number, slot, marker, pixels_per_row, number=numbering.begin())
+            if taken:
+                single.pending = False
 
     # take the writes up to the read
     if before is not None:
         while writes and writes[0][0] < before:
             numbering.write(writes.pop(0)[1])
-    return records, merge_samples, numbering
+        if any(request < before for request in requests):
+            single.write(CTRL_SINGLE)
+    return records, merge_samples, numbering, single
 
 
-def frame_registers(sample, markers, count_enable=None, busy_markers=(), frame_writes=()):
+def frame_registers(sample, markers, count_enable=None, busy_markers=(), frame_writes=(), single_requests=(),
+                    held_markers=()):
     """Return (FRAME, NEXT_FRAME) as a read at sample finds them, after the markers and writes at earlier samples.
 
     The arguments are those of build_records.
     """
-    _, _, numbering = walk_markers(markers, count_enable, busy_markers, frame_writes, before=sample)
+    _, _, numbering, _ = walk_markers(markers, count_enable, busy_markers, frame_writes, before=sample,
+                                      single_requests=single_requests, held_markers=held_markers)
     return numbering.frame, numbering.next_frame
 
 
+def single_register(sample, markers, count_enable=None, busy_markers=(), single_requests=(), held_markers=()):
+    """Return CTRL.SINGLE as a read at sample finds it. The arguments are those of build_records."""
+    _, _, _, single = walk_markers(markers, count_enable, busy_markers, before=sample,
+                                   single_requests=single_requests, held_markers=held_markers)
+    return single.pending
+
+
 def build_records(counts, markers, pixels_per_row=DEFAULT_PIXELS_PER_ROW, count_enable=None, busy_markers=(),
-                  complete_before=None, frame_writes=()):
+                  complete_before=None, frame_writes=(), single_requests=(), held_markers=()):
     """Return the records of every frame that a marker ended, in the order they are sent.
 
     counts are CountedEvents and markers the samples that carry the frame marker. count_enable[i] tells whether
@@ -201,11 +248,13 @@
     and takes the next frame number, but counting stays in the same slot, the record is marked merged and keeps
     the number of its first frame, and the overrun flag is set. A busy marker that would start counting is
     ignored, and one that stops counting acts as usual. Markers after complete_before are ignored because the
-    events before them are not all known. frame_writes are (sample, value) writes of NEXT_FRAME, as walk_markers
+    events before them are not all known. frame_writes are (sample, value) writes of NEXT_FRAME, and
+    single_requests and held_markers the single-frame requests and the markers that must hold them, as walk_markers
     takes them.
     """
-    records, merge_samples, _ = walk_markers(markers, count_enable, busy_markers, frame_writes, pixels_per_row,
-                                             complete_before=complete_before)
+    records, merge_samples, _, _ = walk_markers(markers, count_enable, busy_markers, frame_writes, pixels_per_row,
+                                                complete_before=complete_before, single_requests=single_requests,
+                                                held_markers=held_markers)
 
     # fill the counters
     ordered = sorted(counts, key=lambda event: event.sample)
@@ -238,14 +287,14 @@
 
 
 def run_top(raw_samples, markers, epochs=(), pixels_per_row=DEFAULT_PIXELS_PER_ROW, count_enable=None,
-            busy_markers=(), frame_writes=()):
+            busy_markers=(), frame_writes=(), single_requests=(), held_markers=()):
     """Run the group on raw ADC words and build the records that the markers close.
 
     Sample n is the word on adc_data with sample 0 the first after reset, and markers are the samples with
-    adc_frame set. An epoch that a load applies at a marker starts at that marker's sample. frame_writes are the
-    writes of NEXT_FRAME that build_records takes.
+    adc_frame set. An epoch that a load applies at a marker starts at that marker's sample. frame_writes,
+    single_requests and held_markers are taken by build_records.
     """
     group = run_group(raw_samples, epochs, pixels_per_row, markers)
     records = build_records(group.counts, markers, pixels_per_row, count_enable, busy_markers,
-                            group.counts_complete_before, frame_writes)
+                            group.counts_complete_before, frame_writes, single_requests, held_markers)
     return TopResult(group, records)
