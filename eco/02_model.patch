diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -104,6 +104,7 @@
         result['kept'] = kept_bins(config['mask'])
         self.state = result['state']
         header = (config['chain'] & 3) | (int(bool(config['restart'])) << 4) | (int(result['rejected']) << 8)
+        header |= result['clamped'] << 9
         header |= (self.state['iterations'] & 0xFFFF) << 16
         gain = (config['gain_re'] & 0xFFFF) | ((config['gain_im'] & 0xFFFF) << 16)
         block = [header, config['damping'], config['step'], gain]
@@ -114,9 +115,9 @@
             block += [i & 0xFFFFFFFF, q & 0xFFFFFFFF]
         assert len(block) == BLOCK
         self.blocks.append(block)
-        print('%-10s iteration %d chain %d restart %d rejected %d error %7.2f dB coef0 (%d, %d)' % (
+        print('%-10s iteration %d chain %d restart %d rejected %d error %7.2f dB coef0 (%d, %d) clamped %d' % (
             self.name, self.state['iterations'], config['chain'], config['restart'], result['rejected'],
-            error_power(result), result['coefficients'][0][0], result['coefficients'][0][1]))
+            error_power(result), result['coefficients'][0][0], result['coefficients'][0][1], result['clamped']))
         return result
 
     def closed_loop(self, config, pa, x_float):
diff -ruN a/model/walvis/fixed.py b/model/walvis/fixed.py
--- a/model/walvis/fixed.py
+++ b/model/walvis/fixed.py
@@ -2,17 +2,20 @@
 MASK32 = 0xFFFFFFFF
 
 
+def round_even(v, s):
+    if s <= 0:
+        return v
+    quotient, remainder = divmod(v, 1 << s)
+    half = 1 << (s - 1)
+    if remainder > half or (remainder == half and quotient & 1):
+        quotient += 1
+    return quotient
+
+
 def rnd(v, s, n):
-    if s > 0:
-        quotient, remainder = divmod(v, 1 << s)
-        half = 1 << (s - 1)
-        if remainder > half or (remainder == half and quotient & 1):
-            quotient += 1
-    else:
-        quotient = v
     high = (1 << (n - 1)) - 1
     low = -(1 << (n - 1))
-    return min(max(quotient, low), high)
+    return min(max(round_even(v, s), low), high)
 
 
 def signed(value, bits):
diff -ruN a/model/walvis/fp32.py b/model/walvis/fp32.py
--- a/model/walvis/fp32.py
+++ b/model/walvis/fp32.py
@@ -116,20 +116,25 @@
     return -value if sign else value
 
 
-def to_fixed(x, frac_bits, n):
+def narrow(x, frac_bits, n):
+    # (fixed, saturated): saturated when the rounded value lies outside n bits, or x
+    # is an infinity or a NaN. A rounded value that equals a limit is not saturated.
     high = (1 << (n - 1)) - 1
     low = -(1 << (n - 1))
     if is_nan(x):
-        return 0
+        return 0, True
     if is_infinite(x):
-        return low if x >> 31 else high
+        return (low if x >> 31 else high), True
     sign, significand, exponent = decode(x)
     value = -significand if sign else significand
     shift = exponent + frac_bits
-    if shift >= 0:
-        return min(max(value << shift, low), high)
-    from .fixed import rnd
-    return rnd(value, -shift, n)
+    from .fixed import round_even
+    rounded = value << shift if shift >= 0 else round_even(value, -shift)
+    return min(max(rounded, low), high), not low <= rounded <= high
+
+
+def to_fixed(x, frac_bits, n):
+    return narrow(x, frac_bits, n)[0]
 
 
 def to_float(x):
diff -ruN a/model/walvis/iteration.py b/model/walvis/iteration.py
--- a/model/walvis/iteration.py
+++ b/model/walvis/iteration.py
@@ -5,7 +5,7 @@
 from .rotate import error_slots, basis_slots, bank_words, error_words
 from .gram import gram, gram_fp32, convert
 from .solver import solve
-from .fp32 import ONE, ZERO, to_fixed
+from .fp32 import ONE, ZERO, to_fixed, narrow
 
 CHAINS = 4
 BASES = 24
@@ -23,6 +23,10 @@
     return [(to_fixed(re, 16, 18), to_fixed(im, 16, 18)) for re, im in w]
 
 
+def saturated_parts(w):
+    return sum(int(narrow(part, 16, 18)[1]) for value in w for part in value)
+
+
 def run_iteration(settings, ref, fb, state):
     mask = settings['mask']
     gain = (signed(settings['gain_re'], 16), signed(settings['gain_im'], 16))
@@ -69,4 +73,5 @@
         error_slots=error, bases=bases, bank_words=bank_words(bases), error_words=error_words(error),
         G=G, r=r, G_fp=G_fp, r_fp=r_fp, solver_words=gram_fp32(G, r),
         w_old=w_old, solve=solution, rejected=solution['rejected'],
-        coefficients=coefficient_words(solution['w_new']), state=new_state)
+        coefficients=coefficient_words(solution['w_new']), clamped=saturated_parts(solution['w_new']),
+        state=new_state)
diff -ruN a/tests/cases/top/rounding.hex b/tests/cases/top/rounding.hex
--- a/tests/cases/top/rounding.hex
+++ b/tests/cases/top/rounding.hex
@@ -572,7 +572,7 @@
 fffffeae
 000011a2
 fffffeae
-00020011
+00026011
 39800000
 49200000
 ee53eb3d
diff -ruN a/tests/cases/top/saturation.hex b/tests/cases/top/saturation.hex
--- a/tests/cases/top/saturation.hex
+++ b/tests/cases/top/saturation.hex
@@ -572,7 +572,7 @@
 00001123
 000000b8
 ffffe764
-00020002
+00020c02
 3a800000
 41800000
 7fff8000
diff -ruN a/tests/model/check_model.py b/tests/model/check_model.py
--- a/tests/model/check_model.py
+++ b/tests/model/check_model.py
@@ -7,7 +7,7 @@
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
 
-from model.walvis import fixed, twiddle, fp32, capture, prodgen, fft, rotate, gram, solver  # noqa: E402
+from model.walvis import fixed, twiddle, fp32, capture, prodgen, fft, rotate, gram, solver, iteration  # noqa: E402
 
 results = []
 
@@ -217,6 +217,107 @@
     return worst <= 1.0, 'worst %.3f LSB' % worst
 
 
+# NARROWING CHECKS
+
+HIGH = (1 << 17) - 1
+LOW = -(1 << 17)
+
+# FP32 part, narrowed value, saturated
+EDGES = [
+    (0x40000000, HIGH, True),
+    (0x3FFFFFFF, HIGH, True),
+    (0x3FFFFFC0, HIGH, True),       # 131071.5 rounds to the even 131072
+    (0x3FFFFFBF, HIGH, False),
+    (0xC0000000, LOW, False),       # -2.0 is the limit itself
+    (0xC0000020, LOW, False),       # -131072.5 rounds to the even -131072
+    (0xC0000021, LOW, True),
+    (0xBFFFFFC0, LOW, False),
+    (0xBFFFFFFF, LOW, False),
+    (0x7F7FFFFF, HIGH, True),
+    (0xFF7FFFFF, LOW, True),
+    (0x7F800000, HIGH, True),
+    (0xFF800000, LOW, True),
+    (0x7FC00000, 0, True),
+    (0xFFC00001, 0, True),
+    (0x00000000, 0, False),
+    (0x80000000, 0, False),
+    (0x00000001, 0, False),
+    (0x807FFFFF, 0, False),
+    (0x37000000, 0, False),
+    (0xB7000001, -1, False),
+]
+
+
+def reference_narrow(x):
+    exponent = (x >> 23) & 0xFF
+    if exponent == 0xFF:
+        if x & 0x7FFFFF:
+            return 0, True
+        return (LOW if x >> 31 else HIGH), True
+    rounded = round(exact_value(x) * 2 ** 16)
+    return max(LOW, min(HIGH, rounded)), not LOW <= rounded <= HIGH
+
+
+@check('narrowing saturation at the rounding edges')
+def check_narrow_edges():
+    wrong = [x for x, value, saturated in EDGES if fp32.narrow(x, 16, 18) != (value, saturated)]
+    return not wrong, 'wrong at %s' % ' '.join('%08x' % x for x in wrong) if wrong else '%d edges' % len(EDGES)
+
+
+@check('narrowing saturation against exact arithmetic')
+def check_narrow_exact():
+    rng = np.random.default_rng(21)
+    operands = [x for x, value, saturated in EDGES] + SPECIAL
+    for sign in (0, 1 << 31):
+        operands += [sign | (127 << 23) | f for f in range((1 << 23) - 300, 1 << 23)]
+        operands += [sign | (128 << 23) | f for f in range(300)]
+    operands += random_operands(rng, 5000, 100, 140)
+    wrong = sum(1 for x in operands if fp32.narrow(x, 16, 18) != reference_narrow(x))
+    saturated = sum(1 for x in operands if reference_narrow(x)[1])
+    return wrong == 0, '%d of %d differ, %d saturated' % (wrong, len(operands), saturated)
+
+
+def constant_iteration(step, chain, restart, state):
+    x = [(-19882, -18309)] * 256
+    y = [(-9131, 5056)] * 256
+    config = dict(mask=1, damping=fp32.from_float(2.0 ** -12), step=step, gain_re=0xEB3D, gain_im=0xEE53,
+                  chain=chain, restart=restart)
+    return iteration.run_iteration(config, x, y, state)
+
+
+@check('saturated parts of the streamed set')
+def check_saturated_parts():
+    problems = []
+    big = fp32.from_float(3.0)
+    pairs = [(EDGES[n % len(EDGES)], EDGES[(n + 7) % len(EDGES)]) for n in range(24)]
+    sets = [
+        ('unit set', iteration.unit_set(), 0),
+        ('every part 3.0', [(big, big)] * 24, 48),
+        ('Q parts -3.0', [(0, fp32.negate(big))] * 24, 24),
+        ('edge values', [(a[0], b[0]) for a, b in pairs], sum(a[2] + b[2] for a, b in pairs)),
+    ]
+    for name, w, expected in sets:
+        if iteration.saturated_parts(w) != expected:
+            problems.append('%s counts %d, expected %d' % (name, iteration.saturated_parts(w), expected))
+
+    # An accepted step counts its new set, a rejected one the set that it streams.
+    finite = [x for x, value, saturated in EDGES if fp32.is_finite(x)]
+    stored = [(finite[n % len(finite)], fp32.negate(finite[(n + 5) % len(finite)])) for n in range(24)]
+    state = iteration.initial_state()
+    state['w'][2] = stored
+    accepted = constant_iteration(fp32.from_float(400.0), 1, 1, state)
+    counted = sum(reference_narrow(part)[1] for value in accepted['solve']['w_new'] for part in value)
+    if accepted['rejected'] or accepted['clamped'] != counted or not 0 < counted < 48:
+        problems.append('accepted step counts %d, expected %d' % (accepted['clamped'], counted))
+    for restart, valid, expected in ((0, True, iteration.saturated_parts(stored)), (1, True, 0), (0, False, 0)):
+        state['valid'][2] = valid
+        result = constant_iteration(fp32.NAN, 2, restart, state)
+        if not result['rejected'] or result['clamped'] != expected:
+            problems.append('rejected step with restart %d on a %s chain counts %d, expected %d' % (
+                restart, 'valid' if valid else 'invalid', result['clamped'], expected))
+    return not problems, '; '.join(problems) or 'accepted step %d, stored set %d' % (counted, iteration.saturated_parts(stored))
+
+
 # TRANSFORM CHECK
 
 @check('transform against numpy within 2.5 LSB')
