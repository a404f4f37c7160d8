--- a/model/dpp_model/registers.py
+++ b/model/dpp_model/registers.py
@@ -9,7 +9,7 @@
 ADDR_TABLE = 0x400
 TABLE_WORDS = 256
 
-ID_VALUE = 0x5A445003
+ID_VALUE = 0x5A445004
 
 # CTRL fields
 CTRL_COUNT_EN = 1 << 0
