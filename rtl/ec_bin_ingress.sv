// ============================================================================
// ec_bin_ingress.sv  Bin port registers, word checks and slot table
// ============================================================================

module ec_bin_ingress
  import ec_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Bin ports
  input  logic [PORTS-1:0]               bin_valid,
  input  logic [WORD_BITS*PORTS-1:0]     bin_data,
  input  logic [SLOTS*PORTS-1:0]         bin_credit,
  output logic                           bin_ready,

  // Lane choice
  output logic [PORTS-1:0]               start_valid,
  output logic [STREAM_BITS*PORTS-1:0]   start_stream,
  input  logic [LANE_BITS*PORTS-1:0]     choice_lane,
  input  logic [REGION_BITS*PORTS-1:0]   choice_region,

  // Steer register
  output logic [PORTS-1:0]               steer_valid,
  output logic [WORD_BITS*PORTS-1:0]     steer_word,
  output logic [LANE_BITS*PORTS-1:0]     steer_lane,
  output logic [REGION_BITS*PORTS-1:0]   steer_region,

  // Rejected words
  output logic [ERROR_BITS-1:0]          error_event,
  output logic [SLOT_BITS*PORTS-1:0]     reject_slot,

  // Map load condition
  output logic                           farm_idle
);

  localparam int                    COUNT_BITS = 3;
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;
  localparam logic [5:0]            QP_MAX     = 6'd51;

  // ==========================================================================
  // North input registers
  // ==========================================================================

  logic [PORTS-1:0]                   input_valid_q;
  logic [PORTS-1:0][WORD_BITS-1:0]    input_word_q;
  logic                               accept_window_q;
  logic                               ready_q;

  // A word counts only if binP_ready was 1 in the cycle it was sampled, so
  // the window register trails ready by one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q   <= '0;
      accept_window_q <= 1'b0;
      ready_q         <= 1'b0;
    end else begin
      input_valid_q   <= bin_valid;
      accept_window_q <= ready_q;
      ready_q         <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    input_word_q <= bin_data;
  end

  assign bin_ready = ready_q;

  // ==========================================================================
  // Word checks
  // ==========================================================================

  logic [PORTS-1:0][SLOTS-1:0]                   slot_open_q;
  logic [PORTS-1:0][SLOTS-1:0][LANE_BITS-1:0]    slot_lane_q;
  logic [PORTS-1:0][SLOTS-1:0][REGION_BITS-1:0]  slot_region_q;
  logic [PORTS-1:0][SLOTS-1:0][COUNT_BITS-1:0]   outstanding_q;

  logic [PORTS-1:0]                    accepted;
  logic [PORTS-1:0]                    is_start;
  logic [PORTS-1:0]                    is_end;
  logic [PORTS-1:0][SLOT_BITS-1:0]     slot_index;
  logic [PORTS-1:0]                    bad_word;
  logic [PORTS-1:0]                    slot_state;
  logic [PORTS-1:0]                    overflow;
  logic [PORTS-1:0]                    pass;
  logic [PORTS-1:0][LANE_BITS-1:0]     table_lane;
  logic [PORTS-1:0][REGION_BITS-1:0]   table_region;
  logic [PORTS-1:0][LANE_BITS-1:0]     choice_lane_port;
  logic [PORTS-1:0][REGION_BITS-1:0]   choice_region_port;
  logic [PORTS-1:0][STREAM_BITS-1:0]   stream_port;

  assign choice_lane_port   = choice_lane;
  assign choice_region_port = choice_region;

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    logic [1:0]              kind;
    logic [1:0]              bin_count;
    logic [3:0]              bin_used;
    logic [3:0]              mode_reserved;
    logic                    fields_bad;
    logic                    open;
    logic [COUNT_BITS-1:0]   outstanding;

    assign kind           = input_word_q[p][63:62];
    assign slot_index[p]  = input_word_q[p][61:59];
    assign bin_count      = input_word_q[p][49:48];
    assign stream_port[p] = input_word_q[p][19:16];

    // Bins beyond the count are ignored, a reserved mode among them too
    assign bin_used = {bin_count == 2'd3, bin_count[1], bin_count != 2'd0, 1'b1};

    for (genvar i = 0; i < 4; i++) begin : g_bin
      assign mode_reserved[i] = bin_used[i] && input_word_q[p][12*i+11 -: 2] == MODE_RESERVED;
    end

    assign fields_bad = stream_port[p] > STREAM_BITS'(STREAMS - 1)
                     || input_word_q[p][13:8] > QP_MAX
                     || input_word_q[p][1:0] == 2'd3;

    // Slot state
    assign open            = slot_open_q[p][slot_index[p]];
    assign outstanding     = outstanding_q[p][slot_index[p]];
    assign table_lane[p]   = slot_lane_q[p][slot_index[p]];
    assign table_region[p] = slot_region_q[p][slot_index[p]];

    // First matching case only
    assign accepted[p]   = input_valid_q[p] && accept_window_q;
    assign is_start[p]   = kind == KIND_START;
    assign is_end[p]     = kind == KIND_END;
    assign bad_word[p]   = kind == KIND_RESERVED
                        || (kind == KIND_BINS && |mode_reserved)
                        || (is_start[p] && fields_bad);
    assign slot_state[p] = !bad_word[p]
                        && (is_start[p] ? (open || |outstanding) : !open);
    assign overflow[p]   = !bad_word[p] && !slot_state[p] && outstanding[2];
    assign pass[p]       = accepted[p] && !bad_word[p] && !slot_state[p] && !overflow[p];
  end

  assign start_valid  = pass & is_start;
  assign start_stream = stream_port;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  // Outstanding counts every accepted word, rejected ones too, and drops by
  // one for each binP_credit pulse. Rejected words return their credits, so
  // only a slot past 7 outstanding words leaves its count wrong until rst_n.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic selected;
      logic credit;

      assign selected = accepted[p] && slot_index[p] == SLOT_BITS'(s);
      assign credit   = bin_credit[SLOTS*p+s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_open_q[p][s] <= 1'b0;
        end else if (selected && pass[p] && is_start[p]) begin
          slot_open_q[p][s] <= 1'b1;
        end else if (selected && pass[p] && is_end[p]) begin
          slot_open_q[p][s] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outstanding_q[p][s] <= '0;
        end else if (selected && !credit && outstanding_q[p][s] != COUNT_FULL) begin
          outstanding_q[p][s] <= outstanding_q[p][s] + 1'b1;
        end else if (!selected && credit) begin
          outstanding_q[p][s] <= outstanding_q[p][s] - 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (selected && start_valid[p]) begin
          slot_lane_q[p][s]   <= choice_lane_port[p];
          slot_region_q[p][s] <= choice_region_port[p];
        end
      end
    end
  end

  // ==========================================================================
  // Steer register
  // ==========================================================================

  logic [PORTS-1:0]                    steer_valid_q;
  logic [PORTS-1:0][WORD_BITS-1:0]     steer_word_q;
  logic [PORTS-1:0][LANE_BITS-1:0]     steer_lane_q;
  logic [PORTS-1:0][REGION_BITS-1:0]   steer_region_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= '0;
    end else begin
      steer_valid_q <= pass;
    end
  end

  always_ff @(posedge clk) begin
    steer_word_q <= input_word_q;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_steer
    always_ff @(posedge clk) begin
      steer_lane_q[p]   <= is_start[p] ? choice_lane_port[p]   : table_lane[p];
      steer_region_q[p] <= is_start[p] ? choice_region_port[p] : table_region[p];
    end
  end

  assign steer_valid  = steer_valid_q;
  assign steer_word   = steer_word_q;
  assign steer_lane   = steer_lane_q;
  assign steer_region = steer_region_q;

  // ==========================================================================
  // Rejected words
  // ==========================================================================

  logic [ERROR_BITS-1:0]             error_event_q;
  logic [PORTS-1:0][SLOT_BITS-1:0]   reject_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event_q <= '0;
    end else begin
      error_event_q <= {accepted & overflow, accepted & slot_state, accepted & bad_word};
    end
  end

  always_ff @(posedge clk) begin
    reject_slot_q <= slot_index;
  end

  assign error_event = error_event_q;
  assign reject_slot = reject_slot_q;

  // ==========================================================================
  // Idle
  // ==========================================================================

  // A pending rejected credit keeps its slot's outstanding count above zero,
  // so the counts cover it.
  assign farm_idle = !(|accepted) && !(|slot_open_q) && !(|outstanding_q);

endmodule
