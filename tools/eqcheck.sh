#!/bin/bash
# ============================================================================
# eqcheck.sh : prove a layout netlist equal to its RTL
# ============================================================================
set -euo pipefail

threads=4
wall=3600
golden_x=free
holds=()
boxes=()
drops=()
clocks=()
resets=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top)         top=$2; shift 2 ;;
    --netlist)     netlist=$2; shift 2 ;;
    --work)        work=$2; shift 2 ;;
    --files)       files=$2; shift 2 ;;
    --libs)        libs=$2; shift 2 ;;
    --hints)       hints=$2; shift 2 ;;
    --blackbox)    boxes+=("$2"); shift 2 ;;
    --golden-x)    golden_x=$2; shift 2 ;;
    --clock)       clocks+=("$2"); shift 2 ;;
    --hold)        holds+=("$2"); shift 2 ;;
    --reset)       resets+=("$2"); shift 2 ;;
    --drop-output) drops+=("$2"); shift 2 ;;
    --threads)     threads=$2; shift 2 ;;
    --wall)        wall=$2; shift 2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, without the ports that only the layout drives.
# A whole port goes in the reference itself, while some bits of a bus
# (scan_out[20:16]) go from both designs alike.
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
drop_args=()
bit_drops=()
for port in "${drops[@]}"; do
  case "$port" in
    *\[*) bit_drops+=("$port") ;;
    *)    drop_args+=(--remove-port "$port") ;;
  esac
done
box_args=()
for box in "${boxes[@]}"; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${drop_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }
if [ ${#bit_drops[@]} -gt 0 ]; then
  python3 "$root/tools/drop_ports.py" "$work/in/ref.v" "$work/in/ref.v" "${bit_drops[@]}"
fi

# Netlist copy without the dropped ports
python3 "$root/tools/drop_ports.py" "$netlist" "$work/in/net.v" "${drops[@]}"

# Reads past the end of an array and other x of the RTL
if [ "$golden_x" = dont_care ]; then
  echo "eqcheck.sh: golden_x dont_care, x in the reference at:" \
    $(awk '$1 == "x" { print $2 }' "$work/in/ref.findings")
fi

# Without the stages of the same synthesis the search can stall for hours
if [ -n "${hints:-}" ]; then
  [ -f "$hints/hints.lec" ] || { echo "eqcheck.sh: no hints in $hints" >&2; exit 4; }
  cp -r "$hints" "$work/in/hints"
fi

quote() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for hold in "${holds[@]}"; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done
reset_map=""
for reset in "${resets[@]}"; do reset_map+="${reset_map:+, }${reset%%=*}: ${reset#*=}"; done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote $libs)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "$reset_map" ] && echo "reset: {$reset_map}" && echo "reset_cycles: 2"

  # The control rule takes one clock. With it off, glitches and crossings
  # go unchecked here.
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -d "$work/in/hints" ] && echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: NOT equivalent (see $work/eqcheck.log)" ;;
  *) echo "eqcheck: no answer, exit $status (see $work/run.log)" ;;
esac
exit $status
