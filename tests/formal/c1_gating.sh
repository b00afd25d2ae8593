#!/bin/sh
# Clock-gating proofs, revision C against C1
set -eu

usage() {
    echo "usage: $0 [--unit NAME] [--reset async|edge] [--fault NAME | --faults] [BUILD]" >&2
    exit 2
}

units=
resets="async edge"
fault=
all_faults=0
while [ $# -gt 0 ]; do
    case "$1" in
        --unit) [ $# -ge 2 ] || usage; units="$units $2"; shift 2 ;;
        --reset) [ $# -ge 2 ] || usage; resets=$2; shift 2 ;;
        --fault) [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
        --faults) all_faults=1; shift ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -le 1 ] || usage
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/formal_c1}
here=tests/formal
spec=$here/c1_gating.toml
rtl_files=$(python3 -c 'import json; print(" ".join(f.removeprefix("build/src_a/") for f in json.load(open("design.json"))["files"]))')
frozen_bench="model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv tb/lmd_tb.sv"

# Read one field of the spec
field() {
    python3 -c 'import sys, tomllib; d = tomllib.load(open(sys.argv[1], "rb"))
for key in sys.argv[2].split("."): d = d[key]
print(" ".join(d) if isinstance(d, list) else d)' "$spec" "$1"
}

# Build both revisions' sources
sh scripts/revision_sources.sh "eco/a.patch eco/c.patch" "$build/c" $rtl_files $frozen_bench
sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch" "$build/c1" $rtl_files $frozen_bench

# Prove one unit in one reset model; expect is pass or counterexample
prove() {
    unit=$1
    reset=$2
    revision=$3
    job=$4
    expect=$5
    rm -rf "$job"
    if ! python3 $here/gating_miter.py --spec "$spec" --unit "$unit" --reference "$build/c" \
            --revision "$revision" --out "$job/src" --reset-model "$reset" > "$job.gen.log" 2>&1; then
        sed 's/^/  /' "$job.gen.log"
        echo "c1_gating: FAIL, $unit ($reset reset) did not build its miter"
        return 1
    fi
    sed 's/^gating_miter: /  /' "$job.gen.log"
    top=$(field "unit.$unit.top")
    start=$(date +%s)
    status=0
    (cd "$job/src" && sby -f -d ../sby "$top.sby") > "$job/sby.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(cut -d' ' -f1 "$job/sby/status" 2>/dev/null || echo ERROR)
    basecase=$(grep -o 'returned [a-zA-Z]* for basecase' "$job/sby.log" | head -1 | cut -d' ' -f2)
    induction=$(grep -o 'returned [a-zA-Z]* for induction' "$job/sby.log" | head -1 | cut -d' ' -f2)
    grep -E 'summary: counterexample|timeout|ERROR' "$job/sby.log" | head -4 \
        | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'

    # Show the source line of each failed assertion
    grep -o "Assert failed in [a-z_.]*: [a-z_]*\.sv:[0-9]*" "$job/sby.log" | sort -u | head -6 \
        | while read -r _ _ _ _ where; do
            line=${where##*:}
            echo "  $(echo "$job" | sed 's|.*/||') ${line}: $(sed -n "${line}p" "$job/src/${where%%:*}" | sed 's/^ *//')"
        done
    depth=$(( $(field "unit.$unit.depth") ))
    if [ "$expect" = pass ]; then
        if [ "$result" = PASS ] && [ $status = 0 ]; then
            echo "c1_gating: PASS, $unit ($reset reset) by k-induction at $depth cycles ($seconds s)"
            return 0
        fi
        echo "c1_gating: FAIL, $unit ($reset reset) returned $result, basecase ${basecase:-none}, induction ${induction:-none}, $depth cycles ($seconds s), see $job/sby.log"
        return 1
    fi
    if [ "$result" = FAIL ] && [ "$basecase" = FAIL ] && ls "$job"/sby/engine_0/trace.vcd > /dev/null 2>&1; then
        echo "c1_gating: PASS, $unit ($reset reset) caught the fault with a counterexample from reset ($seconds s)"
        return 0
    fi
    echo "c1_gating: FAIL, $unit ($reset reset) did not catch the fault: $result, basecase ${basecase:-none} ($seconds s), see $job/sby.log"
    return 1
}

# Prove C1 against C, unit by unit
failures=0
if [ -z "$fault" ] && [ $all_faults = 0 ]; then
    if [ -z "$units" ]; then
        units=$(python3 -c 'import sys, tomllib; d = tomllib.load(open(sys.argv[1], "rb"))["unit"]
print(" ".join(name for name, unit in d.items() if unit.get("default", True)))' "$spec")
        skipped=$(python3 -c 'import sys, tomllib; d = tomllib.load(open(sys.argv[1], "rb"))["unit"]
print(" ".join(name for name, unit in d.items() if not unit.get("default", True)))' "$spec")
        [ -z "$skipped" ] || echo "c1_gating: not run unless named: $skipped"
    fi
    for unit in $units; do
        for reset in $resets; do
            echo "c1_gating: proving $unit, $reset reset"
            mkdir -p "$build/$reset"
            prove "$unit" "$reset" "$build/c1" "$build/$reset/$unit" pass || failures=$((failures + 1))
        done
    done
fi

# Put each named fault into a copy of C1 and expect a counterexample
faults=$fault
if [ $all_faults = 1 ]; then
    faults=$(python3 -c 'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["fault"]))' "$spec")
fi
for name in $faults; do
    patch_file=$here/fault_$name.patch
    if [ ! -f "$patch_file" ]; then
        echo "c1_gating: FAIL, no $patch_file"
        failures=$((failures + 1))
        continue
    fi
    copy=$build/fault_$name
    if ! sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch $patch_file" "$copy/c1" $rtl_files $frozen_bench > "$copy.log" 2>&1; then
        sed 's/^/  /' "$copy.log"
        echo "c1_gating: FAIL, $patch_file does not apply to C1"
        failures=$((failures + 1))
        continue
    fi
    echo "c1_gating: fault $name from $patch_file"
    for unit in $(field "fault.$name.units"); do
        reset=$(field "fault.$name.reset")
        prove "$unit" "$reset" "$copy/c1" "$copy/$unit" counterexample || failures=$((failures + 1))
    done
done

if [ $failures = 0 ]; then
    echo "c1_gating: PASS"
    exit 0
fi
echo "c1_gating: FAIL, $failures runs failed"
exit 1
