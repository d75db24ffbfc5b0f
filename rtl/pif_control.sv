// Core-side control: registers, the APB request handshake, credits and lane gates
// We accept a request from the pclk side when its synchronized level is high and has been seen
// low since reset, copy it and decode it in the next cycle. Register accesses are answered at
// once. Table accesses go to the table control and are answered when performed, or dropped if
// the request falls first. Credits, map_active, beat acceptance, drop counting and the lane clock
// enables follow the scheduler's lane enables, all in ungated flops.
module pif_control
  import pif_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic [1:0]  lane_enable,
  output logic        commit_pending,
  output logic [10:0] pending_frame_t,
  output logic [7:0]  pending_frame_p,
  output logic [5:0]  pending_train_base,
  input  logic        commit_apply,
  input  logic [10:0] active_frame_t,
  input  logic [7:0]  active_frame_p,
  input  logic [5:0]  active_train_base,
  input  logic        frame_wrap,
  input  logic [1:0]  decode_lane_on,
  input  logic        sched_sof,
  input  logic [1:0]  sched_lane_on,

  output logic        stage_write,
  output logic        access_start,
  output logic        access_abort,
  output logic [11:2] access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] access_rdata,

  input  logic [1:0]  map_valid,
  output logic [1:0]  map_credit,
  output logic [1:0]  map_active,
  output logic [1:0]  beat_write,
  input  logic [1:0]  row_freed,
  output logic [1:0]  lane_clock_enable,
  output logic        psh_sof
);

  localparam logic [31:0] ID_VALUE = 32'h5049_4601;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TABLE,
    STATE_DONE
  } state_e;

  state_e      state;
  logic        request_seen;
  logic        request_low_seen;
  logic        accept;
  logic        copy_clk;

  logic        region_registers;
  logic        region_pilot;
  logic        region_training;
  logic [7:0]  register_index;
  logic        register_mapped;
  logic        select_ctrl;
  logic        select_frame_t;
  logic        select_frame_p;
  logic        select_train_base;
  logic        select_init_credits;
  logic        select_status;
  logic        register_write;
  logic [10:0] merged_frame_t;
  logic [7:0]  merged_frame_p;
  logic [6:0]  merged_init_credits;
  logic        frame_t_valid;
  logic        frame_p_valid;
  logic        init_credits_valid;
  logic        value_error;
  logic        pilot_strobe_error;
  logic        needs_table;
  logic [31:0] register_rdata;

  logic        respond;
  logic [31:0] respond_rdata;
  logic        respond_error;
  logic        response_clk;

  logic [6:0]  init_credits;
  logic        write_lane_enable;
  logic        write_frame_t;
  logic        write_frame_p;
  logic        write_train_base;
  logic        write_init_credits;
  logic        lane_enable_clk;
  logic        frame_t_clk;
  logic        frame_p_clk;
  logic        train_base_clk;
  logic        init_credits_clk;

  logic [2:0][1:0]  lane_on_pipe;
  logic [2:0]       sof_pipe;
  logic [1:0]       lane_window;
  logic [1:0]       map_active_next;
  logic [1:0]       valid_captured;
  logic [1:0]       drop_clear;
  logic [1:0]       drop;
  logic [1:0][31:0] drop_count;

  // request handshake
  pif_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign accept = (state == STATE_IDLE) & request_low_seen & request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (needs_table) begin
            state <= STATE_TABLE;
          end else begin
            state <= STATE_DONE;
          end
        end
        STATE_TABLE: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end else if (access_done) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge crosses to pclk and comes straight from its own flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (respond) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // request copy
  pif_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (accept | rst),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_data <= request_wdata;
  end

  // The strobe copy is cleared so that the staging register keeps its bytes through a reset.
  always_ff @(posedge copy_clk) begin
    if (rst) begin
      access_strobe <= 4'd0;
    end else begin
      access_strobe <= request_strobe;
    end
  end

  // address decode
  assign region_registers = access_address[11:10] == 2'b00;
  assign region_pilot = access_address[11:10] == 2'b01;
  assign region_training = access_address[11];
  assign register_index = access_address[9:2];
  assign register_mapped = register_index <= 8'd10;
  assign select_ctrl = register_index == 8'd1;
  assign select_frame_t = register_index == 8'd2;
  assign select_frame_p = register_index == 8'd3;
  assign select_train_base = register_index == 8'd4;
  assign select_init_credits = register_index == 8'd5;
  assign select_status = register_index == 8'd8;
  assign register_write = (state == STATE_DECODE) & region_registers & access_write;

  // byte merge and range checks
  assign merged_frame_t[10:8] = access_strobe[1] ? access_data[10:8] : pending_frame_t[10:8];
  assign merged_frame_t[7:0] = access_strobe[0] ? access_data[7:0] : pending_frame_t[7:0];
  assign merged_frame_p = access_strobe[0] ? access_data[7:0] : pending_frame_p;
  assign merged_init_credits = access_strobe[0] ? access_data[6:0] : init_credits;
  assign frame_t_valid = (merged_frame_t[3:0] == 4'd0) & (merged_frame_t >= 11'd16) & (merged_frame_t <= 11'd1024);
  assign frame_p_valid = merged_frame_p >= 8'd16;
  assign init_credits_valid = (merged_init_credits >= 7'd1) & (merged_init_credits <= 7'd64);

  assign value_error = (select_frame_t & ~frame_t_valid) | (select_frame_p & ~frame_p_valid) | (select_init_credits & ~init_credits_valid);
  assign pilot_strobe_error = region_pilot & access_write & (access_strobe != 4'hF);
  assign needs_table = (region_pilot & ~pilot_strobe_error) | (region_training & (~access_write | (access_address[4:2] == 3'd7)));

  always_comb begin
    case (register_index)
      8'd0: register_rdata = ID_VALUE;
      8'd1: register_rdata = {23'd0, commit_pending, 6'd0, lane_enable};
      8'd2: register_rdata = {21'd0, pending_frame_t};
      8'd3: register_rdata = {24'd0, pending_frame_p};
      8'd4: register_rdata = {26'd0, pending_train_base};
      8'd5: register_rdata = {25'd0, init_credits};
      8'd6: register_rdata = {8'd0, active_frame_p, 5'd0, active_frame_t};
      8'd7: register_rdata = {26'd0, active_train_base};
      8'd8: register_rdata = {22'd0, lane_window, 6'd0, drop};
      8'd9: register_rdata = drop_count[0];
      8'd10: register_rdata = drop_count[1];
      default: register_rdata = 32'd0;
    endcase
  end

  // table hand-off
  assign stage_write = (state == STATE_DECODE) & region_training & access_write;
  assign access_start = (state == STATE_DECODE) & needs_table;
  assign access_abort = (state == STATE_TABLE) & ~request_seen;

  // response
  always_comb begin
    respond = 1'b0;
    respond_rdata = 32'd0;
    respond_error = 1'b0;
    if (state == STATE_DECODE && !needs_table) begin
      respond = 1'b1;
      if (region_registers && !access_write) begin
        respond_rdata = register_rdata;
      end
      respond_error = (region_registers & ~register_mapped) | (register_write & value_error) | pilot_strobe_error;
    end else if (state == STATE_TABLE && request_seen && access_done) begin
      respond = 1'b1;
      if (!access_write) begin
        respond_rdata = access_rdata;
      end
    end
  end

  // The response has no reset, and only a response opens its gate. The pclk side may capture it
  // after an acknowledge that a core reset has since cleared, so it must stay as it was.
  pif_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= respond_rdata;
    response_error <= respond_error;
  end

  // configuration registers
  assign write_lane_enable = register_write & select_ctrl & access_strobe[0];
  assign write_frame_t = register_write & select_frame_t & frame_t_valid;
  assign write_frame_p = register_write & select_frame_p & frame_p_valid;
  assign write_train_base = register_write & select_train_base & access_strobe[0];
  assign write_init_credits = register_write & select_init_credits & init_credits_valid;

  pif_clock_gate u_lane_enable_gate (
    .clk       (clk),
    .enable    (write_lane_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (lane_enable_clk)
  );

  always_ff @(posedge lane_enable_clk) begin
    if (rst) begin
      lane_enable <= 2'b00;
    end else begin
      lane_enable <= access_data[1:0];
    end
  end

  pif_clock_gate u_frame_t_gate (
    .clk       (clk),
    .enable    (write_frame_t | rst),
    .scan_en   (scan_en),
    .gated_clk (frame_t_clk)
  );

  always_ff @(posedge frame_t_clk) begin
    if (rst) begin
      pending_frame_t <= 11'd64;
    end else begin
      pending_frame_t <= merged_frame_t;
    end
  end

  pif_clock_gate u_frame_p_gate (
    .clk       (clk),
    .enable    (write_frame_p | rst),
    .scan_en   (scan_en),
    .gated_clk (frame_p_clk)
  );

  always_ff @(posedge frame_p_clk) begin
    if (rst) begin
      pending_frame_p <= 8'd32;
    end else begin
      pending_frame_p <= merged_frame_p;
    end
  end

  pif_clock_gate u_train_base_gate (
    .clk       (clk),
    .enable    (write_train_base | rst),
    .scan_en   (scan_en),
    .gated_clk (train_base_clk)
  );

  always_ff @(posedge train_base_clk) begin
    if (rst) begin
      pending_train_base <= 6'd0;
    end else begin
      pending_train_base <= access_data[5:0];
    end
  end

  pif_clock_gate u_init_credits_gate (
    .clk       (clk),
    .enable    (write_init_credits | rst),
    .scan_en   (scan_en),
    .gated_clk (init_credits_clk)
  );

  always_ff @(posedge init_credits_clk) begin
    if (rst) begin
      init_credits <= 7'(INIT_CREDITS_DEFAULT);
    end else begin
      init_credits <= merged_init_credits;
    end
  end

  // A commit armed in the cycle the scheduler applies the previous one stays armed.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (register_write && select_ctrl && access_strobe[1] && access_data[8]) begin
      commit_pending <= 1'b1;
    end else if (commit_apply) begin
      commit_pending <= 1'b0;
    end
  end

  // lane state in output timing
  // Three stages bring the record of cycle c to edge O(c). In the cycle before O(c) the scheduler
  // decodes cycle c+4, and its lane enable lets map_active fall four cycles ahead of psh_active.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_on_pipe <= '0;
      sof_pipe <= '0;
      lane_window <= 2'b00;
      psh_sof <= 1'b0;
    end else begin
      lane_on_pipe <= {lane_on_pipe[1:0], sched_lane_on};
      sof_pipe <= {sof_pipe[1:0], sched_sof};
      lane_window <= lane_on_pipe[2];
      psh_sof <= sof_pipe[2];
    end
  end

  assign map_active_next = lane_on_pipe[2] & decode_lane_on;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [6:0]  owed;
    logic [6:0]  owed_base;
    logic        credit_next;
    logic [6:0]  outstanding;
    logic        accept_beat;
    logic        drop_event;
    logic        drop_clk;
    logic        drop_flag;
    logic [31:0] drop_total;
    logic [2:0]  hold;
    logic [2:0]  hold_next;
    logic        decode_lane_on_next;
    logic        lane_enable_bit;
    logic        decode_lane_on_bit;
    logic        gate;

    // credits
    assign owed_base = (map_active_next[lane] & ~map_active[lane]) ? init_credits : owed + 7'(row_freed[lane]);
    assign credit_next = map_active_next[lane] & (owed_base != 7'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        map_active[lane] <= 1'b0;
        map_credit[lane] <= 1'b0;
        owed <= 7'd0;
      end else begin
        map_active[lane] <= map_active_next[lane];
        map_credit[lane] <= credit_next;
        if (map_active_next[lane]) begin
          owed <= owed_base - 7'(credit_next);
        end else begin
          owed <= 7'd0;
        end
      end
    end

    // beat acceptance
    // A credit pulse on map_credit counts in its own cycle, which serves a mapper that answers
    // at once.
    assign accept_beat = map_valid[lane] & lane_window[lane] & ((outstanding != 7'd0) | map_credit[lane]);

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding <= 7'd0;
        beat_write[lane] <= 1'b0;
        valid_captured[lane] <= 1'b0;
      end else begin
        if (lane_window[lane]) begin
          outstanding <= outstanding + 7'(map_credit[lane]) - 7'(accept_beat);
        end else begin
          outstanding <= 7'd0;
        end
        beat_write[lane] <= accept_beat;
        valid_captured[lane] <= map_valid[lane];
      end
    end

    // drop status and counter
    assign drop_event = valid_captured[lane] & ~beat_write[lane];
    assign drop_clear[lane] = register_write & select_status & access_strobe[0] & access_data[lane];

    pif_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    (drop_event | drop_clear[lane] | rst),
      .scan_en   (scan_en),
      .gated_clk (drop_clk)
    );

    // A drop in the cycle of a clear is counted after the clear.
    always_ff @(posedge drop_clk) begin
      if (rst) begin
        drop_flag <= 1'b0;
        drop_total <= 32'd0;
      end else if (drop_event) begin
        drop_flag <= 1'b1;
        if (drop_clear[lane]) begin
          drop_total <= 32'd1;
        end else if (drop_total != 32'hFFFF_FFFF) begin
          drop_total <= drop_total + 32'd1;
        end
      end else begin
        drop_flag <= 1'b0;
        drop_total <= 32'd0;
      end
    end

    assign drop[lane] = drop_flag;
    assign drop_count[lane] = drop_total;

    // lane clock enable
    // With c1 the first active cycle and c0 the first inactive one, the gate is open from O(c1)-4,
    // the edge that loads the lane's first record, to O(c0)+2, the last edge of the clean-up after
    // the stop boundary. That is seven edges past the wrap at which the decode stage turns off.
    assign lane_enable_bit = lane_enable[lane];
    assign decode_lane_on_bit = decode_lane_on[lane];
    assign decode_lane_on_next = frame_wrap ? lane_enable_bit : decode_lane_on_bit;

    always_comb begin
      hold_next = 3'd0;
      if (frame_wrap) begin
        if (decode_lane_on_bit && !lane_enable_bit) begin
          hold_next = 3'd7;
        end
      end else if (hold != 3'd0) begin
        hold_next = hold - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hold <= 3'd0;
        gate <= 1'b0;
      end else begin
        hold <= hold_next;
        gate <= decode_lane_on_next | (hold_next != 3'd0);
      end
    end

    assign lane_clock_enable[lane] = gate | rst;
  end

endmodule
