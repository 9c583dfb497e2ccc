module spur_tracker (
  input  logic         clk,
  input  logic         rst,

  input  logic         spur_start,
  input  logic [2:0]   segment,
  input  logic [15:0]  spur_threshold,
  input  logic [2:0]   spur_age_limit,
  output logic         spur_done,

  output logic         spur_map_request,
  output logic [7:0]   spur_map_row,
  input  logic         spur_map_grant,
  input  logic         spur_read_valid,
  input  logic [255:0] map_read_data,

  output logic         spur_table_request,
  output logic         spur_table_write,
  output logic [5:0]   spur_table_address,
  output logic [27:0]  spur_table_write_data,
  input  logic         spur_table_grant,
  input  logic         spur_table_read_valid,
  input  logic [27:0]  spur_table_read_data
);

  function automatic logic [39:0] add_three(input logic [19:0] first, input logic [19:0] second, input logic [19:0] third);
    add_three = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // sixteen codes to two terms in six carry-save levels
  function automatic logic [1:0][19:0] reduce_codes(input logic [15:0][19:0] term);
    logic [10:0][19:0] level1;
    logic [7:0][19:0]  level2;
    logic [5:0][19:0]  level3;
    logic [3:0][19:0]  level4;
    logic [2:0][19:0]  level5;
    for (int i = 0; i < 5; i++) begin
      {level1[2*i+1], level1[2*i]} = add_three(term[3*i], term[3*i+1], term[3*i+2]);
    end
    level1[10] = term[15];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = add_three(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = add_three(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = add_three(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = add_three(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    reduce_codes = add_three(level5[0], level5[1], level5[2]);
  endfunction

  // channel reads. At most two channels are in flight, because entries are kept in two slots.
  logic       active;
  logic [3:0] next_offset;
  logic [3:0] updated_count;
  logic       reading;
  logic [2:0] read_offset;
  logic [1:0] read_row;
  logic       entry_pending;
  logic [2:0] entry_offset;
  logic       write_pending;
  logic [5:0] write_address;
  logic       channel_end;
  logic       start_channel;

  assign start_channel = active && !reading && !entry_pending && !next_offset[3] && next_offset <= updated_count + 4'd1;
  assign spur_map_request = reading;
  assign spur_map_row = {segment, read_offset, read_row};
  assign spur_table_request = write_pending || entry_pending;
  assign spur_table_write = write_pending;
  assign spur_table_address = write_pending ? write_address : {segment, entry_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_offset <= '0;
      updated_count <= '0;
      reading <= 1'b0;
      entry_pending <= 1'b0;
      spur_done <= 1'b0;
    end else if (spur_start) begin
      active <= 1'b1;
      next_offset <= '0;
      updated_count <= '0;
      reading <= 1'b0;
      entry_pending <= 1'b0;
      spur_done <= 1'b0;
    end else begin
      spur_done <= channel_end && updated_count == 4'd7;
      if (channel_end) begin
        updated_count <= updated_count + 4'd1;
        active <= updated_count != 4'd7;
      end
      if (start_channel) begin
        reading <= 1'b1;
        next_offset <= next_offset + 4'd1;
      end else if (spur_map_grant && read_row == 2'd3) begin
        reading <= 1'b0;
      end
      if (spur_map_grant && read_row == 2'd3) begin
        entry_pending <= 1'b1;
      end else if (spur_table_grant && !write_pending) begin
        entry_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_channel) begin
      read_offset <= next_offset[2:0];
      read_row <= 2'd0;
    end else if (spur_map_grant) begin
      read_row <= read_row + 2'd1;
    end
    if (spur_map_grant && read_row == 2'd3) begin
      entry_offset <= read_offset;
    end
  end

  // entries, one slot for each parity of the channel offset
  logic [1:0][27:0] entry;
  logic [1:0]       entry_ready;
  logic             entry_slot;
  logic             update;
  logic             update_slot;

  always_ff @(posedge clk) begin
    if (spur_table_grant && !write_pending) begin
      entry_slot <= entry_offset[0];
    end
    if (spur_table_read_valid) begin
      entry[entry_slot] <= spur_table_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || spur_start) begin
      entry_ready <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (spur_table_read_valid && entry_slot == 1'(i)) begin
          entry_ready[i] <= 1'b1;
        end else if (update && update_slot == 1'(i)) begin
          entry_ready[i] <= 1'b0;
        end
      end
    end
  end

  // pair maximum, quarter sum
  logic [4:0]        arrival;
  logic [15:0][19:0] code_terms;
  logic              pair_valid;
  logic [4:0]        pair_tag;
  logic [7:0][15:0]  pair_code;
  logic [7:0]        pair_index;
  logic [1:0][19:0]  pair_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      code_terms[i] = 20'(map_read_data[16*i +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || spur_start) begin
      arrival <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= spur_read_valid;
      if (spur_read_valid) begin
        arrival <= arrival + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spur_read_valid) begin
      pair_tag <= arrival;
      pair_sum <= reduce_codes(code_terms);
      for (int m = 0; m < 8; m++) begin
        pair_index[m] <= map_read_data[32*m+16 +: 16] > map_read_data[32*m +: 16];
        pair_code[m] <= (map_read_data[32*m+16 +: 16] > map_read_data[32*m +: 16]) ? map_read_data[32*m+16 +: 16] : map_read_data[32*m +: 16];
      end
    end
  end

  // on equal codes the lower bin wins at every level of the maximum
  logic             quad_valid;
  logic [4:0]       quad_tag;
  logic [3:0][15:0] quad_code;
  logic [3:0][1:0]  quad_index;
  logic [15:0]      quarter_floor;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      quad_tag <= pair_tag;
      for (int m = 0; m < 4; m++) begin
        if (pair_code[2*m+1] > pair_code[2*m]) begin
          quad_code[m] <= pair_code[2*m+1];
          quad_index[m] <= {1'b1, pair_index[2*m+1]};
        end else begin
          quad_code[m] <= pair_code[2*m];
          quad_index[m] <= {1'b0, pair_index[2*m]};
        end
      end
      quarter_floor <= 16'((pair_sum[0] + pair_sum[1]) >> 4);
    end
  end

  logic             octet_valid;
  logic [4:0]       octet_tag;
  logic [1:0][15:0] octet_code;
  logic [1:0][2:0]  octet_index;
  logic [16:0]      threshold_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      octet_valid <= 1'b0;
    end else begin
      octet_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      octet_tag <= quad_tag;
      for (int m = 0; m < 2; m++) begin
        if (quad_code[2*m+1] > quad_code[2*m]) begin
          octet_code[m] <= quad_code[2*m+1];
          octet_index[m] <= {1'b1, quad_index[2*m+1]};
        end else begin
          octet_code[m] <= quad_code[2*m];
          octet_index[m] <= {1'b0, quad_index[2*m]};
        end
      end
      threshold_level <= {1'b0, quarter_floor} + {1'b0, spur_threshold};
    end
  end

  logic        quarter_valid;
  logic [4:0]  quarter_tag;
  logic [15:0] quarter_code;
  logic [3:0]  quarter_index;
  logic [16:0] quarter_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= octet_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (octet_valid) begin
      quarter_tag <= octet_tag;
      quarter_level <= threshold_level;
      if (octet_code[1] > octet_code[0]) begin
        quarter_code <= octet_code[1];
        quarter_index <= {1'b1, octet_index[1]};
      end else begin
        quarter_code <= octet_code[0];
        quarter_index <= {1'b0, octet_index[0]};
      end
    end
  end

  // channel candidate, where a later quarter must be strictly higher to win
  logic        qualifies;
  logic        best_found;
  logic [15:0] best_code;
  logic [5:0]  best_bin;
  logic        next_found;
  logic [15:0] next_code;
  logic [5:0]  next_bin;
  logic        candidate_valid;
  logic [2:0]  candidate_offset;
  logic        candidate_found;
  logic [7:0]  candidate_level;
  logic [5:0]  candidate_bin;

  assign qualifies = {1'b0, quarter_code} >= quarter_level;

  always_comb begin
    if (quarter_tag[1:0] == 2'd0 || (qualifies && (!best_found || quarter_code > best_code))) begin
      next_found = qualifies;
      next_code = quarter_code;
      next_bin = {quarter_tag[1:0], quarter_index};
    end else begin
      next_found = best_found;
      next_code = best_code;
      next_bin = best_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      best_found <= next_found;
      best_code <= next_code;
      best_bin <= next_bin;
    end
    if (quarter_valid && quarter_tag[1:0] == 2'd3) begin
      candidate_offset <= quarter_tag[4:2];
      candidate_found <= next_found;
      candidate_level <= next_code[15:8];
      candidate_bin <= next_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || spur_start) begin
      candidate_valid <= 1'b0;
    end else if (quarter_valid && quarter_tag[1:0] == 2'd3) begin
      candidate_valid <= 1'b1;
    end else if (update) begin
      candidate_valid <= 1'b0;
    end
  end

  // entry update
  logic [27:0] old_entry;
  logic [27:0] updated;
  logic        update_write;
  logic [3:0]  age_limit;
  logic [3:0]  next_age;
  logic [5:0]  channel;
  logic        skip_end;

  assign update_slot = candidate_offset[0];
  assign update = candidate_valid && entry_ready[update_slot] && !write_pending;
  assign old_entry = entry[update_slot];
  assign channel = {segment, candidate_offset};
  assign age_limit = (spur_age_limit == 3'd0) ? 4'd1 : {1'b0, spur_age_limit};
  assign next_age = {1'b0, old_entry[2:0]} + 4'd1;

  always_comb begin
    update_write = 1'b1;
    if (!old_entry[27]) begin
      update_write = candidate_found;
      updated = {1'b1, channel, candidate_bin, candidate_level, 4'd1, 3'd0};
    end else if (candidate_found && candidate_bin == old_entry[20:15]) begin
      updated = {1'b1, channel, candidate_bin, candidate_level, (old_entry[6:3] == 4'd15) ? 4'd15 : old_entry[6:3] + 4'd1, 3'd0};
    end else if (candidate_found && candidate_level > old_entry[14:7]) begin
      updated = {1'b1, channel, candidate_bin, candidate_level, 4'd1, 3'd0};
    end else if (next_age >= age_limit) begin
      updated = '0;
    end else begin
      updated = {old_entry[27:3], next_age[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || spur_start) begin
      write_pending <= 1'b0;
      skip_end <= 1'b0;
    end else begin
      skip_end <= update && !update_write;
      if (update && update_write) begin
        write_pending <= 1'b1;
      end else if (spur_table_grant) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      write_address <= channel;
      spur_table_write_data <= updated;
    end
  end

  assign channel_end = (write_pending && spur_table_grant) || skip_end;

endmodule
