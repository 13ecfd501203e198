#!/bin/bash
# ==========================================================================
# scan_sim.sh: poppy scan shift of every chain of both levels
# ==========================================================================
# scan_sim.sh FOLDER SLOT_SOURCE SLOT_CHAINS DCSS_SOURCE DCSS_CHAINS [MODE..]
#
# Sources are laypnr databases (.odb) or netlists (.v) with the chains
# stitched. Mode 'test' stitches a level here first where the layout has no
# chain file yet; 'broken' moves one link of the slot's first chain, and the
# run must then fail.

set -euo pipefail
folder=$1 slot_source=$2 slot_chains=$3 dcss_source=$4 dcss_chains=$5
modes=" ${*:6} "
repo=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$folder"
mkdir -p "$folder"

netlist() {
  local source=$1 target=$2
  [ -f "$source" ] || { echo "scan_sim.sh: no netlist source $source" >&2; exit 1; }
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$source")" "$(realpath "$folder")/$target" \
        > "$folder/write_$target.tcl"
      laypnr -no_init -exit "$folder/write_$target.tcl" > "$folder/write_$target.log" 2>&1 \
        || { tail -20 "$folder/write_$target.log"; exit 1; } ;;
    *) cp "$source" "$folder/$target" ;;
  esac
}

netlist "$slot_source" slot.v
netlist "$dcss_source" dcss.v

# Chains
# Under 'test' a level whose layout has no chain file yet is stitched here.
for level in slot dcss; do
  chains=$slot_chains
  [ $level = dcss ] && chains=$dcss_chains
  if [ -f "$chains" ]; then
    cp "$chains" "$folder/${level}_chains.txt"
  elif [[ $modes == *" test "* ]]; then
    mv "$folder/$level.v" "$folder/${level}_unstitched.v"
    python3 "$repo/scripts/scan_sim.py" stitch $level "$folder/${level}_unstitched.v" \
      "$folder/$level.v" "$folder/${level}_chains.txt"
  else
    echo "scan_sim.sh: no chain file $chains" >&2
    exit 1
  fi
done

if [[ $modes == *" broken "* ]]; then
  mv "$folder/slot.v" "$folder/slot_intact.v"
  python3 "$repo/scripts/scan_sim.py" break "$folder/slot_intact.v" "$folder/slot_chains.txt" "$folder/slot.v"
fi

# Cell models
# The kit's flops get 0.1 ns from clock to Q, so that a flop behind a deeper
# clock tree, test mux or clock gate can't take its neighbour's new value
# in the same edge, whatever order the simulator takes them in.
sed 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$folder/cells.v"
grep -q 'buf #(0.1) (Q' "$folder/cells.v" || { echo "scan_sim.sh: kit flop models not recognized" >&2; exit 1; }
models=(+define+FUNCTIONAL "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$folder/cells.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v")

# Shift
status=0
python3 "$repo/scripts/scan_sim.py" bench slot "$folder/slot.v" "$folder/slot_chains.txt" "$folder/slot_tb.sv"
python3 "$repo/scripts/scan_sim.py" bench dcss "$folder/dcss.v" "$folder/dcss_chains.txt" \
  "$folder/slot_chains.txt" "$folder/dcss_tb.sv"
for level in slot dcss; do
  files=("$folder/slot.v")
  [ $level = dcss ] && files+=("$folder/dcss.v")
  set +e
  poppy sim --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" "${models[@]}" "${files[@]}" "$folder/${level}_tb.sv" --top scan_tb -nospecify \
    > "$folder/$level.log" 2>&1
  run=$?
  set -e
  grep '^SCAN' "$folder/$level.log" || tail -20 "$folder/$level.log"
  if [ $run -ne 0 ] || ! grep -q '^SCAN PASS' "$folder/$level.log"; then status=1; fi
done
exit $status
