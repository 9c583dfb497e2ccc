`timescale 1ns/1ps

module interference_scanner_tb;

  localparam int SAMPLES = 2048;
  localparam int SETTLE_CYCLES = 16;
  localparam int LATENCY_LIMIT = 24;
  localparam int CORE_RESET_GRACE = 8;
  localparam int APB_RESET_GRACE = 3;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int COMMAND_WAIT_LIMIT = 400;
  localparam int SCAN_WAIT_LIMIT = 60000;
  localparam int PACE_STEP = 320;
  localparam int PACE_PERIOD = 2125;
  localparam int EDGES_AFTER_ACCESS = 5;
  localparam int QUIET_CYCLES = 48;
  localparam int WAKE_IDLE_CYCLES = 3000;
  localparam int SCAN_END_SEARCH = 64;
  localparam int SWEEP_AFTER_END = 18;
  // a configuration write stays in flight for up to four APB cycles after apb_pready
  localparam int TRANSFER_CYCLES = 22;

  localparam logic [2:0] OP_SCAN_START = 3'd1;
  localparam logic [2:0] OP_ABORT = 3'd2;
  localparam logic [2:0] OP_SELECT = 3'd3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_NOTCH_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_SPUR_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_BACKOFF_REFERENCE = 12'h010;
  localparam logic [11:0] REG_SPUR_AGE_LIMIT = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_SCAN_COUNT = 12'h104;
  localparam logic [11:0] REG_REFUSED_COUNT = 12'h108;
  localparam logic [11:0] REG_DISCARD_COUNT = 12'h10C;
  localparam logic [11:0] REG_FFT_CYCLES_LAST = 12'h110;
  localparam logic [11:0] REG_FFT_CYCLES_MAX = 12'h114;
  localparam logic [11:0] REG_SELECT_COUNT = 12'h118;
  localparam logic [11:0] REG_SUPERSEDED_COUNT = 12'h11C;
  localparam logic [11:0] REG_SPUR_COUNT = 12'h120;
  localparam logic [11:0] REG_MEM_ADDRESS = 12'h200;
  localparam logic [11:0] REG_MEM_WDATA_LOW = 12'h204;
  localparam logic [11:0] REG_MEM_WDATA_HIGH = 12'h208;
  localparam logic [11:0] REG_MEM_COMMAND = 12'h20C;
  localparam logic [11:0] REG_MEM_RDATA_LOW = 12'h210;
  localparam logic [11:0] REG_MEM_RDATA_HIGH = 12'h214;

  localparam logic [31:0] ID_VALUE = 32'h15C7_0100;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0030;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0D49;
  localparam logic [31:0] BACKOFF_RESET = 32'h0000_6000;
  localparam logic [31:0] AGE_RESET = 32'h0000_0004;

  localparam int MACRO_MAP = 16;
  localparam int MACRO_TWIDDLE = 20;
  localparam int MACRO_SPUR = 21;

  localparam int STATUS_CONFIG_VALID = 3;
  localparam int STATUS_CLEAR = 4;
  localparam int STATUS_BAND_VALID = 5;
  localparam int STATUS_COMMAND_WAITING = 8;

  // ports
  logic clk_core = 1'b0;
  // The sequences below write the inputs from class methods, which Verilator does not
  // take as a change for the gates behind them. Marked public, they are re-evaluated, so a
  // netlist with a gate between a pin and its register sees the input in the same cycle.
  logic rst_core_n /* verilator public_flat_rw */ = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_apb_n /* verilator public_flat_rw */ = 1'b0;
  logic fe_valid /* verilator public_flat_rw */ = 1'b0;
  logic [95:0] fe_data /* verilator public_flat_rw */ = '0;
  logic [15:0] mac_sb /* verilator public_flat_rw */ = '0;
  logic agc_valid;
  logic [63:0] agc_data;
  logic agc_ready /* verilator public_flat_rw */ = 1'b1;
  logic apb_psel /* verilator public_flat_rw */ = 1'b0;
  logic apb_penable /* verilator public_flat_rw */ = 1'b0;
  logic apb_pwrite /* verilator public_flat_rw */ = 1'b0;
  logic [11:0] apb_paddr /* verilator public_flat_rw */ = '0;
  logic [31:0] apb_pwdata /* verilator public_flat_rw */ = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en /* verilator public_flat_rw */ = 1'b0;
  logic [7:0] scan_in /* verilator public_flat_rw */ = '0;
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

  // run control
  string test_name = "workload";
  string reset_case = "levels";
  bit traffic_on = 1'b0;
  string case_root = "tests/cases";
  int errors = 0;
  int max_errors = 10;
  bit finished = 1'b0;
  real core_period_ns = 0.94118;
  real apb_offset_ns = 1.37;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0d errors in test %s", errors, test_name);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(errors) if (errors >= max_errors) finish_run();

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The APB clock starts at an odd offset to the core clock, and at a random one in the reset run.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "resets") apb_offset_ns = 0.213 + $urandom_range(0, 4700) / 1000.0;
    #(apb_offset_ns);
    forever begin
      clk_apb = 1'b1;
      #2.5;
      clk_apb = 1'b0;
      #2.5;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // reset windows
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges <= (core_low_edges < 100000) ? core_low_edges + 1 : core_low_edges;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= (core_high_edges < 100000) ? core_high_edges + 1 : core_high_edges;
      if (core_high_edges >= 2) core_low_edges <= 0;
    end
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_low_edges <= (apb_low_edges < 100000) ? apb_low_edges + 1 : apb_low_edges;
      apb_high_edges <= 0;
    end else begin
      apb_high_edges <= (apb_high_edges < 100000) ? apb_high_edges + 1 : apb_high_edges;
      if (apb_high_edges >= 2) apb_low_edges <= 0;
    end
  end

  always @(posedge rst_apb_n) apb_checks_on = 1'b1;

  // quiet ports in reset
  always @(negedge clk_core)
    if (core_low_edges >= CORE_RESET_GRACE && agc_valid === 1'b1)
      fail("agc_valid is offered while the core is in reset");

  bit irq_allowed = 1'b0;

  always @(negedge clk_apb) begin
    if (apb_low_edges >= APB_RESET_GRACE) begin
      if (apb_pready === 1'b1) fail("apb_pready is high while the APB domain is in reset");
      if (apb_pslverr === 1'b1) fail("apb_pslverr is high while the APB domain is in reset");
      if (apb_irq === 1'b1) fail("apb_irq is high while the APB domain is in reset");
    end else if (apb_checks_on && rst_apb_n && apb_irq === 1'b1 && !irq_allowed) begin
      fail("apb_irq is raised with no event expected");
    end
  end

  // command receiver
  typedef struct {
    logic [63:0] data;
    longint offered;
  } command_record;

  command_record received[$];
  int commands_expected = 0;
  bit commands_free = 1'b0;
  int ready_percent = 100;
  int offers_seen = 0;
  bit agc_was_valid = 1'b0;
  bit agc_was_ready = 1'b0;
  logic [63:0] agc_was_data = '0;
  longint offer_cycle = 0;

  always @(negedge rst_core_n) begin
    commands_expected = 0;
    received.delete();
  end

  // The command is judged at the falling edge, where agc_valid and agc_data are stable and agc_ready
  // for the next rising edge is chosen, so a transfer is exactly valid and ready at this point.
  always @(negedge clk_core) begin
    bit waiting;
    bit ready_next;
    bit running;
    running = rst_core_n && core_low_edges == 0;
    waiting = agc_was_valid && !agc_was_ready;
    if (running && waiting) begin
      if (agc_valid !== 1'b1) fail("agc_valid fell before the command was taken");
      else if (agc_data !== agc_was_data)
        fail($sformatf("agc_data changed from %h to %h while the command waited", agc_was_data, agc_data));
    end
    if (agc_valid === 1'b1 && !waiting) begin
      offer_cycle = core_cycle;
      if (running) offers_seen++;
    end
    ready_next = (ready_percent >= 100) || ($urandom_range(0, 99) < ready_percent);
    agc_ready = ready_next;
    if (running && agc_valid === 1'b1 && ready_next) begin
      if (!commands_free) begin
        if (commands_expected == 0) fail($sformatf("command %h was offered with no select waiting", agc_data));
        else commands_expected--;
        received.push_back('{agc_data, offer_cycle});
      end
    end
    agc_was_valid = (agc_valid === 1'b1);
    agc_was_ready = ready_next;
    agc_was_data = agc_data;
  end

  // front end
  logic [95:0] samples [0:SAMPLES-1];
  int stream_index = 0;
  int stream_left = 0;
  int stream_hold = 0;
  bit stream_paced = 1'b0;
  bit fe_noise = 1'b0;
  bit fe_random = 1'b0;
  int pace_accumulator = 0;

  function automatic logic [95:0] random_sample();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  always @(negedge clk_core) begin
    bit tick;
    tick = 1'b1;
    if (stream_paced) begin
      pace_accumulator += PACE_STEP;
      tick = pace_accumulator >= PACE_PERIOD;
      if (tick) pace_accumulator -= PACE_PERIOD;
    end
    // before sample 0 of a timed start, fe_valid carries data that the capture must ignore
    if (stream_hold > 0) begin
      fe_valid = 1'b1;
      fe_data = random_sample();
      stream_hold--;
    end else if (stream_left > 0 && tick) begin
      fe_valid = 1'b1;
      fe_data = samples[stream_index];
      stream_index++;
      stream_left--;
    end else if (fe_noise && tick) begin
      fe_valid = 1'b1;
      fe_data = random_sample();
    end else if (fe_random) begin
      fe_valid = 1'($urandom_range(0, 1));
      fe_data = random_sample();
    end else begin
      fe_valid = 1'b0;
    end
  end

  // case data
  string case_name = "";
  logic [31:0] twiddle_words [0:255];
  logic [31:0] case_config [0:4];
  logic [31:0] case_scans [0:15];
  logic [63:0] expected_maps [0:1023];
  logic [27:0] expected_spurs [0:63];
  logic [7:0] case_selects [0:15];
  logic [63:0] case_commands [0:15];
  int case_scan_count = 0;

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor != 0) $fclose(descriptor);
    return descriptor != 0;
  endfunction

  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic logic [1:0] scan_band(input int scan);
    return case_scans[scan][1:0];
  endfunction

  function automatic logic [2:0] scan_segment(input int scan);
    return case_scans[scan][4:2];
  endfunction

  function automatic int scan_select_count(input int scan);
    return int'(case_scans[scan][11:8]);
  endfunction

  // APB master
  bit apb_wait_check = 1'b1;
  bit apb_wait_reported = 1'b0;
  int last_access_cycles = 0;

  function automatic bit apb_domain_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return (word <= REG_IRQ_STATUS) || (word >= REG_MEM_ADDRESS && word <= REG_MEM_RDATA_HIGH && word != REG_MEM_COMMAND);
  endfunction

  // a write waits while the previous configuration transfer is in flight
  function automatic bit configuration_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word >= REG_CONTROL && word <= REG_SPUR_AGE_LIMIT;
  endfunction

  function automatic bit core_domain_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word >= REG_STATUS && word <= REG_SPUR_COUNT;
  endfunction

  // A core-domain access waits for a configuration transfer in flight, which follows every configuration
  // write and the release of either reset, so its cycle count is only bounded in these windows.
  real config_written_ns = -1.0e9;
  real core_released_ns = -1.0e9;
  real apb_released_ns = -1.0e9;

  always @(posedge rst_core_n) core_released_ns = $realtime;
  always @(posedge rst_apb_n) apb_released_ns = $realtime;

  function automatic void check_access_cycles(input bit write, input logic [11:0] address, input bit error,
                                              input int cycles, input real start_ns);
    int low;
    int high;
    if (apb_domain_register(address)) begin
      low = 3;
      high = (write && configuration_register(address)) ? 7 : 3;
    end else if (error) begin
      return;
    end else if (write && {address[11:2], 2'b00} == REG_MEM_COMMAND) begin
      low = 7;
      high = 8;
    end else if (!write && core_domain_register(address)) begin
      low = 6;
      high = 6;
    end else begin
      return;
    end
    if (!apb_domain_register(address)) begin
      if (start_ns - apb_released_ns < 200.0) high = 10;
      if (start_ns - config_written_ns < 50.0 || start_ns - core_released_ns < 200.0) high = 11;
    end
    if (cycles < low || cycles > high) begin
      fail($sformatf("APB %s of %h took %0d cycles, expected %0d to %0d (reported once)", write ? "write" : "read",
                     address, cycles, low, high));
      apb_wait_reported = 1'b1;
    end
  endfunction

  // indirect access
  function automatic int macro_width(input int macro);
    if (macro < MACRO_TWIDDLE) return 64;
    if (macro == MACRO_TWIDDLE) return 32;
    return 28;
  endfunction

  // An indirect access from idle ends two cycles after its macro access, and the root gate stays open
  // for three cycles more. The answer crosses two APB synchronizer stages, so the gate has closed by the
  // time it is seen. The spur table is left out, since sign-off also reads its model alone.
  function automatic void check_clock_stop(input int macro, input int word, input int accesses_before);
    if (macro_clock::accesses != accesses_before + 1)
      fail($sformatf("indirect access of macro %0d word %0d made %0d macro accesses", macro, word,
                     macro_clock::accesses - accesses_before));
    else if (macro_clock::edges_after_access != EDGES_AFTER_ACCESS)
      fail($sformatf("the clock of macro %0d stopped %0d edges after an indirect access from idle, expected %0d", macro,
                     macro_clock::edges_after_access, EDGES_AFTER_ACCESS));
  endfunction

  // sideband
  longint last_sideband_cycle = 0;
  bit sideband_taken = 1'b0;

  function automatic logic [15:0] sideband_word(input logic [2:0] operation, input logic [1:0] band,
                                                input logic [5:0] channel);
    logic [4:0] reserved;
    reserved = 5'($urandom());
    return {operation, band, reserved, channel};
  endfunction

  function automatic logic [63:0] no_data_command(input logic [1:0] band, input logic [5:0] channel);
    return {55'd0, 1'b1, band, channel};
  endfunction

  // expected counters and state
  int expected_scans = 0;
  int expected_refused = 0;
  int expected_discards = 0;
  int expected_commands = 0;
  int expected_superseded = 0;
  int map_band = -1;
  int latency_max = 0;
  int fft_cycles_max = 0;

  // planner
  function automatic logic [15:0] map_code(input int channel, input int bin);
    return expected_maps[256 * ((bin >> 2) & 3) + 4 * channel + (bin >> 4)][16 * (bin & 3) +: 16];
  endfunction

  function automatic logic [63:0] pattern(input int macro, input int row);
    logic [31:0] low;
    low = {macro[7:0], row[7:0], ~macro[7:0], ~row[7:0]};
    return {low ^ 32'h5A0F_C396, low};
  endfunction

  // collisions
  logic [7:0] previous_selects [0:15];
  logic [63:0] previous_commands [0:15];
  int previous_count = 0;
  bit spray_on = 1'b0;
  bit spray_running = 1'b0;

  // settings held by a scan
  logic [63:0] fold_words [0:2][0:127];
  logic [27:0] case_spurs [0:2][0:7];

  // The timed sequences are class methods because Verilator copies a module task into every call site,
  // which made the bench take twenty minutes to compile. Loops that wait are kept one level deep, since
  // release 5.046 of the simulator loses updates made inside a nested loop that waits (its life pass).
  // Functions with loops over the maps sit here too, because a module function is inlined and unrolled
  // at every call site, which made the generated code five times larger.
  class sequences;

    // planner
    function automatic logic [63:0] planned_command(input logic [1:0] band, input logic [5:0] channel,
                                                    input int notch_threshold, input int backoff_reference);
      logic [63:0] command;
      int sum;
      int mean;
      int backoff;
      int best_bin [4];
      int best_code [4];
      bit taken [64];
      sum = 0;
      for (int bin = 0; bin < 64; bin++) begin
        sum += map_code(channel, bin);
        taken[bin] = 1'b0;
      end
      mean = sum / 64;
      for (int rank = 0; rank < 4; rank++) begin
        best_bin[rank] = 0;
        best_code[rank] = -1;
        for (int bin = 0; bin < 64; bin++)
          if (!taken[bin] && int'(map_code(channel, bin)) > best_code[rank]) begin
            best_bin[rank] = bin;
            best_code[rank] = map_code(channel, bin);
          end
        taken[best_bin[rank]] = 1'b1;
      end
      backoff = (best_code[0] - backoff_reference) / 64;
      if (backoff < 0) backoff = 0;
      if (backoff > 255) backoff = 255;
      command = '0;
      command[5:0] = channel;
      command[7:6] = band;
      command[23:16] = backoff[7:0];
      command[39:24] = mean[15:0];
      for (int rank = 0; rank < 4; rank++)
        if (best_code[rank] - mean >= notch_threshold) begin
          command[12 + rank] = 1'b1;
          command[40 + 6 * rank +: 6] = best_bin[rank][5:0];
        end
      return command;
    endfunction

    function automatic void peak_and_mean(input logic [5:0] channel, output int peak, output int mean);
      int sum;
      sum = 0;
      peak = 0;
      for (int bin = 0; bin < 64; bin++) begin
        sum += map_code(channel, bin);
        if (int'(map_code(channel, bin)) > peak) peak = map_code(channel, bin);
      end
      mean = sum / 64;
    endfunction

    // fold and spur update
    function automatic logic [15:0] averaged_code(input logic [15:0] previous, input logic [15:0] code, input int weight);
      int half;
      half = weight >= 1 ? 1 << (weight - 1) : 0;
      return 16'(int'(previous) + ((int'(code) - int'(previous) + half) >>> weight));
    endfunction

    function automatic logic [63:0] averaged_word(input logic [63:0] previous, input logic [63:0] codes, input int weight);
      logic [63:0] word;
      for (int i = 0; i < 4; i++) word[16 * i +: 16] = averaged_code(previous[16 * i +: 16], codes[16 * i +: 16], weight);
      return word;
    endfunction

    function automatic logic [27:0] updated_spur(input logic [27:0] entry, input int channel, input int threshold,
                                                input int age_limit);
      int floor;
      int best_bin;
      int best_code;
      int age;
      logic [7:0] level;
      best_bin = -1;
      best_code = -1;
      for (int quarter = 0; quarter < 4; quarter++) begin
        floor = 0;
        for (int bin = 16 * quarter; bin < 16 * quarter + 16; bin++) floor += map_code(channel, bin);
        floor = floor / 16;
        for (int bin = 16 * quarter; bin < 16 * quarter + 16; bin++)
          if (int'(map_code(channel, bin)) - floor >= threshold && int'(map_code(channel, bin)) > best_code) begin
            best_bin = bin;
            best_code = map_code(channel, bin);
          end
      end
      level = best_code[15:8];
      if (!entry[27]) begin
        if (best_bin < 0) return entry;
        return {1'b1, 6'(channel), 6'(best_bin), level, 4'd1, 3'd0};
      end
      if (best_bin >= 0 && best_bin == int'(entry[20:15]))
        return {1'b1, 6'(channel), 6'(best_bin), level, entry[6:3] == 4'd15 ? 4'd15 : entry[6:3] + 4'd1, 3'd0};
      if (best_bin >= 0 && level > entry[14:7]) return {1'b1, 6'(channel), 6'(best_bin), level, 4'd1, 3'd0};
      age = int'(entry[2:0]) + 1;
      if (age >= (age_limit == 0 ? 1 : age_limit)) return '0;
      return {entry[27:3], 3'(age)};
    endfunction

    task automatic load_case(input string name);
      string path;
      case_name = name;
      for (int k = 0; k < 256; k++) twiddle_words[k] = '0;
      for (int i = 0; i < 5; i++) case_config[i] = '0;
      for (int i = 0; i < 16; i++) case_scans[i] = 32'h8000_0000;

      // a case may bring its own table in place of the standard one
      path = case_file("twiddle_words.hex");
      if (file_exists(path)) begin
        $readmemh(path, twiddle_words);
      end else begin
        path = {case_root, "/twiddle_words.hex"};
        if (file_present(path)) $readmemh(path, twiddle_words);
        if (twiddle_words[0] !== 32'h7FFF_0000 || twiddle_words[1] !== 32'h7FFF_0065)
          fail($sformatf("twiddle words 0 and 1 read %h %h", twiddle_words[0], twiddle_words[1]));
      end

      path = case_file("config.hex");
      if (file_present(path)) $readmemh(path, case_config);
      path = case_file("scans.hex");
      if (file_present(path)) $readmemh(path, case_scans);
      case_scan_count = 0;
      while (case_scan_count < 16 && !case_scans[case_scan_count][31]) case_scan_count++;
      if (case_scan_count == 0) fail($sformatf("case %s lists no scan", name));
    endtask

    task automatic load_samples(input int scan);
      string path;
      samples[SAMPLES-1] = '1;
      path = case_file($sformatf("scan%0d_samples.hex", scan));
      if (file_present(path)) $readmemh(path, samples);
      if (samples[SAMPLES-1] === '1) fail($sformatf("%s is short", path));
    endtask

    task automatic load_scan(input int scan);
      string path;
      for (int i = 0; i < 1024; i++) expected_maps[i] = '0;
      for (int i = 0; i < 64; i++) expected_spurs[i] = '0;
      for (int i = 0; i < 16; i++) begin
        case_selects[i] = '0;
        case_commands[i] = '0;
      end
      load_samples(scan);
      path = case_file($sformatf("scan%0d_maps.hex", scan));
      if (file_present(path)) $readmemh(path, expected_maps);
      path = case_file($sformatf("scan%0d_spurs.hex", scan));
      if (file_present(path)) $readmemh(path, expected_spurs);
      path = case_file($sformatf("scan%0d_selects.hex", scan));
      if (file_present(path)) $readmemh(path, case_selects);
      path = case_file($sformatf("scan%0d_commands.hex", scan));
      if (file_present(path)) $readmemh(path, case_commands);
    endtask

    // Signals are driven at the falling edge and pready is looked at there, so the value seen is the one
    // that the next rising edge completes the access with. An APB reset ends the access as the master would.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit aborted);
      int waits;
      real start_ns;
      rdata = '0;
      error = 1'b0;
      aborted = 1'b0;
      waits = 0;
      @(negedge clk_apb);
      start_ns = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : $urandom();
      @(negedge clk_apb);
      apb_penable = 1'b1;
      while (rst_apb_n && apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
        @(negedge clk_apb);
        waits++;
      end
      if (!rst_apb_n) begin
        aborted = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready !== 1'b1) begin
        fail($sformatf("APB access to %h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        aborted = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge clk_apb);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      // setup and access phase included
      last_access_cycles = waits + 2;
      if (apb_wait_check && !apb_wait_reported) check_access_cycles(write, address, error, waits + 2, start_ns);
      if (write && configuration_register(address)) config_written_ns = $realtime;
    endtask

    task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
      logic [31:0] unused;
      bit error;
      bit aborted;
      apb_transfer(1'b1, address, data, unused, error, aborted);
      if (!aborted && error != expect_error)
        fail($sformatf("APB write of %h to %h ended with pslverr %0d, expected %0d", data, address, error, expect_error));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
      apb_write_expect(address, data, 1'b0);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, '0, data, error, aborted);
      if (!aborted && error) fail($sformatf("APB read of %h ended with pslverr", address));
    endtask

    task automatic apb_read_expect_error(input logic [11:0] address);
      logic [31:0] data;
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, '0, data, error, aborted);
      if (!aborted && !error) fail($sformatf("APB read of %h was not refused", address));
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string label);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
    endtask

    task automatic memory_command(input bit write, input int macro, input int word, input logic [63:0] wdata,
                                  output logic [63:0] rdata, output bit refused, input bit from_idle = 1'b0);
      logic [31:0] low;
      logic [31:0] high;
      bit aborted;
      int accesses;
      rdata = '0;
      apb_write(REG_MEM_ADDRESS, {19'd0, macro[4:0], word[7:0]});
      if (write) begin
        apb_write(REG_MEM_WDATA_LOW, wdata[31:0]);
        if (macro_width(macro) == 64) apb_write(REG_MEM_WDATA_HIGH, wdata[63:32]);
      end
      accesses = macro_clock::accesses;
      apb_transfer(1'b1, REG_MEM_COMMAND, write ? 32'd2 : 32'd1, low, refused, aborted);
      if (from_idle && !refused && !aborted && macro <= MACRO_TWIDDLE) check_clock_stop(macro, word, accesses);
      if (!write && !refused && !aborted) begin
        apb_read(REG_MEM_RDATA_LOW, low);
        high = '0;
        if (macro_width(macro) == 64) apb_read(REG_MEM_RDATA_HIGH, high);
        rdata = {high, low};
      end
    endtask

    task automatic memory_write(input int macro, input int word, input logic [63:0] data, input bit from_idle = 1'b0);
      logic [63:0] unused;
      bit refused;
      memory_command(1'b1, macro, word, data, unused, refused, from_idle);
      if (refused) fail($sformatf("indirect write of macro %0d word %0d was refused", macro, word));
    endtask

    task automatic memory_read(input int macro, input int word, output logic [63:0] data, input bit from_idle = 1'b0);
      bit refused;
      memory_command(1'b0, macro, word, '0, data, refused, from_idle);
      if (refused) fail($sformatf("indirect read of macro %0d word %0d was refused", macro, word));
    endtask

    task automatic memory_refused(input bit write, input int macro, input int word, input logic [63:0] data,
                                  input string label);
      logic [63:0] unused;
      bit refused;
      memory_command(write, macro, word, data, unused, refused);
      if (!refused) fail($sformatf("%s: indirect %s of macro %0d word %0d was not refused", label,
                                   write ? "write" : "read", macro, word));
    endtask

    // Sequences that run side by side take turns, since the sideband carries one command a cycle.
    task automatic send_sideband(input logic [2:0] operation, input logic [1:0] band, input logic [5:0] channel);
      @(negedge clk_core);
      while (sideband_taken) @(negedge clk_core);
      sideband_taken = 1'b1;
      mac_sb = sideband_word(operation, band, channel);
      last_sideband_cycle = core_cycle;
      @(negedge clk_core);
      mac_sb = '0;
      sideband_taken = 1'b0;
    endtask

    task automatic forget_core_state();
      expected_scans = 0;
      expected_refused = 0;
      expected_discards = 0;
      expected_commands = 0;
      expected_superseded = 0;
      map_band = -1;
      fft_cycles_max = 0;
    endtask

    task automatic check_counters(input string label);
      check_register(REG_SCAN_COUNT, expected_scans, {label, ", SCAN_COUNT"});
      check_register(REG_REFUSED_COUNT, expected_refused, {label, ", REFUSED_COUNT"});
      check_register(REG_DISCARD_COUNT, expected_discards, {label, ", DISCARD_COUNT"});
      check_register(REG_SELECT_COUNT, expected_commands, {label, ", SELECT_COUNT"});
      check_register(REG_SUPERSEDED_COUNT, expected_superseded, {label, ", SUPERSEDED_COUNT"});
    endtask

    task automatic wait_core_cycles(input int cycles);
      repeat (cycles) @(negedge clk_core);
    endtask

    // commands
    task automatic receive_command(output logic [63:0] data, output longint offered, output bit present,
                                   input string label);
      command_record item;
      int waited;
      waited = 0;
      data = '0;
      offered = 0;
      present = 1'b0;
      while (received.size() == 0 && waited < COMMAND_WAIT_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      if (received.size() == 0) begin
        fail($sformatf("%s: no command within %0d cycles", label, COMMAND_WAIT_LIMIT));
        commands_expected = 0;
        return;
      end
      item = received.pop_front();
      data = item.data;
      offered = item.offered;
      present = 1'b1;
    endtask

    task automatic expect_command(input logic [63:0] expected, input longint sent, input bit measure,
                                  input string label);
      logic [63:0] data;
      longint offered;
      bit present;
      int latency;
      receive_command(data, offered, present, label);
      if (!present) return;
      if (data !== expected) fail($sformatf("%s: command %h, expected %h", label, data, expected));
      if (measure) begin
        latency = int'(offered - sent);
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s: command came %0d cycles after the select, limit %0d", label, latency, LATENCY_LIMIT));
      end
    endtask

    task automatic select_channel(input logic [1:0] band, input logic [5:0] channel, input logic [63:0] expected,
                                  input string label);
      commands_expected++;
      expected_commands++;
      send_sideband(OP_SELECT, band, channel);
      expect_command(expected, last_sideband_cycle, 1'b1, label);
    endtask

    task automatic expect_no_command(input int cycles, input string label);
      wait_core_cycles(cycles);
      if (received.size() != 0) begin
        fail($sformatf("%s: unexpected command %h", label, received[0].data));
        received.delete();
      end
    endtask

    task automatic run_case_selects(input int scan, input string label);
      for (int i = 0; i < scan_select_count(scan); i++) begin
        if (case_commands[i][7:0] !== case_selects[i])
          fail($sformatf("case %s scan %0d: command %0d does not name select %h", case_name, scan, i, case_selects[i]));
        select_channel(case_selects[i][7:6], case_selects[i][5:0], case_commands[i],
                       $sformatf("%s, select %0d (band %0d channel %0d)", label, i, case_selects[i][7:6],
                                 case_selects[i][5:0]));
      end
    endtask

    // block state
    task automatic wait_core_ready(input string label);
      logic [31:0] status;
      bit error;
      bit aborted;
      int polls;
      polls = 0;
      forever begin
        apb_transfer(1'b0, REG_STATUS, '0, status, error, aborted);
        if (!error && !aborted && status[STATUS_CONFIG_VALID] && !status[STATUS_CLEAR] && status[2:0] == 3'd0) break;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: the core did not become ready, STATUS %h", label, status));
          break;
        end
      end
    endtask

    task automatic check_status_idle(input string label);
      logic [31:0] expected;
      expected = 32'h0000_0008;
      if (map_band >= 0) expected = expected | 32'h20 | (map_band << 6);
      check_register(REG_STATUS, expected, {label, ", STATUS"});
    endtask

    task automatic apply_config(input bit table_loaded);
      logic [31:0] control;
      control = {25'd0, case_config[0][2:0], 3'd0, table_loaded};
      apb_write(REG_CONTROL, control);
      apb_write(REG_NOTCH_THRESHOLD, case_config[1]);
      apb_write(REG_SPUR_THRESHOLD, case_config[2]);
      apb_write(REG_BACKOFF_REFERENCE, case_config[3]);
      apb_write(REG_SPUR_AGE_LIMIT, case_config[4]);
      check_register(REG_CONTROL, control, "CONTROL after the configuration");
      wait_core_ready("configuration");
      // the core has no visible acknowledgement of a configuration write, so give the crossing time
      wait_core_cycles(200);
    endtask

    task automatic load_twiddles();
      for (int k = 0; k < 256; k++) memory_write(MACRO_TWIDDLE, k, {32'd0, twiddle_words[k]}, 1'b1);
    endtask

    task automatic setup_block(input string name, input logic [31:0] irq_enable);
      load_case(name);
      wait_core_ready("set-up");
      load_twiddles();
      apply_config(1'b1);
      apb_write(REG_IRQ_ENABLE, irq_enable);
    endtask

    task automatic check_reset_values(input string label);
      check_register(REG_ID, ID_VALUE, {label, ", ID"});
      check_register(REG_CONTROL, CONTROL_RESET, {label, ", CONTROL"});
      check_register(REG_NOTCH_THRESHOLD, THRESHOLD_RESET, {label, ", NOTCH_THRESHOLD"});
      check_register(REG_SPUR_THRESHOLD, THRESHOLD_RESET, {label, ", SPUR_THRESHOLD"});
      check_register(REG_BACKOFF_REFERENCE, BACKOFF_RESET, {label, ", BACKOFF_REFERENCE"});
      check_register(REG_SPUR_AGE_LIMIT, AGE_RESET, {label, ", SPUR_AGE_LIMIT"});
      check_register(REG_IRQ_ENABLE, 32'd0, {label, ", IRQ_ENABLE"});
      check_register(REG_IRQ_STATUS, 32'd0, {label, ", IRQ_STATUS"});
      check_register(REG_MEM_ADDRESS, 32'd0, {label, ", MEM_ADDRESS"});
      check_register(REG_MEM_WDATA_LOW, 32'd0, {label, ", MEM_WDATA_LOW"});
      check_register(REG_MEM_WDATA_HIGH, 32'd0, {label, ", MEM_WDATA_HIGH"});
      check_register(REG_MEM_RDATA_LOW, 32'd0, {label, ", MEM_RDATA_LOW"});
      check_register(REG_MEM_RDATA_HIGH, 32'd0, {label, ", MEM_RDATA_HIGH"});
    endtask

    task automatic check_core_reset_values(input string label);
      wait_core_ready(label);
      check_status_idle(label);
      check_counters(label);
      check_register(REG_FFT_CYCLES_LAST, 32'd0, {label, ", FFT_CYCLES_LAST"});
      check_register(REG_FFT_CYCLES_MAX, 32'd0, {label, ", FFT_CYCLES_MAX"});
      check_register(REG_SPUR_COUNT, 32'd0, {label, ", SPUR_COUNT"});
    endtask

    task automatic power_up();
      rst_core_n = 1'b0;
      rst_apb_n = 1'b0;
      #(50.3);
      rst_apb_n = 1'b1;
      #(7.9);
      rst_core_n = 1'b1;
      forget_core_state();
    endtask

    // scans
    task automatic start_scan(input logic [1:0] band, input logic [2:0] segment);
      bit noise;
      noise = fe_noise;
      fe_noise = 1'b0;
      send_sideband(OP_SCAN_START, band, {segment, 3'($urandom())});
      if (map_band != int'(band)) map_band = band;
      wait_core_cycles(SETTLE_CYCLES);
      fe_noise = noise;
    endtask

    // Samples start in the first cycle that may carry sample 0, counted from the cycle of the scan start,
    // and fe_valid is high with other data in every cycle before it.
    task automatic start_scan_timed(input logic [1:0] band, input logic [2:0] segment, input int first_cycle);
      bit noise;
      noise = fe_noise;
      fe_noise = 1'b0;
      @(negedge clk_core);
      #0.1;
      stream_paced = 1'b0;
      stream_index = 0;
      stream_left = SAMPLES;
      stream_hold = first_cycle;
      @(negedge clk_core);
      mac_sb = sideband_word(OP_SCAN_START, band, {segment, 3'($urandom())});
      last_sideband_cycle = core_cycle;
      if (map_band != int'(band)) map_band = band;
      @(negedge clk_core);
      mac_sb = '0;
      while (stream_left > 0) @(negedge clk_core);
      fe_noise = noise;
    endtask

    task automatic stream_samples(input int count, input bit paced);
      bit noise;
      noise = fe_noise;
      fe_noise = 1'b0;
      stream_paced = paced;
      stream_index = 0;
      stream_left = count;
      while (stream_left > 0) @(negedge clk_core);
      fe_noise = noise;
    endtask

    task automatic wait_irq(input int limit_core_cycles, input string label);
      int waited;
      waited = 0;
      irq_allowed = 1'b1;
      while (apb_irq !== 1'b1 && waited < limit_core_cycles) begin
        @(negedge clk_core);
        waited++;
      end
      if (apb_irq !== 1'b1) fail($sformatf("%s: no interrupt within %0d core cycles", label, limit_core_cycles));
    endtask

    task automatic clear_irq(input logic [31:0] expected, input string label);
      logic [31:0] status;
      apb_read(REG_IRQ_STATUS, status);
      if (status !== expected) fail($sformatf("%s: IRQ_STATUS %h, expected %h", label, status, expected));
      apb_write(REG_IRQ_STATUS, status);
      repeat (2) @(negedge clk_apb);
      if (apb_irq === 1'b1) fail($sformatf("%s: apb_irq stays high after IRQ_STATUS was cleared", label));
      check_register(REG_IRQ_STATUS, 32'd0, {label, ", IRQ_STATUS after clearing"});
      irq_allowed = 1'b0;
    endtask

    task automatic wait_scan_done(input logic [31:0] irq_status, input string label);
      wait_irq(SCAN_WAIT_LIMIT, label);
      clear_irq(irq_status, label);
      expected_scans++;
    endtask

    task automatic check_scan_status(input string label);
      logic [31:0] cycles;
      check_status_idle(label);
      check_register(REG_SCAN_COUNT, expected_scans, {label, ", SCAN_COUNT"});
      apb_read(REG_FFT_CYCLES_LAST, cycles);
      $display("%s: transform phase of %0d core cycles", label, cycles);
      if (cycles == 0) fail($sformatf("%s: FFT_CYCLES_LAST reads 0 after a scan", label));
      if (int'(cycles) > fft_cycles_max) fft_cycles_max = cycles;
      check_register(REG_FFT_CYCLES_MAX, fft_cycles_max, {label, ", FFT_CYCLES_MAX"});
    endtask

    task automatic check_map_rows(input int first_row, input int rows, input string label);
      logic [63:0] data;
      int mismatches;
      mismatches = 0;
      for (int index = 0; index < 4 * rows; index++) begin
        int m;
        int row;
        m = index / rows;
        row = first_row + index % rows;
        memory_read(MACRO_MAP + m, row, data);
        if (data !== expected_maps[256 * m + row]) begin
          mismatches++;
          if (mismatches <= 4)
            $display("  map macro %0d row %0d (channel %0d) reads %h, expected %h", m, row, row / 4, data,
                     expected_maps[256 * m + row]);
        end
      end
      if (mismatches != 0) fail($sformatf("%s: %0d map words differ", label, mismatches));
    endtask

    // The entries of the scan's segment are read first and the last one updated leads, so that the table is
    // judged as the scan's end leaves it, before any later access.
    task automatic check_spur_table(input int last_entry, input string label);
      logic [63:0] data;
      int mismatches;
      int valid;
      mismatches = 0;
      valid = 0;
      foreach (expected_spurs[entry]) if (expected_spurs[entry][27]) valid++;
      check_register(REG_SPUR_COUNT, valid, {label, ", SPUR_COUNT at the end of the scan"});
      for (int i = 0; i < 64; i++) begin
        int entry;
        entry = (last_entry - i) & 63;
        memory_read(MACRO_SPUR, entry, data);
        if (data !== {36'd0, expected_spurs[entry]}) begin
          mismatches++;
          if (mismatches <= 4) $display("  spur entry %0d reads %h, expected %h", entry, data, expected_spurs[entry]);
        end
      end
      if (mismatches != 0) fail($sformatf("%s: %0d spur entries differ", label, mismatches));
      check_register(REG_SPUR_COUNT, valid, {label, ", SPUR_COUNT"});
    endtask

    task automatic check_scan_results(input int scan, input string label);
      check_spur_table(8 * scan_segment(scan) + 7, label);
      check_scan_status(label);
      check_map_rows(32 * scan_segment(scan), 32, label);
    endtask

    task automatic run_case_scan(input int scan, input bit paced);
      string label;
      label = $sformatf("%s scan %0d", case_name, scan);
      load_scan(scan);
      if (paced) begin
        start_scan(scan_band(scan), scan_segment(scan));
        stream_samples(SAMPLES, paced);
      end else begin
        start_scan_timed(scan_band(scan), scan_segment(scan), 4);
      end
      wait_scan_done(32'd1, label);
      check_scan_results(scan, label);
      run_case_selects(scan, label);
    endtask

    // workload
    task automatic test_workload();
      logic [31:0] cycles;
      setup_block("workload", 32'd1);
      fe_noise = 1'b1;
      stream_paced = 1'b1;
      for (int scan = 0; scan < case_scan_count; scan++) run_case_scan(scan, 1'b1);
      fe_noise = 1'b0;
      check_counters("workload end");
      apb_read(REG_FFT_CYCLES_MAX, cycles);
      $display("FIGURE fft_cycles %0d", cycles);
      $display("FIGURE cmd_latency_cycles %0d", latency_max);
    endtask

    // idle
    task automatic test_idle();
      longint start_ns;
      longint end_ns;
      logic [7:0] first_select;
      logic [7:0] second_select;
      logic [63:0] first_command;
      logic [63:0] second_command;
      int irq_cycles;
      int scan_cycles;
      setup_block("workload", 32'd1);
      run_case_scan(0, 1'b0);
      wait_core_cycles(1000);
      start_ns = $time;
      $display("FIGURE idle_start_ns %0d", start_ns);
      #(15000.0);
      end_ns = $time;
      $display("FIGURE idle_end_ns %0d", end_ns);

      // select straight out of idle
      first_select = case_selects[0];
      first_command = case_commands[0];
      second_select = case_selects[1];
      second_command = case_commands[1];
      if (first_command[8] || second_command[8]) fail("the workload case has no measured select after scan 0");
      select_channel(first_select[7:6], first_select[5:0], first_command, "first select after the idle stretch");
      expect_no_command(1, "idle");
      check_status_idle("after the idle stretch");
      check_counters("after the idle stretch");
      run_case_selects(0, "after the idle stretch");

      // selects around the end of a command and of APB accesses
      for (int offset = 0; offset <= SWEEP_AFTER_END; offset++)
        select_after_command(offset, second_select, second_command, first_select, first_command);
      access_sweep(0, first_select, first_command);
      access_sweep(1, first_select, first_command);
      access_sweep(2, first_select, first_command);
      settings_at_take(first_select);

      // scan start straight out of idle
      load_scan(1);
      wake_scan(1, irq_cycles);

      // selects around the end of a scan
      find_scan_end(1, irq_cycles, scan_cycles);
      for (int offset = 0; offset <= SWEEP_AFTER_END; offset++)
        select_after_scan(1, offset, scan_cycles, first_select, first_command);
      $display("longest command latency in the idle run: %0d cycles", latency_max);
      check_counters("idle end");
    endtask

    // wake from idle
    task automatic drive_select(input logic [7:0] select);
      commands_expected++;
      expected_commands++;
      sideband_taken = 1'b1;
      mac_sb = sideband_word(OP_SELECT, select[7:6], select[5:0]);
      last_sideband_cycle = core_cycle;
      @(negedge clk_core);
      mac_sb = '0;
      sideband_taken = 1'b0;
    endtask

    // Called at a falling edge, so a select for the current cycle goes out at once.
    task automatic select_in_cycle(input longint cycle, input logic [7:0] select, input string label);
      while (core_cycle < cycle) @(negedge clk_core);
      if (core_cycle != cycle) fail($sformatf("%s: select went out %0d cycles late", label, core_cycle - cycle));
      drive_select(select);
    endtask

    task automatic wait_agc_valid(output longint cycle, input string label);
      int waited;
      waited = 0;
      while (agc_valid !== 1'b1 && waited < COMMAND_WAIT_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      if (agc_valid !== 1'b1) fail($sformatf("%s: no command offered", label));
      cycle = core_cycle;
    endtask

    // Offset 0 puts the select in the cycle in which the AGC takes the previous command.
    task automatic select_after_command(input int offset, input logic [7:0] first_select,
                                        input logic [63:0] first_command, input logic [7:0] second_select,
                                        input logic [63:0] second_command);
      string label;
      longint first_sent;
      longint taken;
      label = $sformatf("select %0d cycles after a command was taken", offset);
      wait_core_cycles(QUIET_CYCLES);
      drive_select(first_select);
      first_sent = last_sideband_cycle;
      wait_agc_valid(taken, label);
      select_in_cycle(taken + offset, second_select, label);
      expect_command(first_command, first_sent, 1'b1, {label, ", first command"});
      expect_command(second_command, last_sideband_cycle, 1'b1, label);
    endtask

    function automatic string access_name(input int kind);
      if (kind == 0) return "a SCAN_COUNT read";
      if (kind == 1) return "a NOTCH_THRESHOLD write";
      return "an indirect twiddle read";
    endfunction

    // The select is counted from the setup phase, because the core may finish its part of a crossing
    // access well before apb_pready returns, and the sweep runs on past the end of the access.
    task automatic select_beside_access(input int kind, input int offset, input logic [7:0] select,
                                        input logic [63:0] command, output int end_offset);
      string label;
      logic [31:0] data;
      logic [7:0] word;
      bit refused;
      bit aborted;
      longint base;
      longint finished;
      longint sent;
      label = $sformatf("select %0d cycles into %s", offset, access_name(kind));
      word = 8'(offset);
      wait_core_cycles(QUIET_CYCLES);
      fork
        begin
          case (kind)
            0: begin
              apb_read(REG_SCAN_COUNT, data);
              if (data !== expected_scans) fail($sformatf("%s: SCAN_COUNT reads %0d, expected %0d", label, data,
                                                          expected_scans));
            end
            1: apb_write(REG_NOTCH_THRESHOLD, case_config[1]);
            default: begin
              apb_transfer(1'b1, REG_MEM_COMMAND, 32'd1, data, refused, aborted);
              if (refused) fail($sformatf("%s: the indirect read was refused", label));
            end
          endcase
          finished = core_cycle;
        end
        begin
          wait (apb_psel === 1'b1);
          @(negedge clk_core);
          base = core_cycle;
          select_in_cycle(base + offset, select, label);
          sent = last_sideband_cycle;
        end
      join
      end_offset = int'(finished - base);
      label = $sformatf("%s (%0d after it ended)", label, offset - end_offset);
      expect_command(command, sent, 1'b1, label);
      if (kind == 2) begin
        apb_read(REG_MEM_RDATA_LOW, data);
        if (data !== twiddle_words[word]) fail($sformatf("%s: twiddle word %0d reads %h, expected %h", label, word, data,
                                                         twiddle_words[word]));
      end
    endtask

    task automatic access_sweep(input int kind, input logic [7:0] select, input logic [63:0] command);
      int offset;
      int end_offset;
      int extra;
      offset = 0;
      end_offset = 0;
      extra = kind == 1 ? TRANSFER_CYCLES : 0;
      while (offset <= end_offset + extra + SWEEP_AFTER_END && offset < 100) begin
        if (kind == 2) apb_write(REG_MEM_ADDRESS, {19'd0, 5'(MACRO_TWIDDLE), 8'(offset)});
        select_beside_access(kind, offset, select, command, end_offset);
        offset++;
      end
      if (offset >= 100) fail($sformatf("%s did not end within the sweep", access_name(kind)));
      $display("%s: selects in cycles 0 to %0d of the access, which ended in cycle %0d", access_name(kind), offset - 1,
               end_offset);
    endtask

    // Cycle 0 is the first cycle of a configuration write's setup phase, which cannot reach the core before
    // cycle 12. A free planner takes up the select in its cycle 2, a waiting one in the cycle after the AGC
    // takes the command ahead of it, and each takes the threshold and reference of that cycle.
    task automatic setting_beside_select(input logic [11:0] address, input int value, input int mode, input int offset,
                                         input logic [7:0] select, input logic [63:0] ahead, input logic [63:0] expected,
                                         input string label);
      longint base;
      longint sent;
      int offers_then;
      wait_core_cycles(QUIET_CYCLES);

      // a command waits for agc_ready and the select waits behind it
      if (mode != 0) begin
        ready_percent = 0;
        offers_then = offers_seen;
        drive_select(select);
        sent = last_sideband_cycle;
        wait_offer(offers_then, label);
        wait_core_cycles(2);
        drive_select(select);
        wait_core_cycles(4);
      end

      fork
        apb_write(address, value);
        begin
          wait (apb_psel === 1'b1);
          @(negedge clk_core);
          base = core_cycle;
          if (mode == 0) begin
            select_in_cycle(base + offset, select, label);
          end else if (mode == 1) begin
            // agc_ready is chosen at the falling edge, so the take is in cycle base + offset
            while (core_cycle < base + offset - 1) @(negedge clk_core);
            #0.1;
            ready_percent = 100;
          end
        end
      join
      if (mode == 2) begin
        wait_core_ready(label);
        ready_percent = 100;
      end
      if (mode != 0) expect_command(ahead, sent, 1'b0, {label, ", command ahead"});
      expect_command(expected, last_sideband_cycle, mode == 0, label);
      wait_core_ready(label);
    endtask

    // Notch 0 of the channel is valid with one threshold only, and its backoff is 20 with one reference
    // and 0 with the other. Each write flips one of them.
    task automatic settings_at_take(input logic [7:0] select);
      string label;
      string name;
      int peak;
      int mean;
      int notch [2];
      int reference [2];
      logic [63:0] commands [4];
      logic [63:0] earlier;
      int now;
      int mode;
      int offset;
      bit flip_reference;
      peak_and_mean(select[5:0], peak, mean);
      notch = '{peak - mean, peak - mean + 1};
      reference = '{peak - 20 * 64, peak};
      for (int i = 0; i < 4; i++) commands[i] = planned_command(select[7:6], select[5:0], notch[i / 2], reference[i % 2]);
      if (reference[0] < 0 || !commands[0][12] || commands[0][23:16] != 8'd20 || commands[3][12] || commands[3][23:16] != 8'd0)
        fail($sformatf("select %h: the planner settings give commands %h and %h, which cannot tell them apart", select,
                       commands[0], commands[3]));
      apb_write(REG_NOTCH_THRESHOLD, notch[0]);
      apb_write(REG_BACKOFF_REFERENCE, reference[0]);
      wait_core_ready("planner settings");
      now = 0;

      // offsets 0 to 7 free, 1 to 7 waiting, and waiting past the arrival, for each register
      for (int step = 0; step < 32; step++) begin
        flip_reference = step >= 16;
        offset = step % 16;
        mode = offset < 8 ? 0 : (offset < 15 ? 1 : 2);
        if (mode == 1) offset -= 7;
        earlier = commands[now];
        now = flip_reference ? now ^ 1 : now ^ 2;
        name = flip_reference ? "BACKOFF_REFERENCE" : "NOTCH_THRESHOLD";
        if (mode == 0) label = $sformatf("select %0d cycles into a write of %s %h", offset, name,
                                         flip_reference ? reference[now % 2] : notch[now / 2]);
        else if (mode == 1) label = $sformatf("select waiting until %0d cycles into a write of %s %h", offset, name,
                                              flip_reference ? reference[now % 2] : notch[now / 2]);
        else label = $sformatf("select waiting while %s %h arrives", name,
                               flip_reference ? reference[now % 2] : notch[now / 2]);
        setting_beside_select(flip_reference ? REG_BACKOFF_REFERENCE : REG_NOTCH_THRESHOLD,
                              flip_reference ? reference[now % 2] : notch[now / 2], mode, offset, select, earlier,
                              mode == 2 ? commands[now] : earlier, label);
      end
      apb_write(REG_NOTCH_THRESHOLD, case_config[1]);
      apb_write(REG_BACKOFF_REFERENCE, case_config[3]);
      wait_core_ready("planner settings restored");
    endtask

    // The scan start goes out in the first cycle that the bench drives after the idle stretch, and the scan
    // is checked as any other.
    task automatic wake_scan(input int scan, output int irq_cycles);
      string label;
      longint start;
      label = $sformatf("%s scan %0d after an idle stretch", case_name, scan);
      wait_core_cycles(WAKE_IDLE_CYCLES);
      start_scan_timed(scan_band(scan), scan_segment(scan), 4);
      start = last_sideband_cycle;
      wait_irq(SCAN_WAIT_LIMIT, label);
      irq_cycles = int'(core_cycle - start);
      clear_irq(32'd1, label);
      expected_scans++;
      check_scan_results(scan, label);
      run_case_selects(scan, label);
    endtask

    // A scan start in the given cycle after the start of a scan is either refused, while that scan still
    // runs, or taken as a start from idle, and the new capture is then aborted.
    task automatic probe_scan_end(input int scan, input int delay, output bit taken);
      string label;
      logic [31:0] refused;
      longint start;
      label = $sformatf("scan start %0d cycles after the previous one", delay);
      irq_allowed = 1'b1;
      start_scan_timed(scan_band(scan), scan_segment(scan), 4);
      start = last_sideband_cycle;
      while (core_cycle < start + delay) @(negedge clk_core);
      mac_sb = sideband_word(OP_SCAN_START, scan_band(scan), {scan_segment(scan), 3'($urandom())});
      @(negedge clk_core);
      mac_sb = '0;
      wait_irq(SCAN_WAIT_LIMIT, label);
      expected_scans++;
      apb_read(REG_REFUSED_COUNT, refused);
      taken = refused == expected_refused;
      if (taken) begin
        send_sideband(OP_ABORT, scan_band(scan), '0);
        expected_discards++;
        wait_core_cycles(100);
        clear_irq(32'h5, label);
      end else begin
        if (refused != expected_refused + 1)
          fail($sformatf("%s: REFUSED_COUNT %0d, expected %0d or %0d", label, refused, expected_refused,
                         expected_refused + 1));
        expected_refused = refused;
        clear_irq(32'h3, label);
      end
      check_status_idle(label);
    endtask

    // The end of a scan at the port is the first cycle in which a scan start is taken from idle. It lies
    // before the interrupt, which crosses to the APB domain, and is found by bisection.
    task automatic find_scan_end(input int scan, input int irq_cycles, output int scan_cycles);
      int refused_at;
      int taken_at;
      int middle;
      bit taken;
      refused_at = irq_cycles - SCAN_END_SEARCH;
      taken_at = irq_cycles;
      while (taken_at - refused_at > 1) begin
        middle = (refused_at + taken_at) / 2;
        probe_scan_end(scan, middle, taken);
        if (taken) taken_at = middle;
        else refused_at = middle;
      end
      if (taken_at == irq_cycles - SCAN_END_SEARCH + 1)
        fail($sformatf("a scan start was taken %0d cycles before the scan interrupt, the edge of the search",
                       SCAN_END_SEARCH - 1));
      $display("a scan start is taken %0d cycles after the previous start, whose interrupt showed after %0d",
               taken_at, irq_cycles);
      scan_cycles = taken_at;
    endtask

    // Offset 0 is the first cycle in which the block takes a scan start again.
    task automatic select_after_scan(input int scan, input int offset, input int scan_cycles, input logic [7:0] select,
                                     input logic [63:0] command);
      string label;
      longint start;
      label = $sformatf("select %0d cycles after the end of a scan", offset);
      irq_allowed = 1'b1;
      start_scan_timed(scan_band(scan), scan_segment(scan), 4);
      start = last_sideband_cycle;
      select_in_cycle(start + scan_cycles + offset, select, label);
      expect_command(command, last_sideband_cycle, 1'b1, label);
      wait_scan_done(32'd1, label);
    endtask

    // case runs
    // The receivers' offset falls in channel 8s+4 bin 0 and channel 8s+3 bin 63 of the scan's segment.
    task automatic check_no_dc_notch(input int scan, input string label);
      logic [63:0] data;
      longint offered;
      bit present;
      int channel [2];
      int dc_bin [2];
      channel[0] = 8 * scan_segment(scan) + 4;
      channel[1] = 8 * scan_segment(scan) + 3;
      dc_bin[0] = 0;
      dc_bin[1] = 63;
      for (int side = 0; side < 2; side++) begin
        memory_read(MACRO_SPUR, channel[side], data);
        if (data[27] && int'(data[20:15]) == dc_bin[side])
          fail($sformatf("%s: spur entry at DC, channel %0d bin %0d", label, channel[side], dc_bin[side]));
        commands_expected++;
        expected_commands++;
        send_sideband(OP_SELECT, scan_band(scan), channel[side][5:0]);
        receive_command(data, offered, present, label);
        if (present) begin
          if (data[8]) fail($sformatf("%s: no data for measured channel %0d", label, channel[side]));
          for (int notch = 0; notch < 4; notch++)
            if (data[12 + notch] && int'(data[40 + 6 * notch +: 6]) == dc_bin[side])
              fail($sformatf("%s: notch %0d placed at DC, channel %0d", label, notch, channel[side]));
        end
      end
    endtask

    task automatic check_map_sparse(input int stride, input string label);
      for (int row = 0; row < 256; row += stride) check_map_rows(row, 1, label);
    endtask

    // The bench's own planner gives the commands for other thresholds, from the map words just checked.
    task automatic planner_settings(input int last_scan, input int notch_threshold, input int backoff_reference);
      string label;
      logic [1:0] band;
      logic [5:0] channel;
      band = scan_band(last_scan);
      label = $sformatf("%s, notch threshold %h, backoff reference %h", case_name, notch_threshold, backoff_reference);
      apb_write(REG_NOTCH_THRESHOLD, notch_threshold);
      apb_write(REG_BACKOFF_REFERENCE, backoff_reference);
      wait_core_ready(label);
      wait_core_cycles(200);
      for (int i = 0; i < 8; i++) begin
        channel = {scan_segment(last_scan), 3'(i)};
        select_channel(band, channel, planned_command(band, channel, notch_threshold, backoff_reference),
                       $sformatf("%s, channel %0d", label, channel));
      end
    endtask

    task automatic check_planner(input int last_scan);
      logic [63:0] planned;
      for (int i = 0; i < scan_select_count(last_scan); i++)
        if (!case_commands[i][8] && case_selects[i][5:3] == scan_segment(last_scan)) begin
          planned = planned_command(case_selects[i][7:6], case_selects[i][5:0], case_config[1], case_config[3]);
          if (planned !== case_commands[i])
            fail($sformatf("case %s: the planner reading of the specification gives %h for select %0d, the case %h",
                           case_name, planned, i, case_commands[i]));
        end
      planner_settings(last_scan, case_config[1], 0);
      planner_settings(last_scan, 0, 32'hFFFF);
      planner_settings(last_scan, 32'hFFFF, case_config[3]);
      planner_settings(last_scan, 32'h0400, 32'h2000);
    endtask

    task automatic test_case(input string name);
      setup_block(name, 32'd1);
      for (int scan = 0; scan < case_scan_count; scan++) run_case_scan(scan, 1'b0);
      check_planner(case_scan_count - 1);
      if (name == "band_change") begin
        check_map_sparse(5, "band_change, whole map");
        dropped_band_starts();
      end
      if (name == "spur_ageing") settings_held_by_scans();
      check_counters({name, " end"});
    endtask

    // A scan start in cycle 0, then in cycle gap an abort or a scan start back in the home band.
    task automatic start_then(input logic [1:0] band, input bit back, input logic [1:0] home, input int gap);
      @(negedge clk_core);
      while (sideband_taken) @(negedge clk_core);
      sideband_taken = 1'b1;
      mac_sb = sideband_word(OP_SCAN_START, band, 6'($urandom()));
      repeat (gap) begin
        @(negedge clk_core);
        mac_sb = '0;
      end
      mac_sb = back ? sideband_word(OP_SCAN_START, home, 6'($urandom())) : sideband_word(OP_ABORT, home, 6'($urandom()));
      @(negedge clk_core);
      mac_sb = '0;
      sideband_taken = 1'b0;
    endtask

    function automatic string start_place(input int place);
      if (place == 0) return "from idle";
      if (place == 1) return "restarting a capture in the home band";
      return "behind an indirect map read";
    endfunction

    // The start in the other band is accepted, so its clear and band change stand whatever follows it. A
    // start back in the home band then owes a second clear. The maps hold either a scan of the home band,
    // whose measured marks let a select tell the old maps, or a written map word and spur entry.
    task automatic band_start_dropped(input int place, input bit back, input int gap, input int delay, input bit measured,
                                      input logic [1:0] home, input logic [1:0] other);
      string label;
      logic [63:0] word;
      logic [63:0] value;
      logic [27:0] spur;
      bit refused;
      int macro;
      int row;
      int entry;
      logic [2:0] segment;
      logic [5:0] channel;
      segment = scan_segment(1);
      channel = {segment, 3'd3};
      label = $sformatf("scan start in band %0d %s%s, then %s %0d cycles later", other, start_place(place),
                        place == 2 ? $sformatf(" (%0d cycles into it)", delay) : "",
                        back ? $sformatf("a scan start in band %0d", home) : "an abort", gap);

      // maps of the home band
      if (measured) begin
        load_scan(1);
        start_scan_timed(home, segment, 4);
        wait_scan_done(32'd1, {label, ", scan of the home band"});
        select_channel(home, channel, planned_command(home, channel, case_config[1], case_config[3]),
                       {label, ", select before the start"});
      end
      macro = delay % 4;
      row = 32 * segment + gap;
      entry = 8 * segment + 7;
      value = pattern(MACRO_MAP + macro, row);
      spur = {1'b1, 6'(entry), 6'(delay), 8'hA5, 4'd3, 3'd1};
      memory_write(MACRO_MAP + macro, row, value);
      memory_write(MACRO_SPUR, entry, {36'd0, spur});

      if (place == 1) begin
        send_sideband(OP_SCAN_START, home, {segment, 3'd0});
        expected_discards++;
        wait_core_cycles(SETTLE_CYCLES);
      end

      // an access in the core finishes before the clear, or is refused
      if (place == 2) begin
        fork
          begin
            memory_command(1'b0, MACRO_MAP + macro, row, '0, word, refused);
            if (!refused && word !== value)
              fail($sformatf("%s: the map read gave %h, expected %h from before the clear", label, word, value));
          end
          begin
            wait (apb_psel && apb_penable && apb_paddr == REG_MEM_COMMAND);
            wait_core_cycles(delay);
            start_then(other, back, home, gap);
          end
        join
      end else begin
        start_then(other, back, home, gap);
      end
      expected_discards++;
      if (back) begin
        wait_core_cycles(800);
        send_sideband(OP_ABORT, home, '0);
        expected_discards++;
        map_band = home;
      end else begin
        map_band = other;
      end

      // cleared maps and spur table in the new map band
      wait_core_ready(label);
      check_status_idle(label);
      check_register(REG_DISCARD_COUNT, expected_discards, {label, ", DISCARD_COUNT"});
      clear_irq(32'h4, label);
      check_register(REG_SPUR_COUNT, 32'd0, {label, ", SPUR_COUNT"});
      memory_read(MACRO_SPUR, entry, word);
      if (word !== '0) fail($sformatf("%s: spur entry %0d reads %h after the clear", label, entry, word));
      for (int i = 0; i < 8; i++) expected_spurs[8 * segment + i] = '0;
      if (measured) begin
        check_map_cleared(32 * segment, 4, label);
      end else begin
        memory_read(MACRO_MAP + macro, row, word);
        if (word !== '0) fail($sformatf("%s: map word %0d of macro %0d reads %h after the clear", label, row, macro, word));
      end
      select_channel(home, channel, no_data_command(home, channel), {label, ", select of the home band"});

      // back to the home band
      if (!back) begin
        send_sideband(OP_SCAN_START, home, {segment, 3'd0});
        wait_core_cycles(SETTLE_CYCLES);
        send_sideband(OP_ABORT, home, '0);
        expected_discards++;
        map_band = home;
        wait_core_ready(label);
        clear_irq(32'h4, {label, ", back to the home band"});
      end
      check_status_idle({label, ", home band"});
    endtask

    task automatic dropped_band_starts();
      logic [1:0] home;
      logic [1:0] other;
      home = scan_band(1);
      other = home + 2'd1;
      if (map_band != int'(home)) fail($sformatf("case %s: the map band is not that of scan 1", case_name));
      apply_config(1'b1);
      for (int index = 0; index < 12; index++)
        band_start_dropped(index / 6, index % 2, 1 + (index / 2) % 3, 0, 1'b1, home, other);
      for (int index = 0; index < 2 * 3 * 14; index++)
        band_start_dropped(2, index % 2, 1 + (index / 2) % 3, index / 6, 1'b0, home, other);
      check_counters("dropped band starts");
    endtask

    function automatic string write_time(input int kind);
      if (kind == 0) return "50 cycles after the last sample";
      if (kind == 1) return "11000 cycles after the last sample";
      if (kind == 2) return "in the fold";
      return "as reset values, by an APB reset in the transform";
    endfunction

    // The weight, spur threshold and age limit that the core holds at the end of the capture serve the whole
    // fold and spur update. Values written in the capture arrive before its end; the later ones, written at
    // the point that the kind names, must not apply. Expected results are averaged from the maps as they
    // stand, and the later values must give other results, or the check could not tell them apart.
    task automatic held_settings_scan(input int kind, input int scan, input int weight, input int threshold,
                                      input int age_limit, input int late_weight, input int late_threshold,
                                      input int late_age);
      string label;
      logic [31:0] status;
      logic [63:0] previous [128];
      logic [63:0] word;
      logic [27:0] spurs_before [8];
      logic [27:0] entry;
      int segment;
      int row;
      int changed [3];
      bit fold_seen;
      segment = scan_segment(scan);
      label = $sformatf("%s scan %0d samples, weight %0d, spur threshold %h, age limit %0d at the capture end, %0d, %h, %0d %s",
                        case_name, scan, weight, threshold, age_limit, late_weight, late_threshold, late_age,
                        write_time(kind));

      // results of the held and of the later values
      changed = '{0, 0, 0};
      for (int i = 0; i < 128; i++) begin
        row = 256 * (i / 32) + 32 * segment + i % 32;
        previous[i] = expected_maps[row];
        expected_maps[row] = averaged_word(previous[i], fold_words[scan][i], late_weight);
      end
      for (int i = 0; i < 128; i++) begin
        row = 256 * (i / 32) + 32 * segment + i % 32;
        word = averaged_word(previous[i], fold_words[scan][i], weight);
        if (word !== expected_maps[row]) changed[0]++;
        expected_maps[row] = word;
      end
      for (int i = 0; i < 8; i++) begin
        spurs_before[i] = expected_spurs[8 * segment + i];
        entry = updated_spur(spurs_before[i], 8 * segment + i, threshold, age_limit);
        if (updated_spur(spurs_before[i], 8 * segment + i, late_threshold, age_limit) !== entry) changed[1]++;
        if (updated_spur(spurs_before[i], 8 * segment + i, threshold, late_age) !== entry) changed[2]++;
        expected_spurs[8 * segment + i] = entry;
      end
      if (changed[0] == 0 || changed[1] == 0 || changed[2] == 0)
        fail($sformatf("%s: the later values change %0d map words and %0d and %0d spur entries, too few to tell",
                       label, changed[0], changed[1], changed[2]));

      // held values written in the capture
      load_samples(scan);
      fork
        start_scan_timed(scan_band(scan), 3'(segment), 4);
        begin
          wait_core_cycles(300);
          apb_write(REG_CONTROL, {25'd0, 3'(weight), 4'd1});
          apb_write(REG_SPUR_THRESHOLD, threshold);
          apb_write(REG_SPUR_AGE_LIMIT, age_limit);
        end
      join

      // later values
      fold_seen = 1'b0;
      case (kind)
        0: wait_core_cycles(50);
        1: wait_core_cycles(11000);
        2: begin
          wait_core_cycles(10000);
          for (int poll = 0; poll < 400 && !fold_seen; poll++) begin
            apb_read(REG_STATUS, status);
            fold_seen = status[2:0] == 3'd3;
          end
          if (!fold_seen) fail($sformatf("%s: STATUS never showed the fold", label));
        end
        default: wait_core_cycles(5000);
      endcase
      if (kind == 3) begin
        pulse_reset(1'b0, 1'b1, 20.0);
        apb_wait_check = 1'b0;
        apb_write(REG_IRQ_ENABLE, 32'd1);
        apb_wait_check = 1'b1;
      end else begin
        apb_write(REG_CONTROL, {25'd0, 3'(late_weight), 4'd1});
        apb_write(REG_SPUR_THRESHOLD, late_threshold);
        apb_write(REG_SPUR_AGE_LIMIT, late_age);
      end
      wait_scan_done(32'd1, label);
      check_scan_results(scan, label);
      if (kind == 3) apply_config(1'b1);
    endtask

    // The case's weight 0 leaves each map equal to the codes of its last scan, so the codes of all three
    // scans are known and can be averaged with any weight.
    task automatic settings_held_by_scans();
      int segment;
      logic [27:0] entry;
      segment = scan_segment(0);
      if (case_config[0] != 0 || case_scan_count != 3) fail($sformatf("case %s needs weight 0 and three scans", case_name));
      for (int scan = 0; scan < 3; scan++) begin
        if (scan_segment(scan) != segment || scan_band(scan) != scan_band(0))
          fail($sformatf("case %s: scan %0d is of another band or segment", case_name, scan));
        load_scan(scan);
        for (int i = 0; i < 128; i++) fold_words[scan][i] = expected_maps[256 * (i / 32) + 32 * segment + i % 32];
        for (int i = 0; i < 8; i++) case_spurs[scan][i] = expected_spurs[8 * segment + i];
      end

      // the bench's spur update against the case's
      for (int scan = 0; scan < 3; scan++) begin
        for (int i = 0; i < 128; i++) expected_maps[256 * (i / 32) + 32 * segment + i % 32] = fold_words[scan][i];
        for (int i = 0; i < 8; i++) begin
          entry = updated_spur(scan == 0 ? 28'd0 : case_spurs[scan - 1][i], 8 * segment + i, case_config[2], case_config[4]);
          if (entry !== case_spurs[scan][i])
            fail($sformatf("case %s: the spur reading of the specification gives %h for entry %0d after scan %0d, the case %h",
                           case_name, entry, 8 * segment + i, scan, case_spurs[scan][i]));
        end
      end

      held_settings_scan(0, 0, 5, 32'h0D49, 7, 6, 32'hFFFF, 1);
      held_settings_scan(1, 1, 6, 32'h0300, 1, 2, 32'hFFFF, 7);
      held_settings_scan(2, 2, 2, 32'hFFFF, 2, 5, 32'h0200, 1);
      held_settings_scan(3, 0, 5, 32'hFFFF, 1, CONTROL_RESET[6:4], THRESHOLD_RESET, AGE_RESET);
      apply_config(1'b1);
    endtask

    // writable registers, with the bits that hold a value
    task automatic writable_registers(output logic [11:0] address [9], output logic [31:0] mask [9]);
      address = '{REG_CONTROL, REG_NOTCH_THRESHOLD, REG_SPUR_THRESHOLD, REG_BACKOFF_REFERENCE, REG_SPUR_AGE_LIMIT,
                  REG_IRQ_ENABLE, REG_MEM_ADDRESS, REG_MEM_WDATA_LOW, REG_MEM_WDATA_HIGH};
      mask = '{32'h0000_0071, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0007, 32'h0000_0007,
               32'h0000_1FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    endtask

    task automatic check_writable(input logic [31:0] expected [9], input string label);
      logic [11:0] address [9];
      logic [31:0] mask [9];
      writable_registers(address, mask);
      for (int i = 0; i < 9; i++) check_register(address[i], expected[i], label);
    endtask

    // Every write reaches its own register only, and reads, which carry random pwdata, change nothing.
    task automatic test_register_decode();
      logic [11:0] address [9];
      logic [31:0] mask [9];
      logic [31:0] expected [9];
      logic [31:0] data;
      logic [11:0] registers [$];
      logic [11:0] alias_masks [5];
      logic [11:0] alias_address;
      logic [63:0] word;
      int order [9];
      int notch;
      int backoff;
      bit mapped;
      logic [31:0] read_low;
      logic [31:0] read_high;
      bit error;
      bit aborted;

      writable_registers(address, mask);
      for (int i = 0; i < 9; i++) apb_read(address[i], expected[i]);
      apb_read(REG_MEM_RDATA_LOW, read_low);
      apb_read(REG_MEM_RDATA_HIGH, read_high);
      check_writable(expected, "register decode start");

      // one register at a time, in a random order, each round with fresh values
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 9; i++) order[i] = i;
        order.shuffle();
        foreach (order[n]) begin
          int i;
          i = order[n];
          data = $urandom();
          if (address[i] == REG_CONTROL) data[0] = 1'b1;
          if (address[i] == REG_IRQ_ENABLE) data[2:0] = 3'd0;
          if (address[i] == REG_SPUR_AGE_LIMIT) data[2:0] = 3'(round + 1);
          else data[2:0] = ~3'(round + 1);
          apb_write(address[i], data);
          expected[i] = data & mask[i];
          check_writable(expected, $sformatf("round %0d, after writing %h", round, address[i]));
        end
      end

      // repeated reads of the configuration
      for (int i = 0; i < 5; i++)
        repeat (4) check_register(address[i], expected[i], "configuration register read again");

      // the planner follows the values written, however often they are read
      notch = 32'h0000_0300;
      backoff = 32'h0000_2400;
      apb_write(REG_NOTCH_THRESHOLD, notch);
      apb_write(REG_BACKOFF_REFERENCE, backoff);
      expected[1] = notch;
      expected[3] = backoff;
      for (int i = 0; i < 6; i++) begin
        check_register(REG_BACKOFF_REFERENCE, backoff, "BACKOFF_REFERENCE read again");
        check_register(REG_NOTCH_THRESHOLD, notch, "NOTCH_THRESHOLD read again");
        apb_write(REG_SPUR_THRESHOLD, expected[2]);
        apb_write(REG_MEM_WDATA_LOW, $urandom());
      end
      apb_write(REG_MEM_WDATA_LOW, expected[7]);
      wait_core_ready("planner after repeated reads");
      for (int i = 0; i < 4; i++) begin
        logic [5:0] channel;
        channel = case_selects[i][5:0];
        select_channel(case_selects[i][7:6], channel, planned_command(case_selects[i][7:6], channel, notch, backoff),
                       $sformatf("select of channel %0d after repeated configuration reads", channel));
        check_register(REG_BACKOFF_REFERENCE, backoff, "BACKOFF_REFERENCE between selects");
      end

      // a pending event, and a word that an alias of MEM_COMMAND must not write
      apb_write(REG_CONTROL, expected[0] & ~32'd1);
      send_sideband(OP_SCAN_START, scan_band(0), {scan_segment(0), 3'd0});
      expected_refused++;
      apb_write(REG_CONTROL, expected[0]);
      wait_core_cycles(100);
      check_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a refused start with no interrupt enabled");
      apb_write(REG_MEM_ADDRESS, {19'd0, 5'(MACRO_TWIDDLE), 8'd123});
      apb_write(REG_MEM_WDATA_LOW, 32'hDEAD_0BAD);
      expected[6] = {19'd0, 5'(MACRO_TWIDDLE), 8'd123};
      expected[7] = 32'hDEAD_0BAD;

      // aliases with address bits 11:9 set are unmapped, refused and change nothing
      registers = '{REG_ID, REG_CONTROL, REG_NOTCH_THRESHOLD, REG_SPUR_THRESHOLD, REG_BACKOFF_REFERENCE,
                    REG_SPUR_AGE_LIMIT, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_STATUS, REG_SCAN_COUNT, REG_REFUSED_COUNT,
                    REG_DISCARD_COUNT, REG_FFT_CYCLES_LAST, REG_FFT_CYCLES_MAX, REG_SELECT_COUNT,
                    REG_SUPERSEDED_COUNT, REG_SPUR_COUNT, REG_MEM_ADDRESS, REG_MEM_WDATA_LOW, REG_MEM_WDATA_HIGH,
                    REG_MEM_COMMAND, REG_MEM_RDATA_LOW, REG_MEM_RDATA_HIGH};
      alias_masks = '{12'h200, 12'h400, 12'h800, 12'hC00, 12'hE00};
      foreach (registers[r]) begin
        foreach (alias_masks[m]) begin
          alias_address = registers[r] | alias_masks[m];
          mapped = 1'b0;
          foreach (registers[other]) if (registers[other] == alias_address) mapped = 1'b1;
          if (!mapped) begin
            apb_transfer(1'b0, alias_address, '0, data, error, aborted);
            if (!error) fail($sformatf("read of alias %h was not refused", alias_address));
            data = registers[r] == REG_MEM_COMMAND ? 32'(1 + m % 2) : 32'hFFFF_FFFF;
            apb_write_expect(alias_address, data, 1'b1);
          end
        end
      end
      check_writable(expected, "after writes to aliases");
      check_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after writes to aliases");
      check_register(REG_ID, ID_VALUE, "ID after writes to aliases");
      check_status_idle("after writes to aliases");
      check_counters("after writes to aliases");
      check_register(REG_MEM_RDATA_LOW, read_low, "MEM_RDATA_LOW after aliases of MEM_COMMAND");
      check_register(REG_MEM_RDATA_HIGH, read_high, "MEM_RDATA_HIGH after aliases of MEM_COMMAND");
      memory_read(MACRO_TWIDDLE, 123, word);
      if (word !== {32'd0, twiddle_words[123]}) fail($sformatf("an alias of MEM_COMMAND wrote twiddle word 123 (%h)", word));
      apb_write(REG_IRQ_STATUS, 32'h2);
      check_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing the refused start");
    endtask

    // An indirect write issued around the end of the clear after a core reset is either refused, and the
    // word stays cleared, or done, and the clear must not overwrite it afterwards.
    task automatic writes_at_clear_end();
      logic [63:0] word;
      logic [63:0] value;
      logic [31:0] unused;
      bit refused;
      bit aborted;
      int macro;
      int done;
      done = 0;
      for (int step = 0; step < 32; step++) begin
        macro = (step % 3 == 2) ? MACRO_SPUR : MACRO_MAP + step % 4;
        value = pattern(macro, step) & (macro == MACRO_SPUR ? 64'h0FFF_FFFF : '1);
        apb_write(REG_MEM_ADDRESS, {19'd0, 5'(macro), 8'(step)});
        apb_write(REG_MEM_WDATA_LOW, value[31:0]);
        apb_write(REG_MEM_WDATA_HIGH, value[63:32]);
        @(negedge clk_apb);
        #(0.3 * step);
        pulse_reset(1'b1, 1'b0, 20.0);
        #(225.0 + 1.1 * step);
        apb_transfer(1'b1, REG_MEM_COMMAND, 32'd2, unused, refused, aborted);
        if (!refused) done++;
        wait_core_ready("write at the end of the clear");
        wait_core_cycles(300);
        memory_read(macro, step, word);
        if (word !== (refused ? 64'd0 : value))
          fail($sformatf("%s write at the end of the clear, macro %0d word %0d: reads %h", refused ? "refused" : "accepted",
                         macro, step, word));
      end
      $display("%0d of 32 writes at the end of the clear were done", done);
      if (done == 0 || done == 32) fail("the writes did not straddle the end of the clear");
    endtask

    task automatic test_memories();
      logic [31:0] status;
      logic [31:0] data;
      logic [63:0] word;
      logic [63:0] last_read;
      bit error;
      bit aborted;
      bit clear_seen;
      bit fold_seen;
      int rows [4];
      int mismatches;
      logic [11:0] unmapped [10];
      logic [11:0] read_only [12];

      load_case("dc_offset");
      wait_core_ready("power-up");

      // indirect access refused during the clear after a core reset
      rst_core_n = 1'b0;
      #(40.0);
      rst_core_n = 1'b1;
      forget_core_state();
      memory_refused(1'b0, MACRO_TWIDDLE, 3, '0, "right after a core reset");
      clear_seen = 1'b0;
      for (int poll = 0; poll < 100; poll++) begin
        apb_transfer(1'b0, REG_STATUS, '0, status, error, aborted);
        if (!error && status[STATUS_CLEAR]) clear_seen = 1'b1;
        if (!error && status[STATUS_CONFIG_VALID] && !status[STATUS_CLEAR]) break;
      end
      if (!clear_seen) fail("STATUS never showed the map clear after a core reset");
      check_core_reset_values("after the core reset");

      // scan start refused until the table is marked loaded
      apb_write(REG_IRQ_ENABLE, 32'h2);
      send_sideband(OP_SCAN_START, 2'd0, 6'($urandom()));
      expected_refused++;
      wait_irq(2000, "scan start without the table");
      clear_irq(32'h2, "scan start without the table");
      check_counters("scan start without the table");
      check_status_idle("scan start without the table");

      // table load from idle, read back
      load_twiddles();
      mismatches = 0;
      for (int k = 0; k < 256; k++) begin
        memory_read(MACRO_TWIDDLE, k, word, 1'b1);
        if (word !== {32'd0, twiddle_words[k]}) begin
          mismatches++;
          if (mismatches <= 4) $display("  twiddle word %0d reads %h, expected %h", k, word, twiddle_words[k]);
        end
      end
      if (mismatches != 0) fail($sformatf("%0d twiddle words read back wrong", mismatches));
      check_register(REG_MEM_RDATA_HIGH, 32'd0, "high word of a twiddle read");
      apply_config(1'b1);
      apb_write(REG_IRQ_ENABLE, 32'd1);

      // refused during each phase of a scan
      load_scan(0);
      start_scan(scan_band(0), scan_segment(0));
      fork
        stream_samples(SAMPLES, 1'b0);
        begin
          memory_refused(1'b0, MACRO_MAP, 0, '0, "read during capture");
          memory_refused(1'b1, MACRO_TWIDDLE, 37, 64'h8000_8000, "twiddle write during capture");
        end
      join
      wait_core_cycles(300);
      memory_refused(1'b0, MACRO_SPUR, 5, '0, "read during the transform");
      memory_refused(1'b1, MACRO_TWIDDLE, 37, 64'h1234_4321, "twiddle write during the transform");
      memory_refused(1'b1, 5, 9, 64'h0123_4567_89AB_CDEF, "sample write during the transform");
      memory_refused(1'b1, MACRO_MAP + 2, 32 * scan_segment(0) + 10, '1, "map write during the transform");
      fold_seen = 1'b0;
      for (int poll = 0; poll < 2000 && !fold_seen; poll++) begin
        apb_read(REG_STATUS, status);
        fold_seen = status[2:0] == 3'd3;
      end
      if (fold_seen) memory_refused(1'b1, MACRO_MAP + 1, 32 * scan_segment(0) + 5, '1, "map write during the fold");
      else fail("STATUS never showed the power and fold phase");
      wait_scan_done(32'd1, "dc_offset scan 0");
      check_scan_results(0, "dc_offset scan 0 after refused accesses");
      run_case_selects(0, "dc_offset scan 0");
      check_no_dc_notch(0, "dc_offset");
      memory_read(MACRO_TWIDDLE, 37, word);
      if (word !== {32'd0, twiddle_words[37]}) fail("a refused twiddle write changed the table");

      // every macro kind, written and read back from idle
      rows[0] = 0;
      rows[1] = 255;
      rows[2] = 93;
      rows[3] = 170;
      for (int index = 0; index < 4 * MACRO_TWIDDLE; index++)
        memory_write(index / 4, rows[index % 4], pattern(index / 4, rows[index % 4]), 1'b1);
      mismatches = 0;
      for (int index = 0; index < 4 * MACRO_TWIDDLE; index++) begin
        memory_read(index / 4, rows[index % 4], word, 1'b1);
        if (word !== pattern(index / 4, rows[index % 4])) begin
          mismatches++;
          if (mismatches <= 4) $display("  macro %0d row %0d reads %h, expected %h", index / 4, rows[index % 4],
                                        word, pattern(index / 4, rows[index % 4]));
        end
      end
      if (mismatches != 0) fail($sformatf("%0d sample or map words read back wrong", mismatches));

      memory_write(MACRO_TWIDDLE, 200, 64'hFFFF_FFFF_C0DE_F00D);
      memory_read(MACRO_TWIDDLE, 200, word);
      if (word !== 64'h0000_0000_C0DE_F00D) fail($sformatf("twiddle word 200 reads %h", word));
      memory_write(MACRO_TWIDDLE, 200, {32'd0, twiddle_words[200]});

      // spur words are 28 bits, and address bits 7:6 are ignored
      memory_write(MACRO_SPUR, 'h47, 64'hFFFF_FFFF_FABC_DEF1);
      memory_write(MACRO_SPUR, 'h3F, 64'h0000_0000_0765_4321);
      memory_read(MACRO_SPUR, 'h07, word);
      if (word !== 64'h0000_0000_0ABC_DEF1) fail($sformatf("spur entry 7 reads %h", word));
      check_register(REG_MEM_RDATA_HIGH, 32'd0, "high word of a spur read");
      memory_read(MACRO_SPUR, 'hFF, word);
      if (word !== 64'h0000_0000_0765_4321) fail($sformatf("spur entry 63 read at address ff gives %h", word));
      last_read = word;

      // read data holds the last read
      memory_write(MACRO_MAP + 3, 4, 64'hDEAD_BEEF_0BAD_CAFE);
      check_register(REG_MEM_RDATA_LOW, last_read[31:0], "MEM_RDATA_LOW after a write");
      check_register(REG_MEM_RDATA_HIGH, last_read[63:32], "MEM_RDATA_HIGH after a write");

      // no macro at 22 to 31
      for (int macro = 22; macro < 32; macro += 3) begin
        memory_refused(1'b0, macro, 1, '0, "read of a missing macro");
        memory_refused(1'b1, macro, 1, '1, "write of a missing macro");
      end
      memory_refused(1'b0, 31, 255, '0, "read of macro 31");
      check_register(REG_MEM_RDATA_LOW, last_read[31:0], "MEM_RDATA_LOW after a refused read");

      // unmapped addresses and read-only registers
      unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h124, 12'h1FC, 12'h218, 12'h21C, 12'h300, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_read_expect_error(unmapped[i]);
        apb_write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      read_only = '{REG_ID, REG_STATUS, REG_SCAN_COUNT, REG_REFUSED_COUNT, REG_DISCARD_COUNT, REG_FFT_CYCLES_LAST,
                    REG_FFT_CYCLES_MAX, REG_SELECT_COUNT, REG_SUPERSEDED_COUNT, REG_SPUR_COUNT, REG_MEM_RDATA_LOW,
                    REG_MEM_RDATA_HIGH};
      foreach (read_only[i]) begin
        logic [31:0] original;
        apb_read(read_only[i], original);
        apb_write_expect(read_only[i], ~original, 1'b1);
        check_register(read_only[i], original, "read-only register after a write");
      end
      check_register(REG_MEM_COMMAND, 32'd0, "MEM_COMMAND read");
      check_register(12'h003, ID_VALUE, "ID at byte address 3");
      check_register(12'h103, 32'h0000_0008 | 32'h20 | (map_band << 6), "STATUS at byte address 103");

      test_register_decode();
      apply_config(1'b1);
      writes_at_clear_end();
      apply_config(1'b1);

      // reserved bits
      apb_write(REG_CONTROL, 32'hFFFF_FFFF);
      check_register(REG_CONTROL, 32'h0000_0071, "CONTROL reserved bits");
      apb_write(REG_NOTCH_THRESHOLD, 32'hFFFF_FFFF);
      check_register(REG_NOTCH_THRESHOLD, 32'h0000_FFFF, "NOTCH_THRESHOLD reserved bits");
      apb_write(REG_SPUR_THRESHOLD, 32'hFFFF_FFFF);
      check_register(REG_SPUR_THRESHOLD, 32'h0000_FFFF, "SPUR_THRESHOLD reserved bits");
      apb_write(REG_BACKOFF_REFERENCE, 32'hFFFF_FFFF);
      check_register(REG_BACKOFF_REFERENCE, 32'h0000_FFFF, "BACKOFF_REFERENCE reserved bits");
      apb_write(REG_SPUR_AGE_LIMIT, 32'hFFFF_FFFF);
      check_register(REG_SPUR_AGE_LIMIT, 32'h0000_0007, "SPUR_AGE_LIMIT reserved bits");
      apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      check_register(REG_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after writing ones to clear bits");
      apb_write(REG_MEM_ADDRESS, 32'hFFFF_FFFF);
      check_register(REG_MEM_ADDRESS, 32'h0000_1FFF, "MEM_ADDRESS reserved bits");
      apb_write(REG_MEM_WDATA_LOW, 32'hA5C3_3C5A);
      check_register(REG_MEM_WDATA_LOW, 32'hA5C3_3C5A, "MEM_WDATA_LOW");
      apb_write(REG_MEM_WDATA_HIGH, 32'h5A3C_C3A5);
      check_register(REG_MEM_WDATA_HIGH, 32'h5A3C_C3A5, "MEM_WDATA_HIGH");
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
      check_register(REG_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE reserved bits");
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      check_register(REG_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
      apb_write(REG_IRQ_ENABLE, 32'd0);
      apply_config(1'b1);
      check_counters("memories end");
    endtask

    task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
      if (core) rst_core_n = 1'b0;
      if (apb) rst_apb_n = 1'b0;
      #(length_ns);
      if (core) rst_core_n = 1'b1;
      if (apb) rst_apb_n = 1'b1;
      if (core) forget_core_state();
    endtask

    task automatic random_access();
      logic [11:0] addresses [16];
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      bit aborted;
      addresses = '{REG_ID, REG_CONTROL, REG_NOTCH_THRESHOLD, REG_SPUR_THRESHOLD, REG_BACKOFF_REFERENCE,
                    REG_SPUR_AGE_LIMIT, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_STATUS, REG_SCAN_COUNT, REG_SELECT_COUNT,
                    REG_MEM_ADDRESS, REG_MEM_WDATA_LOW, REG_MEM_COMMAND, REG_MEM_RDATA_LOW, 12'h300};
      address = addresses[$urandom_range(0, 15)];
      data = $urandom();
      if (address == REG_MEM_COMMAND) data = $urandom_range(1, 2);
      if (address == REG_CONTROL) data[0] = $urandom_range(0, 3) != 0;
      apb_transfer(1'($urandom_range(0, 1)), address, data, unused, error, aborted);
    endtask

    // Random stimulus on every port leaves the block in an arbitrary state, from which both resets are
    // then applied in a random order, with random lengths and overlap.
    task automatic random_traffic_and_reset(input int accesses, input string label);
      real core_delay;
      real apb_delay;
      real core_length;
      real apb_length;
      commands_free = 1'b1;
      irq_allowed = 1'b1;
      fe_random = 1'b1;
      ready_percent = 50;
      traffic_on = 1'b1;
      fork
        while (traffic_on) begin
          wait_core_cycles($urandom_range(1, 30));
          send_sideband(3'($urandom_range(0, 7)), 2'($urandom()), 6'($urandom()));
        end
        begin
          repeat (accesses) random_access();
          traffic_on = 1'b0;
        end
      join
      core_delay = $urandom_range(0, 30000) / 1000.0;
      apb_delay = $urandom_range(0, 30000) / 1000.0;
      core_length = 20.0 + $urandom_range(0, 40000) / 1000.0;
      apb_length = 20.0 + $urandom_range(0, 40000) / 1000.0;
      fork
        begin
          #(core_delay);
          rst_core_n = 1'b0;
          commands_free = 1'b0;
          #(core_length);
          rst_core_n = 1'b1;
        end
        begin
          #(apb_delay);
          rst_apb_n = 1'b0;
          #(apb_length);
          rst_apb_n = 1'b1;
        end
        begin
          wait_core_cycles(8);
          fe_random = 1'b0;
        end
      join
      ready_percent = 100;
      forget_core_state();
      wait_core_cycles(4);
      irq_allowed = 1'b0;
      expect_no_command(60, label);
      check_reset_values(label);
      check_core_reset_values(label);
      apb_write(REG_IRQ_ENABLE, 32'h7);
      wait_core_cycles(100);
      check_register(REG_IRQ_STATUS, 32'd0, {label, ", IRQ_STATUS"});
      apb_write(REG_IRQ_ENABLE, 32'd0);
    endtask

    task automatic check_map_cleared(input int first_row, input int rows, input string label);
      for (int i = 0; i < 1024; i++) expected_maps[i] = '0;
      check_map_rows(first_row, rows, label);
    endtask

    task automatic first_accesses_after_core_reset(input logic [1:0] band, input logic [5:0] channel,
                                                   input string label);
      logic [31:0] data;
      bit error;
      bit aborted;
      logic [63:0] command;
      longint offered;
      bit present;
      commands_expected = 1;
      irq_allowed = 1'b1;
      fork
        begin
          send_sideband(OP_SELECT, band, channel);
          send_sideband(OP_SCAN_START, band, '0);
        end
        begin
          apb_transfer(1'b0, REG_SCAN_COUNT, '0, data, error, aborted);
          if (aborted || (!error && data != 0)) fail($sformatf("%s: SCAN_COUNT read gave %h", label, data));
        end
      join
      wait_core_cycles(60);
      if (received.size() != 0) begin
        receive_command(command, offered, present, label);
        expected_commands = 1;
        if (command !== no_data_command(band, channel))
          fail($sformatf("%s: a select in the first cycle gave command %h", label, command));
      end
      commands_expected = 0;

      // the scan start is either ignored in reset or refused for want of a configuration
      wait_core_ready(label);
      apb_read(REG_REFUSED_COUNT, data);
      if (data > 1) fail($sformatf("%s: REFUSED_COUNT %0d after one scan start", label, data));
      expected_refused = data;
      if (data == 1) clear_irq(32'h2, label);
      else check_register(REG_IRQ_STATUS, 32'd0, {label, ", IRQ_STATUS"});
      irq_allowed = 1'b0;
    endtask

    task automatic stale_after_core_reset(input int transfers);
      string label;
      logic [63:0] word;
      int index;
      label = $sformatf("core reset after %0d table writes", transfers);
      index = 40 + transfers;
      for (int t = 0; t < transfers; t++) memory_write(MACRO_TWIDDLE, index, 64'h0000_0000_A5A5_0000 + 64'(t));
      apb_write(REG_MEM_ADDRESS, {19'd0, 5'(MACRO_TWIDDLE), 8'd90});
      apb_write(REG_MEM_WDATA_LOW, 32'h1234_5678);
      pulse_reset(1'b1, 1'b0, 20.0);
      wait_core_ready(label);
      wait_core_cycles(300);
      memory_read(MACRO_TWIDDLE, index, word);
      if (word !== 64'h0000_0000_A5A5_0000 + 64'(transfers - 1)) fail($sformatf("%s: word %0d reads %h", label, index, word));
      memory_read(MACRO_TWIDDLE, 90, word);
      if (word !== {32'd0, twiddle_words[90]}) fail($sformatf("%s: a stale write reached word 90 (%h)", label, word));
      memory_write(MACRO_TWIDDLE, index, {32'd0, twiddle_words[index]});
      check_counters(label);
    endtask

    task automatic stale_after_apb_reset(input int transfers);
      string label;
      logic [63:0] word;
      int index;
      label = $sformatf("APB reset after %0d table writes", transfers);
      index = 50 + transfers;
      memory_write(0, 0, 64'hC3C3_5A5A_0F0F_9696);
      for (int t = 0; t < transfers; t++) memory_write(MACRO_TWIDDLE, index, 64'h0000_0000_5A5A_0000 + 64'(t));
      pulse_reset(1'b0, 1'b1, 20.0);
      apb_wait_check = 1'b0;
      check_register(REG_MEM_ADDRESS, 32'd0, {label, ", first access"});
      apb_wait_check = 1'b1;
      wait_core_cycles(300);
      check_reset_values(label);
      memory_read(0, 0, word);
      if (word !== 64'hC3C3_5A5A_0F0F_9696) fail($sformatf("%s: a stale write reached sample macro 0 (%h)", label, word));
      memory_read(MACRO_TWIDDLE, index, word);
      if (word !== 64'h0000_0000_5A5A_0000 + 64'(transfers - 1)) fail($sformatf("%s: word %0d reads %h", label, index, word));
      memory_write(MACRO_TWIDDLE, index, {32'd0, twiddle_words[index]});
      apply_config(1'b1);
      apb_write(REG_IRQ_ENABLE, 32'h7);
    endtask

    // The reset starts in each APB cycle of a core-register read, at a random point of the cycle. In the
    // last kind a configuration write comes first, so that the read waits for its transfer to the core.
    task automatic reset_sweep(input int kind, input int step);
      string label;
      logic [31:0] data;
      logic [31:0] first;
      bit error;
      bit aborted;
      int count;
      bit core;
      bit apb;
      real delay;
      core = kind != 1;
      apb = kind == 1 || kind == 2;
      label = $sformatf("%s reset %0d APB cycles into %sa SELECT_COUNT read",
                        kind == 1 ? "APB" : (kind == 2 ? "core and APB" : "core"), step,
                        kind == 3 ? "a configuration write and " : "");
      select_channel(2'd3, 6'(step), no_data_command(2'd3, 6'(step)), label);
      count = expected_commands;
      delay = step * 5.0 + $urandom_range(0, 4999) / 1000.0;
      fork
        begin
          if (kind == 3) apb_write(REG_SPUR_THRESHOLD, case_config[2]);
          apb_transfer(1'b0, REG_SELECT_COUNT, '0, data, error, aborted);
        end
        begin
          @(negedge clk_apb);
          #(delay);
          pulse_reset(core, apb, 20.0);
        end
      join
      if (!apb && aborted) fail($sformatf("%s: the read never completed", label));
      if (!aborted && !error && data != count) fail($sformatf("%s: the read gave %0d, expected %0d", label, data, count));

      apb_wait_check = 1'b0;
      apb_read(REG_IRQ_ENABLE, first);
      apb_wait_check = 1'b1;
      if (first !== (apb ? 32'd0 : 32'h7)) fail($sformatf("%s: first access read IRQ_ENABLE %h", label, first));
      wait_core_ready(label);
      check_register(REG_SELECT_COUNT, expected_commands, {label, ", SELECT_COUNT after the reset"});
      if (apb) begin
        check_register(REG_CONTROL, CONTROL_RESET, {label, ", CONTROL"});
        apply_config(1'b1);
        apb_write(REG_IRQ_ENABLE, 32'h7);
      end
      expect_no_command(10, label);
    endtask

    task automatic expect_first_access_cycles(input int low, input int high, input string label);
      if (last_access_cycles < low || last_access_cycles > high)
        fail($sformatf("%s: the first access took %0d APB cycles, expected %0d to %0d", label, last_access_cycles, low,
                       high));
    endtask

    // Events across the resets, each reset of 20 ns. An event raised well before the fall of rst_apb_n
    // reaches IRQ_STATUS and is cleared with it. One raised within 16 core cycles of the fall may be
    // lost or kept. Events raised later in the APB reset, once the core end of the crossing is held,
    // are kept.
    task automatic events_across_resets(input logic [1:0] band, input logic [2:0] segment);
      logic [31:0] data;
      logic [63:0] word;
      bit error;
      bit aborted;
      string label;

      // raised well ahead of the fall, then a core register as the first access
      label = "refused start ahead of the fall of rst_apb_n";
      apb_write(REG_IRQ_ENABLE, 32'd0);
      apply_config(1'b0);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      expected_refused++;
      wait_core_cycles(40);
      pulse_reset(1'b0, 1'b1, 20.0);
      apb_wait_check = 1'b0;
      apb_transfer(1'b0, REG_REFUSED_COUNT, '0, data, error, aborted);
      apb_wait_check = 1'b1;
      if (error || aborted || data != expected_refused)
        fail($sformatf("%s: first access read REFUSED_COUNT %0d (pslverr %0d), expected %0d", label, data, error,
                       expected_refused));
      expect_first_access_cycles(7, 14, {label, ", REFUSED_COUNT read"});
      wait_core_cycles(300);
      check_register(REG_IRQ_STATUS, 32'h0, {label, ", cleared by the APB reset"});
      apb_write(REG_IRQ_STATUS, 32'h7);

      // a capture discarded while the crossing is held, then a configuration write as the first access
      label = "abort in capture after the fall of rst_apb_n";
      apply_config(1'b1);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      wait_core_cycles(20);
      rst_apb_n = 1'b0;
      wait_core_cycles(6);
      send_sideband(OP_ABORT, band, '0);
      expected_discards++;
      #(20.0 - 7.0 * core_period_ns);
      rst_apb_n = 1'b1;
      apb_wait_check = 1'b0;
      apb_transfer(1'b1, REG_CONTROL, {25'd0, case_config[0][2:0], 4'd1}, data, error, aborted);
      apb_wait_check = 1'b1;
      if (error || aborted) fail($sformatf("%s: first access, a CONTROL write, ended with pslverr %0d", label, error));
      expect_first_access_cycles(3, 7, {label, ", CONTROL write"});
      check_register(REG_CONTROL, {25'd0, case_config[0][2:0], 4'd1}, {label, ", CONTROL written first"});
      wait_core_cycles(300);
      apb_read(REG_IRQ_STATUS, data);
      if (data != 32'h0 && data != 32'h4)
        fail($sformatf("%s: IRQ_STATUS reads %h, expected 0 or 4 for an event near the fall", label, data));
      apb_write(REG_IRQ_STATUS, 32'h7);
      check_status_idle(label);
      check_counters(label);

      // the same late in a longer reset, when the core end of the crossing is held for certain
      label = "abort in capture 25 core cycles into a 40 ns APB reset";
      apply_config(1'b1);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      wait_core_cycles(20);
      rst_apb_n = 1'b0;
      wait_core_cycles(25);
      send_sideband(OP_ABORT, band, '0);
      expected_discards++;
      #(40.0 - 26.0 * core_period_ns);
      rst_apb_n = 1'b1;
      wait_core_cycles(300);
      check_register(REG_IRQ_STATUS, 32'h4, label);
      apb_write(REG_IRQ_STATUS, 32'h7);
      check_status_idle(label);
      check_counters(label);

      // after an APB reset a scan start in capture discards it and is refused until TABLE_LOADED is set
      label = "scan start in capture after an APB reset";
      apply_config(1'b1);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      wait_core_cycles(20);
      pulse_reset(1'b0, 1'b1, 20.0);
      wait_core_cycles(300);
      check_register(REG_STATUS, 32'h0000_0029 | (map_band << 6), {label, ", STATUS before the start"});
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      expected_discards++;
      expected_refused++;
      wait_core_cycles(100);
      check_register(REG_IRQ_STATUS, 32'h6, label);
      apb_write(REG_IRQ_STATUS, 32'h7);
      check_status_idle(label);
      check_counters(label);

      // an indirect read as the first access, of the word that MEM_ADDRESS names after the reset
      label = "indirect read first after an APB reset";
      memory_write(0, 0, 64'h1234_5678_9ABC_DEF0);
      pulse_reset(1'b0, 1'b1, 20.0);
      apb_wait_check = 1'b0;
      apb_transfer(1'b1, REG_MEM_COMMAND, 32'd1, data, error, aborted);
      apb_wait_check = 1'b1;
      if (error || aborted) fail($sformatf("%s: MEM_COMMAND ended with pslverr %0d", label, error));
      expect_first_access_cycles(7, 14, label);
      check_register(REG_MEM_RDATA_LOW, 32'h9ABC_DEF0, {label, " of sample macro 0 word 0"});
      check_register(REG_MEM_RDATA_HIGH, 32'h1234_5678, {label, " of sample macro 0 word 0"});

      // refused start while the crossing is held after a core reset
      label = "refused start just after a core reset";
      apply_config(1'b1);
      pulse_reset(1'b1, 1'b0, 20.0);
      wait_core_cycles(5);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      expected_refused++;
      wait_core_ready(label);
      wait_core_cycles(100);
      check_register(REG_IRQ_STATUS, 32'h2, label);
      apb_write(REG_IRQ_STATUS, 32'h7);
      check_counters(label);
      apb_write(REG_IRQ_ENABLE, 32'h7);
    endtask

    // From the cycle in which the core sees an APB reset until the reset values arrive, the core configuration
    // is not valid. Probes 30 to 41 core cycles after the fall of a 20 ns pulse lie in that window for any
    // phase of the two clocks. STATUS cannot show it, since a core-domain read waits for the values.
    task automatic probe_after_apb_reset(input int kind, input int offset, input logic [1:0] band,
                                         input logic [2:0] segment, input logic [5:0] channel);
      string label;
      longint fall;
      logic [31:0] refused;
      logic [31:0] discards;
      logic [31:0] status;
      case (kind)
        0: label = "select";
        1: label = "scan start from idle";
        default: label = "scan start in capture";
      endcase
      label = $sformatf("%s %0d core cycles after the fall of rst_apb_n", label, offset);
      if (kind == 2) send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      wait_core_cycles(20);
      rst_apb_n = 1'b0;
      fall = core_cycle;
      fork
        begin
          #(20.0);
          rst_apb_n = 1'b1;
        end
        begin
          while (core_cycle < fall + offset) @(negedge clk_core);
          if (kind == 0) begin
            drive_select({band, channel});
          end else begin
            sideband_taken = 1'b1;
            mac_sb = sideband_word(OP_SCAN_START, band, {segment, 3'($urandom())});
            @(negedge clk_core);
            mac_sb = '0;
            sideband_taken = 1'b0;
          end
        end
      join
      if (kind == 0) expect_command(no_data_command(band, channel), last_sideband_cycle, 1'b1, label);
      wait_core_cycles(100);

      // refused and counted, and a capture in progress discarded
      if (kind != 0) begin
        check_register(REG_IRQ_STATUS, kind == 1 ? 32'h2 : 32'h6, {label, ", IRQ_STATUS"});
        apb_read(REG_REFUSED_COUNT, refused);
        apb_read(REG_DISCARD_COUNT, discards);
        if (refused != expected_refused + 1 || discards != expected_discards + (kind == 2))
          fail($sformatf("%s: REFUSED_COUNT %0d and DISCARD_COUNT %0d, expected %0d and %0d", label, refused, discards,
                         expected_refused + 1, expected_discards + (kind == 2)));
        expected_refused = refused;
        expected_discards = discards;
        apb_read(REG_STATUS, status);
        if (status[2:0] != 3'd0) begin
          fail($sformatf("%s: STATUS %h, a capture runs", label, status));
          send_sideband(OP_ABORT, band, '0);
          expected_discards++;
          wait_core_cycles(100);
        end
        apb_write(REG_IRQ_STATUS, 32'h7);
      end
      check_status_idle(label);
      apply_config(1'b1);
    endtask

    // A configuration write in each APB cycle after a core reset meets the configuration that is sent
    // again, and waits for it as for any transfer in flight.
    task automatic config_writes_after_core_reset();
      logic [31:0] value;
      for (int step = 0; step < 12; step++) begin
        value = 32'h0000_0A00 + step;
        pulse_reset(1'b1, 1'b0, 20.0);
        repeat (step) @(negedge clk_apb);
        apb_write(REG_SPUR_THRESHOLD, value);
        apb_write(REG_NOTCH_THRESHOLD, value ^ 32'h0000_0110);
        check_register(REG_SPUR_THRESHOLD, value, $sformatf("SPUR_THRESHOLD written %0d APB cycles after a core reset", step));
        check_register(REG_NOTCH_THRESHOLD, value ^ 32'h0000_0110,
                       $sformatf("NOTCH_THRESHOLD written %0d APB cycles after a core reset", step));
        wait_core_ready("configuration writes after a core reset");
      end
      apb_write(REG_SPUR_THRESHOLD, case_config[2]);
      apb_write(REG_NOTCH_THRESHOLD, case_config[1]);
      wait_core_ready("configuration writes after a core reset");
    endtask

    task automatic test_resets();
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit aborted;
      int offers_then;
      logic [1:0] band;
      logic [2:0] segment;
      logic [5:0] channel;

      // from random states
      random_traffic_and_reset(60, "reset from a random state");
      random_traffic_and_reset(150, "second reset from a random state");

      setup_block(reset_case, 32'h7);
      load_scan(0);
      band = scan_band(0);
      segment = scan_segment(0);
      channel = {segment, 3'd5};

      // core reset alone during a scan, with the configuration rewritten meanwhile
      apb_write(REG_NOTCH_THRESHOLD, case_config[1] ^ 32'h0000_0500);
      start_scan(band, segment);
      stream_samples(SAMPLES, 1'b0);
      wait_core_cycles(1000);
      rst_core_n = 1'b0;
      fork
        begin
          #(100.0);
          rst_core_n = 1'b1;
          forget_core_state();
        end
        begin
          wait_core_cycles(12);
          apb_write(REG_NOTCH_THRESHOLD, case_config[1]);
          fe_random = 1'b1;
          send_sideband(OP_SCAN_START, band, {segment, 3'd0});
          send_sideband(OP_SELECT, band, channel);
          apb_transfer(1'b0, REG_STATUS, '0, status, error, aborted);
          if (!error) fail("a STATUS read during the core reset was not refused");
          fe_random = 1'b0;
        end
      join
      first_accesses_after_core_reset(band, channel, "first cycle after a core reset");
      check_core_reset_values("core reset during a scan");
      check_map_cleared(32 * segment, 4, "core reset during a scan");
      select_channel(band, channel, no_data_command(band, channel), "select after a core reset");
      check_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a core reset during a scan");

      // the configuration was sent again, so the scan gives the model's results
      run_case_scan(0, 1'b0);

      // core reset while a command waits
      ready_percent = 0;
      offers_then = offers_seen;
      commands_expected++;
      send_sideband(OP_SELECT, case_selects[0][7:6], case_selects[0][5:0]);
      for (int i = 0; i < COMMAND_WAIT_LIMIT && offers_seen == offers_then; i++) @(negedge clk_core);
      if (offers_seen == offers_then) fail("no command offered before the core reset");
      wait_core_cycles(5);
      check_register(REG_STATUS, 32'h0000_0128 | (map_band << 6), "STATUS while a command waits");
      pulse_reset(1'b1, 1'b0, 20.0);
      ready_percent = 100;
      expect_no_command(300, "core reset while a command waits");
      check_core_reset_values("core reset while a command waits");

      // APB reset alone during a scan, with an access held through it
      start_scan(band, segment);
      stream_samples(SAMPLES, 1'b0);
      wait_core_cycles(2000);
      rst_apb_n = 1'b0;
      @(negedge clk_apb);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = REG_ID;
      apb_penable = 1'b0;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      repeat (3) @(negedge clk_apb);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #(1.0);
      rst_apb_n = 1'b1;
      apb_wait_check = 1'b0;
      check_register(REG_ID, ID_VALUE, "first access after an APB reset");
      apb_wait_check = 1'b1;
      check_reset_values("APB reset during a scan");
      apb_write(REG_IRQ_ENABLE, 32'h7);
      wait_scan_done(32'd1, "scan running through an APB reset");
      check_register(REG_SCAN_COUNT, expected_scans, "scan running through an APB reset");
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      expected_refused++;
      wait_irq(2000, "scan start after an APB reset");
      clear_irq(32'h2, "scan start after an APB reset");
      check_counters("after an APB reset");
      apply_config(1'b1);

      // selects and scan starts while the core sees the APB reset
      select_channel(band, channel, planned_command(band, channel, case_config[1], case_config[3]),
                     "select of a measured channel before the APB resets");
      for (int index = 0; index < 3 * 12; index++) probe_after_apb_reset(index / 12, 30 + index % 12, band, segment, channel);
      check_counters("probes after APB resets");
      apb_write(REG_IRQ_ENABLE, 32'h7);

      events_across_resets(band, segment);
      config_writes_after_core_reset();

      // no request survives a reset
      stale_after_core_reset(1);
      stale_after_core_reset(2);
      stale_after_apb_reset(1);
      stale_after_apb_reset(2);

      // minimum-length resets across a transfer between clocks
      for (int index = 0; index < 4 * 14; index++) reset_sweep(index / 14, index % 14);

      select_channel(band, channel, no_data_command(band, channel), "resets end");
      check_counters("resets end");
    endtask

    task automatic wait_commands_taken();
      for (int i = 0; i < 2000 && commands_expected != 0; i++) @(negedge clk_core);
      if (commands_expected != 0) fail($sformatf("%0d commands were never taken", commands_expected));
    endtask

    task automatic wait_offer(input int offers_then, input string label);
      for (int i = 0; i < COMMAND_WAIT_LIMIT && offers_seen == offers_then; i++) @(negedge clk_core);
      if (offers_seen == offers_then) fail($sformatf("%s: no command offered", label));
    endtask

    task automatic send_select_word(input logic [7:0] select);
      @(negedge clk_core);
      mac_sb = sideband_word(OP_SELECT, select[7:6], select[5:0]);
    endtask

    task automatic access_then_scan_start(input int delay, input logic [1:0] band, input logic [2:0] segment);
      logic [63:0] word;
      bit refused;
      fork
        begin
          memory_command(1'b0, MACRO_TWIDDLE, 77 + delay, '0, word, refused);
          if (!refused && word !== {32'd0, twiddle_words[77 + delay]})
            fail($sformatf("twiddle word %0d read beside a scan start gives %h", 77 + delay, word));
        end
        begin
          wait (apb_psel && apb_penable && apb_paddr == REG_MEM_COMMAND);
          wait_core_cycles(delay);
          send_sideband(OP_SCAN_START, band, {segment, 3'($urandom())});
        end
      join
      wait_core_cycles(20);
      send_sideband(OP_ABORT, band, '0);
      expected_discards++;
      wait_irq(200, $sformatf("abort after a scan start %0d cycles into an indirect access", delay));
      clear_irq(32'h4, "abort after a scan start beside an indirect access");
    endtask

    // A command in the cycles after the last sample either ends the capture or comes too late for it, and
    // then the scan completes. The sweep moves one cycle at a time and stops at the first late command.
    task automatic capture_end_sweep(input logic [2:0] operation, input logic [1:0] band, input logic [2:0] segment,
                                     output bit late_seen);
      logic [31:0] discards;
      logic [31:0] refused;
      string label;
      late_seen = 1'b0;
      fe_noise = 1'b0;
      for (int offset = 0; offset < 12 && !late_seen; offset++) begin
        label = $sformatf("%s %0d cycles after the last sample", operation == OP_ABORT ? "abort" : "scan start", offset);
        @(negedge clk_core);
        #0.1;
        stream_paced = 1'b0;
        stream_index = 0;
        stream_left = SAMPLES;
        stream_hold = 4;
        @(negedge clk_core);
        mac_sb = sideband_word(OP_SCAN_START, band, {segment, 3'($urandom())});
        @(negedge clk_core);
        mac_sb = '0;

        // the last sample is at the port in cycle 4 + 2047
        repeat (4 + SAMPLES - 2 + offset) @(negedge clk_core);
        irq_allowed = 1'b1;
        mac_sb = sideband_word(operation, band, {segment, 3'($urandom())});
        @(negedge clk_core);
        mac_sb = '0;
        wait_core_cycles(40);
        apb_read(REG_DISCARD_COUNT, discards);
        apb_read(REG_REFUSED_COUNT, refused);
        if (discards == expected_discards + 1 && refused == expected_refused) begin
          expected_discards++;
          wait_irq(200, label);
          clear_irq(32'h4, label);
          if (operation == OP_SCAN_START) begin
            send_sideband(OP_ABORT, band, '0);
            expected_discards++;
            wait_irq(200, {label, ", abort of the new capture"});
            clear_irq(32'h4, {label, ", abort of the new capture"});
          end
          check_status_idle(label);
        end else if (discards == expected_discards && refused == expected_refused + (operation == OP_SCAN_START)) begin
          late_seen = 1'b1;
          $display("%s comes too late", label);
          if (operation == OP_SCAN_START) begin
            expected_refused++;
            wait_scan_done(32'h3, label);
          end else begin
            wait_scan_done(32'h1, label);
          end
        end else begin
          fail($sformatf("%s: DISCARD_COUNT %0d and REFUSED_COUNT %0d, expected %0d and %0d or a late command", label,
                         discards, refused, expected_discards + 1, expected_refused));
          expected_discards = discards;
          expected_refused = refused;
          wait_core_cycles(SCAN_WAIT_LIMIT);
          break;
        end
      end
    endtask

    task automatic test_collisions();
      logic [31:0] status;
      logic [31:0] data;
      bit spur_seen;
      bit late_seen;
      logic [63:0] word;
      bit refused;
      bit fold_seen;
      int count;
      int offers_then;
      int old_band;
      logic [1:0] band;
      logic [2:0] segment;
      logic [7:0] selects [4];
      logic [63:0] commands [4];

      setup_block("workload", 32'h5);
      load_scan(0);
      band = scan_band(0);
      segment = scan_segment(0);

      // reserved operations and an idle abort are ignored
      for (int op = 4; op < 8; op++) send_sideband(op[2:0], 2'($urandom()), 6'($urandom()));
      send_sideband(OP_ABORT, band, '0);
      wait_core_cycles(40);
      check_status_idle("reserved operations");
      check_counters("reserved operations");

      // abort during capture
      start_scan(band, segment);
      stream_samples(700, 1'b0);
      send_sideband(OP_ABORT, band, '0);
      expected_discards++;
      wait_irq(200, "abort during capture");
      clear_irq(32'h4, "abort during capture");
      check_status_idle("abort during capture");
      check_counters("abort during capture");

      // a scan start during capture restarts it
      start_scan(band, segment);
      stream_samples(300, 1'b0);
      irq_allowed = 1'b1;
      expected_discards++;
      start_scan_timed(band, segment, 5);
      clear_irq(32'h4, "scan start during capture");

      // refused past capture, and aborts ignored in every later phase
      wait_core_cycles(100);
      send_sideband(OP_SCAN_START, band + 2'd1, 6'($urandom()));
      expected_refused++;
      wait_core_cycles(3000);
      send_sideband(OP_SCAN_START, band, {segment, 3'd0});
      expected_refused++;
      spray_on = 1'b1;
      spray_running = 1'b1;
      fork
        begin
          while (spray_on) begin
            wait_core_cycles(97);
            send_sideband(OP_ABORT, 2'($urandom()), 6'($urandom()));
          end
          spray_running = 1'b0;
        end
      join_none
      wait_scan_done(32'h3, "workload scan 0 with collisions");
      spray_on = 1'b0;
      while (spray_running) @(negedge clk_core);
      check_scan_results(0, "workload scan 0 with collisions");
      check_counters("workload scan 0 with collisions");

      // planner against indirect reads of the maps
      count = scan_select_count(0);
      if (count < 4) fail("the workload case needs four selects after scan 0");
      for (int i = 0; i < 4; i++) begin
        selects[i] = case_selects[i % count];
        commands[i] = case_commands[i % count];
      end
      fork
        for (int i = 0; i < 32; i++) begin
          memory_read(MACRO_MAP + i % 4, 32 * segment + i, word);
          if (word !== expected_maps[256 * (i % 4) + 32 * segment + i])
            fail($sformatf("map read beside the planner gave %h", word));
        end
        for (int index = 0; index < 48; index++) begin
          select_channel(selects[index % 4][7:6], selects[index % 4][5:0], commands[index % 4], "select beside indirect reads");
          wait_core_cycles($urandom_range(0, 12));
        end
      join

      // a select at each cycle of an indirect map write and read, the written word in another channel
      for (int delay = 0; delay < 24; delay++) begin
        int macro;
        int row;
        logic [63:0] value;
        macro = delay % 4;
        row = 4 * (8 * segment + 3) + (delay / 4) % 4;
        value = pattern(MACRO_MAP + macro, row) ^ 64'(delay);
        fork
          memory_write(MACRO_MAP + macro, row, value);
          begin
            wait (apb_psel && apb_penable && apb_paddr == REG_MEM_COMMAND);
            wait_core_cycles(delay);
            select_channel(selects[delay % 2][7:6], selects[delay % 2][5:0], commands[delay % 2],
                           $sformatf("select %0d cycles into an indirect map write", delay));
          end
        join
        fork
          begin
            memory_read(MACRO_MAP + macro, row, word);
            if (word !== value) fail($sformatf("map word %0d of macro %0d written beside a select reads %h, expected %h",
                                               row, macro, word, value));
          end
          begin
            wait (apb_psel && apb_penable && apb_paddr == REG_MEM_COMMAND);
            wait_core_cycles(delay);
            select_channel(selects[delay % 2][7:6], selects[delay % 2][5:0], commands[delay % 2],
                           $sformatf("select %0d cycles into an indirect map read", delay));
          end
        join
        memory_write(MACRO_MAP + macro, row, expected_maps[256 * macro + row]);
      end

      // a select while a command waits is served after it
      ready_percent = 0;
      commands_expected += 2;
      expected_commands += 2;
      offers_then = offers_seen;
      send_sideband(OP_SELECT, selects[0][7:6], selects[0][5:0]);
      wait_offer(offers_then, "select while a command waits");
      send_sideband(OP_SELECT, selects[1][7:6], selects[1][5:0]);
      wait_core_cycles(40);
      apb_read(REG_STATUS, status);
      if (!status[STATUS_COMMAND_WAITING]) fail($sformatf("STATUS %h does not show the waiting command", status));
      if (received.size() != 0) fail("a command was taken with agc_ready low");
      ready_percent = 100;
      expect_command(commands[0], 0, 1'b0, "waiting command");
      expect_command(commands[1], 0, 1'b0, "select served after the waiting command");

      // back-to-back selects, the middle one superseded
      commands_expected += 2;
      expected_commands += 2;
      expected_superseded++;
      send_select_word(selects[0]);
      send_select_word(selects[1]);
      send_select_word(selects[2]);
      @(negedge clk_core);
      mac_sb = '0;
      expect_command(commands[0], 0, 1'b0, "first of three back-to-back selects");
      expect_command(commands[2], 0, 1'b0, "last of three back-to-back selects");

      // superseded while a command waits
      ready_percent = 0;
      commands_expected += 2;
      expected_commands += 2;
      expected_superseded++;
      offers_then = offers_seen;
      send_sideband(OP_SELECT, selects[1][7:6], selects[1][5:0]);
      wait_offer(offers_then, "supersede while a command waits");
      send_select_word(selects[2]);
      send_select_word(selects[3]);
      @(negedge clk_core);
      mac_sb = '0;
      wait_core_cycles(30);
      ready_percent = 100;
      expect_command(commands[1], 0, 1'b0, "command waiting while two selects come");
      expect_command(commands[3], 0, 1'b0, "newest of two waiting selects");
      check_counters("select collisions");

      // scan start at each cycle of an indirect access, then aborted in capture
      for (int delay = 0; delay < 14; delay++) access_then_scan_start(delay, band, segment);
      check_counters("scan starts during indirect accesses");

      // scan start while an indirect access is in the core, then the planner against the fold
      for (int i = 0; i < 16; i++) begin
        previous_selects[i] = case_selects[i];
        previous_commands[i] = case_commands[i];
      end
      previous_count = count;
      load_scan(1);
      fork
        begin
          memory_command(1'b0, MACRO_TWIDDLE, 77, '0, word, refused);
          if (!refused && word !== {32'd0, twiddle_words[77]}) fail($sformatf("twiddle word 77 reads %h", word));
        end
        begin
          wait (apb_psel && apb_penable && apb_paddr == REG_MEM_COMMAND);
          wait_core_cycles(4);
          start_scan(scan_band(1), scan_segment(1));
        end
      join
      stream_samples(SAMPLES, 1'b0);
      wait_core_cycles(200);
      send_sideband(OP_SCAN_START, scan_band(1), 6'($urandom()));
      expected_refused++;
      fold_seen = 1'b0;
      for (int poll = 0; poll < 2000 && !fold_seen; poll++) begin
        apb_read(REG_STATUS, status);
        fold_seen = status[2:0] == 3'd3;
      end
      if (!fold_seen) fail("STATUS never showed the power and fold phase");
      send_sideband(OP_SCAN_START, scan_band(1), 6'($urandom()));
      expected_refused++;

      // selects at random points of the fold and the spur update, and a scan start once the update is seen
      irq_allowed = 1'b1;
      spur_seen = 1'b0;
      fork
        while (apb_irq !== 1'b1) begin
          logic [5:0] channel;
          channel = {segment, 3'($urandom())};
          select_channel(band, channel, planned_command(band, channel, case_config[1], case_config[3]),
                         "select during the fold and the spur update");
          wait_core_cycles($urandom_range(0, 3));
        end
        for (int poll = 0; poll < 400 && !spur_seen && apb_irq !== 1'b1; poll++) begin
          apb_read(REG_STATUS, status);
          spur_seen = status[2:0] == 3'd4;
          if (spur_seen) send_sideband(OP_SCAN_START, scan_band(1), 6'($urandom()));
        end
      join
      wait_scan_done(32'h3, "workload scan 1 with selects during the fold");

      // the start was refused in the update, or came after the scan and is aborted in capture
      if (spur_seen) begin
        apb_read(REG_REFUSED_COUNT, data);
        if (data == expected_refused + 1) begin
          expected_refused++;
        end else begin
          $display("the scan start sent in the spur update came after the scan");
          check_register(REG_STATUS, 32'h0000_0029 | (map_band << 6), "STATUS after a late scan start");
          send_sideband(OP_ABORT, band, '0);
          expected_discards++;
          wait_irq(200, "abort after a late scan start");
          clear_irq(32'h4, "abort after a late scan start");
        end
      end else begin
        $display("no STATUS read saw the spur update");
      end
      check_scan_results(1, "workload scan 1 with selects during the fold");
      run_case_selects(1, "workload scan 1");

      // a band change clears the maps, and a select meanwhile has no data
      old_band = map_band;
      start_scan(band + 2'd1, 3'd0);
      select_channel(old_band[1:0], {scan_segment(1), 3'd2}, no_data_command(old_band[1:0], {scan_segment(1), 3'd2}),
                     "select of the old band during the clear");
      select_channel(band + 2'd1, 6'd1, no_data_command(band + 2'd1, 6'd1), "select of the new band during the clear");
      send_sideband(OP_ABORT, band, '0);
      expected_discards++;
      wait_irq(200, "abort during the clear");
      clear_irq(32'h4, "abort during the clear");
      wait_core_ready("band change");
      check_status_idle("band change");
      check_map_cleared(32 * scan_segment(1), 32, "band change");
      for (int i = 0; i < 64; i++) expected_spurs[i] = '0;
      check_spur_table(63, "band change");
      select_channel(old_band[1:0], {scan_segment(1), 3'd2}, no_data_command(old_band[1:0], {scan_segment(1), 3'd2}),
                     "select of the old band after the change");

      // the end of capture, on the cleared maps of the new band
      load_scan(0);
      capture_end_sweep(OP_SCAN_START, band + 2'd1, scan_segment(0), late_seen);
      if (late_seen) check_scan_results(0, "scan completed after a late scan start");
      capture_end_sweep(OP_ABORT, band + 2'd1, scan_segment(0), late_seen);

      // the same samples again leave the map as it is, and add a hit to every entry of the segment
      if (late_seen) begin
        for (int i = 0; i < 8; i++) begin
          int entry;
          entry = 8 * scan_segment(0) + i;
          if (expected_spurs[entry][27] && expected_spurs[entry][6:3] != 4'd15) expected_spurs[entry][6:3]++;
        end
        check_scan_results(0, "scan completed after a late abort");
      end
      check_counters("collisions end");
    endtask

    // backpressure
    task automatic test_backpressure();
      logic [63:0] expected [$];
      logic [63:0] data;
      longint offered;
      bit present;
      int count;
      int offers_then;
      int pick;
      setup_block("workload", 32'd1);
      run_case_scan(0, 1'b0);
      count = scan_select_count(0);
      if (count == 0) fail("the workload case has no select after scan 0");

      // the next select goes out once the previous command is offered, so none is ever superseded
      for (int index = 0; index < 48; index++) begin
        ready_percent = index < 16 ? 50 : (index < 32 ? 20 : 80);
        pick = $urandom_range(0, count - 1);
        expected.push_back(case_commands[pick]);
        commands_expected++;
        expected_commands++;
        offers_then = offers_seen;
        send_sideband(OP_SELECT, case_selects[pick][7:6], case_selects[pick][5:0]);
        wait_offer(offers_then, "backpressure");
        wait_core_cycles($urandom_range(0, 8));
        if (index % 16 == 15) wait_commands_taken();
      end
      ready_percent = 100;
      if (received.size() != expected.size())
        fail($sformatf("%0d commands taken for %0d selects", received.size(), expected.size()));
      while (expected.size() != 0 && received.size() != 0) begin
        receive_command(data, offered, present, "backpressure");
        if (data !== expected[0]) fail($sformatf("backpressure: command %h, expected %h", data, expected[0]));
        void'(expected.pop_front());
      end
      received.delete();
      check_counters("backpressure end");
    endtask
  endclass

  sequences bench = new;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    bench.power_up();
    case (test_name)
      "workload": bench.test_workload();
      "idle": bench.test_idle();
      "resets": bench.test_resets();
      "collisions": bench.test_collisions();
      "memories": bench.test_memories();
      "backpressure": bench.test_backpressure();
      "levels", "halves", "band_change", "average", "spur_ageing": bench.test_case(test_name);
      "fullscale": begin
        bench.test_case("fullscale");
        bench.test_case("saturation");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (received.size() != 0) fail($sformatf("%0d commands were not expected", received.size()));
    finish_run();
  end

  // watchdog
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": limit_us = 400.0;
      "resets": limit_us = 400.0;
      "collisions": limit_us = 300.0;
      "idle": limit_us = 800.0;
      "band_change": limit_us = 1000.0;
      "spur_ageing": limit_us = 400.0;
      default: limit_us = 200.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s did not end within %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
