// Configuration packets, per-port and global registers, and calendar access.
module tas_config #(
  parameter int ENTRIES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [31:0]                 cfg_in_tdata,
  input  logic                        cfg_in_tvalid,
  input  logic                        cfg_in_tlast,
  output logic                        cfg_in_tready,
  output logic [31:0]                 cfg_out_tdata,
  output logic                        cfg_out_tvalid,
  output logic                        cfg_out_tlast,
  input  logic                        cfg_out_tready,
  output tas_pkg::list_t              admin_list    [tas_pkg::PORTS],
  output tas_pkg::list_t              oper_list     [tas_pkg::PORTS],
  output logic [tas_pkg::PORTS-1:0]   admin_enabled,   // administrative cycle time not zero
  output logic [tas_pkg::PORTS-1:0]   oper_enabled,    // operating cycle time not zero
  output logic [63:0]                 change_time   [tas_pkg::PORTS],
  output logic [tas_pkg::PORTS-1:0]   swap_armed,
  output logic [tas_pkg::PORTS-1:0]   arm_late,        // lateness of the arm, judged in its first cycles
  output tas_pkg::port_param_t        param         [tas_pkg::PORTS],
  output logic [tas_pkg::PORTS-1:0]   rate_written,    // second cycle after a rate, overhead or fragment size write
  output tas_pkg::time_param_t        time_param,
  input  logic [tas_pkg::PORTS-1:0]   swap_take,
  input  logic [63:0]                 swap_boundary [tas_pkg::PORTS],
  input  logic [tas_pkg::PORTS-1:0]   swap_decided,
  input  tas_pkg::list_event_t        list_event    [tas_pkg::PORTS],
  input  logic                        qm_protocol,
  input  logic                        time_valid,
  input  logic [63:0]                 core_time,
  output logic                        cal_req,
  output logic                        cal_write,
  output logic [11:0]                 cal_addr,
  output logic [63:0]                 cal_wdata,
  input  logic                        cal_rvalid,
  input  logic [63:0]                 cal_rdata
);

  localparam int PORTS = tas_pkg::PORTS;
  localparam int LIST_WORDS = 2048;

  // opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CAL_WRITE = 4'd3;
  localparam logic [3:0] OP_CAL_READ = 4'd4;

  // status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ST_BAD_LENGTH = 4'd2;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] ST_ARMED = 4'd4;
  localparam logic [3:0] ST_LIVE_LIST = 4'd5;
  localparam logic [3:0] ST_BAD_VALUE = 4'd6;

  // per-port register indexes
  localparam logic [4:0] R_ADMIN_BASE = 5'h00;
  localparam logic [4:0] R_ADMIN_LENGTH = 5'h01;
  localparam logic [4:0] R_ADMIN_CYCLE_TIME = 5'h02;
  localparam logic [4:0] R_ADMIN_BASE_TIME_LO = 5'h03;
  localparam logic [4:0] R_ADMIN_BASE_TIME_HI = 5'h04;
  localparam logic [4:0] R_CHANGE_TIME_LO = 5'h05;
  localparam logic [4:0] R_CHANGE_TIME_HI = 5'h06;
  localparam logic [4:0] R_SWAP_CONTROL = 5'h07;
  localparam logic [4:0] R_OPER_BASE = 5'h08;
  localparam logic [4:0] R_OPER_LENGTH = 5'h09;
  localparam logic [4:0] R_OPER_CYCLE_TIME = 5'h0A;
  localparam logic [4:0] R_OPER_BASE_TIME_LO = 5'h0B;
  localparam logic [4:0] R_OPER_BASE_TIME_HI = 5'h0C;
  localparam logic [4:0] R_SWAP_BOUNDARY_LO = 5'h0D;
  localparam logic [4:0] R_SWAP_BOUNDARY_HI = 5'h0E;
  localparam logic [4:0] R_STATUS = 5'h10;
  localparam logic [4:0] R_ERROR_COUNT = 5'h11;
  localparam logic [4:0] R_OVERHEAD = 5'h12;
  localparam logic [4:0] R_RATE = 5'h13;
  localparam logic [4:0] R_ADD_FRAG_SIZE = 5'h14;
  localparam logic [4:0] R_LEAD = 5'h15;
  localparam logic [4:0] R_HEAD_DELAY = 5'h16;
  localparam logic [4:0] R_HOLD_DELAY = 5'h17;
  localparam logic [4:0] R_OVERHEAD_TIME = 5'h18;
  localparam logic [4:0] R_UNPREEMPTIBLE_TIME = 5'h19;

  // global register indexes
  localparam logic [4:0] G_CAPABILITY = 5'h00;
  localparam logic [4:0] G_TIME_INCREMENT = 5'h01;
  localparam logic [4:0] G_TIME_STEP_BOUND = 5'h02;
  localparam logic [4:0] G_TIME_SAMPLE_DELAY = 5'h03;
  localparam logic [4:0] G_GLOBAL_STATUS = 5'h04;
  localparam logic [4:0] G_TIME_LO = 5'h05;
  localparam logic [4:0] G_TIME_HI = 5'h06;

  localparam logic [3:0] GLOBAL_PORT = 4'd15;

  // reset values
  localparam logic [7:0] OVERHEAD_RESET = 8'd20;
  localparam logic [7:0] RATE_RESET = 8'd8;
  localparam logic [15:0] LEAD_RESET = 16'd64;
  localparam logic [7:0] HEAD_DELAY_RESET = 8'd24;
  localparam logic [15:0] HOLD_DELAY_RESET = 16'd64;
  localparam logic [8:0] UNPREEMPTIBLE_BASE = 9'd123;
  localparam logic [15:0] OVERHEAD_TIME_RESET = 16'(OVERHEAD_RESET * RATE_RESET);
  localparam logic [17:0] UNPREEMPTIBLE_TIME_RESET = 18'((18'(UNPREEMPTIBLE_BASE) + 18'(OVERHEAD_RESET)) * 18'(RATE_RESET));
  localparam logic [17:0] HOLD_ADVANCE_RESET = 18'(UNPREEMPTIBLE_TIME_RESET + 18'(HOLD_DELAY_RESET));
  localparam logic [31:0] INCREMENT_RESET = 32'h0855_5555;
  localparam logic [23:0] STEP_BOUND_RESET = 24'd1000;
  localparam logic [15:0] SAMPLE_DELAY_RESET = 16'd40;
  localparam logic [31:0] CAPABILITY = {20'd0, 4'(PORTS), 4'd0, 4'(ENTRIES)};

  // LONG FRAME TERMS
  // LEAD plus the unpreemptible time, the long frame count, the count plus LEAD and the
  // count plus both, in that order. A long preemptable frame counts the lesser of its whole
  // time and the larger of the unpreemptible time and the hold advance plus one less LEAD.
  function automatic logic [77:0] long_terms(input logic [15:0] lead, input logic [17:0] unpreemptible,
                                             input logic [17:0] hold_advance);
    logic [18:0] lead_unpreemptible;
    logic [18:0] count;
    logic [19:0] count_lead;
    logic [19:0] count_wire;
    lead_unpreemptible = {3'd0, lead} + {1'b0, unpreemptible};
    if ({1'b0, hold_advance} >= lead_unpreemptible) begin
      count = {1'b0, hold_advance} + 19'd1 - {3'd0, lead};
      count_lead = {2'd0, hold_advance} + 20'd1;
      count_wire = {2'd0, hold_advance} + 20'd1 + {2'd0, unpreemptible};
    end else begin
      count = {1'b0, unpreemptible};
      count_lead = {1'b0, lead_unpreemptible};
      count_wire = {1'b0, lead_unpreemptible} + {2'd0, unpreemptible};
    end
    return {lead_unpreemptible, count, count_lead, count_wire};
  endfunction

  localparam logic [77:0] LONG_TERMS_RESET = long_terms(LEAD_RESET, UNPREEMPTIBLE_TIME_RESET, HOLD_ADVANCE_RESET);

  typedef enum logic [3:0] {
    S_RECEIVE,
    S_DECODE,
    S_SEQUENCE,
    S_MULTIPLY,
    S_JUDGE,
    S_COMMIT,
    S_SETTLE,
    S_CAL_WAIT,
    S_RESPOND,
    S_DRAIN
  } state_t;

  // read sequences ahead of the judgement
  typedef enum logic [1:0] {
    SEQ_LISTS,   // every port's lists against a calendar write
    SEQ_ARM,     // admin list of the port being armed
    SEQ_DERIVE   // rate terms of the port being written
  } sequence_t;

  // every per-port register as it reads
  typedef struct packed {
    logic [11:0]    admin_base;
    logic [11:0]    admin_length;
    logic [23:0]    admin_cycle;
    logic [31:0]    admin_time_lo;
    logic [31:0]    admin_time_hi;
    logic [31:0]    change_lo;
    logic [31:0]    change_hi;
    logic [1:0]     swap_control;
    tas_pkg::list_t oper;
    logic [63:0]    boundary;
    logic [3:0]     flags;
    logic [15:0]    error_count;
    logic [7:0]     overhead;
    logic [7:0]     rate;
    logic [1:0]     add_frag;
    logic [15:0]    lead;
    logic [7:0]     head_delay;
    logic [15:0]    hold_delay;
    logic [15:0]    overhead_time;
    logic [17:0]    unpreemptible;
  } port_view_t;

  state_t      state_q;
  sequence_t   sequence_q;

  // CLOCK GATES
  // Every gate is held open in test mode and during reset. A gated register then takes
  // its reset value even when the reset has no falling edge, as at time zero in simulation.
  logic gate_open;

  assign gate_open = test_mode || !rst_n;

  // INPUT PINS
  logic [31:0] in_data_q;
  logic        in_valid_q;
  logic        in_last_q;
  logic        in_ready_was_q;
  logic        beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
    end else begin
      in_data_q <= cfg_in_tdata;
      in_valid_q <= cfg_in_tvalid;
      in_last_q <= cfg_in_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_was_q <= 1'b0;
    end else begin
      in_ready_was_q <= cfg_in_tready;
    end
  end

  assign beat = in_valid_q && in_ready_was_q;

  // COMMAND WORDS
  logic [15:0] header_q;       // opcode, port and tag
  logic [11:0] address_q;
  logic [31:0] word1_q;
  logic [31:0] word2_q;
  logic [2:0]  word_count_q;   // saturates at 4
  logic        receive_beat;
  logic        header_clk;
  logic        word1_clk;
  logic        word2_clk;

  assign receive_beat = state_q == S_RECEIVE && beat;

  tas_clock_gate header_gate (
    .clk       (clk),
    .enable    (receive_beat && word_count_q == 3'd0),
    .test_en   (gate_open),
    .gated_clk (header_clk)
  );

  tas_clock_gate word1_gate (
    .clk       (clk),
    .enable    (receive_beat && word_count_q == 3'd1),
    .test_en   (gate_open),
    .gated_clk (word1_clk)
  );

  tas_clock_gate word2_gate (
    .clk       (clk),
    .enable    (receive_beat && word_count_q == 3'd2),
    .test_en   (gate_open),
    .gated_clk (word2_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
      address_q <= '0;
    end else begin
      header_q <= in_data_q[31:16];
      address_q <= in_data_q[11:0];
    end
  end

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_q <= '0;
    end else begin
      word1_q <= in_data_q;
    end
  end

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) begin
      word2_q <= '0;
    end else begin
      word2_q <= in_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (receive_beat && word_count_q != 3'd4) begin
      word_count_q <= word_count_q + 1'b1;
    end else if (state_q == S_DRAIN) begin
      word_count_q <= '0;
    end
  end

  // HEADER FIELDS
  logic [3:0]  opcode;
  logic [3:0]  command_port;
  logic [4:0]  index;
  logic        global_access;
  logic        register_command;

  assign opcode = header_q[15:12];
  assign command_port = header_q[11:8];
  assign index = address_q[4:0];
  assign global_access = command_port == GLOBAL_PORT;
  assign register_command = opcode == OP_WRITE || opcode == OP_READ;

  // DECODE
  logic [2:0] expected_words;
  logic       known_opcode;
  logic       port_exists;
  logic       register_exists;
  logic       register_writable;
  logic       arm_request;
  logic       admin_write;
  logic       parameter_write;
  logic       value_bad;

  always_comb begin
    known_opcode = opcode == OP_WRITE || opcode == OP_READ || opcode == OP_CAL_WRITE || opcode == OP_CAL_READ;
    case (opcode)
      OP_WRITE: expected_words = 3'd2;
      OP_CAL_WRITE: expected_words = 3'd3;
      default: expected_words = 3'd1;
    endcase
  end

  always_comb begin
    port_exists = global_access || command_port < 4'(PORTS);
    register_exists = 1'b0;
    register_writable = 1'b0;
    if (address_q[11:5] == '0) begin
      if (global_access) begin
        register_exists = index <= G_TIME_HI;
        register_writable = index >= G_TIME_INCREMENT && index <= G_GLOBAL_STATUS;
      end else begin
        register_exists = index <= R_UNPREEMPTIBLE_TIME && index != 5'h0F;
        register_writable = index <= R_SWAP_CONTROL || (index >= R_STATUS && index <= R_HOLD_DELAY);
      end
    end
  end

  assign arm_request = !global_access && index == R_SWAP_CONTROL && word1_q[0];
  assign admin_write = !global_access && (index <= R_CHANGE_TIME_HI || arm_request);
  assign parameter_write = !global_access && (index == R_OVERHEAD || index == R_RATE || index == R_ADD_FRAG_SIZE ||
                                              index == R_HOLD_DELAY);

  always_comb begin
    value_bad = 1'b0;
    if (!global_access) begin
      case (index)
        R_ADMIN_LENGTH: value_bad = word1_q[11:0] > 12'(LIST_WORDS);
        R_ADMIN_CYCLE_TIME: value_bad = word1_q[23:0] != '0 && word1_q[23:0] < 24'(tas_pkg::MIN_CYCLE_NS);
        R_RATE: value_bad = word1_q[7:0] == '0;
        default: value_bad = 1'b0;
      endcase
    end
  end

  logic bad_opcode_q;
  logic bad_length_q;
  logic bad_address_q;
  logic bad_value_q;
  logic admin_write_q;
  logic commit_write_q;
  logic arm_q;
  logic parameter_write_q;
  logic decode_clk;

  tas_clock_gate decode_gate (
    .clk       (clk),
    .enable    (state_q == S_DECODE),
    .test_en   (gate_open),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_opcode_q <= 1'b0;
      bad_length_q <= 1'b0;
      bad_address_q <= 1'b0;
      bad_value_q <= 1'b0;
      admin_write_q <= 1'b0;
      commit_write_q <= 1'b0;
      arm_q <= 1'b0;
      parameter_write_q <= 1'b0;
    end else begin
      bad_opcode_q <= !known_opcode;
      bad_length_q <= known_opcode && word_count_q != expected_words;
      bad_address_q <= register_command && (!port_exists || !register_exists ||
                                            (opcode == OP_WRITE && !register_writable));
      bad_value_q <= opcode == OP_WRITE && value_bad;
      admin_write_q <= opcode == OP_WRITE && admin_write;
      commit_write_q <= opcode == OP_WRITE;
      arm_q <= opcode == OP_WRITE && arm_request;
      parameter_write_q <= opcode == OP_WRITE && parameter_write;
    end
  end

  // Only commands that can still pass need the read sequence.
  logic clean_so_far;

  assign clean_so_far = known_opcode && word_count_q == expected_words &&
                        !(register_command && (!port_exists || !register_exists ||
                                               (opcode == OP_WRITE && !register_writable)));

  // REGISTER STATE
  logic [PORTS-1:0]   armed_q;
  logic [31:0]        increment_q;
  logic [23:0]        step_bound_q;
  logic [15:0]        sample_delay_q;
  logic               qm_protocol_flag_q;
  logic [31:0]        time_hi_q;

  // READ SELECT
  // The read multiplexer takes its select from these registers only. They follow the
  // read sequence while it runs and hold the command's port and index otherwise. A
  // register read takes them from the decode cycle on, one cycle ahead of its judgement,
  // so that its word has passed the first read stage by the commit.
  logic [3:0]       read_port_q;
  logic [3:0]       read_port_next;
  logic [PORTS-1:0] read_port_select_q;   // one-hot copy of read_port_q
  logic [4:0]       read_index_q;
  logic [4:0]       read_index_next;
  logic             read_global_q;
  logic             sequence_issuing_q;
  logic             sequence_last;
  logic [1:0]       sequence_item_q;
  logic [1:0]       next_item;
  logic [4:0]       next_index;

  assign next_item = sequence_item_q + 1'b1;

  always_comb begin
    case (sequence_q)
      SEQ_DERIVE: begin
        case (next_item)
          2'd0: next_index = R_OVERHEAD;
          2'd1: next_index = R_RATE;
          2'd2: next_index = R_ADD_FRAG_SIZE;
          default: next_index = R_HOLD_DELAY;
        endcase
      end
      default: begin
        case (next_item)
          2'd0: next_index = R_OPER_BASE;
          2'd1: next_index = R_OPER_LENGTH;
          2'd2: next_index = R_ADMIN_BASE;
          default: next_index = R_ADMIN_LENGTH;
        endcase
      end
    endcase
  end

  assign sequence_last = sequence_item_q == 2'd3 &&
                         (sequence_q != SEQ_LISTS || read_port_q == 4'(PORTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= SEQ_LISTS;
      sequence_issuing_q <= 1'b0;
      sequence_item_q <= '0;
      read_global_q <= 1'b0;
    end else if (state_q == S_DECODE) begin
      sequence_issuing_q <= 1'b1;
      read_global_q <= 1'b0;
      if (opcode == OP_CAL_WRITE) begin
        sequence_q <= SEQ_LISTS;
        sequence_item_q <= 2'd0;
      end else if (opcode == OP_READ) begin
        read_global_q <= global_access;
      end else if (arm_request) begin
        sequence_q <= SEQ_ARM;
        sequence_item_q <= 2'd2;
      end else begin
        sequence_q <= SEQ_DERIVE;
        sequence_item_q <= 2'd0;
      end
    end else if (state_q == S_SEQUENCE) begin
      if (sequence_issuing_q) begin
        sequence_item_q <= next_item;
        if (sequence_last) begin
          sequence_issuing_q <= 1'b0;
        end
      end
    end else begin
      read_global_q <= global_access;
    end
  end

  // next read index, for read_index_q and every port copy
  always_comb begin
    read_index_next = index;
    if (state_q == S_DECODE) begin
      if (opcode == OP_CAL_WRITE) begin
        read_index_next = R_OPER_BASE;
      end else if (opcode == OP_READ) begin
        read_index_next = index;
      end else if (arm_request) begin
        read_index_next = R_ADMIN_BASE;
      end else begin
        read_index_next = R_OVERHEAD;
      end
    end else if (state_q == S_SEQUENCE) begin
      read_index_next = sequence_issuing_q ? next_index : read_index_q;
    end
  end

  // The keep holds this register and the ten port copies apart in synthesis, which would
  // otherwise merge all eleven, since they share one input.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= '0;
    end else begin
      read_index_q <= read_index_next;
    end
  end

  always_comb begin
    read_port_next = command_port;
    if (state_q == S_DECODE && opcode == OP_CAL_WRITE) begin
      read_port_next = '0;
    end else if (state_q == S_SEQUENCE) begin
      read_port_next = read_port_q;
      if (sequence_issuing_q && !sequence_last && sequence_item_q == 2'd3) begin
        read_port_next = read_port_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port_q <= '0;
      read_port_select_q <= '0;
    end else begin
      read_port_q <= read_port_next;
      for (int p = 0; p < PORTS; p++) begin
        read_port_select_q[p] <= read_port_next == 4'(p);
      end
    end
  end

  // READ MULTIPLEXER
  // Two register stages, because the per-port registers lie across the die. Each port
  // first selects its own register by its own copy of the index into a word register
  // beside it, and the next cycle takes the selected port's word, or a global register,
  // into the response data register. Global registers are read in the second stage,
  // where TIME_LO is sampled in the cycle that TIME_HI is captured.
  port_view_t       view [PORTS];
  logic [31:0]      port_word [PORTS];
  logic [31:0]      port_word_q [PORTS];
  logic [PORTS-1:0] readback_select_q;   // read_port_select_q one cycle later
  logic [4:0]       readback_index_q;
  logic             readback_global_q;
  logic [31:0]      port_value;
  logic [31:0]      global_value;
  logic [31:0]      read_value;

  // A port's word register is clocked only while the port is selected. The second stage
  // takes the select that loaded the words, so the stale word of another port is never read.
  for (genvar p = 0; p < PORTS; p++) begin : port_readback
    logic [4:0]  index_q;   // read_index_q beside the port
    logic [31:0] word_q;
    logic        word_clk;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        index_q <= read_index_next;
      end
    end

    // first stage, index within the port
    always_comb begin
      port_word[p] = '0;
      case (index_q)
        R_ADMIN_BASE: port_word[p][11:0] = view[p].admin_base;
        R_ADMIN_LENGTH: port_word[p][11:0] = view[p].admin_length;
        R_ADMIN_CYCLE_TIME: port_word[p][23:0] = view[p].admin_cycle;
        R_ADMIN_BASE_TIME_LO: port_word[p] = view[p].admin_time_lo;
        R_ADMIN_BASE_TIME_HI: port_word[p] = view[p].admin_time_hi;
        R_CHANGE_TIME_LO: port_word[p] = view[p].change_lo;
        R_CHANGE_TIME_HI: port_word[p] = view[p].change_hi;
        R_SWAP_CONTROL: port_word[p][1:0] = view[p].swap_control;
        R_OPER_BASE: port_word[p][11:0] = {view[p].oper.bank, view[p].oper.base};
        R_OPER_LENGTH: port_word[p][11:0] = view[p].oper.length;
        R_OPER_CYCLE_TIME: port_word[p][23:0] = view[p].oper.cycle_time;
        R_OPER_BASE_TIME_LO: port_word[p] = view[p].oper.base_time[31:0];
        R_OPER_BASE_TIME_HI: port_word[p] = view[p].oper.base_time[63:32];
        R_SWAP_BOUNDARY_LO: port_word[p] = view[p].boundary[31:0];
        R_SWAP_BOUNDARY_HI: port_word[p] = view[p].boundary[63:32];
        R_STATUS: port_word[p][3:0] = view[p].flags;
        R_ERROR_COUNT: port_word[p][15:0] = view[p].error_count;
        R_OVERHEAD: port_word[p][7:0] = view[p].overhead;
        R_RATE: port_word[p][7:0] = view[p].rate;
        R_ADD_FRAG_SIZE: port_word[p][1:0] = view[p].add_frag;
        R_LEAD: port_word[p][15:0] = view[p].lead;
        R_HEAD_DELAY: port_word[p][7:0] = view[p].head_delay;
        R_HOLD_DELAY: port_word[p][15:0] = view[p].hold_delay;
        R_OVERHEAD_TIME: port_word[p][15:0] = view[p].overhead_time;
        R_UNPREEMPTIBLE_TIME: port_word[p][17:0] = view[p].unpreemptible;
        default: port_word[p] = '0;
      endcase
    end

    tas_clock_gate word_gate (
      .clk       (clk),
      .enable    (read_port_select_q[p]),
      .test_en   (gate_open),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= port_word[p];
      end
    end

    assign port_word_q[p] = word_q;
  end

  // second stage, port and global
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_select_q <= '0;
      readback_index_q <= '0;
      readback_global_q <= 1'b0;
    end else begin
      readback_select_q <= read_port_select_q;
      readback_index_q <= read_index_q;
      readback_global_q <= read_global_q;
    end
  end

  always_comb begin
    port_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (readback_select_q[p]) begin
        port_value = port_value | port_word_q[p];
      end
    end
  end

  always_comb begin
    global_value = '0;
    case (readback_index_q)
      G_CAPABILITY: global_value = CAPABILITY;
      G_TIME_INCREMENT: global_value = increment_q;
      G_TIME_STEP_BOUND: global_value[23:0] = step_bound_q;
      G_TIME_SAMPLE_DELAY: global_value[15:0] = sample_delay_q;
      G_GLOBAL_STATUS: global_value[1:0] = {qm_protocol_flag_q, time_valid};
      G_TIME_LO: global_value = core_time[31:0];
      G_TIME_HI: global_value = time_hi_q;
      default: global_value = '0;
    endcase
  end

  assign read_value = readback_global_q ? global_value : port_value;

  // READ SEQUENCE
  logic        issue_valid_q;
  logic        issue_last_q;
  logic [1:0]  issue_item_q;
  logic [3:0]  issue_port_q;
  logic        item_valid_q;
  logic        item_last_q;
  logic [1:0]  item_q;
  logic        item_armed_q;   // armed bit of the item's port
  logic [4:0]  item_index_q;
  logic [63:0] response_data_q;
  logic [15:0] item_value;
  logic [11:0] base_hold_q;
  logic [11:0] list_offset;
  logic        in_list;
  logic        live_hit_q;
  logic        armed_hit_q;
  logic        arm_too_long_q;
  logic [7:0]  operand_overhead_q;
  logic [7:0]  operand_rate_q;
  logic [9:0]  operand_length;
  logic [15:0] operand_hold_q;
  logic [1:0]  operand_add_frag_q;

  // A read issued in cycle t passes the port stage in t, lands in the response data
  // register at the end of t+1 and is used in t+2. The armed bit does not pass the read
  // stages. It is sampled in t+1, where the item was used before the second stage, so a
  // swap that meets a calendar write's sequence is judged as it was.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_item_q <= '0;
      issue_port_q <= '0;
    end else begin
      issue_valid_q <= state_q == S_SEQUENCE && sequence_issuing_q;
      issue_last_q <= state_q == S_SEQUENCE && sequence_issuing_q && sequence_last;
      issue_item_q <= sequence_item_q;
      issue_port_q <= read_port_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
      item_last_q <= 1'b0;
      item_q <= '0;
      item_armed_q <= 1'b0;
      item_index_q <= '0;
    end else begin
      item_valid_q <= issue_valid_q;
      item_last_q <= issue_last_q;
      item_q <= issue_item_q;
      item_armed_q <= armed_q[issue_port_q];
      item_index_q <= readback_index_q;
    end
  end

  // The written value stands in for the register, so the new terms are ready at the write.
  assign item_value = (sequence_q == SEQ_DERIVE && item_index_q == index) ? word1_q[15:0] : response_data_q[15:0];

  assign list_offset = {1'b0, address_q[10:0]} - {1'b0, base_hold_q[10:0]};
  assign in_list = base_hold_q[11] == address_q[11] && !list_offset[11] &&
                   list_offset < item_value[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_hit_q <= 1'b0;
      armed_hit_q <= 1'b0;
      arm_too_long_q <= 1'b0;
    end else if (state_q == S_DECODE) begin
      live_hit_q <= 1'b0;
      armed_hit_q <= 1'b0;
      arm_too_long_q <= 1'b0;
    end else if (item_valid_q && sequence_q != SEQ_DERIVE) begin
      if (item_q == 2'd1 && in_list) begin
        live_hit_q <= 1'b1;
      end
      if (item_q == 2'd3 && sequence_q == SEQ_LISTS && in_list && item_armed_q) begin
        armed_hit_q <= 1'b1;
      end
      if (item_q == 2'd3 && sequence_q == SEQ_ARM &&
          {2'b0, base_hold_q[10:0]} + {1'b0, item_value[11:0]} > 13'(LIST_WORDS)) begin
        arm_too_long_q <= 1'b1;
      end
    end
  end

  // operands of the sequence, one gate each
  logic base_hold_clk;
  logic overhead_operand_clk;
  logic rate_operand_clk;
  logic hold_operand_clk;
  logic derive_item;

  assign derive_item = item_valid_q && sequence_q == SEQ_DERIVE;

  tas_clock_gate base_hold_gate (
    .clk       (clk),
    .enable    (item_valid_q && sequence_q != SEQ_DERIVE && !item_q[0]),
    .test_en   (gate_open),
    .gated_clk (base_hold_clk)
  );

  tas_clock_gate overhead_operand_gate (
    .clk       (clk),
    .enable    (derive_item && item_q == 2'd0),
    .test_en   (gate_open),
    .gated_clk (overhead_operand_clk)
  );

  tas_clock_gate rate_operand_gate (
    .clk       (clk),
    .enable    (derive_item && item_q == 2'd1),
    .test_en   (gate_open),
    .gated_clk (rate_operand_clk)
  );

  tas_clock_gate hold_operand_gate (
    .clk       (clk),
    .enable    (derive_item && item_q == 2'd3),
    .test_en   (gate_open),
    .gated_clk (hold_operand_clk)
  );

  always_ff @(posedge base_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_hold_q <= '0;
    end else begin
      base_hold_q <= item_value[11:0];
    end
  end

  always_ff @(posedge overhead_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_overhead_q <= '0;
    end else begin
      operand_overhead_q <= item_value[7:0];
    end
  end

  always_ff @(posedge rate_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_rate_q <= '0;
    end else begin
      operand_rate_q <= item_value[7:0];
    end
  end

  always_ff @(posedge hold_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_hold_q <= '0;
    end else begin
      operand_hold_q <= item_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_add_frag_q <= '0;
    end else if (derive_item && item_q == 2'd2) begin
      operand_add_frag_q <= item_value[1:0];
    end
  end

  // SHARED MULTIPLIER
  // Shift and add over the eight rate bits, first OVERHEAD x RATE, then the unpreemptible
  // length times RATE. The rate starts in the low byte of the product register and leaves
  // it one bit a step.
  logic [3:0]  multiply_count_q;   // [3] second product, [2:0] rate bit
  logic [9:0]  multiplicand;
  logic [10:0] partial_sum;
  logic [17:0] product_next;
  logic [17:0] product_q;
  logic [15:0] overhead_time_new_q;
  logic        multiply_start;
  logic        product_clk;
  logic        overhead_time_clk;

  assign operand_length = 10'(UNPREEMPTIBLE_BASE) + {2'd0, operand_add_frag_q, 6'd0} + {2'd0, operand_overhead_q};
  assign multiplicand = multiply_count_q[3] ? operand_length : {2'd0, operand_overhead_q};
  assign partial_sum = {1'b0, product_q[17:8]} + (product_q[0] ? {1'b0, multiplicand} : 11'd0);
  assign product_next = {partial_sum, product_q[7:1]};
  assign multiply_start = state_q == S_SEQUENCE && item_last_q && parameter_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count_q <= '0;
    end else if (state_q == S_MULTIPLY) begin
      multiply_count_q <= multiply_count_q + 1'b1;
    end else begin
      multiply_count_q <= '0;
    end
  end

  tas_clock_gate product_gate (
    .clk       (clk),
    .enable    (multiply_start || state_q == S_MULTIPLY),
    .test_en   (gate_open),
    .gated_clk (product_clk)
  );

  tas_clock_gate overhead_time_gate (
    .clk       (clk),
    .enable    (state_q == S_MULTIPLY && multiply_count_q == 4'd7),
    .test_en   (gate_open),
    .gated_clk (overhead_time_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else if (multiply_start || multiply_count_q == 4'd7) begin
      product_q <= {10'd0, operand_rate_q};
    end else begin
      product_q <= product_next;
    end
  end

  always_ff @(posedge overhead_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead_time_new_q <= '0;
    end else begin
      overhead_time_new_q <= product_next[15:0];
    end
  end

  // LONG FRAME TERMS OF A WRITE
  // A write of LEAD or of the rate terms changes the port's long frame terms (Port terms of
  // the turn) at the same edge as the written registers. Every operand holds from the
  // judgement cycle to the commit, so the sums are registered at the end of the judgement and
  // the compare and the choice follow in the commit cycle. The command port's present values
  // stand in for the registers that the write leaves.
  logic [15:0] terms_lead;
  logic [17:0] terms_unpreemptible;
  logic [17:0] terms_hold_advance;
  logic        judged_clk;
  logic [18:0] judged_lead_unpreemptible_q;
  logic [17:0] judged_unpreemptible_q;
  logic [17:0] judged_hold_advance_q;
  logic [18:0] judged_count_q;           // hold advance plus one less LEAD
  logic        judged_long;
  logic [77:0] written_terms;

  always_comb begin
    terms_lead = '0;
    terms_unpreemptible = '0;
    terms_hold_advance = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (command_port == 4'(p)) begin
        terms_lead = param[p].lead;
        terms_unpreemptible = param[p].unpreemptible_time;
        terms_hold_advance = param[p].hold_advance[17:0];
      end
    end
    if (index == R_LEAD) begin
      terms_lead = word1_q[15:0];
    end
    if (parameter_write_q) begin
      terms_unpreemptible = product_q;
      terms_hold_advance = product_q + 18'(operand_hold_q);
    end
  end

  tas_clock_gate judged_gate (
    .clk       (clk),
    .enable    (state_q == S_JUDGE),
    .test_en   (gate_open),
    .gated_clk (judged_clk)
  );

  always_ff @(posedge judged_clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_lead_unpreemptible_q <= '0;
      judged_unpreemptible_q <= '0;
      judged_hold_advance_q <= '0;
      judged_count_q <= '0;
    end else begin
      judged_lead_unpreemptible_q <= {3'd0, terms_lead} + {1'b0, terms_unpreemptible};
      judged_unpreemptible_q <= terms_unpreemptible;
      judged_hold_advance_q <= terms_hold_advance;
      judged_count_q <= {1'b0, terms_hold_advance} + 19'd1 - {3'd0, terms_lead};
    end
  end

  assign judged_long = {1'b0, judged_hold_advance_q} >= judged_lead_unpreemptible_q;
  assign written_terms[77:59] = judged_lead_unpreemptible_q;
  assign written_terms[58:40] = judged_long ? judged_count_q : {1'b0, judged_unpreemptible_q};
  assign written_terms[39:20] = judged_long ? {2'd0, judged_hold_advance_q} + 20'd1 : {1'b0, judged_lead_unpreemptible_q};
  assign written_terms[19:0] = judged_long ? {2'd0, judged_hold_advance_q} + 20'd1 + {2'd0, judged_unpreemptible_q}
                                           : {1'b0, judged_lead_unpreemptible_q} + {2'd0, judged_unpreemptible_q};

  // JUDGEMENT
  logic [3:0] status_q;
  logic [3:0] judged_status;
  logic       commit_ok;

  always_comb begin
    if (bad_opcode_q) begin
      judged_status = ST_BAD_OPCODE;
    end else if (bad_length_q) begin
      judged_status = ST_BAD_LENGTH;
    end else if (bad_address_q) begin
      judged_status = ST_BAD_ADDRESS;
    end else if ((admin_write_q && armed_q[command_port]) || armed_hit_q) begin
      judged_status = ST_ARMED;
    end else if (live_hit_q) begin
      judged_status = ST_LIVE_LIST;
    end else if (bad_value_q || arm_too_long_q) begin
      judged_status = ST_BAD_VALUE;
    end else begin
      judged_status = ST_OK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= ST_OK;
    end else if (state_q == S_JUDGE) begin
      status_q <= judged_status;
    end
  end

  assign commit_ok = state_q == S_COMMIT && status_q == ST_OK;

  // WRITE STROBES
  // A register write is decided in the judgement cycle and registered for the commit, so
  // the commit's clock gate enables decode registers only. S_JUDGE is the only way into
  // S_COMMIT, and with test_mode low the command registers hold from the decode to the
  // response.
  logic             write_next;
  logic [PORTS-1:0] port_write_q;
  logic             global_write_q;

  assign write_next = state_q == S_JUDGE && judged_status == ST_OK && commit_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write_q <= '0;
      global_write_q <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_write_q[p] <= write_next && command_port == 4'(p);
      end
      global_write_q <= write_next && global_access;
    end
  end

  // WRITE SETTLING
  // The check and the pick use the port terms of two cycles before, so a pick in the second
  // cycle after the commit can still write a head scaled with the old terms. The table drops
  // the port's cached heads at the end of that cycle, and every register write waits in
  // S_SETTLE until then, so no pick after the response reads an old term.
  logic             settle_count_q;
  logic             rate_write;
  logic [PORTS-1:0] rate_commit_q;   // first cycle after the commit
  logic [PORTS-1:0] rate_written_q;

  assign rate_write = parameter_write_q && index != R_HOLD_DELAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count_q <= 1'b0;
      rate_commit_q <= '0;
      rate_written_q <= '0;
    end else begin
      settle_count_q <= state_q == S_SETTLE;
      for (int p = 0; p < PORTS; p++) begin
        rate_commit_q[p] <= port_write_q[p] && rate_write;
      end
      rate_written_q <= rate_commit_q;
    end
  end

  assign rate_written = rate_written_q;

  // COMMAND STATE MACHINE
  logic [1:0] response_words;
  logic [1:0] response_count_q;
  logic       response_push;
  logic       out_empty_q;
  logic       skid_valid_q;
  state_t     state_d;

  always_comb begin
    case (opcode)
      OP_READ: response_words = 2'd2;
      OP_CAL_READ: response_words = 2'd3;
      default: response_words = 2'd1;
    endcase
  end

  always_comb begin
    state_d = state_q;
    case (state_q)
      S_RECEIVE: begin
        if (beat && in_last_q) begin
          state_d = S_DECODE;
        end
      end
      S_DECODE: begin
        if (clean_so_far && (opcode == OP_CAL_WRITE ||
                             (opcode == OP_WRITE && (arm_request || parameter_write)))) begin
          state_d = S_SEQUENCE;
        end else begin
          state_d = S_JUDGE;
        end
      end
      S_SEQUENCE: begin
        if (item_last_q && parameter_write_q) begin
          state_d = S_MULTIPLY;
        end else if (item_last_q) begin
          state_d = S_JUDGE;
        end
      end
      S_MULTIPLY: begin
        if (multiply_count_q == 4'd15) begin
          state_d = S_JUDGE;
        end
      end
      S_JUDGE: state_d = S_COMMIT;
      S_COMMIT: begin
        if (status_q == ST_OK && opcode == OP_CAL_READ) begin
          state_d = S_CAL_WAIT;
        end else if (status_q == ST_OK && commit_write_q) begin
          state_d = S_SETTLE;
        end else begin
          state_d = S_RESPOND;
        end
      end
      S_SETTLE: begin
        if (settle_count_q) begin
          state_d = S_RESPOND;
        end
      end
      S_CAL_WAIT: begin
        if (cal_rvalid) begin
          state_d = S_RESPOND;
        end
      end
      S_RESPOND: begin
        if (response_push && response_count_q == response_words - 1'b1) begin
          state_d = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (out_empty_q && !skid_valid_q) begin
          state_d = S_RECEIVE;
        end
      end
      default: state_d = S_RECEIVE;
    endcase
  end

  // The word after a beat lands in the pin register before the state machine
  // sees it, so ready is raised only every other cycle. A beat with tlast
  // then always finds ready low in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_RECEIVE;
      cfg_in_tready <= 1'b0;
    end else begin
      state_q <= state_d;
      cfg_in_tready <= state_d == S_RECEIVE && !cfg_in_tready;
    end
  end

  // RESPONSE DATA
  logic response_data_clk;

  tas_clock_gate response_data_gate (
    .clk       (clk),
    .enable    (state_q == S_SEQUENCE || state_q == S_COMMIT || (state_q == S_CAL_WAIT && cal_rvalid)),
    .test_en   (gate_open),
    .gated_clk (response_data_clk)
  );

  always_ff @(posedge response_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data_q <= '0;
    end else if (state_q == S_CAL_WAIT) begin
      response_data_q <= cal_rdata;
    end else if (state_q == S_SEQUENCE || (commit_ok && opcode == OP_READ)) begin
      response_data_q <= {32'd0, read_value};
    end else begin
      response_data_q <= '0;
    end
  end

  logic time_hi_clk;

  tas_clock_gate time_hi_gate (
    .clk       (clk),
    .enable    (commit_ok && opcode == OP_READ && global_access && index == G_TIME_LO),
    .test_en   (gate_open),
    .gated_clk (time_hi_clk)
  );

  always_ff @(posedge time_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_hi_q <= '0;
    end else begin
      time_hi_q <= core_time[63:32];
    end
  end

  // CALENDAR ACCESS
  // Address and data stay in the command registers until the next packet, and the
  // calendar registers them again on its side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_req <= 1'b0;
    end else begin
      cal_req <= commit_ok && (opcode == OP_CAL_WRITE || opcode == OP_CAL_READ);
    end
  end

  assign cal_write = opcode == OP_CAL_WRITE;
  assign cal_addr = address_q;
  assign cal_wdata = {word2_q, word1_q};

  // PER-PORT REGISTERS
  logic             arm_sequence_next;          // arm operands selected from the coming cycle
  logic [63:0]      arm_change_part [PORTS];     // change time where the port is selected
  logic [63:0]      arm_boundary_part [PORTS];   // SWAP_BOUNDARY likewise
  logic [PORTS-1:0] arm_disabled_part;

  for (genvar p = 0; p < PORTS; p++) begin : port_registers
    logic [11:0]    admin_base_q;     // bank and first word
    logic [11:0]    admin_length_q;
    logic [23:0]    admin_cycle_q;
    logic           admin_enabled_q;
    logic [31:0]    admin_time_lo_q;
    logic [31:0]    admin_time_hi_q;
    logic [31:0]    change_lo_q;
    logic [31:0]    change_hi_q;
    tas_pkg::list_t oper_q;
    logic           oper_enabled_q;
    logic [63:0]    boundary_q;
    logic [3:0]     flags_q;
    logic [15:0]    error_count_q;
    logic [7:0]     overhead_q;
    logic [7:0]     rate_q;
    logic [1:0]     add_frag_q;
    logic [15:0]    lead_q;
    logic [7:0]     head_delay_q;
    logic [15:0]    hold_delay_q;
    logic [15:0]    overhead_time_q;
    logic [17:0]    unpreemptible_q;
    logic [17:0]    hold_advance_q;   // at most 145,350 + 65,535
    tas_pkg::list_event_t  port_event;
    tas_pkg::port_param_t  port_param;
    port_view_t            port_view;
    logic write;
    logic event_any;
    logic error_clear;
    logic error_load;
    logic [3:0] flags_clear;
    logic [3:0] flags_set;
    logic base_clk;
    logic length_clk;
    logic cycle_clk;
    logic base_time_lo_clk;
    logic base_time_hi_clk;
    logic change_lo_clk;
    logic change_hi_clk;
    logic swap_clk;
    logic error_clk;
    logic rate_terms_clk;
    logic lead_clk;
    logic head_delay_clk;

    assign port_event = list_event[p];
    assign write = port_write_q[p];
    assign event_any = port_event.order || port_event.range || port_event.late;
    assign flags_set = {port_event.swap_late, port_event.late, port_event.range, port_event.order};
    assign flags_clear = (write && index == R_STATUS) ? word1_q[3:0] : 4'd0;
    assign error_clear = write && index == R_ERROR_COUNT;
    assign error_load = error_clear || (event_any && error_count_q != 16'hFFFF);

    // administrative list and change time
    tas_clock_gate base_gate (
      .clk       (clk),
      .enable    (write && index == R_ADMIN_BASE),
      .test_en   (gate_open),
      .gated_clk (base_clk)
    );

    tas_clock_gate length_gate (
      .clk       (clk),
      .enable    (write && index == R_ADMIN_LENGTH),
      .test_en   (gate_open),
      .gated_clk (length_clk)
    );

    tas_clock_gate cycle_gate (
      .clk       (clk),
      .enable    (write && index == R_ADMIN_CYCLE_TIME),
      .test_en   (gate_open),
      .gated_clk (cycle_clk)
    );

    tas_clock_gate base_time_lo_gate (
      .clk       (clk),
      .enable    (write && index == R_ADMIN_BASE_TIME_LO),
      .test_en   (gate_open),
      .gated_clk (base_time_lo_clk)
    );

    tas_clock_gate base_time_hi_gate (
      .clk       (clk),
      .enable    (write && index == R_ADMIN_BASE_TIME_HI),
      .test_en   (gate_open),
      .gated_clk (base_time_hi_clk)
    );

    tas_clock_gate change_lo_gate (
      .clk       (clk),
      .enable    (write && index == R_CHANGE_TIME_LO),
      .test_en   (gate_open),
      .gated_clk (change_lo_clk)
    );

    tas_clock_gate change_hi_gate (
      .clk       (clk),
      .enable    (write && index == R_CHANGE_TIME_HI),
      .test_en   (gate_open),
      .gated_clk (change_hi_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_base_q <= '0;
      end else begin
        admin_base_q <= word1_q[11:0];
      end
    end

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_length_q <= '0;
      end else begin
        admin_length_q <= word1_q[11:0];
      end
    end

    // The gate cycle units read these flags in place of a 24-bit compare on the far side of
    // the block. Each loads beside its cycle time, on the same clock, so the two always agree.
    always_ff @(posedge cycle_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_cycle_q <= '0;
        admin_enabled_q <= 1'b0;
      end else begin
        admin_cycle_q <= word1_q[23:0];
        admin_enabled_q <= (word1_q[23:0] != '0);
      end
    end

    always_ff @(posedge base_time_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_time_lo_q <= '0;
      end else begin
        admin_time_lo_q <= word1_q;
      end
    end

    always_ff @(posedge base_time_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        admin_time_hi_q <= '0;
      end else begin
        admin_time_hi_q <= word1_q;
      end
    end

    always_ff @(posedge change_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        change_lo_q <= '0;
      end else begin
        change_lo_q <= word1_q;
      end
    end

    always_ff @(posedge change_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        change_hi_q <= '0;
      end else begin
        change_hi_q <= word1_q;
      end
    end

    // swap
    tas_clock_gate swap_gate (
      .clk       (clk),
      .enable    (swap_take[p]),
      .test_en   (gate_open),
      .gated_clk (swap_clk)
    );

    always_ff @(posedge swap_clk or negedge rst_n) begin
      if (!rst_n) begin
        oper_q <= '0;
        oper_enabled_q <= 1'b0;
        boundary_q <= '0;
      end else begin
        oper_q <= admin_list[p];
        oper_enabled_q <= admin_enabled_q;
        boundary_q <= swap_boundary[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed_q[p] <= 1'b0;
      end else if (swap_take[p]) begin
        armed_q[p] <= 1'b0;
      end else if (write && arm_q) begin
        armed_q[p] <= 1'b1;
      end
    end

    // status flags and error count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= (flags_q & ~flags_clear) | flags_set;
      end
    end

    tas_clock_gate error_gate (
      .clk       (clk),
      .enable    (error_load),
      .test_en   (gate_open),
      .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_count_q <= '0;
      end else if (error_clear) begin
        error_count_q <= {15'd0, event_any};
      end else begin
        error_count_q <= error_count_q + 1'b1;
      end
    end

    // rate terms, written together with their derived values
    tas_clock_gate rate_terms_gate (
      .clk       (clk),
      .enable    (write && parameter_write_q),
      .test_en   (gate_open),
      .gated_clk (rate_terms_clk)
    );

    always_ff @(posedge rate_terms_clk or negedge rst_n) begin
      if (!rst_n) begin
        overhead_q <= OVERHEAD_RESET;
        rate_q <= RATE_RESET;
        add_frag_q <= '0;
        hold_delay_q <= HOLD_DELAY_RESET;
        overhead_time_q <= OVERHEAD_TIME_RESET;
        unpreemptible_q <= UNPREEMPTIBLE_TIME_RESET;
        hold_advance_q <= HOLD_ADVANCE_RESET;
      end else begin
        overhead_q <= operand_overhead_q;
        rate_q <= operand_rate_q;
        add_frag_q <= operand_add_frag_q;
        hold_delay_q <= operand_hold_q;
        overhead_time_q <= overhead_time_new_q;
        unpreemptible_q <= product_q;
        hold_advance_q <= product_q + 18'(operand_hold_q);
      end
    end

    tas_clock_gate lead_gate (
      .clk       (clk),
      .enable    (write && index == R_LEAD),
      .test_en   (gate_open),
      .gated_clk (lead_clk)
    );

    tas_clock_gate head_delay_gate (
      .clk       (clk),
      .enable    (write && index == R_HEAD_DELAY),
      .test_en   (gate_open),
      .gated_clk (head_delay_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
      if (!rst_n) begin
        lead_q <= LEAD_RESET;
      end else begin
        lead_q <= word1_q[15:0];
      end
    end

    always_ff @(posedge head_delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_delay_q <= HEAD_DELAY_RESET;
      end else begin
        head_delay_q <= word1_q[7:0];
      end
    end

    // long frame terms
    logic        long_terms_clk;
    logic [77:0] long_terms_q;

    tas_clock_gate long_terms_gate (
      .clk       (clk),
      .enable    (write && (index == R_LEAD || parameter_write_q)),
      .test_en   (gate_open),
      .gated_clk (long_terms_clk)
    );

    always_ff @(posedge long_terms_clk or negedge rst_n) begin
      if (!rst_n) begin
        long_terms_q <= LONG_TERMS_RESET;
      end else begin
        long_terms_q <= written_terms;
      end
    end

    // outputs and read view
    assign admin_list[p] = {admin_base_q, admin_length_q, admin_cycle_q, admin_time_hi_q, admin_time_lo_q};
    assign oper_list[p] = oper_q;
    assign admin_enabled[p] = admin_enabled_q;
    assign oper_enabled[p] = oper_enabled_q;
    assign change_time[p] = {change_hi_q, change_lo_q};
    assign port_param.rate = rate_q;
    assign port_param.unpreemptible_len = UNPREEMPTIBLE_BASE + {1'b0, add_frag_q, 6'd0};
    assign port_param.overhead_time = overhead_time_q;
    assign port_param.unpreemptible_time = unpreemptible_q;
    assign port_param.hold_advance = {1'b0, hold_advance_q};
    assign port_param.lead = lead_q;
    assign port_param.head_delay = head_delay_q;
    assign {port_param.lead_unpreemptible, port_param.long_count, port_param.long_lead, port_param.long_wire} = long_terms_q;

    // arm operands
    // The select is high only through an arm's read sequence, so synthesis keeps it apart from
    // the read port select and its 129 loads stay beside the port.
    logic arm_select_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arm_select_q <= 1'b0;
      end else begin
        arm_select_q <= arm_sequence_next && (command_port == 4'(p));
      end
    end

    assign arm_change_part[p] = {64{arm_select_q}} & {change_hi_q, change_lo_q};
    assign arm_boundary_part[p] = {64{arm_select_q}} & boundary_q;
    assign arm_disabled_part[p] = arm_select_q && !oper_enabled_q;

    assign port_view.admin_base = admin_base_q;
    assign port_view.admin_length = admin_length_q;
    assign port_view.admin_cycle = admin_cycle_q;
    assign port_view.admin_time_lo = admin_time_lo_q;
    assign port_view.admin_time_hi = admin_time_hi_q;
    assign port_view.change_lo = change_lo_q;
    assign port_view.change_hi = change_hi_q;
    assign port_view.swap_control = {swap_decided[p], armed_q[p]};
    assign port_view.oper = oper_q;
    assign port_view.boundary = boundary_q;
    assign port_view.flags = flags_q;
    assign port_view.error_count = error_count_q;
    assign port_view.overhead = overhead_q;
    assign port_view.rate = rate_q;
    assign port_view.add_frag = add_frag_q;
    assign port_view.lead = lead_q;
    assign port_view.head_delay = head_delay_q;
    assign port_view.hold_delay = hold_delay_q;
    assign port_view.overhead_time = overhead_time_q;
    assign port_view.unpreemptible = unpreemptible_q;
    assign view[p] = port_view;
    assign param[p] = port_param;
  end

  assign swap_armed = armed_q;

  // LATENESS OF AN ARM
  // Operands are registered during the read sequence and the core time of the arm's first
  // cycle is registered plainly, so the compare in the next cycle reads registers only. The
  // flag is ready two cycles after the arm, a cycle ahead of the port's earliest decision.
  logic [63:0]      change_select;
  logic [63:0]      boundary_select;
  logic [63:0]      arm_change_q;     // change time of the armed port
  logic [63:0]      arm_boundary_q;   // its SWAP_BOUNDARY
  logic             arm_disabled_q;   // operating cycle time zero
  logic [63:0]      arm_time_q;       // core time in the first cycle of the arm
  logic [PORTS-1:0] arm_first_q;      // first cycle of the arm
  logic [PORTS-1:0] arm_second_q;
  logic [PORTS-1:0] arm_late_q;
  logic [64:0]      arm_margin;       // change time less the core time of the arm
  logic             arm_result;
  logic             arm_sequence_clk;
  logic             arm_time_clk;

  assign arm_sequence_next = (state_q == S_DECODE || state_q == S_SEQUENCE) && arm_request;

  always_comb begin
    change_select = '0;
    boundary_select = '0;
    for (int p = 0; p < PORTS; p++) begin
      change_select = change_select | arm_change_part[p];
      boundary_select = boundary_select | arm_boundary_part[p];
    end
  end

  tas_clock_gate arm_sequence_gate (
    .clk       (clk),
    .enable    (state_q == S_SEQUENCE && sequence_q == SEQ_ARM),
    .test_en   (gate_open),
    .gated_clk (arm_sequence_clk)
  );

  tas_clock_gate arm_time_gate (
    .clk       (clk),
    .enable    (|arm_first_q),
    .test_en   (gate_open),
    .gated_clk (arm_time_clk)
  );

  always_ff @(posedge arm_sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_change_q <= '0;
      arm_boundary_q <= '0;
      arm_disabled_q <= 1'b0;
    end else begin
      arm_change_q <= change_select;
      arm_boundary_q <= boundary_select;
      arm_disabled_q <= |arm_disabled_part;
    end
  end

  always_ff @(posedge arm_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_time_q <= '0;
    end else begin
      arm_time_q <= core_time;
    end
  end

  assign arm_margin = {1'b0, arm_change_q} - {1'b0, arm_time_q};

  always_comb begin
    if (arm_disabled_q) begin
      arm_result = arm_margin[64] || (arm_margin[63:0] < 64'(tas_pkg::SWAP_LEAD_NS));
    end else begin
      // read only in a list's first cycle
      arm_result = arm_change_q <= arm_boundary_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_first_q <= '0;
      arm_second_q <= '0;
      arm_late_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        arm_first_q[p] <= port_write_q[p] && arm_q;
        if (arm_second_q[p]) begin
          arm_late_q[p] <= arm_result;
        end
      end
      arm_second_q <= arm_first_q;
    end
  end

  assign arm_late = arm_late_q;

  // GLOBAL REGISTERS
  logic global_write;
  logic increment_clk;
  logic step_bound_clk;
  logic sample_delay_clk;

  assign global_write = global_write_q;

  tas_clock_gate increment_gate (
    .clk       (clk),
    .enable    (global_write && index == G_TIME_INCREMENT),
    .test_en   (gate_open),
    .gated_clk (increment_clk)
  );

  tas_clock_gate step_bound_gate (
    .clk       (clk),
    .enable    (global_write && index == G_TIME_STEP_BOUND),
    .test_en   (gate_open),
    .gated_clk (step_bound_clk)
  );

  tas_clock_gate sample_delay_gate (
    .clk       (clk),
    .enable    (global_write && index == G_TIME_SAMPLE_DELAY),
    .test_en   (gate_open),
    .gated_clk (sample_delay_clk)
  );

  always_ff @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= INCREMENT_RESET;
    end else begin
      increment_q <= word1_q;
    end
  end

  always_ff @(posedge step_bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_bound_q <= STEP_BOUND_RESET;
    end else begin
      step_bound_q <= word1_q[23:0];
    end
  end

  always_ff @(posedge sample_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_delay_q <= SAMPLE_DELAY_RESET;
    end else begin
      sample_delay_q <= word1_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qm_protocol_flag_q <= 1'b0;
    end else if (qm_protocol) begin
      qm_protocol_flag_q <= 1'b1;
    end else if (global_write && index == G_GLOBAL_STATUS && word1_q[1]) begin
      qm_protocol_flag_q <= 1'b0;
    end
  end

  assign time_param.increment = increment_q;
  assign time_param.step_bound = step_bound_q;
  assign time_param.sample_delay = sample_delay_q;

  // RESPONSE BUILDER
  logic [31:0] response_word;
  logic        response_last;

  always_comb begin
    case (response_count_q)
      2'd0: response_word = {header_q, status_q, address_q};
      2'd1: response_word = response_data_q[31:0];
      default: response_word = response_data_q[63:32];
    endcase
  end

  assign response_last = response_count_q == response_words - 1'b1;
  assign response_push = state_q == S_RESPOND && !skid_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count_q <= '0;
    end else if (state_q != S_RESPOND) begin
      response_count_q <= '0;
    end else if (response_push) begin
      response_count_q <= response_count_q + 1'b1;
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // cfg_out_tready reaches only the output register's clock gate and the skid
  // valid flag, each through one gate.
  logic        out_clk;
  logic        skid_clk;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_keep;

  assign skid_keep = skid_valid_q || (response_push && !out_empty_q);

  tas_clock_gate out_gate (
    .clk       (clk),
    .enable    (out_empty_q || cfg_out_tready),
    .test_en   (gate_open),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_tvalid <= 1'b0;
      out_empty_q <= 1'b1;
      cfg_out_tdata <= '0;
      cfg_out_tlast <= 1'b0;
    end else begin
      cfg_out_tvalid <= skid_valid_q || response_push;
      out_empty_q <= !(skid_valid_q || response_push);
      cfg_out_tdata <= skid_valid_q ? skid_data_q : response_word;
      cfg_out_tlast <= skid_valid_q ? skid_last_q : response_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_keep && !cfg_out_tready;
    end
  end

  tas_clock_gate skid_gate (
    .clk       (clk),
    .enable    (!skid_valid_q),
    .test_en   (gate_open),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
    end else begin
      skid_data_q <= response_word;
      skid_last_q <= response_last;
    end
  end

endmodule
