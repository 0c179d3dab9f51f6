--- a/model/tas_model.py
+++ b/model/tas_model.py
@@ -40,9 +40,10 @@
 EMPTY_PHOTON = MARKER_PIXEL << TIME_BITS
 
 # REGISTERS
-ID_VALUE = 0x7A500100
+ID_VALUE = 0x7A500101
 LINK_ENABLE_RESET = 0xFFFFFFFF
-LINK_TIMEOUT_RESET = 1024
+LINK_TIMEOUT_RESET = 4096
+FULL_FLAG = 1 << 31
 
 ID = 0x000
 LINK_ENABLE = 0x004
@@ -281,6 +282,7 @@
         self.output_header = True
         self.counters = self.zero_counters()
         self.silent = 0
+        self.full_seen = False
         self.core_enable = None
         self.core_timeout = LINK_TIMEOUT_RESET
         self.configured = False
@@ -346,6 +348,7 @@
 
     def clear_counters(self):
         self.counters = self.zero_counters()
+        self.full_seen = False
 
     def clear_silent(self):
         self.silent = 0
@@ -419,6 +422,8 @@
         self.output_step()
         self.track_input()
         self.link_inputs()
+        if len(self.track_buffer) >= TRACK_DEPTH:
+            self.full_seen = True
 
     # LINKS
     def link_inputs(self):
@@ -752,7 +757,7 @@
         if address == LINK_SILENT:
             return self.silent
         if address == TRACK_LEVEL:
-            return len(self.track_buffer)
+            return len(self.track_buffer) | (FULL_FLAG if self.full_seen else 0)
         counters = self.counters
         if LINK_HITS <= address < SECTOR_BASE:
             return counters["link_hits"][(address - LINK_HITS) // 4] & 0xFFFFFFFF
--- a/model/test_tas_model.py
+++ b/model/test_tas_model.py
@@ -389,6 +389,115 @@
     assert chip.links[0].state == "disabled"
 
 
+# RELEASE 1.1 REGISTERS
+
+def fill_track_buffer(chip, first=1000):
+    """More tracks than the buffer holds and no hits, so that the window table stays full."""
+    tracks = [m.Track(k, 0, first + 10 * k, first + 5 + 10 * k) for k in range(m.TRACK_DEPTH + m.OPEN_WINDOWS + 8)]
+    chip.offer_tracks([(track, 0) for track in tracks])
+    chip.run_until(lambda: len(chip.track_buffer) >= m.TRACK_DEPTH, 5000, "full track buffer")
+    chip.run(20)
+    return first + 10 * len(tracks)
+
+
+def drain_track_buffer(chip, time):
+    for link in range(m.LINKS):
+        chip.offer_items(link, [(m.marker_word(time), 0)])
+    chip.settle()
+    assert len(chip.track_buffer) == 0
+
+
+def test_id_of_release_1_1():
+    assert m.Chip().register_value(m.ID) == 0x7A500101
+
+
+def test_link_timeout_default_after_each_reset():
+    chip = m.Chip()
+    chip.run(40)
+    assert chip.register_value(m.LINK_TIMEOUT) == 4096
+    assert chip.core_timeout == 4096
+    chip.write_register(m.LINK_TIMEOUT, 1500)
+    chip.run(40)
+    assert chip.register_value(m.LINK_TIMEOUT) == 1500
+    assert chip.core_timeout == 1500
+    chip.ahb_reset()
+    assert chip.register_value(m.LINK_TIMEOUT) == 4096
+    chip.run(40)
+    assert chip.core_timeout == 4096
+    chip.write_register(m.LINK_TIMEOUT, 1500)
+    chip.run(40)
+    chip.core_reset()
+    assert chip.core_timeout == 4096
+    assert chip.register_value(m.LINK_TIMEOUT) == 1500
+    chip.run(8)
+    chip.release_core_reset()
+    chip.run(40)
+    assert chip.core_timeout == 1500
+
+
+def test_gaps_over_1024_cycles_keep_a_link_live_by_default():
+    track = m.Track(1, 0, 5000, 9000)
+    gapped = [(m.hit_word(1, 6000), 0), (m.hit_word(2, 7000), 2000), (m.marker_word(10_000), 0)]
+    for timeout, silent, dropped in ((None, 0, 0), (1024, 1, 1)):
+        chip = m.Chip()
+        if timeout is not None:
+            chip.write_register(m.LINK_TIMEOUT, timeout)
+        chip.run(40)
+        chip.offer_tracks([(track, 0)])
+        chip.run(40)
+        chip.offer_items(0, gapped)
+        for link in range(1, m.LINKS):
+            chip.offer_items(link, [(m.marker_word(10_000), 0)])
+        chip.settle()
+        assert chip.silent & 1 == silent
+        assert chip.counters["dropped"][0] == dropped
+        assert len(photons(chip.lists()[0])) == 2 - dropped
+
+
+def test_full_flag_set_by_a_full_buffer_and_held():
+    chip = m.Chip()
+    chip.run(40)
+    assert chip.register_value(m.TRACK_LEVEL) == 0
+    time = fill_track_buffer(chip)
+    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG | m.TRACK_DEPTH
+    drain_track_buffer(chip, time)
+    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
+    chip.write_register(m.CONTROL, 2)
+    chip.ahb_reset()
+    chip.run(40)
+    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
+    chip.write_register(m.CONTROL, 1)
+    chip.run(40)
+    assert chip.register_value(m.TRACK_LEVEL) == 0
+
+
+def test_full_flag_set_wins_over_its_clear():
+    chip = m.Chip()
+    chip.run(40)
+    time = fill_track_buffer(chip)
+    chip.schedule(1, "clear_counters")
+    chip.step()
+    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG | m.TRACK_DEPTH
+    chip.write_register(m.CONTROL, 1)
+    chip.run(40)
+    drain_track_buffer(chip, time)
+    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
+    chip.schedule(1, "clear_counters")
+    chip.step()
+    assert chip.register_value(m.TRACK_LEVEL) == 0
+
+
+def test_full_flag_cleared_by_core_reset():
+    chip = m.Chip()
+    chip.run(40)
+    fill_track_buffer(chip)
+    chip.core_reset()
+    chip.run(8)
+    chip.release_core_reset()
+    chip.run(40)
+    assert chip.register_value(m.TRACK_LEVEL) == 0
+
+
 # SCHEDULES
 
 @pytest.mark.parametrize("seed", [1, 2, 3, 4])
