# COMMON
set design rebun_tas
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sdc_file constraints/rebun_tas.sdc
set flow_constraints flow/flow_constraints.tcl   ;# after the SDC in every stage that places or repairs
set shift_period 40.0                   ;# ns, both clocks in mode shift
set signal_layers {Metal2 Metal5}       ;# Metal1 is reached through cell pins only
set signal_top_layer Metal5
set supply_pin_layer TopMetal1

# PARASITICS
# Per-layer values fitted to OpenRCX on this block's first routed run; every stage that reads them counts the file.
set rc_script flow/rc.tcl
# The rules are nominal. The slow and fast SPEF scale every capacitance by the spread that sign-off extraction applies
# at its max and min corners, and so do the estimates.
set rcx_capacitance_scale {slow 1.12 fast 0.88}

# SYNTHESIS
set synth_period_ps 8333
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# FLOORPLAN
# The outline was fixed at RTL freeze from that netlist at 52% and 3:2, and stays when the netlist changes.
set die_size {2860.80 1916.46}          ;# um
set core_box {10.08 11.34 2850.72 1905.12}
set target_utilization 0.52             ;# checked on the placed database
set aspect_ratio 1.5                    ;# width over height
set row_site CoreSite
set keepout_size 150.0
set keepout_x_fraction 0.35
set keepout_y_fraction 0.60
set keepout_layers {Metal1 Metal2 Metal3}
# Every read bus, write bus, address and clock of a pair leaves its channel northward on Metal2 and Metal4, about
# 290 nets once hold repair splits the write bus at each SRAM. A 70 um channel has 290 such tracks before the
# router's adjustments, so the channel is widened until the adjusted tracks carry them.
set sram_channel 120.0
set sram_keepout_clearance 20.0
set sram_pair_gap 10.0                  ;# um between the back edges of neighbouring pairs
set sram_orientations {R90 MXR90}
# Rows stop 2 um from a strip's top and 3 um from its sides. With 2 um at the sides the first site of a channel row
# stood 2.10 to 2.22 um from the strip, which left 1.64 um of p-well between the SRAM's n-well and the cells', under
# the 1.8 um of NW.b1 (832 markers, one per n-well row along each channel side, in a sign-off DRC trial).
set sram_halo 2.0
set sram_halo_x 3.0
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Pins by interface: port pattern, edge, span along the edge as fractions
# West and east spans count from the top of the SRAM band, south pins go into the gap nearest the middle.
set pin_groups {
  {clk rst_n time_clk time_rst_n} north {0.45 0.55}
  {cfg_*}                         north {0.02 0.42}
  {time_ns*}                      north {0.58 0.98}
  {qm_*}                          west  {0.10 0.90}
  {gnt_*}                         east  {0.10 0.90}
  {scan_en test_mode scan_in* scan_out*} south {0.0 1.0}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# SCAN
set scan_max_length 1000
set scan_chains {clk 22 time_clk 1}
set scan_time_chain 22
set synchronizer_first_stage {*_sync.stage1_q* {*_reset_sync.stage_q*\[0*}}

# POWER GRID
# The grid is sized from the IR-drop budget of 36 mV per rail, of which this level keeps at most a third (12 mV) on
# the final layout, so that the chip's own grid can take the rest. The TopMetal1 pitch is a sixth of the SRAM pair
# pitch, the widest at which every channel and every strip's VDD! band keeps its own straps.
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 241.92           ;# VDD to VDD, 64 rows
set metal5_strap_offset 17.01           ;# strap centre, half a row above the fifth rail
set topmetal1_strap_width 2.2
set topmetal1_straps_per_sram_pair 6

# PLACEMENT
set place_density 0.62
set place_pad 1                         ;# sites each side in global placement
# With the padding the rows are 93% full, so the incremental placement's target density is raised to that and its
# first overflow estimate (0.098) already ended it at the default target of 0.1.
set spread_overflow 0.04

# Buffer trees that timing-driven placement keeps are built before its last iterations and not rebuilt after them.
# The reset tree of run L came out that way with leaf nets of 450 um for five loads, against 77 um for the scan
# enable tree that repair builds on the final placement. Placement therefore only weighs nets by its trial repairs,
# and repair after placement buffers every net.
set keep_resize_overflow 0.0

# Legalisation packs cells without padding, so that the padding of global placement stays free for the cells that
# repair, the clock tree and hold repair add later. With the same padding in every legalisation, the rows above the
# SRAM band were 90 to 100% full (padding counted, 200 um tiles) after the clock tree of run H, and its legalisation
# moved 9,239 cells more than 50 um, up to 655 um.
set legalize_pad 0

# Global placement leaves a few cells inside the blocked band beside the SRAMs, and port buffers of the south pins
# start there too. With no rows in the corners the nearest free row is up to 800 um above a south pin, beyond the
# legaliser's default reach.
set legalize_displacement {400 1000}    ;# um, x and y

# Inflating cells did not lower the share of overflowed tiles on this block, because its congestion is spread over
# the whole core. The routability loop therefore stops at its first estimate below this figure.
set routability_target 1.35

set setup_margin_place 0.0

# While placed timing misses by nanoseconds, setup repair follows the worst endpoint only. Repairing every
# failing endpoint took three times as long on this block for the same WNS and a worse TNS.
set repair_tns_percent 0

# SPREADING
# The spreading's target is the uniform density (0.89 with the padding), so a box whose nets pull cells in ends as
# full as the rest or fuller. After the clock tree of closure run V3 the east corner beside the band and its outer
# channel were the fullest part of the core: of the 100 um squares east of x = 2,400 um and south of y = 1,000 um,
# 5 read 98% or more and 21 read 90% or more (15 um2 counted for each register), against a core mean of 75%, and on
# closure run U's database the global route stage's legalisations moved cells there up to 314 um. Holding 15% of the
# sites beside the band empty during the spreading took the corner's placed squares from up to 102% to at most 90%
# (same count) and cost 0.72 ns of placed setup (closure run W2). The blockage goes before legalisation. Each box is
# in um (x1 y1 x2 y2, clipped to the core), with the percentage of its sites that cells may take.
set spread_limit_boxes {
  {2396 0 2860 796 85}
}

# CLOCK GATES
set clock_gate_master sg13g2_slgcp_1
set clock_gate_fanout 8                 ;# registers behind one gate copy, the Liberty fanout limit
set clock_gate_span 200.0               ;# um, largest side of the registers' box under one gate copy

# REPAIR
# Synthesis leaves many single-strength gates (a221oi_1, o21ai_1, nand4_1) that placement puts at the end of long
# wires. On the placed database of the retimed RTL such gates drove 0.1 pF with 1.6 to 2.3 ns slews and took 1.3 to
# 2.1 ns each on the worst paths. Liberty's own limit allows that, so the flow sets this one before every electrical
# repair. 4,804 pins were over 1.5 ns and 19,009 over 1.0 ns; at 1.0 ns the placement stage's electrical repair had
# not ended after 23 minutes (one thread), where it takes about two without the limit.
set data_max_slew 1.5                   ;# ns, slow corner
