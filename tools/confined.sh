#!/bin/bash
# Confinement check of an ECO with eqcheck

set -uo pipefail

note() { echo "confined: $*"; }
verdict() {
    echo "confined: $1"
    exit "$2"
}

# Read the arguments
usage="usage: $0 [--differ REGISTERS]... [--new REGISTERS]... GOLDEN CANDIDATE OUT_DIR"
differ=()
new=()
while [ $# -gt 0 ]; do
    case $1 in
        --differ|--new)
            [ $# -ge 2 ] || verdict "FAIL, $1 wants a value; $usage" 2
            if [ "$1" = --differ ]; then differ+=("$2"); else new+=("$2"); fi
            shift 2 ;;
        -*) verdict "FAIL, unknown option $1; $usage" 2 ;;
        *) break ;;
    esac
done
[ $# -eq 3 ] || verdict "FAIL, $usage" 2

# Check the settings
for name in TOP THREADS PLATFORM_DIR MACROS CLOCK_PORTS FUNC_HOLD SCAN_OUTPUTS; do
    [ -n "${!name:-}" ] || verdict "FAIL, $name is not set" 2
done
scripts=$(cd "$(dirname "$0")/../scripts" && pwd) || verdict "FAIL, no scripts folder beside $0" 2
wall_s=${CONFINED_WALL_S:-1200}
lib_dir=$PLATFORM_DIR/lib/NLDM

# Check the inputs
for path in "$1" "$2"; do
    [ -f "$path" ] || verdict "FAIL, $path is missing" 2
done
golden=$(readlink -f "$1")
candidate=$(readlink -f "$2")

# Resolve the work folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with the copies one level below.
mkdir -p "$3" || verdict "FAIL, cannot make $3" 2
work=$(readlink -f "$3")
rm -rf "$work/in" "$work"/list.* "$work"/proof.* "$work/verdict.txt"
mkdir -p "$work/in"
cd "$work" || verdict "FAIL, cannot enter $work" 2
note "work folder $work, $THREADS threads, budget $wall_s s a run"

# List the libraries
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $MACROS; do
    libs+=("$lib_dir/$macro.lib")
done
for lib in "${libs[@]}"; do
    [ -e "$lib" ] || verdict "FAIL, library $lib is missing" 2
done

# Copy both netlists
# The copies lose the scan outputs, which the ECO restitches, and the
# unconnected fill, tap and decap cells, which have no function in the
# libraries. The proof copies also cut the next state of the allowed registers.
note "copying $golden and $candidate"
copy_args=(--top "$TOP")
for lib in "${libs[@]}"; do copy_args+=(--lib "$lib"); done
for port in $SCAN_OUTPUTS; do copy_args+=(--remove-port "$port"); done
for spec in "${differ[@]}"; do copy_args+=(--differ "$spec"); done
for spec in "${new[@]}"; do copy_args+=(--new "$spec"); done
python3 "$scripts/confined_netlists.py" "${copy_args[@]}" "$golden" "$candidate" in 2>&1 | tee in/copy.log
[ "${PIPESTATUS[0]}" -eq 0 ] || verdict "FAIL, the netlist copies could not be made" 2

# Write the jobs
# The several clocks need control_rule off, which leaves glitches and clock
# crossings unchecked. no_guess stops a run at any cell that it would drop or
# read by default.
quote() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
constants=""
for hold in $FUNC_HOLD; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done
write_job() {
    cat > "$1.yaml" <<EOF
input_paths: ['in/golden.$1.v', 'in/candidate.$1.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(quote "${libs[@]}")]
registers: paired
mode: strict
no_guess: true
clock: [$(quote $CLOCK_PORTS)]
control_rule: off
constants: {$constants}
max_reported_differences: 100000
threads: $THREADS
budget_wall_s: $wall_s
report_json: $1.json
log_file: $1.log
EOF
}

# Run the list and the proof
# The list run stops at the first differences that it finds and leaves the
# other points undecided, so only the proof run, with the allowed next states
# cut, shows the rest equal.
declare -A status
for kind in list proof; do
    write_job "$kind"
    note "$kind run: comparing in/golden.$kind.v with in/candidate.$kind.v"
    start=$SECONDS
    timeout $((wall_s + 300)) "${EQUIV_TOOL:-eqcheck}" --config "$kind.yaml" 2>&1 | tee "$kind.out" \
        | grep --line-buffered -E '^eqcheck:|Verdict:'
    status[$kind]=${PIPESTATUS[0]}
    note "$kind run ended with exit ${status[$kind]} after $((SECONDS - start)) s"
done

# Decide
python3 "$scripts/confined.py" in/registers.json \
    --list list.json "${status[list]}" in/golden.list.v,in/candidate.list.v \
    --proof proof.json "${status[proof]}" in/golden.proof.v,in/candidate.proof.v | tee verdict.txt
result=${PIPESTATUS[0]}
last=$(tail -1 verdict.txt)
case $result:$last in
    "0:confined: PASS"*|"1:confined: FAIL"*|"2:confined: FAIL"*) exit "$result" ;;
    *) verdict "FAIL, the verdict could not be read (exit $result, see $work/verdict.txt)" 2 ;;
esac
