module butterfly_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        operand_valid,
  input  logic [1:0]  operand_role,
  input  logic [63:0] read_data,

  input  logic [15:0] twiddle_cos,
  input  logic [15:0] twiddle_sin,
  input  logic [1:0]  twiddle_kind,

  output logic [63:0] write_data,
  output logic [63:0] power_pair
);

  localparam logic [1:0] ROLE_FIRST  = 2'd0;
  localparam logic [1:0] ROLE_SECOND = 2'd1;
  localparam logic [1:0] ROLE_SINGLE = 2'd2;
  localparam logic [1:0] ROLE_POWER  = 2'd3;

  localparam logic [1:0] KIND_UNITY   = 2'd1;
  localparam logic [1:0] KIND_MINUS_J = 2'd2;

  localparam logic [1:0] STEP_NONE   = 2'd0;
  localparam logic [1:0] STEP_FIRST  = 2'd1;
  localparam logic [1:0] STEP_SECOND = 2'd2;
  localparam logic [1:0] STEP_SINGLE = 2'd3;

  // input tags
  logic       tag_valid;
  logic [1:0] tag_role;
  logic       tag_second;
  logic       tag_power;
  logic       second_delayed;
  logic       single_delayed;

  assign tag_second = tag_valid && tag_role == ROLE_SECOND;
  assign tag_power = tag_valid && tag_role == ROLE_POWER;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      second_delayed <= 1'b0;
      single_delayed <= 1'b0;
    end else begin
      tag_valid <= operand_valid;
      second_delayed <= tag_second;
      single_delayed <= tag_valid && tag_role == ROLE_SINGLE;
    end
  end

  always_ff @(posedge clk) begin
    tag_role <= operand_role;
  end

  // operand words
  logic [63:0] first_word;
  logic [31:0] second_high;

  always_ff @(posedge clk) begin
    if (tag_valid && (tag_role == ROLE_FIRST || tag_role == ROLE_SINGLE)) begin
      first_word <= read_data;
    end
    if (tag_second) begin
      second_high <= read_data[63:32];
    end
  end

  // pair registers: upper and lower sample of one butterfly
  logic [1:0]  pair_state;
  logic [31:0] pair_upper;
  logic [31:0] pair_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_state <= STEP_NONE;
    end else if (tag_second) begin
      pair_state <= STEP_FIRST;
    end else if (second_delayed) begin
      pair_state <= STEP_SECOND;
    end else if (single_delayed) begin
      pair_state <= STEP_SINGLE;
    end else begin
      pair_state <= STEP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_second) begin
      pair_upper <= first_word[31:0];
      pair_lower <= read_data[31:0];
    end else if (second_delayed) begin
      pair_upper <= first_word[63:32];
      pair_lower <= second_high;
    end else if (single_delayed) begin
      pair_upper <= first_word[31:0];
      pair_lower <= first_word[63:32];
    end
  end

  // sum and difference
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [16:0] negated_re;

  assign upper_re = pair_upper[15:0];
  assign upper_im = pair_upper[31:16];
  assign lower_re = pair_lower[15:0];
  assign lower_im = pair_lower[31:16];

  // floor((a + b + 1) / 2) always fits 16 bits, so the top output needs no saturation
  assign top_re = 16'((17'(upper_re) + 17'(lower_re) + 17'sd1) >>> 1);
  assign top_im = 16'((17'(upper_im) + 17'(lower_im) + 17'sd1) >>> 1);
  assign difference_re = 17'(upper_re) - 17'(lower_re);
  assign difference_im = 17'(upper_im) - 17'(lower_im);

  // The fourth product takes -d_re instead of -sin, because the sine arrives from the
  // shared twiddle unit with no time left for a negation.
  assign negated_re = 17'(lower_re) - 17'(upper_re);

  // twiddle factors, with the bypass factors as the 17-bit code 32768
  logic signed [16:0] factor_cos;
  logic signed [16:0] factor_sin;

  always_comb begin
    if (twiddle_kind == KIND_UNITY) begin
      factor_cos = 17'sd32768;
      factor_sin = 17'sd0;
    end else if (twiddle_kind == KIND_MINUS_J) begin
      factor_cos = 17'sd0;
      factor_sin = 17'sd32768;
    end else begin
      factor_cos = 17'(signed'(twiddle_cos));
      factor_sin = 17'(signed'(twiddle_sin));
    end
  end

  // multiplier operands: the two complex products, or four squares in the power pass
  logic               operand_power;
  logic [1:0]         operand_state;
  logic [31:0]        operand_top;
  logic signed [16:0] operand_x [4];
  logic signed [16:0] operand_y [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_power <= 1'b0;
      operand_state <= STEP_NONE;
    end else begin
      operand_power <= tag_power;
      operand_state <= pair_state;
    end
  end

  always_ff @(posedge clk) begin
    operand_top <= {top_im, top_re};
    if (tag_power) begin
      for (int i = 0; i < 4; i++) begin
        operand_x[i] <= 17'(signed'(read_data[16*i +: 16]));
        operand_y[i] <= 17'(signed'(read_data[16*i +: 16]));
      end
    end else if (pair_state != STEP_NONE) begin
      operand_x[0] <= difference_re;
      operand_x[1] <= difference_im;
      operand_x[2] <= difference_im;
      operand_x[3] <= negated_re;
      operand_y[0] <= factor_cos;
      operand_y[1] <= factor_sin;
      operand_y[2] <= factor_cos;
      operand_y[3] <= factor_sin;
    end
  end

  // multiply, first stage: x times each four-bit slice of y, the top slice signed
  logic               multiply_power;
  logic [1:0]         multiply_state;
  logic [31:0]        multiply_top;
  logic signed [21:0] partial_high [4];
  logic signed [20:0] partial_low  [4][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_power <= 1'b0;
      multiply_state <= STEP_NONE;
    end else begin
      multiply_power <= operand_power;
      multiply_state <= operand_state;
    end
  end

  always_ff @(posedge clk) begin
    multiply_top <= operand_top;
    for (int i = 0; i < 4; i++) begin
      partial_high[i] <= 22'(operand_x[i] * signed'(operand_y[i][16:12]));
      for (int p = 0; p < 3; p++) begin
        partial_low[i][p] <= 21'(operand_x[i] * signed'({1'b0, operand_y[i][4*p +: 4]}));
      end
    end
  end

  // multiply, second stage: slices summed into the four products
  logic               product_power;
  logic [1:0]         product_state;
  logic [31:0]        product_top;
  logic signed [33:0] product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_power <= 1'b0;
      product_state <= STEP_NONE;
    end else begin
      product_power <= multiply_power;
      product_state <= multiply_state;
    end
  end

  always_ff @(posedge clk) begin
    product_top <= multiply_top;
    for (int i = 0; i < 4; i++) begin
      product[i] <= (34'(partial_high[i]) <<< 12) + (34'(partial_low[i][2]) <<< 8) + (34'(partial_low[i][1]) <<< 4) + 34'(partial_low[i][0]);
    end
  end

  // multiply, third stage: products summed in pairs, rounded for the transform
  logic [1:0]         sum_state;
  logic [31:0]        sum_top;
  logic signed [34:0] product_sum [2];
  logic signed [34:0] rounding;

  assign rounding = product_power ? 35'sd0 : 35'sd32768;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_state <= STEP_NONE;
    end else begin
      sum_state <= product_state;
    end
  end

  always_ff @(posedge clk) begin
    sum_top <= product_top;
    for (int i = 0; i < 2; i++) begin
      product_sum[i] <= 35'(product[2*i]) + 35'(product[2*i+1]) + rounding;
    end
  end

  // in the power pass the sums are re^2 + im^2 of bins c and c + 1024
  assign power_pair = {product_sum[1][31:0], product_sum[0][31:0]};

  // scale and saturate
  function automatic logic [15:0] saturate(input logic signed [18:0] scaled);
    if (scaled > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if (scaled < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = scaled[15:0];
    end
  endfunction

  logic [1:0]  result_state;
  logic [31:0] result_top;
  logic [31:0] result_bottom;
  logic [31:0] bottom_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_state <= STEP_NONE;
    end else begin
      result_state <= sum_state;
    end
  end

  always_ff @(posedge clk) begin
    result_top <= sum_top;
    result_bottom <= {saturate(product_sum[1][34:16]), saturate(product_sum[0][34:16])};
    bottom_hold <= result_bottom;
  end

  // output words: both tops first, then both bottoms
  logic [63:0] result_word;

  always_ff @(posedge clk) begin
    case (result_state)
      STEP_FIRST: result_word <= {sum_top, result_top};
      STEP_SECOND: result_word <= {result_bottom, bottom_hold};
      default: result_word <= {result_bottom, result_top};
    endcase
  end

  // one more stage keeps the read-to-write distance even, which the bank map needs
  always_ff @(posedge clk) begin
    write_data <= result_word;
  end

endmodule
