--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,10 +1,10 @@
 #!/usr/bin/env python3
 """Writes the bench's pattern sets, scheduling scenarios and outcome scenario into tests/cases/.
 
-outcome.hex plays the test outcome flags of version 2. After the two comment lines it holds one step per line, a
-32-bit word {op[7:0], arg[15:0], expect[7:0]} in 8 hex digits. Bits 1:0 of arg give the core, bit 8 is 1 for a
-failing test, and the other bits are 0. expect is STATUS[55:48] as the model gives it after the step, and for an ID
-read it is the version (ID[15:8]). STATUS may be read after any step and must then match expect.
+outcome.hex plays the test outcome and abandoned-test flags of version 3. After the two comment lines it holds one step
+per line, a 32-bit word {op[7:0], arg[7:0], expect[15:0]} in 8 hex digits. Bits 1:0 of arg give the core, bit 4 is 1
+for a failing test, and the other bits are 0. expect is STATUS[63:48] as the model gives it after the step, and for an
+ID read it is the version (ID[15:8]). STATUS may be read after any step and must then match expect.
 
   op    step
   0x01  one test of the core, run to its end, passing or failing
@@ -17,10 +17,12 @@
   0x07  ID read
   0x08  a test of the core that ends with WAKE_ABORT
   0x09  a test of the core that ends with QUIESCE_TIMEOUT
+  0x0a  the outcome clear acting in the cycle in which a wake aborts a test of the core
+  0x0b  a test of the core that ends with QUIESCE_TIMEOUT while the event queue is full, so that its event is dropped
 
 The test cut by 0x05 goes on to its end, passing or failing as arg says. Reads do not wait for that end, and every
 other step does. The scenario gives the test the outcome that its core's flag already holds, so the read after the
-reset does not depend on whether the test ended before it. The tests of 0x08 and 0x09 are not retried within the
+reset does not depend on whether the test ended before it. The tests of 0x08 to 0x0b are not retried within the
 scenario.
 """
 
@@ -59,6 +61,8 @@
 OP_ID = 0x07
 OP_WAKE_ABORT = 0x08
 OP_QUIESCE_TIMEOUT = 0x09
+OP_CLEAR_AT_ABORT = 0x0A
+OP_TIMEOUT_DROPPED = 0x0B
 
 # steps as (op, core, failing)
 OUTCOME_STEPS = [
@@ -68,16 +72,24 @@
     (OP_TEST, 0, 0),
     (OP_TEST, 1, 0),
     (OP_TEST, 2, 1),
+    (OP_QUIESCE_TIMEOUT, 3, 0),
     (OP_TEST, 3, 1),
     (OP_TEST, 0, 1),
     (OP_CLEAR, 0, 0),
+    (OP_WAKE_ABORT, 0, 0),
     (OP_QUIESCE_TIMEOUT, 2, 0),
     (OP_TEST, 1, 1),
     (OP_TEST, 3, 0),
     (OP_TEST, 2, 0),
     (OP_CLEAR_AT_END, 1, 0),
+    (OP_WAKE_ABORT, 2, 0),
+    (OP_QUIESCE_TIMEOUT, 0, 0),
+    (OP_CLEAR_AT_ABORT, 3, 0),
     (OP_TEST, 3, 1),
     (OP_CLEAR_AT_END, 0, 1),
+    (OP_WAKE_ABORT, 3, 0),
+    (OP_QUIESCE_TIMEOUT, 1, 0),
+    (OP_TIMEOUT_DROPPED, 2, 0),
     (OP_TEST, 2, 1),
     (OP_TEST, 1, 0),
     (OP_FABRIC_RESET, 1, 0),
@@ -85,6 +97,7 @@
     (OP_CORE_RESET, 3, 0),
     (OP_STATUS, 0, 0),
     (OP_TEST, 3, 0),
+    (OP_QUIESCE_TIMEOUT, 2, 0),
 ]
 
 # descriptors as (core, period, relative deadline, release)
@@ -180,10 +193,12 @@
                 raise RuntimeError(f"the test that the fabric reset cuts on core {core} would change the flags")
         elif op == OP_WAKE_ABORT:
             flags.cycle(model.WAKE_ABORT, core)
-        elif op == OP_QUIESCE_TIMEOUT:
+        elif op in (OP_QUIESCE_TIMEOUT, OP_TIMEOUT_DROPPED):
             flags.cycle(model.QUIESCE_TIMEOUT, core)
-        expect = (model.id_word(flags.version) >> 8) & 0xFF if op == OP_ID else flags.flags
-        lines.append(op << 24 | failing << 16 | core << 8 | expect)
+        elif op == OP_CLEAR_AT_ABORT:
+            flags.cycle(model.WAKE_ABORT, core, clear=True)
+        expect = (model.id_word(flags.version) >> 8) & 0xFF if op == OP_ID else flags.status() >> 48
+        lines.append(op << 24 | (failing << 4 | core) << 16 | expect)
     return lines
 
 
@@ -210,8 +225,8 @@
         files[f"edf_{name}.hex"] = hex_file(f"Scheduling scenario {name}", lines)
         summary.append(f"edf_{name}: order {' '.join(map(str, order))}")
     lines = outcome_words(OUTCOME_STEPS)
-    files["outcome.hex"] = hex_file("Outcome flag scenario of version 2", lines, 8)
-    summary.append(f"outcome: {len(lines)} steps, expect {' '.join(f'{word & 0xFF:02x}' for word in lines)}")
+    files["outcome.hex"] = hex_file("Outcome and abandoned-test flag scenario of version 3", lines, 8)
+    summary.append(f"outcome: {len(lines)} steps, expect {' '.join(f'{word & 0xFFFF:03x}' for word in lines)}")
     return files, summary
 
 
--- a/model/ist_model.py
+++ b/model/ist_model.py
@@ -11,6 +11,7 @@
 - A fault (p, k, i) flips cell i of chain k just after the capture that follows window p.
 - The EDF order is taken at the written timebase, and each test end moves its descriptor on by one period.
 - The outcome flags change once per clk_core cycle, and a CONTROL write counts in the cycle in which its clear acts.
+- The abandoned-test flags of version 3 are outcome flags in every respect but the events that set them.
 """
 
 CHANNELS = 128
@@ -322,9 +323,9 @@
 ID_CODE = 0x1570
 DESCRIPTORS = 12
 
-# ID[15:8] reads 1 in release 1.1 and 2 in release 1.2
-RELEASES = {1: "1.1", 2: "1.2"}
-LATEST = 2
+# ID[15:8] reads 1 in release 1.1, 2 in releases 1.2 and 2.0, and 3 in release 2.1
+RELEASES = {1: "1.1", 2: "1.2", 3: "2.1"}
+LATEST = 3
 
 TEST_PASS = 1
 TEST_FAIL = 2
@@ -341,7 +342,8 @@
 
 
 class OutcomeFlags:
-    """STATUS[55:48]: bit c is set by a pass of core c and bit 4 + c by a fail. Version 1 has no flags."""
+    """STATUS[59:48]: bit c is set by a pass of core c, bit 4 + c by a fail and, from version 3, bit 8 + c by a wake
+    abort or a quiesce timeout. Version 1 has no flags."""
 
     def __init__(self, version=LATEST):
         self.version = version
@@ -357,6 +359,8 @@
             self.flags |= 1 << core
         elif code == TEST_FAIL:
             self.flags |= 1 << (4 + core)
+        elif code in (WAKE_ABORT, QUIESCE_TIMEOUT) and self.version >= 3:
+            self.flags |= 1 << (8 + core)
 
     def core_reset(self):
         self.flags = 0
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -384,8 +384,9 @@
 def test_id_word_of_each_version():
     assert model.id_word(1) == 0x000000001570010C
     assert model.id_word(2) == 0x000000001570020C
-    assert model.id_word() == model.id_word(2)
-    assert model.RELEASES == {1: "1.1", 2: "1.2"}
+    assert model.id_word(3) == 0x000000001570030C
+    assert model.id_word() == model.id_word(3)
+    assert model.RELEASES == {1: "1.1", 2: "1.2", 3: "2.1"}
 
 
 def test_outcome_bits_of_each_core():
@@ -404,14 +405,15 @@
 
 
 def test_other_events_set_nothing():
-    others = [model.WAKE_ABORT, model.QUIESCE_TIMEOUT, model.DEADLINE_MISS, model.RELEASE_TIMEOUT,
-              model.RESET_CORE, model.RESET_FABRIC]
-    for code in others:
-        for core in range(4):
-            flags = model.OutcomeFlags()
-            flags.cycle(code, core)
-            flags.cycle()
-            assert flags.flags == 0, f"event {code} on core {core}"
+    others = [model.DEADLINE_MISS, model.RELEASE_TIMEOUT, model.RESET_CORE, model.RESET_FABRIC]
+    aborts = [model.WAKE_ABORT, model.QUIESCE_TIMEOUT]
+    for version, codes in ((2, others + aborts), (3, others)):
+        for code in codes:
+            for core in range(4):
+                flags = model.OutcomeFlags(version)
+                flags.cycle(code, core)
+                flags.cycle()
+                assert flags.flags == 0, f"event {code} on core {core} in version {version}"
 
 
 def test_outcome_flags_are_sticky_until_cleared():
@@ -437,7 +439,7 @@
     flags.cycle(model.TEST_FAIL, 0)
     flags.cycle(model.TEST_FAIL, 0, clear=True)
     assert flags.flags == 0x10
-    flags.cycle(model.WAKE_ABORT, 0, clear=True)
+    flags.cycle(model.DEADLINE_MISS, 0, clear=True)
     assert flags.flags == 0
 
 
@@ -463,6 +465,66 @@
     assert flags.flags == 0 and flags.status() == 0
 
 
+# Abandoned-test flags
+
+def test_abandoned_bits_of_each_core():
+    for core in range(4):
+        for code in (model.WAKE_ABORT, model.QUIESCE_TIMEOUT):
+            flags = model.OutcomeFlags()
+            flags.cycle(code, core)
+            assert flags.status() == 1 << (56 + core)
+    flags = model.OutcomeFlags()
+    for core in range(4):
+        flags.cycle(model.WAKE_ABORT if core % 2 else model.QUIESCE_TIMEOUT, core)
+    assert flags.status() == 0xF << 56
+    assert flags.status() >> 60 == 0
+
+
+def test_abandoned_example_of_the_interface():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.WAKE_ABORT, 1)
+    flags.cycle(model.QUIESCE_TIMEOUT, 3)
+    assert (flags.status() >> 56) & 0xF == 0xA
+    flags.cycle(model.TEST_PASS, 1)
+    assert flags.status() == 1 << 49 | 1 << 57 | 1 << 59
+
+
+def test_abort_in_the_cycle_of_the_clear_keeps_its_bit():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.TEST_PASS, 0)
+    flags.cycle(model.QUIESCE_TIMEOUT, 2)
+    flags.cycle(model.WAKE_ABORT, 3, clear=True)
+    assert flags.flags == 0x800
+    flags.cycle(model.WAKE_ABORT, 1)
+    flags.cycle(model.TEST_FAIL, 1, clear=True)
+    assert flags.flags == 0x20
+    flags.cycle(model.QUIESCE_TIMEOUT, 0, clear=True)
+    assert flags.flags == 0x100
+    flags.cycle(clear=True)
+    assert flags.flags == 0
+
+
+def test_abandoned_flags_through_resets():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.WAKE_ABORT, 0)
+    flags.cycle(model.QUIESCE_TIMEOUT, 2)
+    flags.fabric_reset()
+    assert flags.flags == 0x500
+    flags.cycle(model.QUIESCE_TIMEOUT, 1)
+    assert flags.flags == 0x700
+    flags.core_reset()
+    assert flags.flags == 0
+
+
+def test_version_two_has_no_abandoned_flags():
+    flags = model.OutcomeFlags(2)
+    for core in range(4):
+        flags.cycle(model.WAKE_ABORT, core)
+        flags.cycle(model.QUIESCE_TIMEOUT, core)
+    flags.cycle(model.TEST_PASS, 2)
+    assert flags.flags == 0x04 and flags.status() == 1 << 50
+
+
 def read_words(name):
     lines = (CASES / name).read_text().splitlines()
     assert lines[0].startswith("// ") and lines[0].endswith(", written by model/gen_cases.py")
@@ -475,17 +537,19 @@
 
 
 def test_outcome_file():
-    passed, failed = 48, 52
+    passed, failed, abandoned = 48, 52, 56
     status = 0
     kinds = set()
+    aborts = set()
     seen = []
-    steps = [(word >> 24, (word >> 8) & 0xFFFF, word & 0xFF) for word in read_words("outcome.hex")]
-    assert len(steps) <= 30
+    steps = [(word >> 24, (word >> 16) & 0xFF, word & 0xFFFF) for word in read_words("outcome.hex")]
+    assert len(steps) <= 40
     for number, (op, arg, expect) in enumerate(steps):
-        assert 1 <= op <= 9 and arg & ~0x103 == 0
-        core, failing = arg & 3, arg >> 8
+        assert 1 <= op <= 0x0B and arg & ~0x13 == 0
+        core, failing = arg & 3, arg >> 4
         own = 1 << ((failed if failing else passed) + core)
-        before = (status >> 48) & 0xFF
+        abandon_bit = 1 << (abandoned + core)
+        before = (status >> 48) & 0xFFFF
         if op == 1:
             status |= own
             kinds.add((core, failing))
@@ -495,19 +559,28 @@
         elif op == 3:
             assert before & ~(own >> 48) and not before & own >> 48, f"step {number} shows no meeting"
             status = own
+        elif op == 0x0A:
+            assert before & ~(abandon_bit >> 48) and not before & abandon_bit >> 48, f"step {number} shows no meeting"
+            status = abandon_bit
+            aborts.add((core, 8))
         elif op == 5:
             assert before != 0 and status & own, f"step {number}: the cut test would change the flags"
-        elif op in (8, 9):
-            assert before & (0x11 << core) == 0, f"step {number} would not show a wrong flag"
+        elif op in (8, 9, 0x0B):
+            assert before & (0x111 << core) == 0, f"step {number} would not show a wrong flag"
+            status |= abandon_bit
+            aborts.add((core, 9 if op == 0x0B else op))
         if op in (4, 5):
+            assert before >> 8, f"step {number} finds no abandoned-test flag"
             assert steps[number + 1][0] == 6, f"step {number} is not followed by a STATUS read"
         if op == 7:
-            assert expect == 2
+            assert expect == 3
         else:
-            assert expect == (status >> 48) & 0xFF, f"step {number}"
+            assert expect == (status >> 48) & 0xFFFF, f"step {number}"
         seen.append((op, failing))
     assert kinds == {(core, failing) for core in range(4) for failing in (0, 1)}
+    assert aborts == {(core, op) for core in range(4) for op in (8, 9)}
     assert any(expect & (expect >> 4) & 0xF for _, _, expect in steps), "no core holds both kinds"
-    for op in (2, 4, 5, 7, 8, 9):
+    assert any(expect & (expect >> 8) & 0xF for _, _, expect in steps), "no core has passed and been abandoned"
+    for op in (2, 4, 5, 7, 8, 9, 0x0A, 0x0B):
         assert any(entry[0] == op for entry in seen), f"op {op} missing"
     assert (3, 0) in seen and (3, 1) in seen
