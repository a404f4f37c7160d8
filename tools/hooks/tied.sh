#!/usr/bin/env bash
# Equivalence from reset with inputs held
set -euo pipefail

top=$1
reference=$(realpath "$2")
candidate=$(realpath "$3")
out=$(realpath -m "$4")

# Copy the inputs one folder below the real working folder, which eqcheck requires
rm -rf "$out"
mkdir -p "$out/in"
cp "$reference" "$out/in/ref.v"
cp "$candidate" "$out/in/net.v"

# Hold every bit of each port in HOLD, by the widths that the candidate declares
constants=$(python3 - "$out/in/net.v" "$top" ${HOLD} <<'EOF'
import re, sys
source, top, holds = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
body = text[re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text).end():]
body = body[:body.index('endmodule')]
bits = []
for hold in holds:
    port, value = hold.split('=')
    declared = re.search(r'\binput\s*(?:\[(\d+):(\d+)\])?\s*' + re.escape(port) + r'\s*;', body)
    if not declared:
        sys.exit(f"tied: input {port} not found in {source}")
    if declared.group(1) is None:
        bits.append(f"{port}: {value}")
    else:
        high, low = sorted((int(declared.group(1)), int(declared.group(2))), reverse=True)
        bits += [f"'{port}[{index}]': {value}" for index in range(low, high + 1)]
print(', '.join(bits))
EOF
)
reset=$(echo ${RESET} | sed -E 's/([^ =]+)=([01])/\1: \2,/g; s/,$//')

# Write the job: registers free, compared from the reset on at the outputs, with glitches not looked for
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$LIB']
clock: [$(echo ${CLOCKS} | sed 's/ /, /g')]
mode: reset
reset: {$reset}
reset_cycles: 1
constants: {$constants}
control_rule: off
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-900}
max_reported_differences: 64
report_json: 'report.json'
log_file: 'check.log'
EOF

echo "tied: checking $(basename "$candidate") against $(basename "$reference") from the reset, with ${HOLD} held"
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log | sed 's/^/tied: /' || true
case $status in
    0) echo "tied: PASS" ;;
    1) echo "tied: FAIL, the candidate differs (see $out/check.log)"
       python3 - <<'EOF' || true
import json
for difference in json.load(open('report.json'))['comparison']['differences']:
    print(f"tied: differs at {difference['golden']} after {difference['frames']} cycles")
EOF
       ;;
    *) echo "tied: FAIL, no answer (exit $status, see $out/run.log)" ;;
esac
exit $status
