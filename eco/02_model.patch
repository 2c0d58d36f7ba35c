diff --git a/model/dfe_model.py b/model/dfe_model.py
--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -109,6 +109,7 @@
 class Settings:
     qam: int = 0
     freeze: bool = False
+    blind: bool = False
     mu_ffe: int = 2
     mu_fbe: int = 2
     thresh: int = THRESH_RESET
@@ -125,7 +126,7 @@
 
     def write(self, addr, data):
         if addr == ADDR_CTRL:
-            self.ctrl = data & 0x0007
+            self.ctrl = data & 0x000F
         elif addr == ADDR_STEP:
             self.step = data & 0x00FF
         elif addr == ADDR_THRESH:
@@ -148,6 +149,7 @@
         return Settings(
             qam=self.ctrl & 3,
             freeze=bool(self.ctrl & 4),
+            blind=bool(self.ctrl & 8),
             mu_ffe=self.step & 15,
             mu_fbe=(self.step >> 4) & 15,
             thresh=self.thresh,
@@ -307,6 +309,11 @@
         return Symbol((z[0], z[1]), (k_re, k_im), error_out)
 
     def track_power(self, n, edd_re, edd_im, settings):
+        if settings.blind:
+            self.power = POWER_RESET
+            self.mode.append(BLIND)
+            return
+
         pw = min((edd_re * edd_re + edd_im * edd_im) >> 14, 65535)
         self.power = self.power + (((pw << 8) - self.power) >> 8)
 
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import random
+from dataclasses import replace
 
 import pytest
 
@@ -7,7 +8,7 @@
 from channel import Channel, qam_indices, qam_values
 from dfe_model import (
     ADDR_CTRL, ADDR_POWER, ADDR_STATUS, ADDR_STEP, ADDR_THRESH, BLIND, CURSOR, DECISION_DIRECTED,
-    FEEDBACK_TAPS, Core, Event, RegisterFile, Settings, Symbol, conjugate_delta, direct_delta,
+    FEEDBACK_TAPS, POWER_RESET, Core, Event, RegisterFile, Settings, Symbol, conjugate_delta, direct_delta,
     quantize, run, sat, slice_part, step_terms, tap_map,
 )
 
@@ -97,9 +98,9 @@
     registers.write(ADDR_STEP, 0xFFFF)
     registers.write(0x3, 0x1234)
     registers.write(ADDR_POWER, 0x0000)
-    assert registers.read(ADDR_CTRL, core) == 0x0007
+    assert registers.read(ADDR_CTRL, core) == 0x000F
     assert registers.read(ADDR_STEP, core) == 0x00FF
-    assert registers.settings() == Settings(qam=3, freeze=True, mu_ffe=15, mu_fbe=15, thresh=0x0300)
+    assert registers.settings() == Settings(qam=3, freeze=True, blind=True, mu_ffe=15, mu_fbe=15, thresh=0x0300)
     registers.reset()
     assert registers.settings() == Settings()
 
@@ -229,7 +230,10 @@
         pw = min((e_dd[0] ** 2 + e_dd[1] ** 2) >> 14, 65535)
         power += ((pw << 8) - power) >> 8
         mode = modes[n]
-        if mode == BLIND and power < slot.thresh << 8:
+        if slot.blind:
+            power = (1 << 24) - 1
+            modes[n + 1] = BLIND
+        elif mode == BLIND and power < slot.thresh << 8:
             modes[n + 1] = DECISION_DIRECTED
         elif mode == DECISION_DIRECTED and power >= slot.thresh << 9:
             modes[n + 1] = BLIND
@@ -286,6 +290,112 @@
     assert [(s.z, s.index, s.error_out) for s in result.symbols] == expected
 
 
+@pytest.mark.parametrize("lanes", [3, 4])
+def test_slot_model_matches_symbol_reference_with_blind(lanes):
+    rng = random.Random(30 + lanes)
+    indices = qam_indices(rng, 2, 700)
+    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, 0.1j), (5, 0.05)], gain=0.95, phase_deg=4, iq_gain=0.05,
+                      snr_db=30)
+    samples = channel.receive(qam_values(indices, 2), CURSOR[lanes], 8)
+    events = [
+        Event(0, Event.WRITE, ADDR_STEP, 0x0010),
+        Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
+        Event(150, Event.WRITE, ADDR_CTRL, 0x0008),
+        Event(151, Event.WRITE, ADDR_CTRL, 0x0000),
+        Event(250, Event.WRITE, ADDR_CTRL, 0x0008),
+        Event(300, Event.WRITE, ADDR_CTRL, 0x000C),
+        Event(340, Event.WRITE, ADDR_CTRL, 0x0004),
+        Event(400, Event.WRITE, ADDR_CTRL, 0x0000),
+        Event(450, Event.WRITE, ADDR_THRESH, 0x0000),
+        Event(450, Event.WRITE, ADDR_CTRL, 0x0008),
+        Event(500, Event.WRITE, ADDR_CTRL, 0x0000),
+        Event(560, Event.WRITE, ADDR_THRESH, 0xFFFF),
+    ]
+    expected = reference(samples, events, lanes)
+    result = run(samples, events, lanes)
+    assert [(s.z, s.index, s.error_out) for s in result.symbols] == expected
+
+
+# forced blind mode
+
+def forced_blind(lanes, events, pairs=400, seed=40):
+    rng = random.Random(seed)
+    indices = qam_indices(rng, 2, pairs)
+    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, 0.1j), (5, 0.05)], gain=0.95, phase_deg=4, iq_gain=0.05,
+                      snr_db=30)
+    samples = channel.receive(qam_values(indices, 2), CURSOR[lanes], seed + 1)
+    core = Core(lanes)
+    registers = RegisterFile()
+    trace = []
+    for m in range(pairs):
+        for event in events:
+            if event.pair == m:
+                registers.write(event.addr, event.data)
+        core.run_slot(samples[2 * m], samples[2 * m + 1], registers.settings())
+        trace.append((core.power, core.mode[-1], core.w_re[:], core.w_im[:], core.v_re[:] + core.v_im[:],
+                      core.b_re[1:] + core.b_im[1:] + core.c_re[1:] + core.c_im[1:]))
+    return core, trace
+
+
+# trace[m] is the state after slot m: P after symbol m - 1, mode(m), and the taps for symbol m + 1
+@pytest.mark.parametrize("lanes", [3, 4])
+def test_blind_forces_power_and_mode_from_its_slot(lanes):
+    taken = 200
+    core, trace = forced_blind(lanes, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
+                                       Event(taken, Event.WRITE, ADDR_CTRL, 0x0008)])
+    assert core.mode[1] == DECISION_DIRECTED
+    assert all(core.mode[n] == DECISION_DIRECTED for n in range(1, taken))
+    assert trace[taken - 1][0] < POWER_RESET
+    assert all(trace[m][0] == POWER_RESET and trace[m][1] == BLIND for m in range(taken, 400))
+
+    # e(taken) is the first blind error, used by the updates of slots taken + 2 and taken + 3
+    assert any(trace[taken + 1][4]) and any(trace[taken + 2][5])
+    assert not any(trace[taken + 2][4]) and not any(trace[taken + 3][5])
+    assert all(not any(trace[m][4]) and not any(trace[m][5]) for m in range(taken + 3, 400))
+    assert trace[taken + 2][2] != trace[taken + 1][2] and trace[taken + 20][2] != trace[taken + 2][2]
+
+
+@pytest.mark.parametrize("lanes", [3, 4])
+def test_blind_with_freeze_keeps_direct_taps(lanes):
+    taken = 200
+    _, trace = forced_blind(lanes, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
+                                    Event(taken, Event.WRITE, ADDR_CTRL, 0x000C)])
+    assert any(trace[taken + 1][4]) and any(trace[taken + 2][5])
+    assert not any(trace[taken + 2][4]) and not any(trace[taken + 3][5])
+    assert all(trace[m][2:4] == trace[taken - 1][2:4] for m in range(taken, 400))
+
+
+def test_blind_cleared_restarts_the_average():
+    taken = 150
+    cleared = 180
+    core, trace = forced_blind(4, [Event(0, Event.WRITE, ADDR_THRESH, 0x0800),
+                                   Event(taken, Event.WRITE, ADDR_CTRL, 0x0008),
+                                   Event(cleared, Event.WRITE, ADDR_CTRL, 0x0000)], pairs=1600)
+    assert trace[cleared - 1][0] == POWER_RESET
+    assert trace[cleared][0] < POWER_RESET and trace[cleared][1] == BLIND
+    returned = next(m for m in range(cleared, 1600) if trace[m][1] == DECISION_DIRECTED)
+    assert trace[returned][0] < 0x0800 << 8 <= trace[returned - 1][0]
+    assert not any(trace[returned + 1][4]) and any(trace[returned + 2][4])
+
+
+def test_blind_wins_against_the_threshold():
+    result = run(random_samples(2 * 50, 6, amplitude=100), [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF)], 4)
+    assert result.modes[1] == DECISION_DIRECTED
+    result = run(random_samples(2 * 50, 6, amplitude=100), [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
+                                                            Event(1, Event.WRITE, ADDR_CTRL, 0x0008)], 4)
+    assert result.modes[1] == BLIND and result.power[2] == 0xFFFF and result.status[2] == 0x0004
+    assert result.modes[:3] == [BLIND, BLIND, BLIND]
+
+
+def test_blind_set_and_cleared_between_two_pairs_never_applies():
+    samples = random_samples(2 * 300, 7, amplitude=300)
+    plain = run(samples, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF)], 4)
+    pulsed = run(samples, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF), Event(150, Event.WRITE, ADDR_CTRL, 0x0008),
+                           Event(150, Event.READ, ADDR_CTRL), Event(150, Event.WRITE, ADDR_CTRL, 0x0000)], 4)
+    assert pulsed.symbols == plain.symbols
+    assert [event.data for event in pulsed.events if event.kind == Event.READ] == [0x0008]
+
+
 # committed vectors
 
 def committed_matches(name):
@@ -296,6 +406,7 @@
 
 def test_committed_case_matches_model():
     assert committed_matches("freeze_step")
+    assert committed_matches("blind_restart")
 
 
 def test_broken_model_is_caught(monkeypatch):
@@ -309,6 +420,19 @@
     assert not committed_matches("freeze_step")
 
 
+def test_unforced_power_is_caught(monkeypatch):
+    track_power = Core.track_power
+
+    def averaged(core, n, edd_re, edd_im, settings):
+        track_power(core, n, edd_re, edd_im, replace(settings, blind=False))
+        if settings.blind:
+            core.mode[-1] = BLIND
+
+    monkeypatch.setattr(Core, "track_power", averaged)
+    monkeypatch.setattr(gen_cases, "shown_from", lambda *arguments: 0)
+    assert not committed_matches("blind_threshold")
+
+
 def test_check_reports_an_edited_file(tmp_path, monkeypatch):
     for file in gen_cases.CASES.glob("cfg_reset.*"):
         (tmp_path / file.name).write_text(file.read_text())
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,11 +5,11 @@
 import sys
 import time
 from collections import Counter
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 from channel import Channel, qam_indices, qam_values
 from dfe_model import (
-    ADDR_CTRL, ADDR_POWER, ADDR_STATUS, ADDR_STEP, ADDR_THRESH, CURSOR, DECISION_DIRECTED, FEEDBACK_TAPS,
+    ADDR_CTRL, ADDR_POWER, ADDR_STATUS, ADDR_STEP, ADDR_THRESH, BLIND, CURSOR, DECISION_DIRECTED, FEEDBACK_TAPS,
     Core, Event, RegisterFile, run,
 )
 
@@ -43,6 +43,9 @@
     order_length: int = None
     raced_write: Event = None
     candidates: int = 1
+    follows: str = None
+    stalled_reads: bool = False
+    shown: list = field(default_factory=list)
 
 
 def transmit(segments, seed):
@@ -132,7 +135,7 @@
         # reset values, then back-to-back writes where the last one wins
         read(0, ADDR_CTRL), read(0, ADDR_STEP), read(0, ADDR_THRESH), read(0, ADDR_POWER),
         read(0, 0x5), read(0, 0xF),
-        write(0, ADDR_CTRL, 0x0003), write(0, ADDR_CTRL, 0xFFF8),
+        write(0, ADDR_CTRL, 0x0003), write(0, ADDR_CTRL, 0xFFF0),
         write(0, ADDR_STEP, 0x00FF), write(0, ADDR_STEP, 0x1200),
         write(0, ADDR_THRESH, 0x1234), write(0, ADDR_THRESH, 0x0800),
         read(0, ADDR_CTRL), read(0, ADDR_STEP), read(0, ADDR_THRESH),
@@ -214,7 +217,8 @@
     whole = channel_case("core_reset", channel, [(3, a_pairs + b_pairs)], [], lanes, 1700)
     a = Case("core_reset_a", whole.samples[:2 * a_pairs], events_a, whole.sent[:a_pairs], whole.delay,
              reset_after=300)
-    b = Case("core_reset_b", whole.samples[2 * a_pairs:], events_b, whole.sent[a_pairs:], whole.delay)
+    b = Case("core_reset_b", whole.samples[2 * a_pairs:], events_b, whole.sent[a_pairs:], whole.delay,
+             follows="core_reset_a")
     return a, b
 
 
@@ -230,6 +234,172 @@
     return channel_case("cfg_reset", channel, [(2, 1500)], events, lanes, 1800)
 
 
+# forced blind mode
+
+BLIND_CHANNEL = Channel(paths=[(2, 0.12 - 0.08j), (-2, 0.06j), (7, 0.05)], rolloff=0.3, gain=0.95,
+                        phase_deg=3, iq_gain=0.03, iq_phase_deg=2, snr_db=36)
+
+
+def snapshot(pair):
+    return [read(pair, ADDR_STATUS), read(pair, ADDR_POWER)]
+
+
+def snapshots(first, count):
+    return [event for pair in range(first, first + count) for event in snapshot(pair)]
+
+
+def first_mode(case, lanes, mode, after=0):
+    result = run(case.samples, case.events, lanes)
+    return next(n for n in range(after, len(result.modes)) if result.modes[n] == mode)
+
+
+def blind_restart(lanes):
+    # the transmitter changes to 256-QAM for the symbol that the last restart slices first
+    changed = 3800
+    _, delay = BLIND_CHANNEL.alignment(CURSOR[lanes])
+    case = channel_case("blind_restart", BLIND_CHANNEL, [(3, changed - 1 - delay), (4, 1600)], [], lanes, 3000)
+    case.events = [write(0, ADDR_CTRL, 0x0001), write(0, ADDR_STEP, 0x0000), write(0, ADDR_THRESH, 0x0800)]
+    dd = first_mode(case, lanes, DECISION_DIRECTED)
+
+    # set and cleared again while the stream is stopped
+    pulse = dd + 300
+    case.events += snapshot(pulse) + [write(pulse, ADDR_CTRL, 0x0009), read(pulse, ADDR_CTRL),
+                                      write(pulse, ADDR_CTRL, 0x0001), read(pulse, ADDR_CTRL)]
+    case.events += snapshots(pulse + 1, 2)
+
+    # held across the stop, then across a second stop, and cleared
+    taken = pulse + 100
+    case.events += snapshot(taken) + [write(taken, ADDR_CTRL, 0x0009), read(taken, ADDR_CTRL)]
+    case.events += snapshots(taken + 1, 3) + snapshot(taken + 20)
+    cleared = taken + 60
+    case.events += [write(cleared, ADDR_CTRL, 0x0001), read(cleared, ADDR_CTRL)] + snapshots(cleared + 1, 2)
+    back = first_mode(case, lanes, DECISION_DIRECTED, cleared + 1)
+    case.events += snapshots(back, 3)
+
+    # with freeze, then freeze alone until decision-directed mode returns
+    frozen = back + 200
+    case.events += [write(frozen, ADDR_CTRL, 0x000D), read(frozen, ADDR_CTRL)] + snapshots(frozen + 1, 2)
+    thawed = frozen + 60
+    case.events += [write(thawed, ADDR_CTRL, 0x0005), read(thawed, ADDR_CTRL)]
+    back = first_mode(case, lanes, DECISION_DIRECTED, thawed + 1)
+    case.events += snapshots(back, 3) + [write(back + 100, ADDR_CTRL, 0x0001)]
+
+    # with a new order in the same write
+    if back + 300 > changed:
+        raise RuntimeError("blind_restart: decision-directed mode returns too late for the change of order")
+    case.events += snapshot(changed) + [write(changed, ADDR_CTRL, 0x000A), read(changed, ADDR_CTRL)]
+    case.events += snapshots(changed + 1, 2)
+    case.events += [write(changed + 60, ADDR_CTRL, 0x0002)]
+    back = first_mode(case, lanes, DECISION_DIRECTED, changed + 61)
+
+    pairs = back + 200
+    case.samples = case.samples[:2 * pairs]
+    case.sent = case.sent[:pairs]
+    case.stalled_reads = True
+    case.shown = [("pulse", pulse), ("late", taken), ("conjugate", taken), ("feedback", taken), ("direct", taken),
+                  ("power", taken), ("freeze", frozen), ("conjugate", frozen), ("feedback", frozen),
+                  ("early", changed), ("late", changed)]
+    return case
+
+
+def blind_threshold(lanes):
+    case = channel_case("blind_threshold", BLIND_CHANNEL, [(3, 4000)], [], lanes, 3100)
+    case.events = [write(0, ADDR_CTRL, 0x0001), write(0, ADDR_STEP, 0x0000), write(0, ADDR_THRESH, 0x0800)]
+
+    # taken in the slot in which the average would bring decision-directed mode
+    switch = first_mode(case, lanes, DECISION_DIRECTED)
+    case.events += snapshot(switch) + [write(switch, ADDR_CTRL, 0x0009)] + snapshots(switch + 1, 3)
+    cleared = switch + 30
+    case.events += [write(cleared, ADDR_CTRL, 0x0001)]
+    back = first_mode(case, lanes, DECISION_DIRECTED, cleared + 1)
+
+    # taken with a threshold that returns to blind mode in the same slot
+    lowered = back + 300
+    case.events += snapshot(lowered) + [write(lowered, ADDR_THRESH, 0x0004), write(lowered, ADDR_CTRL, 0x0009)]
+    case.events += snapshots(lowered + 1, 3)
+    restored = lowered + 30
+    case.events += [write(restored, ADDR_THRESH, 0x0800), write(restored, ADDR_CTRL, 0x0001)]
+    case.events += snapshots(restored + 1, 3)
+    back = first_mode(case, lanes, DECISION_DIRECTED, restored + 1)
+
+    pairs = back + 200
+    case.samples = case.samples[:2 * pairs]
+    case.sent = case.sent[:pairs]
+    case.stalled_reads = True
+    case.shown = [("late", switch), ("power", switch), ("late", lowered), ("power", lowered)]
+    return case
+
+
+def blind_core_reset(lanes):
+    a_pairs = 1500
+    b_pairs = 400
+    whole = channel_case("blind_core_reset", BLIND_CHANNEL, [(3, a_pairs + b_pairs)], [], lanes, 3200)
+    a = Case("blind_core_reset_a", whole.samples[:2 * a_pairs], [], whole.sent[:a_pairs], whole.delay)
+    a.events = [write(0, ADDR_CTRL, 0x0001), write(0, ADDR_STEP, 0x0000), write(0, ADDR_THRESH, 0x0800)]
+    dd = first_mode(a, lanes, DECISION_DIRECTED)
+
+    # the threshold that b starts with takes decision-directed mode after one symbol, unless blind is set
+    a.events += [write(dd + 100, ADDR_THRESH, 0xFFFF), write(dd + 100, ADDR_CTRL, 0x0009), read(dd + 100, ADDR_CTRL)]
+    a.events += snapshots(dd + 101, 2)
+
+    # the testbench resets the core 24 pairs after the last event
+    a.reset_after = dd + 126
+    a.samples = a.samples[:2 * (a.reset_after + 8)]
+    a.sent = a.sent[:a.reset_after + 8]
+    a.stalled_reads = True
+    a.shown = [("late", dd + 100)]
+
+    b = Case("blind_core_reset_b", whole.samples[2 * a_pairs:], [], whole.sent[a_pairs:], whole.delay,
+             follows="blind_core_reset_a")
+    # the testbench sends the first pair as soon as the core reset ends, and the first core access comes after
+    # two run slots, so that only the reload brings blind into the slot that slices symbol 0
+    b.events = [read(1, ADDR_CTRL), read(1, ADDR_THRESH)] + snapshots(2, 4)
+    b.events += [write(200, ADDR_CTRL, 0x0001), read(200, ADDR_CTRL)] + snapshots(201, 3)
+    b.stalled_reads = True
+    b.shown = [("dropped", 0)]
+    return a, b
+
+
+def blind_cfg_reset(lanes):
+    channel = Channel(paths=[(2, 0.1 + 0.05j), (-2, 0.05j), (5, -0.05)], rolloff=0.3, gain=0.95,
+                      phase_deg=3, iq_gain=0.03, iq_phase_deg=1, snr_db=31)
+    case = channel_case("blind_cfg_reset", channel, [(2, 4000)], [], lanes, 3300)
+    case.events = [write(0, ADDR_CTRL, 0x0000), write(0, ADDR_STEP, 0x0000), write(0, ADDR_THRESH, 0x0800)]
+    dd = first_mode(case, lanes, DECISION_DIRECTED)
+
+    # the reset clears the held blind while the core runs on with it
+    taken = dd + 200
+    case.events += snapshot(taken) + [write(taken, ADDR_CTRL, 0x0008), read(taken, ADDR_CTRL)]
+    case.events += snapshots(taken + 1, 2)
+    first = taken + 100
+    case.events += [cfg_reset(first), read(first, ADDR_CTRL), write(first, ADDR_STEP, 0x0000),
+                    write(first, ADDR_THRESH, 0x0800)] + snapshots(first + 1, 3)
+    back = first_mode(case, lanes, DECISION_DIRECTED, first + 1)
+    case.events += snapshots(back, 3)
+
+    pairs = back + 200
+    case.samples = case.samples[:2 * pairs]
+    case.sent = case.sent[:pairs]
+    case.stalled_reads = True
+    case.shown = [("flipped", first)]
+    return case
+
+
+def blind_gaps(lanes):
+    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, -0.1j), (5, 0.1)], rolloff=0.25, gain=0.9,
+                      phase_deg=8, iq_gain=0.05, iq_phase_deg=3, snr_db=28)
+    case = channel_case("blind_gaps", channel, [(2, 4000)], [], lanes, 3400)
+    case.events = [write(0, ADDR_STEP, 0x0000), write(0, ADDR_THRESH, 0x0800)]
+    dd = first_mode(case, lanes, DECISION_DIRECTED)
+    case.events += [write(dd + 100, ADDR_CTRL, 0x0008), write(dd + 100, ADDR_CTRL, 0x0000),
+                    write(dd + 200, ADDR_CTRL, 0x0008), write(dd + 260, ADDR_CTRL, 0x0000)]
+    back = first_mode(case, lanes, DECISION_DIRECTED, dd + 261)
+    case.events += [write(back + 150, ADDR_CTRL, 0x0008), write(back + 151, ADDR_CTRL, 0x0000)]
+    if back + 151 > 3800:
+        raise RuntimeError("blind_gaps: decision-directed mode returns too late for the last toggle")
+    return case
+
+
 # A setting written while the stream runs is taken at a slot boundary that the testbench does not
 # choose. Each case holds one expected output for every slot in which the raced write may land, and
 # the testbench looks for the one that its outputs match.
@@ -261,6 +431,11 @@
     ]
 
 
+def race_forced_blind(lanes):
+    return race_case("race_forced_blind", lanes, [(ADDR_CTRL, 0x0000), (ADDR_STEP, 0x0000), (ADDR_THRESH, 0xFFFF)],
+                     (ADDR_CTRL, 0x0008), 3500)
+
+
 def race_lines(case, lanes):
     header = [HEADER, f"// {case.name}, LANES {lanes}, {len(case.samples) // 2} pairs, "
               f"{case.candidates} expected outputs for the raced write from pair {case.raced_write.pair}"]
@@ -532,6 +707,90 @@
     return power and status
 
 
+# a blind case must show each rule that it names: the model with that rule left out from slot
+# first on must give other outputs
+class LeftOut(Core):
+    def __init__(self, lanes, rule, first):
+        self.rule = rule
+        self.first = first
+        self.spiked = False
+        super().__init__(lanes)
+
+    def active(self):
+        return self.slot >= self.first
+
+    # the direct taps back to the center spike, as a core reset would leave them
+    def run_slot(self, sample_even, sample_odd, settings):
+        if self.rule == "direct" and settings.blind and self.active() and not self.spiked:
+            self.w_re = [0] * self.direct_count
+            self.w_im = [0] * self.direct_count
+            self.w_re[self.cursor] = 1 << 18
+            self.spiked = True
+        return super().run_slot(sample_even, sample_odd, settings)
+
+    def track_power(self, n, edd_re, edd_im, settings):
+        if self.rule == "early" and settings.blind and self.active():
+            self.mode[n] = BLIND
+        if self.rule == "power" and settings.blind and self.active():
+            super().track_power(n, edd_re, edd_im, replace(settings, blind=False))
+            self.mode[-1] = BLIND
+        else:
+            super().track_power(n, edd_re, edd_im, settings)
+
+    def update_ffe(self, m, settings):
+        kept = self.v_re[:], self.v_im[:]
+        blind = m >= 2 and self.mode[m - 2] == BLIND
+        if self.rule == "freeze" and blind and self.active():
+            settings = replace(settings, freeze=False)
+        super().update_ffe(m, settings)
+        if self.rule == "conjugate" and blind and self.active():
+            self.v_re, self.v_im = kept
+
+    def update_feedback(self, m, settings):
+        if self.rule == "feedback" and m >= 3 and self.mode[m - 3] == BLIND and self.active():
+            return
+        super().update_feedback(m, settings)
+
+
+def left_out_settings(settings, rule, first):
+    changed = list(settings)
+    if rule == "late":
+        for m in range(first, len(settings)):
+            changed[m] = replace(settings[m], blind=settings[m - 1].blind)
+    elif rule == "pulse":
+        changed[first] = replace(settings[first], blind=True)
+    elif rule == "dropped":
+        for m in range(first, first + 2):
+            changed[m] = replace(settings[m], blind=False)
+    elif rule == "flipped":
+        m = first
+        while m < len(settings) and settings[m] == settings[first]:
+            changed[m] = replace(settings[m], blind=not settings[m].blind)
+            m += 1
+    return changed
+
+
+def shown_from(case, result, lanes, rule, first):
+    core = LeftOut(lanes, rule, first)
+    for m, settings in enumerate(left_out_settings(result.settings, rule, first)):
+        symbol = core.run_slot(case.samples[2 * m], case.samples[2 * m + 1], settings)
+        if symbol is not None and symbol != result.symbols[m - 1]:
+            return m - 1
+    return None
+
+
+# a read with the stream stopped before pair m sees the core after run slot m - 1, which has
+# counted one symbol fewer than the model after that slot
+def stalled_reads(result):
+    events = []
+    for event in result.events:
+        if event.kind == Event.READ and event.addr in (ADDR_STATUS, ADDR_POWER):
+            view = result.status if event.addr == ADDR_STATUS else result.power
+            event = Event(event.pair, Event.READ, event.addr, view[max(event.pair - 1, 0)])
+        events.append(event)
+    return events
+
+
 def settle_reads(case, lanes):
     result = run(case.samples, case.events, lanes, copy_registers(case.registers))
     for target in case.settled_reads:
@@ -573,7 +832,7 @@
     return core.rails
 
 
-def report(case, result, rails, seconds):
+def report(case, result, rails, seconds, shown=()):
     symbols = len(result.symbols)
     line = [f"{case.name:13s} pairs {len(case.samples) // 2:5d}", f"events {len(case.events):3d}"]
     line.append("switches " + (", ".join(f"{kind} at symbol {n}" for n, kind in switches(result)) or "none"))
@@ -594,6 +853,8 @@
     if rails:
         line.append("clipped updates " + " ".join(f"{section} {sign}{rails[section, sign]}"
                                                   for section in ("ffe", "feedback") for sign in "+-"))
+    if shown:
+        line.append("shown (rule slot:symbol) " + " ".join(shown))
     print("  ".join(line) + f"  ({seconds:.1f} s)")
 
 
@@ -628,12 +889,16 @@
     cases += list(core_reset(lanes))
     cases += [cfg_reset_case(lanes), fullscale(lanes)]
     cases += races(lanes)
+    cases += [blind_restart(lanes), blind_threshold(lanes)]
+    cases += list(blind_core_reset(lanes))
+    cases += [blind_cfg_reset(lanes), blind_gaps(lanes), race_forced_blind(lanes)]
     wanted = set(only or [case.name for case in cases])
-    if "core_reset_b" in wanted:
-        wanted.add("core_reset_a")
+    for case in cases:
+        if case.follows and case.name in wanted:
+            wanted.add(case.follows)
 
     files = {}
-    held = None
+    held = {}
     for case in cases:
         if case.name not in wanted:
             continue
@@ -644,20 +909,28 @@
             continue
 
         # segment b starts from the settings that segment a left in the register file
-        if case.name == "core_reset_b":
-            case.registers = held
+        if case.follows:
+            case.registers = held[case.follows]
 
         if case.settled_reads or case.raced_reads:
             settle_reads(case, lanes)
         result = run(case.samples, case.events, lanes, copy_registers(case.registers))
+        if case.stalled_reads:
+            result.events = stalled_reads(result)
         for event in result.events:
-            if event.kind == Event.READ and event.addr in (ADDR_STATUS, ADDR_POWER):
+            if event.kind == Event.READ and event.addr in (ADDR_STATUS, ADDR_POWER) and not case.stalled_reads:
                 if not stable(result, event.pair, event.addr):
                     raise RuntimeError(f"{case.name}: read of {event.addr:#x} at pair {event.pair} is not settled")
-        if case.name == "core_reset_a":
-            held = result.registers
+        held[case.name] = result.registers
+
+        shown = []
+        for rule, first in case.shown:
+            symbol = shown_from(case, result, lanes, rule, first)
+            if symbol is None:
+                raise RuntimeError(f"{case.name}: no output shows the {rule} rule from slot {first}")
+            shown.append(f"{rule} {first}:{symbol}")
 
-        report(case, result, coefficient_rails(case, result, lanes), time.time() - started)
+        report(case, result, coefficient_rails(case, result, lanes), time.time() - started, shown)
         files.update(hex_lines(case, result, lanes))
     return files
 
