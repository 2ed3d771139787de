diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 04:23:52.102209437 +0000
+++ b/model/gen_cases.py	2026-12-24 05:08:22.349756255 +0000
@@ -120,6 +120,129 @@
 }
 
 
+# Scenario kinds of the framing and last-plane runs, as the testbench numbers them
+IDLE_UNMARKED = 1
+RESET_GOES_ON = 2
+RESET_STOPS = 3
+RESET_MARKED = 4
+RESTART = 5
+RESTART_NEXT = 6
+ENABLE_OFF = 7
+ENABLE_ON = 8
+PAUSE = 9
+BACK_TO_BACK = 10
+DRAIN_OFF = 11
+
+# Kinds whose streams must raise the framing error
+FRAMING_ERROR_KINDS = {IDLE_UNMARKED, RESET_GOES_ON, RESET_STOPS, RESTART, RESTART_NEXT, ENABLE_ON, DRAIN_OFF}
+
+# Scenarios in the order that the runs take them. at is the accepted beat of the reset,
+# restart or pause, extra the beat of the FRAMING write, the count of unmarked beats or
+# the pause in cycles, and ready the field_ready density in percent. A scenario with new
+# names the case that its completed step creates.
+FRAMING_SCENARIOS = [
+    dict(name="idle_unmarked", kind=IDLE_UNMARKED, check=1, cases=("random_a", "random_b"), at=100, extra=12),
+    dict(name="enable_off", kind=ENABLE_OFF, check=1, cases=("random_a", "distinct"), at=300, extra=100,
+         new="framing_mixed"),
+    dict(name="enable_on", kind=ENABLE_ON, check=0, cases=("random_c", "random_b"), at=300, extra=100),
+    dict(name="restart_300", kind=RESTART, check=1, cases=("random_b", "random_a"), at=300),
+    dict(name="restart_540", kind=RESTART_NEXT, check=1, cases=("random_a", "distinct", "random_c"), at=540,
+         ready=60),
+    dict(name="reset_goes_on", kind=RESET_GOES_ON, check=1, cases=("random_c", "random_a"), at=300),
+    dict(name="reset_stops", kind=RESET_STOPS, check=1, cases=("random_b",), at=300),
+    dict(name="reset_marked", kind=RESET_MARKED, check=1, cases=("distinct",)),
+    dict(name="drain_off", kind=DRAIN_OFF, check=1, cases=("random_c", "random_b"), at=200),
+]
+
+LAST_PLANE_SCENARIOS = [
+    dict(name="pause_1000", kind=PAUSE, check=0, cases=("random_a",), at=511, extra=1000),
+    dict(name="pause_2000", kind=PAUSE, check=0, cases=("random_b",), at=511, extra=2000),
+    dict(name="back_to_back", kind=BACK_TO_BACK, check=0, cases=("random_c", "distinct")),
+]
+
+SCENARIO_COLUMNS = "kind check a b c at extra ready | steps case0 case1 first0 first1 error overflow beats"
+NONE = 0xFFFF
+
+
+def scenario_events(scenario, beats, switch):
+    """Accepted beats of one scenario as the model's framing events.
+
+    beats maps a case name to its 576 spectrum words. switch is the accepted
+    beat from which a FRAMING write mid-step is taken to hold in the core.
+    """
+    kind = scenario["kind"]
+    check = scenario["check"]
+    at = scenario.get("at", 0)
+    names = scenario["cases"]
+
+    def run(name, first, count, marked, enable):
+        return [("beat", beats[name][n], marked and n == 0, enable) for n in range(first, first + count)]
+
+    a = names[0]
+    if kind == IDLE_UNMARKED:
+        return run(names[1], at, scenario["extra"], False, check) + run(a, 0, 576, True, check)
+    if kind in (RESET_GOES_ON, RESET_STOPS):
+        events = run(a, 0, at, True, check) + [("reset",)] + run(a, at, 576 - at, True, check)
+        if kind == RESET_GOES_ON:
+            events += run(names[1], 0, 576, True, check)
+        return events
+    if kind == RESET_MARKED:
+        return [("reset",)] + run(a, 0, 576, True, check)
+    if kind in (RESTART, RESTART_NEXT):
+        events = run(a, 0, at, True, check) + run(names[1], 0, 576, True, check)
+        if kind == RESTART_NEXT:
+            events += run(names[2], 0, 576, True, check)
+        return events
+    if kind == DRAIN_OFF:
+        events = run(a, 0, at, True, check) + run(names[1], 0, 1, True, check)
+        return events + run(names[1], 1, switch, False, check) + run(names[1], 1 + switch, 575 - switch, False, 0)
+    if kind in (ENABLE_OFF, ENABLE_ON):
+        marked = kind == ENABLE_OFF
+        events = run(a, 0, switch, marked, check) + run(a, switch, at - switch, marked, 1 - check)
+        count = 576 - at if kind == ENABLE_OFF else 576
+        return events + run(names[1], 0, count, True, 1 - check)
+    if kind == PAUSE:
+        return run(a, 0, 576, True, check)
+    if kind == BACK_TO_BACK:
+        return run(a, 0, 576, True, check) + run(names[1], 0, 576, True, check)
+    raise ValueError(f"unknown scenario kind {kind}")
+
+
+def scenario_outcome(scenario, beats):
+    """Frame a scenario's stream, and check that the cycle in which a FRAMING write
+    reaches the core does not change the outcome."""
+    events = scenario_events(scenario, beats, scenario.get("extra", 0))
+    outcome = model.frame_beats(events)
+    if scenario["kind"] in (ENABLE_OFF, ENABLE_ON):
+        late = model.frame_beats(scenario_events(scenario, beats, scenario["at"]))
+        if late != outcome:
+            raise ValueError(f"{scenario['name']}: outcome depends on when the FRAMING write arrives")
+
+    # The write of a drain scenario may reach the core in any cycle after the marked beat.
+    if scenario["kind"] == DRAIN_OFF:
+        for switch in (0, 1, 100, 575):
+            if model.frame_beats(scenario_events(scenario, beats, switch)) != outcome:
+                raise ValueError(f"{scenario['name']}: outcome depends on when the FRAMING write arrives")
+    outcome["beats"] = sum(1 for event in events if event[0] == "beat")
+    return outcome
+
+
+def scenario_line(scenario, outcome, case_index, spectrum_index, flags):
+    """One line of a scenario table: the stimulus, then the model's outcome."""
+    names = scenario["cases"]
+    steps = [spectrum_index[tuple(words)] for _, words in outcome["steps"]]
+    firsts = [position for position, _ in outcome["steps"]]
+    overflow = model.FLAG_FRAMING if outcome["errors"] else 0
+    for step in steps:
+        overflow |= flags[step]
+    words = [scenario["kind"], scenario["check"]]
+    words += [case_index[name] for name in names] + [NONE] * (3 - len(names))
+    words += [scenario.get("at", 0), scenario.get("extra", 0), scenario.get("ready", 100)]
+    words += [len(steps)] + (steps + [NONE, NONE])[:2] + (firsts + [NONE, NONE])[:2]
+    words += [outcome["errors"][0] if outcome["errors"] else NONE, overflow, outcome["beats"]]
+    return " ".join(f"{word:04x}" for word in words) + f" // {scenario['name']}\n"
+
+
 def case_files(spectrum, scale):
     field, flags = model.run_step(spectrum, scale)
     files = {
@@ -147,32 +270,113 @@
     return repeats
 
 
+def compare_folder(name, files):
+    different = []
+    for file_name, text in files.items():
+        path = CASES / name / file_name
+        if not path.is_file() or path.read_text() != text:
+            different.append(file_name)
+    status = "differs in " + ", ".join(different) if different else "matches"
+    print(f"{name}: {status}", flush=True)
+    return 1 if different else 0
+
+
+def write_folder(name, files):
+    folder = CASES / name
+    folder.mkdir(parents=True, exist_ok=True)
+    for file_name, text in files.items():
+        (folder / file_name).write_text(text)
+
+
+def scenario_tables(cases, beats, flags_of, check):
+    """Frame every scenario with the model and write or check the tables and the
+    cases that the scenarios create. Returns the number of failures."""
+    case_index = {name: index for index, (name, _, _) in enumerate(cases)}
+    flags = [flags_of[name] for name, _, _ in cases]
+
+    # Steps run at the reset SCALE, so only cases with that SCALE can be named as results.
+    spectrum_index = {tuple(beats[name]): case_index[name]
+                      for name, _, scale in cases if scale == model.DEFAULT_SCALE}
+    failures = 0
+    for table, scenarios in (("framing", FRAMING_SCENARIOS), ("last_plane", LAST_PLANE_SCENARIOS)):
+        lines = [HEADER, f"// {SCENARIO_COLUMNS}\n"]
+        for scenario in scenarios:
+            name = scenario["name"]
+            outcome = scenario_outcome(scenario, beats)
+            problems = []
+
+            # name each completed step, creating the scenario's own case
+            for _, words in outcome["steps"]:
+                if tuple(words) in spectrum_index:
+                    continue
+                new = scenario.get("new")
+                if new is None or new in case_index:
+                    problems.append("a step carries a spectrum of no case")
+                    continue
+                spectrum = model.spectrum_from_beats(words)
+                files, _, step_flags = case_files(spectrum, model.DEFAULT_SCALE)
+                case_index[new] = len(flags)
+                spectrum_index[tuple(words)] = len(flags)
+                flags.append(step_flags)
+                failures += compare_folder(new, files) if check else write_folder(new, files) or 0
+                print(f"{new}: created by {table}/{name}, case {case_index[new]}, overflow 0x{step_flags:x}",
+                      flush=True)
+            if problems:
+                for problem in problems:
+                    print(f"{table}/{name}: FAIL {problem}", flush=True)
+                failures += len(problems)
+                continue
+            steps = [spectrum_index[tuple(words)] for _, words in outcome["steps"]]
+            lines.append(scenario_line(scenario, outcome, case_index, spectrum_index, flags))
+            print(f"{table}/{name}: {outcome['beats']} beats, steps "
+                  + (", ".join(f"{cases_name(case_index, step)} at {position}"
+                               for step, (position, _) in zip(steps, outcome["steps"])) or "none")
+                  + f", dropped {len(outcome['dropped'])}, abandoned {len(outcome['abandoned'])}, "
+                  + f"framing errors {len(outcome['errors'])}", flush=True)
+
+            # hold each scenario to its purpose
+            if bool(outcome["errors"]) != (scenario["kind"] in FRAMING_ERROR_KINDS):
+                problems.append("framing error " + ("raised" if outcome["errors"] else "missing"))
+            if any(flags[step] for step in steps):
+                problems.append("a step saturates, so its flags would hide the framing flag")
+            if len(steps) > 2:
+                problems.append("more than two steps complete")
+            for problem in problems:
+                print(f"{table}/{name}: FAIL {problem}", flush=True)
+            failures += len(problems)
+        files = {"scenarios.hex": "".join(lines)}
+        failures += compare_folder(table, files) if check else write_folder(table, files) or 0
+    return failures
+
+
+def cases_name(case_index, index):
+    return next(name for name, value in case_index.items() if value == index)
+
+
 def main():
+    global CASES
     parser = argparse.ArgumentParser(description="Write or check the cases in tests/cases.")
     parser.add_argument("--check", action="store_true", help="compare the files on disk with a fresh generation")
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES,
+                        help="case folder, for a patched copy of the model outside the project")
     args = parser.parse_args()
+    CASES = args.cases.resolve()
 
     cases = case_list()
     failures = 0
+    beats = {}
+    flags_of = {}
     for name, array, scale in cases:
         spectrum = to_nested(array)
         files, field, flags = case_files(spectrum, scale)
-        folder = CASES / name
+        beats[name] = model.spectrum_beats(spectrum)
+        flags_of[name] = flags
 
         # compare or write
         if args.check:
-            different = []
-            for file_name, text in files.items():
-                path = folder / file_name
-                if not path.is_file() or path.read_text() != text:
-                    different.append(file_name)
-            status = "differs in " + ", ".join(different) if different else "matches"
-            failures += bool(different)
-            print(f"{name}: {status}", flush=True)
+            failures += compare_folder(name, files)
             continue
-        folder.mkdir(parents=True, exist_ok=True)
-        for file_name, text in files.items():
-            (folder / file_name).write_text(text)
+        write_folder(name, files)
 
         # report the figures of the case
         peaks = stage_peaks(spectrum, scale)
@@ -200,7 +404,9 @@
             print(f"{name}: FAIL {problem}", flush=True)
         failures += len(problems)
 
-    print(f"{'checked' if args.check else 'wrote'} {len(cases)} cases, {failures} failed", flush=True)
+    failures += scenario_tables(cases, beats, flags_of, args.check)
+    print(f"{'checked' if args.check else 'wrote'} {len(cases)} cases and the scenario tables, {failures} failed",
+          flush=True)
     return 1 if failures else 0
 
 
diff -ruN a/model/pme_model.py b/model/pme_model.py
--- a/model/pme_model.py	2026-12-24 04:23:52.102273276 +0000
+++ b/model/pme_model.py	2026-12-24 04:23:58.282456116 +0000
@@ -251,3 +251,59 @@
 def to_signed16(value):
     value &= 0xFFFF
     return value - 0x10000 if value & 0x8000 else value
+
+
+# Step framing at the spectrum port
+
+SPECTRUM_BEATS = 576
+FLAG_FRAMING = 16
+
+
+def frame_beats(events):
+    """Split the accepted spectrum beats of a run into steps.
+
+    events lists ("beat", word, first, check) for every accepted beat in
+    order, where first is spec_first and check the framing check enable that
+    the core holds when the beat is accepted, and ("reset",) where a core
+    reset ends. A beat accepted in the clock edges before the reset acts is
+    lost with its step and belongs before the reset.
+
+    Positions count accepted beats from 0. The result holds the completed
+    steps as (position of beat 0, words), the dropped beats, the marked beats
+    that abandoned a step and became beat 0 of the next, and the beats that
+    raised the framing error.
+    """
+    steps = []
+    dropped = []
+    abandoned = []
+    errors = []
+    current = None
+    position = 0
+    for event in events:
+        if event[0] == "reset":
+            current = None
+            continue
+        _, word, first, check = event
+
+        # expecting beat 0
+        if current is None:
+            if check and not first:
+                dropped.append(position)
+                errors.append(position)
+            else:
+                current = (position, [word])
+
+        # The marked beat is held and written as beat 0 of a new step.
+        elif check and first:
+            abandoned.append(position)
+            errors.append(position)
+            current = (position, [word])
+        else:
+            current[1].append(word)
+
+        # The step is complete at its last beat, and the next beat is beat 0 again.
+        if current is not None and len(current[1]) == SPECTRUM_BEATS:
+            steps.append(current)
+            current = None
+        position += 1
+    return {"steps": steps, "dropped": dropped, "abandoned": abandoned, "errors": errors}
