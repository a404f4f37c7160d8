--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -867,6 +867,8 @@
         self.exact = []
         self.number_writes = []
         self.number_races = []
+        self.single_requests = []
+        self.held = set()
 
     # host steps
     def step(self, op, argument=0, flags=0, data=0, mask=0, at=0):
@@ -884,8 +886,11 @@
         self.step(OP_DEADLINE, data=cycle)
 
     def write(self, address, data, flags=0):
+        began = self.cursor
         self.step(OP_WRITE, address, flags, data)
         self.cursor += ACCESS_CYCLES
+        if address & 0xFFC == dm.ADDR_CTRL and data & dm.CTRL_SINGLE:
+            self.single_requests.append((began, self.cursor))
 
     def read(self, address, expected=0, mask=0xFFFFFFFF, flags=0):
         self.step(OP_READ, address, flags, expected, mask)
@@ -1099,13 +1104,19 @@
                 writes.append((cycle, race["value"]))
         return [(cycle - start, value) for cycle, value in sorted(writes) if start <= cycle < end]
 
+    def single_arguments(self, start, end):
+        """The segment's single-frame requests, each seen from the end of its write, and its held markers."""
+        return {"single_requests": [finished - start for _, finished in self.single_requests if start <= finished < end],
+                "held_markers": [cycle - start for cycle in self.held if start <= cycle < end]}
+
     def records_of_segment(self, start, end, epoch_cycles):
         markers = sorted(cycle for cycle in self.markers if start <= cycle < end)
         enable = [self.markers[cycle] for cycle in markers]
         epochs = [(cycle - start, calibrations) for cycle, calibrations in epoch_cycles if start <= cycle < end]
         busy = [cycle - start for cycle in self.busy if start <= cycle < end]
         result = dm.run_top(self.raw_samples(start, end), [cycle - start for cycle in markers], epochs, self.P,
-                            enable, busy, frame_writes=self.frame_writes(start, end))
+                            enable, busy, frame_writes=self.frame_writes(start, end),
+                            **self.single_arguments(start, end))
         return result, markers
 
     def renumbered(self, result, start, end, missed):
@@ -1114,7 +1125,8 @@
         return dm.build_records(result.group.counts, [cycle - start for cycle in markers], self.P,
                                 [self.markers[cycle] for cycle in markers],
                                 [cycle - start for cycle in self.busy if start <= cycle < end],
-                                result.group.counts_complete_before, self.frame_writes(start, end, missed))
+                                result.group.counts_complete_before, self.frame_writes(start, end, missed),
+                                **self.single_arguments(start, end))
 
     def check_number_writes(self):
         """Keep each planned NEXT_FRAME write clear of the markers, so that only the races are free."""
@@ -1128,8 +1140,16 @@
                 if near:
                     raise ValueError(f"{self.name}: cut NEXT_FRAME write at {race['start']} meets marker {near[0]}")
 
+    def check_single_requests(self):
+        """Keep each single-frame request clear of the markers, except those that hold it whether or not they see it."""
+        for began, finished in self.single_requests:
+            near = [cycle for cycle in self.markers if began - dm.L_LANE - 4 <= cycle <= finished and cycle not in self.held]
+            if near:
+                raise ValueError(f"{self.name}: single-frame request in cycles {began} to {finished} meets marker {near[0]}")
+
     def build(self):
         self.check_number_writes()
+        self.check_single_requests()
         total = max([cycle for cycle, _ in self.samples] + list(self.markers) + [self.cursor]) + 2000
         words = []
         statistics = {"records": 0, "events": 0, "segments": 0}
@@ -1575,11 +1595,13 @@
     case.read(dm.ADDR_CONFIG, dm.config_value(P))
     case.read(dm.ADDR_FRAME, 0)
     case.read(dm.ADDR_STATUS, status(), everything)
-    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+
+    # SINGLE stays set through writes of 0 until a marker takes it
     case.write(dm.ADDR_CTRL, dm.CTRL_COUNT_EN)
-    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_SINGLE)
     case.write(dm.ADDR_CTRL, 0)
-    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
 
     # NEXT_FRAME holds 16 bits, and FRAME reads it while no frame is in progress
     case.write_next_frame(0xFFFFFFFF)
@@ -1599,7 +1621,7 @@
                     0xFFC):
         case.write(address, 0xFFFFFFFF, FLAG_ERROR)
         case.read(address, 0, flags=FLAG_ERROR)
-    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
     case.read(dm.ADDR_NEXT_FRAME, 0)
     case.read(dm.ADDR_FRAME, 0)
     case.read(dm.ADDR_STATUS, status(), everything)
@@ -1617,23 +1639,26 @@
     # a load while counting is stopped, with LOAD read back while it runs
     settled = case.cursor + 3 * ACCESS_CYCLES + COPY_CYCLES + 100
     case.write(dm.ADDR_CTRL, dm.CTRL_LOAD)
-    case.read(dm.ADDR_CTRL, dm.CTRL_LOAD)
+    case.read(dm.ADDR_CTRL, dm.CTRL_LOAD | dm.CTRL_SINGLE)
     case.read(dm.ADDR_STATUS, status(load=1), everything)
     case.poll(dm.ADDR_CTRL, 0, dm.CTRL_LOAD, 200, COPY_CYCLES)
     case.epochs.append((settled, calibrations, (16, settled)))
     case.set_count_enable(True)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_SINGLE)
     case.deadline(settled)
     first = settled + 40
 
-    # frames, with STATUS and FRAME read in the middle of each
-    markers = [first + index * FRAME for index in range(7)]
-    counting = [True, True, True, False, True, True, True]
+    # frames, with STATUS and FRAME read in the middle of each; the first marker starts with COUNT_EN and takes
+    # SINGLE along
+    markers = [first + index * FRAME for index in range(12)]
+    counting = [True, True, True, False, True, True, True, True, False, False, False, False]
     for cycle, flag in zip(markers, counting):
         case.marker(cycle, flag)
     case.random_traffic(calibrations, first - 8, markers[-1] - 30, gap=(20, 90))
     case.at(markers[0] + 600)
     case.read(dm.ADDR_STATUS, status(counting=1, slot=0), everything)
     case.read(dm.ADDR_FRAME, 0)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN)
     case.at(markers[1] + 600)
     case.read(dm.ADDR_STATUS, status(counting=1, slot=1), everything)
     case.read(dm.ADDR_FRAME, 1)
@@ -1654,6 +1679,43 @@
     case.at(markers[5] + 600)
     case.read(dm.ADDR_FRAME, 4)
     case.read(dm.ADDR_ID, dm.ID_VALUE)
+
+    # a request with COUNT_EN in a running frame clears at the advancing marker
+    case.at(markers[6] + 300)
+    case.write(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_SINGLE)
+    case.at(markers[7] + 300)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN)
+    case.read(dm.ADDR_STATUS, status(counting=1, slot=6), everything)
+
+    # a request without COUNT_EN advances the running frame into one more, which the next marker stops
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.at(markers[8] + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1, slot=7), everything)
+    case.read(dm.ADDR_FRAME, 7)
+    case.at(markers[9] + 600)
+    case.read(dm.ADDR_STATUS, status(counting=0, slot=7), everything)
+    case.read(dm.ADDR_FRAME, 8)
+
+    # from idle, a second request and a write of 0 while it waits still give one frame
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.write(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_STATUS, status(counting=0, slot=7), everything)
+    case.deadline(markers[10] - 40)
+    case.at(markers[10] + 600)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1, slot=0), everything)
+    case.read(dm.ADDR_FRAME, 8)
+    case.at(markers[11] + 600)
+    case.read(dm.ADDR_STATUS, status(counting=0, slot=0), everything)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_FRAME, 9)
+    case.read(dm.ADDR_ID, dm.ID_VALUE)
     return case
 
 
@@ -1739,6 +1801,71 @@
         case.write(dm.ADDR_CTRL, 0)
         stop = starting + FRAME
         case.marker(stop, False)
+
+    # CTRL = 0x6 from idle with a marker during the copy: the request waits until LOAD has fallen, so that its
+    # frame begins at the next marker under the new table
+    fifth_set = top_calibrations(rng, case.N)
+    case.at(stop + 60)
+    case.write_calibration(fifth_set)
+    copied = case.cursor + 150
+    case.marker(copied, False)
+    case.held.add(copied)
+    case.deadline(copied - 150)
+    case.at(copied - 150)
+    case.write(dm.ADDR_CTRL, dm.CTRL_LOAD | dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_LOAD | dm.CTRL_SINGLE)
+    case.read(dm.ADDR_STATUS, status(load=1), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_LOAD_BUSY)
+    case.poll(dm.ADDR_CTRL, 0, dm.CTRL_LOAD, 200, COPY_CYCLES)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    single = copied + FRAME
+    case.epochs.append((single - 100, fifth_set, (copied + 1, single - 100)))
+    case.deadline(single - 100)
+    case.marker(single, False)
+    case.marker(single + FRAME, False)
+    case.random_traffic(fifth_set, single + 10, single + FRAME - 30, gap=(10, 70))
+    case.at(single + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_LOAD_BUSY)
+    case.at(single + FRAME + 300)
+    case.read(dm.ADDR_STATUS, status(), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_LOAD_BUSY)
+
+    # CTRL = 0x6 again, its write sweeping across the cycle in which a marker reaches frame control; whether or
+    # not that marker sees the request, the load holds it, so the frame always begins at the marker after. The
+    # table is unchanged, so the load moves nothing
+    sweep = single + 2 * FRAME
+    offsets = range(0, 18)
+    for index, offset in enumerate(offsets):
+        raced = sweep + 2 * index * FRAME
+        case.marker(raced, False)
+        case.marker(raced + FRAME, False)
+        case.held.add(raced)
+        case.at(raced + offset)
+        case.write(dm.ADDR_CTRL, dm.CTRL_LOAD | dm.CTRL_SINGLE)
+    ended = sweep + 2 * len(offsets) * FRAME
+    case.marker(ended, False)
+    case.random_traffic(fifth_set, sweep - 8, ended - 30, gap=(20, 90))
+
+    # CTRL = 0x7 in a counted frame: the next marker advances under COUNT_EN with the load on its way, so the
+    # request stays, and after COUNT_EN is cleared it takes one more frame
+    case.at(ended + 300)
+    case.set_count_enable(True)
+    loaded = [ended + (index + 1) * FRAME for index in range(4)]
+    case.marker(loaded[0], True)
+    case.marker(loaded[1], True)
+    case.marker(loaded[2], False)
+    case.marker(loaded[3], False)
+    case.held.add(loaded[1])
+    case.at(loaded[0] + 300)
+    case.write(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_LOAD | dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_LOAD | dm.CTRL_SINGLE)
+    case.at(loaded[1] + 300)
+    case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN | dm.CTRL_SINGLE)
+    case.set_count_enable(False)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.at(loaded[2] + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_LOAD_BUSY)
+    case.random_traffic(fifth_set, ended + 10, loaded[3] - 30, gap=(20, 90))
     return case
 
 
@@ -1813,6 +1940,37 @@
     case.at(markers[46] + 500)
     case.write(dm.ADDR_STATUS, dm.STATUS_OVERRUN)
     case.read(dm.ADDR_STATUS, status(counting=1, records=0), counted)
+
+    # hold the link until six records wait, then request single frames: the first advances into a frame of its
+    # own, and the second finds seven records waiting at the next marker, which stops that frame without a merge
+    # and keeps the request; eight then wait, and the request starts a frame only after the link is released
+    more = [markers[-1] + (index + 1) * FRAME for index in range(11)]
+    for index, cycle in enumerate(more):
+        case.marker(cycle, index < 6)
+    case.random_traffic(calibrations, markers[-1] - 30, more[-1] - 30, gap=(30, 120))
+    case.at(markers[-1] + 400)
+    case.ready(READY_HOLD)
+    case.at(more[5] + 300)
+    case.read(dm.ADDR_STATUS, status(counting=1, records=6), counted)
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.at(more[6] + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1, records=7), counted)
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.busy |= {more[7], more[8]}
+    case.at(more[7] + 300)
+    case.read(dm.ADDR_STATUS, status(counting=0, records=8), counted)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.at(more[8] + 300)
+    case.read(dm.ADDR_STATUS, status(counting=0, records=8), counted)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.ready(READY_ALWAYS)
+    case.at(more[9] + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1), dm.STATUS_COUNTING | dm.STATUS_OVERRUN)
+    case.at(more[10] + 600)
+    case.read(dm.ADDR_STATUS, status(counting=0, records=0), counted)
     return case
 
 
@@ -1966,6 +2124,46 @@
     case.at(case.segment_starts[-1] + 20)
     case.read(dm.ADDR_ID, dm.ID_VALUE)
     case.read_table(words[0])
+
+    # rst_adc_n alone clears a waiting single-frame request, so the next marker starts nothing
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.reset(adc=True, apb=False)
+    case.read(dm.ADDR_CTRL, 0, flags=FLAG_EITHER)
+    case.read(dm.ADDR_CTRL, 0)
+    cleared = case.segment_starts[-1] + 600
+    case.marker(cleared, False)
+    case.at(cleared + 300)
+    case.read(dm.ADDR_STATUS, status(), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_RECORDS_MASK)
+    case.read(dm.ADDR_CTRL, 0)
+
+    # a request made while the banks still clear: the marker before ready holds it, and it waits again for the
+    # load, so the frame begins at the first marker after LOAD falls
+    case.at(cleared + FRAME - 100)
+    case.reset(adc=True, apb=False)
+    case.at(case.segment_starts[-1] + 20)
+    case.write(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.read(dm.ADDR_STATUS, 0, dm.STATUS_READY | dm.STATUS_COUNTING)
+    early = case.segment_starts[-1] + 150
+    case.marker(early, False)
+    case.held.add(early)
+    case.at(early + 300)
+    case.poll(dm.ADDR_STATUS, dm.STATUS_READY, dm.STATUS_READY, 100, 60)
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    settled = case.cursor + 2 * ACCESS_CYCLES + COPY_CYCLES + 100
+    case.load(settled, calibrations, window=(case.segment_starts[-1], settled))
+    case.read(dm.ADDR_CTRL, dm.CTRL_SINGLE)
+    case.deadline(settled)
+    single = max(early + FRAME, settled + 40)
+    case.marker(single, False)
+    case.marker(single + FRAME, False)
+    case.random_traffic(calibrations, single + 10, single + FRAME - 30, gap=(10, 60))
+    case.at(single + 300)
+    case.read(dm.ADDR_CTRL, 0)
+    case.read(dm.ADDR_STATUS, status(counting=1, slot=0), dm.STATUS_READY | dm.STATUS_COUNTING | dm.STATUS_SLOT_MASK)
+    case.at(single + FRAME + 600)
+    case.read(dm.ADDR_STATUS, status(slot=0), 0xFFFFFFFF)
     return case
 
 
