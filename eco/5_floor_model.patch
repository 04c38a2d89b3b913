diff --git a/model/lane.py b/model/lane.py
index 9ca40ab..4449583 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -6,6 +6,8 @@ from .fixed import (
 from .rsqrt import rsqrt
 
 NORM_FLOOR = 1 << 12
+# sigma of a mode under the n floor, 2^-4 in UQ4.12: sqrt of NORM_FLOOR
+SIGMA_FLOOR = 1 << 8
 RECIPROCAL_FLOOR = 1 << 14
 
 # v_i sits at 15 fraction bits and x d at 26, so v_i is aligned left by 11
@@ -49,7 +51,7 @@ def mode(r, x, u, v, sigma, p, ps, k):
 
     # steps 5 to 7, u, sigma and deflation
     if n < NORM_FLOOR:
-        u_new, sigma_new, r_next = u, 0, r
+        u_new, sigma_new, r_next = u, SIGMA_FLOOR, r
         trace.update(g=None, g2=None, t=None)
     else:
         g = rsqrt(n)
diff --git a/model/tests/test_lane.py b/model/tests/test_lane.py
index 9cfc2d2..ec8ae12 100644
--- a/model/tests/test_lane.py
+++ b/model/tests/test_lane.py
@@ -188,7 +188,7 @@ def test_norm_floor_edges():
     u_words, v_words, s_word, trace = lane.update_group(*single_mode_case(255, 2047))
     first = trace["modes"][0]
     assert (first["n"], first["m"]) == (4064, 4092)
-    assert s_word == 0
+    assert unpack_sigma(s_word) == [lane.SIGMA_FLOOR] * 4
     assert (first["u_new"], first["v_new"]) == (unpack_bank(u_words[0]), unpack_bank(v_words[0]))
     assert unpack_bank(v_words[0])[0] == (2047, 0)
     assert first["r"] == trace["prologue"]["r0"]
@@ -197,7 +197,7 @@ def test_norm_floor_edges():
 def test_norm_floors_act_independently():
     u_words, v_words, s_word, trace = lane.update_group(*single_mode_case(255, 2048))
     first = trace["modes"][0]
-    assert s_word == 0 and first["g"] is None
+    assert unpack_sigma(s_word) == [lane.SIGMA_FLOOR] * 4 and first["g"] is None
     assert unpack_bank(v_words[0])[0] == (32767, 0)
 
     u_words, v_words, s_word, trace = lane.update_group(*single_mode_case(256, 2047))
