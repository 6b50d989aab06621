#!/usr/bin/env bash
# Only a proof passes; with --expect-difference only a difference does.
set -uo pipefail
expect=
if [ "${1:-}" = "--expect-difference" ]; then
    expect=--expect-difference
    shift
fi
[ $# -eq 2 ] || { echo "usage: $0 [--expect-difference] MUTANT BUILD_DIR"; exit 2; }
mutant=$1
build=$(mkdir -p "$2" && cd "$2" && pwd -P) || exit 1
: "${EQ_LIBS:?EQ_LIBS must list the Liberty files}"
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1200}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

synthesize() {
    local out=$1
    shift
    mkdir -p "$out"
    SYNTH_OUT_DIR=$out PLATFORM_DIR=$platform SYNTH_LANES=${LANES:-4} SDC_MODE=flow \
    SYNTH_FILES="$*" SYNTH_SDC=$PWD/flow/seedeater_func.sdc SYNTH_THREADS=$threads \
        ${SYNTH_EXE:-gatesyn} tools/synth.tcl > "$out/synth.log" 2>&1 \
        || { tail -20 "$out/synth.log"; return 1; }
}

# GOLDEN NETLIST
# Built once per folder, from the RTL as it stands.
if [ ! -f "$build/golden/seedeater.v" ]; then
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    synthesize "$build/golden" $(for file in $files; do echo "$PWD/$file"; done) || exit 1
fi

# MUTANT NETLIST
mutant_dir=$build/m$mutant
rm -rf "$mutant_dir"
sources=$(python3 tools/equiv/mutants/make_mutant.py --mutant "$mutant" --out "$mutant_dir/src") || exit 1
synthesize "$mutant_dir/synth" $sources || exit 1
if cmp -s "$build/golden/seedeater.v" "$mutant_dir/synth/seedeater.v"; then
    echo "m$mutant: synthesis gives the same netlist as for the RTL"
fi

# JOB
job=$mutant_dir/job
mkdir -p "$job/in"
cp "$build/golden/seedeater.v" "$job/in/golden.v"
cp "$mutant_dir/synth/seedeater.v" "$job/in/mutant.v"
libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBRARIES@|$libraries|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/equiv/mutants/mutant.yaml > "$job/job.yaml"

EQ_EXE=${EQ_EXE:-eqcheck} tools/equiv/prove.sh $expect "$job"
