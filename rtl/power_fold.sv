module power_fold (
  input  logic         clk,
  input  logic         rst,

  input  logic         fold_start,
  input  logic [2:0]   segment,
  input  logic [2:0]   average_weight,
  output logic         fold_complete,
  output logic         fold_done,

  input  logic         power_valid,
  input  logic [9:0]   power_index,
  input  logic [255:0] power_bins,
  output logic         power_ready,

  input  logic [63:0]  channel_measured,

  output logic         fold_map_request,
  output logic         fold_map_write,
  output logic [1:0]   fold_map_macro,
  output logic [7:0]   fold_map_row,
  output logic [63:0]  fold_map_write_data,
  input  logic         fold_map_grant,
  input  logic         fold_read_valid,
  input  logic [255:0] map_read_data
);

  localparam int QUEUE_DEPTH = 8;

  function automatic logic [71:0] add_power_terms(input logic [35:0] first, input logic [35:0] second, input logic [35:0] third);
    add_power_terms = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  function automatic logic [47:0] add_average_terms(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    add_average_terms = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // chain sums, carry-save
  logic [1:0]            keep;
  logic [143:0]          chain_next;
  logic                  chain_valid;
  logic [9:0]            chain_index;
  logic [143:0]          chain_vector;

  // bins 2047, 0 and 1 carry the receivers' offset and are dropped here
  assign keep[0] = power_index > 10'd1;
  assign keep[1] = power_index != 10'd1023;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [143:0] term;
      logic [71:0]  partial;
      for (int c = 0; c < 4; c++) begin
        term[36*c +: 36] = keep[h] ? 36'(power_bins[64*c+32*h +: 32]) : 36'd0;
      end
      partial = add_power_terms(term[35:0], term[71:36], term[107:72]);
      chain_next[72*h +: 72] = add_power_terms(partial[35:0], partial[71:36], term[143:108]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      chain_index <= power_index;
      chain_vector <= chain_next;
    end
  end

  // four bins to a map bin
  logic                  total_valid;
  logic [7:0]            total_bin;
  logic [143:0]          total_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= chain_valid && chain_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid) begin
      total_bin <= chain_index[9:2];
      for (int h = 0; h < 2; h++) begin
        logic [71:0] partial;
        if (chain_index[1:0] == 2'd0) begin
          total_vector[72*h +: 72] <= chain_vector[72*h +: 72];
        end else begin
          partial = add_power_terms(total_vector[72*h +: 36], total_vector[72*h+36 +: 36], chain_vector[72*h +: 36]);
          total_vector[72*h +: 72] <= add_power_terms(partial[35:0], partial[71:36], chain_vector[72*h+36 +: 36]);
        end
      end
    end
  end

  // carry-propagate add in two halves
  logic                  low_valid;
  logic [7:0]            low_bin;
  logic [37:0]           low_sum;
  logic [71:0]           high_vector;
  logic                  sum_valid;
  logic [7:0]            sum_bin;
  logic [71:0]           sum_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      low_valid <= total_valid;
      sum_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      low_bin <= total_bin;
      for (int h = 0; h < 2; h++) begin
        low_sum[19*h +: 19] <= 19'(total_vector[72*h +: 18]) + 19'(total_vector[72*h+36 +: 18]);
        high_vector[36*h +: 18] <= total_vector[72*h+18 +: 18];
        high_vector[36*h+18 +: 18] <= total_vector[72*h+54 +: 18];
      end
    end
    if (low_valid) begin
      sum_bin <= low_bin;
      for (int h = 0; h < 2; h++) begin
        sum_total[36*h +: 36] <= {high_vector[36*h +: 18] + high_vector[36*h+18 +: 18] + 18'(low_sum[19*h+18]), low_sum[19*h +: 18]};
      end
    end
  end

  // normalize
  logic        coarse_valid;
  logic [7:0]  coarse_bin;
  logic [71:0] coarse_value;
  logic [11:0] coarse_shift;
  logic        fine_valid;
  logic [7:0]  fine_bin;
  logic [31:0] fine_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
      fine_valid <= 1'b0;
    end else begin
      coarse_valid <= sum_valid;
      fine_valid <= coarse_valid;
    end
  end

  logic [71:0] coarse_value_next;
  logic [11:0] coarse_shift_next;
  logic [31:0] fine_code_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [35:0] value;
      logic [5:0]  shift;
      value = sum_total[36*h +: 36];
      shift = 6'd0;
      if (value[35:4] == 32'd0) begin
        value = value << 32;
        shift = shift + 6'd32;
      end
      if (value[35:20] == 16'd0) begin
        value = value << 16;
        shift = shift + 6'd16;
      end
      if (value[35:28] == 8'd0) begin
        value = value << 8;
        shift = shift + 6'd8;
      end
      coarse_value_next[36*h +: 36] = value;
      coarse_shift_next[6*h +: 6] = shift;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      coarse_bin <= sum_bin;
      coarse_value <= coarse_value_next;
      coarse_shift <= coarse_shift_next;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [35:0] value;
      logic [5:0]  shift;
      value = coarse_value[36*h +: 36];
      shift = coarse_shift[6*h +: 6];
      if (value[35:32] == 4'd0) begin
        value = value << 4;
        shift = shift + 6'd4;
      end
      if (value[35:34] == 2'd0) begin
        value = value << 2;
        shift = shift + 6'd2;
      end
      if (!value[35]) begin
        value = value << 1;
        shift = shift + 6'd1;
      end
      fine_code_next[16*h +: 16] = value[35] ? {6'd35 - shift, value[34:25]} : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      fine_bin <= coarse_bin;
      fine_code <= fine_code_next;
    end
  end

  // the map bins next to the offset bins are scaled for the bins they keep
  logic        code_valid;
  logic [7:0]  code_bin;
  logic [15:0] upper_code;
  logic [15:0] lower_code;
  logic [16:0] upper_scaled;
  logic [16:0] lower_scaled;

  assign upper_scaled = {1'b0, fine_code[15:0]} + ((fine_bin == 8'd0) ? 17'd1024 : 17'd0);
  assign lower_scaled = {1'b0, fine_code[31:16]} + ((fine_bin == 8'd255) ? 17'd425 : 17'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid) begin
      code_bin <= fine_bin;
      upper_code <= upper_scaled[16] ? 16'hFFFF : upper_scaled[15:0];
      lower_code <= lower_scaled[16] ? 16'hFFFF : lower_scaled[15:0];
    end
  end

  // code queue
  logic [39:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        queue_pop;
  logic [39:0] queue_head;

  assign queue_head = queue[queue_read];
  assign queue_count_next = queue_count + {3'd0, code_valid} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst || fold_start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (code_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      queue[queue_write] <= {code_bin, upper_code, lower_code};
    end
  end

  // ready falls early enough for 8 beats in flight, 4 in the sum stages and two map bins in the later stages
  always_ff @(posedge clk) begin
    if (rst) begin
      power_ready <= 1'b0;
    end else begin
      power_ready <= queue_count_next <= 4'd1;
    end
  end

  // word assembly
  logic        word_full;
  logic [5:0]  word_index;
  logic [63:0] upper_word;
  logic [63:0] lower_word;
  logic        engine_busy;
  logic        engine_load;

  assign queue_pop = queue_count != 4'd0 && !word_full;
  assign engine_load = word_full && !engine_busy;

  always_ff @(posedge clk) begin
    if (rst || fold_start) begin
      word_full <= 1'b0;
    end else if (queue_pop) begin
      word_full <= queue_head[33:32] == 2'd3;
    end else if (engine_load) begin
      word_full <= 1'b0;
    end
  end

  // the fields are written at constant offsets because Yosys turns a write at a
  // variable offset into a select at a negative offset, which Verilator reads as 0
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      word_index <= queue_head[39:34];
      for (int k = 0; k < 4; k++) begin
        if (queue_head[33:32] == 2'(k)) begin
          upper_word[16*k +: 16] <= queue_head[31:16];
          lower_word[16*k +: 16] <= queue_head[15:0];
        end
      end
    end
  end

  // read-modify-write of the two words
  localparam logic [1:0] READ_UPPER = 2'd0;
  localparam logic [1:0] READ_LOWER = 2'd1;
  localparam logic [1:0] WRITE_UPPER = 2'd2;
  localparam logic [1:0] WRITE_LOWER = 2'd3;

  logic [1:0]  engine_step;
  logic [5:0]  engine_index;
  logic [63:0] engine_upper;
  logic [63:0] engine_lower;
  logic        engine_upper_measured;
  logic        engine_lower_measured;
  logic [7:0]  upper_row;
  logic [7:0]  lower_row;
  logic [63:0] upper_result;
  logic [63:0] lower_result;
  logic        upper_result_valid;
  logic        lower_result_valid;

  assign upper_row = {segment, 1'b1, engine_index[5:2]};
  assign lower_row = {segment, 1'b0, engine_index[5:2]};

  always_ff @(posedge clk) begin
    if (rst || fold_start) begin
      engine_busy <= 1'b0;
      engine_step <= READ_UPPER;
    end else if (engine_load) begin
      engine_busy <= 1'b1;
      engine_step <= READ_UPPER;
    end else if (fold_map_grant) begin
      engine_busy <= engine_step != WRITE_LOWER;
      engine_step <= engine_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_index <= word_index;
      engine_upper <= upper_word;
      engine_lower <= lower_word;
      engine_upper_measured <= channel_measured[{segment, 1'b1, word_index[5:4]}];
      engine_lower_measured <= channel_measured[{segment, 1'b0, word_index[5:4]}];
    end
  end

  always_comb begin
    fold_map_macro = engine_index[1:0];
    case (engine_step)
      READ_UPPER: begin
        fold_map_request = engine_busy;
        fold_map_write = 1'b0;
        fold_map_row = upper_row;
        fold_map_write_data = upper_result;
      end
      READ_LOWER: begin
        fold_map_request = engine_busy;
        fold_map_write = 1'b0;
        fold_map_row = lower_row;
        fold_map_write_data = upper_result;
      end
      WRITE_UPPER: begin
        fold_map_request = engine_busy && upper_result_valid;
        fold_map_write = 1'b1;
        fold_map_row = upper_row;
        fold_map_write_data = upper_result;
      end
      default: begin
        fold_map_request = engine_busy && lower_result_valid;
        fold_map_write = 1'b1;
        fold_map_row = lower_row;
        fold_map_write_data = lower_result;
      end
    endcase
  end

  // the average m + floor((L - m + h) / 2^w) is formed as floor((m * 2^w + L - m + h) / 2^w), so m is
  // needed only in the first stage. A channel not yet measured takes L.
  logic        second_read;
  logic        terms_valid;
  logic        terms_lower;
  logic [95:0] terms_sum;
  logic [95:0] terms_carry;
  logic [95:0] terms_sum_next;
  logic [95:0] terms_carry_next;
  logic        average_valid;
  logic        average_lower;
  logic [95:0] average_numerator;
  logic [23:0] rounding;
  logic [63:0] old_word;

  assign rounding = (average_weight == 3'd0) ? 24'd1 : (24'd1 << (average_weight - 3'd1)) + 24'd1;
  assign old_word = map_read_data[64*engine_index[1:0] +: 64];

  always_ff @(posedge clk) begin
    if (rst || engine_load) begin
      second_read <= 1'b0;
      terms_valid <= 1'b0;
      average_valid <= 1'b0;
    end else begin
      terms_valid <= fold_read_valid;
      average_valid <= terms_valid;
      if (fold_read_valid) begin
        second_read <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [23:0] old;
      logic [15:0] fresh;
      logic [47:0] partial;
      logic [47:0] reduced;
      old = 24'(old_word[16*k +: 16]);
      fresh = second_read ? engine_lower[16*k +: 16] : engine_upper[16*k +: 16];
      partial = add_average_terms(old << average_weight, ~old, 24'(fresh));
      reduced = add_average_terms(partial[23:0], partial[47:24], rounding);
      terms_sum_next[24*k +: 24] = reduced[23:0];
      terms_carry_next[24*k +: 24] = reduced[47:24];
    end
  end

  always_ff @(posedge clk) begin
    if (fold_read_valid) begin
      terms_lower <= second_read;
      terms_sum <= terms_sum_next;
      terms_carry <= terms_carry_next;
    end
    if (terms_valid) begin
      average_lower <= terms_lower;
      for (int k = 0; k < 4; k++) begin
        average_numerator[24*k +: 24] <= terms_sum[24*k +: 24] + terms_carry[24*k +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || engine_load) begin
      upper_result_valid <= 1'b0;
      lower_result_valid <= 1'b0;
    end else if (average_valid) begin
      if (average_lower) begin
        lower_result_valid <= 1'b1;
      end else begin
        upper_result_valid <= 1'b1;
      end
    end
  end

  logic [63:0] averaged;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      averaged[16*k +: 16] = 16'(average_numerator[24*k +: 24] >> average_weight);
    end
  end

  always_ff @(posedge clk) begin
    if (average_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (average_lower) begin
          lower_result[16*k +: 16] <= engine_lower_measured ? averaged[16*k +: 16] : engine_lower[16*k +: 16];
        end else begin
          upper_result[16*k +: 16] <= engine_upper_measured ? averaged[16*k +: 16] : engine_upper[16*k +: 16];
        end
      end
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_complete <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      fold_complete <= fold_map_grant && engine_step == WRITE_LOWER && engine_index == 6'd63;
      fold_done <= fold_complete;
    end
  end

endmodule
