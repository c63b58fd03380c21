#!/bin/sh
# ------------------------------------------------------------------------------
# prove.sh   Equivalence of a placed netlist with the RTL
# ------------------------------------------------------------------------------

# prove.sh TOP FILE_LIST NETLIST STAGES WORK_DIR
# The netlist holds scan, which the RTL lacks: scan_en is held low and the
# scan outputs are taken off both sides. eqcheck refuses paths through a link
# and inputs in its own folder, so it runs in the real folder with its inputs
# one level below.
set -e
top=$1
file_list=$2
netlist=$3
stages=$4
work=$(realpath -m "$5")
threads=${THREADS:-4}
platform=$FLOW_HOME/platforms/asap7

rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
  done
done
macros="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x256.lib"
lib_flags=$(for lib in $libs $macros; do printf -- '--lib %s ' "$lib"; done)
macro_flags=""
if [ -n "$BLACKBOX" ]; then
  macro_flags="--blackbox $BLACKBOX"
fi

gatesyn ref --top "$top" $lib_flags $macro_flags --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list") \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${CLOCKS:-clk}]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${BUDGET_S:-3000}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$EXTRA_KEYS" ]; then
  printf '%s\n' "$EXTRA_KEYS" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: proved"
