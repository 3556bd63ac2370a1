proc
flatten
opt_clean

# REACH WITHIN ONE CYCLE
select -set offset w:gen_port\[9\].gate_cycle.offset %co*:-$aldff,$dff,$dlatch[Q]
select -set valid w:active_table.entry_valid %co*:-$aldff,$dff,$dlatch[Q]
select -set enables w:*.window_gate.gate_cell.enable w:*.head_gate.gate_cell.enable w:*.grant_gate.gate_cell.enable
select -set reset w:core_rst_n %a
select -assert-count 1 w:gen_port\[9\].gate_cycle.offset
select -assert-count 1 w:active_table.entry_valid
select -assert-count 70 @enables
select -assert-min 2 @reset
select -assert-min 1 @offset t:$aldff %i
select -assert-min 1 @valid t:$aldff %i

# No output port is reached without a register in between.
select -assert-none @offset o:* %i
select -assert-none @valid o:* %i

# Storage without a reset that is reached is a clock gate latch of the table or the pick, or the swap
# check's addend.
select -assert-none @offset t:$dff t:$dlatch %u %i %co1:+$dff,$dlatch[Q] w:* %i @enables w:swap_check.addend_q %u %d
select -assert-none @valid t:$dff t:$dlatch %u %i %co1:+$dff,$dlatch[Q] w:* %i @enables %d

# Registers with a reset that are reached are cleared by the core reset.
select -assert-none @offset t:$aldff %i %x:+[ALOAD] w:* %i @reset %d
select -assert-none @valid t:$aldff %i %x:+[ALOAD] w:* %i @reset %d
