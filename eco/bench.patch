--- a/tb/tas_tb_pkg.sv
+++ b/tb/tas_tb_pkg.sv
@@ -12,7 +12,11 @@
   localparam int BEAT_WORDS = 1 << 15;
   localparam int SEGMENTS = 64;
 
-  // Runs with a seed read tests/cases/NAME_SEED.*, others tests/cases/NAME.*.
+  // The bench runs from the project's root, while release 1.1 takes its cases from the patched
+  // copy of the sources that the generator wrote them into.
+  localparam string CASES = "build/release_1_1/src/tests/cases";
+
+  // Runs with a seed read CASES/NAME_SEED.*, others CASES/NAME.*.
   function automatic string case_prefix();
     string test;
     string name;
@@ -24,10 +28,10 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
-    name = $sformatf("tests/cases/%s_%0d", test, seed);
+    name = $sformatf("%s/%s_%0d", CASES, test, seed);
     handle = $fopen({name, ".script"}, "r");
     if (handle == 0) begin
-      return $sformatf("tests/cases/%s", test);
+      return $sformatf("%s/%s", CASES, test);
     end
     $fclose(handle);
     return name;
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -329,7 +329,8 @@
   endtask
 
   // Two transfers back to back: the second address phase overlaps the first data phase.
-  task automatic ahb_pair(input logic write, input logic [11:0] first_address, input logic [31:0] first_data,
+  task automatic ahb_pair(input logic write, input logic second_write, input logic [11:0] first_address,
+                          input logic [31:0] first_data,
                           input logic [11:0] second_address, input logic [31:0] second_data,
                           output logic [31:0] first_read, output logic [31:0] second_read);
     logic resp;
@@ -338,7 +339,7 @@
     #0.1;
     address_phase(1'b1, TRANS_NONSEQ, write, first_address, 3'd2);
     wait_ready(resp, ignored);
-    address_phase(1'b1, TRANS_NONSEQ, write, second_address, 3'd2);
+    address_phase(1'b1, TRANS_NONSEQ, second_write, second_address, 3'd2);
     ahb_wdata <= first_data;
     data_phase = 1'b1;
     wait_ready(resp, first_read);
@@ -702,16 +703,24 @@
         end
         "pair_write": begin
           code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
-          ahb_pair(1'b1, address[11:0], value, second_address[11:0], second_value, rdata, second_rdata);
+          ahb_pair(1'b1, 1'b1, address[11:0], value, second_address[11:0], second_value, rdata, second_rdata);
         end
         "pair_read": begin
           code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
-          ahb_pair(1'b0, address[11:0], 32'd0, second_address[11:0], 32'd0, rdata, second_rdata);
+          ahb_pair(1'b0, 1'b0, address[11:0], 32'd0, second_address[11:0], 32'd0, rdata, second_rdata);
           if (rdata !== value || second_rdata !== second_value) begin
             fail($sformatf("back-to-back reads %08h %08h, expected %08h %08h", rdata, second_rdata, value,
                            second_value));
           end
         end
+        "write_read": begin
+          code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
+          ahb_pair(1'b1, 1'b0, address[11:0], value, second_address[11:0], 32'd0, rdata, second_rdata);
+          if (second_rdata !== second_value) begin
+            fail($sformatf("register %03h: read %08h after a write of %03h, expected %08h", second_address,
+                           second_rdata, address, second_value));
+          end
+        end
         "foreign_read", "foreign_write": begin
           code = $fscanf(script, "%h %h %d", address, value, number);
           ahb_behind_foreign(command == "foreign_write", address[11:0], value, number, rdata, error);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -148,6 +148,10 @@
     def pair_read(self, first, second):
         self.add("pair_read", first, second)
 
+    def write_read(self, first, value, second):
+        """A write and a read back to back, the read's address phase in the write's data phase."""
+        self.add("write_read", first, value, second)
+
     def foreign_read(self, address, waits):
         """A read whose address phase waits on the bus while another slave holds ahb_ready low."""
         self.add("foreign_read", address, waits)
@@ -426,6 +430,15 @@
         self.emit("pair_read %03x %08x %03x %08x" % (first, values[0], second, values[1]))
         self.chip.run(ahb_to_core(2 * READ_CYCLES))
 
+    def op_write_read(self, first, value, second):
+        self.chip.run(ahb_to_core(2))
+        read = self.chip.register_value(second)
+        if read is None:
+            raise m.ModelError("write_read of %03x, which answers ERROR" % second)
+        self.chip.write_register(first, value)
+        self.emit("write_read %03x %08x %03x %08x" % (first, value, second, read))
+        self.chip.run(ahb_to_core(2 * READ_CYCLES))
+
     def op_foreign_read(self, address, waits):
         value = self.chip.register_value(address)
         if value is None:
@@ -670,6 +683,33 @@
     case.read(m.STATUS)
 
 
+def gapped_link(case, rng, tags, time, link):
+    """Link link sends its hits 1,600 cycles apart while the rest of its sector holds later items.
+
+    The gaps lie between the LINK_TIMEOUT reset values of releases 1.0 and 1.1. Under 4096 the link stays live
+    and holds its sector's merge, so every hit is stored. Under 1024 it would go silent, the other links would
+    carry the merge front past its next hit, and that hit would be dropped. The links of the other sectors send
+    a marker every 1,000 cycles meanwhile, so that none of them idles for long.
+    """
+    sector = link // m.LINKS_PER_SECTOR
+    case.links(markers(ALL, time))
+    case.settle()
+    case.write(m.CONTROL, 2)
+    case.wait(40)
+    case.tracks([track(tags, rng, time + 1000, time + 3000)])
+    streams = {link: [(m.hit_word(pixel(rng), time + 1100 + 100 * k), 1600 if k else 0) for k in range(3)]
+               + [(m.marker_word(time + 4000), 0)]}
+    for other in sector_links(sector):
+        if other != link:
+            streams[other] = [(m.marker_word(time + 1500), 0), (m.marker_word(time + 4000), 0)]
+    for other in except_links(*sector_links(sector)):
+        streams[other] = [(m.marker_word(time + 100 * k), 999) for k in range(1, 6)] + [(m.marker_word(time + 4000), 0)]
+    case.links(streams)
+    case.settle()
+    case.read(m.LINK_SILENT, m.SECTOR_BASE + 32 * sector + 16, m.SECTOR_BASE + 32 * sector)
+    return time + 4000
+
+
 # RUNS
 
 def case_workload():
@@ -774,6 +814,9 @@
     case.read(m.LISTS_SENT, m.SECTOR_BASE + 32 + 16, m.SECTOR_BASE + 96 + 16, m.TRACKS_RECEIVED)
     case.read(*[m.LINK_HITS + 4 * link for link in quiet])
 
+    case.comment("hits 1,600 cycles apart on one link under the timeout that the register-port reset set")
+    time = gapped_link(case, rng, tags, time + 6000, 13 if seed == 1 else 22) - 6000
+
     case.comment("register-port reset in each phase of a configuration transfer")
     time += 6000
     for offset in offsets[seed - 1::2]:
@@ -805,8 +848,10 @@
     case.settle()
     case.read(m.LINK_ENABLE, m.LINK_HITS, m.SECTOR_BASE + 16, m.SECTOR_BASE)
 
+    case.comment("hits 1,600 cycles apart on one link under the timeout that both resets set")
+    time = gapped_link(case, rng, tags, time + 45_000, 5 if seed == 1 else 30)
+
     case.comment("both resets in each phase of a configuration transfer")
-    time += 45_000
     for offset in offsets[::3]:
         case.write(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~(1 << (offset + 4)))
         case.ahb_wait(offset)
@@ -1529,9 +1574,18 @@
     case.settle()
     case.read(m.LISTS_SENT, m.PHOTONS_SENT, m.SECTOR_BASE, m.SECTOR_BASE + 4, m.TRACKS_LATE)
 
+    case.comment("tracks 2^18 ahead of the front fill the track buffer and set the full flag, and the core reset")
+    case.comment("below clears it")
+    first = 150_000 + m.AHEAD_LIMIT + 20_000
+    case.tracks([track(tags, rng, first + 20 * k, first + 10 + 20 * k)
+                 for k in range(m.TRACK_DEPTH + m.OPEN_WINDOWS + 4)], lead=0)
+    case.track_stall()
+    case.read(m.TRACK_LEVEL)
+
     case.comment("a window opening in a sector that has already passed its end")
     case.core_reset(8)
     case.config_sync()
+    case.read(m.TRACK_LEVEL)
     b_track = track(tags, rng, 5000, 10_000)
     a_tracks = [track(tags, rng, 8000, 30_000) for _ in range(m.OPEN_WINDOWS - 1)]
     w_track = track(tags, rng, 15_000, 18_000)
@@ -1583,12 +1637,17 @@
     case.write(m.LINK_TIMEOUT, 0)
     case.config_sync()
 
-    case.comment("a full track buffer holds trk_ready low")
+    case.read(m.TRACK_LEVEL)
+
+    case.comment("a full track buffer holds trk_ready low and sets the full flag")
     time = 100_000
     tracks = [track(tags, rng, time + 5000 + 300 * k, time + 5100 + 300 * k) for k in range(m.TRACK_DEPTH + 16)]
     case.tracks(tracks)
     case.track_stall()
     case.read(m.TRACK_LEVEL)
+    case.comment("counters cleared while the buffer is full: the flag is set in the cycle of its clear")
+    case.write_read(m.CONTROL, 1, m.TRACK_LEVEL)
+    case.read(m.TRACK_LEVEL, m.TRACKS_RECEIVED)
     end = time + 5000 + 300 * len(tracks) + 2000
     streams = Streams()
     streams.train(rng, ALL, time, end, spacing=1200, kind="marker")
@@ -1597,6 +1656,13 @@
     case.links(streams.build())
     case.settle()
     case.read(m.TRACK_LEVEL, m.TRACKS_RECEIVED, m.TRACKS_OPENED, m.LISTS_SENT, m.PHOTONS_SENT)
+    case.comment("the flag outlasts the full buffer and CONTROL bit 1, and CONTROL bit 0 clears it")
+    case.write(m.CONTROL, 2)
+    case.wait(40)
+    case.read(m.TRACK_LEVEL)
+    case.write(m.CONTROL, 1)
+    case.wait(40)
+    case.read(m.TRACK_LEVEL, m.TRACKS_RECEIVED)
     time = end
 
     case.comment("one hit on the last link of each sector while the others already hold later items")
