--- a/model/ist_model.py
+++ b/model/ist_model.py
@@ -1,4 +1,4 @@
-"""Reference model of the IST stream path, the bench core and the EDF order.
+"""Reference model of the IST stream path, the bench core, the EDF order and the test outcome flags.
 
 Where the specification leaves room, the model reads it as follows:
 - Window w < N shifts the stimulus of pattern w, and window N shifts zeros without updating the ring.
@@ -10,6 +10,7 @@
 - The masks of window 0 are laid out but never used, because window 0 is not compacted.
 - A fault (p, k, i) flips cell i of chain k just after the capture that follows window p.
 - The EDF order is taken at the written timebase, and each test end moves its descriptor on by one period.
+- The outcome flags change once per clk_core cycle, and a CONTROL write counts in the cycle in which its clear acts.
 """
 
 CHANNELS = 128
@@ -314,3 +315,54 @@
         entry["release"] = (entry["release"] + entry["period"]) & TIME_MASK
         entry["deadline"] = (entry["release"] + entry["relative"]) & TIME_MASK
     return order
+
+
+# Identity and test outcome flags
+
+ID_CODE = 0x1570
+DESCRIPTORS = 12
+
+# ID[15:8] reads 1 in release 1.1 and 2 in release 1.2
+RELEASES = {1: "1.1", 2: "1.2"}
+LATEST = 2
+
+TEST_PASS = 1
+TEST_FAIL = 2
+WAKE_ABORT = 3
+QUIESCE_TIMEOUT = 4
+DEADLINE_MISS = 5
+RELEASE_TIMEOUT = 6
+RESET_CORE = 7
+RESET_FABRIC = 8
+
+
+def id_word(version=LATEST, descriptors=DESCRIPTORS):
+    return ID_CODE << 16 | version << 8 | descriptors
+
+
+class OutcomeFlags:
+    """STATUS[55:48]: bit c is set by a pass of core c and bit 4 + c by a fail. Version 1 has no flags."""
+
+    def __init__(self, version=LATEST):
+        self.version = version
+        self.flags = 0
+
+    def cycle(self, code=None, core=0, clear=False):
+        """One clk_core cycle, with the event that the scheduler raises in it and whether a clear acts in it."""
+        if self.version < 2:
+            return
+        if clear:
+            self.flags = 0
+        if code == TEST_PASS:
+            self.flags |= 1 << core
+        elif code == TEST_FAIL:
+            self.flags |= 1 << (4 + core)
+
+    def core_reset(self):
+        self.flags = 0
+
+    def fabric_reset(self):
+        """A fabric-domain reset alone leaves the flags as they are."""
+
+    def status(self):
+        return self.flags << 48
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,28 @@
 #!/usr/bin/env python3
-"""Writes the bench's pattern sets and scheduling scenarios into tests/cases/."""
+"""Writes the bench's pattern sets, scheduling scenarios and outcome scenario into tests/cases/.
+
+outcome.hex plays the test outcome flags of version 2. After the two comment lines it holds one step per line, a
+32-bit word {op[7:0], arg[15:0], expect[7:0]} in 8 hex digits. Bits 1:0 of arg give the core, bit 8 is 1 for a
+failing test, and the other bits are 0. expect is STATUS[55:48] as the model gives it after the step, and for an ID
+read it is the version (ID[15:8]). STATUS may be read after any step and must then match expect.
+
+  op    step
+  0x01  one test of the core, run to its end, passing or failing
+  0x02  CONTROL write with bit 3 set (the outcome clear)
+  0x03  the outcome clear acting in the cycle in which a test of the core ends, passing or failing
+  0x04  core-domain reset alone in the middle of a test of the core
+  0x05  fabric-domain reset alone in the middle of a test of the core
+  0x06  STATUS read, the first request after the step before it, so after 0x04 or 0x05 it is sent in the first cycle
+        after the reset ends
+  0x07  ID read
+  0x08  a test of the core that ends with WAKE_ABORT
+  0x09  a test of the core that ends with QUIESCE_TIMEOUT
+
+The test cut by 0x05 goes on to its end, passing or failing as arg says. Reads do not wait for that end, and every
+other step does. The scenario gives the test the outcome that its core's flag already holds, so the read after the
+reset does not depend on whether the test ended before it. The tests of 0x08 and 0x09 are not retried within the
+scenario.
+"""
 
 import pathlib
 import random
@@ -26,6 +49,44 @@
     PatternSet("next", 6, 0xD00, 128, 8, 4, 40, 1005, [(0, 33), (7, 127)]),
 ]
 
+# outcome scenario steps
+OP_TEST = 0x01
+OP_CLEAR = 0x02
+OP_CLEAR_AT_END = 0x03
+OP_CORE_RESET = 0x04
+OP_FABRIC_RESET = 0x05
+OP_STATUS = 0x06
+OP_ID = 0x07
+OP_WAKE_ABORT = 0x08
+OP_QUIESCE_TIMEOUT = 0x09
+
+# steps as (op, core, failing)
+OUTCOME_STEPS = [
+    (OP_ID, 0, 0),
+    (OP_STATUS, 0, 0),
+    (OP_WAKE_ABORT, 1, 0),
+    (OP_TEST, 0, 0),
+    (OP_TEST, 1, 0),
+    (OP_TEST, 2, 1),
+    (OP_TEST, 3, 1),
+    (OP_TEST, 0, 1),
+    (OP_CLEAR, 0, 0),
+    (OP_QUIESCE_TIMEOUT, 2, 0),
+    (OP_TEST, 1, 1),
+    (OP_TEST, 3, 0),
+    (OP_TEST, 2, 0),
+    (OP_CLEAR_AT_END, 1, 0),
+    (OP_TEST, 3, 1),
+    (OP_CLEAR_AT_END, 0, 1),
+    (OP_TEST, 2, 1),
+    (OP_TEST, 1, 0),
+    (OP_FABRIC_RESET, 1, 0),
+    (OP_STATUS, 0, 0),
+    (OP_CORE_RESET, 3, 0),
+    (OP_STATUS, 0, 0),
+    (OP_TEST, 3, 0),
+]
+
 # descriptors as (core, period, relative deadline, release)
 WRAP_TIME = (1 << 48) - 3000
 SCENARIOS = {
@@ -98,9 +159,37 @@
     return lines, order
 
 
-def hex_file(title, lines):
+def outcome_words(steps):
+    flags = model.OutcomeFlags()
+    lines = []
+    for op, core, failing in steps:
+        code = model.TEST_FAIL if failing else model.TEST_PASS
+        if op == OP_TEST:
+            flags.cycle(code, core)
+        elif op == OP_CLEAR:
+            flags.cycle(clear=True)
+        elif op == OP_CLEAR_AT_END:
+            flags.cycle(code, core, clear=True)
+        elif op == OP_CORE_RESET:
+            flags.core_reset()
+        elif op == OP_FABRIC_RESET:
+            before = flags.flags
+            flags.fabric_reset()
+            flags.cycle(code, core)
+            if flags.flags != before:
+                raise RuntimeError(f"the test that the fabric reset cuts on core {core} would change the flags")
+        elif op == OP_WAKE_ABORT:
+            flags.cycle(model.WAKE_ABORT, core)
+        elif op == OP_QUIESCE_TIMEOUT:
+            flags.cycle(model.QUIESCE_TIMEOUT, core)
+        expect = (model.id_word(flags.version) >> 8) & 0xFF if op == OP_ID else flags.flags
+        lines.append(op << 24 | failing << 16 | core << 8 | expect)
+    return lines
+
+
+def hex_file(title, lines, digits=16):
     text = [f"// {title}, written by model/gen_cases.py", f"// rebuild: {COMMAND}"]
-    text += [f"{word:016x}" for word in lines]
+    text += [f"{word:0{digits}x}" for word in lines]
     return "\n".join(text) + "\n"
 
 
@@ -120,6 +209,9 @@
         lines, order = scenario_words(timebase, table)
         files[f"edf_{name}.hex"] = hex_file(f"Scheduling scenario {name}", lines)
         summary.append(f"edf_{name}: order {' '.join(map(str, order))}")
+    lines = outcome_words(OUTCOME_STEPS)
+    files["outcome.hex"] = hex_file("Outcome flag scenario of version 2", lines, 8)
+    summary.append(f"outcome: {len(lines)} steps, expect {' '.join(f'{word & 0xFF:02x}' for word in lines)}")
     return files, summary
 
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -377,3 +377,137 @@
     assert sorted(files) == sorted(path.name for path in CASES.glob("*.hex"))
     for name, text in files.items():
         assert (CASES / name).read_text() == text, f"{name} is stale"
+
+
+# Identity and outcome flags
+
+def test_id_word_of_each_version():
+    assert model.id_word(1) == 0x000000001570010C
+    assert model.id_word(2) == 0x000000001570020C
+    assert model.id_word() == model.id_word(2)
+    assert model.RELEASES == {1: "1.1", 2: "1.2"}
+
+
+def test_outcome_bits_of_each_core():
+    for core in range(4):
+        flags = model.OutcomeFlags()
+        flags.cycle(model.TEST_PASS, core)
+        assert flags.status() == 1 << (48 + core)
+        flags.cycle(model.TEST_FAIL, core)
+        assert flags.status() == 1 << (48 + core) | 1 << (52 + core)
+    flags = model.OutcomeFlags()
+    for core in range(4):
+        flags.cycle(model.TEST_PASS, core)
+        flags.cycle(model.TEST_FAIL, core)
+    assert flags.status() == 0xFF << 48
+    assert flags.flags == 0xFF
+
+
+def test_other_events_set_nothing():
+    others = [model.WAKE_ABORT, model.QUIESCE_TIMEOUT, model.DEADLINE_MISS, model.RELEASE_TIMEOUT,
+              model.RESET_CORE, model.RESET_FABRIC]
+    for code in others:
+        for core in range(4):
+            flags = model.OutcomeFlags()
+            flags.cycle(code, core)
+            flags.cycle()
+            assert flags.flags == 0, f"event {code} on core {core}"
+
+
+def test_outcome_flags_are_sticky_until_cleared():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.TEST_FAIL, 2)
+    for _ in range(5):
+        flags.cycle()
+    flags.cycle(model.TEST_PASS, 2)
+    flags.cycle(model.TEST_PASS, 0)
+    assert flags.flags == 0x45
+    flags.cycle(clear=True)
+    assert flags.flags == 0
+    flags.cycle(clear=True)
+    assert flags.flags == 0
+
+
+def test_test_end_in_the_cycle_of_the_clear_keeps_its_bit():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.TEST_PASS, 1)
+    flags.cycle(model.TEST_FAIL, 3)
+    flags.cycle(model.TEST_PASS, 3, clear=True)
+    assert flags.flags == 0x08
+    flags.cycle(model.TEST_FAIL, 0)
+    flags.cycle(model.TEST_FAIL, 0, clear=True)
+    assert flags.flags == 0x10
+    flags.cycle(model.WAKE_ABORT, 0, clear=True)
+    assert flags.flags == 0
+
+
+def test_core_reset_clears_and_fabric_reset_keeps():
+    flags = model.OutcomeFlags()
+    flags.cycle(model.TEST_PASS, 1)
+    flags.cycle(model.TEST_FAIL, 2)
+    flags.fabric_reset()
+    assert flags.flags == 0x42
+    flags.cycle(model.TEST_PASS, 0)
+    assert flags.flags == 0x43
+    flags.core_reset()
+    assert flags.flags == 0
+    flags.cycle(model.TEST_FAIL, 3)
+    assert flags.flags == 0x80
+
+
+def test_version_one_has_no_outcome_flags():
+    flags = model.OutcomeFlags(1)
+    for core in range(4):
+        flags.cycle(model.TEST_PASS, core)
+        flags.cycle(model.TEST_FAIL, core, clear=True)
+    assert flags.flags == 0 and flags.status() == 0
+
+
+def read_words(name):
+    lines = (CASES / name).read_text().splitlines()
+    assert lines[0].startswith("// ") and lines[0].endswith(", written by model/gen_cases.py")
+    assert lines[1] == "// rebuild: python3 model/gen_cases.py"
+    words = []
+    for line in lines[2:]:
+        assert len(line) == 8, f"{name}: {line!r} is not 8 hex digits"
+        words.append(int(line, 16))
+    return words
+
+
+def test_outcome_file():
+    passed, failed = 48, 52
+    status = 0
+    kinds = set()
+    seen = []
+    steps = [(word >> 24, (word >> 8) & 0xFFFF, word & 0xFF) for word in read_words("outcome.hex")]
+    assert len(steps) <= 30
+    for number, (op, arg, expect) in enumerate(steps):
+        assert 1 <= op <= 9 and arg & ~0x103 == 0
+        core, failing = arg & 3, arg >> 8
+        own = 1 << ((failed if failing else passed) + core)
+        before = (status >> 48) & 0xFF
+        if op == 1:
+            status |= own
+            kinds.add((core, failing))
+        elif op in (2, 4):
+            assert before != 0, f"step {number} clears nothing"
+            status = 0
+        elif op == 3:
+            assert before & ~(own >> 48) and not before & own >> 48, f"step {number} shows no meeting"
+            status = own
+        elif op == 5:
+            assert before != 0 and status & own, f"step {number}: the cut test would change the flags"
+        elif op in (8, 9):
+            assert before & (0x11 << core) == 0, f"step {number} would not show a wrong flag"
+        if op in (4, 5):
+            assert steps[number + 1][0] == 6, f"step {number} is not followed by a STATUS read"
+        if op == 7:
+            assert expect == 2
+        else:
+            assert expect == (status >> 48) & 0xFF, f"step {number}"
+        seen.append((op, failing))
+    assert kinds == {(core, failing) for core in range(4) for failing in (0, 1)}
+    assert any(expect & (expect >> 4) & 0xF for _, _, expect in steps), "no core holds both kinds"
+    for op in (2, 4, 5, 7, 8, 9):
+        assert any(entry[0] == op for entry in seen), f"op {op} missing"
+    assert (3, 0) in seen and (3, 1) in seen
