#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests="workload wheel head_delay abutting swap time_reset time_jump preempt fit backpressure core_reset config
  pending_takes take_records requests_after_takes suspended_resume hold_past_close parameter_write swap_first_start
  release_under_express swap_late calendar_reset"
[ $# -gt 0 ] && tests="$*"

mkdir -p $build
[ -n "${SKIP_BUILD:-}" ] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module rebun_tas_tb -Itb -Irtl --Mdir $build/obj -o bench -j "$threads" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" tb/sg13g2_slgcp_1.v \
  rtl/tas_pkg.sv $(ls rtl/*.sv | grep -v '/tas_pkg.sv$') \
  tb/tas_bench_pkg.sv tb/tas_schedule.sv tb/tas_schedule_list.sv tb/tas_stream_state.sv tb/tas_command_queue.sv tb/tas_clock_reset.sv tb/tas_time_source.sv \
  tb/tas_queue_manager.sv tb/tas_mac.sv tb/tas_config_driver.sv tb/tas_model.sv tb/rebun_tas_tb.sv \
  > $build/build.log 2>&1 || { grep -m 5 '%Error' $build/build.log; echo "0 passed, 1 failed (build)"; exit 1; }

passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  $build/obj/bench +test=$test +period_ns=8.333 > $build/$test.log 2>&1
  finish=$(date +%s.%N)
  cycles=$(sed -n 's/^FIGURE cycles //p' $build/$test.log)
  verdict=$(sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' $build/$test.log | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $build/$test.log; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-16s %s  %s cycles  %.1f s\n' "$test" "$verdict" "${cycles:-?}" "$(echo "$finish - $start" | bc)"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
