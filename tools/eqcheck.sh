#!/bin/bash
# ============================================================================
# eqcheck.sh : prove a layout netlist equal to its RTL
# ============================================================================
set -euo pipefail

threads=4
wall=3600
holds=()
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

# Reference from the RTL, without the ports that only the layout drives
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
drop_args=()
for port in "${drops[@]}"; do drop_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${drop_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# Netlist copy without the dropped ports
python3 "$root/tools/drop_ports.py" "$netlist" "$work/in/net.v" "${drops[@]}"

if [ -n "${hints:-}" ] && [ -d "$hints" ]; then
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
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "$reset_map" ] && echo "reset: {$reset_map}" && echo "reset_cycles: 2"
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
