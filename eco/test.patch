diff --git a/design.json b/design.json
index 1e7574a..f0bbae7 100644
--- a/design.json
+++ b/design.json
@@ -32,6 +32,7 @@
     "rtl/top_estimator.sv",
     "rtl/top_estimator_power.sv",
     "rtl/top_estimator_scale.sv",
+    "rtl/top_estimator_step.sv",
     "rtl/top_packer.sv",
     "rtl/top_packer_stream.sv",
     "rtl/top_regs.sv",
diff --git a/model/cdm_cases.py b/model/cdm_cases.py
index 86dab90..dda5b3f 100755
--- a/model/cdm_cases.py
+++ b/model/cdm_cases.py
@@ -7,7 +7,7 @@ import numpy as np
 
 import cdm_numerics as fixed
 import cdm_signal as signal
-from cdm_system import System, TARGETS, ENTRY_BASE, CODE_BASE, COMMIT, SLOT_CYCLES, UPDATE_DELAY
+from cdm_system import System, TARGETS, ENTRY_BASE, CODE_BASE, COMMIT, LOOP_RESET, SLOT_CYCLES, UPDATE_DELAY
 
 # Scrambled Walsh rows: every pair of codes differs by a sequence with no energy in the
 # kept bins, so a wrong code leaks nothing there while the slope is right.
@@ -197,6 +197,18 @@ def collision():
     return case
 
 
+# Starts of 1,900 to 4,000 units, about one to two bins, with LOOP at its reset value.
+# The windows do not overlap, so every target converges as it would alone.
+def wide():
+    case = Case("wide", 10, 601)
+    case.loop = LOOP_RESET
+    entries = [0, 1, 2, 3, 8, 9, 10, 11]
+    errors = [1900, -1900, 2500, -2500, 4000, -4000, 3000, -3000]
+    for position, entry in enumerate(entries):
+        case.add_target(entry, 16 + 32 * position, int(case.rng.integers(-1000, 1000)), errors[position])
+    return case
+
+
 CASES = {
     "workload": workload,
     "commit1": lambda: commit(1),
@@ -204,6 +216,7 @@ CASES = {
     "incomplete": incomplete,
     "edges": edges,
     "collision": collision,
+    "wide": wide,
 }
 
 
@@ -290,8 +303,10 @@ def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("--quiet", action="store_true")
+    parser.add_argument("--discriminator", choices=fixed.DISCRIMINATORS, default=fixed.DISCRIMINATOR)
     parser.add_argument("names", nargs="*", default=list(CASES))
     arguments = parser.parse_args()
+    fixed.DISCRIMINATOR = arguments.discriminator
     for name in arguments.names:
         case = CASES[name]()
         system, level = build(case, os.path.join(arguments.out, name))
diff --git a/model/cdm_numerics.py b/model/cdm_numerics.py
index b51be89..0b1b4a7 100644
--- a/model/cdm_numerics.py
+++ b/model/cdm_numerics.py
@@ -140,19 +140,42 @@ def kept_bins(samples, slope, codes):
 
 
 # ESTIMATOR AND LOOP FILTER
+# "power" is release 1.0's d = P(bin 2) - P(bin 0) over P(bin 1). "early_late" is
+# ECO 1's R = (A - B) / (A + B) on the halved steps between adjacent kept bins.
+DISCRIMINATORS = ("power", "early_late")
+DISCRIMINATOR = "early_late"
+
 
 def power(v):
     return v[0] * v[0] + v[1] * v[1]
 
 
-def residual(peaks):
-    """Error word e from peaks[rx][tx][k] of all four receivers."""
+def half_step(x, previous):
+    """(x - previous) / 2 rounded up; only +32768 needs the clip."""
+    return min(32767, (x - previous + 1) >> 1)
+
+
+def step_power(v, previous):
+    return power((half_step(v[0], previous[0]), half_step(v[1], previous[1])))
+
+
+def discriminator_sums(peaks, discriminator):
     dsum = 0
     psum = 0
     for per_rx in peaks:
         for bins in per_rx:
-            dsum += power(bins[2]) - power(bins[0])
-            psum += power(bins[1])
+            if discriminator == "power":
+                dsum += power(bins[2]) - power(bins[0])
+                psum += power(bins[1])
+            else:
+                early = step_power(bins[1], bins[0])
+                late = step_power(bins[2], bins[1])
+                dsum += late - early
+                psum += late + early
+    return dsum, psum
+
+
+def normalize(dsum, psum, extra_shift):
     if psum == 0:
         return 0
     lead = psum.bit_length() - 1
@@ -160,7 +183,19 @@ def residual(peaks):
         mant = (psum >> (lead - 5)) & 31
     else:
         mant = (psum << (5 - lead)) & 31
-    return clamp16((dsum * RECIP[mant]) >> (lead + 4))
+    return clamp16((dsum * RECIP[mant]) >> (lead + extra_shift))
+
+
+def residual(peaks, discriminator=None):
+    """Error word e from peaks[rx][tx][k] of all four receivers."""
+    discriminator = discriminator or DISCRIMINATOR
+    dsum, psum = discriminator_sums(peaks, discriminator)
+    if discriminator == "power":
+        return normalize(dsum, psum, 4)
+
+    # Psum of eight squared halved steps stays below 2^36.
+    assert psum < 1 << 36
+    return normalize(dsum, psum, 5)
 
 
 def loop_filter(e, e_prev, slope, kp_shift, ki_shift):
diff --git a/model/cdm_system.py b/model/cdm_system.py
index d441925..7d379ad 100644
--- a/model/cdm_system.py
+++ b/model/cdm_system.py
@@ -260,3 +260,87 @@ class System:
 
     def dropped_bins(self):
         return sum(r.dropped for r in self.receivers) + 4 * self.case.pre_strobe_words
+
+
+# ESTIMATOR INPUT
+# The top's estimator at the level of its input words, for streams that the partitions
+# never produce in normal operation. A word is (marked, lane, index, tx, bin, value), and
+# a cycle holds one word or None from each partition.
+def estimate_words(cycles, discriminator=None):
+    """Finishes (lane, index, clean, e) and the count of misaligned cycles."""
+    discriminator = discriminator or fixed.DISCRIMINATOR
+    lanes = [{"open": False, "clean": False, "words": 0, "index": 0, "dsum": 0, "psum": 0}
+             for _ in range(LANES)]
+    previous_aligned = False
+    previous_position = None
+    previous_values = [(0, 0)] * 4
+    finishes = []
+    misaligned = 0
+
+    for words in cycles:
+        tags = [None if w is None else w[1:5] for w in words]
+        aligned = None not in tags and tags.count(tags[0]) == 4
+        bad = any(tags) and not aligned
+        misaligned += bad
+
+        # A step is only taken from the word of the bin before, in the cycle before.
+        broken = False
+        if aligned and discriminator == "early_late":
+            lane, _, tx, k = tags[0]
+            broken = k in (1, 2) and not (previous_aligned and previous_position == (lane, tx, k - 1))
+
+        # per lane, as the cycle finds it
+        now = []
+        for lane, state in enumerate(lanes):
+            mine = [w for w in words if w is not None and w[1] == lane]
+            first = mine[0] if mine else None
+            faulty = any(w[0] for w in mine) or (broken and tags[0][0] == lane)
+            opening = not state["open"] and first is not None and first[3] == 0
+            finish = state["open"] and any(w[3] == 3 and w[4] == 3 for w in mine)
+            clean_now = not bad and not faulty and first is not None
+            if state["open"]:
+                clean_now = clean_now and state["clean"] and first[2] == state["index"]
+            words_now = (state["words"] if state["open"] else 0) + aligned
+            now.append((first, faulty, opening, finish, clean_now and words_now == 16))
+
+        # sums of the lane that receiver 0 names
+        if aligned:
+            lane, _, tx, k = tags[0]
+            state = lanes[lane]
+            values = [w[5] for w in words]
+            if k != 3 and (state["open"] or now[lane][2]):
+                if now[lane][2]:
+                    state["dsum"] = 0
+                    state["psum"] = 0
+                if discriminator == "power":
+                    total = sum(fixed.power(v) for v in values)
+                    state["dsum"] += {0: -total, 1: 0, 2: total}[k]
+                    state["psum"] += total if k == 1 else 0
+                elif k in (1, 2):
+                    total = sum(fixed.step_power(v, p) for v, p in zip(values, previous_values))
+                    state["dsum"] += total if k == 2 else -total
+                    state["psum"] += total
+
+        # lane registers
+        for lane, state in enumerate(lanes):
+            first, faulty, opening, finish, finish_clean = now[lane]
+            if finish:
+                shift = 4 if discriminator == "power" else 5
+                finishes.append((lane, state["index"], finish_clean,
+                                 fixed.normalize(state["dsum"], state["psum"], shift)
+                                 if finish_clean else None))
+            if opening:
+                state.update(open=True, clean=not bad and not faulty, words=int(aligned),
+                             index=first[2])
+            elif finish:
+                state["open"] = False
+            elif state["open"] and first is not None:
+                state["clean"] = state["clean"] and not bad and not faulty \
+                    and first[2] == state["index"]
+                state["words"] += aligned
+
+        previous_aligned = aligned
+        if tags[0] is not None:
+            previous_position = (tags[0][0], tags[0][2], tags[0][3])
+        previous_values = [(0, 0) if w is None else w[5] for w in words]
+    return finishes, misaligned
diff --git a/model/check_numerics.py b/model/check_numerics.py
index 44b9442..e7281c1 100755
--- a/model/check_numerics.py
+++ b/model/check_numerics.py
@@ -1,11 +1,13 @@
 #!/usr/bin/env python3
+import argparse
 import sys
 
 import numpy as np
 
 import cdm_numerics as fixed
 import cdm_signal as signal
-from cdm_cases import CODES, LOOP_DEFAULT
+from cdm_cases import AMPLITUDE, CODES, LOOP_DEFAULT, NOISE
+from cdm_system import LOOP_RESET, estimate_words
 
 # Every stage floors its halving and its twiddle product. Carried to the output, those
 # floors add up to at most 2.6 LSB in each component, so 3.7 LSB in magnitude.
@@ -14,7 +16,24 @@ FFT_RMS_ERROR = 1.5
 LANE_ERROR_DB = -30.0           # kept bins against floating point, 8-bit phase included
 LEAKAGE_LIMIT_DB = -30.0        # wrong code at the kept bins, exact slope
 LOOP_CHIRPS = 6
-LOOP_RESIDUAL = 350             # rotator units, after LOOP_CHIRPS updates
+LOOP_RESIDUAL = 350             # rotator units, after LOOP_CHIRPS updates, release 1.0
+
+# ECO 1, slope errors in rotator units (2,048 to a bin)
+NEAR_STARTS = (300, 600, 1200)
+FAR_STARTS = (1900, 2500, 4000)
+LOCK_ERROR = 60
+NEAR_CHIRPS = 6                 # cases' gains
+FAR_CHIRPS = 20                 # cases' gains
+RESET_GAIN_CHIRPS = 40
+HOLD_CHIRPS = 60
+TONE_R = ((0.02, 0.040), (0.05, 0.099), (0.15, 0.293), (0.3, 0.549), (0.5, 0.799),
+          (0.9, 0.994))
+
+parser = argparse.ArgumentParser()
+parser.add_argument("--discriminator", choices=fixed.DISCRIMINATORS, default=fixed.DISCRIMINATOR,
+                    help="discriminator held to the targets of ECO 1")
+parser.add_argument("--gains", action="store_true", help="also sweep both gain fields")
+arguments = parser.parse_args()
 
 failures = []
 
@@ -108,7 +127,7 @@ report("lane", lane_db <= LANE_ERROR_DB,
        f"kept-bin error {lane_db:.1f} dB below the peak, exact rotation as reference")
 
 
-# LOOP CONVERGENCE
+# LOOP OF RELEASE 1.0
 kp_shift = LOOP_DEFAULT & 0xF
 ki_shift = (LOOP_DEFAULT >> 8) & 0xF
 for initial in (-1200, -600, -300, 300, 600, 1200):
@@ -119,14 +138,219 @@ for initial in (-1200, -600, -300, 300, 600, 1200):
     trace = []
     for chirp in range(LOOP_CHIRPS):
         peaks = [lane_peaks([target], rx, CODES, slope, chirp, 150.0) for rx in range(4)]
-        e = fixed.residual(peaks)
+        e = fixed.residual(peaks, "power")
         slope = fixed.loop_filter(e, e_prev, slope, kp_shift, ki_shift)
         e_prev = e
         trace.append(fixed.wrap(slope - true_slope, 16))
     final = abs(trace[-1])
-    report(f"loop from {initial:+d}", final < abs(initial) and final <= LOOP_RESIDUAL,
+    report(f"power loop from {initial:+d}", final < abs(initial) and final <= LOOP_RESIDUAL,
            "slope error " + " ".join(str(v) for v in trace))
 
+
+# ESTIMATOR AGAINST FLOATING POINT
+# References: 4096 d / P(bin 1), and 2048 R with R = (A - B) / (A + B).
+def reference_error(bins, discriminator):
+    bins = np.asarray(bins)
+    if discriminator == "power":
+        powers = np.abs(bins) ** 2
+        value = 4096.0 * np.sum(powers[..., 2] - powers[..., 0]) / np.sum(powers[..., 1])
+        return min(32767.0, max(-32768.0, value))
+    late = np.sum(np.abs(bins[..., 2] - bins[..., 1]) ** 2)
+    early = np.sum(np.abs(bins[..., 1] - bins[..., 0]) ** 2)
+    return 2048.0 * (late - early) / (late + early)
+
+
+# RECIP takes five bits of Psum below its leading one, so e may come out up to 1/32 high.
+# The final floor and the halved steps' rounding add up to two more.
+arithmetic_worst = {name: 0.0 for name in fixed.DISCRIMINATORS}
+lane_worst = 0.0
+for trial in range(100):
+    true_slope = int(rng.integers(-1500, 1500))
+    slope = (true_slope + int(rng.integers(-1500, 1500))) & 0xFFFF
+    target = signal.Target(int(rng.integers(0, 256)), true_slope, AMPLITUDE, rng)
+    peaks = []
+    reference = []
+    for rx in range(4):
+        spectrum, _ = signal.spectrum([target], rx, CODES, 0, NOISE, rng)
+        samples = fixed.time_samples(fixed.window(spectrum, target.range_bin))
+        peaks.append(fixed.kept_bins(samples, slope, CODES))
+        reference.append(float_kept_bins(spectrum, target.range_bin, slope, CODES))
+    exact = [[[complex(*v) for v in bins] for bins in per_rx] for per_rx in peaks]
+    for name in fixed.DISCRIMINATORS:
+        e = fixed.residual(peaks, name)
+        excess = abs(e - reference_error(exact, name)) - abs(reference_error(exact, name)) / 32
+        arithmetic_worst[name] = max(arithmetic_worst[name], excess)
+    e = fixed.residual(peaks, "early_late")
+    excess = abs(e - reference_error(reference, "early_late")) - abs(reference_error(reference, "early_late")) / 32
+    lane_worst = max(lane_worst, excess)
+for name in fixed.DISCRIMINATORS:
+    report(f"{name} estimator", arithmetic_worst[name] <= 2.0,
+           f"e from the kept bins within |e|/32 + {arithmetic_worst[name]:.2f} of floating point")
+report("early_late lane and estimator", lane_worst <= 4.0,
+       f"e within |e|/32 + {lane_worst:.2f} of a floating-point lane over 100 targets")
+
+
+# DISCRIMINATOR OF A TONE
+# The tone lies delta bins above the window centre, which is kept bin 1.
+def tone_bins(delta):
+    n = np.arange(32)
+    tone = np.exp(2j * np.pi * (16 + delta) * n / 32)
+    return np.fft.fft(tone)[[15, 16, 17, 18]] / 32
+
+
+def tone_ratio(delta, name="early_late"):
+    return reference_error([[tone_bins(delta)]], name) / (2048 if name == "early_late" else 4096)
+
+
+worst = max(abs(tone_ratio(delta) - r) for delta, r in TONE_R)
+report("early-late ratio of a tone", worst <= 0.0015,
+       "R " + " ".join(f"{tone_ratio(delta):.3f} at {delta}" for delta, _ in TONE_R))
+
+# Both keep the sign of delta over the window, checked every 0.027 bin.
+for name in fixed.DISCRIMINATORS:
+    wrong = [round(s * delta, 3) for delta in np.arange(1, 590) * 0.027 for s in (-1, 1)
+             if tone_ratio(s * delta, name) * s <= 0]
+    report(f"{name} sign", not wrong, f"sign of delta kept from 0.027 to 15.9 bins, lost at {wrong[:6]}")
+
+
+# LOOP OF ECO 1
+# Each start has its own noise, so that a change of one leaves the others alone.
+discriminator = arguments.discriminator
+reset_gains = (LOOP_RESET & 0xF, (LOOP_RESET >> 8) & 0xF)
+case_gains = (LOOP_DEFAULT & 0xF, (LOOP_DEFAULT >> 8) & 0xF)
+
+
+def loop_trace(initial, gains, chirps, noise, seed, name=discriminator):
+    local = np.random.default_rng(seed)
+    true_slope = 400
+    target = signal.Target(140, true_slope, AMPLITUDE, local)
+    slope = (true_slope + initial) & 0xFFFF
+    e_prev = 0
+    samples = None
+    trace = []
+    for chirp in range(chirps):
+        if noise or samples is None:
+            samples = [fixed.time_samples(fixed.window(
+                signal.spectrum([target], rx, CODES, chirp, noise, local)[0], 140)) for rx in range(4)]
+        e = fixed.residual([fixed.kept_bins(s, slope, CODES) for s in samples], name)
+        slope = fixed.loop_filter(e, e_prev, slope, *gains)
+        e_prev = e
+        trace.append(fixed.wrap(slope - true_slope, 16))
+    return trace
+
+
+def reference_trace(initial, gains, chirps, seed):
+    local = np.random.default_rng(seed)
+    target = signal.Target(140, 400, AMPLITUDE, local)
+    spectra = [signal.spectrum([target], rx, CODES, 0, 0.0, local)[0] for rx in range(4)]
+    slope = 400.0 + initial
+    e_prev = 0.0
+    trace = []
+    for chirp in range(chirps):
+        e = reference_error([float_kept_bins(s, 140, slope, CODES) for s in spectra], discriminator)
+        slope += (e - e_prev) / 2 ** gains[0] + e / 2 ** gains[1]
+        e_prev = e
+        trace.append(slope - 400.0)
+    return trace
+
+
+def settled(trace):
+    """Chirps until the error stays within LOCK_ERROR, or None."""
+    for chirp in range(len(trace)):
+        if all(abs(v) <= LOCK_ERROR for v in trace[chirp:]):
+            return chirp + 1
+    return None
+
+
+def show(trace, count=8):
+    return " ".join(str(v) for v in trace[:count]) + f" ... {trace[-1]}"
+
+
+starts = [sign * s for s in NEAR_STARTS + FAR_STARTS for sign in (-1, 1)]
+for gains, label in ((case_gains, "cases' gains"), (reset_gains, "reset gains")):
+    for index, initial in enumerate(starts):
+        trace = loop_trace(initial, gains, HOLD_CHIRPS, NOISE, [17, index, gains[0]])
+        chirps = settled(trace)
+        if gains == reset_gains:
+            limit = RESET_GAIN_CHIRPS
+        else:
+            limit = NEAR_CHIRPS if abs(initial) in NEAR_STARTS else FAR_CHIRPS
+        report(f"loop from {initial:+d}, {label}", chirps is not None and chirps <= limit,
+               f"within {LOCK_ERROR} from chirp {chirps} to {HOLD_CHIRPS} (limit {limit}), "
+               f"slope error {show(trace)}")
+
+# settled spread at twice the cases' noise
+for gains, label in ((case_gains, "cases' gains"), (reset_gains, "reset gains")):
+    tails = []
+    for index, initial in enumerate(starts):
+        trace = loop_trace(initial, gains, HOLD_CHIRPS, 2 * NOISE, [19, index, gains[0]])
+        tails.extend(trace[RESET_GAIN_CHIRPS:])
+    tails = np.array(tails, float)
+    print(f"NOTE spread at noise {2 * NOISE:.0f}, {label}: slope error rms {np.sqrt(np.mean(tails ** 2)):.1f}, "
+          f"largest {np.max(np.abs(tails)):.0f} over chirps {RESET_GAIN_CHIRPS + 1} to {HOLD_CHIRPS} of "
+          f"{len(starts)} starts")
+
+# noise-free tone
+for initial, gains, chirps, label in ((1200, case_gains, NEAR_CHIRPS, "cases' gains"),
+                                      (4000, case_gains, NEAR_CHIRPS, "cases' gains"),
+                                      (4000, reset_gains, RESET_GAIN_CHIRPS, "reset gains")):
+    trace = loop_trace(initial, gains, chirps, 0.0, [23])
+    reference = reference_trace(initial, gains, chirps, [23])
+    print(f"NOTE noise-free from {initial}, {label}: {trace[-1]} after {chirps} chirps "
+          f"({reference[-1]:.0f} in floating point)")
+
+
+# ESTIMATOR INPUT RULES
+# Two targets, one per lane, through the estimator's input words, first as the
+# partitions present them and then with one fault in lane 0's group.
+def target_cycles(peaks, lane, index):
+    return [[(False, lane, index, tx, k, peaks[rx][tx][k]) for rx in range(4)]
+            for tx in range(4) for k in range(4)]
+
+
+rule_target = signal.Target(60, -300, AMPLITUDE, np.random.default_rng(29))
+rule_peaks = [lane_peaks([rule_target], rx, CODES, (-300 + 700) & 0xFFFF, 0, NOISE) for rx in range(4)]
+other_peaks = [lane_peaks([rule_target], rx, CODES, (-300 - 200) & 0xFFFF, 0, NOISE) for rx in range(4)]
+idle = [[None] * 4] * 3
+
+
+def rule_stream(fault):
+    group = target_cycles(rule_peaks, 0, 2)
+    if fault == "marked":
+        word = group[6][2]
+        group[6][2] = (True,) + word[1:]
+    elif fault == "swapped":
+        group[9][3], group[10][3] = group[10][3], group[9][3]
+    elif fault == "gap":
+        group.insert(5, [None] * 4)
+    return idle + group + idle + target_cycles(other_peaks, 1, 5) + idle
+
+
+expected_e = (fixed.residual(rule_peaks, discriminator), fixed.residual(other_peaks, discriminator))
+outcomes = {
+    "clean": ([(0, 2, True, expected_e[0]), (1, 5, True, expected_e[1])], 0),
+    "marked": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 0),
+    "swapped": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 2),
+    "gap": ([(0, 2, False, None), (1, 5, True, expected_e[1])], 0),
+}
+for fault, wanted in outcomes.items():
+    seen = estimate_words(rule_stream(fault), discriminator)
+    report(f"estimator input, {fault}", seen == wanted, f"finishes {seen[0]}, misaligned cycles {seen[1]}")
+
+
+# GAIN FIELDS
+if arguments.gains:
+    print("chirps to stay within 60 units from +1200 and -4000, noise free "
+          "(rows kp_shift, columns ki_shift; - never)")
+    print("kp\\ki " + " ".join(f"{ki:>7d}" for ki in range(16)))
+    for kp in range(16):
+        cells = []
+        for ki in range(16):
+            pair = [settled(loop_trace(initial, (kp, ki), HOLD_CHIRPS, 0.0, [23]))
+                    for initial in (1200, -4000)]
+            cells.append("/".join("-" if c is None else str(c) for c in pair))
+        print(f"{kp:>6d} " + " ".join(f"{c:>7s}" for c in cells))
+
 if failures:
     print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
     sys.exit(1)
diff --git a/tb/cdm_tb.sv b/tb/cdm_tb.sv
index fd29630..a0d9964 100644
--- a/tb/cdm_tb.sv
+++ b/tb/cdm_tb.sv
@@ -252,7 +252,8 @@ module cdm_tb;
   task automatic load_case(input string name);
     string folder;
     int position;
-    folder = {"tests/cases/", name, "/"};
+    // ECO 1 changes the expected results of every case with the loop enabled.
+    folder = (name == "edges") ? {"tests/cases/", name, "/"} : {"tests/cases/eco1/", name, "/"};
     case_name = name;
     foreach (params[i]) params[i] = '0;
     foreach (targets[i]) targets[i] = '0;
diff --git a/tb/cdm_tb_tests.svh b/tb/cdm_tb_tests.svh
index 986434c..8a03e7f 100644
--- a/tb/cdm_tb_tests.svh
+++ b/tb/cdm_tb_tests.svh
@@ -93,8 +93,15 @@
     run_full_case("collision");
   endtask
 
+  // Starts of one to two bins at the reset gains follow the edges case, after a core reset.
   task automatic test_edges();
     run_full_case("edges");
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    wait_fabric_release();
+    repeat (2) @(posedge hclk);
+    clear_status_bit(STATUS_CORE_RESET, "core_reset");
+    clear_stream_record();
+    run_full_case("wide");
   endtask
 
   // After the case, chirp A gets rx3's spectrum so late that the next strobe cuts it, and
@@ -868,17 +875,24 @@
     return 16'(int'(value));
   endfunction
 
-  function automatic longint power_of(input logic [31:0] word);
-    longint re;
-    longint im;
-    re = longint'(signed'(word[31:16]));
-    im = longint'(signed'(word[15:0]));
-    return re * re + im * im;
+  // Power of the halved step from the previous kept bin, each part rounded up and clipped.
+  function automatic longint step_power(input logic [31:0] word, input logic [31:0] previous);
+    longint total;
+    total = 0;
+    for (int part = 0; part < 2; part++) begin
+      longint step;
+      step = longint'(signed'(word[16 * part +: 16])) - longint'(signed'(previous[16 * part +: 16]));
+      step = (step + 1) >>> 1;
+      if (step > 32767) step = 32767;
+      total += step * step;
+    end
+    return total;
   endfunction
 
-  // Lane 0 windows hold one peak each, 6 dB apart, so that Psum sweeps its leading
-  // one from about bit 24 down. Lane 1 windows lie on a tone clipped at full scale, whose
-  // inverse transform reaches -32768 in the imaginary part before the output conjugate.
+  // Lane 0 windows hold one peak each, 3 dB apart, between neighbours in antiphase, so
+  // that Psum's leading one steps bit by bit from 25 down. Lane 1 windows lie on a tone
+  // clipped at full scale, whose inverse transform reaches -32768 in the imaginary part
+  // before the output conjugate.
   task automatic make_synthetic(output logic [7:0] range_bin [TARGETS]);
     for (int b = 0; b < 128; b++)
       synthetic[b] = {16'(random_below(129) - 64), 16'(random_below(129) - 64)};
@@ -891,10 +905,10 @@
       int bin;
       logic [15:0] level;
       bin = 16 + 14 * k;
-      level = 16'(32767 >> k);
+      level = 16'(((k % 2 == 0) ? 32767 : 23170) >> (k / 2));
       synthetic[bin] = {level, level};
-      synthetic[bin + 1] = {level >> 1, 16'(-(level >> 2))};
-      synthetic[bin - 1] = {level >> 2, level >> 3};
+      synthetic[bin + 1] = {16'(-level), 16'(-(level >> 1))};
+      synthetic[bin - 1] = {16'(-(level >> 1)), 16'(-level)};
       range_bin[k] = 8'(bin);
     end
     for (int e = 8; e < TARGETS; e++) range_bin[e] = 8'(144 + 8 * (e - 8));
@@ -947,6 +961,7 @@
     int ki_shift;
     int lowest;
     int highest;
+    logic [39:0] leads_seen;
     int start;
 
     reset_pulse(1'b1, 1'b0, RESET_NS);
@@ -999,6 +1014,7 @@
     // estimator and filter arithmetic on round A's peaks
     lowest = 64;
     highest = -1;
+    leads_seen = '0;
     for (int p = 0; p < TARGETS; p++) begin
       int entry;
       int lead;
@@ -1017,8 +1033,8 @@
           logic [31:0] kept [3];
           for (int b = 0; b < 3; b++)
             kept[b] = captured[0][1 + 32 * p + 8 * tx + 2 * b + r / 2][32 * (r % 2) +: 32];
-          difference_sum += power_of(kept[2]) - power_of(kept[0]);
-          power_sum += power_of(kept[1]);
+          difference_sum += step_power(kept[2], kept[1]) - step_power(kept[1], kept[0]);
+          power_sum += step_power(kept[2], kept[1]) + step_power(kept[1], kept[0]);
         end
       error = 0;
       if (power_sum != 0) begin
@@ -1029,10 +1045,11 @@
         mantissa = (lead >= 5) ? int'((power_sum >> (lead - 5)) & 31) : int'((power_sum << (5 - lead)) & 31);
         reciprocal = (2 * 2097152 + longint'(32 + mantissa)) / longint'(2 * (32 + mantissa));
         if (reciprocal > 65535) reciprocal = 65535;
-        product = (difference_sum * reciprocal) >>> (lead + 4);
+        product = (difference_sum * reciprocal) >>> (lead + 5);
         error = (product > 32767) ? 32767 : (product < -32768) ? -32768 : int'(product);
         if (lead < lowest) lowest = lead;
         if (lead > highest) highest = lead;
+        leads_seen[lead] = 1'b1;
       end
       delta = ((error - int'(signed'(state[entry][15:0]))) >>> kp_shift) + (error >>> ki_shift);
       new_slope = 16'(int'(slope[entry]) + delta);
@@ -1046,6 +1063,6 @@
     check_block_words(1, range_bin, corrected, code);
     $display("loop filter: %0d updates checked, Psum leading one %0d to %0d, kp_shift %0d, ki_shift %0d, %0d words in lockstep",
              TARGETS, lowest, highest, kp_shift, ki_shift, lockstep_words);
-    if (highest < 24) fail("no Psum reached bit 24");
+    if (!(&leads_seen[25:18])) fail($sformatf("Psum leading ones %b, not every bit from 18 to 25", leads_seen[36:0]));
     reg_check(ADDR_CNT_SKIPPED, 32'h0, '1, "CNT_SKIPPED after the checked updates");
   endtask
