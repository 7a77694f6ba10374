#!/bin/bash
# Equivalence check with eqcheck

set -uo pipefail

note() { echo "equivalence: $*"; }
verdict() {
    echo "equivalence: $1"
    exit "$2"
}

# Check the settings
[ $# -eq 2 ] || verdict "FAIL, usage: $0 NETLIST OUT_DIR" 2
for name in TOP THREADS PLATFORM_DIR FLOW_ROOT RTL_FILES MACROS CLOCK_PORTS FUNC_HOLD SCAN_OUTPUTS SYNTH_STAGES; do
    [ -n "${!name:-}" ] || verdict "FAIL, $name is not set" 2
done
netlist=$1
out_dir=$2
stages=$SYNTH_STAGES
wall_s=${EQUIV_WALL_S:-1200}
lib_dir=$PLATFORM_DIR/lib/NLDM

# Check the inputs
for path in "$netlist" "$stages/ladder.txt"; do
    [ -e "$path" ] || verdict "FAIL, $path is missing" 2
done

# Resolve the work folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
mkdir -p "$out_dir" || verdict "FAIL, cannot make $out_dir" 2
work=$(readlink -f "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work" || verdict "FAIL, cannot enter $work" 2
note "work folder $work, $THREADS threads, budget $wall_s s"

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

# Write the reference
note "writing the reference from the RTL"
ref_args=(--top "$TOP" -o in/ref.v --findings in/findings.txt --threads "$THREADS")
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for port in $SCAN_OUTPUTS; do ref_args+=(--remove-port "$port"); done
for dir in ${RTL_INC:-}; do ref_args+=(-I "$FLOW_ROOT/$dir"); done
rtl=()
for file in $RTL_FILES; do rtl+=("$FLOW_ROOT/$file"); done
"${SYNTH_TOOL:-gatesyn}" ref "${ref_args[@]}" "${rtl[@]}" > in/ref.log 2>&1 \
    || { tail -20 in/ref.log; verdict "FAIL, the reference could not be written" 2; }

# Copy the netlist without the scan outputs
# The RTL ties scan_out low while the netlist drives it from the chains, so
# the port leaves both designs and its nets stay as wires.
note "copying $netlist without ports $SCAN_OUTPUTS"
python3 - "$netlist" in/net.v "$TOP" $SCAN_OUTPUTS <<'EOF' || verdict "FAIL, the netlist copy could not be made" 2
import re, sys
source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
if not header:
    sys.exit("no module %s in %s" % (top, source))
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit("no port %s in %s" % (" ".join(missing), source))
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("no single output declaration of %s" % port)
open(target, "w").write(text)
EOF

# Copy the synthesis stages
cp -r "$stages" in/stages || verdict "FAIL, the stages could not be copied" 2

# Write the job
# Several clocks need control_rule off, which leaves glitches and clock
# crossings unchecked. golden_x stays free, so the netlist must agree whatever
# an x of the RTL holds.
quote() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
constants=""
for hold in $FUNC_HOLD; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(quote "${libs[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quote $CLOCK_PORTS)]
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $wall_s
report_json: report.json
log_file: eqcheck.log
EOF

# Run the proof
note "proving $netlist against the RTL"
start=$SECONDS
"${EQUIV_TOOL:-eqcheck}" --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered -E '^eqcheck:|Verdict:|Found difference'
status=${PIPESTATUS[0]}
note "eqcheck ended with exit $status after $((SECONDS - start)) s"

# Pass only on exit 0
# The script answers 1 for a difference and 2 for anything else that is not a
# proof, so that a test of a broken netlist can tell the two apart.
case $status in
    0) verdict "PASS, $netlist equals the RTL" 0 ;;
    1) verdict "FAIL, $netlist differs from the RTL (see $work/eqcheck.log)" 1 ;;
    2) verdict "FAIL, no answer (see $work/eqcheck.log)" 2 ;;
    *) verdict "FAIL, eqcheck could not decide (exit $status, see $work/eqcheck.out)" 2 ;;
esac
