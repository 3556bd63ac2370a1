// Rebun-TAS time-aware transmit scheduler for ten egress ports.
module rebun_tas
  import tas_pkg::*;
#(
  parameter int ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         time_clk,
  input  logic         time_rst_n,

  // QUEUE MANAGER
  output logic         qm_req_valid,
  input  logic         qm_req_ready,
  output logic [3:0]   qm_req_port,
  output logic [11:0]  qm_req_stream,
  input  logic         qm_rsp_valid,
  input  logic [13:0]  qm_rsp_length,
  input  logic         qm_rsp_preempt,
  input  logic         qm_rsp_empty,

  // GRANTS
  output logic [9:0]   gnt_valid,
  input  logic [9:0]   gnt_ready,
  input  logic [9:0]   gnt_pready,
  output logic [119:0] gnt_stream,
  output logic [9:0]   gnt_express,
  output logic [9:0]   gnt_hold,

  // CONFIGURATION
  input  logic [31:0]  cfg_in_tdata,
  input  logic         cfg_in_tvalid,
  input  logic         cfg_in_tlast,
  output logic         cfg_in_tready,
  output logic [31:0]  cfg_out_tdata,
  output logic         cfg_out_tvalid,
  output logic         cfg_out_tlast,
  input  logic         cfg_out_tready,

  // TIME
  input  logic [63:0]  time_ns,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  tas_reset_sync #(
    .STAGES (2)
  ) core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // TIME
  time_param_t time_param;
  logic [63:0] core_time;
  logic        time_valid;
  logic [25:0] port_core_low [PORTS];
  logic [PORTS-1:0] port_time_valid;

  tas_time_sync time_sync (
    .time_clk   (time_clk),
    .time_rst_n (time_rst_n),
    .time_ns    (time_ns),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .time_param (time_param),
    .core_time       (core_time),
    .time_valid      (time_valid),
    .port_core_low   (port_core_low),
    .port_time_valid (port_time_valid)
  );

  // CONFIGURATION
  list_t                 admin_list [PORTS];
  list_t                 oper_list [PORTS];
  logic [PORTS-1:0]      admin_enabled;
  logic [PORTS-1:0]      oper_enabled;
  logic [63:0]           change_time [PORTS];
  logic [PORTS-1:0]      swap_armed;
  logic [PORTS-1:0]      arm_late;
  port_param_t           param [PORTS];
  logic [PORTS-1:0]      rate_written;
  logic [PORTS-1:0]      swap_take;
  logic [63:0]           swap_boundary [PORTS];
  logic [PORTS-1:0]      swap_decided;
  logic [PORTS-1:0]      swap_late;
  list_event_t           walk_event [PORTS];
  list_event_t           list_event [PORTS];
  logic                  qm_protocol;
  logic                  cal_req;
  logic                  cal_write;
  logic [CAL_ADDR_W-1:0] cal_addr;
  logic [63:0]           cal_wdata;
  logic                  cal_rvalid;
  logic [63:0]           cal_rdata;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      list_event[p] = walk_event[p];
      list_event[p].swap_late = swap_late[p];
    end
  end

  tas_config #(
    .ENTRIES (ENTRIES)
  ) config_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .admin_list     (admin_list),
    .oper_list      (oper_list),
    .admin_enabled  (admin_enabled),
    .oper_enabled   (oper_enabled),
    .change_time    (change_time),
    .swap_armed     (swap_armed),
    .arm_late       (arm_late),
    .param          (param),
    .rate_written   (rate_written),
    .time_param     (time_param),
    .swap_take      (swap_take),
    .swap_boundary  (swap_boundary),
    .swap_decided   (swap_decided),
    .list_event     (list_event),
    .qm_protocol    (qm_protocol),
    .time_valid     (time_valid),
    .core_time      (core_time),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_addr       (cal_addr),
    .cal_wdata      (cal_wdata),
    .cal_rvalid     (cal_rvalid),
    .cal_rdata      (cal_rdata)
  );

  // CALENDAR
  logic                  walk_req;
  logic [CAL_ADDR_W-1:0] walk_addr;
  logic                  walk_grant;
  logic [63:0]           walk_rdata;

  tas_calendar calendar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cal_req    (cal_req),
    .cal_write  (cal_write),
    .cal_addr   (cal_addr),
    .cal_wdata  (cal_wdata),
    .cal_rvalid (cal_rvalid),
    .cal_rdata  (cal_rdata),
    .walk_req   (walk_req),
    .walk_addr  (walk_addr),
    .walk_grant (walk_grant),
    .walk_rdata (walk_rdata)
  );

  // GATE CYCLES
  logic [2:0]       need [PORTS];
  logic [PORTS-1:0] check_valid;
  logic [2:0]       check_op;
  logic             change_not_after;
  logic             change_in_cycle;
  logic             change_due;
  logic             start_near;
  logic             start_soon;
  logic [63:0]      check_value;
  logic [PORTS-1:0] next_request;
  logic [PORTS-1:0] divide_done;
  logic             divide_use_base;
  logic [23:0]      divide_delta;
  logic [24:0]      offset [PORTS];
  logic [24:0]      next_offset [PORTS];
  logic [PORTS-1:0] tag;
  logic [PORTS-1:0] running;
  logic [PORTS-1:0] wrap;
  logic [PORTS-1:0] next_tag;
  logic [PORTS-1:0] next_running;
  logic [PORTS-1:0] next_wrap;
  logic [PORTS-1:0] restart;
  logic [PORTS-1:0] flush;
  logic [PORTS-1:0] stage_next;
  logic [PORTS-1:0] next_decided;
  logic [PORTS-1:0] next_take;
  logic [PORTS-1:0] walk_hold;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    tas_gate_cycle gate_cycle (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .core_low         (port_core_low[p]),
      .time_valid       (port_time_valid[p]),
      .oper_cycle       (oper_list[p].cycle_time),
      .oper_enabled     (oper_enabled[p]),
      .admin_cycle      (admin_list[p].cycle_time),
      .admin_enabled    (admin_enabled[p]),
      .base_low         (oper_list[p].base_time[25:0]),
      .admin_base_low   (admin_list[p].base_time[25:0]),
      .swap_armed       (swap_armed[p]),
      .arm_late         (arm_late[p]),
      .need             (need[p]),
      .check_valid      (check_valid[p]),
      .check_op         (check_op),
      .change_not_after (change_not_after),
      .change_in_cycle  (change_in_cycle),
      .change_due       (change_due),
      .start_near       (start_near),
      .start_soon       (start_soon),
      .value            (check_value),
      .next_request     (next_request[p]),
      .divide_done      (divide_done[p]),
      .divide_use_base  (divide_use_base),
      .divide_delta     (divide_delta),
      .offset           (offset[p]),
      .next_offset      (next_offset[p]),
      .tag              (tag[p]),
      .running          (running[p]),
      .wrap             (wrap[p]),
      .next_tag         (next_tag[p]),
      .next_running     (next_running[p]),
      .next_wrap        (next_wrap[p]),
      .restart          (restart[p]),
      .flush            (flush[p]),
      .stage_next       (stage_next[p]),
      .next_decided     (next_decided[p]),
      .next_take        (next_take[p]),
      .walk_hold        (walk_hold[p]),
      .swap_take        (swap_take[p]),
      .swap_boundary    (swap_boundary[p]),
      .swap_decided     (swap_decided[p]),
      .swap_late        (swap_late[p])
    );
  end

  // SHARED CHECK AND DIVIDER
  logic        divide_idle;
  logic        divide_load;
  logic [3:0]  divide_port;
  logic [64:0] dividend;
  logic [23:0] divisor;

  tas_swap_check swap_check (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_time        (core_time),
    .time_valid       (time_valid),
    .change_time      (change_time),
    .admin_list       (admin_list),
    .oper_list        (oper_list),
    .need             (need),
    .next_offset      (next_offset),
    .next_running     (next_running),
    .next_decided     (next_decided),
    .next_request     (next_request),
    .check_valid      (check_valid),
    .check_op         (check_op),
    .change_not_after (change_not_after),
    .change_in_cycle  (change_in_cycle),
    .change_due       (change_due),
    .start_near       (start_near),
    .start_soon       (start_soon),
    .value            (check_value),
    .divide_idle      (divide_idle),
    .divide_load      (divide_load),
    .divide_port      (divide_port),
    .dividend         (dividend),
    .divisor          (divisor)
  );

  tas_start_divider start_divider (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .time_valid    (time_valid),
    .idle          (divide_idle),
    .load          (divide_load),
    .load_port     (divide_port),
    .load_dividend (dividend),
    .load_divisor  (divisor),
    .done          (divide_done),
    .use_base      (divide_use_base),
    .delta         (divide_delta)
  );

  // WALKER
  logic [PORTS-1:0]   view_select;
  logic [ENTRIES-1:0] view_valid;
  logic [ENTRIES-1:0] view_staged;
  logic [ENTRIES-1:0] view_moved;
  logic [ENTRIES-1:0] view_window_tag;
  logic [ENTRIES-1:0] view_staged_tag;
  logic [23:0]        view_window_close [ENTRIES];
  logic [23:0]        view_staged_close [ENTRIES];
  logic               write_valid;
  logic [3:0]         write_port;
  logic [ENTRY_W-1:0] write_entry;
  logic               write_tag;
  logic [23:0]        write_open;
  logic [23:0]        write_close;
  logic [11:0]        write_stream;
  logic [2:0]         write_prio;
  logic [PORTS-1:0]   table_flush;

  tas_walker #(
    .ENTRIES (ENTRIES)
  ) walker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .oper_list         (oper_list),
    .admin_list        (admin_list),
    .time_valid        (time_valid),
    .next_offset       (next_offset),
    .next_tag          (next_tag),
    .next_running      (next_running),
    .next_wrap         (next_wrap),
    .wrap              (wrap),
    .restart           (restart),
    .flush             (flush),
    .stage_next        (stage_next),
    .next_decided      (next_decided),
    .next_take         (next_take),
    .walk_hold         (walk_hold),
    .walk_req          (walk_req),
    .walk_addr         (walk_addr),
    .walk_grant        (walk_grant),
    .walk_rdata        (walk_rdata),
    .view_select       (view_select),
    .view_valid        (view_valid),
    .view_staged       (view_staged),
    .view_moved        (view_moved),
    .view_window_tag   (view_window_tag),
    .view_staged_tag   (view_staged_tag),
    .view_window_close (view_window_close),
    .view_staged_close (view_staged_close),
    .write_valid       (write_valid),
    .write_port        (write_port),
    .write_entry       (write_entry),
    .write_tag         (write_tag),
    .write_open        (write_open),
    .write_close       (write_close),
    .write_stream      (write_stream),
    .write_prio        (write_prio),
    .list_event        (walk_event)
  );

  // ACTIVE TABLE
  logic [3:0]         fetch_port;
  logic [ENTRIES-1:0] fetch_live;
  logic [ENTRIES-1:0] fetch_next;
  logic [ENTRIES-1:0] fetch_cached;
  logic [11:0]        fetch_stream [ENTRIES];
  logic [1:0]         fetch_generation [ENTRIES];
  logic [PORTS-1:0]   turn_select;
  logic [ENTRIES-1:0] turn_valid;
  logic [ENTRIES-1:0] turn_moved;
  logic [ENTRIES-1:0] turn_cached;
  logic [23:0]        late_staged_close [ENTRIES];
  logic [ENTRIES-1:0] early_empty;
  logic [ENTRIES-1:0] early_preempt;
  logic [ENTRIES-1:0] early_long;
  logic [22:0]        early_full [ENTRIES];
  logic [ENTRIES-1:0] early_load;
  logic [11:0]        early_window_stream [ENTRIES];
  logic [2:0]         early_window_prio [ENTRIES];
  logic [23:0]        early_window_open [ENTRIES];
  logic [23:0]        early_window_close [ENTRIES];
  logic [1:0]         early_window_generation [ENTRIES];
  logic [11:0]        early_staged_stream [ENTRIES];
  logic [2:0]         early_staged_prio [ENTRIES];
  logic [23:0]        early_staged_open [ENTRIES];
  logic [23:0]        early_staged_close [ENTRIES];
  logic [PORTS-1:0]   check_select;
  logic [ENTRIES-1:0] check_live;
  logic [3:0]         early_port;
  logic [3:0]         lookahead_port;
  logic               head_write;
  logic [3:0]         head_port;
  logic [ENTRY_W-1:0] head_entry;
  logic [1:0]         head_generation;
  logic               head_empty;
  logic               head_preempt;
  logic               head_long;
  logic [22:0]        head_full;
  logic [13:0]        head_length;
  logic               take_valid;
  logic [3:0]         take_port;
  logic [11:0]        take_stream;
  logic               take_express;
  logic [ENTRIES-1:0] take_mask;
  logic [ENTRIES-1:0] take_entry;
  logic [13:0]        take_length;

  // A restart empties the table as a loss of time does.
  assign table_flush = flush | restart;

  tas_active_table #(
    .ENTRIES (ENTRIES)
  ) active_table (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .offset                  (offset),
    .tag                     (tag),
    .running                 (running),
    .wrap                    (wrap),
    .flush                   (table_flush),
    .write_valid             (write_valid),
    .write_port              (write_port),
    .write_entry             (write_entry),
    .write_tag               (write_tag),
    .write_open              (write_open),
    .write_close             (write_close),
    .write_stream            (write_stream),
    .write_prio              (write_prio),
    .head_write              (head_write),
    .head_port               (head_port),
    .head_entry              (head_entry),
    .head_generation         (head_generation),
    .head_empty_in           (head_empty),
    .head_preempt_in         (head_preempt),
    .head_long_in            (head_long),
    .head_full_in            (head_full),
    .head_length_in          (head_length),
    .clear_valid             (take_valid),
    .clear_port              (take_port),
    .clear_mask              (take_mask),
    .drop_heads              (rate_written),
    .take_entry              (take_entry),
    .take_length             (take_length),
    .view_select             (view_select),
    .view_valid              (view_valid),
    .view_staged             (view_staged),
    .view_moved              (view_moved),
    .view_window_tag         (view_window_tag),
    .view_staged_tag         (view_staged_tag),
    .view_window_close       (view_window_close),
    .view_staged_close       (view_staged_close),
    .fetch_port              (fetch_port),
    .fetch_live              (fetch_live),
    .fetch_next              (fetch_next),
    .fetch_cached            (fetch_cached),
    .fetch_stream            (fetch_stream),
    .fetch_generation        (fetch_generation),
    .early_port              (early_port),
    .turn_port               (lookahead_port),
    .turn_select             (turn_select),
    .turn_valid              (turn_valid),
    .turn_moved              (turn_moved),
    .turn_cached             (turn_cached),
    .late_staged_close       (late_staged_close),
    .early_empty             (early_empty),
    .early_preempt           (early_preempt),
    .early_long              (early_long),
    .early_full              (early_full),
    .early_load              (early_load),
    .early_window_stream     (early_window_stream),
    .early_window_prio       (early_window_prio),
    .early_window_open       (early_window_open),
    .early_window_close      (early_window_close),
    .early_window_generation (early_window_generation),
    .early_staged_stream     (early_staged_stream),
    .early_staged_prio       (early_staged_prio),
    .early_staged_open       (early_staged_open),
    .early_staged_close      (early_staged_close),
    .check_select            (check_select),
    .check_live              (check_live)
  );

  // LOOKAHEAD FETCH
  logic [11:0]        pending_express_stream [PORTS];
  logic [11:0]        pending_preempt_stream [PORTS];
  logic [PORTS-1:0]   pending_express_held;
  logic [PORTS-1:0]   pending_preempt_held;
  logic               tag_turn;
  logic               tag_request;
  logic [3:0]         tag_port;
  logic [ENTRY_W-1:0] tag_entry;
  logic [1:0]         tag_generation;

  tas_fetch #(
    .ENTRIES (ENTRIES)
  ) fetch (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .qm_req_valid           (qm_req_valid),
    .qm_req_ready           (qm_req_ready),
    .qm_req_port            (qm_req_port),
    .qm_req_stream          (qm_req_stream),
    .fetch_port             (fetch_port),
    .fetch_live             (fetch_live),
    .fetch_next             (fetch_next),
    .fetch_cached           (fetch_cached),
    .fetch_stream           (fetch_stream),
    .fetch_generation       (fetch_generation),
    .param                  (param),
    .take_valid             (take_valid),
    .take_port              (take_port),
    .take_stream            (take_stream),
    .take_express           (take_express),
    .pending_express_stream (pending_express_stream),
    .pending_preempt_stream (pending_preempt_stream),
    .pending_express_held   (pending_express_held),
    .pending_preempt_held   (pending_preempt_held),
    .early_port             (early_port),
    .lookahead_port         (lookahead_port),
    .tag_turn               (tag_turn),
    .tag_request            (tag_request),
    .tag_port               (tag_port),
    .tag_entry              (tag_entry),
    .tag_generation         (tag_generation)
  );

  // CHECK
  logic               tag_reply;
  logic               check_turn;
  logic [3:0]         check_port;
  logic [ENTRY_W-1:0] check_entry;
  logic [1:0]         check_generation;
  logic               check_empty;
  logic               check_preempt;
  logic               check_long;
  logic [22:0]        check_full;
  logic [13:0]        check_length;

  tas_check #(
    .ENTRIES (ENTRIES)
  ) check (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .qm_rsp_valid     (qm_rsp_valid),
    .qm_rsp_length    (qm_rsp_length),
    .qm_rsp_preempt   (qm_rsp_preempt),
    .qm_rsp_empty     (qm_rsp_empty),
    .param            (param),
    .lookahead_port   (lookahead_port),
    .tag_turn         (tag_turn),
    .tag_request      (tag_request),
    .tag_port         (tag_port),
    .tag_entry        (tag_entry),
    .tag_generation   (tag_generation),
    .tag_reply        (tag_reply),
    .check_turn       (check_turn),
    .check_port       (check_port),
    .check_entry      (check_entry),
    .check_generation (check_generation),
    .check_empty      (check_empty),
    .check_preempt    (check_preempt),
    .check_long       (check_long),
    .check_full       (check_full),
    .check_length     (check_length),
    .qm_protocol      (qm_protocol)
  );

  // PICK
  tas_pick #(
    .ENTRIES (ENTRIES)
  ) pick (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .gnt_valid               (gnt_valid),
    .gnt_ready               (gnt_ready),
    .gnt_pready              (gnt_pready),
    .gnt_stream              (gnt_stream),
    .gnt_express             (gnt_express),
    .gnt_hold                (gnt_hold),
    .check_turn              (check_turn),
    .check_port              (check_port),
    .check_entry             (check_entry),
    .check_generation        (check_generation),
    .check_empty             (check_empty),
    .check_preempt           (check_preempt),
    .check_long              (check_long),
    .check_full              (check_full),
    .check_length            (check_length),
    .param                   (param),
    .oper_enabled            (oper_enabled),
    .next_offset             (next_offset),
    .running                 (running),
    .pending_express_held    (pending_express_held),
    .pending_express_stream  (pending_express_stream),
    .pending_preempt_held    (pending_preempt_held),
    .pending_preempt_stream  (pending_preempt_stream),
    .request_port            (qm_req_port),
    .lookahead_port          (lookahead_port),
    .tag_turn                (tag_turn),
    .tag_reply               (tag_reply),
    .tag_entry               (tag_entry),
    .tag_generation          (tag_generation),
    .turn_select             (turn_select),
    .turn_valid              (turn_valid),
    .turn_moved              (turn_moved),
    .turn_cached             (turn_cached),
    .late_staged_close       (late_staged_close),
    .early_empty             (early_empty),
    .early_preempt           (early_preempt),
    .early_long              (early_long),
    .early_full              (early_full),
    .early_load              (early_load),
    .early_window_stream     (early_window_stream),
    .early_window_prio       (early_window_prio),
    .early_window_open       (early_window_open),
    .early_window_close      (early_window_close),
    .early_window_generation (early_window_generation),
    .early_staged_stream     (early_staged_stream),
    .early_staged_prio       (early_staged_prio),
    .early_staged_open       (early_staged_open),
    .early_staged_close      (early_staged_close),
    .check_select            (check_select),
    .check_live              (check_live),
    .head_write              (head_write),
    .head_port               (head_port),
    .head_entry              (head_entry),
    .head_generation         (head_generation),
    .head_empty              (head_empty),
    .head_preempt            (head_preempt),
    .head_long               (head_long),
    .head_full               (head_full),
    .head_length             (head_length),
    .take_valid              (take_valid),
    .take_port               (take_port),
    .take_stream             (take_stream),
    .take_express            (take_express),
    .take_mask               (take_mask),
    .take_entry              (take_entry),
    .take_length             (take_length)
  );

endmodule
