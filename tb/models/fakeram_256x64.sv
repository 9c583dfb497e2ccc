// clock edges after a macro access, for the testbench's root-gate check
package macro_clock;
  int accesses = 0;
  int edges_after_access = 0;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import macro_clock::*;

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        // the kit model ORs write data into the old word, the macro replaces it
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // clock edges after the latest access of any macro, counted by the macro that had it
  int access_number = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      accesses++;
      access_number = accesses;
      edges_after_access = 0;
    end else if (access_number == accesses) begin
      edges_after_access++;
    end
  end

endmodule
