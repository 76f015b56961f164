#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh - shift simulation through every scan chain of a netlist
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${LEVEL:-scu_link}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
out=${OUT_DIR:-$root/build/checks/scan_shift/$level}
signed=7_eco
netlist=${NETLIST:-$root/build/$level/$signed.v}
chain_report=${CHAINS:-$root/build/$level/reports/scan_chains.rpt}
link_netlist=${LINK_NETLIST:-$root/build/scu_link/7_eco.v}
link_chain_report=${LINK_CHAINS:-$root/build/scu_link/reports/scan_chains.rpt}
mkdir -p "$out"

passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# Chain counts come from the shared package, which sizes the scan ports
link_chains=$(sed -n 's/.*LINK_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' "$root/rtl/scu_pkg.sv")
top_chains=$(sed -n 's/.*TOP_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' "$root/rtl/scu_pkg.sv")
partitions=$(sed -n 's/.* PARTITIONS *= *\([0-9]*\);.*/\1/p' "$root/rtl/scu_pkg.sv")

# Prints the length of each chain of a placement report in chain order. Both
# forms of the report are read: "N CLOCK LENGTH ..." from the partition and
# "chain N CLOCK LENGTH flops ..." from the top.
read_lengths() {
  local report=$1 count=$2
  if [ ! -f "$report" ]; then
    echo "no chain report $report" >&2
    return 1
  fi
  awk -v count="$count" -v report="$report" '
    /^[[:space:]]*$/ { next }
    {
      line = $0
      sub(/^chain[[:space:]]+/, "", line)
      if (split(line, field) < 3 || field[1] !~ /^[0-9]+$/ || field[2] !~ /^clk_/ || field[3] !~ /^[0-9]+$/) {
        printf "unparsed line %d of %s: %s\n", NR, report, $0 > "/dev/stderr"
        bad = 1
        next
      }
      if (field[1] in length_of) {
        printf "chain %d twice in %s\n", field[1], report > "/dev/stderr"
        bad = 1
      }
      length_of[field[1]] = field[3]
      found++
    }
    END {
      for (chain = 0; chain < count; chain++) {
        if (!(chain in length_of)) {
          printf "chain %d missing from %s\n", chain, report > "/dev/stderr"
          bad = 1
        }
      }
      if (found != count) {
        printf "%d chains in %s, not %d\n", found, report, count > "/dev/stderr"
        bad = 1
      }
      if (bad) exit 1
      for (chain = 0; chain < count; chain++) print length_of[chain]
    }' "$report"
}

if [ -z "$link_chains" ] || [ -z "$top_chains" ] || [ -z "$partitions" ]; then
  fail "chain lengths: no chain counts in rtl/scu_pkg.sv"
  finish
fi

lengths=$out/lengths.txt
case $level in
  scu_link)
    chains=$link_chains
    read_lengths "$chain_report" "$link_chains" > "$lengths" 2> "$out/lengths.log"
    status=$?
    sources="all from $chain_report"
    ;;
  scu)
    chains=$((top_chains + partitions * link_chains))
    (
      read_lengths "$chain_report" "$top_chains" || exit 1
      link_lengths=$(read_lengths "$link_chain_report" "$link_chains") || exit 1
      for ((partition = 0; partition < partitions; partition++)); do
        echo "$link_lengths"
      done
    ) > "$lengths" 2> "$out/lengths.log"
    status=$?
    sources="$top_chains of the top from $chain_report, $((partitions * link_chains)) through the partitions from $link_chain_report"
    ;;
  *)
    fail "chain lengths: LEVEL is '$level', which is neither scu_link nor scu"
    finish
    ;;
esac
if [ $status -ne 0 ] || [ "$(wc -l < "$lengths")" -ne "$chains" ]; then
  fail "chain lengths: $(head -1 "$out/lengths.log")"
  finish
fi
pass "chain lengths: $chains chains, $sources, $(sort -n "$lengths" | head -1) to $(sort -n "$lengths" | tail -1) flops"

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# Icarus ignores the cells' specify delays, so a clock buffer switches in
# zero time and a flop behind a deeper branch of the tree samples its
# neighbour's new output. Each flop's state primitive gets a delay of
# 0.1 ns in a copy of the kit's models, which settles the tree first.
stdcell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "$stdcell_model" "${models[@]}"; do
  if [ ! -f "$model" ]; then
    fail "models: no kit model $model"
    finish
  fi
done
mkdir -p "$out/models"
sed 's/^\([[:space:]]*ihp_dff[a-z0-9_]*\) (/\1 #0.1 (/' "$stdcell_model" > "$out/models/sg13g2_stdcell.v"
delayed=$(grep -c 'ihp_dff[a-z0-9_]* #0.1 (' "$out/models/sg13g2_stdcell.v")
if [ "$delayed" -eq 0 ]; then
  fail "models: no flop primitive found in $stdcell_model"
  finish
fi
libraries=(-l "$out/models/sg13g2_stdcell.v")
for model in "${models[@]}"; do
  libraries+=(-l "$model")
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

netlists=("$netlist")
top=0
if [ "$level" = scu ]; then
  netlists+=("$link_netlist")
  top=1
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    fail "compile: no netlist $file"
    finish
  fi
done

rm -f "$out/sim.vvp"
timeout 1200 iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.TOP=$top \
  -o "$out/sim.vvp" "${netlists[@]}" "$root/scripts/scan_shift_tb.sv" "${libraries[@]}" > "$out/compile.log" 2>&1
status=$?

# Icarus cannot model the kit's conditional timing arcs and says so for
# every cell. That note is dropped, and every other line is an error.
grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' "$out/compile.log" > "$out/compile_errors.log"
if [ $status -ne 0 ] || [ ! -f "$out/sim.vvp" ] || [ -s "$out/compile_errors.log" ]; then
  fail "compile: exit $status, $(wc -l < "$out/compile_errors.log") lines, the first: $(head -1 "$out/compile_errors.log")"
  finish
fi
pass "compile: ${netlists[*]}, $delayed flop models delayed"

# -----------------------------------------------------------------------------
# Shift
# -----------------------------------------------------------------------------

timeout 3600 vvp -n "$out/sim.vvp" +lengths="$lengths" > "$out/sim.log" 2>&1
status=$?

cycles=$(sed -n 's/^CYCLES \([0-9]*\)$/\1/p' "$out/sim.log")
results=$(grep -c -E '^(PASS|FAIL) chain [0-9]+: ' "$out/sim.log")
unexpected=$(grep -v -E '^(PASS|FAIL) chain [0-9]+: |^CYCLES [0-9]+$|\$finish called at' "$out/sim.log")
if [ $status -ne 0 ] || [ -z "$cycles" ] || [ "$results" -ne "$chains" ] || [ -n "$unexpected" ]; then
  fail "shift: exit $status, $results of $chains chains reported, first other line: $(echo "$unexpected" | head -1)"
  finish
fi
pass "shift: $cycles cycles of 40 ns with scan_en and test_mode high"

# Top chains from number TOP_SCAN_CHAINS on run through a partition, which
# is named after the result
while read -r line; do
  chain=$(echo "$line" | sed -n 's/^[A-Z]* chain \([0-9]*\):.*/\1/p')
  if [ "$level" = scu ] && [ "$chain" -ge "$top_chains" ]; then
    line="$line, u_link$(((chain - top_chains) / link_chains)) chain $(((chain - top_chains) % link_chains))"
  fi
  echo "$line"
done < <(grep -E '^(PASS|FAIL) chain ' "$out/sim.log")
passed=$((passed + $(grep -c '^PASS chain ' "$out/sim.log")))
failed=$((failed + $(grep -c '^FAIL chain ' "$out/sim.log")))
finish
