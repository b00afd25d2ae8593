#!/bin/sh
# Memory proofs, revision C1 against E
set -eu

usage() {
    echo "usage: $0 [--proof NAME] [--reset async|edge] [--fault NAME | --faults] [BUILD]" >&2
    exit 2
}

proofs=
resets="async edge"
fault=
all_faults=0
while [ $# -gt 0 ]; do
    case "$1" in
        --proof) [ $# -ge 2 ] || usage; proofs="$proofs $2"; shift 2 ;;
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
build=${1:-build/formal_e}
here=tests/formal
spec=$here/e_memories.toml
c1_files=$(python3 -c 'import json; print(" ".join(f.removeprefix("build/src_a/") for f in json.load(open("design.json"))["files"]))')
frozen_bench="model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv tb/lmd_tb.sv"
rtl_files="$c1_files rtl/lmd_sram_1p_512x32.sv rtl/lmd_sram_1p_512x64.sv"

# Read one field of the spec
field() {
    python3 -c 'import sys, tomllib; d = tomllib.load(open(sys.argv[1], "rb"))
for key in sys.argv[2].split("."): d = d[key]
print(" ".join(d) if isinstance(d, list) else d)' "$spec" "$1"
}

# Build both revisions' sources
if [ ! -f eco/e.patch ]; then
    echo "e_memories: FAIL, eco/e.patch does not exist"
    exit 1
fi
sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch" "$build/c1" $c1_files $frozen_bench
sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch eco/e.patch" "$build/e" $rtl_files $frozen_bench

# Run one proof in one reset model; expect is pass or counterexample
prove() {
    proof=$1
    reset=$2
    revision=$3
    job=$4
    expect=$5
    options=${6:-}
    rm -rf "$job"
    if ! python3 $here/e_miter.py --spec "$spec" --proof "$proof" --reference "$build/c1" \
            --revision "$revision" --out "$job/src" --reset-model "$reset" $options > "$job.gen.log" 2>&1; then
        sed 's/^/  /' "$job.gen.log"
        echo "e_memories: FAIL, $proof ($reset reset) did not build its miter"
        return 1
    fi
    sed 's/^e_miter: /  /' "$job.gen.log"
    top=$(field "proof.$proof.top")
    start=$(date +%s)
    status=0
    (cd "$job/src" && sby -f -d ../sby "$top.sby") > "$job/sby.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(cut -d' ' -f1 "$job/sby/status" 2>/dev/null || echo ERROR)
    basecase=$(grep -o 'returned [a-zA-Z]* for basecase' "$job/sby.log" | head -1 | cut -d' ' -f2)
    induction=$(grep -o 'returned [a-zA-Z]* for induction' "$job/sby.log" | head -1 | cut -d' ' -f2)
    grep -E 'summary: counterexample|TIMEOUT|ERROR' "$job/sby.log" | head -4 \
        | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'

    # Show the source line of each failed assertion
    grep -o "Assert failed in [a-z_.]*: [a-z_0-9]*\.sv:[0-9]*" "$job/sby.log" | sort -u | head -6 \
        | while read -r _ _ _ _ where; do
            line=${where##*:}
            echo "  ${where}: $(sed -n "${line}p" "$job/src/${where%%:*}" | sed 's/^ *//')"
        done
    depth=$(field "proof.$proof.depth")
    if [ "$expect" = counterexample ] && [ "$result" = FAIL ] && grep -q 'returned FAIL$' "$job/sby.log" \
            && ls "$job"/sby/engine_0/trace.vcd > /dev/null 2>&1; then
        basecase=FAIL
    fi
    if [ "$expect" = pass ]; then
        if [ "$result" = PASS ] && [ $status = 0 ]; then
            echo "e_memories: PASS, $proof ($reset reset) by k-induction at $depth cycles ($seconds s)"
            return 0
        fi
        if [ "$basecase" = FAIL ]; then
            echo "e_memories: FAIL, $proof ($reset reset) has a counterexample from reset ($seconds s), see $job/sby.log"
        else
            echo "e_memories: FAIL, $proof ($reset reset) undecided: $result, basecase ${basecase:-none}, induction ${induction:-none}, $depth cycles ($seconds s), see $job/sby.log"
        fi
        return 1
    fi
    if [ "$result" = FAIL ] && [ "$basecase" = FAIL ] && ls "$job"/sby/engine_0/trace.vcd > /dev/null 2>&1; then
        echo "e_memories: PASS, $proof ($reset reset) caught the fault with a counterexample from reset ($seconds s)"
        return 0
    fi
    echo "e_memories: FAIL, $proof ($reset reset) did not catch the fault: $result, basecase ${basecase:-none} ($seconds s), see $job/sby.log"
    return 1
}

# Prove E against C1
failures=0
if [ -z "$fault" ] && [ $all_faults = 0 ]; then
    if [ -z "$proofs" ]; then
        proofs=$(python3 -c 'import sys, tomllib; proofs = tomllib.load(open(sys.argv[1], "rb"))["proof"]
print(" ".join(name for name, proof in proofs.items() if not proof.get("fault_only")))' "$spec")
    fi
    for proof in $proofs; do
        for reset in $resets; do
            echo "e_memories: proving $proof, $reset reset"
            mkdir -p "$build/$reset"
            prove "$proof" "$reset" "$build/e" "$build/$reset/$proof" pass || failures=$((failures + 1))
        done
    done
fi

# Put each named fault into a copy of E and expect a counterexample
faults=$fault
if [ $all_faults = 1 ]; then
    faults=$(python3 -c 'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["fault"]))' "$spec")
fi
for name in $faults; do
    patch_file=$here/e_fault_$name.patch
    if [ ! -f "$patch_file" ]; then
        echo "e_memories: FAIL, no $patch_file"
        failures=$((failures + 1))
        continue
    fi
    copy=$build/fault_$name
    mkdir -p "$copy"
    if ! sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch eco/e.patch $patch_file" "$copy/e" $rtl_files $frozen_bench > "$copy.log" 2>&1; then
        sed 's/^/  /' "$copy.log"
        echo "e_memories: FAIL, $patch_file does not apply to E"
        failures=$((failures + 1))
        continue
    fi
    echo "e_memories: fault $name from $patch_file"
    reset=$(field "fault.$name.reset")
    # Search from reset only, to the fault's own depth
    options="--mode bmc --depth $(field "fault.$name.depth")"
    for proof in $(field "fault.$name.proofs"); do
        prove "$proof" "$reset" "$copy/e" "$copy/$proof" counterexample "$options" || failures=$((failures + 1))
    done
done

if [ $failures = 0 ]; then
    echo "e_memories: PASS"
    exit 0
fi
echo "e_memories: FAIL, $failures runs failed"
exit 1
