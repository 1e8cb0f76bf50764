#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : prove that a one-line change to an RTL module changes
# neither its outputs nor the next state of any of its registers
# ============================================================================
# Usage: scripts/mutant_equiv.sh OUT_DIR FILE LINE OLD NEW
# FILE is an RTL file of design.json holding one module. Its copy, renamed
# MODULE_mutant, has the text OLD replaced by NEW on line LINE. Both
# modules are read with every RTL file of design.json and elaborated flat,
# every flip-flop is cut into an input (its present state) and an output
# (its next state), and a SAT proof over all inputs and all present states
# must find no difference at any output. Ends with PASS (equivalent), or
# FAIL when the proof finds a difference or cannot run.
set -u
cd "$(dirname "$0")/.."
if [ $# -ne 5 ]; then
  echo "usage: $0 OUT_DIR FILE LINE OLD NEW"
  echo "FAIL wrong arguments"
  exit 1
fi
out=$1 file=$2 line=$3 old=$4 new=$5
rm -rf "$out"
mkdir -p "$out"

module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$file" | head -1)
if [ -z "$module" ]; then
  echo "FAIL no module found in $file"
  exit 1
fi
mutant="$out/${module}_mutant.sv"

# The change must apply exactly once, on the given line
if [ "$(sed -n "${line}p" "$file" | grep -cF -- "$old")" -ne 1 ]; then
  echo "FAIL line $line of $file does not hold '$old'"
  exit 1
fi
OLD="$old" NEW="$new" LINE="$line" MODULE="$module" python3 - "$file" "$mutant" <<'EOF'
import os, re, sys
lines = open(sys.argv[1]).read().split('\n')
n = int(os.environ['LINE']) - 1
lines[n] = lines[n].replace(os.environ['OLD'], os.environ['NEW'], 1)
text = '\n'.join(lines)
text = re.sub(r'^module %s\b' % os.environ['MODULE'], 'module %s_mutant' % os.environ['MODULE'], text,
              count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
EOF
diff "$file" "$mutant" > "$out/change.diff"

read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
cat > "$out/proof.ys" <<EOF
read_slang ${rtl_files[*]} $mutant --top $module --top ${module}_mutant
proc
memory_map
opt_clean
expose -evert-dff $module/t:*dff*
expose -evert-dff ${module}_mutant/t:*dff*
opt -fast
miter -equiv -flatten -make_outputs -ignore_gold_x $module ${module}_mutant miter
hierarchy -top miter
opt -full
sat -verify -prove trigger 0 -show-ports miter
EOF
TMPDIR=/tmp yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
status=$?
echo "change:"
sed -n 's/^[<>] */  /p' "$out/change.diff"
if [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' "$out/proof.log"; then
  echo "PASS the change to $module is equivalent at every output and next state"
  exit 0
fi
if grep -q 'SAT proof finished - model found: FAIL' "$out/proof.log"; then
  echo "FAIL the change to $module shows at an output or next state (see $out/proof.log)"
else
  tail -5 "$out/proof.log"
  echo "FAIL the proof did not run to an answer (see $out/proof.log)"
fi
exit 1
