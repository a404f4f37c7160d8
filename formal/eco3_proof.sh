#!/bin/bash
# Revision 1.3 proof against revision 1.2

set -u -o pipefail

out=$1
reference_rtl=$2
candidate_rtl=$3
cell_model=$4
timeout=$5
scope=${6:-parts}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# Copy revision 1.3 with one enable that misses an event
# Pixel 1's aligned word no longer clocks when its event leaves, so it keeps
# the old amplitude where 1.2 loads 0.
missed_rtl=$out/missed/rtl
mkdir -p "$missed_rtl"
cp "$candidate_rtl"/*.sv "$missed_rtl"/
sed -i 's/\.enable    (own_valid\[column\] | own_valid_aligned\[column\] | !rst_n),/.enable    (own_valid[column] | (own_valid_aligned[column] \&\& column != 1) | !rst_n),/' \
    "$missed_rtl/dpp_cluster.sv"
changed=$(diff "$candidate_rtl/dpp_cluster.sv" "$missed_rtl/dpp_cluster.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "eco3-proof: FAIL the missed copy changed $changed lines of dpp_cluster.sv, not 1"
    exit 1
fi
echo "eco3-proof: missed copy: $(diff "$candidate_rtl/dpp_cluster.sv" "$missed_rtl/dpp_cluster.sv" | grep '^>' | sed 's/^> *//')"

# Copy revision 1.3 with one exchange enable that misses an event
# Pixel 2's west word no longer clocks when its event leaves.
missed_tile_rtl=$out/missed-tile/rtl
mkdir -p "$missed_tile_rtl"
cp "$candidate_rtl"/*.sv "$missed_tile_rtl"/
sed -i 's/\.enable    (event_valid\[column\] | xw_valid\[column\] | !rst_adc_n),/.enable    (event_valid[column] | (xw_valid[column] \&\& column != 2) | !rst_adc_n),/' \
    "$missed_tile_rtl/dpp_tile.sv"
changed=$(diff "$candidate_rtl/dpp_tile.sv" "$missed_tile_rtl/dpp_tile.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "eco3-proof: FAIL the missed tile copy changed $changed lines of dpp_tile.sv, not 1"
    exit 1
fi
echo "eco3-proof: missed tile copy: $(diff "$candidate_rtl/dpp_tile.sv" "$missed_tile_rtl/dpp_tile.sv" | grep '^>' | sed 's/^> *//')"

# Build each part's model with the clock gates as load enables
model() {
    local part=$1 name=$2 rtl=$3 defines=$4
    shift 4
    local sources="$cell_model"
    for file in "$@"; do
        sources="$sources $rtl/$file.sv"
    done
    GATE_TOP=${part}_masked GATE_CLOCK=${clock:-clk} GATE_CUT="${cut:-}" GATE_EXPOSE="${expose:-}" GATE_DEFINES="$defines" GATE_SOURCES="$sources" \
        GATE_WRAPPER="$here/${part}_masked.sv" GATE_NAME="$name" GATE_OUTPUT="$out/$part/$name.il" \
        yosys -q -l "$out/$part/$name.log" -y "$here/gate_enable.py" || exit 1
}

# Build the tile with the unchanged channels and calibration registers cut
# They are the same files in both revisions, so the two copies share their
# outputs. Outside the whole-tile run the cluster summer is exposed too: its
# inputs are compared and its outputs shared, since its own proof covers it.
for file in dpp_channel dpp_cal_regs dpp_zero_cancel dpp_pole dpp_peak; do
    if ! cmp -s "$reference_rtl/$file.sv" "$candidate_rtl/$file.sv"; then
        echo "eco3-proof: FAIL $file differs between the revisions and can't be shared"
        exit 1
    fi
done
mkdir -p "$out/tile"
tile_files="dpp_pkg dpp_clock_gate dpp_zero_cancel dpp_pole dpp_peak dpp_channel dpp_cal_regs dpp_cluster dpp_binner dpp_tile"
tile_expose=dpp_cluster
[ "$scope" = tile ] && tile_expose=""
clock=clk_adc cut="dpp_channel dpp_cal_regs" expose="$tile_expose" model tile tile_reference "$reference_rtl" "" $tile_files
clock=clk_adc cut="dpp_channel dpp_cal_regs" expose="$tile_expose" model tile tile_candidate "$candidate_rtl" "" $tile_files
clock=clk_adc cut="dpp_channel dpp_cal_regs" expose="$tile_expose" model tile tile_missed "$missed_tile_rtl" "" $tile_files
sed -i 's/^module \\tile_missed$/module \\tile_candidate/' "$out/tile/tile_missed.il"
for list in powerup cut exposed; do
    if ! cmp -s "$out/tile/tile_reference.il.$list" "$out/tile/tile_candidate.il.$list"; then
        echo "eco3-proof: FAIL the revisions' $list lists differ"
        exit 1
    fi
done
if [ -n "$tile_expose" ]; then
    order=$(grep -v returned "$out/tile/tile_reference.il.exposed" | sed 's/^u_tile\.u_cluster\.//' | tr '\n' ' ')
    if [ "$order" != "above_amp 64 below_amp 64 own_amp 64 own_valid 4 " ]; then
        echo "eco3-proof: FAIL the cluster's inputs are exposed as $order"
        exit 1
    fi
fi

mkdir -p "$out/cluster" "$out/binner"
scan_define=""
grep -q 'input  *logic  *scan_en' "$candidate_rtl/dpp_cluster.sv" && scan_define=CLUSTER_SCAN_EN
model cluster cluster_reference "$reference_rtl" "" dpp_pkg dpp_clock_gate dpp_cluster
model cluster cluster_candidate "$candidate_rtl" "$scan_define" dpp_pkg dpp_clock_gate dpp_cluster
model cluster cluster_missed "$missed_rtl" "$scan_define" dpp_pkg dpp_clock_gate dpp_cluster
model binner binner_reference "$reference_rtl" "" dpp_pkg dpp_binner
model binner binner_candidate "$candidate_rtl" "" dpp_pkg dpp_binner

# Pair the registers without a reset by name
for part in cluster binner; do
    for name in $(ls "$out/$part"/*.il.powerup); do
        if ! cmp -s "$name" "$out/$part/${part}_reference.il.powerup"; then
            echo "eco3-proof: FAIL $name lists other registers without a reset than revision 1.2"
            exit 1
        fi
    done
done
sed -i 's/^module \\cluster_missed$/module \\cluster_candidate/' "$out/cluster/cluster_missed.il"

# Write each proof's task file
task() {
    local part=$1 candidate=$2 task=$3
    local bits cut_bits exposed_bits returned_bits cluster=""
    bits=$(awk '{bits += $2} END {print bits}' "$out/$part/${part}_reference.il.powerup")
    cut_bits=$(awk '{bits += $2} END {print bits ? bits : 1}' "$out/$part/${part}_reference.il.cut")
    exposed_bits=$(awk '$3 != "returned" {bits += $2} END {print bits ? bits : 1}' "$out/$part/${part}_reference.il.exposed")
    returned_bits=$(awk '$3 == "returned" {bits += $2} END {print bits ? bits : 1}' "$out/$part/${part}_reference.il.exposed")
    grep -q 'u_cluster.own_valid ' "$out/$part/${part}_reference.il.exposed" && cluster="-D EXPOSED_CLUSTER"
    cat > "$out/$part/$task.sby" <<END
[options]
mode prove

[engines]
abc scorr; pdr

[script]
read_rtlil reference.il
read_rtlil candidate.il
read_slang -D POWERUP_BITS=$bits -D CUT_BITS=$cut_bits -D EXPOSED_BITS=$exposed_bits -D RETURNED_BITS=$returned_bits $cluster dpp_pkg.sv ${part}_proof.sv --top ${part}_proof
prep -top ${part}_proof

[files]
reference.il $out/$part/${part}_reference.il
candidate.il $out/$part/$candidate.il
dpp_pkg.sv $candidate_rtl/dpp_pkg.sv
${part}_proof.sv $here/${part}_proof.sv
END
}

# Run a proof and read its verdict from the last line
prove() {
    local part=$1 task=$2 start verdict
    start=$(date +%s)
    echo "eco3-proof: $part $task"
    timeout "$timeout" sby -f "$out/$part/$task.sby" > "$out/$part/$task.txt" 2>&1
    verdict=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$out/$part/$task.txt" | tail -1)
    echo "eco3-proof: $part $task: ${verdict:-no verdict (an error, or the time-out of $timeout s)} in $(( $(date +%s) - start )) s"
    grep -h 'Assert failed' "$out/$part/$task.txt" | sed 's/^.*Assert failed in/eco3-proof:   assert failed in/' | head -4
    echo "$verdict"
}

if [ "$scope" = tile ]; then
    task tile tile_candidate proof
    prove tile proof | tee "$out/tile/proof.verdict" | grep -v '^DONE'
    if ! grep -q '^DONE (PASS, rc=0)$' "$out/tile/proof.verdict"; then
        echo "eco3-proof: FAIL the whole tile was not proven"
        exit 1
    fi
    echo "eco3-proof: pass on the whole tile"
    exit 0
fi

task tile tile_candidate proof
task tile tile_missed missed
task cluster cluster_candidate proof
task cluster cluster_missed missed
task binner binner_candidate proof

# Write the channel's rule proof, on the channel and on a copy whose
# amplitude is not cleared without a peak
mkdir -p "$out/channel/bad-rtl"
cp "$candidate_rtl/dpp_peak.sv" "$out/channel/bad-rtl/"
sed -i "s/      event_amp <= peak ? amp_clipped : '0;/      event_amp <= amp_clipped;/" "$out/channel/bad-rtl/dpp_peak.sv"
if cmp -s "$candidate_rtl/dpp_peak.sv" "$out/channel/bad-rtl/dpp_peak.sv"; then
    echo "eco3-proof: FAIL the bad channel copy is unchanged"
    exit 1
fi
for task in proof bad; do
    peak=$candidate_rtl/dpp_peak.sv
    [ "$task" = bad ] && peak=$out/channel/bad-rtl/dpp_peak.sv
    cat > "$out/channel/$task.sby" <<END
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --ignore-assertions dpp_pkg.sv dpp_zero_cancel.sv dpp_pole.sv dpp_peak.sv dpp_channel.sv
read_slang dpp_pkg.sv channel_rule.sv --top channel_rule
prep -top channel_rule

[files]
$candidate_rtl/dpp_pkg.sv
$candidate_rtl/dpp_zero_cancel.sv
$candidate_rtl/dpp_pole.sv
$peak
$candidate_rtl/dpp_channel.sv
$here/channel_rule.sv
END
done

failed=0
prove channel proof | tee "$out/channel/proof.verdict" | grep -v '^DONE'
grep -q '^DONE (PASS, rc=0)$' "$out/channel/proof.verdict" || failed=1
prove tile proof | tee "$out/tile/proof.verdict" | grep -v '^DONE'
grep -q '^DONE (PASS, rc=0)$' "$out/tile/proof.verdict" || failed=1
prove cluster proof | tee "$out/cluster/proof.verdict" | grep -v '^DONE'
grep -q '^DONE (PASS, rc=0)$' "$out/cluster/proof.verdict" || failed=1
prove binner proof | tee "$out/binner/proof.verdict" | grep -v '^DONE'
grep -q '^DONE (PASS, rc=0)$' "$out/binner/proof.verdict" || failed=1
prove channel bad | tee "$out/channel/bad.verdict" | grep -v '^DONE'
if ! grep -q '^DONE (FAIL, rc=2)$' "$out/channel/bad.verdict"; then
    echo "eco3-proof: FAIL the channel copy with an amplitude left standing was not refuted"
    failed=1
fi
for part in tile cluster; do
    prove $part missed | tee "$out/$part/missed.verdict" | grep -v '^DONE'
    if ! grep -q '^DONE (FAIL, rc=2)$' "$out/$part/missed.verdict"; then
        echo "eco3-proof: FAIL the $part copy with a missed enable was not refuted"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "eco3-proof: FAIL"
    exit 1
fi
echo "eco3-proof: pass on the channel's rule, the tile around its cluster summer, the cluster summer and the binner, and every bad copy fails"
