#!/bin/bash
# Equivalence of a netlist of the flow with the RTL, by eqcheck
# usage: tools/equiv.sh NETLIST FOLDER   (RTL_FILES, TOP and the LIB_SLOW_* views from make)
set -euo pipefail

netlist=$(realpath "$1")
# eqcheck refuses paths through a symbolic link and inputs in its working folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=($LIB_SLOW_CELLS $LIB_SLOW_PADS $LIB_SLOW_SRAMS)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
# gatesyn ref takes no defines, so a level's defines go ahead of the sources as a file of its own
rtl=()
if [ -n "${RTL_DEFINES:-}" ]; then
  for define in $RTL_DEFINES; do
    echo "\`define ${define%%=*} ${define#*=}"
  done > in/level_defines.sv
  rtl+=("$work/in/level_defines.sv")
fi
for file in $RTL_FILES; do
  rtl+=("$(realpath "$OLDPWD/$file")")
done

# The chains drive scan_out, which the RTL ties low, so the scan outputs and their pads leave
# both sides. Bond pads have no function, and the scan enable of every scan flop is held at 0.
gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out --findings in/findings.txt \
  -o in/reference.v "${rtl[@]}" > in/reference.log 2>&1
sed -e '/^ bondpad_70x70 IO_BOND_/d' -e 's/^    scan_in,$/    scan_in);/' -e '/^    scan_out);$/d' \
  -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' "$netlist" \
  | perl -0pe 's/^ sg13g2_IOPadOut16mA pad_scan_out\d [^;]*;\n//mg' \
  | perl -pe "s/\.SCE\([^()]*\)/.SCE(1'b0)/g if /sg13g2_sdf/ .. /;/" > in/netlist.v
# The stage netlists of synthesis guide the proof (eqcheck's ladder). They lose the scan outputs'
# pads and port as the netlist does, or eqcheck leaves the whole ladder out ("box pad_scan_out0
# ... has no partner") and the canceller's gradient products stay undecided at the budget.
stages="$(dirname "$netlist")/../synth/stages"
if [ -d "$stages" ]; then
  mkdir -p in/stages
  for file in "$stages"/*; do
    case "$file" in
      *.v) sed -e '2s/, scan_out);$/);/' -e '/^  output \[3:0\] scan_out;$/d' \
             -e '/^  sg13g2_IOPadOut16mA pad_scan_out[0-3] (/d' "$file" > "in/stages/${file##*/}" ;;
      *) cp "$file" in/stages/ ;;
    esac
  done
fi

quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rx_clk, spi_clk]
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0}
ignored_cells: [sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, sg13g2_Filler4000, sg13g2_Filler10000]
budget_wall_s: 900
report_json: report.json
log_file: equiv.log
JOB

eqcheck --config job.yaml > run.log 2>&1 || { grep -v suspect run.log | tail -5; exit 1; }
grep 'Verdict' run.log
python3 -c "import json; print('hints:', json.load(open('report.json')).get('hints', 'none'))"
