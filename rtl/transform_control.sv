module transform_control (
  input  logic       clk,
  input  logic       rst,

  input  logic       transform_start,
  output logic       transform_done,
  input  logic       power_start,
  output logic       power_done,

  input  logic       capture_write,
  input  logic [9:0] capture_word,

  output logic       read_enable,
  output logic [1:0] read_macro,
  output logic [7:0] read_row,
  output logic       write_enable,
  output logic       write_capture,
  output logic [1:0] write_macro,
  output logic [7:0] write_row,

  output logic       operand_valid,
  output logic [1:0] operand_role,

  output logic       twiddle_request,
  output logic [9:0] twiddle_index,

  input  logic       power_ready,
  output logic       power_valid,
  output logic [9:0] power_index
);

  // cycles from the read registers below to the write of the same word. The
  // bank map is free of conflicts only for this distance, and sample_bank and
  // butterfly_unit are pipelined to match it.
  localparam int READ_TO_WRITE = 12;

  // bank map: macro bit i is the parity of the word address under mask i
  localparam logic [9:0] BANK_MASK_LOW  = 10'b00_0000_0101;
  localparam logic [9:0] BANK_MASK_HIGH = 10'b00_0000_0010;

  // read registers to operand tags, power beat and transform end
  localparam int OPERAND_LEAD = 2;
  localparam int POWER_LATENCY = 7;
  localparam int DRAIN = READ_TO_WRITE + 2;

  localparam logic [1:0] ROLE_FIRST  = 2'd0;
  localparam logic [1:0] ROLE_SECOND = 2'd1;
  localparam logic [1:0] ROLE_SINGLE = 2'd2;
  localparam logic [1:0] ROLE_POWER  = 2'd3;

  function automatic logic [1:0] bank_macro(input logic [9:0] word);
    bank_macro = {^(word & BANK_MASK_HIGH), ^(word & BANK_MASK_LOW)};
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bit_reverse[i] = value[9 - i];
    end
  endfunction

  // sequence state
  logic       transform_running;
  logic       power_running;
  logic [9:0] count;
  logic [9:0] split_bit;
  logic [9:0] low_mask;
  logic [9:0] twiddle_step;
  logic [9:0] twiddle_k;
  logic       single_stage;
  logic       count_last;
  logic       power_issue;

  assign single_stage = split_bit == '0;
  assign count_last = count == 10'd1023;
  assign power_issue = power_running && power_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      transform_running <= 1'b0;
      power_running <= 1'b0;
      count <= '0;
      split_bit <= '0;
      low_mask <= '0;
      twiddle_step <= '0;
      twiddle_k <= '0;
    end else if (transform_start) begin
      transform_running <= 1'b1;
      count <= '0;
      split_bit <= 10'b10_0000_0000;
      low_mask <= 10'b01_1111_1111;
      twiddle_step <= 10'd1;
      twiddle_k <= '0;
    end else if (power_start) begin
      power_running <= 1'b1;
      count <= '0;
    end else if (transform_running) begin
      count <= count + 10'd1;
      twiddle_k <= twiddle_k + twiddle_step;
      if (count_last) begin
        split_bit <= split_bit >> 1;
        low_mask <= low_mask >> 1;
        twiddle_step <= twiddle_step << 1;
        if (single_stage) begin
          transform_running <= 1'b0;
        end
      end
    end else if (power_issue) begin
      count <= count + 10'd1;
      if (count_last) begin
        power_running <= 1'b0;
      end
    end
  end

  // word addresses
  logic [9:0] pair_word;
  logic [9:0] transform_word;
  logic [9:0] next_word;
  logic [1:0] next_role;
  logic       next_read;

  assign pair_word = ({count[9:1], 1'b0} & ~(low_mask | split_bit)) | (count[0] ? split_bit : '0) | ({1'b0, count[9:1]} & low_mask);
  assign transform_word = single_stage ? count : pair_word;
  assign next_read = transform_running || power_issue;

  always_comb begin
    if (power_running) begin
      next_word = bit_reverse(count);
      next_role = ROLE_POWER;
    end else if (single_stage) begin
      next_word = transform_word;
      next_role = ROLE_SINGLE;
    end else begin
      next_word = transform_word;
      next_role = count[0] ? ROLE_SECOND : ROLE_FIRST;
    end
  end

  // read registers
  logic       read_transform;
  logic       read_last;
  logic [1:0] read_role;
  logic [9:0] read_twiddle;
  logic [9:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_transform <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_enable <= next_read;
      read_transform <= transform_running;
      read_last <= next_read && count_last && (single_stage || power_running);
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= bank_macro(next_word);
    read_row <= next_word[9:2];
    read_role <= next_role;
    read_twiddle <= twiddle_k;
    read_count <= count;
  end

  // twiddle request, one cycle behind the read
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_request <= 1'b0;
    end else begin
      twiddle_request <= read_enable && read_transform;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_index <= read_twiddle;
  end

  // operand tags for the butterfly units
  logic [OPERAND_LEAD-1:0] tag_valid;
  logic [1:0]              tag_role [OPERAND_LEAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[OPERAND_LEAD-2:0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    tag_role[0] <= read_role;
    for (int i = 1; i < OPERAND_LEAD; i++) begin
      tag_role[i] <= tag_role[i - 1];
    end
  end

  assign operand_valid = tag_valid[OPERAND_LEAD-1];
  assign operand_role = tag_role[OPERAND_LEAD-1];

  // write addresses, the reads delayed by READ_TO_WRITE
  logic       pending_enable [READ_TO_WRITE-1];
  logic [1:0] pending_macro  [READ_TO_WRITE-1];
  logic [7:0] pending_row    [READ_TO_WRITE-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < READ_TO_WRITE - 1; i++) begin
        pending_enable[i] <= 1'b0;
      end
    end else begin
      pending_enable[0] <= read_enable && read_transform;
      for (int i = 1; i < READ_TO_WRITE - 1; i++) begin
        pending_enable[i] <= pending_enable[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_macro[0] <= read_macro;
    pending_row[0] <= read_row;
    for (int i = 1; i < READ_TO_WRITE - 1; i++) begin
      pending_macro[i] <= pending_macro[i - 1];
      pending_row[i] <= pending_row[i - 1];
    end
  end

  // write registers, shared with capture
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_capture <= 1'b0;
    end else begin
      write_enable <= capture_write || pending_enable[READ_TO_WRITE-2];
      write_capture <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      write_macro <= bank_macro(capture_word);
      write_row <= capture_word[9:2];
    end else begin
      write_macro <= pending_macro[READ_TO_WRITE-2];
      write_row <= pending_row[READ_TO_WRITE-2];
    end
  end

  // power beats
  logic [POWER_LATENCY-2:0] beat_valid;
  logic [9:0]               beat_index [POWER_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      power_valid <= 1'b0;
    end else begin
      beat_valid <= {beat_valid[POWER_LATENCY-3:0], read_enable && !read_transform};
      power_valid <= beat_valid[POWER_LATENCY-2];
    end
  end

  always_ff @(posedge clk) begin
    beat_index[0] <= read_count;
    for (int i = 1; i < POWER_LATENCY - 1; i++) begin
      beat_index[i] <= beat_index[i - 1];
    end
    power_index <= beat_index[POWER_LATENCY-2];
  end

  // phase ends
  logic [DRAIN-1:0]       transform_drain;
  logic [POWER_LATENCY:0] power_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      transform_drain <= '0;
      power_drain <= '0;
    end else begin
      transform_drain <= {transform_drain[DRAIN-2:0], read_last && read_transform};
      power_drain <= {power_drain[POWER_LATENCY-1:0], read_last && !read_transform};
    end
  end

  assign transform_done = transform_drain[DRAIN-1];
  assign power_done = power_drain[POWER_LATENCY];

endmodule
