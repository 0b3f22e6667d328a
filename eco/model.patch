# ------------------------------------------------------------------
# model.patch
# Release 1.1 model, vector generator and self-test: beam blanking
# ------------------------------------------------------------------
diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -15,7 +15,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from kasolite_model import (  # noqa: E402
-    COLUMNS, CTRL, DROP_COUNT, EVENTS, GAIN_WORDS, ID, IRQ_ENABLE, PASS_DIR, PASS_ORDER, PASSES,
+    BEAM_BLANK, COLUMNS, CTRL, DROP_COUNT, EVENTS, GAIN_WORDS, ID, IRQ_ENABLE, PASS_DIR, PASS_ORDER, PASSES,
     RENDER_LAST, RENDER_MAX, ROWS, SEGMENT_WIDTH, SEGMENTS, STRIPE_HEIGHT, STROBE_ERRORS,
     UNDERRUNS, Case, Command, MidWrite, PassSettings, Strobe, column_word, encode,
     pass_config_address, render, render_work, run, segment_end, stack, trapezoid)
@@ -380,6 +380,207 @@
 
 
 # ------------------------------------------------------------------
+# Beam blanking
+# ------------------------------------------------------------------
+def covered_segment(rng):
+    """Slabs over the whole width that cover most of the stripe, so that nearly every beam word
+    lights every lane."""
+    while True:
+        commands = []
+        x = 0
+        while x < SEGMENT_WIDTH:
+            width = min(SEGMENT_WIDTH - x, rng.randint(8, 40) * 256)
+            commands += random_stack(rng, x, x + width, rng.randint(1, 3), least=1920)
+            x += width
+        updates, work = segment_figures(commands)
+        if updates <= UPDATE_LIMIT and work <= WORK_LIMIT - 64:
+            return commands
+
+
+def blanking_masks(rng):
+    """Each beam blanked alone and lit alone, none and all, then random masks."""
+    masks = [1 << lane for lane in range(ROWS)] + [0xFF ^ (1 << lane) for lane in range(ROWS)]
+    masks += [0x00, 0xFF]
+    masks += rng.sample(sorted(set(range(256)) - set(masks)), 6)
+    rng.shuffle(masks)
+    return masks
+
+
+def case_blanking():
+    rng = random.Random(1111)
+    segments = [covered_segment(rng) for _ in range(6)]
+    # Every pass plays at every position, and in both directions.
+    orders = [0xE4, 0x39, 0x4E, 0x93, 0x1B, 0xB1]
+    directions = [0x5, 0xA, 0x3, 0xC, 0x9, 0x6]
+    masks = blanking_masks(rng)
+    ignored = {2, 9, 13, 22}
+    idle = {7, 16}
+
+    config = [(PASS_ORDER, orders[0]), (PASS_DIR, directions[0]), (BEAM_BLANK, 0x5A)]
+    config += pass_config(random_settings(rng))
+
+    # Two underruns before the first segment is rendered, the second with a new mask written
+    # before it.
+    strobes = [Strobe(0, 0), Strobe(0, 200)]
+    midcfg = [MidWrite(0, BEAM_BLANK, 0xA5), MidWrite(1, BEAM_BLANK, masks[0])]
+    for play in range(4 * len(segments)):
+        if play == 0:
+            strobes.append(Strobe(1, 200))
+        elif play - 1 in idle:
+            strobes.append(Strobe(0, 700))
+        elif play - 1 in ignored:
+            strobes.append(Strobe(0, 512 - 300))
+        else:
+            strobes.append(Strobe(0, 512))
+        after = len(strobes) - 1
+        segment, position = divmod(play, 4)
+        if play in ignored:
+            # the mask of the next pass is written during this one, before an ignored strobe
+            midcfg.append(MidWrite(after, BEAM_BLANK, masks[play] ^ 0xFF))
+            strobes.append(Strobe(0, 300))
+            after += 1
+        writes = []
+        if position == 1 and segment + 1 < len(segments):
+            writes += [(PASS_ORDER, orders[segment + 1]), (PASS_DIR, directions[segment + 1])]
+        if play + 1 < 4 * len(segments):
+            writes.append((BEAM_BLANK, masks[play + 1]))
+        else:
+            writes.append((BEAM_BLANK, 0x3C))
+        midcfg += [MidWrite(after, address, data) for address, data in writes]
+
+    # underruns after the last segment, with the new mask written before them
+    strobes += [Strobe(0, 600), Strobe(0, 300)]
+    case = Case(link_words(segments), config, random_gains(rng, 96, 200), strobes, midcfg)
+    return case, {"render_limit": "work", "check": check_blanking}
+
+
+def check_masks(result):
+    for lane in range(ROWS):
+        if {(played.blank >> lane) & 1 for played in result.passes} != {0, 1}:
+            raise ValueError(f"beam {lane} is never blanked or never lit")
+    for earlier, later in zip(result.passes, result.passes[1:]):
+        if earlier.blank == later.blank:
+            raise ValueError(f"passes of strobes {earlier.strobe} and {later.strobe} share a mask")
+
+
+def check_blanking(result):
+    kinds = "".join(outcome[0][0] for outcome in result.outcomes)
+    if kinds.count("u") != 4 or kinds.count("e") != 4 or kinds.count("p") != 24:
+        raise ValueError(f"unexpected strobe outcomes {kinds}")
+    plays = {(played.number, played.position) for played in result.passes}
+    directions = {(played.number, played.reverse) for played in result.passes if played.blank}
+    if len(plays) != 16 or len(directions) != 8:
+        raise ValueError("a pass misses a position or a direction with a mask")
+    check_masks(result)
+
+
+def distinct_orders():
+    """The 24 values of PASS_ORDER that play four different passes."""
+    return [order for order in range(256)
+            if {(order >> (2 * position)) & 3 for position in range(PASSES)} == {0, 1, 2, 3}]
+
+
+def case_blanking_orders():
+    rng = random.Random(1212)
+
+    # Every order plays twice, with a direction pattern and with its complement, so each pass
+    # runs both ways under every order. The 16 patterns come up three times each.
+    halves = list(range(8)) * 3
+    rng.shuffle(halves)
+    plays = []
+    for order, half in zip(distinct_orders(), halves):
+        pattern = half ^ rng.choice((0x0, 0xF))
+        plays += [(order, pattern), (order, pattern ^ 0xF)]
+    rng.shuffle(plays)
+    segments = [covered_segment(rng) for _ in plays]
+
+    # one mask per pass, none repeated
+    masks = blanking_masks(rng)
+    masks += rng.sample(sorted(set(range(256)) - set(masks)), 4 * len(plays) - len(masks))
+    rng.shuffle(masks)
+
+    config = [(PASS_ORDER, plays[0][0]), (PASS_DIR, plays[0][1]), (BEAM_BLANK, masks[0])]
+    config += pass_config(random_settings(rng))
+
+    # next mask during every pass, next order and directions during position 1
+    midcfg = []
+    for strobe in range(4 * len(plays) - 1):
+        segment, position = divmod(strobe, 4)
+        if position == 1 and segment + 1 < len(plays):
+            midcfg += [MidWrite(strobe, PASS_ORDER, plays[segment + 1][0]),
+                       MidWrite(strobe, PASS_DIR, plays[segment + 1][1])]
+        midcfg.append(MidWrite(strobe, BEAM_BLANK, masks[strobe + 1]))
+
+    case = Case(link_words(segments), config, random_gains(rng, 96, 200), steady_plan(4 * len(plays)), midcfg)
+    return case, {"render_limit": "work", "check": check_blanking_orders}
+
+
+def check_blanking_orders(result):
+    kinds = "".join(outcome[0][0] for outcome in result.outcomes)
+    if kinds != "p" * (PASSES * len(result.segments)):
+        raise ValueError(f"unexpected strobe outcomes {kinds}")
+    plays = set()
+    for segment in range(len(result.segments)):
+        passes = [played for played in result.passes if played.segment == segment]
+        order = sum(played.number << (2 * played.position) for played in passes)
+        pattern = sum(int(played.reverse) << played.number for played in passes)
+        plays.add((order, pattern))
+    missing = set(distinct_orders()) - {order for order, _ in plays}
+    if missing:
+        raise ValueError(f"orders {sorted(missing)} are not played")
+    for order, pattern in sorted(plays):
+        if (order, pattern ^ 0xF) not in plays:
+            raise ValueError(f"order {order:02X} plays directions {pattern:X} but not {pattern ^ 0xF:X}")
+    check_masks(result)
+
+
+def case_blanking_repeats():
+    rng = random.Random(1313)
+    segments = [covered_segment(rng) for _ in range(6)]
+
+    # Each pass four times in a row, then two passes each played twice and apart. Every pass plays
+    # at every position and in both directions.
+    orders = [0x00, 0x55, 0xAA, 0xFF, 0x44, 0xEE]
+    directions = [0x0, 0x2, 0x0, 0x8, 0x1, 0x4]
+    masks = blanking_masks(rng)
+
+    config = [(PASS_ORDER, orders[0]), (PASS_DIR, directions[0]), (BEAM_BLANK, masks[0])]
+    config += pass_config(random_settings(rng))
+
+    # The mask written during the last pass meets an underrun 512 cycles after that pass's strobe,
+    # while its last columns are still on their way to the lanes.
+    midcfg = []
+    for strobe in range(4 * len(segments)):
+        segment, position = divmod(strobe, 4)
+        if position == 1 and segment + 1 < len(segments):
+            midcfg += [MidWrite(strobe, PASS_ORDER, orders[segment + 1]),
+                       MidWrite(strobe, PASS_DIR, directions[segment + 1])]
+        following = masks[strobe + 1] if strobe + 1 < len(masks) else masks[-1] ^ 0xFF
+        midcfg.append(MidWrite(strobe, BEAM_BLANK, following))
+
+    strobes = steady_plan(4 * len(segments)) + [Strobe(0, 512)]
+    case = Case(link_words(segments), config, random_gains(rng, 96, 200), strobes, midcfg)
+    return case, {"render_limit": "work", "check": check_blanking_repeats}
+
+
+def check_blanking_repeats(result):
+    kinds = "".join(outcome[0][0] for outcome in result.outcomes)
+    if kinds != "p" * (PASSES * len(result.segments)) + "u":
+        raise ValueError(f"unexpected strobe outcomes {kinds}")
+    plays = {(played.number, played.position) for played in result.passes}
+    directions = {(played.number, played.reverse) for played in result.passes}
+    if len(plays) != 16 or len(directions) != 8:
+        raise ValueError("a pass misses a position or a direction")
+    for segment in range(len(result.segments)):
+        numbers = [played.number for played in result.passes if played.segment == segment]
+        if len(set(numbers)) == PASSES:
+            raise ValueError(f"segment {segment} plays no pass twice")
+    if len({played.blank for played in result.passes}) != len(result.passes):
+        raise ValueError("two passes share a mask")
+    check_masks(result)
+
+
+# ------------------------------------------------------------------
 # Throughput
 # ------------------------------------------------------------------
 def throughput_case(seed, commands):
@@ -681,7 +882,7 @@
     reads = []
     if addresses is None:
         addresses = [ID, PASS_ORDER, PASS_DIR] + [pass_config_address(n) for n in range(PASSES)]
-        addresses += [IRQ_ENABLE, EVENTS, UNDERRUNS, STROBE_ERRORS, DROP_COUNT, SEGMENTS]
+        addresses += [IRQ_ENABLE, BEAM_BLANK, EVENTS, UNDERRUNS, STROBE_ERRORS, DROP_COUNT, SEGMENTS]
     for address in addresses:
         if address in result.registers:
             reads.append((address, 0, result.registers[address]))
@@ -722,6 +923,9 @@
         "random_stream": case_random_stream(),
         "passes": case_passes(),
         "edge_column": case_edge_column(),
+        "blanking": case_blanking(),
+        "blanking_orders": case_blanking_orders(),
+        "blanking_repeats": case_blanking_repeats(),
     }
     cases.update(case_throughput())
     cases.update({
diff -ruN a/model/kasolite_model.py b/model/kasolite_model.py
--- a/model/kasolite_model.py
+++ b/model/kasolite_model.py
@@ -46,6 +46,7 @@
 SEGMENTS      = 0x038
 RENDER_LAST   = 0x03C
 RENDER_MAX    = 0x040
+BEAM_BLANK    = 0x044
 GAIN          = 0x800
 
 IDENTIFIER = 0x4B524153
@@ -55,9 +56,9 @@
 EVENT_DROP     = 4
 EVENT_SEGMENT  = 8
 
-CONFIG_RESET = {PASS_ORDER: 0xE4, PASS_DIR: 0, IRQ_ENABLE: 0,
+CONFIG_RESET = {PASS_ORDER: 0xE4, PASS_DIR: 0, IRQ_ENABLE: 0, BEAM_BLANK: 0,
                 PASS_CFG0: 0, PASS_CFG0 + 4: 0, PASS_CFG0 + 8: 0, PASS_CFG0 + 12: 0}
-CONFIG_WIDTH = {PASS_ORDER: 0xFF, PASS_DIR: 0xF, IRQ_ENABLE: 0xF,
+CONFIG_WIDTH = {PASS_ORDER: 0xFF, PASS_DIR: 0xF, IRQ_ENABLE: 0xF, BEAM_BLANK: 0xFF,
                 PASS_CFG0: 0xFF, PASS_CFG0 + 4: 0xFF, PASS_CFG0 + 8: 0xFF, PASS_CFG0 + 12: 0xFF}
 
 
@@ -403,22 +404,32 @@
     return sum(value << (6 * lane) for lane, value in enumerate(intensities))
 
 
+def blank_lanes(word, blank):
+    """Beam word with every lane whose bit of BEAM_BLANK is set forced to 0."""
+    for lane in range(ROWS):
+        if (blank >> lane) & 1:
+            word &= ~(63 << (6 * lane))
+    return word
+
+
 def gain_byte(gains, number, column, lane):
     return (gains[number * ZONES + (column >> 3)] >> (8 * lane)) & 0xFF
 
 
-def play_pass(pixels, edge, number, settings, reverse, gains):
-    """Beam words of one pass in the order they are presented."""
+def play_pass(pixels, edge, number, settings, reverse, gains, blank=0):
+    """Beam words of one pass in the order they are presented, with the lanes of the pass's
+    mask blanked."""
     words = []
     order = range(COLUMNS - 1, -1, -1) if reverse else range(COLUMNS)
     for column in order:
         current = pixels[column]
         previous = pixels[column - 1] if column else edge
-        words.append(beam_word(
+        word = beam_word(
             lane_intensity(current[lane], previous[lane], settings.offset,
                            gain_byte(gains, number, column, lane), lane, column,
                            settings.phase_x, settings.phase_y)
-            for lane in range(ROWS)))
+            for lane in range(ROWS))
+        words.append(blank_lanes(word, blank))
     return words
 
 
@@ -564,6 +575,7 @@
     settings: PassSettings
     edge: tuple
     words: list
+    blank: int = 0
 
 
 @dataclass
@@ -669,11 +681,12 @@
             number = (order >> (2 * position)) & 3
             reverse = bool((direction >> number) & 1)
             settings = PassSettings.from_register(config[pass_config_address(number)])
+            blank = config[BEAM_BLANK]
             if gains is None:
                 raise ValueError("a pass is played before the gain memory is written")
-            words = play_pass(segment.pixels, state["edge"], number, settings, reverse, gains)
+            words = play_pass(segment.pixels, state["edge"], number, settings, reverse, gains, blank)
             passes.append(PlayedPass(index, segment_number, position, number, reverse,
-                                     settings, state["edge"], words))
+                                     settings, state["edge"], words, blank))
         elif outcome[0] == "underrun":
             underruns += 1
         else:
@@ -687,6 +700,7 @@
         PASS_ORDER: config[PASS_ORDER],
         PASS_DIR: config[PASS_DIR],
         IRQ_ENABLE: config[IRQ_ENABLE],
+        BEAM_BLANK: config[BEAM_BLANK],
         UNDERRUNS: min(COUNTER_LIMIT, underruns),
         STROBE_ERRORS: min(COUNTER_LIMIT, errors),
         DROP_COUNT: min(COUNTER_LIMIT, drops),
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -370,3 +370,105 @@
     assert result.registers[model.DROP_COUNT] == 2
     assert result.registers[model.EVENTS] == model.EVENT_DROP | model.EVENT_SEGMENT
     assert result.segments[0].gaps == 3
+
+
+# ------------------------------------------------------------------
+# Beam blanking
+# ------------------------------------------------------------------
+def lanes_of(word):
+    return [(word >> (6 * lane)) & 63 for lane in range(8)]
+
+
+def test_blanked_lanes_present_zero():
+    pixels = [[255] * 8 for _ in range(512)]
+    gains = generate.unity_gains()
+    lit = model.play_pass(pixels, (255,) * 8, 0, PassSettings(), False, gains)
+    blanked = model.play_pass(pixels, (255,) * 8, 0, PassSettings(), False, gains, 0x81)
+    for word, reference in zip(blanked, lit):
+        assert lanes_of(word) == [0] + lanes_of(reference)[1:7] + [0]
+    assert model.play_pass(pixels, (255,) * 8, 0, PassSettings(), True, gains, 0xFF) == [0] * 512
+    assert model.blank_lanes((1 << 48) - 1, 0x04) == ((1 << 48) - 1) ^ (63 << 12)
+
+
+def test_blank_register_width_and_reset():
+    case = small_case([(1, 16)] + [(0, 512)] * 3, segments=1, config=[(model.BEAM_BLANK, 0xFFFFFF3C)])
+    result = model.run(case)
+    assert result.registers[model.BEAM_BLANK] == 0x3C
+    assert [played.blank for played in result.passes] == [0x3C] * 4
+    assert model.run(small_case([(1, 16)], segments=1)).registers[model.BEAM_BLANK] == 0
+
+
+def test_blank_latched_at_each_strobe():
+    # strobes 512 apart, each mask written during the pass before
+    plan = [(1, 16)] + [(0, 512)] * 3
+    midcfg = [MidWrite(0, model.BEAM_BLANK, 0x01), MidWrite(1, model.BEAM_BLANK, 0x80),
+              MidWrite(2, model.BEAM_BLANK, 0x00)]
+    case = small_case(plan, midcfg, segments=1, config=[(model.BEAM_BLANK, 0xF0)])
+    result = model.run(case)
+    assert [played.blank for played in result.passes] == [0xF0, 0x01, 0x80, 0x00]
+    last = result.passes[0].words[-1]
+    first = result.passes[1].words[0]
+    assert lanes_of(last)[4:] == [0] * 4 and lanes_of(first)[0] == 0
+
+
+def test_blank_kept_through_ignored_strobe_and_underrun():
+    plan = [(0, 0), (1, 200), (0, 300), (0, 212), (0, 512), (0, 512), (0, 600)]
+    midcfg = [MidWrite(0, model.BEAM_BLANK, 0x11), MidWrite(1, model.BEAM_BLANK, 0x22),
+              MidWrite(2, model.BEAM_BLANK, 0x44), MidWrite(5, model.BEAM_BLANK, 0x88)]
+    case = small_case(plan, midcfg, segments=1, config=[(model.BEAM_BLANK, 0x03)])
+    result = model.run(case)
+    assert "".join(outcome[0][0] for outcome in result.outcomes) == "upepppu"
+    assert [played.blank for played in result.passes] == [0x11, 0x44, 0x44, 0x44]
+    assert result.registers[model.BEAM_BLANK] == 0x88
+
+
+def test_blanking_case():
+    case, options = generate.case_blanking()
+    result = model.run(case)
+    options["check"](result)
+    assert result.registers[model.BEAM_BLANK] == 0x3C
+    files = generate.case_files(case, result, options)
+    assert "04400000003c" in files["final.hex"]
+    for played in result.passes:
+        assert all(lanes_of(word)[lane] == 0 for word in played.words
+                   for lane in range(8) if (played.blank >> lane) & 1)
+
+
+def test_blanking_orders_case():
+    case, options = generate.case_blanking_orders()
+    result = model.run(case)
+    options["check"](result)
+    assert len(result.passes) == 192
+    assert len({played.blank for played in result.passes}) == 192
+    files = generate.case_files(case, result, options)
+    assert f"0440{result.passes[-1].blank:08x}" in files["final.hex"]
+    for played in result.passes:
+        assert all(lanes_of(word)[lane] == 0 for word in played.words
+                   for lane in range(8) if (played.blank >> lane) & 1)
+
+    # a pass turned round leaves its order without the complement pattern
+    result.passes[5].reverse = not result.passes[5].reverse
+    with pytest.raises(ValueError):
+        options["check"](result)
+
+
+def test_blanking_repeats_case():
+    case, options = generate.case_blanking_repeats()
+    result = model.run(case)
+    options["check"](result)
+    assert len(result.passes) == 24
+    assert len({played.blank for played in result.passes}) == 24
+    assert result.registers[model.UNDERRUNS] == 1
+
+    # the mask written during the last pass reaches the register, but none of that pass's words
+    last = result.passes[-1]
+    assert result.registers[model.BEAM_BLANK] == last.blank ^ 0xFF
+    assert last.words == model.play_pass(result.segments[last.segment].pixels, last.edge, last.number,
+                                         last.settings, last.reverse, case.gains, last.blank)
+    files = generate.case_files(case, result, options)
+    assert f"0440{last.blank ^ 0xFF:08x}" in files["final.hex"]
+
+    # two passes of one segment with one mask are refused
+    result.passes[1].blank = result.passes[0].blank
+    with pytest.raises(ValueError):
+        options["check"](result)
