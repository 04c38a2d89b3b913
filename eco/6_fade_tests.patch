diff --git a/design.json b/design.json
index bfbd4e1..d2ca27b 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=back_to_back",
       "+test=mixed",
       "+test=stall_flag",
-      "+test=stall_resets"
+      "+test=stall_resets",
+      "+test=fade_return"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/tests/test_convergence.py b/model/tests/test_convergence.py
index c2063b9..7fe68e5 100644
--- a/model/tests/test_convergence.py
+++ b/model/tests/test_convergence.py
@@ -31,26 +31,38 @@ def bank_vector(word):
     return np.array([to_complex(entry, Q1_15) for entry in unpack_bank(word)])
 
 
-def track(step, symbols, seed=0):
-    generator = np.random.default_rng(seed)
+def channel(generator):
     u_true = unitary(generator)
     v_true = unitary(generator)
-    channel = u_true @ np.diag(SIGMA) @ v_true.conj().T
+    return u_true, v_true, u_true @ np.diag(SIGMA) @ v_true.conj().T
+
+
+def observation(generator, matrix):
+    x = AMPLITUDE * (generator.choice([-1, 1], 4) + 1j * generator.choice([-1, 1], 4))
+    noise = generator.standard_normal(4) + 1j * generator.standard_normal(4)
+    y = matrix @ x + NOISE / np.sqrt(2) * noise
+    data = pack_observation([from_complex(value, Q1_11) for value in y])
+    return data | pack_observation([from_complex(value, Q1_11) for value in x]) << 96
+
 
+def one_group(step):
     block = Block()
     block.write_register(GROUPS, 1)
     block.write_register(STEP, step)
     block.write_register(CONTROL, 1)
+    return block
+
+
+def track(step, symbols, seed=0):
+    generator = np.random.default_rng(seed)
+    u_true, v_true, matrix = channel(generator)
+
+    block = one_group(step)
     sigma = np.zeros((WINDOW, 4))
     u_match = np.zeros((WINDOW, 4))
     v_match = np.zeros((WINDOW, 4))
     for symbol in range(symbols):
-        x = AMPLITUDE * (generator.choice([-1, 1], 4) + 1j * generator.choice([-1, 1], 4))
-        noise = generator.standard_normal(4) + 1j * generator.standard_normal(4)
-        y = channel @ x + NOISE / np.sqrt(2) * noise
-        data = pack_observation([from_complex(value, Q1_11) for value in y])
-        data |= pack_observation([from_complex(value, Q1_11) for value in x]) << 96
-        block.push_beat(data, 0, True)
+        block.push_beat(observation(generator, matrix), 0, True)
         beats = block.update_symbol()
 
         row = symbol - (symbols - WINDOW)
diff --git a/model/tests/test_fade.py b/model/tests/test_fade.py
new file mode 100644
index 0000000..761596b
--- /dev/null
+++ b/model/tests/test_fade.py
@@ -0,0 +1,114 @@
+import copy
+from functools import cache
+
+import numpy as np
+import pytest
+
+from model import lane
+
+from .test_convergence import BOUNDS, SIGMA, WINDOW, channel, observation, one_group
+
+# step: symbols of the fade, symbols after it by which every mode is back
+# The last mode of seed 0 was back after 34, 72, 124, 212, 520 and 845 symbols
+# at k = 1 to 6, and that of seeds 0 to 4 after at most 72, 91, 153, 236, 546
+# and 1,372.
+FADES = {
+    1: (50, 100),
+    2: (100, 150),
+    3: (200, 250),
+    4: (400, 400),
+    5: (800, 800),
+    6: (1600, 1600),
+}
+
+# gain of the channel during the fade, and the modes that must reach the floor
+VARIANTS = {
+    "noise": (0.0, (0, 1, 2, 3)),
+    "gain_0.2": (0.2, (3,)),
+    "gain_0.1": (0.1, (3,)),
+}
+
+# a mode is back once its mean sigma over this many symbols is within the
+# convergence test's sigma error limit for its k
+RETURN_WINDOW = 20
+
+
+def run(block, generator, matrix, symbols):
+    sigma = np.zeros((symbols, 4), dtype=int)
+    for symbol in range(symbols):
+        block.push_beat(observation(generator, matrix), 0, True)
+        for _, _, value, _, mode in block.update_symbol():
+            sigma[symbol, mode] = value
+    return sigma
+
+
+# keyed on the floor too, since a test may patch it
+@cache
+def converged(step, floor):
+    generator = np.random.default_rng(0)
+    _, _, matrix = channel(generator)
+    block = one_group(step)
+    run(block, generator, matrix, BOUNDS[step][0])
+    return block, generator, matrix
+
+
+def fade(step, gain):
+    block, generator, matrix = copy.deepcopy(converged(step, lane.SIGMA_FLOOR))
+    faded, bound = FADES[step]
+    during = run(block, generator, gain * matrix, faded)
+    after = run(block, generator, matrix, bound + WINDOW) / 4096
+    return during, after
+
+
+def returns(sigma, tolerance):
+    kernel = np.ones(RETURN_WINDOW) / RETURN_WINDOW
+    symbols = []
+    for mode in range(4):
+        mean = np.convolve(sigma[:, mode], kernel, "valid")
+        near = np.flatnonzero(np.abs(mean - SIGMA[mode]) <= tolerance * SIGMA[mode])
+        symbols.append(int(near[0]) + RETURN_WINDOW if len(near) else None)
+    return symbols
+
+
+# every mode must also hold its sigma over the WINDOW symbols after the bound
+@pytest.mark.parametrize("variant", list(VARIANTS))
+@pytest.mark.parametrize("step", sorted(FADES))
+def test_modes_return_after_fade(step, variant):
+    gain, floored = VARIANTS[variant]
+    tolerance = BOUNDS[step][1]
+    bound = FADES[step][1]
+    during, after = fade(step, gain)
+    reached = (during == lane.SIGMA_FLOOR).any(axis=0)
+    back = returns(after, tolerance)
+    error = np.abs(after[bound:].mean(axis=0) - SIGMA) / SIGMA
+    print(f"k={step} {variant} floor reached {reached.tolist()} back after {back} sigma error {np.round(error, 3)}")
+
+    assert not [mode for mode in floored if not reached[mode]]
+    assert not [mode for mode in range(4) if back[mode] is None or back[mode] > bound]
+    assert error.max() <= tolerance
+
+
+# A floor that wrote sigma 0 left h at 0, and from there one step alone had to
+# lift n above the floor, which modes 1 to 3 of this channel never do at k = 4.
+def test_modes_stay_lost_with_sigma_zero_under_floor(monkeypatch):
+    monkeypatch.setattr(lane, "SIGMA_FLOOR", 0)
+    during, after = fade(4, 0.0)
+    assert (during == 0).any(axis=0).all()
+    assert (after[:, 1:] == 0).all()
+
+
+# a mode that the channel lacks reports the floor, and the modes ahead of it
+# are those of the old floor of 0
+def test_absent_mode_reports_floor(monkeypatch):
+    def absent(floor):
+        monkeypatch.setattr(lane, "SIGMA_FLOOR", floor)
+        generator = np.random.default_rng(0)
+        u_true, v_true, _ = channel(generator)
+        matrix = u_true @ np.diag([2.0, 1.0, 0.5, 0.0]) @ v_true.conj().T
+        return run(one_group(4), generator, matrix, 1500)[500:]
+
+    floored = absent(256)
+    old = absent(0)
+    assert (floored[:, 3] >= 252).all() and (floored[:, 3] == 256).mean() > 0.99
+    assert (old[:, 3] == 0).all()
+    assert (floored[:, :3] == old[:, :3]).all()
diff --git a/tests/make_cases.py b/tests/make_cases.py
index 7ebbb71..fbebe96 100644
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -12,6 +12,7 @@ sys.path.insert(0, str(ROOT))
 
 from model.block import CONTROL, GROUPS, STEP, Block  # noqa: E402
 from model.fixed import Q1_11, from_complex, pack_observation  # noqa: E402
+from model.lane import SIGMA_FLOOR  # noqa: E402
 from model.stall_flag import FIRST_ACCEPT_EDGE, STALLED, Pins, StallFlag  # noqa: E402
 
 HEADER = "// generated by tests/make_cases.py from the reference model, do not edit"
@@ -777,7 +778,58 @@ def stall_resets():
     return case
 
 
-CASES = [workload, resets, crossing, groups, stalls, control, back_to_back, mixed, stall_flag, stall_resets]
+# with y at 0 and x along input 1, h_1 halves in every symbol at k = 1
+FADE_X = [0, 0.5, 0, 0]
+FADE_LONGEST = 16
+
+# the channel diag(1.0, 1.0, 0.5, 0.25), QPSK training of 410 LSB and noise of 2 LSB at most
+RETURN_GAINS = (1.0, 1.0, 0.5, 0.25)
+TRAINING = 410 / 2048
+NOISE_LSB = 2
+RETURN_SYMBOLS = 24
+
+# 0.25 in UQ4.12, four times SIGMA_FLOOR, which the model passes after 14 symbols
+RETURN_LEVEL = 1024
+
+
+def fade_return():
+    case = Case("fade_return", 11, 350000)
+    case.start()
+    case.write(CONTROL, RUN)
+    case.write(GROUPS, 2)
+    case.write(STEP, 1)
+
+    # One more halving from SIGMA_FLOOR would take n under the floor, so a
+    # second symbol in a row at SIGMA_FLOOR is the floor's own value.
+    case.step("fade of mode 1 in both groups until it is under the norm floor")
+    sigma = []
+    while sigma[-2:] != [SIGMA_FLOOR] * 2:
+        assert len(sigma) < FADE_LONGEST, "mode 1 of group 0 never reached the norm floor"
+        beats = [case.explicit_beat(group, [0] * 4, FADE_X, eos=group) for group in range(2)]
+        case.send(beats, held_off=len(sigma) == 2)
+        first = case.expect()
+        sigma.append(case.expected[first + 1][2])
+    case.drain()
+    case.read_idle()
+
+    case.step("STEP 4 and the channel on group 0 until mode 1 is back")
+    case.write(STEP, 4)
+    for number in range(RETURN_SYMBOLS):
+        x = [complex(case.rng.choice((-1, 1)), case.rng.choice((-1, 1))) * TRAINING for _ in range(4)]
+        noise = [complex(case.rng.randint(-NOISE_LSB, NOISE_LSB), case.rng.randint(-NOISE_LSB, NOISE_LSB)) / 2048
+                 for _ in range(4)]
+        y = [gain * value + error for gain, value, error in zip(RETURN_GAINS, x, noise)]
+        case.send([case.explicit_beat(0, y, x, eos=1)], held_off=number == 2)
+        first = case.expect()
+        sigma.append(case.expected[first + 1][2])
+    assert sigma[-1] >= RETURN_LEVEL, f"mode 1 of group 0 ends at sigma {sigma[-1]}, below {RETURN_LEVEL}"
+    case.drain()
+    case.read_idle()
+    case.end()
+    return case
+
+
+CASES = [workload, resets, crossing, groups, stalls, control, back_to_back, mixed, stall_flag, stall_resets, fade_return]
 
 
 def main():
