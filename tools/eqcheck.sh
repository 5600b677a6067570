#!/bin/bash
# usage: EQ_RTL=files [EQ_MACRO_LIBS=libs] tools/eqcheck.sh TOP ODB STAGES FOLDER CLOCKS [BOXES]
set -euo pipefail
top=$1
odb=$(realpath "$2")
stages=$(realpath "$3")
clocks=$5
boxes=${6:-}
threads=${EQ_THREADS:-8}
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses links on its path and inputs in its own folder
mkdir -p "$4/in"
work=$(realpath "$4")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

libs=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_2*.lib* | grep -v 250407)
libs="$libs ${EQ_MACRO_LIBS:-}"

# the scan outputs leave both sides
ODB_FILE=$odb NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$work/in/net.v \
  laypnr -exit -no_splash -threads "$threads" flow/write_netlist.tcl > "$work/netlist.log" 2>&1

blackboxes=()
for box in $boxes; do
  blackboxes+=(--blackbox "$box")
done
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) "${blackboxes[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_RTL \
  > "$work/ref.log" 2>&1

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  # scan flops on their data, clock gates on their enables
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQ_WALL:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalent" ;;
  1) echo "NOT EQUIVALENT (see $work/eqcheck.log)" ;;
  2) echo "no answer within the budget (see $work/eqcheck.log)" ;;
  *) echo "eqcheck could not run ($status, see $work/run.log)" ;;
esac
exit $status
