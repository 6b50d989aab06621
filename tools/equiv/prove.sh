#!/usr/bin/env bash
# Runs the eqcheck job of one folder and prints its verdict and counts.
# eqcheck refuses paths through links, so the job runs from the real path.
# With --expect-difference the run passes only if eqcheck finds a difference
# (exit 1); a run without an answer or a refused input fails either way.
set -uo pipefail
expect=equivalent
if [ "${1:-}" = "--expect-difference" ]; then
    expect=difference
    shift
fi
job_dir=$(cd "$1" && pwd -P) || exit 1
cd "$job_dir"

start=$(date +%s)
${EQ_EXE:-eqcheck} --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*\[eqcheck\] //' | cut -c1-400
python3 - <<'SUMMARY'
import json
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    raise SystemExit("no report written")
comparison = report.get("comparison", {})
golden, candidate = report.get("designs", [{}, {}])[:2]
print("compare points %s of %s compared, registers %s golden and %s candidate" % (
    comparison.get("compare_points_compared"), comparison.get("compare_points_comparable"),
    golden.get("free_variables", {}).get("sequential_outputs"),
    candidate.get("free_variables", {}).get("sequential_outputs")))
SUMMARY
echo "$(basename "$job_dir"): eqcheck exit $status after $seconds s"

if [ "$expect" = difference ]; then
    [ "$status" -eq 1 ]
else
    [ "$status" -eq 0 ]
fi
