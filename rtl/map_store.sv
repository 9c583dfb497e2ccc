module map_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         clear_start,
  output logic         clear_busy,

  input  logic         fold_complete,
  input  logic [2:0]   segment,
  output logic [63:0]  channel_measured,

  input  logic         planner_read,
  input  logic [7:0]   planner_row,
  output logic         planner_read_valid,

  input  logic         fold_map_request,
  input  logic         fold_map_write,
  input  logic [1:0]   fold_map_macro,
  input  logic [7:0]   fold_map_row,
  input  logic [63:0]  fold_map_write_data,
  output logic         fold_map_grant,
  output logic         fold_read_valid,

  input  logic         spur_map_request,
  input  logic [7:0]   spur_map_row,
  output logic         spur_map_grant,
  output logic         spur_read_valid,

  output logic [255:0] map_read_data,

  input  logic         spur_table_request,
  input  logic         spur_table_write,
  input  logic [5:0]   spur_table_address,
  input  logic [27:0]  spur_table_write_data,
  output logic         spur_table_grant,
  output logic         spur_table_read_valid,
  output logic [27:0]  spur_table_read_data,
  output logic [6:0]   spur_count,

  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [4:0]   mem_macro,
  input  logic [7:0]   mem_address,
  input  logic [63:0]  mem_write_data,
  output logic         mem_done,
  output logic [63:0]  mem_read_data
);

  localparam logic [1:0] SOURCE_FOLD = 2'd0;
  localparam logic [1:0] SOURCE_SPUR = 2'd1;
  localparam logic [1:0] SOURCE_INDIRECT = 2'd2;
  localparam logic [1:0] SOURCE_CLEAR = 2'd3;

  // clear sweep
  logic       map_clear_request;
  logic [7:0] clear_row;
  logic       table_clear_active;
  logic [5:0] table_clear_address;
  logic       low_free;

  assign map_clear_request = clear_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy && low_free) begin
      clear_busy <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_clear_active <= 1'b0;
      table_clear_address <= '0;
    end else if (clear_start) begin
      table_clear_active <= 1'b1;
      table_clear_address <= '0;
    end else if (table_clear_active) begin
      table_clear_active <= table_clear_address != 6'd63;
      table_clear_address <= table_clear_address + 6'd1;
    end
  end

  // measured marks, set with a shifted mask because Yosys turns a part-select
  // write at a variable offset into a form that Verilator simulates as 0
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      channel_measured <= '0;
    end else if (fold_complete) begin
      channel_measured <= channel_measured | (64'hFF << {segment, 3'd0});
    end
  end

  // indirect requests
  logic        indirect_map_now;
  logic        indirect_table_now;
  logic        indirect_other;
  logic        map_pending;
  logic        map_pending_write;
  logic [1:0]  map_pending_macro;
  logic [7:0]  map_pending_address;
  logic [63:0] map_pending_data;
  logic        indirect_map_request;
  logic        indirect_map_write;
  logic [1:0]  indirect_map_macro;
  logic [7:0]  indirect_map_address;
  logic [63:0] indirect_map_data;
  logic        indirect_map_grant;

  assign indirect_map_now = mem_request && mem_macro[4:2] == 3'b100;
  assign indirect_table_now = mem_request && mem_macro == 5'd21;
  assign indirect_other = mem_request && !indirect_map_now && !indirect_table_now;
  assign indirect_map_request = indirect_map_now || map_pending;
  assign indirect_map_write = map_pending ? map_pending_write : mem_write;
  assign indirect_map_macro = map_pending ? map_pending_macro : mem_macro[1:0];
  assign indirect_map_address = map_pending ? map_pending_address : mem_address;
  assign indirect_map_data = map_pending ? map_pending_data : mem_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_pending <= 1'b0;
    end else begin
      map_pending <= indirect_map_request && !indirect_map_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (indirect_map_now) begin
      map_pending_write <= mem_write;
      map_pending_macro <= mem_macro[1:0];
      map_pending_address <= mem_address;
      map_pending_data <= mem_write_data;
    end
  end

  // request slot below the planner
  logic        low_valid;
  logic        low_write;
  logic [3:0]  low_enable;
  logic [7:0]  low_row;
  logic [63:0] low_data;
  logic [1:0]  low_source;
  logic [1:0]  low_macro;

  assign low_free = !low_valid || !planner_read;
  assign fold_map_grant = low_free && !map_clear_request && fold_map_request;
  assign spur_map_grant = low_free && !map_clear_request && !fold_map_request && spur_map_request;
  assign indirect_map_grant = low_free && !map_clear_request && !fold_map_request && !spur_map_request && indirect_map_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else if (low_free) begin
      low_valid <= map_clear_request || fold_map_request || spur_map_request || indirect_map_request;
    end
  end

  always_ff @(posedge clk) begin
    if (low_free) begin
      if (map_clear_request) begin
        low_write <= 1'b1;
        low_enable <= 4'b1111;
        low_row <= clear_row;
        low_data <= '0;
        low_source <= SOURCE_CLEAR;
      end else if (fold_map_request) begin
        low_write <= fold_map_write;
        low_enable <= 4'b0001 << fold_map_macro;
        low_row <= fold_map_row;
        low_data <= fold_map_write_data;
        low_source <= SOURCE_FOLD;
      end else if (spur_map_request) begin
        low_write <= 1'b0;
        low_enable <= 4'b1111;
        low_row <= spur_map_row;
        low_source <= SOURCE_SPUR;
      end else begin
        low_write <= indirect_map_write;
        low_enable <= 4'b0001 << indirect_map_macro;
        low_row <= indirect_map_address;
        low_data <= indirect_map_data;
        low_source <= SOURCE_INDIRECT;
        low_macro <= indirect_map_macro;
      end
    end
  end

  // map macros
  logic [3:0]  macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_read_data [4];

  assign macro_write = !planner_read && low_write;
  assign macro_address = planner_read ? planner_row : low_row;

  for (genvar m = 0; m < 4; m++) begin : g_map
    assign macro_enable[m] = planner_read || (low_valid && low_enable[m]);

    sram_256x64 u_map (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (low_data),
      .read_data  (macro_read_data[m])
    );
  end

  // read data register
  logic [3:0] access_read;
  logic       access_planner;
  logic       access_fold;
  logic       access_spur;
  logic       access_indirect;
  logic [1:0] access_macro;
  logic [1:0] data_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= '0;
      access_planner <= 1'b0;
      access_fold <= 1'b0;
      access_spur <= 1'b0;
      access_indirect <= 1'b0;
    end else begin
      access_read <= macro_write ? 4'b0000 : macro_enable;
      access_planner <= planner_read;
      access_fold <= !planner_read && low_valid && !low_write && low_source == SOURCE_FOLD;
      access_spur <= !planner_read && low_valid && low_source == SOURCE_SPUR;
      access_indirect <= !planner_read && low_valid && low_source == SOURCE_INDIRECT;
    end
  end

  always_ff @(posedge clk) begin
    if (!planner_read && low_valid && low_source == SOURCE_INDIRECT) begin
      access_macro <= low_macro;
    end
    if (access_indirect) begin
      data_macro <= access_macro;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (access_read[m]) begin
        map_read_data[64*m +: 64] <= macro_read_data[m];
      end
    end
  end

  logic map_indirect_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      planner_read_valid <= 1'b0;
      fold_read_valid <= 1'b0;
      spur_read_valid <= 1'b0;
      map_indirect_done <= 1'b0;
    end else begin
      planner_read_valid <= access_planner;
      fold_read_valid <= access_fold;
      spur_read_valid <= access_spur;
      map_indirect_done <= access_indirect;
    end
  end

  // spur table port
  logic        table_pending;
  logic        table_pending_write;
  logic [5:0]  table_pending_address;
  logic [27:0] table_pending_data;
  logic        indirect_table_request;
  logic        indirect_table_write;
  logic [5:0]  indirect_table_address;
  logic [27:0] indirect_table_data;
  logic        indirect_table_grant;
  logic        table_valid;
  logic        table_write;
  logic [5:0]  table_address;
  logic [27:0] table_data;
  logic        table_indirect;
  logic [27:0] table_read_data;

  assign indirect_table_request = indirect_table_now || table_pending;
  assign indirect_table_write = table_pending ? table_pending_write : mem_write;
  assign indirect_table_address = table_pending ? table_pending_address : mem_address[5:0];
  assign indirect_table_data = table_pending ? table_pending_data : mem_write_data[27:0];
  assign spur_table_grant = !table_clear_active && spur_table_request;
  assign indirect_table_grant = !table_clear_active && !spur_table_request && indirect_table_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= indirect_table_request && !indirect_table_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (indirect_table_now) begin
      table_pending_write <= mem_write;
      table_pending_address <= mem_address[5:0];
      table_pending_data <= mem_write_data[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      table_indirect <= 1'b0;
    end else begin
      table_valid <= table_clear_active || spur_table_request || indirect_table_request;
      table_indirect <= !table_clear_active && !spur_table_request && indirect_table_request;
    end
  end

  always_ff @(posedge clk) begin
    if (table_clear_active) begin
      table_write <= 1'b1;
      table_address <= table_clear_address;
      table_data <= '0;
    end else if (spur_table_request) begin
      table_write <= spur_table_write;
      table_address <= spur_table_address;
      table_data <= spur_table_write_data;
    end else begin
      table_write <= indirect_table_write;
      table_address <= indirect_table_address;
      table_data <= indirect_table_data;
    end
  end

  sram_64x28 u_spur_table (
    .clk        (clk),
    .enable     (table_valid),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_data),
    .read_data  (table_read_data)
  );

  logic table_access_read;
  logic table_access_tracker;
  logic table_access_indirect;
  logic table_indirect_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_access_read <= 1'b0;
      table_access_tracker <= 1'b0;
      table_access_indirect <= 1'b0;
      spur_table_read_valid <= 1'b0;
      table_indirect_done <= 1'b0;
    end else begin
      table_access_read <= table_valid && !table_write;
      table_access_tracker <= table_valid && !table_write && !table_indirect;
      table_access_indirect <= table_valid && table_indirect;
      spur_table_read_valid <= table_access_tracker;
      table_indirect_done <= table_access_indirect;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access_read) begin
      spur_table_read_data <= table_read_data;
    end
  end

  // valid entry count
  logic [63:0] spur_valid_mark;

  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      spur_valid_mark <= '0;
      spur_count <= '0;
    end else if (table_valid && table_write) begin
      spur_valid_mark[table_address] <= table_data[27];
      if (table_data[27] && !spur_valid_mark[table_address]) begin
        spur_count <= spur_count + 7'd1;
      end else if (!table_data[27] && spur_valid_mark[table_address]) begin
        spur_count <= spur_count - 7'd1;
      end
    end
  end

  // indirect answer
  logic other_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      other_done <= 1'b0;
    end else begin
      other_done <= indirect_other;
    end
  end

  assign mem_done = map_indirect_done || table_indirect_done || other_done;

  always_comb begin
    if (map_indirect_done) begin
      mem_read_data = map_read_data[64*data_macro +: 64];
    end else if (table_indirect_done) begin
      mem_read_data = {36'd0, spur_table_read_data};
    end else begin
      mem_read_data = '0;
    end
  end

endmodule
