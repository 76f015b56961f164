#!/usr/bin/env bash
# =============================================================================
# run.sh - staging FIFO and wrapper unit tests
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/stage_fifo
build=$root/build/unit_fifo
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

passed=0
failed=0

# Kit simulation models, read in place
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Verilator takes the models as libraries
cell_libraries=()
for model in "${cell_models[@]}"; do
  cell_libraries+=(-v "$model")
done
sram_libraries=()
for model in "${sram_models[@]}"; do
  sram_libraries+=(-v "$model")
done

fifo_rtl=(
  "$root/rtl/scu_sync.sv"
  "$root/rtl/scu_reset_sync.sv"
  "$root/rtl/scu_reset_either.sv"
  "$root/rtl/scu_clock_gate.sv"
  "$root/rtl/scu_stage_fifo.sv"
)
wrapper_rtl=(
  "$root/rtl/scu_sync.sv"
  "$root/rtl/scu_reset_sync.sv"
  "$root/rtl/scu_reset_either.sv"
  "$root/rtl/scu_clock_gate.sv"
  "$root/rtl/scu_pulse_sync.sv"
  "$root/rtl/scu_sram_2p_256x64.sv"
  "$root/rtl/scu_sram_1p_256x64.sv"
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

# verilator_build NAME TOP [arguments...]
verilator_build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$build/$name"
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -j 4 --top-module "$top" -o sim \
       --Mdir "$build/$name" "$@" > "$build/$name/build.log" 2>&1; then
    return 0
  fi
  tail -20 "$build/$name/build.log"
  return 1
}

# icarus_build NAME TOP [arguments...]
# Icarus does not support concurrent assertions, so it skips them.
icarus_build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$build/$name"
  if iverilog -g2012 -gsupported-assertions -s "$top" -o "$build/$name/sim" \
       "$@" > "$build/$name/build.log" 2>&1; then
    return 0
  fi
  grep -v "sorry: ifnone" "$build/$name/build.log" | tail -20
  return 1
}

# judge LOG COMMAND...: passes on exit 0 with BENCH PASS as the last bench line
judge() {
  local log=$1
  shift
  timeout 300 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "ERROR" "$log" \
     && [ "$(grep -v -e '^- ' -e '\$finish called' "$log" | tail -1)" = "BENCH PASS" ]; then
    return 0
  fi
  return 1
}

# run_case LABEL LOG COMMAND...: the line before BENCH PASS is the summary
run_case() {
  local label=$1 log=$2
  shift 2
  if judge "$log" "$@"; then
    record "$label: $(grep -v -e '^- ' -e '\$finish called' "$log" | tail -2 | head -1)" pass
  else
    record "$label (see $log)" fail
    grep -m 5 -e "BENCH FAIL" -e "%Error" -e "ERROR" "$log"
  fi
}

# =============================================================================
# Staging FIFO in Verilator, one build per depth
# =============================================================================

runs=(
  "send       +wr_ns=7.142 +rd_ns=10    +seed=1"
  "receive    +wr_ns=10    +rd_ns=7.142 +seed=2"
  "fast_write +wr_ns=3     +rd_ns=17    +jitter=0.2 +seed=3"
  "slow_write +wr_ns=17    +rd_ns=3     +jitter=0.2 +seed=4"
)

for depth in 2 3 4 5; do
  name=fifo_depth$depth
  if ! verilator_build "$name" tb_stage_fifo -GDEPTH=$depth \
       "${fifo_rtl[@]}" "$here/tb_stage_fifo.sv" "${cell_libraries[@]}"; then
    record "$name build" fail
    continue
  fi
  for run in "${runs[@]}"; do
    read -r label plusargs <<< "$run"
    # shellcheck disable=SC2086
    run_case "$name $label" "$build/$name/$label.log" "$build/$name/sim" $plusargs
  done
done

# =============================================================================
# Staging FIFO in Icarus, four-state, jittered runs
# =============================================================================

for depth in 2 3 4 5; do
  name=fifo_icarus_depth$depth
  if ! icarus_build "$name" tb_stage_fifo -Ptb_stage_fifo.DEPTH=$depth \
       "${fifo_rtl[@]}" "$here/tb_stage_fifo.sv" "${cell_models[@]}"; then
    record "$name build" fail
    continue
  fi
  for run in "${runs[@]:2}"; do
    read -r label plusargs <<< "$run"
    # shellcheck disable=SC2086
    run_case "$name $label" "$build/$name/$label.log" vvp -n "$build/$name/sim" $plusargs
  done
done

# =============================================================================
# Wrappers and synchronizers
# =============================================================================

if verilator_build wrappers tb_wrappers "${wrapper_rtl[@]}" "$here/tb_wrappers.sv" \
     "${cell_libraries[@]}" "${sram_libraries[@]}"; then
  run_case "wrappers" "$build/wrappers/run.log" "$build/wrappers/sim"
else
  record "wrappers build" fail
fi

if icarus_build wrappers_icarus tb_wrappers "${wrapper_rtl[@]}" "$here/tb_wrappers.sv" \
     "${cell_models[@]}" "${sram_models[@]}"; then
  run_case "wrappers_icarus" "$build/wrappers_icarus/run.log" vvp -n "$build/wrappers_icarus/sim"
else
  record "wrappers_icarus build" fail
fi

# =============================================================================
# Yosys reads every file, kit cells and macros from Liberty
# =============================================================================

liberty="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  liberty="$liberty; read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

tops=(
  "scu_sync           scu_sync"
  "scu_pulse_sync     scu_sync scu_pulse_sync"
  "scu_reset_sync     scu_sync scu_reset_sync"
  "scu_reset_either   scu_sync scu_reset_either"
  "scu_clock_gate     scu_clock_gate"
  "scu_sram_2p_256x64 scu_sram_2p_256x64"
  "scu_sram_1p_256x64 scu_sram_1p_256x64"
  "scu_stage_fifo     scu_sync scu_reset_either scu_clock_gate scu_stage_fifo"
)

mkdir -p "$build/yosys"
for entry in "${tops[@]}"; do
  read -r top modules <<< "$entry"
  files=""
  for module in $modules; do
    files="$files $root/rtl/$module.sv"
  done
  log=$build/yosys/$top.log
  if yosys -q -l "$log" -p "$liberty; read_slang $root/rtl/scu_pkg.sv $files --top $top; hierarchy -check" \
       > /dev/null 2>&1; then
    record "yosys reads $top" pass
  else
    record "yosys reads $top (see $log)" fail
  fi
done

# =============================================================================
# Broken copies of the FIFO, which the bench must reject
# =============================================================================

# Each entry is a name and a sed expression applied to a copy of the RTL.
# A copy that the expression leaves unchanged counts as a failure.
mutants=(
  "other_reset_dropped s/    .other_rst_n   (rd_rst_n),/    .other_rst_n   (1'b1),/;s/    .other_pending (rd_pending),/    .other_pending (1'b0),/"
  "other_reset_at_once s/    .own_rst_n     (rd_rst_n),/    .own_rst_n     (rd_rst_n \& wr_rst_n),/"
  "release_unordered   s/    .other_pending (wr_pending),/    .other_pending (1'b0),/"
  "entry_decode   s/johnson_entry\[0\] = pointer\[0\] ~^ pointer\[DEPTH-1\];/johnson_entry[0] = pointer[0] ^ pointer[DEPTH-1];/"
  "full_one_late  s/assign wr_full = wr_reset_n \& (wr_pointer_q == ~rd_pointer_sync);/assign wr_full = wr_reset_n \& (wr_pointer_q == ~johnson_next(rd_pointer_sync));/"
  "freed_by_edge  s/freed_pointer_q <= johnson_next(freed_pointer_q);/freed_pointer_q <= rd_pointer_sync;/"
)

for mutant in "${mutants[@]}"; do
  read -r label expression <<< "$mutant"
  name=mutant_$label
  mkdir -p "$build/$name"
  sed "$expression" "$root/rtl/scu_stage_fifo.sv" > "$build/$name/scu_stage_fifo.sv"
  if cmp -s "$root/rtl/scu_stage_fifo.sv" "$build/$name/scu_stage_fifo.sv"; then
    record "$name not applied" fail
    continue
  fi
  if ! verilator_build "$name" tb_stage_fifo -GDEPTH=3 \
       "${fifo_rtl[@]:0:4}" "$build/$name/scu_stage_fifo.sv" "$here/tb_stage_fifo.sv" \
       "${cell_libraries[@]}"; then
    record "$name build" fail
    continue
  fi
  log=$build/$name/slow_write.log
  if judge "$log" "$build/$name/sim" +wr_ns=17 +rd_ns=3 +jitter=0.2 +seed=4 +resets=40; then
    record "$name not caught" fail
  else
    record "$name caught: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")" pass
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
