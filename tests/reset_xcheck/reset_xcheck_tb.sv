`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.94118;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam real WATCH_NS = 3000.0;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  // Data inputs stay unknown, so that only the control inputs at their idle
  // levels and the resets can make the control outputs known.
  logic fe_valid = 1'b0;
  logic [95:0] fe_data = 'x;
  logic [15:0] mac_sb = '0;
  logic agc_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;

  logic agc_valid;
  logic [63:0] agc_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [7:0] scan_out;

  interference_scanner dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .mac_sb(mac_sb),
    .agc_valid(agc_valid),
    .agc_data(agc_data),
    .agc_ready(agc_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // The register clock starts at an odd offset, so that neither reset edge
  // lines up with the other clock.
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // checks
  int unknown = 0;
  int samples = 0;
  bit watching = 1'b0;

  function automatic void sample(input string domain);
    logic [11:0] controls;
    controls = {agc_valid, apb_pready, apb_pslverr, apb_irq, scan_out};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown control output at %0.3f ns (%s edge): agc_valid %b apb_pready %b apb_pslverr %b apb_irq %b scan_out %b",
                 $realtime, domain, agc_valid, apb_pready, apb_pslverr, apb_irq, scan_out);
      end
    end
  endfunction

  always @(negedge clk_core) if (watching) sample("core");
  always @(negedge clk_apb) if (watching) sample("apb");

  // both resets at their minimum length, then released together
  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    watching = 1'b1;
    sample("release");
    #(WATCH_NS);
    $display("FIGURE reset_xcheck_unknown_samples %0d 0 %s", unknown, unknown == 0 ? "PASS" : "FAIL");
    if (unknown != 0 || samples == 0) begin
      $display("reset_xcheck: FAIL, %0d of %0d samples of the control outputs were unknown", unknown, samples);
      $fatal(1);
    end
    $display("reset_xcheck: PASS, %0d samples over %0.0f ns after release", samples, WATCH_NS);
    $finish;
  end

endmodule
