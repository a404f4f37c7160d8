#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
netlist=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done

# Prepare the inputs one folder below the real working folder, which eqcheck requires
rm -rf "$out"
mkdir -p "$out/in"
echo "equiv: reference of $top"
removed=()
for port in ${REMOVED_PORTS:-}; do
    removed+=(--remove-port "$port")
done
boxes=()
for module in ${BLACKBOX:-}; do
    boxes+=(--blackbox "$module")
done
gatesyn ref --top "$top" --lib "$LIB" "${boxes[@]}" "${removed[@]}" \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl[@]}" 2> "$out/ref.log"

# Turn the removed output ports of a copy of the netlist into plain wires
python3 - "$netlist" "$out/in/net.v" "$top" ${REMOVED_PORTS:-} <<'EOF'
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\(([^;]*)\)\s*;', text)
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    declared = re.search(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', text)
    if port not in names or not declared:
        sys.exit(f"equiv: port {port} not found in {source}")
    names.remove(port)
    text = text[:declared.start()] + 'wire' + (declared.group(1) or '') + ' ' + port + ';' + text[declared.end():]
header = re.search(r'module\s+' + re.escape(top) + r'\s*\(([^;]*)\)\s*;', text)
text = text[:header.start(1)] + ',\n    '.join(names) + text[header.end(1):]
open(target, 'w').write(text)
EOF

# Write the job: registers paired by name, scan held off. The control rule stays off because it
# takes each scan flop's SCD pin for a new reader of the flop before it, even with scan_en held at 0.
hints=""
if [ -n "${HINTS:-}" ] && [ -d "$HINTS" ]; then
    cp -r "$HINTS" "$out/in/stages"
    hints="hints: ['in/stages']"
fi
constants=$(echo ${HOLD:-} | sed -E 's/([^ =]+)=([01])/\1: \2,/g; s/,$//')
# Let a register hold its complement where synthesis had no flop with a set for it
polarity=""
if [ -n "${REGISTERS:-}" ] && grep -qP '\tinverted\t' "$REGISTERS"; then
    echo "equiv: $(grep -cP '\tinverted\t' "$REGISTERS") registers stored inverted"
    polarity="registers: paired
polarity: either
controls: plain"
fi
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$LIB']
coarse_cells: true
clock: [$(echo ${CLOCKS} | sed 's/ /, /g')]
constants: {$constants}
control_rule: off
$hints
$polarity
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'check.log'
EOF

echo "equiv: checking $(basename "$netlist") against the RTL of $top"
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, the netlist differs (see $out/check.log)" ;;
    *) echo "equiv: FAIL, no answer (exit $status, see $out/run.log)" ;;
esac
exit $status
