--- a/model/test_model.py
+++ b/model/test_model.py
@@ -647,10 +647,170 @@
     assert [record.header() for record in result.records] == [0x00000000, 0x12340100]
 
 
+
+# Single-frame request
+
+def spans(records):
+    return [(record.first_sample, record.end_sample, record.slot, record.frames) for record in records]
+
+
+def test_single_request_register():
+    single = dm.SingleFrame()
+    assert not single.pending
+    single.write(dm.CTRL_COUNT_EN)
+    assert not single.pending
+    single.write(dm.CTRL_SINGLE)
+    assert single.pending
+
+    # a write of 0, or of 1 again, leaves the request as it is
+    single.write(0)
+    assert single.pending
+    single.write(dm.CTRL_SINGLE | dm.CTRL_COUNT_EN)
+    assert single.pending
+    assert single.opens(held=False, busy=False)
+    assert not single.opens(held=True, busy=False)
+    assert not single.opens(held=False, busy=True)
+
+    # rst_adc_n clears it
+    single.reset()
+    assert not single.pending
+    assert not single.opens(held=False, busy=False)
+
+
+def test_single_from_idle():
+    markers = [100, 1200, 2300, 3400]
+    enable = [False] * 4
+    records = dm.build_records([], markers, count_enable=enable, single_requests=[500])
+    assert spans(records) == [(1200, 2300, 0, 1)]
+    assert [record.header() for record in records] == [0x00000000]
+    assert dm.single_register(400, markers, enable, single_requests=[500]) is False
+    assert dm.single_register(600, markers, enable, single_requests=[500]) is True
+    assert dm.single_register(1200, markers, enable, single_requests=[500]) is True
+    assert dm.single_register(1201, markers, enable, single_requests=[500]) is False
+    assert dm.frame_registers(1500, markers, enable, single_requests=[500]) == (0, 1)
+    assert dm.frame_registers(2500, markers, enable, single_requests=[500]) == (1, 1)
+    assert dm.build_records([], markers, count_enable=enable) == []
+
+
+def test_single_in_a_frame_without_count_en():
+    markers = [0, 1100, 2200, 3300, 4400]
+    enable = [True, True, False, False, False]
+    assert spans(dm.build_records([], markers, count_enable=enable)) == [(0, 1100, 0, 1), (1100, 2200, 1, 1)]
+
+    # the request advances the running frame at 2200 instead of stopping it, and 3300 stops
+    records = dm.build_records([], markers, count_enable=enable, single_requests=[1500])
+    assert spans(records) == [(0, 1100, 0, 1), (1100, 2200, 1, 1), (2200, 3300, 2, 1)]
+    assert numbers(records) == [0, 1, 2]
+    assert dm.single_register(2201, markers, enable, single_requests=[1500]) is False
+
+
+def test_single_in_a_frame_with_count_en():
+    markers = [0, 1100, 2200, 3300]
+    enable = [True, True, True, False]
+    records = dm.build_records([], markers, count_enable=enable, single_requests=[1500])
+    assert spans(records) == [(0, 1100, 0, 1), (1100, 2200, 1, 1), (2200, 3300, 2, 1)]
+
+    # the advancing marker at 2200 takes the request too
+    assert dm.single_register(2200, markers, enable, single_requests=[1500]) is True
+    assert dm.single_register(2201, markers, enable, single_requests=[1500]) is False
+
+    # COUNT_EN cleared before 3300 ends counting there
+    assert dm.single_register(4000, markers, enable, single_requests=[1500]) is False
+
+
+def test_single_waits_for_a_load():
+    markers = [100, 1200, 2300, 3400]
+    enable = [False] * 4
+
+    # CTRL = 0x6 at 500, the marker at 1200 meets the copy, the table goes out alone at 1500
+    records = dm.build_records([], markers, count_enable=enable, single_requests=[500], held_markers=[1200])
+    assert spans(records) == [(2300, 3400, 0, 1)]
+    assert dm.single_register(2000, markers, enable, single_requests=[500], held_markers=[1200]) is True
+    assert dm.single_register(2301, markers, enable, single_requests=[500], held_markers=[1200]) is False
+
+    # the frame counts under the new table only
+    old = replace(FOLLOWER, thresholds=(10, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
+    new = replace(FOLLOWER, thresholds=(10, 50, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
+    patterns = {0: {1250: 100}, 10: {2400: 100}}
+    result = dm.run_top(raw_from_patterns(patterns, 16, 3500), markers, epochs=[(0, [old] * 16), (1500, [new] * 16)],
+                        count_enable=enable, single_requests=[500], held_markers=[1200])
+    assert len(result.records) == 1
+    assert result.records[0].counts[0] == [0] * 8
+    assert result.records[0].counts[10] == [0, 1, 0, 0, 0, 0, 0, 0]
+
+
+def test_single_holds_while_the_block_is_not_ready():
+    markers = [100, 1200, 2300]
+    records = dm.build_records([], markers, count_enable=[False] * 3, single_requests=[50], held_markers=[100])
+    assert spans(records) == [(1200, 2300, 0, 1)]
+
+
+def test_single_with_seven_records_waiting():
+    markers = [0, 1100, 2200, 3300, 4400, 5500]
+    enable = [True] + [False] * 5
+
+    # 1100 advances into the single frame; at 2200 seven records wait, so the frame stops with no merge and the
+    # second request stays; at 3300 eight wait and nothing starts; 4400 starts and 5500 stops
+    arguments = dict(count_enable=enable, single_requests=[500, 1500], busy_markers=[2200, 3300])
+    records = dm.build_records([], markers, **arguments)
+    assert spans(records) == [(0, 1100, 0, 1), (1100, 2200, 1, 1), (4400, 5500, 2, 1)]
+    assert [record.header() for record in records] == [0x00000000, 0x00010100, 0x00020200]
+    assert not any(record.overrun for record in records)
+    assert dm.single_register(2300, markers, enable, [2200, 3300], [500, 1500]) is True
+    assert dm.single_register(3400, markers, enable, [2200, 3300], [500, 1500]) is True
+    assert dm.single_register(4401, markers, enable, [2200, 3300], [500, 1500]) is False
+
+
+def test_single_with_count_en_merges_and_stays():
+    markers = [0, 1100, 2200, 3300]
+    enable = [True, True, True, False]
+    records = dm.build_records([], markers, count_enable=enable, busy_markers=[1100], single_requests=[500])
+    assert spans(records) == [(0, 2200, 0, 2), (2200, 3300, 1, 1)]
+    assert records[0].header() == 0x00000003
+    assert dm.single_register(1101, markers, enable, [1100], [500]) is True
+    assert dm.single_register(2201, markers, enable, [1100], [500]) is False
+
+
+def test_single_with_eight_records_waiting():
+    markers = [100, 1200, 2300]
+    records = dm.build_records([], markers, count_enable=[False] * 3, busy_markers=[100], single_requests=[50])
+    assert spans(records) == [(1200, 2300, 0, 1)]
+
+
+def test_single_second_request_while_pending():
+    markers = [1000, 2100, 3200, 4300]
+    enable = [False] * 4
+    assert spans(dm.build_records([], markers, count_enable=enable, single_requests=[100, 500])) == [(1000, 2100, 0, 1)]
+
+    # a request made while the single frame runs takes the next frame
+    records = dm.build_records([], markers, count_enable=enable, single_requests=[100, 1500])
+    assert spans(records) == [(1000, 2100, 0, 1), (2100, 3200, 1, 1)]
+
+
+def test_single_takes_next_frame():
+    markers = [100, 1200, 2300]
+    records = dm.build_records([], markers, count_enable=[False] * 3, frame_writes=[(50, 0x1234)],
+                               single_requests=[600])
+    assert numbers(records) == [0x1234]
+    assert records[0].header() == 0x12340000
+
+
+def test_single_after_reset():
+    # a request before rst_adc_n is gone in the segment after it
+    before_reset = dm.build_records([], [100, 1200], count_enable=[False] * 2, single_requests=[50])
+    after_reset = dm.build_records([], [100, 1200], count_enable=[False] * 2)
+    assert spans(before_reset) == [(100, 1200, 0, 1)]
+    assert after_reset == []
+    assert dm.single_register(0, [100, 1200], [False] * 2) is False
+
+
 # Registers
 
 def test_register_map():
-    assert dm.ID_VALUE == 0x5A445002
+    assert dm.ID_VALUE == 0x5A445003
+    assert dm.CTRL_SINGLE == 0x4
+    assert dm.control_value(1, 0, 1) == 0x5
+    assert dm.control_value(0, 1, 1) == 0x6
     assert dm.config_value(4) == 0x44
     assert dm.config_value(3) == 0x43
     assert dm.table_address(255) == 0x7FC
