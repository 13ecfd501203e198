#!/bin/bash
# ==========================================================================
# equiv_reset.sh: eqcheck of a netlist against its RTL after reset
# ==========================================================================
# equiv_reset.sh LEVEL SOURCE FOLDER [spoil]
#
# SOURCE is a laypnr database (.odb) or a netlist (.v). The check runs in
# the real path of FOLDER, with its inputs in FOLDER/in, since eqcheck
# refuses symbolic links and inputs in its working folder. With 'spoil' the
# netlist gets one NAND turned into a NOR before the check.
# Settings come from tools/checks.mk: EQUIV_RTL, EQUIV_LIBS, EQUIV_CLOCKS,
# EQUIV_BLACKBOXES, EQUIV_WALL_S, THREADS, and EQUIV_RESETS, the active-low
# resets held for EQUIV_RESET_CYCLES ticks before the comparison starts.
# The derivative's top copies a clock gate for its far registers, and the
# copy's latch may power up in a state that the RTL's single gate lacks
# until a reset.

set -euo pipefail
level=$1 source=$2 folder=$3 spoil=${4:-}
[ -n "${EQUIV_RESETS:-}" ] || { echo "equiv_reset.sh: EQUIV_RESETS is empty" >&2; exit 1; }
repo=$(pwd)

[ -f "$source" ] || { echo "equiv_reset.sh: no netlist source $source" >&2; exit 1; }
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
source=$(realpath "$source")

# Netlist
case $source in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$work/in/full.v" > "$work/in/write_netlist.tcl"
    laypnr -no_init -exit "$work/in/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; exit 1; } ;;
  *.v) cp "$source" "$work/in/full.v" ;;
  *) echo "equiv_reset.sh: $source is neither .odb nor .v" >&2; exit 1 ;;
esac

if [ "$spoil" = spoil ]; then
  grep -q 'sg13g2_nand2_1 ' "$work/in/full.v" || { echo "equiv_reset.sh: no NAND to spoil" >&2; exit 1; }
  sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' "$work/in/full.v"
fi

# Scan
# Once the layout has put in scan flops, the chains are compared in
# functional mode only: scan_en is held at 0 and scan_out, which the chains
# rewire, is taken off both sides.
scan_options=() constants=''
if grep -q 'sg13g2_sdf' "$work/in/full.v"; then
  python3 "$repo/scripts/drop_ports.py" "$work/in/full.v" "$work/in/net.v" "$level" scan_out
  scan_options=(--remove-port scan_out)
  constants='constants: {scan_en: 0}'
  echo "equiv_reset.sh: scan flops found, scan_en held at 0 and scan_out left out"
else
  mv "$work/in/full.v" "$work/in/net.v"
fi

# Reference
lib_options=()
for library in $EQUIV_LIBS; do lib_options+=(--lib "$library"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" "${scan_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Job
# Several asynchronous clocks need control_rule off, so glitches and
# crossings are left to the crossing check and the testbench.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(quoted $EQUIV_LIBS)]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -n "$constants" ] && echo "$constants"
  echo "reset: {$(printf '%s: 0, ' $EQUIV_RESETS | sed 's/, $//')}"
  echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Check
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|Found difference|suspect' run.log | cut -c1-300 || true
echo "equiv_reset.sh: $level exit $status ($work)"
exit $status
