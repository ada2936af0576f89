diff -ruN a/model/depth_merge_model.py b/model/depth_merge_model.py
--- a/model/depth_merge_model.py
+++ b/model/depth_merge_model.py
@@ -30,6 +30,10 @@
 DEPTH_MASK = 0xFFFFFF
 RESET_CLEAR = 0xFFFFFF
 
+# REVISIONS
+BASE = "base"
+FINAL = "final"
+
 
 class ModelError(Exception):
     pass
@@ -75,6 +79,14 @@
     return packet(NOP)
 
 
+def set_bounds(lower, upper, enable=True):
+    return packet(SET_BOUNDS, (lower & DEPTH_MASK) | (upper & DEPTH_MASK) << 24 | int(bool(enable)) << 48)
+
+
+def set_depth_mode(reversed_order):
+    return packet(SET_DEPTH_MODE, int(bool(reversed_order)))
+
+
 def field(data, low, width):
     return (data >> low) & ((1 << width) - 1)
 
@@ -115,7 +127,11 @@
     return 4 * y3 + 2 * y1 + x1
 
 
-def compare(function, new, stored):
+def compare(function, new, stored, reversed_order=False):
+    # The float codes order like unsigned integers, so reversing the order
+    # only swaps the operands.
+    if reversed_order:
+        new, stored = stored, new
     if function == NEVER:
         return False
     if function == LESS:
@@ -187,7 +203,10 @@
 class DepthMergeModel:
     """Transaction-level model: transfers take effect one at a time in acceptance order."""
 
-    def __init__(self):
+    def __init__(self, revision=BASE):
+        if revision not in (BASE, FINAL):
+            raise ValueError(f"unknown revision {revision}")
+        self.revision = revision
         self.slices = [SliceState() for _ in range(SLICES)]
         self.phase = 0
         self.pass_masks = [[], []]  # (phase, mask) per port
@@ -202,6 +221,10 @@
         self.write_enable = True
         self.clear_value = RESET_CLEAR
         self.tile_clear = RESET_CLEAR
+        self.bounds_enable = False
+        self.lower = 0
+        self.upper = DEPTH_MASK
+        self.reversed = False
         self.reload_next = len(self.reload_beats)
 
     def reset(self):
@@ -231,14 +254,18 @@
     # QUADS
 
     def _coarse_reject(self, state, block, coverage, depths):
-        if coverage == 0:
+        if coverage == 0 or self.function not in (LESS, LEQUAL, GREATER, GEQUAL):
             return False
         tops = [depths[s] >> 8 for s in range(16) if coverage >> s & 1]
-        if self.function in (LESS, LEQUAL):
+        passes_below = (self.function in (LESS, LEQUAL)) != self.reversed
+        if passes_below:
             return min(tops) > state.summary_max[block]
-        if self.function in (GREATER, GEQUAL):
-            return max(tops) < state.summary_min[block]
-        return False
+        return max(tops) < state.summary_min[block]
+
+    def _passes(self, new, stored):
+        if self.bounds_enable and not self.lower <= stored <= self.upper:
+            return False
+        return compare(self.function, new, stored, self.reversed)
 
     def _quad(self, data):
         x, y, coverage, depths, tag = decode_quad(data)
@@ -250,7 +277,7 @@
             if not coverage >> sample & 1:
                 continue
             _, word, half = sample_location(x, y, sample)
-            if compare(self.function, depths[sample], state.stored(word, half, self.tile_clear)):
+            if self._passes(depths[sample], state.stored(word, half, self.tile_clear)):
                 mask |= 1 << sample
                 if self.write_enable:
                     state.write(word, half, depths[sample], tag)
@@ -284,7 +311,13 @@
         elif opcode == TILE_CLOSE:
             if field(data, 11, 1):
                 self._flush(field(data, 5, 6))
-        # NOP, the final revision's opcodes and the reserved ones have no effect
+        elif opcode == SET_BOUNDS and self.revision == FINAL:
+            self.lower = field(data, 5, 24)
+            self.upper = field(data, 29, 24)
+            self.bounds_enable = bool(field(data, 53, 1))
+        elif opcode == SET_DEPTH_MODE and self.revision == FINAL:
+            self.reversed = bool(field(data, 5, 1))
+        # NOP and the reserved opcodes have no effect, nor do opcodes 5 and 6 in the base revision
 
     def _open(self, slot, reload):
         self.tile_clear = self.clear_value
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,9 +5,10 @@
 from pathlib import Path
 
 from depth_merge_model import (
-    ALWAYS, EQUAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, SET_BOUNDS,
-    SET_DEPTH_MODE, SLICES, WORDS, DepthMergeModel, nop, packet, quad,
-    set_clear, set_compare, tile_close, tile_open,
+    ALWAYS, BASE, DEPTH_MASK, EQUAL, FINAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER,
+    NOTEQUAL, SET_BOUNDS, SET_DEPTH_MODE, SLICES, WORDS, DepthMergeModel, nop,
+    packet, quad, quad_slice, sample_location, set_bounds, set_clear, set_compare,
+    set_depth_mode, tile_close, tile_open,
 )
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -22,6 +23,7 @@
 HOLD_WRITEBACK = 1 << 11  # writeback_ready low for argument cycles after acceptance
 WINDOW_START = 1 << 12
 WINDOW_END = 1 << 13    # argument: lowest accepted quads per cycle in hundredths, 0 for none
+TIGHT = 1 << 14         # no random idle cycles before the step
 LAST = 1 << 15
 
 NO_GATE = 0xFFFF
@@ -42,9 +44,11 @@
 
 
 class Case:
+    revision = FINAL
+
     def __init__(self, name):
         self.name = name
-        self.model = DepthMergeModel()
+        self.model = DepthMergeModel(self.revision)
         self.steps = []
         self.reload = []
         self.latency = [[], []]  # expected accept-to-mask cycles per quad, 0 for none
@@ -716,12 +720,448 @@
             for index in range(0, 8, 2):
                 case.step(quads[index], quads[index + 1])
     case.step(tile_close(0, flush=True))
+
+    if case.model.revision == FINAL:
+        reversed_compare(case)
     return case
 
 
+# FINAL REVISION: EVERY FUNCTION IN THE REVERSED ORDER, R15
+
+def reversed_compare(case):
+    rng = random.Random(83)
+    functions = (NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS)
+
+    # Each function in reversed mode on a tile cleared to 0x800000, the first
+    # code of exponent 0x80, against the last code of exponent 0x7F and the
+    # next code up
+    levels = [0x7FFFFF, 0x800000, 0x800001]
+    case.step(set_clear(0x800000), tile_open(0))
+    case.step(set_depth_mode(True))
+    for function in functions:
+        for write_enable in (False, True):
+            case.step(set_compare(function, write_enable))
+            slice_index = function
+            for local in range(4 * write_enable, 4 * write_enable + 4):
+                x, y = slice_quad(slice_index, local)
+                case.step(quad(x, y, FULL, [levels[s % 3] for s in range(16)], 0x18 + local))
+                for _ in range(3):
+                    case.step(quad(x, y, FULL, [rng.choice(levels) for _ in range(16)], rng.randrange(256)))
+                case.step(quad(x, y, 0x00FF, [rng.choice(levels) for _ in range(16)], 0x88),
+                          quad(x, y, 0x0FF0, [rng.choice(levels) for _ in range(16)], 0x89))
+            x, y = slice_quad(slice_index, 20 + write_enable)
+            case.step(quad(x, y, FULL, 0xF00000, 0x98), quad(x, y, FULL, 0x100000, 0x99))
+    case.step(tile_close(0, flush=True))
+
+    # The zero, the exponent edges and the top code, back to back on three
+    # pixels of one slice and from both ports
+    levels = [0x000000, 0x000001, 0x00FFFF, 0x010000, 0x7FFFFF, 0x800000, 0xFEFFFF, 0xFF0000, 0xFFFFFF]
+    pixels = [slice_quad(3, local) for local in (5, 6, 9)]
+    case.step(set_clear(0x000000), tile_open(0))
+    for function in functions:
+        case.step(set_compare(function, rng.random() < 0.8))
+        for _ in range(12):
+            items = []
+            for _ in range(2):
+                x, y = rng.choice(pixels)
+                coverage = rng.choice((FULL, 0x00FF, 0xFF00, 0x0F0F, 1 << rng.randrange(16)))
+                items.append(quad(x, y, coverage, [rng.choice(levels) for _ in range(16)], rng.randrange(256)))
+            case.step(*items)
+    case.step(tile_close(0, flush=True))
+
+    # Each lane of every slice decides 48 stored depths at every bit, both
+    # ways, with the lower bits against the decision
+    case.step(set_clear(0xFFFFFF), tile_open(0))
+    case.step(set_compare(ALWAYS))
+    stored = {}
+    tested = {}
+    for slice_index in range(SLICES):
+        for position in range(24):
+            xy = slice_quad(slice_index, position)
+            stored[xy] = []
+            tested[xy] = []
+            for sample in range(16):
+                slot = 2 * position + sample // 8
+                bit = slot % 24
+                high = rng.randrange(1 << 24) & ~((2 << bit) - 1)
+                low = (1 << bit) - 1
+                pair = (high | low, high | 1 << bit) if slot < 24 else (high | 1 << bit, high | low)
+                stored[xy].append(pair[0])
+                tested[xy].append(pair[1])
+    spots = list(stored)
+    for function, items in ((ALWAYS, stored), (GREATER, tested), (LESS, tested)):
+        case.step(set_compare(function, write_enable=function == ALWAYS))
+        for index in range(0, len(spots), 2):
+            case.step(*[quad(*spots[index + port], FULL, items[spots[index + port]], 0x9A) for port in range(2)])
+    case.step(tile_close(0, flush=True))
+
+    reversed_coarse(case, rng)
+    depth_mode_changes(case, rng)
+    case.step(set_depth_mode(False))
+
+
+def reversed_coarse(case, rng):
+    def every_subblock(depth, tag):
+        for slice_index in range(SLICES):
+            quads = [quad(*subblock_position(slice_index, block, rng.choice((0, 1, 4, 5))),
+                          1 << rng.randrange(16), depth, tag) for block in range(8)]
+            for index in range(0, 8, 2):
+                case.step(quads[index], quads[index + 1])
+
+    # One code inside the clear value on every untouched subblock, where the
+    # bound that the reversed function reads decides
+    for clear, function, depth in ((0x000000, LESS, 0x000001), (0x000000, LEQUAL, 0x000000),
+                                   (0xFFFFFF, GREATER, 0xFFFFFE), (0xFFFFFF, GEQUAL, 0xFFFFFF)):
+        case.step(set_clear(clear), tile_open(0))
+        case.step(set_compare(function))
+        every_subblock(depth, 0xA0)
+
+    # A write widens every subblock, and a quad that passes only against the
+    # written depth follows, which a summary without the write rejects
+    for write_function, test_function, written, tested in ((LESS, GREATER, 0x800000, 0x700000),
+                                                         (GREATER, LESS, 0x100000, 0x200000)):
+        case.step(set_clear(0x400000), tile_open(0))
+        case.step(set_compare(write_function))
+        spots = [(subblock_position(slice_index, block, rng.choice((0, 1, 4, 5))), rng.randrange(16))
+                 for slice_index in range(SLICES) for block in range(8)]
+        for index in range(0, len(spots), 2):
+            case.step(*[quad(*spots[index + port][0], 1 << spots[index + port][1], written, 0xA1) for port in range(2)])
+        case.step(set_compare(test_function))
+        for index in range(0, len(spots), 2):
+            case.step(*[quad(*spots[index + port][0], 1 << spots[index + port][1], tested, 0xA2) for port in range(2)])
+    case.step(tile_close(0, flush=True))
+
+    # R15: subblocks widened in normal mode, then reversed quads on their
+    # unwritten samples. The unreversed rule, or the right comparison with
+    # the other bound, rejects these passing quads.
+    for clear, write_function, written, test_function, tested in (
+            (0x000000, GREATER, 0x800000, LESS, (0x900000, 0x400000)),
+            (0xFFFFFF, LESS, 0x100000, GREATER, (0x0F0000, 0x800000))):
+        case.step(set_depth_mode(False), set_clear(clear))
+        case.step(tile_open(0))
+        case.step(set_compare(write_function))
+        every_subblock(written, 0xA3)
+        case.step(set_depth_mode(True), set_compare(test_function))
+        for depth in tested:
+            every_subblock(depth, 0xA4)
+
+    # Reversed coarse reject seen in timing: quads sent alone, one code past
+    # the summary of a fresh tile take one issue cycle, one code short of it two
+    case.step(set_clear(0x800000), tile_open(0), flags=DRAIN)
+    for function, depth in ((LESS, 0x7FFF00), (LEQUAL, 0x7FFFFF), (GREATER, 0x800100), (GEQUAL, 0x8001FF),
+                            (LESS, 0x800000), (GREATER, 0x8000FF)):
+        case.step(set_compare(function, write_enable=False))
+        for slice_index in range(SLICES):
+            x, y = slice_quad(slice_index, (5 * slice_index + function) % 32)
+            case.isolated(quad(x, y, FULL, depth, 0xA5), (slice_index + function) % 2)
+
+
+def depth_mode_changes(case, rng):
+    # A configuration packet beside a quad on the other port, and on the
+    # edges just before and after it. The probe passes only in reversed mode.
+    # No flush comes before, so nothing holds the ports.
+    x, y = slice_quad(6, 19)
+    case.step(set_depth_mode(False), set_clear(0x800000))
+    case.step(tile_open(0))
+    case.step(set_compare(LESS, write_enable=False))
+
+    def probe(tag):
+        return quad(x, y, 0x0F0F, 0x900000, tag)
+
+    reverse = set_depth_mode(True)
+    normal = set_depth_mode(False)
+    for item0, item1 in ((probe(0xC0), reverse), (probe(0xC1), None), (normal, probe(0xC2)),
+                         (probe(0xC3), None), (reverse, None), (probe(0xC4), normal), (None, probe(0xC5)),
+                         (probe(0xC6), None), (reverse, None), (probe(0xC7), None), (None, probe(0xC8)),
+                         (normal, None), (None, probe(0xC9))):
+        case.step(item0, item1, flags=TIGHT)
+
+    # R15: a write, a depth-mode change and a quad on the written sample, a
+    # few cycles apart and in every port arrangement. The later quad passes
+    # only against the written depth, and the coarse test rejects it unless
+    # the write's summary update has landed. Scenario 0 lowers the minimum
+    # in normal mode and reads it reversed, scenario 1 raises the maximum in
+    # reversed mode and reads it in normal mode. Each spot is a subblock of
+    # its own.
+    case.step(set_depth_mode(False), tile_open(0))
+    case.step(set_compare(LESS))
+    spots = [(slice_index, block) for block in range(8) for slice_index in range(SLICES)]
+    rng.shuffle(spots)
+    mode = False
+    for written, read, follow in ((0x100000, 0x200000, 0x180000), (0xC00000, 0xA00000, 0xB00000)):
+        for gap in range(4):
+            for arrangement in range(3):
+                slice_index, block = spots.pop()
+                x, y = subblock_position(slice_index, block, rng.choice((0, 1, 4, 5)))
+                sample = rng.randrange(16)
+                write = quad(x, y, 1 << sample, written, 0xB0 + gap)
+                change = set_depth_mode(not mode)
+                test = quad(x, y, FULL, read, 0xB4 + arrangement)
+                if arrangement == 0:
+                    case.step(write, flags=TIGHT)
+                    case.step(change, idle=gap, flags=TIGHT)
+                    case.step(test, flags=TIGHT)
+                elif arrangement == 1:
+                    case.step(write, change, flags=TIGHT)
+                    case.step(None, test, idle=gap, flags=TIGHT)
+                else:
+                    case.step(None, write, flags=TIGHT)
+                    case.step(change, test, idle=gap, flags=TIGHT)
+                case.step(set_depth_mode(mode), idle=rng.randrange(3), flags=TIGHT)
+                case.step(quad(x, y, 1 << sample, follow, 0xB8), flags=TIGHT)
+        mode = not mode
+        case.step(set_depth_mode(mode))
+
+    # Depth-mode and compare-function changes between quads on one subblock,
+    # with depth writes on, in the same tile
+    levels = [0x3FFFFF, 0x400000, 0x400001, 0x7FFFFF, 0x800000, 0x800001, 0xBFFFFF, 0xC00000]
+    case.step(set_compare(LESS))
+    for slice_index in range(SLICES):
+        block = rng.randrange(8)
+        positions = [subblock_position(slice_index, block, extra) for extra in (0, 1, 4, 5)]
+        for _ in range(24):
+            items = []
+            for _ in range(2):
+                roll = rng.random()
+                if roll < 0.25:
+                    items.append(set_depth_mode(rng.random() < 0.5))
+                elif roll < 0.35:
+                    items.append(set_compare(rng.choice((LESS, LEQUAL, GREATER, GEQUAL))))
+                elif roll < 0.45:
+                    items.append(None)
+                else:
+                    coverage = rng.choice((FULL, 0x00FF, 0xFF00, 1 << rng.randrange(16), rng.randrange(1 << 16)))
+                    items.append(quad(*rng.choice(positions), coverage,
+                                      [rng.choice(levels) for _ in range(16)], rng.randrange(256)))
+            case.step(*items, idle=rng.choice((0, 0, 1, 2, 3)), flags=TIGHT)
+    case.step(tile_close(0, flush=True))
+
+
+# FINAL REVISION: THE BOUNDS TEST
+
+def decided_at(bound, bit):
+    """The code that first differs from bound at bit, its lower bits all against the decision."""
+    above = bound & ~((2 << bit) - 1)
+    if bound >> bit & 1:
+        return above | ((1 << bit) - 1)
+    return above | 1 << bit
+
+
+def bounds():
+    case = Case("bounds")
+    rng = random.Random(131)
+    bounds_reset(case)
+    bounds_edges(case, rng)
+    bounds_limits(case, rng)
+    bounds_clear_value(case)
+    bounds_reversed(case)
+    bounds_beside_quads(case, rng)
+    bounds_timing(case)
+    bounds_reload(case)
+    return case
+
+
+def bounds_reset(case):
+    # Reset disables the bounds and selects the normal order, so quads on the
+    # first ready edge pass against 0xFFFFFF under LESS. It comes first, since
+    # a reset drops the outputs still owed.
+    case.step(set_bounds(0x000000, 0x000010), set_depth_mode(True))
+    x, y = slice_quad(3, 30)
+    case.step(quad(x, y, FULL, 0xFFFFFE, 0x7A), quad(x ^ 4, y, FULL, 0x000001, 0x7B),
+              flags=RESET, argument=WHOLE_CYCLES | 3, idle=2)
+    case.step(quad(x, y, FULL, 0xFFFFFF, 0x7C), quad(x ^ 4, y, 0x00FF, 0x000002, 0x7D))
+    case.step(tile_close(30, flush=True))
+
+
+def bounds_edges(case, rng):
+    # Every lane of every slice holds 24 codes that differ from one bound
+    # first at each bit, in the direction that the bound's bit allows, with
+    # every lower bit pointing the other way, and the bound and both its
+    # neighbours. Each round uses one bound and its complement, so every bit
+    # is decided both ways. The test quad's own depths have the opposite
+    # verdict, so a test of the new depth fails too.
+    pattern = rng.randrange(2, DEPTH_MASK - 1)
+    rounds = [("lower", pattern), ("lower", pattern ^ DEPTH_MASK), ("upper", pattern), ("upper", pattern ^ DEPTH_MASK)]
+    case.step(set_clear(0x000000), tile_open(0))
+    for index, (side, bound) in enumerate(rounds):
+        lower, upper = (bound, DEPTH_MASK) if side == "lower" else (0, bound)
+        codes = [decided_at(bound, bit) for bit in range(24)] + [bound - 1, bound, bound + 1, bound]
+        outside = bound - 1 if side == "lower" else bound + 1
+        stored = {}
+        for slice_index in range(SLICES):
+            for position in range(14):
+                xy = slice_quad(slice_index, position + 16 * (index % 2))
+                stored[xy] = [codes[(2 * position + sample // 8 + 3 * (sample % 8)) % 28] for sample in range(16)]
+        spots = list(stored)
+
+        case.step(set_bounds(0, 0, enable=False), set_compare(ALWAYS))
+        for spot in range(0, len(spots), 2):
+            case.step(*[quad(*spots[spot + port], FULL, stored[spots[spot + port]], 0x10 + index) for port in range(2)])
+        case.step(set_bounds(lower, upper), set_compare(ALWAYS, write_enable=index == 3))
+        for spot in range(0, len(spots), 2):
+            items = []
+            for port in range(2):
+                depths = [outside if lower <= code <= upper else bound for code in stored[spots[spot + port]]]
+                items.append(quad(*spots[spot + port], FULL, depths, 0x20 + index))
+            case.step(*items)
+    case.step(tile_close(0, flush=True))
+
+
+def bounds_limits(case, rng):
+    # Lower above upper passes nothing, under ALWAYS with depth writes on, and
+    # the flush shows that nothing was written. The extreme and single-code
+    # bounds follow.
+    spots = [slice_quad(2, 9), slice_quad(7, 22)]
+    stored = [0x4FFFFF, 0x500000, 0x500001, 0x000000, 0xFFFFFF, 0x000001, 0xFFFFFE, 0x123456]
+    case.step(set_clear(0x500000), tile_open(0))
+    case.step(set_bounds(0, 0, enable=False), set_compare(ALWAYS))
+    case.step(*[quad(*spot, 0x00FF, stored + stored, 0x30) for spot in spots])
+    for lower, upper in ((0x500001, 0x500000), (0xFFFFFF, 0x000000), (0x000001, 0x000000),
+                         (0x500000, 0x4FFFFF), (0x500000, 0x500000), (0x000000, 0x000000),
+                         (0xFFFFFF, 0xFFFFFF), (0x000000, 0xFFFFFF), (0xFFFFFF, 0xFFFFFE)):
+        case.step(set_bounds(lower, upper))
+        for _ in range(2):
+            case.step(*[quad(*spot, FULL, [rng.choice(stored) for _ in range(16)], rng.randrange(256))
+                        for spot in spots])
+    case.step(set_bounds(0xFFFFFF, 0x000000))
+    case.step(tile_close(0, flush=True))
+
+
+def bounds_clear_value(case):
+    # Unwritten samples are bounded as the tile clear value 0x600000. The
+    # low samples of each position are written first, so each word then
+    # holds one written and one unwritten sample.
+    clear = 0x600000
+    case.step(set_bounds(0, 0, enable=False), set_clear(clear))
+    case.step(tile_open(0), set_compare(LESS))
+    for slice_index in range(SLICES):
+        x, y = slice_quad(slice_index, 3 + 3 * slice_index)
+        port = slice_index % 2
+
+        def on_port(*items):
+            case.step(*(items if port == 0 else items[::-1]))
+
+        on_port(set_bounds(clear + 1, DEPTH_MASK), quad(x, y, FULL, 0x100000, 0x40))
+        on_port(set_bounds(0, clear - 1), quad(x, y, FULL, 0x100000, 0x41))
+        on_port(set_bounds(clear, clear), quad(x, y, 0x5555, 0x200000, 0x42))
+        on_port(quad(x, y, FULL, 0x100000, 0x43), None)
+        on_port(set_bounds(0x100000, 0x200000), quad(x, y, FULL, 0x000001, 0x44))
+        on_port(set_compare(GREATER), quad(x, y, FULL, 0x200000, 0x45))
+        on_port(set_compare(LESS), None)
+
+    # A new clear value counts only from the next open
+    x, y = slice_quad(4, 30)
+    case.step(set_bounds(clear, clear), set_clear(0x700000))
+    case.step(quad(x, y, 0x000F, 0x100000, 0x46))
+    case.step(tile_open(0), quad(x, y, 0x00F0, 0x100000, 0x47))
+    case.step(quad(x, y, 0x0F00, 0x100000, 0x48), set_bounds(0x700000, 0x700000))
+    case.step(quad(x, y, 0xF000, 0x100000, 0x49))
+    case.step(tile_close(0, flush=True))
+
+
+def bounds_beside_quads(case, rng):
+    # A SET_BOUNDS beside a quad on the other port, and on the edges just
+    # before and after it. With depth writes off the probe passes only when
+    # the bounds hold the clear value. No flush comes before, so nothing
+    # holds the ports.
+    x, y = slice_quad(5, 14)
+    case.step(set_clear(0x800000), tile_open(0))
+    case.step(set_compare(LESS, write_enable=False), set_bounds(0, 0, enable=False))
+
+    def probe(tag):
+        return quad(x, y, 0x0F0F, 0x100000, tag)
+
+    inside = set_bounds(0x800000, 0x800000)
+    outside = set_bounds(0x800001, DEPTH_MASK)
+    for item0, item1 in ((probe(0x50), outside), (probe(0x51), None), (inside, probe(0x52)),
+                         (probe(0x53), None), (outside, None), (probe(0x54), inside), (None, probe(0x55)),
+                         (probe(0x56), None), (outside, None), (probe(0x57), None), (None, probe(0x58)),
+                         (set_bounds(0, DEPTH_MASK, enable=False), None), (None, probe(0x59))):
+        case.step(item0, item1, flags=TIGHT)
+
+    # With depth writes on, bounds that hold or just miss the depth written
+    # on the edge before, so the bounds test reads the forwarded depth
+    case.step(set_compare(LESS), set_bounds(0, DEPTH_MASK))
+    state = case.model.slices[quad_slice(x, y)]
+    _, word, half = sample_location(x, y, 8)
+    for index in range(24):
+        depth = state.stored(word, half, case.model.tile_clear)
+        lower, upper = rng.choice(((depth, depth), (depth + 1, DEPTH_MASK), (0, depth - 1), (depth - 0x10, depth + 0x10)))
+        write = quad(x, y, 1 << rng.randrange(4) | 0x0F00, depth - 0x10000, 0x60 + index)
+        arrangement = rng.randrange(3)
+        if arrangement == 0:
+            case.step(set_bounds(lower, upper), write, flags=TIGHT)
+        elif arrangement == 1:
+            case.step(write, set_bounds(lower, upper), flags=TIGHT)
+        else:
+            case.step(set_bounds(lower, upper), flags=TIGHT)
+            case.step(write, flags=TIGHT)
+
+    # Fixed bounds and back-to-back quads on one pixel from both ports, each
+    # bounded by the depth that the one before wrote
+    levels = [0x3FFFFF, 0x400000, 0x500000, 0x5FFFFF, 0x600000, 0x600001]
+    pixels = [slice_quad(5, local) for local in (14, 15)]
+    case.step(set_bounds(0x400000, 0x5FFFFF), set_compare(ALWAYS))
+    for index in range(40):
+        if index == 20:
+            case.step(set_compare(GREATER), set_bounds(0x400000, 0x600000))
+        items = [quad(*rng.choice(pixels), rng.choice((0x000F, 0x00F0, 0x0F0F, FULL)),
+                      [rng.choice(levels) for _ in range(16)], 0x80 + index) for _ in range(2)]
+        case.step(*items, flags=TIGHT)
+    case.step(set_bounds(0, 0, enable=False), set_compare(LESS))
+    case.step(tile_close(0, flush=True))
+
+
+def bounds_reversed(case):
+    # The bounds keep the code order in reversed mode
+    case.step(set_clear(0x000000), tile_open(0))
+    case.step(set_depth_mode(True), set_compare(LESS))
+    case.step(set_bounds(0x000000, 0x100000))
+    for slice_index in range(SLICES):
+        x, y = slice_quad(slice_index, 12)
+        case.step(quad(x, y, 0x00FF, 0x300000, 0x70), quad(x, y, FULL, 0x400000, 0x71))
+        case.step(set_bounds(0x300000, 0x3FFFFF), quad(x, y, FULL, 0x400000, 0x72))
+        case.step(quad(x, y, FULL, 0x500000, 0x73), set_bounds(0x000000, 0x100000))
+    case.step(set_bounds(0, 0, enable=False), set_depth_mode(False))
+    case.step(set_compare(LESS))
+
+
+def bounds_timing(case):
+    # A quad that fails only the bounds test is tested in full, also where
+    # the whole subblock lies outside the bounds, and coarse reject still
+    # removes one past the summary. The first quad waits for the flush ahead.
+    case.step(set_clear(0x800000), tile_open(0))
+    case.step(quad(*slice_quad(0, 0), 0x0001, 0x100000, 0x77), flags=DRAIN)
+    for index, (lower, upper) in enumerate(((0x900000, DEPTH_MASK), (0x000000, 0x700000), (0x800001, 0x800000))):
+        case.step(set_bounds(lower, upper))
+        for slice_index in range(SLICES):
+            x, y = slice_quad(slice_index, 25 + index)
+            case.isolated(quad(x, y, FULL, 0x100000, 0x78), slice_index % 2)
+            case.isolated(quad(x, y, FULL, 0x810000, 0x79), 1 - slice_index % 2)
+    case.step(set_bounds(0, 0, enable=False))
+
+
+def bounds_reload(case):
+    # Reload words are written whatever the bounds and the depth mode
+    rng = random.Random(137)
+    case.step(set_clear(0x400000), tile_open(0))
+    for _ in range(40):
+        case.step(quad(rng.randrange(16), rng.randrange(16), rng.randrange(1 << 16),
+                       random_depths(rng, 0x100000, 0x400000), rng.randrange(256)))
+    case.step(tile_close(20, flush=True))
+    case.reload_tile(case.flushed())
+    case.step(set_bounds(DEPTH_MASK, 0x000000), set_depth_mode(True))
+    case.step(tile_open(20, reload=True), set_bounds(0x200000, 0x300000))
+    for _ in range(20):
+        case.step(quad(rng.randrange(16), rng.randrange(16), rng.randrange(1 << 16),
+                       random_depths(rng, 0x100000, 0x500000), rng.randrange(256)))
+    case.step(set_depth_mode(False), set_bounds(0, 0, enable=False))
+    case.step(tile_close(21, flush=True))
+
+
 # RANDOM MIXED TRAFFIC
 
-def random_traffic(name, seed):
+def random_traffic(name, seed, final=False):
     case = Case(name)
     rng = random.Random(seed)
     flushes = 0
@@ -729,8 +1169,24 @@
     hot = [(rng.randrange(16), rng.randrange(16)) for _ in range(12)]
     depths = [rng.randrange(1 << 24) for _ in range(6)] + [0, 0xFFFFFF]
 
+    def near_depth():
+        return min(DEPTH_MASK, max(0, rng.choice(depths) + rng.choice((-1, 0, 0, 1))))
+
+    def final_packet():
+        if rng.random() < 0.4:
+            return set_depth_mode(rng.random() < 0.5) | rng.randrange(1 << 390) << 6
+        enable = rng.random() < 0.6
+        if rng.random() < 0.1:
+            return set_bounds(near_depth(), near_depth(), enable) | rng.randrange(1 << 360) << 54
+        lower, upper = sorted((near_depth(), near_depth()))
+        if rng.random() < 0.4:
+            lower, upper = rng.choice(((0, upper), (lower, DEPTH_MASK)))
+        return set_bounds(lower, upper, enable) | rng.randrange(1 << 360) << 54
+
     def random_packet():
         nonlocal flushes, reloads
+        if final and rng.random() < 0.3:
+            return final_packet()
         junk = rng.randrange(1 << 380) << 37
         choice = rng.random()
         if choice < 0.35:
@@ -792,7 +1248,10 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
     parser.add_argument("--out", type=Path, default=CASES)
+    parser.add_argument("--revision", choices=(BASE, FINAL), default=FINAL,
+                        help="the base revision leaves out the final revision's cases and parts")
     args = parser.parse_args()
+    Case.revision = args.revision
 
     cases = [
         workload(), latency(), partial_cover(), same_pixel(), config_order(), flush_reload(),
@@ -802,6 +1261,8 @@
         compare_functions(),
         random_traffic("random_a", 101), random_traffic("random_b", 202),
     ]
+    if Case.revision == FINAL:
+        cases += [bounds(), random_traffic("random_final", 303, final=True)]
     for case in cases:
         folder = args.out / case.name
         if folder.exists():
diff -ruN a/model/test_depth_merge_model.py b/model/test_depth_merge_model.py
--- a/model/test_depth_merge_model.py
+++ b/model/test_depth_merge_model.py
@@ -3,9 +3,9 @@
 import pytest
 
 from depth_merge_model import (
-    ALWAYS, EQUAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, WORDS,
-    DepthMergeModel, ModelError, nop, packet, quad, sample_location, set_clear,
-    set_compare, tile_close, tile_open, tile_sample,
+    ALWAYS, EQUAL, FINAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, WORDS,
+    DepthMergeModel, ModelError, nop, packet, quad, sample_location, set_bounds,
+    set_clear, set_compare, set_depth_mode, tile_close, tile_open, tile_sample,
 )
 
 FULL = 0xFFFF
@@ -174,3 +174,229 @@
     model.step(quad(1, 0, 0x0101, 0x500000))
     assert [model.latency(0, index) for index in range(4)] == [7, 6, 6, 6]
     assert model.coarse_rejects == 1
+
+
+# FINAL REVISION
+
+def final_model(clear=None):
+    model = DepthMergeModel(revision=FINAL)
+    if clear is not None:
+        model.step(set_clear(clear), tile_open(0))
+    return model
+
+
+def store(model, x, y, depths):
+    """Write every sample of a quad under ALWAYS, bounds off, and return to LESS."""
+    model.step(set_bounds(0, 0, enable=False), set_compare(ALWAYS))
+    model.step(quad(x, y, FULL, depths, tag=0x5A))
+    model.step(set_compare(LESS))
+
+
+def test_bounds_include_both_edges():
+    model = final_model(0x800000)
+    stored = [0x3FFFFF, 0x400000, 0x400001, 0x7FFFFE, 0x7FFFFF, 0x800000, 0x000000, 0xFFFFFF] * 2
+    store(model, 4, 2, stored)
+    model.step(set_bounds(0x400000, 0x7FFFFF), set_compare(ALWAYS, write_enable=False))
+    model.step(quad(4, 2, FULL, 0x123456))
+    assert last_mask(model) == 0b00011110_00011110
+
+
+def test_bounds_read_the_stored_depth_not_the_new_one():
+    model = final_model(0x800000)
+    store(model, 1, 1, [0x500000] * 8 + [0x900000] * 8)
+    model.step(set_bounds(0x400000, 0x600000), set_compare(NOTEQUAL, write_enable=False))
+    model.step(quad(1, 1, FULL, [0x900000] * 8 + [0x500000] * 8))
+    assert last_mask(model) == 0x00FF
+
+
+def test_lower_above_upper_passes_nothing_and_writes_nothing():
+    model = final_model(0x500000)
+    model.step(set_bounds(0x500001, 0x500000), set_compare(ALWAYS))
+    model.step(quad(9, 9, FULL, 0x100000, tag=3))
+    model.step(set_bounds(0xFFFFFF, 0x000000), quad(9, 9, FULL, 0x200000, tag=4))
+    model.step(tile_close(2, flush=True))
+    assert model.masks(0) == [0] and model.masks(1) == [0]
+    assert tile_sample(model.writeback_beats(), 9, 9, 7) == (0x500000, 0)
+
+
+def test_single_value_bounds_and_full_range():
+    model = final_model(0x500000)
+    model.step(set_bounds(0x500000, 0x500000), set_compare(ALWAYS, write_enable=False))
+    model.step(quad(0, 0, FULL, 0x000000))
+    model.step(set_bounds(0x000000, 0xFFFFFF))
+    model.step(quad(0, 0, FULL, 0x000000))
+    assert model.masks(0) == [FULL, FULL]
+
+
+def test_unwritten_samples_are_bounded_as_the_tile_clear_value():
+    model = final_model(0x400000)
+    model.step(set_bounds(0x400000, 0x400000), set_compare(ALWAYS, write_enable=False))
+    model.step(quad(3, 5, FULL, 0x000001))
+    # A new clear value counts only from the next open
+    model.step(set_clear(0x400001))
+    model.step(quad(3, 5, FULL, 0x000001))
+    model.step(tile_open(0))
+    model.step(quad(3, 5, FULL, 0x000001))
+    assert model.masks(0) == [FULL, FULL, 0]
+
+
+def test_bounds_test_applies_after_a_write_to_the_same_sample():
+    model = final_model(0x800000)
+    model.step(set_bounds(0x400000, 0x800000))
+    model.step(quad(6, 6, 1, 0x300000), quad(6, 6, 1, 0x200000))
+    assert model.masks(0) == [1] and model.masks(1) == [0]
+
+
+def test_bounds_disabled_by_a_packet_with_the_enable_clear():
+    model = final_model(0x800000)
+    model.step(set_bounds(0x000000, 0x000001))
+    model.step(quad(2, 2, 1, 0x100000))
+    model.step(set_bounds(0x000000, 0x000001, enable=False))
+    model.step(quad(2, 2, 1, 0x100000))
+    assert model.masks(0) == [0, 1]
+
+
+@pytest.mark.parametrize("function, expected", [
+    (NEVER, 0b000), (LESS, 0b100), (EQUAL, 0b010), (LEQUAL, 0b110),
+    (GREATER, 0b001), (NOTEQUAL, 0b101), (GEQUAL, 0b011), (ALWAYS, 0b111),
+])
+def test_reversed_compare_functions(function, expected):
+    model = final_model(0x800000)
+    model.step(set_depth_mode(True), set_compare(function, write_enable=False))
+    depths = [0x7FFFFF, 0x800000, 0x800001] + [0] * 13
+    model.step(quad(5, 9, 0b111, depths))
+    assert last_mask(model) == expected
+
+
+def test_float_order_is_the_code_order():
+    # Mantissa all ones below the next exponent, and the smallest code above zero
+    model = final_model(0x800000)
+    model.step(set_depth_mode(True), set_compare(GREATER, write_enable=False))
+    model.step(quad(0, 1, 0b11, [0x7FFFFF, 0x800100] + [0] * 14))
+    model.step(set_clear(0x010000), tile_open(0))
+    model.step(quad(0, 1, 0b11, [0x00FFFF, 0x010000] + [0] * 14))
+    assert model.masks(0) == [0b01, 0b01]
+
+
+def test_reversed_mode_has_a_single_zero():
+    model = final_model(0x000000)
+    model.step(set_depth_mode(True), set_compare(LESS, write_enable=False))
+    model.step(quad(7, 3, 0b11, [0x000000, 0x000001] + [0] * 14))
+    model.step(set_compare(LEQUAL, write_enable=False))
+    model.step(quad(7, 3, 0b11, [0x000000, 0x000001] + [0] * 14))
+    assert model.masks(0) == [0b10, 0b11]
+
+
+def test_reversed_less_before_any_open_never_passes():
+    model = final_model()
+    model.step(set_depth_mode(True))
+    model.step(quad(0, 0, FULL, 0xFFFFFF), quad(1, 0, FULL, 0x000000))
+    assert model.masks(0) == [0] and model.masks(1) == [0]
+
+
+def test_bounds_keep_the_code_order_in_reversed_mode():
+    model = final_model(0x000000)
+    model.step(set_depth_mode(True), set_bounds(0x000000, 0x100000))
+    model.step(quad(8, 8, 1, 0x300000))
+    model.step(quad(8, 8, 1, 0x400000))
+    assert model.masks(0) == [1, 0]
+
+
+def test_reversed_coarse_reject_reads_the_other_bound():
+    model = final_model(0x800000)
+    model.step(set_depth_mode(True))
+    model.step(quad(1, 1, FULL, 0x7F0000))
+    assert model.coarse_rejects == 1 and model.latency(0) == 6
+    model.step(quad(1, 1, FULL, 0x800100))
+    assert model.coarse_rejects == 1 and model.latency(0) == 7
+    model.step(set_compare(GEQUAL))
+    model.step(quad(1, 1, FULL, 0x800200))
+    assert model.coarse_rejects == 2
+    assert model.masks(0) == [0, FULL, 0]
+
+
+class UnreversedCoarseModel(DepthMergeModel):
+    """The coarse rule of the plan before review row R15, blind to the depth mode."""
+
+    def _coarse_reject(self, state, block, coverage, depths):
+        saved = self.reversed
+        self.reversed = False
+        try:
+            return super()._coarse_reject(state, block, coverage, depths)
+        finally:
+            self.reversed = saved
+
+
+def r15_case(model):
+    model.step(set_clear(0x000000), tile_open(0))
+    model.step(set_compare(GREATER))
+    model.step(quad(2, 0, 1, 0x800000))
+    model.step(set_depth_mode(True), set_compare(LESS))
+    model.step(quad(2, 0, 0x0002, 0x900000))
+    return model
+
+
+def test_depth_mode_change_after_a_write_in_the_subblock():
+    model = r15_case(final_model())
+    assert model.masks(0) == [1, 0x0002]
+    assert model.coarse_rejects == 0
+
+
+def test_unreversed_coarse_rule_is_caught():
+    with pytest.raises(ModelError):
+        r15_case(UnreversedCoarseModel(revision=FINAL))
+
+
+def test_settings_beside_a_quad_follow_acceptance_order():
+    model = final_model(0x800000)
+    model.step(set_depth_mode(True), quad(0, 0, 1, 0x900000))
+    model.step(quad(1, 0, 1, 0x900000), set_depth_mode(False))
+    model.step(quad(2, 0, 1, 0x100000), set_bounds(0, 0x100000))
+    model.step(set_bounds(0, 0x100000, enable=False), quad(3, 0, 1, 0x100000))
+    assert model.masks(0) == [1, 1]
+    assert model.masks(1) == [1, 1]
+
+
+def test_reload_words_ignore_bounds_and_depth_mode():
+    model = final_model(0x800000)
+    for x in range(16):
+        model.step(quad(x, 5, FULL, 0x100000 + x, tag=x))
+    model.step(tile_close(3, flush=True))
+    saved = model.writeback_beats()
+    for beat in saved:
+        model.offer_reload(beat)
+    model.step(set_bounds(0xFFFFFF, 0x000000), set_depth_mode(True))
+    model.step(tile_open(3, reload=True))
+    model.step(tile_close(4, flush=True))
+    assert model.writeback_beats()[WORDS:] == saved
+    assert model.slices[5].store[4] == model.slices[5].store[3]
+
+
+def test_reset_restores_the_base_behaviour():
+    model = final_model()
+    model.step(set_depth_mode(True), set_bounds(0, 0x10))
+    model.reset()
+    model.step(quad(0, 0, FULL, 0xFFFFFE))
+    assert model.masks(0) == [FULL]
+
+
+def test_final_model_with_settings_off_matches_the_base():
+    rng = random.Random(5)
+    models = [DepthMergeModel(), final_model()]
+    for _ in range(600):
+        roll = rng.random()
+        if roll < 0.05:
+            item = set_compare(rng.randrange(8), rng.random() < 0.8)
+        elif roll < 0.08:
+            item = set_bounds(rng.randrange(1 << 24), rng.randrange(1 << 24), enable=False)
+        elif roll < 0.1:
+            item = set_depth_mode(False) | rng.randrange(1 << 300) << 6
+        else:
+            item = quad(rng.randrange(16), rng.randrange(16), rng.randrange(1 << 16),
+                        [rng.randrange(1 << 24) for _ in range(16)], rng.randrange(256))
+        for model in models:
+            model.step(item)
+    for model in models:
+        model.step(tile_close(1, flush=True))
+    assert models[0].pass_masks == models[1].pass_masks
+    assert models[0].writeback == models[1].writeback
diff -ruN a/tb/depth_merge_tb.sv b/tb/depth_merge_tb.sv
--- a/tb/depth_merge_tb.sv
+++ b/tb/depth_merge_tb.sv
@@ -23,6 +23,7 @@
   localparam int HOLD_WRITEBACK = 11;
   localparam int WINDOW_START = 12;
   localparam int WINDOW_END = 13;
+  localparam int TIGHT = 14;
   localparam int LAST = 15;
 
   // RESET PULSE SHAPES (argument bits 15:12)
@@ -252,6 +253,7 @@
   // LOAD
   initial begin
     string folder;
+    string cases;
     bit found;
     bit all_found;
     int test_mode_value;
@@ -263,7 +265,9 @@
     random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
     if (random_state == 0) random_state = 1;
 
-    folder = {"tests/cases/", test_name, "/"};
+    // The final revision's cases are written into its own source copy.
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
+    folder = {cases, test_name, "/"};
     all_found = 1'b1;
     open_case_file({folder, "steps.hex"}, found);
     all_found &= found;
@@ -557,7 +561,10 @@
     if (step_flag(step_ptr, DRAIN) && (outstanding[0] != 0 || outstanding[1] != 0)) begin
       ready_to_offer = 1'b0;
     end else begin
-      if (idle_left < 0) idle_left = int'(step_control(step_ptr) & 32'hFF) + (chance(25) ? int'(next_random() % 4) : 0);
+      // A tight step keeps its spacing from the previous one in seeded runs too.
+      if (idle_left < 0)
+        idle_left = int'(step_control(step_ptr) & 32'hFF) +
+                    (!step_flag(step_ptr, TIGHT) && chance(25) ? int'(next_random() % 4) : 0);
       if (idle_left > 0) begin
         idle_left--;
         ready_to_offer = 1'b0;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -4,11 +4,16 @@
 The testbench cases in this folder (``workload``, ``latency``,
 ``partial_cover``, ``same_pixel``, ``config_order``, ``flush_reload``,
 ``early_reload``, ``reset_short``, ``reset_long``, ``compare_functions``,
-``random_a`` and ``random_b``) are generated by ``model/make_cases.py`` from
-the reference model and must not be edited by hand. Run
-``python3 model/make_cases.py`` from the repository root to write them again,
-and commit the result with the change to the generator or the model. Each of
-their files also says so in its first line.
+``random_a``, ``random_b``, ``bounds`` and ``random_final``) are generated by
+``model/make_cases.py`` from the reference model and must not be edited by
+hand. Run ``python3 model/make_cases.py`` from the repository root to write
+them again, and commit the result with the change to the generator or the
+model. Each of their files also says so in its first line.
+
+These are the final revision's cases. ``bounds`` and ``random_final`` exist
+only in it, and its ``compare_functions`` ends with a part in the reversed
+order. ``python3 model/make_cases.py --revision base`` writes the base
+revision's cases, which leave all three out and are otherwise the same.
 
 Each case is a folder named after the run of the testbench that reads it
 (``+test=NAME``).
@@ -60,6 +65,9 @@
      - start and end of a rate window, whose end step gives the lowest
        accepted quads per cycle in hundredths as its argument (0 for the
        workload figure)
+   * - 14
+     - offer the step after exactly its own idle cycles, also in a run with
+       a seed
    * - 15
      - end of the steps
    * - 31:16
