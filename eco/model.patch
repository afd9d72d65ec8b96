diff --git a/model/dpd_model.py b/model/dpd_model.py
index 229a90f..24b6fb4 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -9,19 +9,30 @@ COMMIT_HOLD = 16
 CAPTURE_SLOTS = 1024
 NODES = GRID * GRID
 
+# Revision 0 is release 1.x, whose tap unit reaches -32768. Revision 1 stops at -32767.
+REVISION = 1
+
 OP_TABLE = 0
 OP_GAIN = 1
 OP_SHIFT = 2
 OP_COMMIT = 3
 
 # REGISTER OFFSETS
+REG_ID = 0x0000
 REG_LANE_EN = 0x0004
 REG_COMMIT = 0x0008
+REG_PAGE = 0x000C
 REG_SHIFT = (0x0018, 0x001C)
 REG_TAB_DATA = (0x0020, 0x0024, 0x0028)
 REG_TAB_WRITE = 0x002C
+REG_REVISION = 0x0054
 REG_GAIN = (0x0400, 0x0480)
+REG_WINDOWS = 0x10000
 SETUP_END = 0xFFFFFFFF
+IDENTITY = 0x4B4450
+
+# Registers the model leaves out
+REG_OUTSIDE = (0x0010, 0x0014, 0x0030, 0x0038, 0x0044, 0x0048, 0x004C, 0x0050)
 
 
 # ARITHMETIC
@@ -50,6 +61,14 @@ def average(values):
     return (sum(values) + 2) >> 2
 
 
+def tap_floor(revision):
+    return -32768 if revision == 0 else -32767
+
+
+def round_tap(acc, revision=REVISION):
+    return sat((acc + 512) >> 10, tap_floor(revision), 32767)
+
+
 def lerp(u, w, f):
     return u + (((w - u) * f + 16) >> 5)
 
@@ -86,9 +105,10 @@ def word_address(a, b, page):
 # BRANCH PARTITION
 class Branch:
 
-    def __init__(self, peaking, taps=TAPS):
+    def __init__(self, peaking, taps=TAPS, revision=REVISION):
         self.peaking = peaking
         self.taps = taps
+        self.revision = revision
         self.banks = [[0] * BANK_WORDS for _ in range(4)]
         self.gain_shadow = [0] * GAIN_ENTRIES
         self.gain_table = [0] * GAIN_ENTRIES
@@ -209,7 +229,7 @@ class Branch:
         self.drives = drives[:self.taps - 1]
         acc_i = sum(cm[0] * dm[0] - cm[1] * dm[1] for cm, dm in zip(coefficients, drives))
         acc_q = sum(cm[0] * dm[1] + cm[1] * dm[0] for cm, dm in zip(coefficients, drives))
-        y = (sat((acc_i + 512) >> 10, -32768, 32767), sat((acc_q + 512) >> 10, -32768, 32767))
+        y = (round_tap(acc_i, self.revision), round_tap(acc_q, self.revision))
 
         # link
         send = bool(valid) and bool(self.out_enable)
@@ -242,9 +262,10 @@ def west_port(tdata, tvalid):
 
 class Top:
 
-    def __init__(self, taps=TAPS):
+    def __init__(self, taps=TAPS, revision=REVISION):
         self.taps = taps
-        self.branches = [Branch(peaking=n & 1, taps=taps) for n in range(4)]
+        self.revision = revision
+        self.branches = [Branch(peaking=n & 1, taps=taps, revision=revision) for n in range(4)]
         self.reset()
 
     def reset(self):
@@ -285,6 +306,23 @@ class Top:
                 if 0 <= entry < 4 * GAIN_ENTRIES and entry % 4 == 0:
                     self.configure(self.branches[2 * antenna:2 * antenna + 2], OP_GAIN, entry // 4, data & 0xFFFF)
 
+    # Release 1.x leaves REVISION unmapped, so revision 0 reads zero there as well.
+    def read(self, address):
+        address &= 0x3FFFF
+        if address in REG_OUTSIDE or address >= REG_WINDOWS:
+            raise ValueError("register 0x%05X is not modelled" % address)
+        if address == REG_ID:
+            return IDENTITY << 8 | self.taps
+        if address == REG_LANE_EN:
+            return self.lane_enable
+        if address == REG_PAGE:
+            return self.branches[0].page | self.branches[2].page << 1
+        if address in REG_TAB_DATA:
+            return self.tab_data[REG_TAB_DATA.index(address)]
+        if address == REG_REVISION:
+            return self.revision
+        return 0
+
     def step(self, tdata0, tdata1, tvalid0, tvalid1, frame_sync):
         slots = []
         for antenna, (tdata, tvalid) in enumerate(((tdata0, tvalid0), (tdata1, tvalid1))):
@@ -313,8 +351,8 @@ def split_input_word(word):
 
 # Writes are applied after reset and before the first input word. The slots
 # in the pipeline ahead of the stream are invalid and zero.
-def lane_outputs(writes, input_words, taps=TAPS):
-    top = Top(taps)
+def lane_outputs(writes, input_words, taps=TAPS, revision=REVISION):
+    top = Top(taps, revision)
     for address, data in writes:
         top.write(address, data)
     return [expected_word(top.step(*split_input_word(word))) for word in input_words]
diff --git a/tests/test_model.py b/tests/test_model.py
index 630045b..8c7d35d 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -137,9 +137,45 @@ def test_tap_sum_rounds_and_saturates():
     assert [slot["y"] for slot in run(branch, [(3, -3), (1, -1)])] == [(2, -1), (1, 0)]
     branch = make_branch(0, [(2047, 0), (2047, 0)])
     slots = run(branch, [(32767, -32767), (32767, -32767)])
-    assert slots[1]["y"] == (32767, -32768)
+    assert slots[1]["y"] == (32767, -32767)
     branch = make_branch(0, [(-2048, 0), (0, 0)])
-    assert run(branch, [(-32767, 32767)])[0]["y"] == (32767, -32768)
+    assert run(branch, [(-32767, 32767)])[0]["y"] == (32767, -32767)
+
+
+def test_tap_saturation_bounds_of_both_revisions():
+    assert [dpd.tap_floor(revision) for revision in (0, 1)] == [-32768, -32767]
+    assert dpd.REVISION == 1
+    for revision, floor in ((0, -32768), (1, -32767)):
+        assert dpd.round_tap(-32768 * 1024, revision) == floor
+        assert dpd.round_tap(-32767 * 1024 - 513, revision) == floor
+        assert dpd.round_tap(-32767 * 1024 - 512, revision) == -32767
+        assert dpd.round_tap(-32766 * 1024, revision) == -32766
+        assert dpd.round_tap(-(1 << 29), revision) == floor
+        assert dpd.round_tap(32767 * 1024 + 511, revision) == 32767
+        assert dpd.round_tap(1 << 29, revision) == 32767
+
+    # 2047 * -16392 rounds to exactly -32768, which only revision 0 sends.
+    for peaking in (0, 1):
+        for revision, floor in ((0, -32768), (1, -32767)):
+            branch = dpd.Branch(peaking, revision=revision)
+            branch.write_gains([16384] * dpd.GAIN_ENTRIES)
+            branch.write_shifts(31, 31, 31)
+            write_tables(branch, padded([(2047, 0)]))
+            branch.commit()
+            branch.out_enable = 1
+            slots = run(branch, [(-16392, -16392)] * 4 + [(-32767, 32767)] * 4 + [(-16391, 32767)] * 4)
+            assert [slot["dac"] for slot in slots[3::4]] == [(floor, floor), (floor, 32767), (-32766, 32767)]
+
+
+def test_no_tap_output_reaches_minus_32768():
+    rng = np.random.default_rng(11)
+    samples = random_samples(12, 400)
+    for peaking in (0, 1):
+        branch = make_branch(peaking, lambda a, b: [tuple(int(v) for v in rng.integers(-2048, 2048, size=2))
+                                                    for _ in range(dpd.TAPS)], shifts=(31, 24, 23))
+        outputs = [value for slot in run(branch, samples) for value in slot["y"]]
+        assert -32768 not in outputs
+        assert outputs.count(-32767) > 10 and outputs.count(32767) > 10
 
 
 # INDEX AND TABLES
@@ -319,6 +355,32 @@ def test_register_writes_reach_the_named_partitions():
     assert top.branches[2].gain_shift == 7
 
 
+def test_register_reads_and_revision():
+    for revision in (0, 1):
+        top = dpd.Top(revision=revision)
+        assert top.read(dpd.REG_ID) == 0x4B4450 << 8 | dpd.TAPS
+        assert top.read(dpd.REG_REVISION) == revision
+        top.write(dpd.REG_REVISION, 0xFFFFFFFF)
+        assert top.read(dpd.REG_REVISION) == revision
+        assert top.read(0x0058) == 0 and top.read(dpd.REG_COMMIT) == 0
+        top.write(dpd.REG_LANE_EN, 0x1A)
+        top.write(dpd.REG_TAB_DATA[1], 0x7ABCDEF)
+        assert top.read(dpd.REG_LANE_EN) == 0xA and top.read(dpd.REG_TAB_DATA[1]) == 0xABCDEF
+        top.write(dpd.REG_COMMIT, 2)
+        top.step(0, 0, 0, 0, 0)
+        assert top.read(dpd.REG_PAGE) == 2
+        top.reset()
+        assert top.read(dpd.REG_PAGE) == 0 and top.read(dpd.REG_LANE_EN) == 0
+        assert top.read(dpd.REG_REVISION) == revision
+        try:
+            top.read(0x0010)
+        except ValueError:
+            pass
+        else:
+            raise AssertionError("STATUS read from a model that has none")
+    assert [branch.revision for branch in dpd.Top(revision=0).branches] == [0] * 4
+
+
 # EXPORT AND CAPTURE
 def test_export_ports():
     slot = {"valid": 1, "frame": 0, "c": (-1, 2), "p": (3, -32767), "coord_c": 479, "coord_p": 5}
@@ -443,6 +505,25 @@ def test_vector_files_match_their_generator(tmp_path):
         assert (tmp_path / name).read_bytes() == (VECTORS / name).read_bytes(), name
 
 
+def test_vectors_differ_from_release_only_at_the_low_bound():
+    writes = make_vectors.read_setup(VECTORS / "setup.hex")
+    inputs = [int(line, 16) for line in (VECTORS / "input.hex").read_text().split()]
+    expected = [int(line, 16) for line in (VECTORS / "expected.hex").read_text().split()]
+    release = dpd.lane_outputs(writes, inputs, revision=0)
+    moved = 0
+    for new, old in zip(expected, release):
+        for half in range(8):
+            shift = 33 * (half >> 1) + 16 * (half & 1)
+            new_value, old_value = new >> shift & 0xFFFF, old >> shift & 0xFFFF
+            assert new_value != 0x8000
+            if new_value != old_value:
+                assert (new_value, old_value) == (0x8001, 0x8000)
+                moved += 1
+    assert moved > 0
+    frame_mask = sum(1 << 33 * lane + 32 for lane in range(4))
+    assert all(new & frame_mask == old & frame_mask for new, old in zip(expected, release))
+
+
 def test_vector_file_format():
     setup = (VECTORS / "setup.hex").read_text().split()
     inputs = (VECTORS / "input.hex").read_text().split()
