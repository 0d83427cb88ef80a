// -----------------------------------------------------------------------------
// dtx_adapt.sv    Adaptation engine with its memories and multipliers
// -----------------------------------------------------------------------------

module dtx_adapt (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [1:0]   chain,
  input  logic [3:0]   mu_shift,
  input  logic [7:0]   lag_min,
  input  logic [3:0]   ref_beat,
  input  logic [127:0] ref_data,
  input  logic         fb_beat,
  input  logic [31:0]  fb_data,
  input  logic [3:0]   lane_underflow,
  output logic         busy,
  output logic [2:0]   state,
  output logic         done_pulse,
  output logic         abort_pulse,
  output logic         nosig_pulse,
  output logic [8:0]   align_lag,
  output logic [3:0]   align_d8,
  output logic [15:0]  ginv_i,
  output logic [15:0]  ginv_q,
  input  logic         rd_req,
  input  logic [1:0]   rd_sel,
  input  logic [10:0]  cap_addr,
  input  logic [8:0]   tbl_addr,
  output logic         rd_ack,
  output logic [31:0]  rd_data,
  output logic [3:0]   tw_valid,
  output logic [6:0]   tw_addr,
  output logic [63:0]  tw_data,
  input  logic [3:0]   tw_ready,
  output logic         fill_busy
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_FILL    = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_ALIGN   = 3'd3;
  localparam logic [2:0] STATE_GAIN    = 3'd4;
  localparam logic [2:0] STATE_LMS     = 3'd5;
  localparam logic [2:0] STATE_UPDATE  = 3'd6;

  localparam logic [63:0] UNITY_WORD = {32'h4000_0000, 32'h0000_0000};

  localparam logic [1:0] READ_SAMPLE = 2'd0;
  localparam logic [1:0] READ_GAIN_I = 2'd1;
  localparam logic [1:0] READ_GAIN_Q = 2'd2;

  // ---------------------------------------------------------------------------
  // Engine clock gate
  // ---------------------------------------------------------------------------

  logic engine_clk;
  logic engine_enable;

  assign engine_enable = rst | (state != STATE_IDLE);

  dtx_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_enable),
    .test_en (test_mode),
    .gclk    (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Run sequence
  // ---------------------------------------------------------------------------

  logic       capture_done;
  logic       capture_abort;
  logic       lag_done;
  logic       gain_done;
  logic       no_signal;
  logic       lms_done;
  logic       update_done;
  logic       fill_last;

  logic [2:0] state_next;
  logic [1:0] run_chain;
  logic [3:0] run_mu;
  logic [7:0] run_lag_min;
  logic       capture_go;
  logic       align_go;
  logic       gain_go;
  logic       stream_go;
  logic       update_go;

  always_comb begin
    state_next = state;
    case (state)
      STATE_FILL: begin
        if (fill_last) begin
          state_next = STATE_IDLE;
        end
      end

      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_CAPTURE;
        end
      end

      STATE_CAPTURE: begin
        if (capture_done) begin
          state_next = STATE_ALIGN;
        end else if (capture_abort) begin
          state_next = STATE_IDLE;
        end
      end

      STATE_ALIGN: begin
        if (lag_done) begin
          state_next = STATE_GAIN;
        end
      end

      STATE_GAIN: begin
        if (gain_done) begin
          state_next = no_signal ? STATE_IDLE : STATE_LMS;
        end
      end

      STATE_LMS: begin
        if (lms_done) begin
          state_next = STATE_UPDATE;
        end
      end

      STATE_UPDATE: begin
        if (update_done) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // The accumulators are filled after every reset, so the state leaves
  // reset in the fill
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= STATE_FILL;
      run_chain   <= '0;
      run_mu      <= '0;
      run_lag_min <= '0;
      capture_go  <= 1'b0;
      align_go    <= 1'b0;
      gain_go     <= 1'b0;
      stream_go   <= 1'b0;
      update_go   <= 1'b0;
      done_pulse  <= 1'b0;
      abort_pulse <= 1'b0;
      nosig_pulse <= 1'b0;
    end else begin
      state       <= state_next;
      capture_go  <= (state == STATE_IDLE) & (state_next == STATE_CAPTURE);
      align_go    <= (state == STATE_CAPTURE) & (state_next == STATE_ALIGN);
      gain_go     <= (state == STATE_ALIGN) & (state_next == STATE_GAIN);
      stream_go   <= (state == STATE_GAIN) & (state_next == STATE_LMS);
      update_go   <= (state == STATE_LMS) & (state_next == STATE_UPDATE);
      abort_pulse <= (state == STATE_CAPTURE) & (state_next == STATE_IDLE);
      nosig_pulse <= (state == STATE_GAIN) & (state_next == STATE_IDLE);
      done_pulse  <= ((state == STATE_GAIN) | (state == STATE_UPDATE)) & (state_next == STATE_IDLE);

      if (state == STATE_IDLE && start) begin
        run_chain   <= chain;
        run_mu      <= mu_shift;
        run_lag_min <= lag_min;
      end
    end
  end

  assign busy      = (state != STATE_IDLE) & (state != STATE_FILL);
  assign fill_busy = (state == STATE_FILL);

  // ---------------------------------------------------------------------------
  // Accumulator fill
  // ---------------------------------------------------------------------------

  logic [6:0] fill_address;

  assign fill_last = (fill_address == 7'd127);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      fill_address <= '0;
    end else if (state == STATE_FILL) begin
      fill_address <= fill_address + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic               ref_we;
  logic [8:0]         ref_word;
  logic [63:0]        ref_wdata;
  logic               fb_we;
  logic [8:0]         fb_word;
  logic [63:0]        fb_wdata;

  logic               ref_read;
  logic [9:0]         ref_index;
  logic               fb_read;
  logic [9:0]         fb_index;
  logic [31:0]        ref_sample;
  logic [31:0]        fb_sample;

  logic               align_mul_valid;
  logic [3:0]         align_mul_tag;
  logic signed [16:0] align_a0;
  logic signed [16:0] align_b0;
  logic signed [16:0] align_a1;
  logic signed [16:0] align_b1;
  logic               lms_mul_valid;
  logic [3:0]         lms_mul_tag;
  logic signed [16:0] lms_a0;
  logic signed [16:0] lms_b0;
  logic signed [16:0] lms_a1;
  logic signed [16:0] lms_b1;

  logic               product_valid;
  logic               product_owner;
  logic [3:0]         product_tag;
  logic signed [33:0] product0;
  logic signed [33:0] product1;

  logic               sample_valid;
  logic               sample_ready;
  logic signed [15:0] sample_r_i;
  logic signed [15:0] sample_r_q;
  logic [31:0]        sample_fb;

  logic               lms_acc_read;
  logic               lms_acc_write;
  logic [6:0]         lms_acc_addr;
  logic [63:0]        lms_acc_wdata;
  logic               update_acc_read;
  logic [6:0]         update_acc_addr;
  logic [63:0]        run_acc_rdata;

  dtx_capture u_capture (
    .clk            (engine_clk),
    .rst            (rst),
    .go             (capture_go),
    .chain          (run_chain),
    .ref_beat       (ref_beat),
    .ref_data       (ref_data),
    .fb_beat        (fb_beat),
    .fb_data        (fb_data),
    .lane_underflow (lane_underflow),
    .ref_we         (ref_we),
    .ref_word       (ref_word),
    .ref_wdata      (ref_wdata),
    .fb_we          (fb_we),
    .fb_word        (fb_word),
    .fb_wdata       (fb_wdata),
    .done           (capture_done),
    .abort          (capture_abort)
  );

  dtx_align u_align (
    .clk           (engine_clk),
    .rst           (rst),
    .align_go      (align_go),
    .gain_go       (gain_go),
    .stream_go     (stream_go),
    .lag_min       (run_lag_min),
    .ref_read      (ref_read),
    .ref_index     (ref_index),
    .fb_read       (fb_read),
    .fb_index      (fb_index),
    .ref_sample    (ref_sample),
    .fb_sample     (fb_sample),
    .mul_valid     (align_mul_valid),
    .mul_tag       (align_mul_tag),
    .mul_a0        (align_a0),
    .mul_b0        (align_b0),
    .mul_a1        (align_a1),
    .mul_b1        (align_b1),
    .product_valid (product_valid & ~product_owner),
    .product_tag   (product_tag),
    .product0      (product0),
    .product1      (product1),
    .lag_done      (lag_done),
    .gain_done     (gain_done),
    .no_signal     (no_signal),
    .lag           (align_lag),
    .d8            (align_d8),
    .ginv_i        (ginv_i),
    .ginv_q        (ginv_q),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_r_i    (sample_r_i),
    .sample_r_q    (sample_r_q),
    .sample_fb     (sample_fb)
  );

  dtx_lms u_lms (
    .clk           (engine_clk),
    .rst           (rst),
    .go            (stream_go),
    .mu_shift      (run_mu),
    .ginv_i        (ginv_i),
    .ginv_q        (ginv_q),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_r_i    (sample_r_i),
    .sample_r_q    (sample_r_q),
    .sample_fb     (sample_fb),
    .mul_valid     (lms_mul_valid),
    .mul_tag       (lms_mul_tag),
    .mul_a0        (lms_a0),
    .mul_b0        (lms_b0),
    .mul_a1        (lms_a1),
    .mul_b1        (lms_b1),
    .product_valid (product_valid & product_owner),
    .product_tag   (product_tag),
    .product0      (product0),
    .product1      (product1),
    .acc_read      (lms_acc_read),
    .acc_write     (lms_acc_write),
    .acc_addr      (lms_acc_addr),
    .acc_wdata     (lms_acc_wdata),
    .acc_rdata     (run_acc_rdata),
    .done          (lms_done)
  );

  dtx_table_update u_table_update (
    .clk       (engine_clk),
    .rst       (rst),
    .go        (update_go),
    .chain     (run_chain),
    .acc_read  (update_acc_read),
    .acc_addr  (update_acc_addr),
    .acc_gains ({run_acc_rdata[63:48], run_acc_rdata[31:16]}),
    .tw_valid  (tw_valid),
    .tw_addr   (tw_addr),
    .tw_data   (tw_data),
    .tw_ready  (tw_ready),
    .done      (update_done)
  );

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  // Alignment and LMS take turns through the sample handshake, so at most
  // one of them issues in a cycle. Every unit counts on the product two
  // cycles after the issue.
  logic               operand_valid;
  logic               operand_owner;
  logic [3:0]         operand_tag;
  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_b0;
  logic signed [16:0] operand_a1;
  logic signed [16:0] operand_b1;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= align_mul_valid | lms_mul_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    operand_owner <= lms_mul_valid;
    operand_tag   <= lms_mul_valid ? lms_mul_tag : align_mul_tag;
    operand_a0    <= lms_mul_valid ? lms_a0 : align_a0;
    operand_b0    <= lms_mul_valid ? lms_b0 : align_b0;
    operand_a1    <= lms_mul_valid ? lms_a1 : align_a1;
    operand_b1    <= lms_mul_valid ? lms_b1 : align_b1;
    product_owner <= operand_owner;
    product_tag   <= operand_tag;
    product0      <= operand_a0 * operand_b0;
    product1      <= operand_a1 * operand_b1;
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic        read_request_q;
  logic        read_pending;
  logic [1:0]  read_sel;
  logic [10:0] read_cap;
  logic [8:0]  read_tbl;
  logic        read_issue;
  logic        read_returning;
  logic        read_waits;
  logic [31:0] port_sample;
  logic [63:0] port_acc_rdata;

  // A read starts on the rising edge of rd_req. An accumulator read that
  // meets the fill waits for its end rather than read a word being written.
  assign read_waits = (read_sel != READ_SAMPLE) & (state == STATE_FILL);
  assign read_issue = read_pending & ~busy & ~read_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request_q <= 1'b0;
      read_pending   <= 1'b0;
      read_sel       <= '0;
      read_cap       <= '0;
      read_tbl       <= '0;
      read_returning <= 1'b0;
      rd_ack         <= 1'b0;
      rd_data        <= '0;
    end else begin
      read_request_q <= rd_req;
      read_returning <= read_issue;
      rd_ack         <= 1'b0;

      if (rd_req & ~read_request_q) begin
        read_pending <= 1'b1;
        read_sel     <= rd_sel;
        read_cap     <= cap_addr;
        read_tbl     <= tbl_addr;
      end else if (read_pending & busy) begin
        read_pending <= 1'b0;
        rd_ack       <= 1'b1;
        rd_data      <= '0;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end

      if (read_returning) begin
        rd_ack <= 1'b1;
        case (read_sel)
          READ_SAMPLE: rd_data <= port_sample;
          READ_GAIN_I: rd_data <= port_acc_rdata[63:32];
          READ_GAIN_Q: rd_data <= port_acc_rdata[31:0];
          default:     rd_data <= '0;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture memories
  // ---------------------------------------------------------------------------

  // Memory m holds stream m[1] (0 reference, 1 feedback), samples 512 m[0]
  // to 512 m[0] + 511, two samples a word
  logic        capture_ce    [4];
  logic        capture_we    [4];
  logic [7:0]  capture_addr  [4];
  logic [63:0] capture_wdata [4];
  logic [63:0] capture_rdata [4];

  logic [1:0]  engine_bank_q;
  logic [1:0]  engine_half_q;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      capture_ce[memory]    = 1'b0;
      capture_we[memory]    = 1'b0;
      capture_addr[memory]  = read_cap[8:1];
      capture_wdata[memory] = memory[1] ? fb_wdata : ref_wdata;
    end

    if (state == STATE_CAPTURE) begin
      capture_ce[{1'b0, ref_word[8]}]   = ref_we;
      capture_we[{1'b0, ref_word[8]}]   = ref_we;
      capture_addr[{1'b0, ref_word[8]}] = ref_word[7:0];
      capture_ce[{1'b1, fb_word[8]}]    = fb_we;
      capture_we[{1'b1, fb_word[8]}]    = fb_we;
      capture_addr[{1'b1, fb_word[8]}]  = fb_word[7:0];
    end else if (busy) begin
      capture_ce[{1'b0, ref_index[9]}]   = ref_read;
      capture_addr[{1'b0, ref_index[9]}] = ref_index[8:1];
      capture_ce[{1'b1, fb_index[9]}]    = fb_read;
      capture_addr[{1'b1, fb_index[9]}]  = fb_index[8:1];
    end else begin
      capture_ce[read_cap[10:9]] = read_issue & (read_sel == READ_SAMPLE);
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_capture
    dtx_capture_ram u_ram (
      .clk   (clk),
      .ce    (capture_ce[memory]),
      .we    (capture_we[memory]),
      .addr  (capture_addr[memory]),
      .wdata (capture_wdata[memory]),
      .rdata (capture_rdata[memory])
    );
  end

  always_ff @(posedge engine_clk) begin
    engine_bank_q <= {ref_index[9], fb_index[9]};
    engine_half_q <= {ref_index[0], fb_index[0]};
  end

  assign ref_sample  = engine_half_q[1] ? capture_rdata[{1'b0, engine_bank_q[1]}][63:32] : capture_rdata[{1'b0, engine_bank_q[1]}][31:0];
  assign fb_sample   = engine_half_q[0] ? capture_rdata[{1'b1, engine_bank_q[0]}][63:32] : capture_rdata[{1'b1, engine_bank_q[0]}][31:0];
  assign port_sample = read_cap[0] ? capture_rdata[read_cap[10:9]][63:32] : capture_rdata[read_cap[10:9]][31:0];

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic        acc_ce    [4];
  logic        acc_we    [4];
  logic [6:0]  acc_addr  [4];
  logic [63:0] acc_wdata [4];
  logic [63:0] acc_rdata [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      acc_ce[lane]    = 1'b0;
      acc_we[lane]    = 1'b0;
      acc_addr[lane]  = read_tbl[6:0];
      acc_wdata[lane] = lms_acc_wdata;
    end

    case (state)
      STATE_FILL: begin
        for (int lane = 0; lane < 4; lane++) begin
          acc_ce[lane]    = ~rst;
          acc_we[lane]    = ~rst;
          acc_addr[lane]  = fill_address;
          acc_wdata[lane] = UNITY_WORD;
        end
      end

      STATE_LMS: begin
        acc_ce[run_chain]   = lms_acc_read | lms_acc_write;
        acc_we[run_chain]   = lms_acc_write;
        acc_addr[run_chain] = lms_acc_addr;
      end

      STATE_UPDATE: begin
        acc_ce[run_chain]   = update_acc_read;
        acc_addr[run_chain] = update_acc_addr;
      end

      default: begin
        acc_ce[read_tbl[8:7]] = read_issue & (read_sel != READ_SAMPLE);
      end
    endcase
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_accumulator
    dtx_accum_ram u_ram (
      .clk   (clk),
      .ce    (acc_ce[lane]),
      .we    (acc_we[lane]),
      .addr  (acc_addr[lane]),
      .wdata (acc_wdata[lane]),
      .rdata (acc_rdata[lane])
    );
  end

  assign run_acc_rdata  = acc_rdata[run_chain];
  assign port_acc_rdata = acc_rdata[read_tbl[8:7]];

endmodule
