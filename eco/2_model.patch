--- a/model/stall_flag.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/stall_flag.py	2026-12-23 00:39:21.635126095 +0000
@@ -0,0 +1,58 @@
+from dataclasses import dataclass
+
+STATUS = 0x10
+STALLED = 1 << 8
+
+# rst_n passes two synchronizer flops and one register stage, so the logic
+# takes a change of the pin at edge 3
+RESET_EDGES = 3
+
+# edge 4 after rst_n rises is the first that can accept a beat, and a beat
+# held off before it waits for the start-up
+FIRST_ACCEPT_EDGE = 4
+
+
+@dataclass(frozen=True)
+class Pins:
+    in_valid: int = 0
+    in_ready: int = 1
+    rst_n: int = 1
+    reg_rst_n: int = 1
+
+
+class StallFlag:
+    """STATUS.stalled at each rising edge of clk, from the pins sampled at that edge.
+
+    A write is the register write (address, data) that the core performs at
+    that edge. The register-port reset reaches no register of the core, so
+    reg_rst_n is read by nothing here.
+    """
+
+    def __init__(self):
+        # rst_n at the last four edges, oldest first; the model starts in reset
+        self.samples = [0] * FIRST_ACCEPT_EDGE
+        self.held_off = 0
+        self.stalled = 0
+
+    def edge(self, pins=Pins(), write=None):
+        in_reset = not self.samples[FIRST_ACCEPT_EDGE - RESET_EDGES]
+        counted = self.samples[0]
+        clear = write is not None and write[0] == STATUS and bool(write[1] & STALLED)
+
+        # the set of a beat held off one edge before wins over a clear
+        if in_reset:
+            self.stalled = 0
+        else:
+            self.stalled = int(self.held_off or (self.stalled and not clear))
+        self.held_off = int(pins.in_valid == 1 and pins.in_ready == 0 and counted)
+
+        self.samples = self.samples[1:] + [pins.rst_n]
+        return self.stalled
+
+    def edges(self, count, pins=Pins()):
+        for _ in range(count):
+            self.edge(pins)
+        return self.stalled
+
+    def status(self, fields):
+        return (fields & ~STALLED) | (self.stalled << 8)
--- a/model/tests/test_stall_flag.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/tests/test_stall_flag.py	2026-12-23 00:39:37.100026016 +0000
@@ -0,0 +1,130 @@
+import pytest
+
+from model.block import CONTROL, GROUPS
+from model.stall_flag import STALLED, STATUS, Pins, StallFlag
+
+HELD = Pins(in_valid=1, in_ready=0)
+ACCEPTED = Pins(in_valid=1, in_ready=1)
+NOT_READY = Pins(in_valid=0, in_ready=0)
+CLEAR = (STATUS, STALLED)
+
+
+def running():
+    flag = StallFlag()
+    flag.edges(6, Pins(rst_n=0))
+    flag.edges(20)
+    return flag
+
+
+def stalled():
+    flag = running()
+    flag.edge(HELD)
+    flag.edge()
+    assert flag.stalled == 1
+    return flag
+
+
+def test_reset_value():
+    flag = running()
+    assert flag.stalled == 0
+    assert flag.status(0x10) == 0x10
+
+
+def test_held_off_beat_sets_at_next_edge():
+    flag = running()
+    assert flag.edge(HELD) == 0
+    assert flag.edge() == 1
+    assert flag.edges(50) == 1
+    assert flag.status(0x41) == 0x141
+
+
+def test_accepted_beats_and_idle_cycles_do_not_set():
+    flag = running()
+    flag.edges(10, ACCEPTED)
+    flag.edges(10, NOT_READY)
+    flag.edges(10)
+    assert flag.stalled == 0
+
+
+@pytest.mark.parametrize("edge", range(6))
+def test_no_set_before_edge_4_after_reset(edge):
+    flag = StallFlag()
+    flag.edges(6, Pins(rst_n=0))
+    for number in range(8):
+        flag.edge(HELD if number == edge else Pins(in_valid=0, in_ready=int(number >= 4)))
+    flag.edges(10)
+    assert flag.stalled == int(edge >= 4)
+
+
+def test_beats_held_off_through_reset_do_not_set():
+    flag = stalled()
+    flag.edges(12, Pins(in_valid=1, in_ready=0, rst_n=0))
+    flag.edges(4, HELD)
+    flag.edges(50, ACCEPTED)
+    assert flag.stalled == 0
+
+
+def test_write_one_clears():
+    flag = stalled()
+    assert flag.edge(write=CLEAR) == 0
+    flag.edges(10)
+    assert flag.stalled == 0
+    assert flag.status(0x11) == 0x11
+
+
+def test_write_all_ones_clears():
+    flag = stalled()
+    assert flag.edge(write=(STATUS, 0xFFFFFFFF)) == 0
+
+
+@pytest.mark.parametrize("data", [0x0, 0xFF, 0xFFFFFEFF, 0x200])
+def test_write_with_bit_8_low_keeps(data):
+    flag = stalled()
+    assert flag.edge(write=(STATUS, data)) == 1
+
+
+@pytest.mark.parametrize("address", [CONTROL, GROUPS, 0x11, 0x1C, 0x110])
+def test_bit_8_written_elsewhere_keeps(address):
+    flag = stalled()
+    assert flag.edge(write=(address, 0xFFFFFFFF)) == 1
+
+
+def test_set_wins_over_clear_at_one_edge():
+    flag = running()
+    flag.edge(HELD)
+    assert flag.edge(write=CLEAR) == 1
+    assert flag.edges(10) == 1
+
+
+def test_clear_after_the_set_clears():
+    flag = running()
+    flag.edge(HELD)
+    flag.edge()
+    assert flag.edge(write=CLEAR) == 0
+
+
+def test_clear_before_the_set_is_overtaken():
+    flag = stalled()
+    flag.edge(HELD)
+    flag.edge()
+    flag.edge(HELD)
+    assert flag.edge(write=CLEAR) == 1
+    assert flag.edge(write=CLEAR) == 0
+
+
+def test_core_reset_clears_at_edge_3():
+    flag = stalled()
+    for number in range(3):
+        assert flag.edge(Pins(rst_n=0)) == 1, number
+    assert flag.edge(Pins(rst_n=0)) == 0
+    flag.edges(8, Pins(rst_n=0))
+    flag.edges(20)
+    assert flag.stalled == 0
+
+
+def test_register_port_reset_keeps():
+    flag = stalled()
+    flag.edges(40, Pins(reg_rst_n=0))
+    flag.edges(20, Pins(in_valid=1, in_ready=1, reg_rst_n=1))
+    assert flag.stalled == 1
+    assert flag.status(0x11) == 0x111
