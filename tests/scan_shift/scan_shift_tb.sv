`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic agc_valid;
  logic [63:0] agc_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  interference_scanner dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_apb(clk_apb),
    .rst_apb_n(1'b1),
    .fe_valid(1'b0),
    .fe_data(96'd0),
    .mac_sb(16'd0),
    .agc_valid(agc_valid),
    .agc_data(agc_data),
    .agc_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both scan clocks at 100 MHz
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(PERIOD_NS / 2.0) clk_apb = ~clk_apb;

  int length [CHAINS];
  string clock_name [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + COMPARED];
  int matched [CHAINS];
  int wrong [CHAINS];

  // chain lengths from the stitching report
  task automatic read_chains(output int failures);
    string path;
    string header;
    int file;
    int chain;
    int flops;
    string clock;
    string first;
    string last;
    failures = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains=REPORT given");
      failures++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot read %s", path);
      failures++;
      return;
    end
    void'($fgets(header, file));
    if (header.substr(0, 10) != "chain clock") begin
      $display("scan_shift: FAIL, %s does not start with the chain table", path);
      failures++;
    end
    while ($fscanf(file, "%d %s %d %s %s\n", chain, clock, flops, first, last) == 5) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1 || flops > MAX_LENGTH) begin
        $display("scan_shift: FAIL, unreadable chain line for chain %0d (%0d flops)", chain, flops);
        failures++;
        continue;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      clock_name[chain] = clock;
    end
    if (!$feof(file)) begin
      $display("scan_shift: FAIL, %s has a line that is not a chain", path);
      failures++;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("scan_shift: FAIL, chain %0d is missing from %s", k, path);
        failures++;
      end
    end
  endtask

  initial begin
    int failures;
    int longest;
    int cycles;
    int broken;
    logic [31:0] lfsr;
    read_chains(failures);
    if (failures != 0) begin
      $display("FIGURE scan_chains_broken %0d 0 FAIL", CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = (length[k] > longest) ? length[k] : longest;
    cycles = longest + COMPARED;

    // pseudo-random patterns, a seed per chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 32'h1F2E_3D4C ^ (32'h0101_0101 * (k + 1));
      for (int c = 0; c < cycles; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][c] = lfsr[0];
      end
    end

    // shift
    // Before rising edge c the chain input carries bit c, and scan_out shows the
    // last flop after edge c - 1, which holds bit c - L, inverted once per flop.
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= length[k] && c < length[k] + COMPARED) begin
          if (scan_out[k] === (pattern[k][c - length[k]] ^ length[k][0])) matched[k]++;
          else wrong[k]++;
        end
        scan_in[k] = pattern[k][c];
      end
    end

    broken = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d on %s: %0d flops, %0d of %0d bits right", k, clock_name[k], length[k],
               matched[k], matched[k] + wrong[k]);
      if (wrong[k] != 0 || matched[k] != COMPARED) broken++;
    end
    $display("FIGURE scan_chains_broken %0d 0 %s", broken, broken == 0 ? "PASS" : "FAIL");
    if (broken != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains do not shift", broken, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
