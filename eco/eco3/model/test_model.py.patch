--- a/model/test_model.py
+++ b/model/test_model.py
@@ -807,7 +807,7 @@
 # Registers
 
 def test_register_map():
-    assert dm.ID_VALUE == 0x5A445003
+    assert dm.ID_VALUE == 0x5A445004
     assert dm.CTRL_SINGLE == 0x4
     assert dm.control_value(1, 0, 1) == 0x5
     assert dm.control_value(0, 1, 1) == 0x6
