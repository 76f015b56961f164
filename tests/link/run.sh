#!/usr/bin/env bash
# =============================================================================
# run.sh - back-to-back link partition test
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/link
build=$root/build/unit_link
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

passed=0
failed=0

libraries=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

primitives=(
  "$root/rtl/scu_pkg.sv"
  "$root/rtl/scu_sync.sv"
  "$root/rtl/scu_pulse_sync.sv"
  "$root/rtl/scu_reset_sync.sv"
  "$root/rtl/scu_reset_either.sv"
  "$root/rtl/scu_clock_gate.sv"
  "$root/rtl/scu_stage_fifo.sv"
  "$root/rtl/scu_sram_2p_256x64.sv"
)

link_files=(
  scu_crc8.sv
  scu_link_arbiter.sv
  scu_link_checker.sv
  scu_link_framer.sv
  scu_link_mover.sv
  scu_link_drain.sv
  scu_link_lane.sv
  scu_link_port.sv
  scu_link_regs.sv
  scu_link.sv
)

record() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1"
  fi
}

# build NAME RTL_FOLDER BENCH: compiles a bench against the RTL in a folder
build() {
  local name=$1 source=$2 bench=$3 files=() benches=()
  for file in "${link_files[@]}"; do
    files+=("$source/$file")
  done
  if [ "$bench" = tb_link_pair ] || [ "$bench" = tb_link_loop ]; then
    benches=("$here/tb_link_end.sv" "$here/$bench.sv")
  else
    benches=("$here/$bench.sv")
  fi
  mkdir -p "$build/$name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j 4 --top-module "$bench" -o sim --Mdir "$build/$name" \
    "${primitives[@]}" "${files[@]}" "${benches[@]}" \
    "${libraries[@]}" > "$build/$name/build.log" 2>&1
}

# run NAME [LABEL PLUSARG...]: runs a built bench and adds up its summary line
run() {
  local name=$1 log=$build/$1/${2:-run}.log summary
  shift $(($# < 2 ? $# : 2))
  timeout 300 "$build/$name/sim" "$@" > "$log" 2>&1
  grep -e "^PASS" -e "^FAIL" -e "BENCH FAIL" -e "%Error" "$log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -n "$summary" ]; then
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  else
    record "$name bench did not finish (see $log)" fail
  fi
  if grep -q -e "%Error" -e "BENCH FAIL" "$log"; then
    record "$name bench reported errors" fail
  fi
}

# =============================================================================
# Back to back
# =============================================================================

if build pair "$root/rtl" tb_link_pair; then
  run pair
else
  tail -20 "$build/pair/build.log"
  record "pair build" fail
fi

# =============================================================================
# Send refill loop at the longest specified read latency
# =============================================================================

# The clocks keep nearly the same phase for a whole run, so the loop is
# measured at several phases of the link clock.
if build loop "$root/rtl" tb_link_loop; then
  for phase in 0.0 1.3 2.9 4.3 5.7 7.1 8.6; do
    run loop "phase_$phase" "+link_phase=$phase" +latency=29
  done
else
  tail -20 "$build/loop/build.log"
  record "loop build" fail
fi

# =============================================================================
# Counters
# =============================================================================

if build regs "$root/rtl" tb_link_regs; then
  run regs
else
  tail -20 "$build/regs/build.log"
  record "regs build" fail
fi

# =============================================================================
# Broken copies, which the bench must reject
# =============================================================================

# Each entry is a name, a bench, a file and a sed expression applied to a
# copy.
mutants=(
  "word_order  tb_link_pair scu_link_mover.sv   s/    spare_q <= entry\[127:64\];/    spare_q <= entry[63:0];/"
  "held_free   tb_link_pair scu_link_lane.sv    s/+ {5'd0, mover_words};/+ 7'd0;/"
  "late_pop    tb_link_loop scu_link_mover.sv   s/assign entry_pop = take;/assign entry_pop = (take \& ~both) | advance;/"
  "ack_cleared tb_link_pair scu_link_framer.sv  s/end else if (ack_event) begin/end else if (ack_event \&\& !took_data \&\& !took_ack_only) begin/"
  "lone_never  tb_link_pair scu_link_drain.sv   s/\& (wait_q == 4'(LONE_WAIT - 1));/\& 1'b0;/"
  "half_carry  tb_link_regs scu_link_regs.sv    s/low_full_q     <= (count_q\[15:0\] == 16'hFFFE);/low_full_q     <= (count_q[15:0] == 16'hFFFF);/"
)

for mutant in "${mutants[@]}"; do
  read -r label bench file expression <<< "$mutant"
  name=mutant_$label
  mkdir -p "$build/$name/rtl"
  for copy in "${link_files[@]}"; do
    cp "$root/rtl/$copy" "$build/$name/rtl/$copy"
  done
  sed "$expression" "$root/rtl/$file" > "$build/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/rtl/$file"; then
    record "$name not applied" fail
    continue
  fi
  if ! build "$name" "$build/$name/rtl" "$bench"; then
    record "$name build" fail
    continue
  fi
  log=$build/$name/run.log
  timeout 300 "$build/$name/sim" > "$log" 2>&1
  if grep -q -E "^0 passed|^FAIL|BENCH FAIL|%Error" "$log"; then
    record "$name caught: $(grep -m 1 -E '^FAIL|BENCH FAIL|%Error' "$log")" pass
  else
    record "$name not caught" fail
  fi
done

# =============================================================================
# Yosys reads the partition
# =============================================================================

files=()
for file in "${link_files[@]}"; do
  files+=("$root/rtl/$file")
done
liberty="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
liberty="$liberty; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
log=$build/yosys_read.log
if yosys -q -l "$log" -p "$liberty; read_slang ${primitives[*]} ${files[*]} --top scu_link; hierarchy -check" \
     > /dev/null 2>&1; then
  record "yosys reads scu_link" pass
else
  record "yosys reads scu_link (see $log)" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
