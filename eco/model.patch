--- a/model/tas_model.py
+++ b/model/tas_model.py
@@ -40,7 +40,7 @@
 EMPTY_PHOTON = MARKER_PIXEL << TIME_BITS
 
 # REGISTERS
-ID_VALUE = 0x7A500102
+ID_VALUE = 0x7A500104
 LINK_ENABLE_RESET = 0xFFFFFFFF
 LINK_TIMEOUT_RESET = 4096
 FULL_FLAG = 1 << 31
--- a/model/test_tas_model.py
+++ b/model/test_tas_model.py
@@ -408,7 +408,7 @@
 
 
 def test_id_value():
-    assert m.Chip().register_value(m.ID) == 0x7A500102
+    assert m.Chip().register_value(m.ID) == 0x7A500104
 
 
 def test_link_timeout_default_after_each_reset():
