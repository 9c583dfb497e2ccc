module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import macro_clock::*;

  logic [31:0] mem [256];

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

  // one access a cycle
  // Accesses less than one core period apart fall in one cycle. The bench's clock
  // rounds its half periods to 1 ps, so 5 ps are allowed off the +period_ns value.
  realtime core_period = 0.94118 * 1ns;
  realtime previous_access = 0.0;
  bit accessed = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns * 1ns;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (accessed && $realtime - previous_access < core_period - 5ps)
        $error("%m: second access in one core cycle, at %0.3f ns after %0.3f ns",
               $realtime / 1ns, previous_access / 1ns);
      accessed = 1'b1;
      previous_access = $realtime;
    end
  end

endmodule
