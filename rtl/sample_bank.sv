module sample_bank #(
  parameter int CHAIN = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_enable,
  input  logic [1:0]  read_macro,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic        write_capture,
  input  logic [1:0]  write_macro,
  input  logic [7:0]  write_row,
  input  logic [63:0] capture_data,
  input  logic [63:0] butterfly_data,

  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [4:0]  mem_macro,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  localparam logic [2:0] CHAIN_CODE = 3'(CHAIN);

  logic indirect;

  assign indirect = mem_request && mem_macro[4:2] == CHAIN_CODE;

  // macro input registers
  logic       macro_enable  [4];
  logic       macro_write   [4];
  logic [7:0] macro_address [4];
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (indirect) begin
          macro_enable[m] <= mem_macro[1:0] == 2'(m);
          macro_write[m] <= mem_macro[1:0] == 2'(m) && mem_write;
        end else begin
          macro_enable[m] <= (read_enable && read_macro == 2'(m)) || (write_enable && write_macro == 2'(m));
          macro_write[m] <= write_enable && write_macro == 2'(m);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (indirect) begin
        macro_address[m] <= mem_address;
      end else if (write_enable && write_macro == 2'(m)) begin
        macro_address[m] <= write_row;
      end else begin
        macro_address[m] <= read_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (indirect) begin
      macro_data <= mem_write_data;
    end else if (write_enable) begin
      macro_data <= write_capture ? capture_data : butterfly_data;
    end
  end

  // macros
  logic [63:0] macro_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_data),
      .read_data  (macro_read_data[m])
    );
  end

  // macro output registers, loaded only in the cycle after a read
  logic        output_load [4];
  logic [63:0] output_data [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        output_load[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        output_load[m] <= macro_enable[m] && !macro_write[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (output_load[m]) begin
        output_data[m] <= macro_read_data[m];
      end
    end
  end

  // read multiplexer, select registered alongside the macro access
  // The butterfly unit registers the multiplexer output, not this bank. This saves the
  // cycle that its three-stage multiply adds, and the power pass keeps at most eight
  // beats in flight.
  logic [1:0] read_select [3];

  always_ff @(posedge clk) begin
    read_select[0] <= read_macro;
    read_select[1] <= read_select[0];
    read_select[2] <= read_select[1];
  end

  assign read_data = output_data[read_select[2]];

  // indirect access
  logic       indirect_pending [3];
  logic [1:0] indirect_select  [3];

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

  always_ff @(posedge clk) begin
    indirect_select[0] <= mem_macro[1:0];
    indirect_select[1] <= indirect_select[0];
    indirect_select[2] <= indirect_select[1];
  end

  assign mem_done = indirect_pending[2];
  assign mem_read_data = mem_done ? output_data[indirect_select[2]] : '0;

endmodule
