diff -ruN a/model/ipm_model.py b/model/ipm_model.py
--- a/model/ipm_model.py
+++ b/model/ipm_model.py
@@ -2,6 +2,7 @@
 # ipm_model.py : system model of the injection phase monitor
 # ============================================================================
 
+import copy
 import os
 import sys
 
@@ -33,6 +34,7 @@
 REG_SLOTS_LAST     = 0x058
 REG_SLOTS_MIN      = 0x05C
 REG_ACTIVE         = 0x060
+REG_LAST_INJECTION = 0x064
 REG_CONTEXT_BASE   = 0x100
 REG_FILL_BASE      = 0x800
 
@@ -47,6 +49,8 @@
 }
 
 CTRL_CLEAR        = 3
+CTRL_VETO_FORCE   = 4
+CTRL_VETO_MASK    = 5
 
 ST_DECISION_LATE  = 1
 ST_ALLOC_FAIL     = 2
@@ -57,6 +61,9 @@
 # is first used for slot 324 of turn t-1.
 SHADOW_FIRST_SLOT = frontend.SLOTS - frontend.DECISION_OFFSET + 2
 
+# LAST_INJECTION and CNT_INJECTIONS are loaded at E(s+9)
+LANDING_OFFSET = frontend.WRITEBACK_OFFSET
+
 
 def fill_word(reference, fit_enable, armed):
     return (reference & 0x3FFF) | int(fit_enable) << 14 | int(armed) << 15
@@ -72,6 +79,11 @@
     acts on "write" (register), "fill" (host fields of one slot) and "reset"
     with the bclk bit set. Other events leave the model unchanged and are
     covered by skip windows and loose records.
+
+    late lists (turn, first, last) slot ranges decided without an estimate,
+    and unsure the ranges whose outcome is not fixed and which must decide
+    alike either way. release "1.2" marks a run of the veto controls and
+    LAST_INJECTION.
     """
 
     def __init__(self, name, seed, turns, contexts=48):
@@ -97,6 +109,11 @@
         self.record_count = None
         self.dropped = None
         self.views = []
+        self.late = []
+        self.unsure = []
+        self.release = "1.1"
+        self.last_reads = []
+        self.last_probes = []
 
     def register(self, address, value):
         self.setup.append((address, value))
@@ -117,6 +134,9 @@
         self.charges = {}
         self.active = 0
         self.cleared = False
+        self.late = {}
+        self.passes = {}
+        self.history = []
 
 
 def shadow(registers):
@@ -155,6 +175,7 @@
         if action == "write" and values[0] == REG_CTRL:
             if values[1] & 1 << CTRL_CLEAR:
                 clears.add(turn)
+                result.history.append((turn * frontend.SLOTS + slot, None))
             writes.setdefault(turn + 1, []).append((values[0], values[1] & ~(1 << CTRL_CLEAR)))
         elif action == "write":
             writes.setdefault(turn + 1, []).append((values[0], values[1]))
@@ -162,6 +183,7 @@
             host.setdefault(turn + 1, []).append((values[0], values[1]))
         elif action == "reset" and values[0] & 1:
             resets[turn] = slot
+            result.history.append((turn * frontend.SLOTS + slot, None))
         elif action == "reload":
             for target, word in (scenario.refill or scenario.fill).items():
                 host.setdefault(turn + 3, []).append((target, word))
@@ -175,6 +197,13 @@
             loads[turn] = shadow(state)
         return loads[turn]
 
+    late = set()
+    for turn, first, last in scenario.late:
+        late.update((turn, slot) for slot in range(first, last + 1))
+    unsure = set()
+    for turn, first, last in scenario.unsure:
+        unsure.update((turn, slot) for slot in range(first, last + 1))
+
     invalid = set()
     for turn, slot, count in scenario.invalid:
         for index in range(count):
@@ -215,13 +244,27 @@
             estimate = frontend.Estimate(sample_valid=valid, charge=charge, derivative=derivative)
             result.charges[(turn, slot)] = charge
             gate = turn in gates and slot < 300
+            if (turn, slot) in late:
+                estimate = None
+            if (turn, slot) in unsure:
+                missing = frontend.detector_slot_step(fill[slot], None, settings["config"],
+                                                      copy.deepcopy(contexts), slot, turn, gate)
+            result.passes[(turn, slot)] = fill[slot]
             outcome = frontend.detector_slot_step(fill[slot], estimate, settings["config"], contexts,
                                                   slot, turn, gate)
+            if (turn, slot) in unsure and (missing.word, missing.injection) != (outcome.word, outcome.injection):
+                raise ValueError(f"{scenario.name}: slot {slot} of turn {turn} decides apart with and "
+                                 f"without an estimate")
             fill[slot] = outcome.word
             if outcome.veto:
                 result.veto.setdefault(slot, []).append(turn)
+            if outcome.late:
+                result.late.setdefault(slot, []).append(turn)
+                status |= 1 << ST_DECISION_LATE
             if outcome.injection:
                 counters["injections"] += 1
+                value = 1 << 31 | slot << 16 | frontend.clip_charge(charge)
+                result.history.append((turn * frontend.SLOTS + slot + LANDING_OFFSET, value))
             if outcome.alloc_fail:
                 counters["alloc_fail"] += 1
                 status |= 1 << ST_ALLOC_FAIL
@@ -271,3 +314,28 @@
     result.active = contexts.active_count()
     result.cleared = bool(clears)
     return result
+
+
+# ----------------------------------------------------------------------------
+# LAST_INJECTION and CNT_INJECTIONS
+# ----------------------------------------------------------------------------
+def injection_registers(result, crossing):
+    """LAST_INJECTION and CNT_INJECTIONS after `crossing`, counted from beam turn 0.
+
+    A clear or a bclk reset is placed at the crossing of its event, and an
+    injection at the edge that loads it.
+    """
+    last, count = 0, 0
+    for when, value in sorted(result.history, key=lambda item: item[0]):
+        if when > crossing:
+            break
+        if value is None:
+            last, count = 0, 0
+        else:
+            last, count = value, count + 1
+    return last, count
+
+
+def changes_near(result, crossing, before, after):
+    """Changes of LAST_INJECTION from `before` crossings ahead of `crossing` to `after` past it."""
+    return [when for when, _ in result.history if crossing - before <= when <= crossing + after]
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -20,12 +20,24 @@
 ENABLE = 0x1
 TRIGGER_GATE = 0x2
 FIT_ENABLE = 0x4
+CLEAR = 1 << model.CTRL_CLEAR
+VETO_FORCE = 1 << model.CTRL_VETO_FORCE
+VETO_MASK = 1 << model.CTRL_VETO_MASK
 
 # Reset domains, one bit each
 BCLK, ACLK, ADC, DCLK = 1, 2, 4, 8
 
 RECORD_EXACT, RECORD_OPTIONAL, RECORD_LOOSE = 0, 1, 2
 
+# Slots around an adc_clk reset whose decision may or may not be late, from
+# UNSURE_BEFORE slots ahead of its crossing to UNSURE_AFTER past it
+UNSURE_BEFORE = 10
+UNSURE_AFTER = 4
+
+# No LAST_INJECTION change may come this close to a planned read
+READ_CLEARANCE = 12
+READ_SETTLE = 40
+
 
 # ============================================================================
 # Scenario building
@@ -118,6 +130,35 @@
     return words
 
 
+def inject_plain(scenario, generator, turn, slots):
+    """New bunches in empty armed slots without fit enable."""
+    for slot in slots:
+        first, second = oscillator(generator)
+        scenario.bunches[slot] = (generator.randint(-80, 80), first, second)
+        scenario.injections.append((turn, slot, generator.randint(200, 420), generator.randint(-300, 300)))
+        scenario.fill[slot] = model.fill_word(0, False, True)
+
+
+def raise_reference(scenario, table, turn, slot):
+    """Reference written just ahead of the slot's pass, so the port is busy only briefly."""
+    word = model.fill_word(reference(table, slot, turn, scenario.turns), False, True)
+    scenario.event(turn, slot - 20, "fill", slot, word)
+
+
+def adc_reset(scenario, turn, slot, delay=2100):
+    """adc_clk reset alone. The rest of the turn is decided without an estimate."""
+    scenario.event(turn, slot, "reset", ADC, delay, 1)
+    scenario.unsure.append((turn, slot - UNSURE_BEFORE, slot + UNSURE_AFTER))
+    scenario.late.append((turn, slot + UNSURE_AFTER + 1, frontend.SLOTS - 1))
+
+
+def control(scenario, turn, slot, value, read_back=True):
+    """CTRL write in mid-turn, read back whole once it is answered."""
+    scenario.event(turn, slot, "write", model.REG_CTRL, value)
+    if read_back:
+        scenario.event(turn, slot + 15, "read", model.REG_CTRL, value & ~CLEAR, 0xFFFFFFFF)
+
+
 # ============================================================================
 # Runs
 # ============================================================================
@@ -420,6 +461,158 @@
     return scenario
 
 
+def veto_controls():
+    generator = random.Random(21)
+    scenario = Scenario("veto_controls", 0x5EED000B, 44, CONTEXTS)
+    scenario.release = "1.2"
+    configure(scenario, 16, veto_turns=6, ctrl=ENABLE)
+
+    # Slots 100 to 139 carry bunches with no reference, so each is detected
+    # again whenever its veto runs out and the block is vetoed in every turn
+    store(scenario, generator, range(100, 140))
+    for slot in range(100, 140):
+        scenario.fill[slot] = model.fill_word(0, False, True)
+    inject_plain(scenario, generator, 2, [280])
+    inject_plain(scenario, generator, 6, [200, 231])
+    inject_plain(scenario, generator, 7, [262, 293])
+    inject_plain(scenario, generator, 9, [300])
+    inject_plain(scenario, generator, 16, [310])
+    inject_plain(scenario, generator, 20, [150])
+    table = charges(scenario)
+    for turn, slot in ((4, 280), (8, 200), (8, 231), (9, 262), (9, 293), (11, 300), (19, 310), (22, 150)):
+        raise_reference(scenario, table, turn, slot)
+
+    # Force set and cleared over empty slots, mask set and cleared inside
+    # the vetoed block, while an injection in slot 280 runs under force
+    control(scenario, 2, 250, ENABLE | VETO_FORCE)
+    control(scenario, 3, 60, ENABLE)
+    control(scenario, 4, 120, ENABLE | VETO_MASK)
+    control(scenario, 5, 130, ENABLE)
+
+    # Mask changes whose first slot falls one before, on and one after the
+    # slot of an injection (write handshake at E(s+6), E(s+7) and E(s+8))
+    control(scenario, 6, 202, ENABLE | VETO_MASK, read_back=False)
+    control(scenario, 6, 233, ENABLE, read_back=False)
+    control(scenario, 7, 265, ENABLE | VETO_MASK, read_back=False)
+    control(scenario, 7, 296, ENABLE, read_back=False)
+
+    # Mask over running veto turns: slot 300 is vetoed again after the
+    # clear, slot 310 runs out while masked and is not vetoed again
+    control(scenario, 10, 20, ENABLE | VETO_MASK)
+    control(scenario, 12, 100, ENABLE)
+    control(scenario, 17, 5, ENABLE | VETO_MASK)
+    scenario.event(18, 290, "read", model.REG_FILL_BASE + 4 * 310, "passes", 0xFF800000)
+    control(scenario, 20, 153, ENABLE | VETO_FORCE | VETO_MASK, read_back=False)
+    control(scenario, 20, 180, ENABLE | VETO_MASK)
+    scenario.last_reads.append((21, 100))
+    control(scenario, 23, 50, ENABLE)
+
+    # Both bits at once, then the mask alone
+    control(scenario, 24, 250, ENABLE | VETO_FORCE | VETO_MASK)
+    control(scenario, 25, 250, ENABLE | VETO_MASK)
+
+    # adc_clk reset with the mask set, then with both set. Late slots stay
+    # vetoed under the mask.
+    adc_reset(scenario, 28, 200)
+    scenario.event(29, 150, "read", model.REG_STATUS, 1 << model.ST_DECISION_LATE, 1 << model.ST_DECISION_LATE)
+    control(scenario, 30, 60, ENABLE | VETO_FORCE | VETO_MASK)
+    adc_reset(scenario, 30, 200)
+
+    # dclk reset alone with the force set
+    control(scenario, 31, 60, ENABLE | VETO_FORCE)
+    scenario.event(31, 150, "reset", DCLK, 1500, 1)
+
+    # aclk reset alone clears both bits over empty slots
+    control(scenario, 33, 40, ENABLE | VETO_FORCE | VETO_MASK)
+    scenario.event(33, 160, "reset", ACLK, 1200, 1)
+    scenario.event(33, 175, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
+    scenario.event(33, 185, "setup")
+    scenario.last_reads.append((34, 200))
+
+    # bclk reset alone with the force set: low through the sweep, then high
+    # before the next turn_marker
+    control(scenario, 35, 40, ENABLE | VETO_FORCE)
+    scenario.event(35, 200, "reset", BCLK, 2500, 1)
+    scenario.event(37, 20, "read", model.REG_CTRL, ENABLE | VETO_FORCE, 0xFFFFFFFF)
+    scenario.last_reads.append((37, 40))
+    control(scenario, 37, 100, ENABLE)
+
+    # Every reset together with both bits set
+    control(scenario, 38, 20, ENABLE | VETO_FORCE | VETO_MASK)
+    scenario.event(38, 100, "reset", BCLK | ACLK | ADC | DCLK, 1300, 1)
+    scenario.event(40, 50, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
+    scenario.last_reads.append((40, 60))
+
+    # The force with ENABLE low, after the run's last detection
+    control(scenario, 41, 150, VETO_FORCE)
+    control(scenario, 42, 150, 0)
+
+    scenario.skips = [(35, 36), (38, 39)]
+    scenario.status_expect = (0, STATUS_CHECKED)
+    return scenario
+
+
+def last_injection():
+    generator = random.Random(22)
+    scenario = Scenario("last_injection", 0x5EED000C, 30, CONTEXTS)
+    scenario.release = "1.2"
+    configure(scenario, 16, veto_turns=4, ctrl=ENABLE)
+    store(scenario, generator, range(260, 290), armed=range(260, 290, 3))
+
+    # One injection, then five in one turn and four in the next but one.
+    # A read started two to four slots after an injection has its handshake
+    # between E(s+6) and E(s+9), set by the offset and the slot's parity.
+    waves = {1: [50], 2: [21, 90, 161, 230, 301], 4: [41, 117, 188, 255], 7: [30], 10: [70], 13: [110],
+             19: [130], 23: [171], 24: [240]}
+    offsets = {90: 4, 161: 2, 117: 2, 255: 2, 30: 2, 110: 4}
+    for turn, slots in waves.items():
+        inject_plain(scenario, generator, turn, slots)
+        for slot in slots:
+            scenario.last_probes.append((turn, slot, offsets.get(slot, 3)))
+    table = charges(scenario)
+    arm_stored(scenario, table)
+    for slot in (50, 21, 90, 161, 230, 301):
+        raise_reference(scenario, table, 3, slot)
+    for slot in (41, 117, 188, 255):
+        raise_reference(scenario, table, 5, slot)
+    for turn, slot in ((8, 30), (11, 70), (24, 171), (25, 240)):
+        raise_reference(scenario, table, turn, slot)
+    scenario.last_reads += [(1, 100), (3, 110), (5, 10)]
+
+    # CTRL.CLEAR, then a write to the register, which changes nothing
+    scenario.event(6, 100, "write", model.REG_CTRL, ENABLE | CLEAR)
+    scenario.last_reads += [(6, 150), (7, 100)]
+    scenario.event(8, 100, "write", model.REG_LAST_INJECTION, 0xFFFFFFFF)
+    scenario.event(8, 130, "read", model.REG_CTRL, ENABLE, 0xFFFFFFFF)
+    scenario.last_reads.append((8, 120))
+
+    # Each reset alone, then all four together. Only a bclk reset clears it.
+    scenario.event(9, 100, "reset", ACLK, 1200, 1)
+    scenario.last_reads.append((9, 115))
+    scenario.event(9, 125, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
+    scenario.event(9, 140, "setup")
+    scenario.last_reads.append((10, 150))
+    adc_reset(scenario, 11, 200)
+    scenario.last_reads.append((12, 20))
+    scenario.event(12, 150, "reset", DCLK, 1500, 1)
+    scenario.last_reads += [(12, 170), (13, 200)]
+    scenario.event(14, 100, "reset", BCLK, 2500, 1)
+    scenario.last_reads.append((15, 150))
+    for slot in (130, 171, 240):
+        scenario.event(15, 200, "fill", slot, model.fill_word(0, False, True))
+    scenario.last_reads.append((19, 200))
+    scenario.event(20, 100, "reset", BCLK | ACLK | ADC | DCLK, 1300, 1)
+    scenario.event(20, 110, "setup")
+    scenario.last_reads.append((22, 20))
+    for slot in (171, 240):
+        scenario.event(22, 60, "fill", slot, model.fill_word(0, False, True))
+    scenario.last_reads += [(23, 250), (25, 10)]
+
+    scenario.skips = [(14, 15), (20, 21)]
+    scenario.status_expect = (0, STATUS_CHECKED)
+    return scenario
+
+
 def finish(scenario):
     """Detection off for the last turns, so that the counters stand still."""
     ctrl = dict(scenario.setup)[model.REG_CTRL]
@@ -428,6 +621,13 @@
 
 RUNS = [workload, train, slot_edges, fill_access, resets, adc_phase, backpressure, markers, config, capture]
 
+# Runs of release 1.2, written to their own folder
+ECO_RUNS = [veto_controls, last_injection]
+
+# Sticky bits compared at the end of the release 1.2 runs. SAMPLE_GAP is left
+# out because an adc_clk reset may or may not leave a gap.
+STATUS_CHECKED = 0x7E
+
 
 # ============================================================================
 # Case files
@@ -475,8 +675,38 @@
         scenario.event(turn, slot, "read", model.REG_CONTEXT_BASE + 4 * context, view, 0xF3FF01FF)
 
 
+def add_injection_reads(scenario, result):
+    """LAST_INJECTION and CNT_INJECTIONS reads, and reads in the cycle of a landing."""
+    for turn, slot in scenario.last_reads:
+        crossing = turn * frontend.SLOTS + slot
+        if model.changes_near(result, crossing, READ_CLEARANCE, READ_SETTLE):
+            raise ValueError(f"{scenario.name}: LAST_INJECTION changes near the read in turn {turn} slot {slot}")
+        last, count = model.injection_registers(result, crossing)
+        scenario.event(turn, slot, "read", model.REG_LAST_INJECTION, last, 0xFFFFFFFF)
+        scenario.event(turn, slot + 1, "read", model.REG_CNT_INJECTIONS, count, 0xFFFFFFFF)
+    for turn, slot, offset in scenario.last_probes:
+        landing = turn * frontend.SLOTS + slot + model.LANDING_OFFSET
+        if landing not in [when for when, value in result.history if value is not None]:
+            raise ValueError(f"{scenario.name}: no injection in turn {turn} slot {slot}")
+        if len(model.changes_near(result, landing, READ_SETTLE, READ_SETTLE)) != 1:
+            raise ValueError(f"{scenario.name}: another change near the landing in turn {turn} slot {slot}")
+        old = model.injection_registers(result, landing - 1)[0]
+        new = model.injection_registers(result, landing)[0]
+        start = turn * frontend.SLOTS + slot + offset
+        scenario.event(start // frontend.SLOTS, start % frontend.SLOTS, "lastread", turn, slot, old, new)
+
+
+def add_pass_reads(scenario, result):
+    """Fill-word reads that expect the word as the pass of their turn read it."""
+    for index, (turn, slot, action, *values) in enumerate(scenario.events):
+        if action == "read" and values[1] == "passes":
+            target = (values[0] - model.REG_FILL_BASE) // 4
+            scenario.events[index] = (turn, slot, action, values[0], result.passes[(turn, target)], values[2])
+
+
 def write_case(scenario, result, folder):
-    lines = [f"# Made by model/vectors.py for the {scenario.name} run. Remake with `make vectors`."]
+    remake = "make vectors" if scenario.release == "1.1" else "make eco1-vectors"
+    lines = [f"# Made by model/vectors.py for the {scenario.name} run. Remake with `{remake}`."]
     lines.append(f"turns {scenario.turns}")
     lines.append(f"contexts {scenario.contexts}")
     lines.append(f"window {scenario.window}")
@@ -498,9 +728,14 @@
         lines.append(" ".join(["at", str(turn), str(slot), action] + [str(value) for value in values]))
     for first, last in scenario.skips:
         lines.append(f"skip {first} {last}")
+    for turn, first, last in scenario.unsure:
+        lines.append(f"skipslots {turn} {first} {last}")
     for slot in sorted(result.veto):
         for first, last in intervals(result.veto[slot]):
             lines.append(f"veto {slot} {first} {last}")
+    for slot in sorted(result.late):
+        for first, last in intervals(result.late[slot]):
+            lines.append(f"late {slot} {first} {last}")
 
     # Records, kept or dropped as the run allows
     for record in sorted(result.records, key=lambda item: (item["close"], item["context"])):
@@ -531,6 +766,9 @@
     value, mask = scenario.status_expect or (status, scenario.status_mask)
     lines.append(f"expect {model.REG_STATUS:03x} {value:08x} {mask:08x}")
     lines.append(f"expect {model.REG_ACTIVE:03x} {result.active:08x} 0000007f")
+    if scenario.release != "1.1":
+        last, _ = model.injection_registers(result, (scenario.turns + 3) * frontend.SLOTS)
+        lines.append(f"expect {model.REG_LAST_INJECTION:03x} {last:08x} ffffffff")
 
     path = os.path.join(folder, f"{scenario.name}.case")
     with open(path, "w") as handle:
@@ -541,16 +779,18 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the expected results of the testbench runs.")
     parser.add_argument("--out", default="tests/cases")
-    parser.add_argument("runs", nargs="*")
+    parser.add_argument("runs", nargs="*", help="runs to write, by default those of release 1.1")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
-    for build in RUNS:
-        if arguments.runs and build.__name__ not in arguments.runs:
+    for build in RUNS + ECO_RUNS:
+        if build.__name__ not in arguments.runs and (arguments.runs or build in ECO_RUNS):
             continue
         scenario = build()
         finish(scenario)
         result = model.simulate(scenario)
         add_views(scenario, result)
+        add_injection_reads(scenario, result)
+        add_pass_reads(scenario, result)
         path = write_case(scenario, result, arguments.out)
         print(f"{path}: {len(result.records)} records, {result.counters['injections']} injections, "
               f"{result.counters['alloc_fail']} without context")
diff -ruN a/tb/ipm_tb.sv b/tb/ipm_tb.sv
--- a/tb/ipm_tb.sv
+++ b/tb/ipm_tb.sv
@@ -13,6 +13,7 @@
   // Run settings
   // ==========================================================================
   string   test;
+  string   cases;
   string   case_path;
   real     period_ns;
   longint  period_ps;
@@ -24,15 +25,21 @@
   // In the capture run scan_clk drives all four roots at the shift period
   localparam longint SCAN_PERIOD_PS = 40000;
 
+  // Release 1.2 register and CTRL bits
+  localparam logic [11:0] LAST_INJECTION_ADDRESS = 12'h064;
+  localparam int          VETO_FORCE_BIT         = 4;
+  localparam int          VETO_MASK_BIT          = 5;
+
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.005;
     if (!$value$plusargs("aclk_lag_ps=%d", aclk_lag_ps)) aclk_lag_ps = 500;
     if (!$value$plusargs("dclk_offset_ps=%d", dclk_offset_ps)) dclk_offset_ps = 3217;
     period_ps = longint'(period_ns * 1000.0);
     capture   = test == "capture";
     if (capture) period_ps = SCAN_PERIOD_PS;
-    case_path = {"tests/cases/", test, ".case"};
+    case_path = {cases, "/", test, ".case"};
     errors    = 0;
   end
 
@@ -299,6 +306,8 @@
   int           dropped_low;
   int           dropped_high;
   logic [SLOTS-1:0] veto_expected[];
+  logic [SLOTS-1:0] veto_late[];
+  logic [SLOTS-1:0] slot_skip[];
   bit           veto_skip[];
   event_t       events[$];
   record_t      expected_records[$];
@@ -347,9 +356,13 @@
           code = $sscanf(line, "%s %d", keyword, a);
           beam_turns = int'(a);
           veto_expected = new[beam_turns + 8];
+          veto_late     = new[beam_turns + 8];
+          slot_skip     = new[beam_turns + 8];
           veto_skip     = new[beam_turns + 8];
           foreach (veto_expected[t]) begin
             veto_expected[t] = '0;
+            veto_late[t]     = '0;
+            slot_skip[t]     = '0;
             veto_skip[t]     = 1'b0;
           end
         end
@@ -413,12 +426,32 @@
             end
           end
         end
+        "late": begin
+          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
+          for (longint t = b; t <= c; t++) begin
+            if (t < beam_turns + 8) begin
+              row = veto_late[t];
+              row[a] = 1'b1;
+              veto_late[t] = row;
+            end
+          end
+        end
         "skip": begin
           code = $sscanf(line, "%s %d %d", keyword, a, b);
           for (longint t = a; t <= b; t++) begin
             if (t >= 0 && t < beam_turns + 8) veto_skip[t] = 1'b1;
           end
         end
+        "skipslots": begin
+          code = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
+          if (a >= 0 && a < beam_turns + 8) begin
+            row = slot_skip[a];
+            for (longint s = b; s <= c; s++) begin
+              if (s >= 0 && s < SLOTS) row[s] = 1'b1;
+            end
+            slot_skip[a] = row;
+          end
+        end
         "record": begin
           code = $sscanf(line, "%s %d %d %d %h %h %h %h", keyword, a, b, c, d, e, f, g);
           record.close_turn = int'(a);
@@ -482,13 +515,20 @@
     return veto_expected[turn][slot_of(crossing)];
   endfunction
 
+  function automatic bit late_due(longint crossing);
+    int turn;
+    turn = turn_of(crossing);
+    if (turn < 0 || turn >= veto_late.size()) return 1'b0;
+    return veto_late[turn][slot_of(crossing)];
+  endfunction
+
   // The model covers three turns after the beam
   function automatic bit veto_unchecked(longint crossing);
     int turn;
     turn = turn_of(crossing);
     if (turn >= beam_turns + 3) return 1'b1;
     if (turn < 0) return 1'b0;
-    return veto_skip[turn];
+    return veto_skip[turn] || slot_skip[turn][slot_of(crossing)];
   endfunction
 
   // ==========================================================================
@@ -622,6 +662,54 @@
   end
 
   // ==========================================================================
+  // Veto controls
+  // ==========================================================================
+  // CTRL.VETO_FORCE (bit 0 here) and CTRL.VETO_MASK (bit 1) reach the veto
+  // register at W+3 for a write whose handshake is sampled at bclk edge W,
+  // and an aclk reset clears both one bclk edge after its internal reset
+  // asserts. Each change is queued with the first edge that drives it.
+  longint     control_edge[$];
+  logic [1:0] control_value[$];
+  logic [1:0] control_written = 2'b00;
+  logic [1:0] control_now = 2'b00;
+  logic [1:0] control_before = 2'b00;
+  longint     read_edge = 0;
+
+  function automatic string crossing_name(longint crossing);
+    return $sformatf("crossing %0d (turn %0d slot %0d)", crossing, turn_of(crossing), slot_of(crossing));
+  endfunction
+
+  // A handshake is seen 15 ns after an aclk edge, as the AXI master sees it,
+  // and is taken at the next aclk edge, which is the next bclk edge
+  initial begin
+    longint handshake;
+    forever begin
+      @(posedge axi_clock);
+      #15.0;
+      handshake = bclk_count + 1;
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) read_edge = handshake;
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1
+          && s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] === 1'b1) begin
+        control_edge.push_back(handshake + 3);
+        control_value.push_back({s_axi_wdata[VETO_MASK_BIT], s_axi_wdata[VETO_FORCE_BIT]});
+        if (s_axi_wdata[VETO_MASK_BIT:VETO_FORCE_BIT] != 2'b00 || control_written != 2'b00) begin
+          $display("CTRL %h taken at %s, first slot with it %s", s_axi_wdata, crossing_name(handshake),
+                   crossing_name(handshake + 3 - VETO_LATENCY));
+        end
+        control_written = {s_axi_wdata[VETO_MASK_BIT], s_axi_wdata[VETO_FORCE_BIT]};
+      end
+
+      // The aclk reset port first sampled low at this edge asserts the
+      // internal reset at the next aclk edge
+      if (!capture && u_axi.aclk_stages == 2'b10) begin
+        control_edge.push_back(bclk_count + 2);
+        control_value.push_back(2'b00);
+        control_written = 2'b00;
+      end
+    end
+  end
+
+  // ==========================================================================
   // Veto check and latency
   // ==========================================================================
   bit     veto_checking = 1'b0;
@@ -635,10 +723,15 @@
     longint crossing;
     longint found;
     real    latency;
+    logic   expected;
     forever begin
       @(negedge bclk);
       driven   = bclk_count;
       crossing = driven - VETO_LATENCY;
+      while (control_edge.size() > 0 && control_edge[0] <= driven) begin
+        control_now = control_value.pop_front();
+        void'(control_edge.pop_front());
+      end
 
       // Veto low in bclk reset and the sweep
       if ((u_axi.bclk_outputs_reset || driven <= veto_low_until) && injection_veto !== 1'b0 && veto_checking) begin
@@ -647,18 +740,34 @@
         errors++;
       end
 
-      if (veto_checking && !u_axi.bclk_in_reset && driven > veto_low_until && !veto_unchecked(crossing)) begin
-        if (injection_veto !== veto_due(crossing)) begin
+      // The force holds the veto high in every edge out of reset and sweep,
+      // up to the fourth edge with bclk_rst_n sampled low. The fifth edge,
+      // at which the reset takes the veto register, is not compared.
+      if (veto_checking && control_now[0] && driven > veto_low_until && u_axi.bclk_stages[4] === 1'b1) begin
+        if (injection_veto !== 1'b1) begin
+          veto_errors++;
+          if (veto_errors <= 10) begin
+            $display("BENCH FAIL %0t injection_veto %b for %s, expected 1 (force %b mask %b)", $time,
+                     injection_veto, crossing_name(crossing), control_now[0], control_now[1]);
+          end
+        end
+      end
+      else if (veto_checking && !control_now[0] && !u_axi.bclk_in_reset && driven > veto_low_until
+               && !veto_unchecked(crossing)) begin
+        expected = control_now[1] ? late_due(crossing) : veto_due(crossing);
+        if (injection_veto !== expected) begin
           veto_errors++;
           if (veto_errors <= 10) begin
-            $display("BENCH FAIL %0t injection_veto %b for turn %0d slot %0d, expected %b", $time,
-                     injection_veto, turn_of(crossing), slot_of(crossing), veto_due(crossing));
+            $display("BENCH FAIL %0t injection_veto %b for %s, expected %b (force %b mask %b)", $time,
+                     injection_veto, crossing_name(crossing), expected, control_now[0], control_now[1]);
           end
         end
       end
 
-      // Latency from the load of the run's first slot
-      if (injection_veto === 1'b1 && !veto_previous && veto_checking) begin
+      // Latency from the load of the run's first slot, with both controls
+      // clear in this edge and the one before
+      if (injection_veto === 1'b1 && !veto_previous && veto_checking && control_now == 2'b00
+          && control_before == 2'b00) begin
         // A rise in a compared cycle belongs to the expected run that starts
         // ten crossings back, or a little earlier if the veto is late
         found = -1;
@@ -671,7 +780,8 @@
           if (latency > veto_latency_worst) veto_latency_worst = latency;
         end
       end
-      veto_previous = injection_veto === 1'b1;
+      veto_previous  = injection_veto === 1'b1;
+      control_before = control_now;
     end
   end
 
@@ -824,6 +934,42 @@
   endtask
 
   // ==========================================================================
+  // LAST_INJECTION probes
+  // ==========================================================================
+  // A read whose handshake is sampled at bclk edge W loads its data at the
+  // aclk edge that shares bclk edge W+2. In the timed netlist that edge still
+  // sees the register as it stood after W+1. Here aclk rises aclk_lag_ps
+  // after bclk and the RTL has no delay, so it sees the update of W+2 as
+  // well, as CNT_INJECTIONS does. The probes expect that, and count the
+  // reads on the last edge with the old value and the first with the new.
+  localparam int READ_CAPTURE_EDGE = 2;
+
+  int last_probes = 0;
+  int last_probes_before = 0;
+  int last_probes_landing = 0;
+
+  task automatic probe_last_injection(int turn, int slot, logic [31:0] old_value, logic [31:0] new_value);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0]  response;
+    longint      landing;
+    u_axi.read(LAST_INJECTION_ADDRESS, data, response);
+    if (u_axi.aborted) return;
+    landing  = beam_start + longint'(turn) * SLOTS + slot + 9;
+    expected = read_edge + READ_CAPTURE_EDGE >= landing ? new_value : old_value;
+    last_probes++;
+    if (read_edge + READ_CAPTURE_EDGE == landing - 1) last_probes_before++;
+    if (read_edge + READ_CAPTURE_EDGE == landing) last_probes_landing++;
+    $display("LAST_INJECTION read with its handshake at E(s+%0d) of turn %0d slot %0d: %h",
+             read_edge - landing + 9, turn, slot, data);
+    if (response !== 2'b00 || data !== expected) begin
+      $display("BENCH FAIL %0t LAST_INJECTION read at %s reads %h (%b), expected %h", $time,
+               crossing_name(read_edge), data, response, expected);
+      errors++;
+    end
+  endtask
+
+  // ==========================================================================
   // Events
   // ==========================================================================
   // An address outside the map is answered with SLVERR, and a read with zero
@@ -866,6 +1012,8 @@
       "setup": foreach (setup_address[i]) write_register(setup_address[i], setup_data[i]);
       "reload": load_fill_pattern(1'b1);
       "slverr": refused_access(item.value[0][11:0], item.value[1] != 0);
+      "lastread": probe_last_injection(int'(item.value[0]), int'(item.value[1]), item.value[2][31:0],
+                                       item.value[3][31:0]);
       "probe": probe_fill(int'(item.value[0]), item.value[1] != 0, item.value[2][31:0]);
       "ready": begin
         u_readout.mode          = int'(item.value[0]);
@@ -1098,6 +1246,11 @@
     end
 
     check_records();
+    if (last_probes > 0 && (last_probes_before == 0 || last_probes_landing == 0)) begin
+      $display("BENCH FAIL LAST_INJECTION reads: %0d on the edge before the landing, %0d on it, of %0d",
+               last_probes_before, last_probes_landing, last_probes);
+      errors++;
+    end
 
     // Figures
     if (veto_rises > 0) $display("FIGURE veto_latency_cycles %.2f", veto_latency_worst);
