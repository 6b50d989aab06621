#!/usr/bin/env python3
"""Hold the hand-off constraints of each mode to the block's own constraints, read alone and after the other mode."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPORT_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "constraint_report.tcl"
SESSION_TIMEOUT = 1800         # s
PERIOD_TOLERANCE = 0.0005      # ns
CTL_PERIOD = 26.042            # ns
SHIFT_PERIOD = 40.0            # ns
TEST_CONTROLS = ("scan_en", "test_mode")
SECTIONS = ("clocks", "setup_endpoints", "hold_endpoints", "worst", "inputs_setup", "inputs_hold", "outputs_setup",
            "outputs_hold", "core_to_ctl", "ctl_to_core", "resets", "electrical", "setup_check")
FILLED_SECTIONS = ("clocks", "setup_endpoints", "hold_endpoints", "worst")

# A hand-off file names no environment variable, mode variable, helper or
# installation. The option -source of a generated clock is allowed.
FORBIDDEN = (
    ("env(", re.compile(r"env\(")),
    ("SDC_MODE", re.compile(r"SDC_MODE")),
    ("source", re.compile(r"(?<!-)\bsource\b")),
    ("/opt/", re.compile(r"/opt/")),
)

# The timer's own notes, which come at the first timing update wherever
# that falls in the session.
NOTE = re.compile(r"^\[INFO [A-Z]+-\d+\]")


class CheckError(Exception):
    """A session or report that can't be read, which fails the check."""


def forbidden(text):
    """(line number, word) of every forbidden word in a constraints file."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for word, pattern in FORBIDDEN:
            if pattern.search(line):
                found.append((number, word))
    return found


def old_files(source_text, period):
    """The hand-off files as they were first written: the period set ahead of the source, and the mode ahead of that."""
    func = f"set CORE_PERIOD_NS {period}\n{source_text}"
    return func, f"set SDC_MODE shift\n{func}"


def expected(mode, period):
    """Clock periods and test control values of a mode."""
    if mode == "func":
        return {"core_clk": float(period), "ctl_clk": CTL_PERIOD}, {port: "0" for port in TEST_CONTROLS}
    if mode == "shift":
        return {"core_clk": SHIFT_PERIOD, "ctl_clk": SHIFT_PERIOD}, {port: "1" for port in TEST_CONTROLS}
    raise ValueError(f"unknown mode {mode}")


# REPORTS

def parse_report(text, label):
    """Clocks, case values and timing sections of one session's report."""
    clocks, cases, sections = {}, {}, {}
    current = None
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{label}: the report ends early")
    for number, line in enumerate(lines[:-1], 1):
        if current is None:
            words = line.split()
            if len(words) == 4 and words[0] == "clock" and words[2] == "period":
                clocks[words[1]] = float(words[3])
            elif len(words) == 3 and words[0] == "case":
                cases[words[1]] = words[2]
            elif len(words) == 2 and words[0] == "section":
                current = words[1]
                sections[current] = []
            else:
                raise CheckError(f"{label}: report line {number} not understood: {line}")
        elif line.startswith("section ") and len(line.split()) == 2:
            current = line.split()[1]
            sections[current] = []
        elif not NOTE.match(line):
            sections[current].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise CheckError(f"{label}: no section {name}")
    for name in FILLED_SECTIONS:
        if not any(line.strip() for line in sections[name]):
            raise CheckError(f"{label}: section {name} is empty")
    return {"clocks": clocks, "cases": cases, "sections": sections}


def judge_mode(report, mode, period):
    """Faults of a report against the clocks and test controls of its mode."""
    periods, values = expected(mode, period)
    problems = []
    for clock, want in periods.items():
        got = report["clocks"].get(clock)
        if got is None:
            problems.append(f"no clock {clock}")
        elif abs(got - want) > PERIOD_TOLERANCE:
            problems.append(f"{clock} at {got:.3f} ns, not {want:.3f} ns")
    for port, want in values.items():
        got = report["cases"].get(port, "none")
        if got != want:
            problems.append(f"case analysis on {port} is {got}, not {want}")
    return problems


def compare_reports(report, reference):
    """Lines compared, and the first differences between two reports' timing sections."""
    problems = []
    compared = 0
    if report["clocks"] != reference["clocks"]:
        problems.append(f"clocks {report['clocks']} against {reference['clocks']}")
    if report["cases"] != reference["cases"]:
        problems.append(f"case analysis {report['cases']} against {reference['cases']}")
    for name in SECTIONS:
        ours, theirs = report["sections"][name], reference["sections"][name]
        compared += len(theirs)
        for index in range(max(len(ours), len(theirs))):
            mine = ours[index] if index < len(ours) else "(nothing)"
            other = theirs[index] if index < len(theirs) else "(nothing)"
            if mine != other:
                problems.append(f"section {name} line {index + 1}: '{mine.strip()}' against '{other.strip()}'")
                break
    return compared, problems


def worst_by_group(report):
    """{(check, group): worst slack} from the endpoint sections, which list the worst endpoint first."""
    worst = {}
    for name, check in (("setup_endpoints", "setup"), ("hold_endpoints", "hold")):
        group = None
        for line in report["sections"][name]:
            heading = re.match(r"^\S+ group (.+)$", line)
            if heading:
                group = heading.group(1)
                continue
            row = re.match(r"^\S.*\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
            if row and group and (check, group) not in worst:
                worst[(check, group)] = float(row.group(1))
    return worst


# SESSIONS

def run_session(args, label, work, environment):
    """One timing session on the routed layout; its parsed report."""
    report = work / f"{label}.rpt"
    report.unlink(missing_ok=True)
    env = dict(os.environ, RESULTS_DIR=str(args.layout), PLATFORM_DIR=str(args.platform), SPEF=str(args.spef),
               REPORT=str(report), **environment)
    # The flow's own settings export SDC_MODE; a hand-off file must not see it.
    env["SDC_MODE"] = "flow"
    command = [args.timer, "-threads", str(args.threads), "-exit", str(REPORT_SCRIPT)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT, env=env,
                                cwd=work, check=False)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the timing session did not end within {SESSION_TIMEOUT} s") from None
    (work / f"{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{label}: the timing session ended with {result.returncode}; see {work / (label + '.log')}")
    if not report.exists():
        raise CheckError(f"{label}: the session wrote no report")
    return parse_report(report.read_text(), label)


def read_files(args, label, work, files):
    return run_session(args, label, work, {"READ_SDC": " ".join(str(Path(file).resolve()) for file in files)})


def check_files(args, work, files, references, tag, prefix=""):
    """Faults of a pair of hand-off files: forbidden words, each mode alone and each after the other."""
    failures = []
    for mode, path in files.items():
        found = forbidden(Path(path).read_text())
        words = sorted({word for _, word in found})
        print(f"{prefix}{mode} file {path}: " + (f"{len(found)} forbidden words ({', '.join(words)})" if found else
                                                  "no environment, mode variable, source or installation path"))
        failures += [f"{mode} file line {number} names {word}" for number, word in found]

    sessions = [
        ("func", ["func"], "func alone"),
        ("shift", ["shift"], "shift alone"),
        ("func", ["shift", "func"], "shift, then func"),
        ("shift", ["func", "shift"], "func, then shift"),
    ]
    for mode, order, title in sessions:
        report = read_files(args, "_".join([tag, *order]), work, [files[name] for name in order])
        problems = judge_mode(report, mode, args.period)
        compared, differences = compare_reports(report, references[mode])
        clocks = ", ".join(f"{name} {value:.3f} ns" for name, value in sorted(report["clocks"].items()))
        cases = ", ".join(f"{port}={report['cases'].get(port, 'none')}" for port in TEST_CONTROLS)
        verdict = "alike" if not differences else f"differs from it in {len(differences)} sections"
        print(f"{prefix}{title}: {clocks}; {cases}; timing against the {mode} source in {compared} report lines {verdict}")
        for difference in differences[:3]:
            print(f"{prefix}  {difference}")
        failures += [f"{title}: {problem}" for problem in problems]
        failures += [f"{title}: timing differs from the {mode} source, {difference}" for difference in differences]
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="hand-off constraints of the func mode")
    parser.add_argument("--shift", required=True, help="hand-off constraints of the shift mode")
    parser.add_argument("--source", required=True, help="the block's constraints, sourced in each mode")
    parser.add_argument("--period", required=True, help="functional core period in ns")
    parser.add_argument("--layout", required=True, help="folder of the routed 6_final.odb")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout, as the hand-off files were written on")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", required=True, help="timing executable that takes -threads and -exit SCRIPT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the sessions' reports and logs")
    parser.add_argument("--selftest", action="store_true",
                        help="also run on the files as first written, with the period and mode ahead of the source, which must fail")
    args = parser.parse_args()

    work = Path(args.work or tempfile.mkdtemp(prefix="check_handoff_sdc_"))
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        for path in (args.func, args.shift, args.source, Path(args.layout) / "6_final.odb", args.spef):
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        references = {}
        for mode in ("func", "shift"):
            references[mode] = run_session(args, f"source_{mode}", work,
                                           {"SDC": str(Path(args.source).resolve()), "MODE": mode, "PERIOD": args.period})
            problems = judge_mode(references[mode], mode, args.period)
            failures += [f"source in {mode}: {problem}" for problem in problems]
            worst = worst_by_group(references[mode])
            if not worst:
                failures.append(f"source in {mode}: no path group found")
            groups = ", ".join(f"{group} {check} {slack:+.4f}" for (check, group), slack in sorted(worst.items()))
            print(f"source in {mode}: worst slack by group (ns): {groups}")

        failures += check_files(args, work, {"func": args.func, "shift": args.shift}, references, "handoff")

        if args.selftest:
            old_dir = work / "old"
            old_dir.mkdir(exist_ok=True)
            func, shift = old_files(Path(args.source).read_text(), args.period)
            (old_dir / "seedeater_func.sdc").write_text(func)
            (old_dir / "seedeater_shift.sdc").write_text(shift)
            caught = check_files(args, work, {"func": old_dir / "seedeater_func.sdc", "shift": old_dir / "seedeater_shift.sdc"},
                                 references, "old", "self-test: ")
            print(f"self-test: files as first written: {len(caught)} failures, of which in clocks and case analysis:")
            for problem in caught:
                if "names" not in problem and "timing differs" not in problem:
                    print(f"self-test:   {problem}")
            if not any("names" in problem for problem in caught):
                failures.append("self-test: no forbidden word was found in the first-written files")
            if not any(problem.startswith("shift, then func") for problem in caught):
                failures.append("self-test: the first-written files were not caught in the shift, then func session")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hand-off constraints check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
