module capture_window (
  input  logic         clk,
  input  logic         rst,

  input  logic         capture_start,
  input  logic         capture_abort,
  output logic         capture_done,

  input  logic         fe_valid,
  input  logic [95:0]  fe_data,

  output logic         window_request,
  output logic [10:0]  window_index,
  input  logic [15:0]  window_cosine,

  output logic         capture_write,
  output logic [9:0]   capture_word,
  output logic [255:0] capture_data
);

  // fe_data to the registered window cosine, through the table lookup
  localparam int LOOKUP_DELAY = 6;

  // capture_write to the macro write of the last word
  localparam int WRITE_DELAY = 3;

  logic flush;

  assign flush = rst || capture_start || capture_abort;

  // sample counter
  logic        capturing;
  logic [10:0] sample_count;
  logic        accept;

  assign accept = capturing && fe_valid;

  always_ff @(posedge clk) begin
    if (rst || capture_abort) begin
      capturing <= 1'b0;
      sample_count <= '0;
    end else if (capture_start) begin
      capturing <= 1'b1;
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_count + 11'd1;
      if (sample_count == 11'd2047) begin
        capturing <= 1'b0;
      end
    end
  end

  // window lookup, folded about n = 1024
  always_ff @(posedge clk) begin
    if (flush) begin
      window_request <= 1'b0;
    end else begin
      window_request <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_count[10] && sample_count[9:0] != '0) begin
      window_index <= -sample_count;
    end else begin
      window_index <= sample_count;
    end
  end

  // samples wait for their window
  logic        delay_valid [LOOKUP_DELAY];
  logic [95:0] delay_data  [LOOKUP_DELAY];

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int i = 0; i < LOOKUP_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= accept;
      for (int i = 1; i < LOOKUP_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      delay_data[0] <= fe_data;
    end
    for (int i = 1; i < LOOKUP_DELAY; i++) begin
      if (delay_valid[i - 1]) begin
        delay_data[i] <= delay_data[i - 1];
      end
    end
  end

  // The cosine comes from the twiddle unit at the centre of the block, so it
  // is registered here before the multipliers at the west edge.
  logic [15:0] window_cosine_held;

  always_ff @(posedge clk) begin
    window_cosine_held <= window_cosine;
  end

  // multiply by u = w - 1 = {C[15], ~C[14:0]}, which needs no adder, and add x
  // back in the second stage. At C = -32768 the clamp makes w = u.
  logic [15:0]        window_less_one;
  logic               window_clamped;
  logic signed [11:0] component [8];

  assign window_less_one = {window_cosine_held[15], ~window_cosine_held[14:0]};
  assign window_clamped = window_cosine_held == 16'h8000;

  for (genvar c = 0; c < 4; c++) begin : g_component
    assign component[2*c] = delay_data[LOOKUP_DELAY-1][24*c +: 12];
    assign component[2*c+1] = delay_data[LOOKUP_DELAY-1][24*c+12 +: 12];
  end

  // multiply, first stage
  logic               multiply_valid;
  logic signed [20:0] partial_high [8];
  logic signed [20:0] partial_low  [8];
  logic signed [11:0] correction   [8];

  always_ff @(posedge clk) begin
    if (flush) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= delay_valid[LOOKUP_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      partial_high[i] <= 21'(component[i] * signed'({1'b0, window_less_one[15:8]}));
      partial_low[i] <= 21'(component[i] * signed'({1'b0, window_less_one[7:0]}));
      correction[i] <= window_clamped ? 12'sd0 : component[i];
    end
  end

  // multiply, second stage, with rounding
  logic               windowed_valid;
  logic signed [29:0] windowed_sum [8];
  logic [15:0]        windowed     [8];

  always_ff @(posedge clk) begin
    if (flush) begin
      windowed_valid <= 1'b0;
    end else begin
      windowed_valid <= multiply_valid;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      windowed_sum[i] = (30'(partial_high[i]) <<< 8) + 30'(partial_low[i]) + 30'(correction[i]) + 30'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      windowed[i] <= windowed_sum[i][27:12];
    end
  end

  // word packing
  logic [10:0]  output_count;
  logic [127:0] even_hold;

  always_ff @(posedge clk) begin
    if (flush) begin
      output_count <= '0;
      capture_write <= 1'b0;
    end else begin
      capture_write <= delay_valid[LOOKUP_DELAY-1] && output_count[0];
      if (delay_valid[LOOKUP_DELAY-1]) begin
        output_count <= output_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= output_count[10:1];
  end

  always_ff @(posedge clk) begin
    if (windowed_valid) begin
      even_hold <= {windowed[7], windowed[6], windowed[5], windowed[4], windowed[3], windowed[2], windowed[1], windowed[0]};
    end
  end

  // capture_write leads the word by one cycle. The word is taken in the next
  // cycle, with the odd sample in the windowed register and the even one in
  // even_hold, and neither changes before the cycle after that.
  for (genvar c = 0; c < 4; c++) begin : g_word
    assign capture_data[64*c +: 64] = {windowed[2*c+1], windowed[2*c], even_hold[32*c +: 32]};
  end

  // capture end
  logic [WRITE_DELAY-1:0] done_delay;

  always_ff @(posedge clk) begin
    if (flush) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[WRITE_DELAY-2:0], capture_write && capture_word == 10'd1023};
    end
  end

  assign capture_done = done_delay[WRITE_DELAY-1];

endmodule
