diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 08:40:51.363309727 +0000
+++ b/model/gen_cases.py	2026-12-25 09:15:39.155701521 +0000
@@ -162,6 +162,17 @@
 
 SCENARIO_COLUMNS = "kind check a b c at extra ready | steps case0 case1 first0 first1 error overflow beats"
 NONE = 0xFFFF
+FIELD_BEATS = 768
+
+
+# The testbench measures every step and fails where its count and the table's budget flag
+# disagree, so a bound that decides too little shows there.
+def fewest_step_cycles(scenario, step):
+    """Fewest cycles that a completed step of a scenario can take. Its 576 beats are taken at
+    most one a cycle with the scenario's pause among them, and its 768 field beats follow the
+    last of them."""
+    pause = scenario.get("extra", 0) if scenario["kind"] == PAUSE and step == 0 else 0
+    return model.SPECTRUM_BEATS + pause + FIELD_BEATS
 
 
 def scenario_events(scenario, beats, switch):
@@ -233,8 +244,8 @@
     steps = [spectrum_index[tuple(words)] for _, words in outcome["steps"]]
     firsts = [position for position, _ in outcome["steps"]]
     overflow = model.FLAG_FRAMING if outcome["errors"] else 0
-    for step in steps:
-        overflow |= flags[step]
+    for index, step in enumerate(steps):
+        overflow |= model.step_flags(fewest_step_cycles(scenario, index), flags[step])
     words = [scenario["kind"], scenario["check"]]
     words += [case_index[name] for name in names] + [NONE] * (3 - len(names))
     words += [scenario.get("at", 0), scenario.get("extra", 0), scenario.get("ready", 100)]
@@ -349,6 +360,185 @@
     return failures
 
 
+# Scenario kinds of the step-budget run, as the testbench numbers them
+EXACT = 12
+ARRIVAL = 13
+CLEAR_AT = 14
+HELD_STEPS = 15
+APB_RESET_AT = 16
+FRAMING_AFTER_CLEAR = 17
+CORE_RESET_IN_STEP = 18
+CORE_RESET_PENDING = 19
+CORE_RESET_AFTER = 20
+RESTART_AFTER_PAUSE = 21
+
+# Offsets count pclk edges from the edge at which the budget flag reaches OVERFLOW, which the
+# arrival scenario measures, and are stored with a bias so that the table holds no sign.
+OFFSET_BIAS = 256
+
+# The APB side is reset at most three pclk edges after preset_n falls, so a fall three edges
+# or more before the arrival always meets the status on its way. Twelve edges after the
+# arrival the transfer has long ended.
+APB_RESET_BEFORE = -3
+APB_RESET_AFTER = 12
+
+# Scenarios in the order that the run takes them. cycles gives the step_cycles that the
+# testbench gives each step by holding its last field beat, valid and ready the stream
+# densities in percent before that. at and extra are the first beat of b and the count of
+# unmarked beats sent while idle, the field beat from which field_ready stays low and the
+# step cycle in which rst_n falls, or the position of a restart and the pause before it.
+BUDGET_SCENARIOS = [
+    dict(name="exact_3200", kind=EXACT, cases=("random_a",), cycles=(3200,), ready=70),
+    dict(name="exact_3201", kind=EXACT, cases=("random_b",), cycles=(3201,), ready=70),
+    dict(name="saturated", kind=EXACT, cases=("random_c",), cycles=(4500,), valid=50),
+    dict(name="arrival", kind=ARRIVAL, cases=("random_a",), cycles=(3201,)),
+    dict(name="clear_before", kind=CLEAR_AT, cases=("random_b",), cycles=(3201,), offset=-1),
+    dict(name="clear_same_edge", kind=CLEAR_AT, cases=("random_b",), cycles=(3201,), offset=0),
+    dict(name="clear_after", kind=CLEAR_AT, cases=("random_b",), cycles=(3201,), offset=1),
+    dict(name="held_over_over", kind=HELD_STEPS, cases=("random_a", "random_b"), cycles=(3300, 3250)),
+    dict(name="held_over_under", kind=HELD_STEPS, cases=("random_c", "distinct"), cycles=(3300, 2600)),
+    dict(name="held_under_over", kind=HELD_STEPS, cases=("distinct", "random_a"), cycles=(2600, 3250)),
+    dict(name="apb_reset_early", kind=APB_RESET_AT, cases=("random_c",), cycles=(3201,), offset=-3),
+    dict(name="apb_reset_earlier", kind=APB_RESET_AT, cases=("random_c",), cycles=(3201,), offset=-5),
+    dict(name="apb_reset_late", kind=APB_RESET_AT, cases=("random_c",), cycles=(3201,), offset=20),
+    dict(name="framing_after_clear", kind=FRAMING_AFTER_CLEAR, cases=("distinct", "random_b"), cycles=(3300, 2600),
+         at=100, extra=12),
+    dict(name="restart_3200", kind=RESTART_AFTER_PAUSE, cases=("random_a", "random_b"), cycles=(3200,), at=300,
+         extra=3300),
+    dict(name="restart_3201", kind=RESTART_AFTER_PAUSE, cases=("random_a", "random_b"), cycles=(3201,), at=300,
+         extra=3300),
+    dict(name="core_reset_in_step", kind=CORE_RESET_IN_STEP, cases=("random_a",), cycles=(3201,), at=700,
+         extra=3300),
+    dict(name="core_reset_pending", kind=CORE_RESET_PENDING, cases=("random_b",), cycles=(3300,)),
+    dict(name="core_reset_after", kind=CORE_RESET_AFTER, cases=("random_c",), cycles=(3300,)),
+]
+
+# Kinds whose trials the testbench times from the measured arrival
+TIMED_KINDS = {ARRIVAL, CLEAR_AT, APB_RESET_AT}
+
+BUDGET_COLUMNS = ("kind a b cycles0 cycles1 valid ready offset at extra | steps "
+                  "overflow0 steps0 cycles0 overflow1 steps1 cycles1 overflow2 steps2 cycles2")
+
+
+def budget_events(scenario, flags):
+    """Status events of a budget scenario, with a read at each checkpoint."""
+    kind = scenario["kind"]
+    cycles = scenario["cycles"]
+    offset = scenario.get("offset", 0)
+
+    def step(index):
+        return ("step", cycles[index], flags[scenario["cases"][index]])
+
+    first = step(0)
+    if kind == EXACT:
+        return [first, ("read",), ("clear", model.ALL_FLAGS & ~model.FLAG_BUDGET), ("read",),
+                ("clear", model.FLAG_BUDGET), ("read",)]
+    if kind == ARRIVAL:
+        return [first, ("read",), ("clear", model.ALL_FLAGS), first, ("read",)]
+
+    # The clear lands before the arrival, in its edge or after it.
+    if kind == CLEAR_AT:
+        if offset < 0:
+            return [("hold",), first, ("clear", model.FLAG_BUDGET), ("arrive", 0), ("read",)]
+        if offset == 0:
+            return [("hold",), first, ("arrive", model.FLAG_BUDGET), ("read",)]
+        return [first, ("clear", model.FLAG_BUDGET), ("read",)]
+    if kind == HELD_STEPS:
+        return [("apb_reset",), first, step(1), ("apb_release",), ("read",)]
+    if kind == APB_RESET_AT:
+        if offset <= APB_RESET_BEFORE:
+            return [("hold",), first, ("apb_reset",), ("apb_release",), ("read",)]
+        if offset >= APB_RESET_AFTER:
+            return [first, ("apb_reset",), ("apb_release",), ("read",)]
+        raise ValueError(f"{scenario['name']}: an APB reset {offset} edges from the arrival has no single outcome")
+    if kind == FRAMING_AFTER_CLEAR:
+        marked = ("step", cycles[1], flags[scenario["cases"][0]])
+        return [first, ("read",), ("clear", model.FLAG_BUDGET), ("framing",), ("read",), marked, ("read",)]
+
+    # The abandoned step has run past the budget, and the restarted step counts from its marked beat.
+    if kind == RESTART_AFTER_PAUSE:
+        return [("framing",), ("step", cycles[0], flags[scenario["cases"][1]]), ("read",)]
+
+    # The step cut by the reset has run past the budget but never completes.
+    if kind == CORE_RESET_IN_STEP:
+        return [("core_reset",), ("read",), first, ("read",)]
+    if kind == CORE_RESET_PENDING:
+        return [("apb_reset",), first, ("core_reset",), ("apb_release",), ("read",)]
+    if kind == CORE_RESET_AFTER:
+        return [first, ("read",), ("core_reset",), ("read",)]
+    raise ValueError(f"unknown budget scenario kind {kind}")
+
+
+def budget_line(scenario, reads, case_index):
+    """One line of the budget table: the stimulus, then the model's registers at each checkpoint."""
+    names = scenario["cases"]
+    cycles = list(scenario["cycles"])
+    offset = scenario.get("offset")
+    steps = sum(1 for event in budget_events(scenario, {name: 0 for name in names}) if event[0] == "step")
+    words = [scenario["kind"]]
+    words += ([case_index[name] for name in names] + [NONE])[:2]
+    words += (cycles + [NONE])[:2]
+    words += [scenario.get("valid", 100), scenario.get("ready", 100)]
+    words += [NONE if offset is None else OFFSET_BIAS + offset, scenario.get("at", NONE), scenario.get("extra", NONE)]
+    words += [steps]
+    for index in range(3):
+        if index < len(reads):
+            shown_steps, shown_cycles, overflow = reads[index]
+            words += [overflow, shown_steps, shown_cycles]
+        else:
+            words += [NONE, NONE, NONE]
+    return " ".join(f"{word:04x}" for word in words) + f" // {scenario['name']}\n"
+
+
+def budget_table(cases, beats, flags_of, check):
+    """Run every budget scenario through the model and write or check its table. Returns the
+    number of failures."""
+    case_index = {name: index for index, (name, _, _) in enumerate(cases)}
+    scales = {name: scale for name, _, scale in cases}
+    lines = [HEADER, f"// {BUDGET_COLUMNS}\n"]
+    failures = 0
+    timed_cycles = {scenario["cycles"][0] for scenario in BUDGET_SCENARIOS if scenario["kind"] in TIMED_KINDS}
+    if len(timed_cycles) != 1:
+        print("budget: FAIL the timed scenarios need one step length, as the arrival was measured on it", flush=True)
+        failures += 1
+    for scenario in BUDGET_SCENARIOS:
+        name = scenario["name"]
+        problems = []
+        reads = model.status_registers(budget_events(scenario, flags_of))
+        if any(None in read for read in reads):
+            problems.append("a checkpoint depends on an earlier scenario")
+        for case in scenario["cases"]:
+            if scales[case] != model.DEFAULT_SCALE or flags_of[case]:
+                problems.append(f"{case} is not a clean case at the reset SCALE")
+        if scenario["kind"] == FRAMING_AFTER_CLEAR:
+            events = scenario_events(dict(kind=IDLE_UNMARKED, check=1, cases=scenario["cases"], at=scenario["at"],
+                                          extra=scenario["extra"]), beats, 0)
+            outcome = model.frame_beats(events)
+            if (outcome["errors"] != list(range(scenario["extra"])) or len(outcome["steps"]) != 1
+                    or outcome["steps"][0][1] != beats[scenario["cases"][0]]):
+                problems.append("the unmarked beats do not raise the framing error before a step of a")
+        if scenario["kind"] == RESTART_AFTER_PAUSE:
+            events = scenario_events(dict(kind=RESTART, check=1, cases=scenario["cases"], at=scenario["at"]), beats, 0)
+            outcome = model.frame_beats(events)
+            if (outcome["abandoned"] != [scenario["at"]] or len(outcome["steps"]) != 1
+                    or outcome["steps"][0][1] != beats[scenario["cases"][1]]):
+                problems.append("the marked beat of b does not abandon the step of a and start its own")
+            if scenario["at"] + scenario["extra"] <= model.STEP_BUDGET:
+                problems.append("the abandoned step does not run past the budget")
+        for problem in problems:
+            print(f"budget/{name}: FAIL {problem}", flush=True)
+        failures += len(problems)
+        if problems:
+            continue
+        lines.append(budget_line(scenario, reads, case_index))
+        print(f"budget/{name}: cycles " + ", ".join(str(value) for value in scenario["cycles"])
+              + ", checkpoints " + ", ".join(f"OVERFLOW 0x{overflow:02x} STEPS {steps} CYCLES {cycles}"
+                                               for steps, cycles, overflow in reads), flush=True)
+    files = {"scenarios.hex": "".join(lines)}
+    failures += compare_folder("budget", files) if check else write_folder("budget", files) or 0
+    return failures
+
+
 def cases_name(case_index, index):
     return next(name for name, value in case_index.items() if value == index)
 
@@ -405,6 +595,7 @@
         failures += len(problems)
 
     failures += scenario_tables(cases, beats, flags_of, args.check)
+    failures += budget_table(cases, beats, flags_of, args.check)
     print(f"{'checked' if args.check else 'wrote'} {len(cases)} cases and the scenario tables, {failures} failed",
           flush=True)
     return 1 if failures else 0
diff -ruN a/model/pme_model.py b/model/pme_model.py
--- a/model/pme_model.py	2026-12-25 08:40:51.363653852 +0000
+++ b/model/pme_model.py	2026-12-25 08:44:05.047075077 +0000
@@ -307,3 +307,110 @@
             current = None
         position += 1
     return {"steps": steps, "dropped": dropped, "abandoned": abandoned, "errors": errors}
+
+
+# Step budget and the status registers
+
+STEP_BUDGET = 3200
+CYCLES_LIMIT = 4095
+FLAG_BUDGET = 32
+STEPS_MASK = 0xFFFF
+ALL_FLAGS = 0xFFFFFFFF
+
+
+def counted_cycles(step_cycles):
+    """CYCLES as a status carries it: step_cycles saturated at 4095."""
+    return min(step_cycles, CYCLES_LIMIT)
+
+
+def step_flags(step_cycles, pass_flags):
+    """Flags of a completed step's status, the budget flag included."""
+    if counted_cycles(step_cycles) > STEP_BUDGET:
+        return pass_flags | FLAG_BUDGET
+    return pass_flags
+
+
+def status_registers(events):
+    """STEPS, CYCLES and OVERFLOW as the APB side shows them.
+
+    events lists in order:
+    ("step", step_cycles, pass_flags)  a step completes and the core loads its status
+    ("framing",)                       a framing error, sent with the previous counts
+    ("hold",)                          later statuses stay on their way until ("arrive", mask)
+    ("arrive", mask)                   the status on its way reaches the registers, in the
+                                       same pclk edge as a write of mask to OVERFLOW
+    ("clear", mask)                    a write of mask to OVERFLOW
+    ("apb_reset",), ("apb_release",)   preset_n asserted and released
+    ("core_reset",)                    a pulse on rst_n
+    ("read",)                          a read of the three registers
+
+    The core collects the flags of every status that has not yet reached the APB side, and
+    only a completed step is compared with the budget. Counts start from 0 and cycles from
+    None, so the result says where a read depends on an earlier run. Returns a list of
+    (steps, cycles, overflow) for the reads.
+    """
+    core_steps = 0
+    core_cycles = None
+    unsent = 0
+    held = False
+    alive = True
+    shown_steps = 0
+    shown_cycles = None
+    overflow = 0
+    reads = []
+
+    def deliver(mask):
+        nonlocal unsent, shown_steps, shown_cycles, overflow
+        shown_steps = core_steps
+        shown_cycles = core_cycles
+        overflow = (overflow & ~mask & ALL_FLAGS) | unsent
+        unsent = 0
+
+    for event in events:
+        name = event[0]
+        if name == "step":
+            core_steps = (core_steps + 1) & STEPS_MASK
+            core_cycles = counted_cycles(event[1])
+            unsent |= step_flags(event[1], event[2])
+        elif name == "framing":
+            unsent |= FLAG_FRAMING
+        elif name == "hold":
+            held = True
+            continue
+        elif name == "arrive":
+            held = False
+            if alive:
+                deliver(event[1])
+            continue
+        elif name == "clear":
+            overflow &= ~event[1] & ALL_FLAGS
+            continue
+
+        # A reset of the APB side abandons a status on its way, and the core sends it again,
+        # flags included, once the APB side is alive.
+        elif name == "apb_reset":
+            alive = False
+            held = False
+            shown_steps = 0
+            shown_cycles = 0
+            overflow = 0
+            continue
+        elif name == "apb_release":
+            alive = True
+
+        # A core reset loses every flag not yet delivered, and the core returns zeros.
+        elif name == "core_reset":
+            core_steps = 0
+            core_cycles = 0
+            unsent = 0
+            held = False
+        elif name == "read":
+            reads.append((shown_steps, shown_cycles, overflow))
+            continue
+        else:
+            raise ValueError(f"unknown status event {name}")
+
+        # send what the core holds
+        if alive and not held:
+            deliver(0)
+    return reads
