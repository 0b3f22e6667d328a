# ------------------------------------------------------------------
# metal_model.patch
# Release 1.3 model and self-test: BEAM_BLANK resets to 0xFF
# ------------------------------------------------------------------
diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -916,6 +916,15 @@
     return files
 
 
+def blank_cleared(entry):
+    """BEAM_BLANK resets to 0xFF, so a case that sets no mask of its own clears it before its
+    first pass, as software must after every AXI reset."""
+    case, options = entry
+    if all(address != BEAM_BLANK for address, _ in case.config):
+        case.config.insert(0, (BEAM_BLANK, 0))
+    return case, options
+
+
 def all_cases():
     cases = {
         "workload": case_workload(),
@@ -935,7 +944,7 @@
         "strobes": case_strobes(),
         "reset_traffic": case_reset_traffic(),
     })
-    return cases
+    return {name: blank_cleared(entry) for name, entry in cases.items()}
 
 
 def describe(name, case, result, options):
diff -ruN a/model/kasolite_model.py b/model/kasolite_model.py
--- a/model/kasolite_model.py
+++ b/model/kasolite_model.py
@@ -56,7 +56,8 @@
 EVENT_DROP     = 4
 EVENT_SEGMENT  = 8
 
-CONFIG_RESET = {PASS_ORDER: 0xE4, PASS_DIR: 0, IRQ_ENABLE: 0, BEAM_BLANK: 0,
+# Release 1.3: BEAM_BLANK resets with every beam blanked.
+CONFIG_RESET = {PASS_ORDER: 0xE4, PASS_DIR: 0, IRQ_ENABLE: 0, BEAM_BLANK: 0xFF,
                 PASS_CFG0: 0, PASS_CFG0 + 4: 0, PASS_CFG0 + 8: 0, PASS_CFG0 + 12: 0}
 CONFIG_WIDTH = {PASS_ORDER: 0xFF, PASS_DIR: 0xF, IRQ_ENABLE: 0xF, BEAM_BLANK: 0xFF,
                 PASS_CFG0: 0xFF, PASS_CFG0 + 4: 0xFF, PASS_CFG0 + 8: 0xFF, PASS_CFG0 + 12: 0xFF}
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -395,7 +395,28 @@
     result = model.run(case)
     assert result.registers[model.BEAM_BLANK] == 0x3C
     assert [played.blank for played in result.passes] == [0x3C] * 4
-    assert model.run(small_case([(1, 16)], segments=1)).registers[model.BEAM_BLANK] == 0
+    assert model.run(small_case([(1, 16)], segments=1)).registers[model.BEAM_BLANK] == 0xFF
+
+
+def test_blank_dark_until_cleared():
+    # no write after the reset, then a partial clear after strobe 1
+    plan = [(1, 16)] + [(0, 512)] * 3
+    case = small_case(plan, [MidWrite(1, model.BEAM_BLANK, 0xF0)], segments=1)
+    result = model.run(case)
+    assert [played.blank for played in result.passes] == [0xFF, 0xFF, 0xF0, 0xF0]
+    assert result.passes[0].words == [0] * 512 and result.passes[1].words == [0] * 512
+    lit = [lanes_of(word) for word in result.passes[2].words if word]
+    assert lit and all(lanes[4:] == [0] * 4 for lanes in lit)
+    assert any(all(lanes[:4]) for lanes in lit)
+    assert result.registers[model.BEAM_BLANK] == 0xF0
+
+
+def test_cases_clear_blanking():
+    case, _ = generate.blank_cleared(generate.case_reset_traffic())
+    assert case.config == [(model.BEAM_BLANK, 0)]
+    assert all(played.blank == 0 for played in model.run(case).passes)
+    masked = Case([], [(model.PASS_ORDER, 0x1B), (model.BEAM_BLANK, 0x3C)])
+    assert generate.blank_cleared((masked, {}))[0].config == [(model.PASS_ORDER, 0x1B), (model.BEAM_BLANK, 0x3C)]
 
 
 def test_blank_latched_at_each_strobe():
