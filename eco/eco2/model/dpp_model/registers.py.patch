--- a/model/dpp_model/registers.py
+++ b/model/dpp_model/registers.py
@@ -9,11 +9,12 @@
 ADDR_TABLE = 0x400
 TABLE_WORDS = 256
 
-ID_VALUE = 0x5A445002
+ID_VALUE = 0x5A445003
 
 # CTRL fields
 CTRL_COUNT_EN = 1 << 0
 CTRL_LOAD = 1 << 1
+CTRL_SINGLE = 1 << 2
 
 # STATUS fields
 STATUS_READY = 1 << 0
@@ -35,6 +36,11 @@
     return pixels_per_row | 4 << 4
 
 
+def control_value(count_enable, load, single):
+    """Return CTRL as it reads: COUNT_EN in [0], LOAD in [1], SINGLE in [2]."""
+    return int(bool(count_enable)) * CTRL_COUNT_EN | int(bool(load)) * CTRL_LOAD | int(bool(single)) * CTRL_SINGLE
+
+
 def table_address(word_index):
     """Return the APB address of calibration table word word_index."""
     if not 0 <= word_index < TABLE_WORDS:
