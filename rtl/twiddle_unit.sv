module twiddle_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        twiddle_request,
  input  logic [9:0]  twiddle_index,
  input  logic        window_request,
  input  logic [10:0] window_index,

  output logic [15:0] twiddle_cos,
  output logic [15:0] twiddle_sin,
  output logic [1:0]  twiddle_kind,

  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [4:0]  mem_macro,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  localparam logic [4:0] TABLE_MACRO = 5'd20;

  localparam logic [1:0] KIND_PLAIN   = 2'd0;
  localparam logic [1:0] KIND_UNITY   = 2'd1;
  localparam logic [1:0] KIND_MINUS_J = 2'd2;

  localparam logic [15:0] HALF_ROOT_TWO = 16'h5A82;

  logic        indirect;
  logic        lookup;
  logic [10:0] index;
  logic        unused_write_high;

  assign unused_write_high = ^mem_write_data[63:32];

  assign indirect = mem_request && mem_macro == TABLE_MACRO;
  assign lookup = twiddle_request || window_request;
  assign index = window_request ? window_index : {1'b0, twiddle_index};

  // table address: octants 1 and 3 read the table backwards
  logic [7:0] table_address;

  assign table_address = index[8] ? 8'(-index[7:0]) : index[7:0];

  // macro input registers
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_row;
  logic [31:0] table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= indirect || lookup;
      table_write <= indirect && mem_write;
    end
  end

  always_ff @(posedge clk) begin
    table_row <= indirect ? mem_address : table_address;
    if (indirect) begin
      table_data <= mem_write_data[31:0];
    end
  end

  logic [31:0] table_word;

  sram_256x32 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_row),
    .write_data (table_data),
    .read_data  (table_word)
  );

  // indirect access
  logic indirect_pending [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        indirect_pending[i] <= 1'b0;
      end
    end else begin
      indirect_pending[0] <= indirect;
      indirect_pending[1] <= indirect_pending[0];
      indirect_pending[2] <= indirect_pending[1];
    end
  end

  // octant of each lookup, carried alongside the macro access
  logic [2:0] octant     [3];
  logic       axis_point [3];
  logic       lookup_pending [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        lookup_pending[i] <= 1'b0;
      end
    end else begin
      lookup_pending[0] <= lookup && !indirect;
      lookup_pending[1] <= lookup_pending[0];
      lookup_pending[2] <= lookup_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    octant[0] <= index[10:8];
    axis_point[0] <= index[7:0] == '0;
    for (int i = 1; i < 3; i++) begin
      octant[i] <= octant[i - 1];
      axis_point[i] <= axis_point[i - 1];
    end
  end

  // macro output register
  logic [31:0] table_output;

  assign mem_done = indirect_pending[2];
  assign mem_read_data = mem_done ? {32'd0, table_output} : '0;

  always_ff @(posedge clk) begin
    if (lookup_pending[1] || indirect_pending[1]) begin
      table_output <= table_word;
    end
  end

  // symmetry
  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] next_cos;
  logic [15:0] next_sin;
  logic [1:0]  next_kind;

  assign table_cos = table_output[31:16];
  assign table_sin = table_output[15:0];

  always_comb begin
    next_kind = KIND_PLAIN;
    case ({octant[2], axis_point[2]})
      {3'd0, 1'b1}: begin
        next_cos = 16'h7FFF;
        next_sin = 16'h0000;
        next_kind = KIND_UNITY;
      end
      {3'd1, 1'b1}: begin
        next_cos = HALF_ROOT_TWO;
        next_sin = HALF_ROOT_TWO;
      end
      {3'd2, 1'b1}: begin
        next_cos = 16'h0000;
        next_sin = 16'h7FFF;
        next_kind = KIND_MINUS_J;
      end
      {3'd3, 1'b1}: begin
        next_cos = -HALF_ROOT_TWO;
        next_sin = HALF_ROOT_TWO;
      end
      {3'd4, 1'b1}: begin
        next_cos = 16'h8000;
        next_sin = 16'h0000;
      end
      {3'd0, 1'b0}: begin
        next_cos = table_cos;
        next_sin = table_sin;
      end
      {3'd1, 1'b0}: begin
        next_cos = table_sin;
        next_sin = table_cos;
      end
      {3'd2, 1'b0}: begin
        next_cos = -table_sin;
        next_sin = table_cos;
      end
      {3'd3, 1'b0}: begin
        next_cos = -table_cos;
        next_sin = table_sin;
      end
      default: begin
        next_cos = 16'h0000;
        next_sin = 16'h0000;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (lookup_pending[2]) begin
      twiddle_cos <= next_cos;
      twiddle_sin <= next_sin;
      twiddle_kind <= next_kind;
    end
  end

endmodule
