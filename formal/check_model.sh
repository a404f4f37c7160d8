#!/usr/bin/env bash
# Check one Murphi model or variant
set -euo pipefail

model=$1
name=$2
expect=$3
setting=${4:-}

out=${MODEL_DIR:?MODEL_DIR must name the output folder}/$name
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "$name: FAIL: $*"
  exit 1
}

command -v rumur >/dev/null || fail "rumur not found (Debian package rumur)"
mkdir -p "$out"

# Apply the variant's setting to its constant
cp "$model" "$out/model.m"
if [ -n "$setting" ]; then
  constant=${setting%% :*}
  sed -i "s/^  $constant : .*;/  $setting;/" "$out/model.m"
  grep -q "^  $setting;" "$out/model.m" || fail "no constant $constant in $model"
fi

# Keep variants on one thread so that the same trace comes back every run
if [ "$expect" = pass ]; then
  errors=1
else
  threads=1
  errors=8
fi

echo "$name: generating the verifier (${setting:-as committed})"
rumur --colour off --threads "$threads" --deadlock-detection stuck --max-errors "$errors" \
  --output "$out/verifier.c" "$out/model.m" || fail "rumur rejected the model"
cc -std=c11 -O2 -mcx16 -o "$out/verifier" "$out/verifier.c" -lpthread || fail "verifier did not compile"

echo "$name: running, at most $limit s"
start=$(date +%s)
set +e
timeout "$limit" "$out/verifier" > "$out/run.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

[ "$status" -ne 124 ] || fail "still running after $limit s, see $out/run.log"
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/run.log" | tail -1 | sed "s/^[[:space:]]*//; s/\.$//")
[ -n "$explored" ] || fail "no state count in $out/run.log (exit $status)"

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/run.log"; then
    grep -E 'cover .* hit' "$out/run.log" | sed "s/^[[:space:]]*/$name: /"
    echo "$name: PASS, $explored, $seconds s wall"
    exit 0
  fi
  grep -v '^[[:space:]]*$' "$out/run.log" | grep -A1 'error trace for the error' \
    | grep -v -e 'error trace for' -e '^--' | head -3 | sed "s/^[[:space:]]*/$name: /"
  fail "errors found, see $out/run.log"
fi

# A variant must fail with the expected message
[ "$status" -ne 0 ] || fail "no error found, but the variant should fail with: $expect"
awk -v want="$expect" '
  /The following is the error trace/ { block = ""; keep = 0 }
  { block = block $0 "\n" }
  index($0, want) { keep = 1 }
  /End of the error trace/ && keep { printf "%s", block; exit }
' "$out/run.log" > "$out/trace.txt"
[ -s "$out/trace.txt" ] || fail "errors found, but none with: $expect"

echo "$name: fails as expected: $expect"
grep -E '^(Startstate|Rule) ' "$out/trace.txt" | sed "s/ fired\.$//; s/^/$name:   /"
echo "$name: EXPECTED FAIL, $explored, $seconds s wall, trace in $out/trace.txt"
