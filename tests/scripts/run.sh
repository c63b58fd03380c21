#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh   Cases of the own check scripts
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
fixtures=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# expect NAME EXIT_CODE PATTERN COMMAND...
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$code" ]; then
    report FAIL "$name" "exit $got, expected $code"
  elif [ -n "$pattern" ] && ! grep -q -E -- "$pattern" "$work/$name.log"; then
    report FAIL "$name" "no line matches '$pattern'"
  else
    report PASS "$name"
  fi
}

# holds NAME FILE PATTERN
holds() {
  if grep -q -E -- "$3" "$2" 2>/dev/null; then report PASS "$1"; else report FAIL "$1" "no line matches '$3' in $2"; fi
}

report() {
  if [ "$1" = PASS ]; then
    echo "PASS  $2"
  else
    echo "FAIL  $2: $3"
    [ -f "$work/$2.log" ] && tail -n 5 "$work/$2.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

copy() {
  cp -r "$fixtures/ir" "$work/$1"
  echo "$work/$1"
}

ir() {
  local runs=$1
  shift
  python3 scripts/ir_instances.py --part "$runs/part" --top "$runs/top" --def "$runs/fkns.def" \
    --lef "$runs/fkns_part.lef" --work "$runs/work" "$@"
}

# ir_solved RUNS ARGS... takes the stand-in solve of the top's grid in RUNS/solved
ir_solved() {
  local runs=$1
  shift
  ir "$runs" --solved "$runs/solved" "$@"
}

# ==============================================================================
# IR per instance, within the limit
# ==============================================================================

runs=$(copy plain)
expect ir-plain 0 "^PASS: worst 1.429 % at u_part3 VSS" ir_solved "$runs" --out "$work/plain.txt"
ir_solved "$runs" > "$work/plain.stdout" 2>&1
if cmp -s "$work/plain.txt" "$work/plain.stdout"; then report PASS ir-table-file; else report FAIL ir-table-file "differs from the printed table"; fi

# Partition worst drops at (15, 8) on VDD and (4, 2) on VSS in a 20 x 10 um
# outline, moved by hand into each placement of the DEFs. The last figure of a
# row is the top's sign-off figure for the instance's single node.
holds ir-sum-u_part1        "$work/plain.txt" "^u_part1 +VDD +4.000 +1.500 +6.875 +1.091 "
holds ir-worst-pin-u_part2  "$work/plain.txt" "^u_part2 +VDD .*\(50.000, 6.850\) +\(51.000, 7.000\) +3.200 +pass"
holds ir-top-row            "$work/plain.txt" "^fkns +VSS +6.000 +- +7.500 +1.190 +\(72.000, 12.850\) +- +6.000 +pass"
holds ir-place-N            "$work/plain.txt" "^u_part0 +VDD .*\(17.000, 13.000\) +[0-9.]+ +pass"
holds ir-place-FN           "$work/plain.txt" "^u_part1 +VDD .*\(29.000, 13.000\) +[0-9.]+ +pass"
holds ir-place-S            "$work/plain.txt" "^u_part2 +VSS .*\(62.000, 13.000\) +[0-9.]+ +pass"
holds ir-place-FS           "$work/plain.txt" "^u_part3 +VDD .*\(83.000, 7.000\) +[0-9.]+ +pass"

# Inputs of the solve: the partition draws 1.5 and 0.5 mA at (5, 8.15) and
# (15, 8.15) on VDD, and the top's M7 joins the pins by hand-placed rows.
loads="$runs/work/VDD/loads.tsv"
holds ir-load-N             "$loads" $'^ir_load\\.u_part0\\.0\t7\\.0000\t13\\.1500\t9\\.450000e-04$'
holds ir-load-FN            "$loads" $'^ir_load\\.u_part1\\.0\t39\\.0000\t13\\.1500\t9\\.450000e-04$'
holds ir-load-S             "$loads" $'^ir_load\\.u_part2\\.1\t51\\.0000\t6\\.8500\t3\\.150000e-04$'
holds ir-load-FS            "$loads" $'^ir_load\\.u_part3\\.1\t83\\.0000\t6\\.8500\t3\\.150000e-04$'
holds ir-pin-wire-S         "$runs/work/VDD/wires.tsv" $'^M6\t46\\.5000\t6\\.7000\t65\\.5000\t7\\.0000$'
holds ir-pin-probe          "$runs/work/VDD/probes.tsv" $'^ir_pin\\.u_part1\\.1\t40\\.0000\t13\\.1500$'
if grep -q "95.0000" "$runs/work/VDD/probes.tsv"; then report FAIL ir-probe-off-pin "a join off the pins is probed"; else report PASS ir-probe-off-pin; fi
if grep -q "^u_part" "$runs/work/VDD/watts.tsv"; then report FAIL ir-partition-unpowered "a partition keeps its single load"; else report PASS ir-partition-unpowered; fi
holds ir-feeds              "$runs/work/VSS/sources.csv" "^85.0000, 25.0000, 2.0000, 0.0$"

runs=$(copy turned)
cp "$fixtures/ir/fkns_turned.def" "$runs/fkns.def"
expect ir-turned 0 "^PASS" ir_solved "$runs" --out "$work/turned.txt"
holds ir-place-W            "$work/turned.txt" "^u_part0 +VDD .*\(4.000, 20.000\) +[0-9.]+ +pass"
holds ir-place-E            "$work/turned.txt" "^u_part1 +VDD .*\(32.000, 10.000\) +[0-9.]+ +pass"
holds ir-place-FW           "$work/turned.txt" "^u_part2 +VDD .*\(54.000, 20.000\) +[0-9.]+ +pass"
holds ir-place-FE           "$work/turned.txt" "^u_part3 +VSS .*\(76.000, 21.000\) +[0-9.]+ +pass"
loads="$runs/work/VDD/loads.tsv"
holds ir-load-W             "$loads" $'^ir_load\\.u_part0\\.0\t3\\.8500\t10\\.0000\t'
holds ir-load-E             "$loads" $'^ir_load\\.u_part1\\.0\t32\\.1500\t20\\.0000\t'
holds ir-load-FW            "$loads" $'^ir_load\\.u_part2\\.0\t54\\.1500\t10\\.0000\t'
holds ir-load-FE            "$loads" $'^ir_load\\.u_part3\\.0\t69\\.8500\t20\\.0000\t'

# ==============================================================================
# IR per instance, over the limit
# ==============================================================================

# 14 mV on u_part3 keeps the top's own row at 2.778 % and puts the sum over.
runs=$(copy over-instance)
sed -i 's/^ir_load.u_part3.1,VDD,M1,76.0000,6.8500,0.626500$/ir_load.u_part3.1,VDD,M1,76.0000,6.8500,0.616000/' "$runs/solved/VDD/voltage.csv"
expect ir-over-instance 1 "^FAIL: over 3.0 % at u_part3 VDD$" ir_solved "$runs" --out "$work/over.txt"
holds ir-over-table "$work/over.txt" "^u_part3 +VDD +14.000 +1.500 +19.375 +3.075 .*FAIL$"
holds ir-over-top-row "$work/over.txt" "^fkns +VDD +14.000 +- +17.500 +2.778 .*pass$"

runs=$(copy over-top)
sed -i 's/^_101_,VDD,M1,49.2000,26.3000,0.625000$/_101_,VDD,M1,49.2000,26.3000,0.600000/' "$runs/solved/VDD/voltage.csv"
expect ir-over-top 1 "^FAIL: over 3.0 % at fkns VDD$" ir_solved "$runs"

# ==============================================================================
# IR per instance, inputs that cannot be judged
# ==============================================================================

runs=$(copy no-rail)
rm "$runs/top/ir/VSS.voltage.csv"
expect ir-rail-missing 2 "VSS voltage file is missing" ir_solved "$runs"

runs=$(copy no-solved-rail)
rm "$runs/solved/VSS/voltage.csv"
expect ir-solved-rail-missing 2 "solved/VSS/voltage.csv: VSS voltage file is missing" ir_solved "$runs"

runs=$(copy no-current-rail)
rm "$runs/part/ir/VSS.current.csv"
expect ir-current-rail-missing 2 "VSS current file is missing" ir_solved "$runs"

runs=$(copy no-script-rail)
rm "$runs/top/ir/VSS.tcl"
expect ir-script-rail-missing 2 "VSS static drop script is missing" ir_solved "$runs"

runs=$(copy empty)
: > "$runs/part/ir/VDD.voltage.csv"
expect ir-empty-file 2 "VDD voltage file is empty" ir_solved "$runs"

runs=$(copy empty-current)
: > "$runs/part/ir/VSS.current.csv"
expect ir-empty-current 2 "VSS current file is empty" ir_solved "$runs"

runs=$(copy empty-solved)
: > "$runs/solved/VDD/voltage.csv"
expect ir-empty-solved 2 "solved/VDD/voltage.csv: VDD voltage file is empty" ir_solved "$runs"

runs=$(copy header-only)
head -n 1 "$fixtures/ir/top/ir/VSS.voltage.csv" > "$runs/top/ir/VSS.voltage.csv"
expect ir-no-rows 2 "no rows for VSS" ir_solved "$runs"

runs=$(copy header)
sed -i '1s/X location/X/' "$runs/part/ir/VSS.voltage.csv"
expect ir-bad-header 2 "header is" ir_solved "$runs"

runs=$(copy current-header)
sed -i '1s/Current/Amperes/' "$runs/top/ir/VDD.current.csv"
expect ir-bad-current-header 2 "VDD.current.csv:1: header is" ir_solved "$runs"

runs=$(copy number)
sed -i 's/^u_fft._1033_,VDD,M1,6.2000,4.3200,0.629100$/u_fft._1033_,VDD,M1,6.2000,4.3200,0.62q100/' "$runs/part/ir/VDD.voltage.csv"
expect ir-bad-number 2 "VDD.voltage.csv:4: location or voltage '0.62q100' is not a number" ir_solved "$runs"

runs=$(copy current-number)
sed -i 's/^M5,5.0000,8.1000,M6,5.0000,8.1500,1.500e-03$/M5,5.0000,8.1000,M6,5.0000,8.1q00,1.500e-03/' "$runs/part/ir/VDD.current.csv"
expect ir-bad-current-number 2 "VDD.current.csv:3: location '8.1q00' is not a number" ir_solved "$runs"

runs=$(copy watts-number)
sed -i 's/"_102_" "2.0e-06"/"_102_" "2.0e-0x"/' "$runs/top/ir/VDD.tcl"
expect ir-bad-watts 2 "watts: value of _102_ '2.0e-0x' is not a number" ir_solved "$runs"

runs=$(copy short)
sed -i 's/^u_part1,VSS,M1,29.0000,10.0000,0.003300$/u_part1,VSS,29.0000,10.0000,0.003300/' "$runs/top/ir/VSS.voltage.csv"
expect ir-short-row 2 "VSS.voltage.csv:5: 5 fields" ir_solved "$runs"

runs=$(copy nan)
sed -i 's/^u_part0,VDD,M1,7.0000,10.0000,0.627000$/u_part0,VDD,M1,7.0000,10.0000,nan/' "$runs/top/ir/VDD.voltage.csv"
expect ir-not-finite 2 "not finite" ir_solved "$runs"

runs=$(copy no-instance)
sed -i '/^u_part3,VDD/d' "$runs/top/ir/VDD.voltage.csv"
expect ir-instance-missing 2 "top/ir/VDD.voltage.csv: no rows for u_part3" ir_solved "$runs"

runs=$(copy no-solved-instance)
sed -i '/^ir_[a-z]*\.u_part3\./d' "$runs/solved/VSS/voltage.csv"
expect ir-solved-instance-missing 2 "solved/VSS/voltage.csv: no rows for u_part3" ir_solved "$runs"

runs=$(copy no-joins)
sed -i '/^M6,[56][02].0000,6.8500,M7/d' "$runs/top/ir/VDD.current.csv"
expect ir-joins-missing 2 "no M7 joins the pins of u_part2" ir_solved "$runs"

runs=$(copy no-takes)
sed -i '/^M5,.*,M6,/d; /^M6,.*,M5,/d' "$runs/part/ir/VDD.current.csv"
expect ir-takes-missing 2 "no M5 to M6 rows for VDD" ir_solved "$runs"

runs=$(copy take-off-pin)
sed -i 's/^M5,16.0000,2.1000,M6,16.0000,2.1500,/M5,16.0000,2.1000,M6,16.0000,3.1500,/' "$runs/part/ir/VSS.current.csv"
expect ir-take-off-pin 2 "takes current at \(16.000, 3.150\), off its M6 pins" ir_solved "$runs"

runs=$(copy power)
sed -i 's/"power_mw": 1.26/"power_mw": 2.0/' "$runs/part/report.json"
expect ir-power-mismatch 2 "pins carry 1.260 mW, its run gives 2.000 mW" ir_solved "$runs"

runs=$(copy no-sources)
sed -i '/::so::sources/d' "$runs/top/ir/VSS.tcl"
expect ir-no-feeds 2 "VSS.tcl: no ::so::sources" ir_solved "$runs"

runs=$(copy no-volts)
sed -i '/::so::volts/d' "$runs/top/ir/VDD.tcl"
expect ir-no-supply 2 "no ::so::volts" ir_solved "$runs"

runs=$(copy volts)
sed -i 's/::so::volts "0.63"/::so::volts "0.7"/' "$runs/top/ir/VDD.tcl"
expect ir-supplies-differ 2 "partition run is at 0.63 V and the top run at 0.7 V" ir_solved "$runs"

runs=$(copy swapped)
cp "$runs/top/report.json" "$runs/part/report.json"
expect ir-swapped-runs 2 "the run is of fkns, not of fkns_part" ir_solved "$runs"

runs=$(copy orientation)
sed -i 's/( 24000 5000 ) FN ;/( 24000 5000 ) R90 ;/' "$runs/fkns.def"
expect ir-bad-orientation 2 "orientation 'R90'" ir_solved "$runs"

runs=$(copy outside)
sed -i 's/^ir_load.u_part1.0,VDD,M1,32.0000,/ir_load.u_part1.0,VDD,M1,49.0000,/' "$runs/solved/VDD/voltage.csv"
expect ir-row-outside 2 "worst pin of u_part1 at \(49.000, 13.150\) lies outside it" ir_solved "$runs"

runs=$(copy unplaced)
sed -i -E 's/ fkns_part( |$)/ fkns_block\1/' "$runs/fkns.def"
expect ir-no-partitions 2 "no instance of fkns_part" ir_solved "$runs"

runs=$(copy no-pin)
sed -i '/PIN VSS/,/END VSS/{/LAYER M6/s/M6/M5/}' "$runs/fkns_part.lef"
expect ir-pin-missing 2 "pin VSS has no M6 shape" ir_solved "$runs"

runs=$(copy no-def)
rm "$runs/fkns.def"
echo stale > "$work/stale.txt"
expect ir-def-missing 2 "top DEF is missing" ir_solved "$runs" --out "$work/stale.txt"
if [ -e "$work/stale.txt" ]; then report FAIL ir-stale-table "an earlier table is left"; else report PASS ir-stale-table; fi

# The solve itself: without the top's database, and with a database that the
# solver cannot read.
runs=$(copy no-odb)
expect ir-odb-missing 2 "top database is missing" ir "$runs"

runs=$(copy bad-odb)
mkdir -p "$runs/top/layout"
echo "not a database" > "$runs/top/layout/final.odb"
expect ir-solve-fails 2 "the VDD solve failed" ir "$runs" --threads 2

# ==============================================================================
# SLVT share
# ==============================================================================

expect cells-over     1 "^FAIL: SLVT is 37.5 % of the cells, above 25 %" \
  python3 scripts/check_cells.py "$fixtures/cells_over.v" --max-slvt 25
expect cells-under    0 "^SLVT +1 +12.5 %" python3 scripts/check_cells.py "$fixtures/cells_under.v" --max-slvt 25

# One more SLVT cell puts the share at exactly 25 %, which is allowed.
sed 's/INVx2_ASAP7_75t_R u_fft._8_/INVx2_ASAP7_75t_SL u_fft._8_/' "$fixtures/cells_under.v" > "$work/cells_limit.v"
expect cells-at-limit 0 "^SLVT +2 +25.0 %" python3 scripts/check_cells.py "$work/cells_limit.v" --max-slvt 25

: > "$work/cells_empty.v"
expect cells-empty    1 "no kit cells found" python3 scripts/check_cells.py "$work/cells_empty.v" --max-slvt 25
expect cells-missing  1 "No such file" python3 scripts/check_cells.py "$work/cells_none.v" --max-slvt 25

# ==============================================================================
# Top floorplan
# ==============================================================================

expect floorplan-top-good 0 "^every target met" \
  python3 scripts/check_floorplan.py fkns "$fixtures/floorplan/good/fkns"
expect floorplan-top-bad  1 "^FAIL  partition channels +widths 15.00" \
  python3 scripts/check_floorplan.py fkns "$fixtures/floorplan/bad/fkns"

# ==============================================================================
# Clock tree report
# ==============================================================================

# The report stops at its inputs, before the database is read, so a stand-in
# database will do.
clock_source="$work/clock-source"
mkdir -p "$clock_source/fkns_part"
echo "stand-in database" > "$clock_source/fkns_part/eco.odb"
expect clock-spef-missing 2 "CLOCK TREE FAILED: parasitics .*/fkns_part/eco.spef is missing" \
  make --no-print-directory -s THREADS=1 CLOCK_SOURCE="$clock_source" CLOCK_DIR="$work/clock" \
  "$work/clock/fkns_part_SS.txt"
if [ -e "$work/clock/fkns_part_SS.txt" ]; then report FAIL clock-no-report "a report is left"; else report PASS clock-no-report; fi

mkdir -p "$work/clock-empty"
expect clock-summary-missing 1 "fkns_part_SS.txt: clock tree report is missing" \
  python3 scripts/clock_tree_summary.py "$work/clock-empty"

for level in fkns_part fkns; do
  mkdir -p "$work/clock-runs/$level"
  printf '{"top": "%s", "figures": {"power_mw": 1.0}}\n' "$level" > "$work/clock-runs/$level/report.json"
done
expect clock-summary-figure 1 "fkns_part/report.json: no figure macro_power_mw" \
  python3 scripts/clock_tree_summary.py "$work/clock-empty" --signoff "$work/clock-runs"

# Six small reports, and a top sink table with a register of no known module
mkdir -p "$work/clock-module"
for level in fkns_part fkns; do
  for corner in SS TT FF; do
    {
      printf 'level %s\ncorner %s\ndatabase eco.odb\nparasitics eco.spef\nclock clk 500.0\n' "$level" "$corner"
      for kind in buffer inverter gate; do echo "cells clk $kind 0 0.0"; done
      printf 'wire clk 0.0 0.0\nsinks clk flop 1\ndepth clk flop 0 0\n'
      printf 'arrival clk flop 100.0 100.0 100.0\nskew clk 0.0\nend\n'
    } > "$work/clock-module/${level}_$corner.txt"
  done
done
{
  printf 'clock\tpin\tkind\tgroup\tmodule\tdepth\tbuffers\tinverters\tgates\tx_um\ty_um\tearly_ps\tlate_ps\tarrival_ps\tpath\n'
  printf 'clk\tu_stream.r0/CLK\tflop\tsouth1\tstream\t0\t0\t0\t0\t300.0\t5.0\t100.0\t100.0\t100.0\t\n'
} > "$work/clock-module/fkns_SS_sinks.tsv"
expect clock-summary-module 1 "fkns_SS_sinks.tsv:2: unknown module 'stream' in group 'south1'" \
  python3 scripts/clock_tree_summary.py "$work/clock-module"

# ==============================================================================
# Clock slew
# ==============================================================================

# A small tree with a buffer, two inverters, a delay cell and a clock gate
# above four flops, read from its DEF at TT against a limit of 60 ps.
slew_case=tests/scripts/clock_slew

# slew NAME MODE [MAKE_VARIABLE=VALUE...] runs one session and its summary
slew() {
  local folder="$work/slew-$1" run="fkns_part_TT_$2"
  shift 2
  make --no-print-directory -s THREADS=1 BUILD="$work/slew-build" CLOCK_SLEW_DIR="$folder" \
    CLOCK_SLEW_DB="$slew_case/bench.def" CLOCK_SLEW_SPEF="$slew_case/bench.spef" \
    'CLOCK_SLEW_SDC=tests/scripts/clock_slew/$(3).sdc' "$@" "$folder/$run.txt" \
    && python3 scripts/clock_slew_summary.py "$folder" "$run"
}

expect slew-within 0 "^PASS: clock slew within the limit at every clock tree pin of 1 runs" slew within func
report_file="$work/slew-within/fkns_part_TT_func.txt"
for kind in port buffer inverter delay gate register; do
  holds slew-kind-$kind "$report_file" "^kind +$kind +[0-9]+ +[0-9.]+ +[0-9.]+ +60.0 +pass$"
done
holds slew-registers "$report_file" "^kind +register +4 "
holds slew-table     "$work/slew-within/fkns_part_TT_func.tsv" $'^clk\tr3/CLK\tregister\t'

# The same session against a copy of itself, with one pin's rise slew 1 ps
# later, and with that pin left out
mkdir -p "$work/slew-other"
cp "$work/slew-within/fkns_part_TT_func.tsv" "$work/slew-other/"
against() {
  python3 scripts/clock_slew_summary.py "$work/slew-within" fkns_part_TT_func --against "$work/slew-other"
}
expect slew-against-equal 0 "^equal: every pin of 1 runs within 0.5 ps" against
awk -F'\t' -v OFS='\t' '$2 == "r3/CLK" { $4 = sprintf("%.2f", $4 + 1.0) } 1' \
  "$work/slew-within/fkns_part_TT_func.tsv" > "$work/slew-other/fkns_part_TT_func.tsv"
expect slew-against-differ 1 "^differ  fkns_part_TT_func: r3/CLK rise [0-9.]+ against [0-9.]+ ps" against
grep -v $'\tr3/CLK\t' "$work/slew-within/fkns_part_TT_func.tsv" > "$work/slew-other/fkns_part_TT_func.tsv"
expect slew-against-missing 1 "^differ  fkns_part_TT_func: r3/CLK is only in" against

expect slew-shift 0 "^PASS: clock slew" slew shift shift
holds slew-scan-enable "$work/slew-shift/fkns_part_TT_shift.txt" "^scan_enable +4$"

# A limit of 30 ps lies below the slew at the gated leaf.
sed 's/-clock_path 60/-clock_path 30/' "$slew_case/func.sdc" > "$work/slew_tight.sdc"
expect slew-over-limit 1 "^FAIL: clock slew, 0 runs unread and [1-9][0-9]* pins over the limit" \
  slew tight func CLOCK_SLEW_SDC="$work/slew_tight.sdc"
holds slew-over-session "$work/slew-over-limit.log" "^CLOCK SLEW FAIL: fkns_part_TT_func: [0-9]+ pins over the clock-path limit"
holds slew-over-pin     "$work/slew-tight/fkns_part_TT_func.txt" "^over +r0/CLK +register +[0-9.]+ +[0-9.]+ +30.0$"

# The buffer below the clock gate loses its input, so its leaf has no clock.
sed 's/ ( clkbuf_gated A )//' "$slew_case/bench.def" > "$work/slew_open.def"
expect slew-unclocked 1 "^miss  fkns_part_TT_func: r0/CLK \(register\) has no rising clock edge" \
  slew open func CLOCK_SLEW_DB="$work/slew_open.def"
holds slew-unclocked-stage "$work/slew-open/fkns_part_TT_func.txt" "^unclocked +clkbuf_gated/A +buffer$"

# Spare flop with its clock pin on a tie cell, off the tree
expect slew-spare-tied 0 "^spare fkns_part: 1 spare flops with a tied-off clock" \
  slew spare func CLOCK_SLEW_DB="$slew_case/spares.def"
holds slew-spare-listed "$work/slew-spare/fkns_part_TT_func.txt" "^spare +spare_00_flop0/CLK +spare_00_tie0/L$"

# The same flop without a spare's name, or with its clock pin left open
sed 's/spare_00_flop0/r_tied/g' "$slew_case/spares.def" > "$work/slew_tied.def"
expect slew-tied-unclocked 1 "^miss  fkns_part_TT_func: r_tied/CLK \(register\) has no rising clock edge" \
  slew tied func CLOCK_SLEW_DB="$work/slew_tied.def"
sed 's/ ( spare_00_flop0 CLK )//' "$slew_case/spares.def" > "$work/slew_spare_open.def"
expect slew-spare-open 1 "^miss  fkns_part_TT_func: spare_00_flop0/CLK \(register\) has no rising clock edge" \
  slew spare-open func CLOCK_SLEW_DB="$work/slew_spare_open.def"

# A spare-named flop on the tree is held to the limit like the others.
sed 's/\<r0\>/spare_00_flop1/g' "$slew_case/bench.def" > "$work/slew_spare_leaf.def"
sed 's/\<r0\>/spare_00_flop1/g' "$slew_case/bench.spef" > "$work/slew_spare_leaf.spef"
expect slew-spare-over 1 "^miss  fkns_part_TT_func: spare_00_flop1/CLK \(register\) rise" \
  slew spare-leaf func CLOCK_SLEW_SDC="$work/slew_tight.sdc" \
  CLOCK_SLEW_DB="$work/slew_spare_leaf.def" CLOCK_SLEW_SPEF="$work/slew_spare_leaf.spef"

# Inputs that cannot be judged, each leaving no report behind
grep -v 'set_max_transition' "$slew_case/func.sdc" > "$work/slew_unlimited.sdc"
expect slew-no-limit 2 "CLOCK SLEW FAILED: .*slew_unlimited.sdc sets no clock-path slew limit on clk" \
  slew unlimited func CLOCK_SLEW_SDC="$work/slew_unlimited.sdc"
if [ -e "$work/slew-unlimited/fkns_part_TT_func.txt" ]; then report FAIL slew-no-report "a report is left"; else report PASS slew-no-report; fi

expect slew-spef-missing 2 "CLOCK SLEW FAILED: parasitics .*/none.spef is missing" \
  slew no-spef func CLOCK_SLEW_SPEF="$work/none.spef"
expect slew-db-missing 2 "CLOCK SLEW FAILED: database .*/none.def is missing" \
  slew no-db func CLOCK_SLEW_DB="$work/none.def"
expect slew-sdc-missing 2 "CLOCK SLEW FAILED: constraints .*/none.sdc is missing" \
  slew no-sdc func CLOCK_SLEW_SDC="$work/none.sdc"

sed '/^\*D_NET clock_leaf /,/^\*END/d' "$slew_case/bench.spef" > "$work/slew_bare.spef"
expect slew-spef-bare 2 "CLOCK SLEW FAILED: clock nets without parasitics" \
  slew bare func CLOCK_SLEW_SPEF="$work/slew_bare.spef"

# Reports that the summary cannot read
mkdir -p "$work/slew-reports"
expect slew-report-missing 1 "fkns_part_TT_func.txt: clock slew report is missing" \
  python3 scripts/clock_slew_summary.py "$work/slew-reports" fkns_part_TT_func
: > "$work/slew-reports/fkns_part_TT_func.txt"
expect slew-report-empty 1 "fkns_part_TT_func.txt: clock slew report is empty" \
  python3 scripts/clock_slew_summary.py "$work/slew-reports" fkns_part_TT_func
sed '/^verdict/i kinds        buffer' "$report_file" > "$work/slew-reports/fkns_part_TT_func.txt"
expect slew-report-unparsed 1 "unparsed line 'kinds +buffer'" \
  python3 scripts/clock_slew_summary.py "$work/slew-reports" fkns_part_TT_func
head -n -1 "$report_file" > "$work/slew-reports/fkns_part_TT_func.txt"
expect slew-report-cut 1 "the report ends before its last line" \
  python3 scripts/clock_slew_summary.py "$work/slew-reports" fkns_part_TT_func
sed 's/^\(kind  *register .*\)pass$/\1fail/' "$report_file" > "$work/slew-reports/fkns_part_TT_func.txt"
expect slew-report-verdict 1 "the verdict pass does not follow from its lines" \
  python3 scripts/clock_slew_summary.py "$work/slew-reports" fkns_part_TT_func

# ==============================================================================
# Hold buffer classes
# ==============================================================================

kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
hold_bench=tests/scripts/hold/bench.v

hold() {
  local netlist=$1
  shift
  python3 scripts/hold_classes.py "$netlist" --lef "$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$kit_lef/fakeram_256x128.lef" "$@"
}

# One hold buffer of each class, with the clock tree drawn at the top of the
# netlist. hold4 follows hold3, hold6 also feeds a gate, hold9 reaches its port
# through two other buffers, and the gate after hold10 drives an SRAM pin.
expect hold-bench 0 "^total +10 +0.61 +100.0%" hold "$hold_bench" --out "$work/hold.txt" --tsv "$work/hold.tsv"
holds hold-end-scan          "$work/hold.txt" "^scan-in link +4 +0.25 +40.0%"
holds hold-end-port          "$work/hold.txt" "^port +1 "
holds hold-cause-port        "$work/hold.txt" "^port register +2 "
holds hold-cause-logic       "$work/hold.txt" "^logic ahead of a data input +2 "
holds hold-mixed             "$work/hold.txt" "^1 buffer ends on pins of more than one kind"
holds hold-port-bus          "$work/hold.txt" "^port register +d_in +start +1$"
holds hold-same-leaf         "$work/hold.tsv" $'^hold2\t.*\tscan-in link\tsame leaf\t3\tungated > ungated\t\t0\tr0/QN\tr1\\[0\\]\\$_DFF_P_/SI$'
holds hold-series            "$work/hold.tsv" $'^hold4\t.*\tsibling leaves\t2\tungated > ungated\t\t1\tr1\\[0\\]\\$_DFF_P_/QN\tr2/SI$'
holds hold-parted            "$work/hold.tsv" $'^hold5\t.*\tdata input, parted higher\tparted higher\t1\t'
holds hold-gated-mixed       "$work/hold.tsv" $'^hold6\t.*\tscan-in link\tscan-in link\tparted higher\t3\tungated > u_gate\t\t0\tr3/QN\tr4/SI,u_logic.and/A$'
holds hold-sram              "$work/hold.tsv" $'^hold8\t.*\tSRAM pin\tSRAM pin\t.*\tu_sram/addr_in\\[0\\]$'
holds hold-through-buffers   "$work/hold.tsv" $'^hold9\t.*\tport\tport register\t.*\tr5/QN\tq_out$'
holds hold-behind-logic      "$work/hold.tsv" $'^hold10\t.*\tlogic\tlogic ahead of a data input\t.*\tSRAM pin\t0\tu_inv/Y\tu_or/A$'

# Netlists that cannot be classed, each leaving no table behind
head -n 100 "$hold_bench" > "$work/hold_cut.v"
expect hold-cut-short 2 "hold_cut.v:101: the netlist ends before endmodule" hold "$work/hold_cut.v" --out "$work/hold.txt"
if [ -e "$work/hold.txt" ]; then report FAIL hold-stale-table "an earlier table is left"; else report PASS hold-stale-table; fi

sed 's/^ HB2xp67_ASAP7_75t_R hold5 / HB9xp67_ASAP7_75t_R hold5 /' "$hold_bench" > "$work/hold_master.v"
expect hold-unknown-master 2 "unknown master HB9xp67_ASAP7_75t_R of hold5" hold "$work/hold_master.v"

sed 's/^ wire q_wire;$/ reg q_wire;/' "$hold_bench" > "$work/hold_reg.v"
expect hold-unparsed 2 "hold_reg.v:32: unparsed statement at 'reg'" hold "$work/hold_reg.v"

sed '/^ SDFHx1_ASAP7_75t_R r0 /,/QN/s/\.SE(scan_en)/.SE(held[10])/' "$hold_bench" > "$work/hold_enable.v"
expect hold-scan-enable 0 "^scan enable +1 +0.06 " hold "$work/hold_enable.v"

sed '/^ SDFHx1_ASAP7_75t_R r0 /,/QN/s/\.CLK(clknet_leaf_0)/.CLK(held[10])/' "$hold_bench" > "$work/hold_clock.v"
expect hold-undecided 2 "clock net .* is driven by r0 \(SDFHx1_ASAP7_75t_R\), not a clock cell" hold "$work/hold_clock.v"

: > "$work/hold_empty.v"
expect hold-empty   2 "netlist is empty" hold "$work/hold_empty.v"
expect hold-missing 2 "netlist is missing" hold "$work/hold_none.v"

# ==============================================================================
# Scan chains beside spare flops
# ==============================================================================

# The spare flops, known by name, are the only flops that may stay off the
# chains. A flop of any other name off the chains fails, and so does a spare
# flop on one.
spares=tests/scripts/scan/spares.v
trace() {
  python3 scripts/scan_flush.py prepare --top level --bench fkns_part_scan_tb --dir "$work/$1" "$2"
}

expect scan-spares 0 "^trace: 2 spare flops off the chains" trace scan-spares "$spares"

sed 's/ spare_00_flop1 (/ extra_flop (/' "$spares" > "$work/scan_extra.v"
expect scan-flop-off-chain 1 "level: 3 flops, of which 2 are on the chains" trace scan-extra "$work/scan_extra.v"

sed 's/ r1 (/ spare_00_flop2 (/' "$spares" > "$work/scan_spare_on.v"
expect scan-spare-on-chain 1 "spare flop spare_00_flop2 is on chain 0" trace scan-spare-on "$work/scan_spare_on.v"


# ==============================================================================
# Pin plan
# ==============================================================================

# A small layout with six signal pins and a supply pin, and its LEF view. The
# plan is written from the layout, and both must match it.
pin_case=tests/scripts/pins
flow_home=${FLOW_HOME:-/opt/orfs/flow}
site_lef_name=platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
site_lef=$flow_home/$site_lef_name
plan="$work/pin_plan.tsv"

pin_check() {
  python3 scripts/pin_plan.py check "$plan" --lef "$site_lef" "$@"
}

expect pins-plan 0 "^pin plan of block: 6 signal pins \(3 bottom, 1 right, 1 top, 1 left\), supply pins left out: VDD" \
  env FLOW_HOME="$flow_home" python3 scripts/pin_plan.py generate "$pin_case/block.def" --lef "$site_lef" \
  --release 9.9 --commit abc1234 --out "$plan"
holds pins-plan-source "$plan" "^# Source: final layout of release 9.9 \(commit abc1234\), $pin_case/block.def$"
holds pins-plan-command "$plan" \
  "^# Command: python3 scripts/pin_plan.py generate $pin_case/block.def --lef \\\$FLOW_HOME/$site_lef_name --release 9.9 "
holds pins-plan-core   "$plan" $'^core\t+540\t540\t10260\t4860$'
holds pins-plan-pin    "$plan" $'^pin\tprof_in\tINPUT\tSIGNAL\tM4\t-192\t-12\t192\t12\t192\t2412\tN\tFIXED\tleft$'

# The LEF named through $FLOW_HOME as typed, and with the variable unset
expect pins-plan-flow-home 0 "^pin plan of block: 6 signal pins" \
  env FLOW_HOME="$flow_home" python3 scripts/pin_plan.py generate "$pin_case/block.def" \
  --lef "\$FLOW_HOME/$site_lef_name" --release 9.9 --commit abc1234 --out "$work/pins_plan_flow_home.tsv"
holds pins-plan-flow-home-command "$work/pins_plan_flow_home.tsv" " --lef \\\$FLOW_HOME/$site_lef_name --release 9.9 "
expect pins-plan-no-flow-home 2 "names \\\$FLOW_HOME, which is not set" \
  env -u FLOW_HOME python3 scripts/pin_plan.py generate "$pin_case/block.def" \
  --lef "\$FLOW_HOME/$site_lef_name" --release 9.9 --commit abc1234 --out "$work/pins_plan_unset.tsv"
if [ -e "$work/pins_plan_unset.tsv" ]; then report FAIL pins-plan-no-flow-home-file "a plan is left"; else report PASS pins-plan-no-flow-home-file; fi

expect pins-same 0 "^PASS: block: pins, order on each edge and outline" \
  pin_check --def "$pin_case/block.def" --view "$pin_case/block.lef"

# One pin moved by an M5 track, in the layout and in the view
sed 's/+ PLACED ( 5100 42 ) N ;/+ PLACED ( 5148 42 ) N ;/' "$pin_case/block.def" > "$work/pins_moved.def"
expect pins-moved-def 1 "pin ld_data\[0\] box \(5136, 0, 5160, 84\), planned \(5088, 0, 5112, 84\)" \
  pin_check --def "$work/pins_moved.def"
sed 's/RECT  5.088 0 5.112 0.084 ;/RECT  5.136 0 5.16 0.084 ;/' "$pin_case/block.lef" > "$work/pins_moved.lef"
expect pins-moved-view 1 "pin ld_data\[0\] box \(5136, 0, 5160, 84\), planned" pin_check --view "$work/pins_moved.lef"

# Two neighbours exchanged, other faults of a pin, and the outline
sed 's/( 5004 42 )/( 5100 42 )/; t; s/( 5100 42 )/( 5004 42 )/' "$pin_case/block.def" > "$work/pins_swapped.def"
expect pins-swapped 1 "order on the bottom edge differs at position 1: ld_data\[0\] clk" pin_check --def "$work/pins_swapped.def"
sed '/- ul_data /,/PLACED/s/LAYER M5/LAYER M7/' "$pin_case/block.def" > "$work/pins_layer.def"
expect pins-layer 1 "pin ul_data layer M7, planned M5" pin_check --def "$work/pins_layer.def"
sed 's/+ FIXED ( 192 2412 ) N ;/+ PLACED ( 192 2412 ) N ;/' "$pin_case/block.def" > "$work/pins_status.def"
expect pins-status 1 "pin prof_in status PLACED, planned FIXED" pin_check --def "$work/pins_status.def"
sed '/- prof_out /,/FIXED/s/DIRECTION OUTPUT/DIRECTION INPUT/' "$pin_case/block.def" > "$work/pins_direction.def"
expect pins-direction 1 "pin prof_out direction INPUT, planned OUTPUT" pin_check --def "$work/pins_direction.def"
sed 's/^DIEAREA ( 0 0 ) ( 10800 5400 ) ;/DIEAREA ( 0 0 ) ( 10800 5454 ) ;/' "$pin_case/block.def" > "$work/pins_die.def"
expect pins-die 1 "die \(0, 0, 10800, 5454\), planned \(0, 0, 10800, 5400\)" pin_check --def "$work/pins_die.def"
sed '/^ROW ROW_15 /d' "$pin_case/block.def" > "$work/pins_core.def"
expect pins-core 1 "core \(540, 540, 10260, 4590\), planned \(540, 540, 10260, 4860\)" pin_check --def "$work/pins_core.def"
sed 's/SIZE 10.8 BY 5.4 ;/SIZE 10.8 BY 5.454 ;/' "$pin_case/block.lef" > "$work/pins_size.lef"
expect pins-size 1 "die \(0, 0, 10800, 5454\)" pin_check --view "$work/pins_size.lef"

# A pin missing from the layout, and one that the plan lacks
sed '/- ul_data /,/PLACED/d; s/^PINS 7 ;/PINS 6 ;/' "$pin_case/block.def" > "$work/pins_missing.def"
expect pins-missing 1 "1 planned pins missing: ul_data" pin_check --def "$work/pins_missing.def"
sed 's/^PINS 7 ;/PINS 8 ;/; /^END PINS/i\    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 6004 42 ) N ;' \
  "$pin_case/block.def" > "$work/pins_extra.def"
expect pins-extra 1 "1 pins not in the plan: spare_in" pin_check --def "$work/pins_extra.def"

# The start layout of the frozen check holds the plan's outline and pins
expect pins-start 0 "^start layout of block: 6 planned pins" \
  python3 scripts/pin_plan.py start "$plan" --cells "$pin_case/block.def" --lef "$site_lef" --out "$work/pins_start.def"
expect pins-start-check 0 "^PASS: block" pin_check --def "$work/pins_start.def"
holds pins-start-cells "$work/pins_start.def" "^    - out_buffer BUFx2_ASAP7_75t_R ;"

# Inputs that cannot be judged
sed 's/^PINS 7 ;/PINS 8 ;/' "$pin_case/block.def" > "$work/pins_count.def"
expect pins-count 2 "PINS says 8 pins, 7 found" pin_check --def "$work/pins_count.def"
expect pins-no-def 2 "pins_none.def: DEF is missing" pin_check --def "$work/pins_none.def"
expect pins-nothing 2 "nothing to check" pin_check
sed 's/\tFIXED\tleft$/\tFIXED\tright/' "$plan" > "$work/pins_plan_edge.tsv"
expect pins-plan-edge 2 "pin prof_in is planned on the right edge and lies on the left one" \
  python3 scripts/pin_plan.py check "$work/pins_plan_edge.tsv" --lef "$site_lef" --def "$pin_case/block.def"

# ==============================================================================
# Wire widths
# ==============================================================================

# A small technology LEF and layout, written here. The layer M7 has a
# multi-line property that holds a WIDTH statement, which is not the layer's
# own. The clock net carries a spacing-only rule, a tapered wire and a patch
# as wide as the layer, and the supply strap is wide and out of scope.
wires="$work/wires"
mkdir -p "$wires"
cat > "$wires/tech.lef" <<'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_WIDTHTABLE STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ; # narrowest wire
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.018
    WIDTH 0.05 0.036 ;
END M2

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
  PROPERTY LEF58_WIDTHTABLE "
    WIDTHTABLE 0.032 0.16 ;
    WIDTH 0.5 ;
  " ;
END M7

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

END LIBRARY
EOF
cat > "$wires/good.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 2 ;
    - clock_spaced
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M7 WIDTH 32 SPACING 64
    ;
    - clock_wide
      + LAYER M2 WIDTH 18
      + LAYER M7 WIDTH 160 SPACING 128
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - leaf BUFx4_ASAP7_75t_R + PLACED ( 1000 15000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M2 ( 500 1000 ) ( 1000 * ) VIA12 ;
    - riser ( root Y ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE clock_spaced
      + ROUTED M2 ( 1200 1000 ) ( 2000 * )
      NEW M7 ( 2000 1000 ) ( * 15000 )
      NEW M2 TAPER ( 1200 15000 ) ( 2000 * )
      NEW M2 ( 2000 15000 ) RECT ( -9 -9 40 9 ) ;
    - data ( leaf Y ) + USE SIGNAL
      + ROUTED M2 ( 1200 15000 ) ( 1800 * ) ;
END NETS
END DESIGN
EOF

widths() {
  python3 scripts/check_wire_widths.py "$@" --lef "$wires/tech.lef"
}

expect wires-default 0 "^PASS: every routed wire at its layer's default width in 1 layouts" widths "$wires/good.def"
holds wires-spacing-rule "$work/wires-default.log" "^  rule clock_spaced: default widths, spacing only; 1 nets, wired on M2 M7$"
holds wires-layer-table  "$work/wires-default.log" "^  M7 +0.032 +1 +14.0 +0  0.032 \(1\)$"
holds wires-straps       "$work/wires-default.log" "Special nets \(power straps\) and vias are out of scope"

# The riser under a rule of 0.16 um on M7, as the top of release 1.2 has it
sed 's/NONDEFAULTRULE clock_spaced/NONDEFAULTRULE clock_wide/' "$wires/good.def" > "$wires/wide.def"
expect wires-wide-rule 1 "^FAIL: wires of a non-default width in .*wide.def \(1 nets\)" widths "$wires/wide.def"
holds wires-wide-net "$work/wires-wide-rule.log" "^  wide  riser: M7 at 0.160 um \(default 0.032 um\), 14.0 um of wire in 1 segment$"

# The same rule with its M7 wire tapered to the default width, and a taper rule
sed 's/NEW M7 (/NEW M7 TAPER (/' "$wires/wide.def" > "$wires/tapered.def"
expect wires-tapered 0 "^PASS" widths "$wires/tapered.def"
sed 's/NEW M7 (/NEW M7 TAPERRULE clock_wide (/' "$wires/good.def" > "$wires/taper_rule.def"
expect wires-taper-rule 1 "^  wide  riser: M7 at 0.160 um" widths "$wires/taper_rule.def"

# A patch wider than the layer's width both ways
sed 's/RECT ( -9 -9 40 9 )/RECT ( -20 -20 20 20 )/' "$wires/good.def" > "$wires/patch.def"
expect wires-patch 1 "^  wide  riser: M2 at 0.040 um \(default 0.018 um\), 1 patch$" widths "$wires/patch.def"

# Inputs that cannot be judged
expect wires-def-missing 2 "none.def: DEF is missing" widths "$wires/none.def"
expect wires-lef-missing 2 "none.lef: LEF is missing" \
  python3 scripts/check_wire_widths.py "$wires/good.def" --lef "$wires/none.lef"
sed 's/+ USE SIGNAL/+ USE SIGNAL + SHAPE STRIPE/' "$wires/good.def" > "$wires/shape.def"
expect wires-unparsed 2 "shape.def:33: unparsed at 'SHAPE', in net data" widths "$wires/shape.def"
sed 's/NEW M7 (/NEW M7 STYLE 1 (/' "$wires/good.def" > "$wires/style.def"
expect wires-style 2 "net riser is drawn in a style" widths "$wires/style.def"
sed 's/+ LAYER M7 WIDTH 32 SPACING 64/+ LAYER M7 WIDTH 32 DIAGWIDTH 40/' "$wires/good.def" > "$wires/diagonal.def"
expect wires-unparsed-rule 2 "diagonal.def:10: unparsed at 'DIAGWIDTH'" widths "$wires/diagonal.def"
sed 's/NONDEFAULTRULE clock_spaced/NONDEFAULTRULE clock_narrow/' "$wires/good.def" > "$wires/rule.def"
expect wires-unknown-rule 2 "names rule clock_narrow, which the NONDEFAULTRULES section lacks" widths "$wires/rule.def"
sed 's/^NETS 3 ;/NETS 4 ;/' "$wires/good.def" > "$wires/count.def"
expect wires-net-count 2 "NETS says 4, 3 found" widths "$wires/count.def"
sed '/^NETS 3 ;/,/^END NETS/{/^NETS 3 ;/!{/^END NETS/!d}}; s/^NETS 3 ;/NETS 0 ;/' "$wires/good.def" > "$wires/empty.def"
expect wires-empty-nets 2 "the NETS section is empty" widths "$wires/empty.def"

# ==============================================================================
# Spare view with spares in use
# ==============================================================================

# A spare that an ECO wired into the logic is listed as used; one on no net
# at all fails.
spares=tests/scripts/spares/eco.def
expect spares-used 0 "^spares: 3 cells of fkns in 1 clusters" \
  python3 scripts/spare_view.py fkns "$spares" "$work/spares.tsv"
holds spares-used-row "$work/spares.tsv" "^spare_00_inv0	INVx1_ASAP7_75t_R	1.000	1.080	used$"
holds spares-tied-row "$work/spares.tsv" "^spare_00_buf0	BUFx3_ASAP7_75t_R	2.000	1.080	spare_00_low0$"
sed 's/ ( spare_00_inv0 A )//; s/ ( spare_00_inv0 Y )//' "$spares" > "$work/spares_open.def"
expect spares-open 1 "spare_00_inv0 is on no net" \
  python3 scripts/spare_view.py fkns "$work/spares_open.def" "$work/spares_open.tsv"

echo
if [ "$failed" -eq 0 ]; then echo "all cases as expected"; else echo "$failed cases not as expected"; fi
[ "$failed" -eq 0 ]
