--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -10,8 +10,9 @@
 NODES = GRID * GRID
 
 # The revision that the REVISION register reads: 0 in releases 1.0 and 1.1, whose tap unit
-# reaches -32768, 1 in release 1.2 and 2 in release 2.0, which both stop at -32767.
-REVISION = 2
+# reaches -32768, 1 in release 1.2 and 2 in release 2.0, which both stop at -32767, and 3 in
+# release 2.1, which adds STATUS bit 5 (clear done) and its enable in IRQ_EN.
+REVISION = 3
 
 OP_TABLE = 0
 OP_GAIN = 1
@@ -23,9 +24,14 @@
 REG_LANE_EN = 0x0004
 REG_COMMIT = 0x0008
 REG_PAGE = 0x000C
+REG_STATUS = 0x0010
+REG_IRQ_EN = 0x0014
 REG_SHIFT = (0x0018, 0x001C)
 REG_TAB_DATA = (0x0020, 0x0024, 0x0028)
 REG_TAB_WRITE = 0x002C
+REG_CAP_START = 0x0034
+REG_CORR_START = 0x003C
+REG_CORR_CLEAR = 0x0040
 REG_REVISION = 0x0054
 REG_GAIN = (0x0400, 0x0480)
 REG_WINDOWS = 0x10000
@@ -33,7 +39,17 @@
 IDENTITY = 0x4B4450
 
 # Registers the model leaves out
-REG_OUTSIDE = (0x0010, 0x0014, 0x0030, 0x0038, 0x0044, 0x0048, 0x004C, 0x0050)
+REG_OUTSIDE = (0x0030, 0x0038, 0x0044, 0x0048, 0x004C, 0x0050)
+
+# STATUS BITS
+STATUS_BUSY_ERROR = 4
+STATUS_CLEAR_DONE = 5
+STATUS_CLEARING = 11
+CLEAR_WORDS = 256
+
+# Access outcomes
+OKAY = 0
+ERROR = 1
 
 
 # ARITHMETIC
@@ -70,6 +86,18 @@
     return sat((acc + 512) >> 10, tap_floor(revision), 32767)
 
 
+# STATUS AND INTERRUPT
+# The write-one-to-clear bits of STATUS, which IRQ_EN enables bit for bit. Revision 3 adds bit 5;
+# earlier revisions read zero there and ignore writes to it.
+def status_events(revision=REVISION):
+    return 0x3F if revision >= 3 else 0x1F
+
+
+# One core edge of those bits: an event of the edge wins over a clearing write of the same edge.
+def next_status(status, cleared, events, revision=REVISION):
+    return (status & ~cleared | events) & status_events(revision)
+
+
 def lerp(u, w, f):
     return u + (((w - u) * f + 16) >> 5)
 
@@ -267,13 +295,27 @@
         self.taps = taps
         self.revision = revision
         self.branches = [Branch(peaking=n & 1, taps=taps, revision=revision) for n in range(4)]
+        self.correlator = Correlator()
         self.reset()
 
+    # A core reset stops a clear pass where it is. The pass never ends, so it sets no status bit,
+    # and the node words keep what it had written.
     def reset(self):
         for branch in self.branches:
             branch.reset()
         self.lane_enable = 0
         self.tab_data = [0, 0, 0]
+        self.status = 0
+        self.irq_enable = 0
+        self.clear_address = None
+
+    # Captures and correlation passes are left out, so a clear pass is the only busy state.
+    def busy(self):
+        return self.clear_address is not None
+
+    # The level that the control unit passes to the hclk synchroniser of irq.
+    def irq_level(self):
+        return int(bool(self.status & self.irq_enable))
 
     # The control unit holds an operation that follows a commit. Before the
     # stream starts the pipeline only carries idle slots, so let them pass.
@@ -283,10 +325,22 @@
         for branch in branches:
             branch.configure(op, addr, data)
 
+    # Returns the access's outcome. A start refused as busy sets only the busy error bit.
     def write(self, address, data):
         address &= 0x3FFFF
         data &= 0xFFFFFFFF
-        if address == REG_LANE_EN:
+        if address in (REG_CAP_START, REG_CORR_START, REG_CORR_CLEAR) and self.busy():
+            self.status = next_status(self.status, 0, 1 << STATUS_BUSY_ERROR, self.revision)
+            return ERROR
+        if address == REG_CORR_CLEAR:
+            self.clear_address = 0
+        elif address in (REG_CAP_START, REG_CORR_START):
+            raise ValueError("register 0x%05X starts what the model leaves out" % address)
+        elif address == REG_STATUS:
+            self.status = next_status(self.status, data, 0, self.revision)
+        elif address == REG_IRQ_EN:
+            self.irq_enable = data & status_events(self.revision)
+        elif address == REG_LANE_EN:
             self.lane_enable = data & 15
             for lane, branch in enumerate(self.branches):
                 branch.out_enable = self.lane_enable >> lane & 1
@@ -306,6 +360,7 @@
                 entry = address - REG_GAIN[antenna]
                 if 0 <= entry < 4 * GAIN_ENTRIES and entry % 4 == 0:
                     self.configure(self.branches[2 * antenna:2 * antenna + 2], OP_GAIN, entry // 4, data & 0xFFFF)
+        return OKAY
 
     # Releases 1.0 and 1.1 leave REVISION unmapped, so revision 0 reads zero there as well.
     def read(self, address):
@@ -318,13 +373,30 @@
             return self.lane_enable
         if address == REG_PAGE:
             return self.branches[0].page | self.branches[2].page << 1
+        if address == REG_STATUS:
+            return self.status | int(self.busy()) << STATUS_CLEARING
+        if address == REG_IRQ_EN:
+            return self.irq_enable
         if address in REG_TAB_DATA:
             return self.tab_data[REG_TAB_DATA.index(address)]
         if address == REG_REVISION:
             return self.revision
         return 0
 
-    def step(self, tdata0, tdata1, tvalid0, tvalid1, frame_sync):
+    # One core edge. A clear pass writes one node word an edge, and the edge that writes word 255
+    # ends the pass and sets STATUS bit 5 together. status_write holds the data of a STATUS write
+    # executed on the same edge.
+    def step(self, tdata0, tdata1, tvalid0, tvalid1, frame_sync, status_write=0):
+        events = 0
+        if self.busy():
+            self.correlator.words[self.clear_address] = 0
+            if self.clear_address == CLEAR_WORDS - 1:
+                self.clear_address = None
+                events = 1 << STATUS_CLEAR_DONE
+            else:
+                self.clear_address += 1
+        self.status = next_status(self.status, status_write, events, self.revision)
+
         slots = []
         for antenna, (tdata, tvalid) in enumerate(((tdata0, tvalid0), (tdata1, tvalid1))):
             valid, xi, xq = west_port(tdata, tvalid)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -143,9 +143,9 @@
 
 
 def test_tap_saturation_bounds_of_every_revision():
-    assert [dpd.tap_floor(revision) for revision in (0, 1, 2)] == [-32768, -32767, -32767]
-    assert dpd.REVISION == 2
-    for revision, floor in ((0, -32768), (1, -32767), (2, -32767)):
+    assert [dpd.tap_floor(revision) for revision in (0, 1, 2, 3)] == [-32768, -32767, -32767, -32767]
+    assert dpd.REVISION == 3
+    for revision, floor in ((0, -32768), (1, -32767), (2, -32767), (3, -32767)):
         assert dpd.round_tap(-32768 * 1024, revision) == floor
         assert dpd.round_tap(-32767 * 1024 - 513, revision) == floor
         assert dpd.round_tap(-32767 * 1024 - 512, revision) == -32767
@@ -156,7 +156,7 @@
 
     # 2047 * -16392 rounds to exactly -32768, which only revision 0 sends.
     for peaking in (0, 1):
-        for revision, floor in ((0, -32768), (1, -32767), (2, -32767)):
+        for revision, floor in ((0, -32768), (1, -32767), (2, -32767), (3, -32767)):
             branch = dpd.Branch(peaking, revision=revision)
             branch.write_gains([16384] * dpd.GAIN_ENTRIES)
             branch.write_shifts(31, 31, 31)
@@ -356,8 +356,8 @@
 
 
 def test_register_reads_and_revision():
-    assert dpd.Top().read(dpd.REG_REVISION) == 2
-    for revision in (0, 1, 2):
+    assert dpd.Top().read(dpd.REG_REVISION) == 3
+    for revision in (0, 1, 2, 3):
         top = dpd.Top(revision=revision)
         assert top.read(dpd.REG_ID) == 0x4B4450 << 8 | dpd.TAPS
         assert top.read(dpd.REG_REVISION) == revision
@@ -374,14 +374,108 @@
         assert top.read(dpd.REG_PAGE) == 0 and top.read(dpd.REG_LANE_EN) == 0
         assert top.read(dpd.REG_REVISION) == revision
         try:
-            top.read(0x0010)
+            top.read(0x0030)
         except ValueError:
             pass
         else:
-            raise AssertionError("STATUS read from a model that has none")
+            raise AssertionError("CAP_CTRL read from a model that has none")
     assert [branch.revision for branch in dpd.Top(revision=0).branches] == [0] * 4
 
 
+# STATUS, IRQ_EN AND CLEAR DONE
+def idle_steps(top, count, status_write=0):
+    for _ in range(count):
+        top.step(0, 0, 0, 0, 0, status_write)
+
+
+def clear_to_last_edge(top):
+    assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
+    idle_steps(top, dpd.CLEAR_WORDS - 1)
+    assert top.read(dpd.REG_STATUS) >> dpd.STATUS_CLEARING & 1
+
+
+def test_status_and_irq_enable_bits_of_every_revision():
+    assert [dpd.status_events(revision) for revision in (0, 1, 2, 3)] == [0x1F, 0x1F, 0x1F, 0x3F]
+    for revision, mask in ((0, 0x1F), (1, 0x1F), (2, 0x1F), (3, 0x3F)):
+        top = dpd.Top(revision=revision)
+        assert top.read(dpd.REG_STATUS) == 0 and top.read(dpd.REG_IRQ_EN) == 0
+        top.write(dpd.REG_IRQ_EN, 0xFFFFFFFF)
+        assert top.read(dpd.REG_IRQ_EN) == mask
+        top.write(dpd.REG_IRQ_EN, 0x20)
+        assert top.read(dpd.REG_IRQ_EN) == 0x20 & mask
+        assert dpd.next_status(0, 0, 0x3F, revision) == mask
+        assert dpd.next_status(mask, 0x20, 0, revision) == mask & 0x1F
+
+
+def test_clear_pass_sets_clear_done_as_clearing_falls():
+    for revision, done in ((2, 0), (3, 0x20)):
+        top = dpd.Top(revision=revision)
+        top.correlator.words[:] = 7
+        assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
+        seen = []
+        for _ in range(dpd.CLEAR_WORDS + 8):
+            seen.append(top.read(dpd.REG_STATUS))
+            top.step(0, 0, 0, 0, 0)
+        assert seen[:dpd.CLEAR_WORDS] == [0x800] * dpd.CLEAR_WORDS
+        assert seen[dpd.CLEAR_WORDS:] == [done] * 8
+        assert not top.correlator.words.any()
+
+
+def test_clear_done_is_written_one_to_clear_and_enabled_into_irq():
+    top = dpd.Top()
+    top.write(dpd.REG_IRQ_EN, 0x1F)
+    clear_to_last_edge(top)
+    idle_steps(top, 1)
+    assert top.read(dpd.REG_STATUS) == 0x20 and top.irq_level() == 0
+    top.write(dpd.REG_IRQ_EN, 0x20)
+    assert top.irq_level() == 1
+    for data in (0, 0x1F, 0xFFFFFFDF):
+        top.write(dpd.REG_STATUS, data)
+        assert top.read(dpd.REG_STATUS) == 0x20 and top.irq_level() == 1
+    top.write(dpd.REG_STATUS, 0x20)
+    assert top.read(dpd.REG_STATUS) == 0 and top.irq_level() == 0
+
+
+def test_clear_done_wins_over_a_clearing_write_of_the_same_edge():
+    for late, kept in ((0, 1), (1, 0)):
+        top = dpd.Top()
+        top.write(dpd.REG_IRQ_EN, 0x20)
+        clear_to_last_edge(top)
+        idle_steps(top, late)
+        idle_steps(top, 1, status_write=0x20)
+        assert top.read(dpd.REG_STATUS) == kept << 5
+        assert top.irq_level() == kept
+
+
+def test_refused_clear_sets_only_the_busy_error_bit():
+    top = dpd.Top()
+    assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
+    idle_steps(top, 100)
+    for address in (dpd.REG_CORR_CLEAR, dpd.REG_CORR_START, dpd.REG_CAP_START):
+        assert top.write(address, 1) == dpd.ERROR
+        assert top.read(dpd.REG_STATUS) == 0x810
+    idle_steps(top, dpd.CLEAR_WORDS - 100)
+    assert top.read(dpd.REG_STATUS) == 0x30
+    top.write(dpd.REG_STATUS, 0x30)
+    idle_steps(top, 2 * dpd.CLEAR_WORDS)
+    assert top.read(dpd.REG_STATUS) == 0
+
+
+def test_core_reset_abandons_a_clear_pass():
+    top = dpd.Top()
+    top.write(dpd.REG_IRQ_EN, 0x3F)
+    clear_to_last_edge(top)
+    idle_steps(top, 1)
+    top.correlator.words[:] = 5
+    top.write(dpd.REG_CORR_CLEAR, 1)
+    idle_steps(top, 100)
+    top.reset()
+    assert top.read(dpd.REG_STATUS) == 0 and top.read(dpd.REG_IRQ_EN) == 0 and top.irq_level() == 0
+    idle_steps(top, 2 * dpd.CLEAR_WORDS)
+    assert top.read(dpd.REG_STATUS) == 0
+    assert not top.correlator.words[:100].any() and (top.correlator.words[100:] == 5).all()
+
+
 # EXPORT AND CAPTURE
 def test_export_ports():
     slot = {"valid": 1, "frame": 0, "c": (-1, 2), "p": (3, -32767), "coord_c": 479, "coord_p": 5}
