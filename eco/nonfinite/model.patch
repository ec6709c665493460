diff --git a/model/gen_cases.py b/model/gen_cases.py
index df0b860..b08314e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,9 +21,16 @@ ring_*.txt drive ``tdr_top``. Each round is ``ROUND slot kind nflits cw_mask
 ccw_mask`` (decimal, masks in three hex digits), an opening descriptor whose
 masks together name every stop. Then, for stop 0 to 11, come the partials that
 the stop's group injects, in order, as ``PART stop last d0 d1 d2 d3``, exactly
-one with last set and that one at the end. ``SUM d0 d1 d2 d3`` closes the round
-with the drained result. The n-th round of a slot, counting from 0, has parity
-n mod 2.
+one with last set and that one at the end. ``ERROR e`` gives, in two hex digits,
+the ERROR bits that the round's return flit sets as it reaches the controller
+(bit 7, SUM_NONFINITE, from release 1.2 on). ``SUM d0 d1 d2 d3`` closes the
+round with the drained result. The n-th round of a slot, counting from 0, has
+parity n mod 2.
+
+ring_nonfinite.txt holds rounds whose sums reach the controller with an
+infinity or a NaN in one lane, rounds whose finite partials overflow as the
+return flit adds them, and rounds whose sums are finite but have an exponent
+field with exactly one zero bit in every lane.
 """
 
 import argparse
@@ -376,13 +383,15 @@ class RoundWriter:
         descriptor = ring.encode_descriptor(cw_mask, ccw_mask, kind, slot, True, flits)
         marked = [[(int(i == len(values) - 1), lanes) for i, lanes in enumerate(values)]
                   for values in partials]
-        result, _ = self.ring.run_round(descriptor, marked)
+        result, _, events = self.ring.run_round(descriptor, marked)
         self.lines.append("ROUND %d %d %d %03x %03x" % (slot, kind, flits, cw_mask, ccw_mask))
         for stop, values in enumerate(marked):
             for last, lanes in values:
                 self.lines.append("PART %d %d %s" % (stop, last, " ".join(word(x) for x in lanes)))
+        self.lines.append("ERROR %02x" % events)
         self.lines.append("SUM %s" % " ".join(word(x) for x in result))
         self.rounds += 1
+        return result
 
 
 def disjoint_masks(rng):
@@ -504,6 +513,16 @@ def special_lanes(rng):
     ]
 
 
+def lane_partials(lanes):
+    """Per-stop partials from four lane stories, short stops padded with -0.0."""
+    partials = []
+    for stop in range(ring.STOPS):
+        depth = max(len(lane[stop]) for lane in lanes)
+        padded = [lane[stop] + [NEG_ZERO] * (depth - len(lane[stop])) for lane in lanes]
+        partials.append([[padded[lane][i] for lane in range(ring.LANES)] for i in range(depth)])
+    return partials
+
+
 def special_cases(rng):
     writer = RoundWriter()
     stories = []
@@ -513,13 +532,117 @@ def special_cases(rng):
         stories += batch
     for index in range(len(stories) // ring.LANES):
         lanes = [stories[index * ring.LANES + lane][1] for lane in range(ring.LANES)]
-        partials = []
-        for stop in range(ring.STOPS):
-            depth = max(len(lane[stop]) for lane in lanes)
-            padded = [lane[stop] + [NEG_ZERO] * (depth - len(lane[stop])) for lane in lanes]
-            partials.append([[padded[lane][i] for lane in range(ring.LANES)] for i in range(depth)])
         masks = disjoint_masks(rng) if index % 2 else overlapping_masks(rng)
-        writer.round(index % ring.ACC_DEPTH, rng.randrange(4), rng.randint(1, 8), *masks, partials)
+        writer.round(index % ring.ACC_DEPTH, rng.randrange(4), rng.randint(1, 8), *masks,
+                     lane_partials(lanes))
+    return writer.lines, writer.rounds
+
+
+# non-finite sums and the finite ones next to them
+
+# exponent fields with exactly one zero bit, 0xfe down to 0x7f
+ONE_ZERO_EXPONENTS = [fp32.EXPONENT_MAX ^ (1 << bit) for bit in range(8)]
+NONFINITE_INPUTS = [POS_INF, NEG_INF, fp32.QUIET_NAN, 0x7F800001, 0xFFC00010, 0xFFFFFFFF]
+
+
+def nonfinite_stories(rng):
+    """Rounds as (four lane stories, lanes expected non-finite)."""
+    stops = list(range(ring.STOPS))
+
+    def quiet():
+        return [[NEG_ZERO] for _ in stops]
+
+    def ordinary():
+        return [[random_normal(rng, 120, 134)] for _ in stops]
+
+    def single(value):
+        values = quiet()
+        values[rng.choice(stops)] = [value]
+        return values
+
+    def edge(exponent):
+        fraction = rng.choice([0, fp32.FRACTION_MASK, rng.getrandbits(23)])
+        return fp32.pack(rng.getrandbits(1), exponent, fraction)
+
+    def finite_edge():
+        if rng.randrange(3) == 0:
+            return single(rng.choice([MAX, negate(MAX)]))
+        return single(edge(rng.choice(ONE_ZERO_EXPONENTS)))
+
+    rounds = []
+
+    # an infinity or a NaN in one lane, the others finite at the edge
+    for lane in range(ring.LANES):
+        for value in NONFINITE_INPUTS:
+            lanes = [finite_edge() for _ in range(ring.LANES)]
+            lanes[lane] = ordinary()
+            stop = rng.choice(stops)
+            lanes[lane][stop] = rng.choice([[value], [ONE, value], [value, negate(ONE)]])
+            rounds.append((lanes, {lane}))
+
+    # Finite partials whose running sum overflows at stop k, with finite
+    # entries after it; every third one overflows on the tie at 2**128.
+    for stop in range(1, ring.STOPS):
+        lane = (stop - 1) % ring.LANES
+        sign = stop % 2
+        lanes = [finite_edge() for _ in range(ring.LANES)]
+        values = quiet()
+        values[rng.randrange(stop)] = [MAX if sign == 0 else negate(MAX)]
+        pushed = power_of_two(103) if stop % 3 == 0 else rng.choice([MAX, power_of_two(127)])
+        values[stop] = [pushed if sign == 0 else negate(pushed)]
+        for later in range(stop + 1, ring.STOPS):
+            values[later] = [random_normal(rng, 120, 250)]
+        lanes[lane] = values
+        rounds.append((lanes, {lane}))
+
+    # finite sums with one zero bit in the exponent, single or summed across stops
+    for exponent in ONE_ZERO_EXPONENTS:
+        rounds.append(([single(edge(exponent)) for _ in range(ring.LANES)], set()))
+        lanes = []
+        for _ in range(ring.LANES):
+            half = edge(exponent - 1)
+            first, second = sorted(rng.sample(stops, 2))
+            values = quiet()
+            values[first] = [half]
+            values[second] = [half]
+            lanes.append(values)
+        rounds.append((lanes, set()))
+
+    # the largest finite magnitudes, flushed sums and zeros
+    first, second, third = sorted(rng.sample(stops, 3))
+
+    def across(*placed):
+        values = quiet()
+        for stop, value in placed:
+            values[stop] = [value]
+        return values
+
+    rounds.append(([single(MAX), single(negate(MAX)),
+                    across((first, MAX), (second, power_of_two(102))),
+                    across((first, negate(MAX)), (third, negate(power_of_two(102))))], set()))
+    rounds.append(([across((first, MAX), (second, negate(MAX)), (third, MAX)),
+                    across((first, MAX), (second, negate(power_of_two(103)))),
+                    across((first, power_of_two(127)), (second, 0x7EFFFFFE)),
+                    across((first, negate(MAX)), (third, power_of_two(104)))], set()))
+    rounds.append(([[[0x80000001 + rng.getrandbits(22)] for _ in stops],
+                    across((first, 0x00C00000), (second, 0x80800000)),
+                    quiet(),
+                    single(POS_ZERO)], set()))
+    return rounds
+
+
+def nonfinite_cases(rng):
+    writer = RoundWriter()
+    rounds = nonfinite_stories(rng)
+    rng.shuffle(rounds)
+    for index, (lanes, expected) in enumerate(rounds):
+        masks = disjoint_masks(rng) if index % 2 else overlapping_masks(rng)
+        result = writer.round(index % ring.ACC_DEPTH, rng.randrange(4), rng.randint(1, 4), *masks,
+                              lane_partials(lanes))
+        found = set(lane for lane in range(ring.LANES) if ring.nonfinite([result[lane]]))
+        if found != expected:
+            raise RuntimeError("ring_nonfinite.txt round %d: lanes %s non-finite, %s intended"
+                               % (index, sorted(found), sorted(expected)))
     return writer.lines, writer.rounds
 
 
@@ -530,7 +653,8 @@ def generate(directory):
     write_file(directory, "tile_acc.txt", tile_lines)
     counts["tile_acc.txt"] = len(tile_lines)
     for name, build in (("ring_sustained.txt", sustained_cases), ("ring_drain.txt", drain_cases),
-                        ("ring_mixed.txt", mixed_cases), ("ring_special.txt", special_cases)):
+                        ("ring_mixed.txt", mixed_cases), ("ring_special.txt", special_cases),
+                        ("ring_nonfinite.txt", nonfinite_cases)):
         lines, rounds = build(file_rng(name))
         write_file(directory, name, lines)
         counts[name] = rounds
diff --git a/model/ring.py b/model/ring.py
index a27d255..e0af670 100644
--- a/model/ring.py
+++ b/model/ring.py
@@ -41,6 +41,7 @@ ERROR_BITS = {
     "SINK_CW": 4,
     "SINK_CCW": 5,
     "TILE": 6,
+    "SUM_NONFINITE": 7,
 }
 
 FREE = "free"
@@ -74,6 +75,11 @@ def reverse_mask(mask, width=STOPS):
     return result
 
 
+def nonfinite(lanes):
+    """True when a lane's exponent field is all ones, an infinity or a NaN."""
+    return any(fp32.exponent_of(lane) == fp32.EXPONENT_MAX for lane in lanes)
+
+
 def encode_descriptor(cw_mask, ccw_mask, kind, slot, opening, count):
     return ((cw_mask & FULL_MASK)
             | (ccw_mask & FULL_MASK) << 12
@@ -161,6 +167,21 @@ class Controller:
     def set_error(self, name):
         self.error |= 1 << ERROR_BITS[name]
 
+    def write_error(self, value, events=0):
+        """Write-one-to-clear of ERROR; events of the same cycle win over the clear."""
+        self.error = (self.error & ~value & 0xFF) | events
+
+    def return_arrives(self, lanes):
+        """A return flit from the last stop reaches the drain buffer.
+
+        Returns the ERROR bits that it sets, which are also set here.
+        """
+        events = 0
+        if nonfinite(lanes):
+            events = 1 << ERROR_BITS["SUM_NONFINITE"]
+        self.error |= events
+        return events
+
     def check_descriptor(self, word):
         """First failed head check, or None when the descriptor passes."""
         desc = decode_descriptor(word)
@@ -251,8 +272,9 @@ class Ring:
         """One whole round of a slot.
 
         partials[k] lists stop k's (last, lanes) in inject order. Returns the
-        drained lanes and tag. The descriptor must open a free slot and every
-        stop must end held, as under the groups' contract.
+        drained lanes, their tag and the ERROR bits that the return flit set.
+        The descriptor must open a free slot and every stop must end held, as
+        under the groups' contract.
         """
         outcome, halves = self.controller.head(descriptor)
         if outcome != "send" or not decode_descriptor(descriptor)["open"]:
@@ -275,8 +297,9 @@ class Ring:
         if launched != [slot]:
             raise ValueError("slot %d not reserved alone: %s" % (slot, launched))
         lanes = self.return_flit(slot)
+        events = self.controller.return_arrives(lanes)
         tag = self.controller.drain(slot)
-        return lanes, tag
+        return lanes, tag, events
 
 
 def reduce_entries(entries):
diff --git a/model/test_model.py b/model/test_model.py
index f639f0f..4aa1072 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -293,6 +293,46 @@ def test_controller(results):
                   controller.reserve(0xFFF) == [3] and controller.drain(3) == 0x03
                   and controller.parity[3] == 1 and controller.slots[3] == ring.FREE)
 
+    # SUM_NONFINITE: set by an exponent field of 0xff in any lane, sticky, write-one-to-clear
+    nonfinite = 1 << ring.ERROR_BITS["SUM_NONFINITE"]
+    finite = [fp32.MAX_NORMAL, 0xFF7FFFFF, 0x7F000000, 0x00000001, fp32.NEGATIVE_ZERO]
+    wrong = []
+    for lane in range(ring.LANES):
+        for value in (fp32.POSITIVE_INFINITY, fp32.NEGATIVE_INFINITY, NAN, 0x7F800001, 0xFFFFFFFF):
+            controller = ring.Controller()
+            lanes = [fp32.MAX_NORMAL] * ring.LANES
+            lanes[lane] = value
+            if controller.return_arrives(lanes) != nonfinite or controller.error != nonfinite:
+                wrong.append((lane, value))
+        for value in finite + [fp32.pack(1, exponent, 0x7FFFFF) for exponent in gen_cases.ONE_ZERO_EXPONENTS]:
+            controller = ring.Controller()
+            lanes = [fp32.NEGATIVE_ZERO] * ring.LANES
+            lanes[lane] = value
+            if controller.return_arrives(lanes) != 0 or controller.error != 0:
+                wrong.append((lane, value))
+    results.check("SUM_NONFINITE set by an infinity or NaN in each lane, never by a finite sum",
+                  not wrong, str(wrong[:4]))
+
+    controller = ring.Controller()
+    controller.set_error("DESC_COUNT")
+    controller.return_arrives([fp32.POSITIVE_INFINITY] + [ONE] * 3)
+    kept = []
+    for value in (0x00, 0x7F, 0xFFFFFF7E):
+        controller.write_error(value)
+        kept.append(controller.error)
+    controller.write_error(0x7F)
+    controller.return_arrives([ONE] * 4)
+    kept.append(controller.error)
+    controller.write_error(0x80)
+    kept.append(controller.error)
+    controller.return_arrives([ONE, ONE, NAN, ONE])
+    controller.write_error(0xFFFFFFFF, events=nonfinite)
+    kept.append(controller.error)
+    controller.reset()
+    kept.append(controller.error)
+    results.check("SUM_NONFINITE sticky, cleared only by a one in bit 7 or the core reset, new event wins",
+                  kept == [0x81, 0x80, 0x80, 0x80, 0x00, 0x80, 0x00], str(kept))
+
     # with 12 slots: 12/91 at one flit a round, 96/98 at eight, full rate from nine
     rates = [round(ring.sustained_rate(n, acc_depth=12), 4) for n in (1, 8, 9, 16, 64)]
     results.check("sustained-rate formula", rates == [0.1319, 0.9796, 1.0, 1.0, 1.0], str(rates))
@@ -311,11 +351,22 @@ def test_ring(results):
     model = ring.Ring()
     descriptor = ring.encode_descriptor(0x03F, 0xFC0, 0, 4, True, 16)
     partials = [[(0, [ONE] * 4), (1, [ONE] * 4)] for _ in range(ring.STOPS)]
-    lanes, tag = model.run_round(descriptor, partials)
-    results.check("whole round of 12 stops, 2 partials each", lanes == [0x41C00000] * 4 and tag == 0x04)
-    lanes, tag = model.run_round(descriptor, partials)
+    lanes, tag, events = model.run_round(descriptor, partials)
+    results.check("whole round of 12 stops, 2 partials each",
+                  lanes == [0x41C00000] * 4 and tag == 0x04 and events == 0)
+    lanes, tag, _ = model.run_round(descriptor, partials)
     results.check("second round of a slot drains with parity 1", tag == 0x14)
 
+    # 2**127 at stop 3 and just under it at stop 7 overflow only when the return flit adds
+    # stop 7's entry, on the tie at 2**128
+    partials = [[(1, [fp32.NEGATIVE_ZERO, ONE, ONE, ONE])] for _ in range(ring.STOPS)]
+    partials[3] = [(1, [0x7F000000, ONE, ONE, ONE])]
+    partials[7] = [(0, [ONE] * 4), (1, [0x7F000000 - 1, ONE, ONE, ONE])]
+    lanes, _, events = model.run_round(descriptor, partials)
+    results.check("finite entries that overflow across stops set SUM_NONFINITE",
+                  lanes[0] == fp32.POSITIVE_INFINITY and events == 0x80
+                  and model.controller.error == 0x80, "%08x %02x" % (lanes[0], events))
+
     stuck = ring.encode_descriptor(0x03F, 0x000, 0, 5, True, 16)
     try:
         model.run_round(stuck, partials)
@@ -381,6 +432,8 @@ def parse_rounds(rows):
                                     int(row[4], 16), int(row[5], 16)], "parts": [], "sum": None})
         elif row[0] == "PART":
             rounds[-1]["parts"].append((int(row[1]), int(row[2]), [int(x, 16) for x in row[3:7]]))
+        elif row[0] == "ERROR":
+            rounds[-1]["error"] = int(row[1], 16)
         elif row[0] == "SUM":
             rounds[-1]["sum"] = [int(x, 16) for x in row[1:5]]
         else:
@@ -406,6 +459,8 @@ def round_problems(item):
         entries.append(ring.accumulate([lanes for _, lanes in parts]))
     if ring.reduce_entries(entries) != item["sum"]:
         problems.append("sum")
+    if item.get("error") != ring.Controller().return_arrives(item["sum"]):
+        problems.append("error bits")
     return problems
 
 
@@ -419,6 +474,7 @@ def test_ring_files(results, folder):
         "ring_mixed.txt": lambda r, h: len(r) >= 200 and all(1 <= x[2] <= 40 for x in h)
         and sum(1 for x in h if x[3] & x[4]) > len(h) // 2,
         "ring_special.txt": lambda r, h: len(r) >= 12,
+        "ring_nonfinite.txt": lambda r, h: len(r) >= 40,
     }
     for name, rule in rules.items():
         try:
@@ -441,6 +497,74 @@ def test_ring_files(results, folder):
                   wanted <= sums, str(sorted("%08x" % x for x in wanted - sums)))
 
 
+def running_overflow(item, lane):
+    """Stop at which a lane of finite entries first sums to an infinity, or None."""
+    entries = []
+    for stop in range(ring.STOPS):
+        entries.append(ring.accumulate([lanes for number, _, lanes in item["parts"] if number == stop]))
+    if any(fp32.exponent_of(entry[lane]) == fp32.EXPONENT_MAX for entry in entries):
+        return None
+    total = fp32.NEGATIVE_ZERO
+    for stop, entry in enumerate(entries):
+        total = fp32.add(total, entry[lane])
+        if fp32.is_infinity(total):
+            return stop
+    return None
+
+
+def test_nonfinite_file(results, folder):
+    _, rows = read_case_file(os.path.join(folder, "ring_nonfinite.txt"))
+    rounds = parse_rounds(rows)
+    flagged = [item for item in rounds if item["error"]]
+    clean = [item for item in rounds if not item["error"]]
+
+    alone = set()
+    for item in flagged:
+        lanes = [lane for lane in range(ring.LANES) if ring.nonfinite([item["sum"][lane]])]
+        if len(lanes) == 1:
+            alone.add((lanes[0], "NaN" if fp32.is_nan(item["sum"][lanes[0]]) else "infinity"))
+    wanted = set((lane, kind) for lane in range(ring.LANES) for kind in ("NaN", "infinity"))
+    results.check("ring_nonfinite.txt: an infinity and a NaN alone in each lane", wanted <= alone,
+                  str(sorted(wanted - alone)))
+
+    exponents = set((lane, fp32.exponent_of(item["sum"][lane])) for item in clean for lane in range(ring.LANES))
+    wanted = set((lane, exponent) for lane in range(ring.LANES) for exponent in gen_cases.ONE_ZERO_EXPONENTS)
+    results.check("ring_nonfinite.txt: finite sums with each one-zero-bit exponent in each lane",
+                  wanted <= exponents, str(sorted(wanted - exponents)[:4]))
+
+    overflows = set()
+    for item in flagged:
+        for lane in range(ring.LANES):
+            stop = running_overflow(item, lane)
+            if stop is not None:
+                overflows.add((lane, stop))
+    results.check("ring_nonfinite.txt: finite entries overflow across stops in each lane, at 8 stops or more",
+                  set(lane for lane, _ in overflows) == set(range(ring.LANES))
+                  and len(set(stop for _, stop in overflows)) >= 8, str(sorted(overflows)))
+
+    # Detectors with one fault each must disagree with the file somewhere: one exponent bit of
+    # one lane taken as 1, one lane left out, infinities only, NaNs only.
+    def flags(detect):
+        return [1 << 7 if detect(item["sum"]) else 0 for item in rounds]
+
+    expected = [item["error"] for item in rounds]
+    faults = {}
+    for lane in range(ring.LANES):
+        for bit in range(8):
+            faults["lane %d bit %d" % (lane, bit)] = (
+                lambda lanes, lane=lane, bit=bit: any(
+                    (fp32.exponent_of(x) | (1 << bit if index == lane else 0)) == fp32.EXPONENT_MAX
+                    for index, x in enumerate(lanes)))
+        faults["lane %d left out" % lane] = (
+            lambda lanes, lane=lane: ring.nonfinite([x for index, x in enumerate(lanes) if index != lane]))
+    faults["infinities only"] = lambda lanes: any(fp32.is_infinity(x) for x in lanes)
+    faults["NaNs only"] = lambda lanes: any(fp32.is_nan(x) for x in lanes)
+    missed = [name for name, detect in faults.items() if flags(detect) == expected]
+    right = flags(ring.nonfinite) == expected
+    results.check("ring_nonfinite.txt tells %d faulty detectors from the right one" % len(faults),
+                  right and not missed, "missed %s" % missed if right else "the ERROR lines disagree with the sums")
+
+
 def test_regeneration(results, folder):
     with tempfile.TemporaryDirectory() as scratch:
         try:
@@ -513,6 +637,7 @@ def main():
         (test_adder_file, (arguments.cases,)),
         (test_tile_file, (arguments.cases,)),
         (test_ring_files, (arguments.cases,)),
+        (test_nonfinite_file, (arguments.cases,)),
         (test_regeneration, (arguments.cases,)),
     ]
     for test, extra in tests:
