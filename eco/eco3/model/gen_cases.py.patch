--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2208,8 +2208,8 @@
     case.step(OP_TABLE_CHECK)
     case.cursor += 256 * ACCESS_CYCLES
 
-    # with scan_mode high and scan_en low each domain takes its reset from its pin, so the APB side sees
-    # rst_adc_n without the synchronizers' delay
+    # with scan_mode high and scan_en low each domain takes its reset from its pin, while the APB side still
+    # sees rst_adc_n through its status synchronizer, so the access right after that reset may end with PSLVERR
     case.scan_mode(1)
     case.read(dm.ADDR_ID, dm.ID_VALUE)
     case.read(dm.ADDR_CTRL, dm.CTRL_COUNT_EN)
@@ -2226,7 +2226,7 @@
     case.reset(adc=False, apb=True)
     case.read(dm.ADDR_ID, dm.ID_VALUE)
     case.cut(False, dm.ADDR_ID, 0, 3, adc=1, apb=0)
-    case.read(dm.ADDR_ID, dm.ID_VALUE)
+    case.read(dm.ADDR_ID, dm.ID_VALUE, flags=FLAG_EITHER)
     case.read(dm.ADDR_CTRL, 0)
     case.scan_mode(0)
     case.read(dm.ADDR_ID, dm.ID_VALUE)
