diff -ruN a/model/dtx_model.py b/model/dtx_model.py
--- a/model/dtx_model.py
+++ b/model/dtx_model.py
@@ -22,12 +22,9 @@
 
 H2 = [-1058, 0, 9250, 16384, 9250, 0, -1058]
 
-# fractional delay rows by d8, taps k = -3 .. 4
+# fractional delay rows by d8, taps k = -3 .. 4; a negative d8 runs the
+# row of its size backwards
 FD = {
-    -4: [ 1359, -2939,  9969,  9969, -2939,  1359,  -624,   230],
-    -3: [ 1148, -2455,  7335, 12409, -3041,  1382,  -642,   248],
-    -2: [  806, -1711,  4663, 14418, -2632,  1169,  -548,   219],
-    -1: [  401,  -847,  2156, 15794, -1627,   701,  -331,   137],
      0: [    0,     0,     0, 16384,     0,     0,     0,     0],
      1: [ -337,   714, -1658, 16100,  2198,  -864,   409,  -178],
      2: [ -568,  1212, -2728, 14944,  4834, -1774,   836,  -372],
@@ -258,6 +255,10 @@
 LMS_FIRST = 512
 LMS_END = 1020
 LAGS = 16
+SEARCH_FIRST = 260
+SEARCH_END = 1020
+SEARCH_ORDER = (0, -1, 1, -2, 2, -3, 3, -4, 4)
+MATCH_BITS = 20
 
 
 def align(ref, fb, lag_min):
@@ -268,28 +269,61 @@
         correlation.append(sum(env_r[n] * env_f[n + lag] for n in range(WINDOW)))
 
     best = correlation.index(max(correlation))
-    d8 = 0
-    if 0 < best < LAGS - 1:
-        a, b, c = correlation[best - 1:best + 2]
-        den = 2 * b - a - c
-        num = c - a
-        if den != 0:
-            steps = sum(1 for t in (1, 3, 5, 7) if 8 * abs(num) >= t * den)
-            d8 = sign(num) * steps
-    return lag_min + best, d8, correlation
+    lag = lag_min + best
+    d8, rho = fractional_lag(ref, fb, lag)
+    return lag, d8, correlation, rho
 
 
-def delay_reference(ref, lag, d8):
-    taps = FD[d8]
+def delay_reference(ref, lag, d8, first=LMS_FIRST, end=LMS_END):
+    # a negative fraction runs the row of its size backwards
+    taps = FD[abs(d8)]
+    direction = 1 if d8 < 0 else -1
     aligned = []
-    for m in range(LMS_FIRST, LMS_END):
+    for m in range(first, end):
         p = m - lag
-        acc_i = sum(taps[k + 3] * ref[p - k][0] for k in range(-3, 5))
-        acc_q = sum(taps[k + 3] * ref[p - k][1] for k in range(-3, 5))
+        acc_i = sum(taps[k + 3] * ref[p + direction * k][0] for k in range(-3, 5))
+        acc_q = sum(taps[k + 3] * ref[p + direction * k][1] for k in range(-3, 5))
         aligned.append((sat16((acc_i + 8192) >> 14), sat16((acc_q + 8192) >> 14)))
     return aligned
 
 
+def match(fb, r):
+    """Squared correlation coefficient of feedback and reference, in 2^-20."""
+    x_i = x_q = power = fb_power = 0
+    for (f_i, f_q), (r_i, r_q) in zip(fb, r):
+        x_i += f_i * r_i + f_q * r_q
+        x_q += f_q * r_i - f_i * r_q
+        power += r_i * r_i + r_q * r_q
+        fb_power += f_i * f_i + f_q * f_q
+
+    # each power keeps MATCH_BITS, and the correlation is shifted by half of both
+    shift_p = max(0, power.bit_length() - MATCH_BITS)
+    shift_f = max(0, fb_power.bit_length() - MATCH_BITS)
+    if (shift_p + shift_f) % 2:
+        if shift_f:
+            shift_f += 1
+        else:
+            shift_p += 1
+    shift_x = (shift_p + shift_f) // 2
+    numerator = (x_i >> shift_x) ** 2 + (x_q >> shift_x) ** 2
+    denominator = (power >> shift_p) * (fb_power >> shift_f)
+    if denominator == 0:
+        return 0
+    return (numerator << MATCH_BITS) // denominator
+
+
+def fractional_lag(ref, fb, lag):
+    """Eighth of a sample whose delayed reference best matches the feedback."""
+    window = fb[SEARCH_FIRST:SEARCH_END]
+    rho = {}
+    best, best_rho = 0, 0
+    for d8 in SEARCH_ORDER:
+        rho[d8] = match(window, delay_reference(ref, lag, d8, SEARCH_FIRST, SEARCH_END))
+        if rho[d8] > best_rho:
+            best, best_rho = d8, rho[d8]
+    return best, rho
+
+
 def loop_gain(fb, r):
     x_i = x_q = power = 0
     for (f_i, f_q), (r_i, r_q) in zip(fb, r):
@@ -331,13 +365,13 @@
     fb = [beat_iq(sample) for sample in fb[:CAPTURE]]
     lag_min = min(lag_min, 240)
 
-    lag, d8, correlation = align(ref, fb, lag_min)
+    lag, d8, correlation, rho = align(ref, fb, lag_min)
     r = delay_reference(ref, lag, d8)
     fb_window = fb[LMS_FIRST:LMS_END]
     ginv, power = loop_gain(fb_window, r)
 
     result = {
-        'Lstar': lag, 'd8': d8, 'C': correlation, 'r': r, 'P': power,
+        'Lstar': lag, 'd8': d8, 'C': correlation, 'rho': rho, 'r': r, 'P': power,
         'ginv': (16384, 0), 'no_signal': ginv is None,
         'acc': [tuple(entry) for entry in acc], 'words': [], 'error': None,
     }
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -253,10 +253,65 @@
     fb = model.feedback(signal_array(ref), 15.3, 1.0, rate=1)
     assert model.adapt(ref, fb, model.unity_acc(), 4, 4)['d8'] == 2
     result = model.adapt(ref, fb, model.unity_acc(), 0, 4)
-    assert (result['Lstar'], result['d8']) == (15, 0)
+    assert (result['Lstar'], result['d8']) == (15, 2)
     assert model.adapt(ref, fb, model.unity_acc(), 255, 4)['Lstar'] >= 240
 
 
+def test_fractional_lag_full_band():
+    ref = model.baseband(1024, band=0.4, seed=10)
+    loop = 0.8 * np.exp(1j * np.radians(120))
+    for delay, expected in ((13.3, 2), (13.55, -4), (13.69, -3), (13.94, 0)):
+        fb = model.feedback(signal_array(ref), delay, loop, rate=1)
+        result = model.adapt(ref, fb, model.unity_acc(), 4, 4)
+        assert result['Lstar'] + result['d8'] / 8 == round(delay * 8) / 8, (delay, result['Lstar'], result['d8'])
+        assert max(result['rho'].values()) == result['rho'][result['d8']]
+
+
+def test_fractional_lag_no_signal():
+    ref = [(0, 0)] * 1024
+    lag, d8, correlation, rho = model.align(ref, ref, 8)
+    assert (lag, d8) == (8, 0)
+    assert set(rho.values()) == {0}
+
+
+def test_fractional_lag_equal_candidates():
+    # a constant reference gives every row the same match, so the first of
+    # the search order stands
+    ref = [(12000, -7000)] * 1024
+    fb = [(5000, 9000)] * 1024
+    d8, rho = model.fractional_lag(ref, fb, 20)
+    assert len(set(rho.values())) == 1 and d8 == 0
+
+
+def test_negative_fraction_runs_row_backwards():
+    ref = model.baseband(1024, seed=11)
+    for d8 in range(1, 5):
+        ahead = model.delay_reference(ref, 20, -d8)
+        for m, sample in zip(range(model.LMS_FIRST, model.LMS_END), ahead):
+            p = m - 20
+            total_i = sum(model.FD[d8][k + 3] * ref[p + k][0] for k in range(-3, 5))
+            assert sample[0] == model.sat16((total_i + 8192) >> 14)
+
+
+def test_match_keeps_both_powers():
+    # a weak reference against a strong feedback keeps 20 bits of each power
+    ref = model.baseband(1024, band=0.1, rms=0.0078, seed=12)
+    loop = 40 * np.exp(1j * np.radians(120))
+    fb = model.feedback(signal_array(ref), 20.75, loop, rate=1)
+    result = model.adapt(ref, fb, model.unity_acc(), 8, 4)
+    assert (result['Lstar'], result['d8']) == (21, -2), (result['Lstar'], result['d8'])
+
+
+def test_match_widths():
+    # full-scale samples give the largest sums that the datapath holds
+    full = [(-32768, -32768)] * 1024
+    r = model.delay_reference(full, 255, 4, model.SEARCH_FIRST, model.SEARCH_END)
+    count = model.SEARCH_END - model.SEARCH_FIRST
+    assert count * 2 * 32768 ** 2 < 1 << 41
+    assert model.match(full[:count], r) == 1 << model.MATCH_BITS
+    assert model.match(full[:count], [(0, 0)] * count) == 0
+
+
 def test_adapt_compression_raises_top_bins():
     ref = model.baseband(1024, rms=0.3, seed=9)
     fb = model.feedback(model.pa(signal_array(ref), a_sat=1.0, pm_deg=0.0), 10.0, 1.0, rate=1)
