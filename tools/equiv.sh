#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL
# ============================================================================
# Arguments: RTL file list, placed netlist, synthesis stages folder, work
# folder. eqcheck refuses paths through links and inputs in its own working
# folder, so it runs in the real work folder with its inputs in inputs/.
set -eu
file_list=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
budget_s=${EQUIV_BUDGET_S:-3600}
threads=${EQUIV_THREADS:-4}

rm -rf "$work"
mkdir -p "$work/inputs"
cd "$work"

# Cell and macro libraries at the slow corner
libs=""
for vt in L R SL; do
  for group in SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
for macro in fakeram_256x128 fakeram7_128x64 fakeram_256x64; do
  libs="$libs $lib_dir/$macro.lib"
done

# Reference without the scan outputs, which the RTL ties low
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
# shellcheck disable=SC2046,SC2086
gatesyn ref --top cobalt_wme $lib_args --remove-port test_scan_out \
  --findings inputs/findings.txt -o inputs/reference.v $(cat "$file_list") > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# Netlist copy whose scan output port becomes an inner wire
sed -e '/^module cobalt_wme/,/);/s/^\( *\)test_scan_out,\?/\1/' \
    -e 's/^\( *\)output \[15:0\] test_scan_out;/\1wire [15:0] test_scan_out;/' \
    "$netlist" > inputs/netlist.v
if grep -q 'output \[15:0\] test_scan_out' inputs/netlist.v; then
  echo "equiv: scan output port still in the netlist copy"
  exit 1
fi
cp -r "$stages" inputs/stages

# An x of the RTL (a read past the end of an array, for one) may take any
# value in the netlist, so the golden's x is a don't-care wherever the
# reference findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' inputs/findings.txt; then
  golden_x=dont_care
  echo "equiv: the reference holds x, golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' inputs/findings.txt
fi

# Job
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'cobalt_wme'
verilog_design2_top: 'cobalt_wme'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ahb_clk', 'test_clk0', 'test_clk1', 'test_clk2', 'test_clk3']
control_rule: off
constants: {test_scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget_s
threads: $threads
JOB

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
