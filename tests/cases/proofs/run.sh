#!/usr/bin/env bash
set -u

here=tests/cases/proofs
out=${1:-build/proofs}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0
open=0

# change NAME FILE COPY FROM TO [MODULE]: writes OUT/NAME.src/COPY, the RTL file with one line
# replaced, and with MODULE renamed to the copy's name where given
change() {
  local name=$1 file=$2 copy=$3 from=$4 to=$5 module=${6:-}
  mkdir -p "$out/$name.src"
  if [ "$(grep -cF -- "$from" "$file")" != 1 ]; then
    echo "PROOF ERROR: '$from' is not exactly once in $file"
    exit 1
  fi
  FROM="$from" TO="$to" MODULE="$module" NEW="${copy%.sv}" perl -pe '
    s/^module \Q$ENV{MODULE}\E$/module $ENV{NEW}/ if $ENV{MODULE} ne "";
    s/\Q$ENV{FROM}\E/$ENV{TO}/;' "$file" > "$out/$name.src/$copy"
  if cmp -s "$file" "$out/$name.src/$copy"; then
    echo "PROOF ERROR: the copy for $name is unchanged"
    exit 1
  fi
}

# prove NAME SBY EXPECT: runs one proof, with the files of OUT/NAME.src in place of those of the
# same name, and compares its result with PASS or FAIL
prove() {
  local name=$1 sby=$2 expect=$3 result copy
  sed "s#^\.\./\.\./\.\./#$PWD/#; s#^\([a-z_0-9]*\.s\?v\)\$#$PWD/$here/\1#" "$here/$sby" > "$out/$name.sby"
  for copy in "$out/$name.src"/*.sv; do
    [ -e "$copy" ] || continue
    sed -i "s#^.*/$(basename "$copy")\$#$copy#" "$out/$name.sby"
  done
  sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$out/$name.log" | tail -n 1)
  if [ "$result" = "$expect" ]; then
    echo "ok    $name: $result as expected"
  elif grep -q "^proof_$name " signoff/pending; then
    echo "OPEN  $name: ${result:-no result} where $expect was expected, listed in signoff/pending ($out/$name.log)"
    open=$((open + 1))
  else
    echo "WRONG $name: ${result:-no result} where $expect was expected ($out/$name.log)"
    failures=$((failures + 1))
  fi
}

# WALKER WRAP DROP
prove walker_wrap_drop walker_wrap_drop.sby PASS
change walker_wrap_drop_control rtl/tas_walker.sv tas_walker.sv \
  "assign passed = late && (port_offset >= {1'b0, word_close});" \
  "assign passed = late && (port_offset > {1'b0, word_close});"
prove walker_wrap_drop_control walker_wrap_drop.sby FAIL

prove gate_cycle_wrap gate_cycle_wrap.sby PASS
change gate_cycle_wrap_control rtl/tas_gate_cycle.sv tas_gate_cycle.sv \
  "assign flush = !time_valid;" \
  "assign flush = !time_valid || decided;"
prove gate_cycle_wrap_control gate_cycle_wrap.sby FAIL

# START AFTER A RESTART
# Port 0 restarts on the longest cycle time, just after a cycle start, with the real swap check and divider and fixed
# inputs. The assert is the old start bound of the gate cycle proof (at most 2^24 ns ahead while the port waits with
# near_seen set), so the expected result is FAIL: the bounded run finds the units beyond it. The control shortens the
# cycle time by the decision lead, which keeps the start inside that bound, and must PASS to the same depth.
prove restart_start_ahead restart_start_ahead.sby FAIL
change restart_start_ahead_control $here/restart_start_ahead.sv restart_start_ahead.sv \
  "localparam logic [23:0] CYCLE = 24'hFF_FFFF;" \
  "localparam logic [23:0] CYCLE = 24'hFF_DFFF;"
prove restart_start_ahead_control restart_start_ahead.sby PASS

# START BOUND
# The start bound that gate_cycle_wrap assumes, for port 0 with the real swap check and divider and the other ports
# free. The start is proved at most 2^24 + 8,192 ns ahead of the core time. That it is never more than 2^24 ns behind
# in PENDING, and less than that in APPLY, stays assumed, because it depends on how long the divider keeps a port
# waiting. The configuration unit's hold of the administrative list while a swap is armed, and the arm's end at the
# take, are assumed too. The first control lets a disabled port take its boundary before the core time reaches it. The
# second marks every base time result near, which the kept result's bound must catch. Its first failure lies 26
# cycles after reset, past the induction depth, so it runs as a bounded check of that length.
prove restart_start_bound restart_start_bound.sby PASS
change restart_start_bound_control rtl/tas_gate_cycle.sv tas_gate_cycle.sv \
  "off_reached <= (state == OFF) && decided && start_reached;" \
  "off_reached <= (state == OFF) && decided;"
prove restart_start_bound_control restart_start_bound.sby FAIL
change restart_start_bound_near_control rtl/tas_gate_cycle.sv tas_gate_cycle.sv \
  "divide_near <= start_near;" \
  "divide_near <= 1'b1;"
prove restart_start_bound_near_control restart_start_bound_bmc.sby FAIL

# GATE CYCLE STATE IN THE WRAP
# state[0] stuck at 1 in the wrap's 'state == RUNNING', against the unit as written
change gate_cycle_state rtl/tas_gate_cycle.sv tas_gate_cycle_changed.sv \
  "assign wrap_now = (state == RUNNING) && wrap_q;" \
  "assign wrap_now = ({state[2:1], 1'b1} == RUNNING) && wrap_q;" tas_gate_cycle
prove gate_cycle_state gate_cycle_equal.sby PASS
change gate_cycle_state_control rtl/tas_gate_cycle.sv tas_gate_cycle_changed.sv \
  "assign wrap_now = (state == RUNNING) && wrap_q;" \
  "assign wrap_now = (state == RUNNING);" tas_gate_cycle
prove gate_cycle_state_control gate_cycle_equal.sby FAIL

# GATE CYCLE BOUNDARY AT THE WRAP
# boundary_ready set as if wrap_q were low. A wrap with a decision moves the state to TAKE, where boundary_ready is
# not read and is cleared, so the unit is unchanged. The control also takes the branch's request, which is seen.
change gate_cycle_boundary rtl/tas_gate_cycle.sv tas_gate_cycle_changed.sv \
  "              decision_checked <= 1'b0;" \
  "              decision_checked <= 1'b0; if (decided && !boundary_ready && boundary_result) boundary_ready <= 1'b1;" \
  tas_gate_cycle
prove gate_cycle_boundary gate_cycle_equal.sby PASS
change gate_cycle_boundary_control rtl/tas_gate_cycle.sv tas_gate_cycle_changed.sv \
  "              decision_checked <= 1'b0;" \
  "              decision_checked <= 1'b0; if (decided && !boundary_ready && boundary_result) request_q <= admin_enabled;" \
  tas_gate_cycle
prove gate_cycle_boundary_control gate_cycle_equal.sby FAIL

# TURN SPACING
prove turn_spacing turn_spacing.sby PASS
change turn_spacing_control rtl/tas_pick.sv tas_pick.sv \
  "assign take_port = offer_port[8];" \
  "assign take_port = port;"
prove turn_spacing_control turn_spacing.sby FAIL
# The early port taken two stages late names the port being checked, whose head writes the early view must not see.
change turn_spacing_early_control rtl/tas_fetch.sv tas_fetch.sv \
  "assign early_port = stage_port[3];" \
  "assign early_port = stage_port[5];"
prove turn_spacing_early_control turn_spacing.sby FAIL
# The take compared with every other port than the turn's, so every take meets the turn's pending bits.
change turn_spacing_take_control rtl/tas_pick.sv tas_pick.sv \
  "take_turn_port <= (offer_port[7] == lookahead_port)" \
  "take_turn_port <= (offer_port[7] != lookahead_port)"
prove turn_spacing_take_control turn_spacing.sby FAIL

# HOLD AT THE OFFER
# The fetch unit, check and pick with the table's late select and every other input free. The control lets the close
# hold rise while the port's pready register is high, which the choice does not see.
prove hold_offer hold_offer.sby PASS
change hold_offer_control rtl/tas_pick.sv tas_pick.sv \
  "close_hold_next[p] = !take_here && !release_now && !release_here && oper_enabled[p] && on_wire[p] && !pready_q[p]" \
  "close_hold_next[p] = !take_here && !release_now && !release_here && oper_enabled[p] && on_wire[p]"
prove hold_offer_control hold_offer.sby FAIL

# SWAP CHECK OFFSET
# The slot's registered offset, port terms and partial difference against the reference unit, which selects the
# offset and the port terms in the slot cycle and adds all operands in the result cycle. The first control takes the
# next offset of the present slot instead of the coming one, the second the present slot's decision, and the third
# subtracts the operating base time where the administrative one is due.
prove swap_check_offset swap_check_offset.sby PASS
change swap_check_offset_control rtl/tas_swap_check.sv tas_swap_check.sv \
  "slot_offset <= ahead_offset;" \
  "slot_offset <= next_offset[slot];"
prove swap_check_offset_control swap_check_offset.sby FAIL
change swap_check_admin_control rtl/tas_swap_check.sv tas_swap_check.sv \
  "slot_admin <= |(ahead_select & next_decided);" \
  "slot_admin <= |(slot_select & next_decided);"
prove swap_check_admin_control swap_check_offset.sby FAIL
change swap_check_partial_control rtl/tas_swap_check.sv tas_swap_check.sv \
  "assign admin_less = {1'b0, restart_time} - {1'b0, slot_admin_base};" \
  "assign admin_less = {1'b0, restart_time} - {1'b0, slot_oper_base};"
prove swap_check_partial_control swap_check_offset.sby FAIL

# LONG FRAME TERMS
# Configuration's long frame terms of the first and the last port against the count that the specification gives,
# formed from the port's present LEAD, unpreemptible time and hold advance. The control forms the terms of a LEAD
# write from the inverted value, which a write reaches within the bounded depth.
prove long_terms long_terms.sby PASS
change long_terms_control rtl/tas_config.sv tas_config.sv \
  "      terms_lead = word1_q[15:0];" \
  "      terms_lead = ~word1_q[15:0];"
prove long_terms_control long_terms.sby FAIL

# LOST RESETS
# The gate cycle offset of port 9 and the table's entry_valid bits, all without their reset at once. In a core
# reset cycle they reach no output, only registers cleared by the same reset and storage whose input is then
# zero whatever they hold, and each loads zero itself. The control asks the same with the reset released.
lost_reset() {
  local name=$1 core=$2 result
  {
    echo "read_verilog -sv -lib $PWD/$here/sram_box.v"
    echo "read_slang --top rebun_tas --ignore-assertions $PWD/tb/sg13g2_slgcp_1.v $(python3 -c "import json; print(' '.join('$PWD/' + f for f in json.load(open('design.json'))['files']))")"
    echo "script $PWD/$here/lost_reset.ys"
    echo "cd rebun_tas"
    echo "connect -port \$driver\$gen_port[9].gate_cycle.offset ALOAD 1'1"
    for p in 0 1 2 3 4 5 6 7 8 9; do
      for e in 0 1 2; do
        echo "connect -port \$driver\$active_table.entry_valid[$p][$e] ALOAD 1'1"
      done
    done
    echo "async2sync"
    echo "opt_clean"
    echo "rename gen_port[9].gate_cycle.offset_next offset_next"
    echo "rename active_table.next_valid next_valid"
    echo "rename swap_check.op swap_op"
    proofs="-prove offset_next 0 -prove next_valid 0 -prove swap_op 0"
    for p in 0 1 2 3 4 5 6 7 8 9; do
      for e in 0 1 2; do
        for g in window head; do
          echo "rename active_table.gen_port[$p].gen_entry[$e].${g}_gate.gate_cell.GATE ${g}_enable_${p}_${e}"
          proofs="$proofs -prove ${g}_enable_${p}_${e} 0"
        done
      done
      echo "rename pick.gen_port[$p].grant_gate.gate_cell.GATE grant_enable_$p"
      proofs="$proofs -prove grant_enable_$p 0"
    done
    echo "cd .."
    echo "sat -ignore_unknown_cells -seq 1 -set rst_n $core -set test_mode 0 $proofs"
  } > "$out/$name.ys"
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
  result=$(grep -q "SAT proof finished - no model found: SUCCESS" "$out/$name.log" && echo PASS || echo FAIL)
  if grep -q "^ERROR" "$out/$name.log" && ! grep -q "SAT proof finished - model found: FAIL" "$out/$name.log"; then
    result=ERROR
  fi
  echo "$result"
}

result=$(lost_reset lost_reset 0)
[ "$result" = PASS ] && echo "ok    lost_reset: PASS as expected" || { echo "WRONG lost_reset: $result where PASS was expected ($out/lost_reset.log)"; failures=$((failures + 1)); }
result=$(lost_reset lost_reset_control 1)
[ "$result" = FAIL ] && echo "ok    lost_reset_control: FAIL as expected" || { echo "WRONG lost_reset_control: $result where FAIL was expected ($out/lost_reset_control.log)"; failures=$((failures + 1)); }

if [ "$failures" -ne 0 ]; then
  echo "PROOFS FAIL ($failures)"
  exit 1
fi
# A proof that misses its expected result stands open only with a row of its own in signoff/pending.
if [ "$open" -ne 0 ]; then
  echo "PROOFS OPEN ($open listed in signoff/pending)"
  exit 0
fi
echo "PROOFS PASS"
