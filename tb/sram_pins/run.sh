#!/bin/sh
# Bench runs with the calendar SRAM pins watched. The watch reaches inside the design, so it is built apart from the
# bench that design.json names.
set -u
cd "$(dirname "$0")/../.."

build=${PINS_BUILD:-build/sram_pins}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests="calendar_reset core_reset"
[ $# -gt 0 ] && tests="$*"

mkdir -p $build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -DFUNCTIONAL \
  -Itb -Irtl --Mdir $build/obj -o bench -j "$threads" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" tb/sg13g2_slgcp_1.v \
  rtl/tas_pkg.sv $(ls rtl/*.sv | grep -v '/tas_pkg.sv$') \
  tb/tas_bench_pkg.sv tb/tas_schedule.sv tb/tas_schedule_list.sv tb/tas_stream_state.sv tb/tas_command_queue.sv tb/tas_clock_reset.sv tb/tas_time_source.sv \
  tb/tas_queue_manager.sv tb/tas_mac.sv tb/tas_config_driver.sv tb/tas_model.sv tb/rebun_tas_tb.sv tb/sram_pins/tas_sram_pin_watch.sv \
  > $build/build.log 2>&1 || { grep -m 5 '%Error' $build/build.log; echo "0 passed, 1 failed (build)"; exit 1; }

passed=0
failed=0
for test in $tests; do
  $build/obj/bench +test=$test +period_ns=8.333 > $build/$test.log 2>&1
  verdict=$(grep -v '^SRAM pin samples judged' $build/$test.log | sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' | tail -n 1)
  judged=$(sed -n 's/^SRAM pin samples judged \([0-9]*\),.*/\1/p' $build/$test.log)
  if [ "$verdict" = "BENCH PASS" ] && [ "${judged:-0}" -gt 0 ] && ! grep -q 'BENCH FAIL\|%Error' $build/$test.log; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-15s %s  %s pin samples judged\n' "$test" "$verdict" "${judged:-no}"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
