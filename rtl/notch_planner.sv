module notch_planner (
  input  logic         clk,
  input  logic         rst,

  input  logic         select_valid,
  input  logic [1:0]   select_band,
  input  logic [5:0]   select_channel,

  input  logic         config_valid,
  input  logic [15:0]  notch_threshold,
  input  logic [15:0]  backoff_reference,
  input  logic [1:0]   map_band,
  input  logic         map_band_valid,
  input  logic         clear_busy,
  input  logic [63:0]  channel_measured,

  output logic         planner_read,
  output logic [7:0]   planner_row,
  input  logic         planner_read_valid,
  input  logic [255:0] map_read_data,

  output logic         agc_valid,
  output logic [63:0]  agc_data,
  input  logic         agc_ready,

  output logic         command_issued,
  output logic         select_superseded,
  output logic         command_waiting,
  output logic         planner_busy
);

  localparam int STEPS = 13;

  // entries are {code, bin}, 22 bits. On equal codes the lower bin ranks higher, and in
  // every merge below the upper quad holds the lower bins, so only codes are compared.
  function automatic logic [27:0] order_octet(input logic [175:0] entry);
    int n;
    n = 0;
    order_octet = '0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        order_octet[n] = entry[22*q+6 +: 16] > entry[22*p+6 +: 16];
        n++;
      end
    end
  endfunction

  // top four of eight by rank, the rank being the count of entries placed above
  function automatic logic [87:0] select_octet(input logic [175:0] entry, input logic [27:0] order);
    logic [63:0] above;
    logic [23:0] rank;
    int n;
    n = 0;
    above = '0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        above[8*p+q] = order[n];
        above[8*q+p] = !order[n];
        n++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      rank[3*p +: 3] = 3'd0;
      for (int q = 0; q < 8; q++) begin
        rank[3*p +: 3] = rank[3*p +: 3] + 3'(above[8*p+q]);
      end
    end
    select_octet = '0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++) begin
        if (rank[3*p +: 3] == 3'(k)) begin
          select_octet[22*k +: 22] = select_octet[22*k +: 22] | entry[22*p +: 22];
        end
      end
    end
  endfunction

  // bit 4i+j is set when entry j of the lower quad ranks above entry i of the upper quad
  function automatic logic [15:0] order_quads(input logic [87:0] upper, input logic [87:0] lower);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        order_quads[4*i+j] = lower[22*j+6 +: 16] > upper[22*i+6 +: 16];
      end
    end
  endfunction

  // bit 8k+i places upper entry i, and bit 8k+4+j lower entry j, at position k of the merged quad
  function automatic logic [31:0] take_quads(input logic [15:0] lower_first);
    take_quads = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i <= k; i++) begin
        if (k == i) begin
          take_quads[8*k+i] = !lower_first[4*i];
        end else begin
          take_quads[8*k+i] = lower_first[4*i+k-i-1] && !lower_first[4*i+k-i];
        end
      end
      for (int j = 0; j <= k; j++) begin
        if (k == j) begin
          take_quads[8*k+4+j] = lower_first[j];
        end else begin
          take_quads[8*k+4+j] = !lower_first[4*(k-j-1)+j] && lower_first[4*(k-j)+j];
        end
      end
    end
  endfunction

  function automatic logic [87:0] merge_quads(input logic [87:0] upper, input logic [87:0] lower, input logic [15:0] lower_first);
    logic [31:0] take;
    take = take_quads(lower_first);
    merge_quads = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (take[8*k+i]) begin
          merge_quads[22*k +: 22] = merge_quads[22*k +: 22] | upper[22*i +: 22];
        end
        if (take[8*k+4+i]) begin
          merge_quads[22*k +: 22] = merge_quads[22*k +: 22] | lower[22*i +: 22];
        end
      end
    end
  endfunction

  function automatic logic [43:0] add_three(input logic [21:0] first, input logic [21:0] second, input logic [21:0] third);
    add_three = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // eighteen terms to two in six carry-save levels
  function automatic logic [43:0] reduce_terms(input logic [395:0] term);
    logic [263:0] level1;
    logic [175:0] level2;
    logic [131:0] level3;
    logic [87:0]  level4;
    logic [65:0]  level5;
    for (int i = 0; i < 6; i++) begin
      level1[44*i +: 44] = add_three(term[66*i +: 22], term[66*i+22 +: 22], term[66*i+44 +: 22]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[44*i +: 44] = add_three(level1[66*i +: 22], level1[66*i+22 +: 22], level1[66*i+44 +: 22]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[44*i +: 44] = add_three(level2[66*i +: 22], level2[66*i+22 +: 22], level2[66*i+44 +: 22]);
    end
    level3[131:88] = level2[175:132];
    for (int i = 0; i < 2; i++) begin
      level4[44*i +: 44] = add_three(level3[66*i +: 22], level3[66*i+22 +: 22], level3[66*i+44 +: 22]);
    end
    level5[43:0] = add_three(level4[21:0], level4[43:22], level4[65:44]);
    level5[65:44] = level4[87:66];
    reduce_terms = add_three(level5[21:0], level5[43:22], level5[65:44]);
  endfunction

  // select queue
  logic             plan_active;
  logic [STEPS-1:0] plan_step;
  logic             waiting_valid;
  logic [1:0]       waiting_band;
  logic [5:0]       waiting_channel;
  logic             start_immediate;
  logic             start_waiting;
  logic             start;
  logic [1:0]       start_band;
  logic [5:0]       start_channel;
  logic             start_no_data;

  assign start_immediate = select_valid && !plan_active && !waiting_valid && !agc_valid;
  assign start_waiting = waiting_valid && !plan_active && !agc_valid;
  assign start = start_immediate || start_waiting;
  assign start_band = start_waiting ? waiting_band : select_band;
  assign start_channel = start_waiting ? waiting_channel : select_channel;
  assign start_no_data = !config_valid || clear_busy || !map_band_valid || (start_band != map_band) || !channel_measured[start_channel];

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      select_superseded <= 1'b0;
    end else begin
      select_superseded <= select_valid && !start_immediate && waiting_valid && !start_waiting;
      if (select_valid && !start_immediate) begin
        waiting_valid <= 1'b1;
      end else if (start_waiting) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && !start_immediate) begin
      waiting_band <= select_band;
      waiting_channel <= select_channel;
    end
  end

  // plan sequence
  logic        plan_no_data;
  logic [1:0]  plan_band;
  logic [5:0]  plan_channel;
  logic [15:0] plan_notch_threshold;
  logic [15:0] plan_backoff_reference;
  logic        load;

  assign load = plan_step[STEPS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_active <= 1'b0;
      plan_step <= '0;
    end else begin
      plan_step <= {plan_step[STEPS-2:0], start};
      if (start) begin
        plan_active <= 1'b1;
      end else if (load) begin
        plan_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      plan_no_data <= start_no_data;
      plan_band <= start_band;
      plan_channel <= start_channel;
      plan_notch_threshold <= notch_threshold;
      plan_backoff_reference <= backoff_reference;
    end
  end

  // map reads
  always_ff @(posedge clk) begin
    if (rst) begin
      planner_read <= 1'b0;
      planner_row <= '0;
    end else if (start) begin
      planner_read <= !start_no_data;
      planner_row <= {start_channel, 2'd0};
    end else if (planner_read) begin
      planner_read <= planner_row[1:0] != 2'd3;
      planner_row <= planner_row + 8'd1;
    end
  end

  // beat entries and their order within each half row
  logic [1:0]            beat_row;
  logic [351:0]          beat_entry;
  logic                  half_order_valid;
  logic [1:0]            half_order_row;
  logic [351:0]          half_order_entry;
  logic [55:0]           half_order;

  always_ff @(posedge clk) begin
    if (start) begin
      beat_row <= 2'd0;
    end else if (planner_read_valid) begin
      beat_row <= beat_row + 2'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_entry[22*i +: 22] = {map_read_data[16*i +: 16], beat_row, 4'(i)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_order_valid <= 1'b0;
    end else begin
      half_order_valid <= planner_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (planner_read_valid) begin
      half_order_row <= beat_row;
      half_order_entry <= beat_entry;
      half_order[27:0] <= order_octet(beat_entry[175:0]);
      half_order[55:28] <= order_octet(beat_entry[351:176]);
    end
  end

  // channel sum, carried in carry-save form from beat to beat
  logic [43:0]       sum_vector;
  logic [395:0]      sum_terms;
  logic [15:0]       channel_mean;
  logic [16:0]       notch_floor;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sum_terms[22*i +: 22] = 22'(map_read_data[16*i +: 16]);
    end
    sum_terms[395:352] = (beat_row == 2'd0) ? 44'd0 : sum_vector;
  end

  always_ff @(posedge clk) begin
    if (planner_read_valid) begin
      sum_vector <= reduce_terms(sum_terms);
    end
    if (half_order_valid) begin
      channel_mean <= 16'((sum_vector[21:0] + sum_vector[43:22]) >> 6);
    end
    notch_floor <= {1'b0, channel_mean} + {1'b0, plan_notch_threshold};
  end

  // top four of each half
  logic                  pair_valid;
  logic [1:0]            pair_row;
  logic [175:0]          pair_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= half_order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_order_valid) begin
      pair_row <= half_order_row;
      pair_entry[87:0] <= select_octet(half_order_entry[175:0], half_order[27:0]);
      pair_entry[175:88] <= select_octet(half_order_entry[351:176], half_order[55:28]);
    end
  end

  // top four of the beat
  logic                  beat_order_valid;
  logic [1:0]            beat_order_row;
  logic [175:0]          beat_order_entry;
  logic [15:0]           beat_order;
  logic                  top_valid;
  logic [1:0]            top_row;
  logic [87:0]           top_entry;

  // the beats merge on held_entry and top_entry, rows 0 and 1, rows 2 and 3, then both results
  localparam logic [1:0] FIRST_PAIR = 2'd0;
  localparam logic [1:0] SECOND_PAIR = 2'd1;
  localparam logic [1:0] CHANNEL = 2'd2;

  logic [87:0]      held_entry;
  logic [87:0]      first_pair_entry;
  logic             final_start;
  logic             merge_start;
  logic [1:0]       merge_start_tag;
  logic             merge_order_valid;
  logic [1:0]       merge_order_tag;
  logic [87:0]      merge_order_upper;
  logic [87:0]      merge_order_lower;
  logic [15:0]      merge_order;
  logic [87:0]      merge_result;
  logic             second_pair_done;

  assign merge_start = (top_valid && top_row[0]) || final_start;
  assign merge_start_tag = final_start ? CHANNEL : (top_row[1] ? SECOND_PAIR : FIRST_PAIR);
  assign merge_result = merge_quads(merge_order_upper, merge_order_lower, merge_order);
  assign second_pair_done = merge_order_valid && merge_order_tag == SECOND_PAIR;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_order_valid <= 1'b0;
      top_valid <= 1'b0;
      merge_order_valid <= 1'b0;
      final_start <= 1'b0;
    end else begin
      beat_order_valid <= pair_valid;
      top_valid <= beat_order_valid;
      merge_order_valid <= merge_start;
      final_start <= second_pair_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      beat_order_row <= pair_row;
      beat_order_entry <= pair_entry;
      beat_order <= order_quads(pair_entry[87:0], pair_entry[175:88]);
    end
    if (beat_order_valid) begin
      top_row <= beat_order_row;
      top_entry <= merge_quads(beat_order_entry[87:0], beat_order_entry[175:88], beat_order);
    end else if (second_pair_done) begin
      top_entry <= merge_result;
    end
    if (top_valid && !top_row[0]) begin
      held_entry <= top_entry;
    end else if (second_pair_done) begin
      held_entry <= first_pair_entry;
    end
    if (merge_order_valid && merge_order_tag == FIRST_PAIR) begin
      first_pair_entry <= merge_result;
    end
    if (merge_start) begin
      merge_order_tag <= merge_start_tag;
      merge_order_upper <= held_entry;
      merge_order_lower <= top_entry;
      merge_order <= order_quads(held_entry, top_entry);
    end
  end

  // thresholds and backoff of every candidate, ahead of the last select
  logic [3:0] upper_notch;
  logic [3:0] lower_notch;
  logic [7:0] upper_backoff;
  logic [7:0] lower_backoff;

  function automatic logic [7:0] backoff_of(input logic [15:0] peak, input logic [15:0] reference);
    logic [10:0] excess;
    excess = 11'(({1'b0, peak} - {1'b0, reference}) >> 6);
    if (excess[10]) begin
      backoff_of = 8'd0;
    end else if (excess[9:8] != 2'd0) begin
      backoff_of = 8'd255;
    end else begin
      backoff_of = excess[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (final_start) begin
      for (int i = 0; i < 4; i++) begin
        upper_notch[i] <= {1'b0, held_entry[22*i+6 +: 16]} >= notch_floor;
        lower_notch[i] <= {1'b0, top_entry[22*i+6 +: 16]} >= notch_floor;
      end
      upper_backoff <= backoff_of(held_entry[21:6], plan_backoff_reference);
      lower_backoff <= backoff_of(top_entry[21:6], plan_backoff_reference);
    end
  end

  // the channel's last select feeds the command register directly
  logic [31:0]     final_take;
  logic [3:0]      final_notch;
  logic [7:0]      final_backoff;

  always_comb begin
    final_take = take_quads(merge_order);
    final_backoff = final_take[0] ? upper_backoff : lower_backoff;
    for (int k = 0; k < 4; k++) begin
      final_notch[k] = |(final_take[8*k +: 8] & {lower_notch, upper_notch});
    end
  end

  // command register
  logic [63:0] command;

  always_comb begin
    command = '0;
    command[5:0] = plan_channel;
    command[7:6] = plan_band;
    if (plan_no_data) begin
      command[8] = 1'b1;
    end else begin
      command[15:12] = final_notch;
      command[23:16] = final_backoff;
      command[39:24] = channel_mean;
      for (int k = 0; k < 4; k++) begin
        command[40+6*k +: 6] = final_notch[k] ? merge_result[22*k +: 6] : 6'd0;
      end
    end
  end

  // agc_ready reaches the valid flop alone, because a plan starts only with the register empty
  always_ff @(posedge clk) begin
    if (rst) begin
      agc_valid <= 1'b0;
    end else begin
      agc_valid <= load || (agc_valid && !agc_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      agc_data <= '0;
      command_issued <= 1'b0;
    end else begin
      command_issued <= load;
      if (load) begin
        agc_data <= command;
      end
    end
  end

  assign command_waiting = agc_valid;
  assign planner_busy = plan_active || waiting_valid || agc_valid;

endmodule
