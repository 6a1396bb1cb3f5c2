#!/bin/bash
set -u

beams=${1:-16}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload offsets enables plans resets apb bist strobes "random +seed=1" "random +seed=2")
fi

root=$(pwd)
build=${BTA_TB_BUILD:-$root/build/tb/beams$beams}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${BTA_TB_RTL:-$(ls rtl/*.sv | grep -v bta_pkg.sv)}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module bta_tb -Mdir "$build/obj" -o bta_tb \
  +define+BTA_BEAMS=$beams +define+FUNCTIONAL \
  rtl/bta_pkg.sv $rtl sim/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  model/bta_model_pkg.sv tb/bta_tb_if.sv tb/bta_bench_pkg.sv tb/bta_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "build failed at $beams beams"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for test in "${tests[@]}"; do
  name=$(echo "+test=$test" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  begin=$(date +%s.%N)
  "$build/obj/bta_tb" +test=$test +period_ns=8.333 > "$log" 2>&1
  end=$(date +%s.%N)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | tail -1)
  seconds=$(echo "$end - $begin" | bc)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-22s pass %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-22s FAIL %6.2f s  %s\n" "$name" "$seconds" "$log"
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "beams %s: %.1f s in all\n" "$beams" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
