Release 1.1: east range cases in the saturation run.

After its first traffic the saturation case resets the block and drives
frames that bring every east component to -128 before the floor in each
format, by a pass-through at phase 0, by rounding and by saturation, show
+127 and -127 leaving unchanged, and saturate the pilot rotator inside the
chain. The generator checks all of this on the model and also checks that
a floor inside the rotators would move later east outputs.

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -182,6 +182,7 @@
         self.notes = []
         self.exact_settings = False
         self.ring_in_reset = False
+        self.checks = []
 
     def at(self, c):
         while len(self.cycles) <= c:
@@ -301,6 +302,8 @@
     model = cpe.PelmoCpe(points)
     outputs = model.run(case.cycles)
     check_case(case, model)
+    for check in case.checks:
+        check(case, model, outputs)
     for c, cycle in enumerate(case.cycles):
         cycle["accepted"] = model.accepted[c]
 
@@ -320,6 +323,193 @@
 
 
 # ============================================================================
+# East range
+# ============================================================================
+
+# The east ports floor every component at -127, while the rotators inside
+# keep -128. This part of the saturation case follows a reset with frames of
+# 24 blocks, in which every lane takes each format once in three groups of
+# eight blocks. The pilot is slot 1 of each group. Symbols lie exactly on
+# their points, so every ML product is real and every phase stays 0 except
+# where a block is turned on purpose.
+
+EAST_BLOCKS   = 24
+EAST_PILOT    = 1
+EAST_PROBE    = 4
+EAST_EDGES    = (5, 6)
+EAST_TILTED   = (1, 2)
+EAST_PAUSE    = 32
+EAST_TILTS    = (0.5, -0.5, 1.0, -1.0, 3.0, -3.0)
+CHAIN_TURN    = 30.0
+CHAIN_FRAMES  = 4
+CHAIN_PROBE   = [(-140, -20 - 30 * k) for k in range(4)]
+FULL_NEGATIVE = [(-128, -128)] * 4
+EDGE_SYMBOLS  = ([(127, -127), (-127, 127)] * 2, [(-127, 127), (127, -127)] * 2)
+FLOOR_KINDS   = ("raw", "rounding", "saturation")
+
+
+def east_table():
+    words = []
+    for b in range(EAST_BLOCKS):
+        word = 0
+        for k in range(4):
+            if (4 * b + k) % 32 == EAST_PILOT:
+                byte = slot_byte(QPSK, True, (b // 8 + k) % 4)
+            else:
+                byte = slot_byte((b + k) % 3)
+            word |= byte << (8 * k)
+        words.append(word)
+    return words
+
+
+def ideal_point(byte, rng, largest=False):
+    if byte & 4:
+        return (-80 if byte & 0x10 else 80, -80 if byte & 0x08 else 80)
+    levels = LEVELS[byte & 3][-1:] if largest else LEVELS[byte & 3]
+    return (rng.choice(levels) * rng.choice((-1, 1)), rng.choice(levels) * rng.choice((-1, 1)))
+
+
+def turned(point, degrees):
+    value = complex(*point) * cmath.exp(1j * math.radians(degrees))
+    return (max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag))))
+
+
+def east_range(case, start):
+    # reset, own table, N1 = 4 and N2 = 16
+    rng = random.Random(1111)
+    case.reset(start, RESET_CYCLES)
+    table = east_table()
+    t = case.send(start + RESET_CYCLES + 2, register_write(cpe.CONTROL, 0))
+    t = case.send(t + 1, table_write(0, table))
+    for address, value in ((cpe.FRAME_BLOCKS, EAST_BLOCKS - 1), (cpe.N1, 4), (cpe.N2, 16)):
+        t = case.send(t + 1, register_write(address, value))
+    t = case.send(t + 1, register_write(cpe.CONTROL, 1))
+
+    # One frame a row: probe, turn of the tilted blocks, turn of the channel.
+    # The tilted blocks lie two and three blocks before the probe, inside
+    # ML2's window of 33 symbols and outside ML1's of 9. The pause after them
+    # misses both ML deadlines, so no stage turns them back and ML2 sees
+    # their whole tilt.
+    plan = [(None, None, 0.0), (FULL_NEGATIVE, 0.0, 0.0)]
+    plan += [(FULL_NEGATIVE, tilt, 0.0) for tilt in EAST_TILTS]
+    plan += [(None, None, 0.0)] + [(None, None, CHAIN_TURN)] * 2
+    plan += [(CHAIN_PROBE, None, CHAIN_TURN)] * CHAIN_FRAMES
+    first = t + 4
+    c = first
+    for probe, tilt, turn in plan:
+        for b in range(EAST_BLOCKS):
+            offset = b % 8
+            word = table[b]
+            tilted = tilt is not None and offset in EAST_TILTED
+            symbols = [ideal_point((word >> (8 * k)) & 0xFF, rng, tilted) for k in range(4)]
+            if probe and offset == EAST_PROBE:
+                symbols = probe
+            elif tilt == 0.0 and offset in EAST_EDGES:
+                symbols = EDGE_SYMBOLS[EAST_EDGES.index(offset)]
+            elif tilted:
+                symbols = [turned(point, tilt) for point in symbols]
+            # the pilot rotator takes the channel turn back out, which puts
+            # the chain probe's I past -128
+            symbols = [turned(point, turn) for point in symbols]
+            case.at(c).update(w_valid=1, w_sof=int(b == 0), w_data=cpe.pack_symbols(symbols))
+            c += 1
+            if tilt is not None and offset == EAST_TILTED[-1]:
+                for pause in range(c, c + EAST_PAUSE):
+                    case.at(pause).update(w_data=rng.getrandbits(64))
+                c += EAST_PAUSE
+    chain = c - EAST_BLOCKS * CHAIN_FRAMES
+    case.checks.append(lambda checked, model, outputs:
+                       check_east_range(checked, model, outputs, first, chain))
+    return c + cpe.LATENCY + 8
+
+
+def output_floor(block, k, points):
+    # how the output rotator brings each component of symbol k to -128
+    phase = block["ml2_out_phases"][k // (4 // points)]
+    real, imag = block["ml1_out"][k]
+    cosine = cpe.sine((phase + 1024) % 4096)
+    sinus = cpe.sine(phase)
+    kinds = {}
+    for component, exact, value in ((2 * k + 1, real * cosine + imag * sinus, real),
+                                    (2 * k, imag * cosine - real * sinus, imag)):
+        rounded = cpe.rha(exact, 9)
+        if rounded < -128:
+            kinds[component] = "saturation"
+        elif rounded > -128:
+            continue
+        elif phase == 0 and value == -128:
+            kinds[component] = "raw"
+        elif exact % 512:
+            kinds[component] = "rounding"
+        else:
+            kinds[component] = "exact"
+    return kinds
+
+
+def inner_floor_outputs(stimulus, points):
+    # The same model with the floor inside every rotator, which release 1.1
+    # must not have
+    plain = cpe.derotate
+
+    def floored(symbol, phase):
+        return cpe.east_limit(plain(symbol, phase))
+
+    cpe.derotate = floored
+    try:
+        return cpe.PelmoCpe(points).run(stimulus)
+    finally:
+        cpe.derotate = plain
+
+
+def check_east_range(case, model, outputs, first, chain):
+    floors = {}
+    edges = set()
+    inner = 0
+    for segment in model.segments:
+        for block in segment["blocks"]:
+            if block["cycle"] < first:
+                continue
+            for k in range(4):
+                for component, kind in output_floor(block, k, model.points).items():
+                    key = (block["tags"][k], component, kind)
+                    floors[key] = floors.get(key, 0) + 1
+                for component, value in zip((2 * k + 1, 2 * k), block["ml2_out"][k]):
+                    if abs(value) == 127:
+                        edges.add((component, value))
+                if block["cycle"] >= chain:
+                    inner += block["pilot_out"][k].count(-128) + block["ml1_out"][k].count(-128)
+
+    wanted = {(tag, component, kind) for tag in (cpe.TAG_QPSK, cpe.TAG_16QAM, cpe.TAG_64QAM)
+              for component in range(8) for kind in FLOOR_KINDS}
+    missing = sorted(wanted - set(floors))
+    missing_edges = sorted({(component, value) for component in range(8)
+                            for value in (127, -127)} - edges)
+
+    # east components that an inner floor moves, beyond the floor itself
+    moved = 0
+    floored = inner_floor_outputs(case.cycles, model.points)
+    for c, (want, wrong) in enumerate(zip(outputs, floored)):
+        if c >= chain + cpe.LATENCY and want["e_valid"]:
+            difference = want["e_data"] ^ wrong["e_data"]
+            moved += sum(((difference >> (8 * m)) & 0xFF) != 0 for m in range(8))
+
+    problems = []
+    if missing:
+        problems.append(f"no east -128 of (tag, component, kind) {missing[:6]}")
+    if missing_edges:
+        problems.append(f"no east (component, value) {missing_edges[:6]}")
+    if not inner or not moved:
+        problems.append(f"chain: {inner} inner -128 results, {moved} east components moved")
+    if problems:
+        raise SystemExit(f"{case.name}: " + "; ".join(problems))
+    counts = {kind: sum(n for (_, _, each), n in floors.items() if each == kind)
+              for kind in FLOOR_KINDS}
+    print(f"{'':11s} east floor at -128: {counts['raw']} raw, {counts['rounding']} rounding, "
+          f"{counts['saturation']} saturation; chain: {inner} inner -128, "
+          f"{moved} east components moved by an inner floor")
+
+
+# ============================================================================
 # Cases
 # ============================================================================
 
@@ -744,6 +934,7 @@
     case.setting(t0 + 700, cpe.N1, 4)
     case.setting(t0 + 720, cpe.N2, 16)
     case.at(t0 + 1400 + cpe.LATENCY + 8)
+    case.at(east_range(case, len(case.cycles)))
     return case
 
 
