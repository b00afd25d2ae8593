#!/bin/sh
# Output FIFO equivalence, frozen text against revision C
set -eu

fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
case "${1:-}" in
    -*)
        echo "usage: $0 [--fault] [BUILD]" >&2
        exit 2
        ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/formal}
here=tests/formal

# Patch the frozen text into revision C
sh scripts/revision_sources.sh eco/c.patch "$build/c" rtl/lmd_out_fifo.sv
revision=$build/c/rtl/lmd_out_fifo.sv
job=$build/proof

# Put the fault into a copy of revision C
if [ $fault = 1 ]; then
    job=$build/fault
    rm -rf "$job"
    mkdir -p "$job/rtl"
    cp "$revision" "$job/rtl/"
    if ! patch -p1 -d "$job" --batch --forward --fuzz=0 --no-backup-if-mismatch -s < "$here/fault_front_data.patch"; then
        echo "out_fifo_eq: FAIL, $here/fault_front_data.patch does not apply to revision C"
        exit 1
    fi
    revision=$job/rtl/lmd_out_fifo.sv
    echo "out_fifo_eq: fault from $here/fault_front_data.patch"
fi

# Rename the two copies apart. The concurrent assertions are removed
# because the SystemVerilog reader of the proof does not take them, and the
# miter assumes the two write-side checks instead.
rm -rf "$job/src" "$job/sby"
mkdir -p "$job/src"
stage() {
    sed -e "s/^module lmd_out_fifo (/module $2 (/" \
        -e '/^[[:space:]]*property /,/^[[:space:]]*endproperty/d' \
        -e '/^[[:space:]]*assert property/d' "$1" > "$job/src/$2.sv"
    if [ "$(grep -c "^module $2 (" "$job/src/$2.sv")" != 1 ] || grep -q 'property' "$job/src/$2.sv"; then
        echo "out_fifo_eq: FAIL, $1 did not stage as $2" >&2
        exit 1
    fi
    echo "out_fifo_eq: $1 staged as $2"
}
stage rtl/lmd_out_fifo.sv lmd_out_fifo_frozen
stage "$revision" lmd_out_fifo_c
cp "$here/lmd_out_fifo_miter.sv" "$here/lmd_sram_2p_256x32_formal.sv" "$here/lmd_out_fifo_eq.sby" "$job/src/"

# Prove by k-induction
echo "out_fifo_eq: proof in $job/sby"
start=$(date +%s)
status=0
(cd "$job/src" && sby -f -d ../sby lmd_out_fifo_eq.sby) > "$job/sby.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'engine_0\.(basecase|induction): (Status returned|##.*(failed|successful))|summary: (counterexample|  failed)|DONE' "$job/sby.log" \
    | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'
result=$(cut -d' ' -f1 "$job/sby/status" 2>/dev/null || echo ERROR)
if [ "$result" = ERROR ]; then
    grep -h 'error:' "$job"/sby/model/*.log 2>/dev/null | sed 's/^/  /' || true
fi

# Report against the expected result
if [ $fault = 0 ]; then
    if [ "$result" = PASS ] && [ $status = 0 ]; then
        echo "out_fifo_eq: PASS, revision C equals the frozen text from reset ($seconds s)"
        exit 0
    fi
    echo "out_fifo_eq: FAIL, proof returned $result ($seconds s), see $job/sby.log"
    exit 1
fi
if [ "$result" = FAIL ] && ls "$job"/sby/engine_0/trace*.vcd > /dev/null 2>&1; then
    echo "out_fifo_eq: PASS, the fault was caught with a counterexample ($seconds s)"
    exit 0
fi
echo "out_fifo_eq: FAIL, the fault run returned $result ($seconds s), see $job/sby.log"
exit 1
