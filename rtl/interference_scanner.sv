module interference_scanner #(
  // only 4, one unit a chain, is built
  parameter int BUTTERFLY_UNITS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  input  logic        fe_valid,
  input  logic [95:0] fe_data,

  input  logic [15:0] mac_sb,

  output logic        agc_valid,
  output logic [63:0] agc_data,
  input  logic        agc_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  // no chain is stitched in the rtl
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  logic rst_core;
  logic rst_apb;

  reset_synchronizer u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .rst     (rst_core)
  );

  reset_synchronizer u_apb_reset (
    .clk     (clk_apb),
    .reset_n (rst_apb_n),
    .rst     (rst_apb)
  );

  // pin registers
  logic        fe_valid_pin;
  logic [95:0] fe_data_pin;
  logic [15:0] mac_sb_pin;
  logic        apb_psel_pin;
  logic        apb_penable_pin;
  logic        apb_pwrite_pin;
  logic [11:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fe_valid_pin <= 1'b0;
      mac_sb_pin <= 16'd0;
    end else begin
      fe_valid_pin <= fe_valid;
      mac_sb_pin <= mac_sb;
    end
  end

  always_ff @(posedge clk_core) begin
    fe_data_pin <= fe_data;
  end

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      apb_psel_pin <= 1'b0;
      apb_penable_pin <= 1'b0;
    end else begin
      apb_psel_pin <= apb_psel;
      apb_penable_pin <= apb_penable;
    end
  end

  always_ff @(posedge clk_apb) begin
    apb_pwrite_pin <= apb_pwrite;
    apb_paddr_pin <= apb_paddr;
    apb_pwdata_pin <= apb_pwdata;
  end

  // sequencer and gate enables
  logic        capture_start;
  logic        capture_abort;
  logic        capture_done;
  logic        transform_start;
  logic        transform_done;
  logic        power_start;
  logic        power_done;
  logic        fold_start;
  logic [2:0]  segment;
  logic [2:0]  scan_average_weight;
  logic [15:0] scan_spur_threshold;
  logic [2:0]  scan_spur_age_limit;
  logic        fold_done;
  logic        spur_start;
  logic        spur_done;
  logic        clear_start;
  logic        clear_busy;
  logic [1:0]  map_band;
  logic        map_band_valid;
  logic        select_valid;
  logic [1:0]  select_band;
  logic [5:0]  select_channel;
  logic        planner_busy;
  logic        command_issued;
  logic        select_superseded;
  logic        command_waiting;
  logic        enable_capture;
  logic [3:0]  enable_chain;
  logic        enable_twiddle;
  logic        enable_fold;
  logic        enable_planner;
  logic        enable_sequencer;
  logic        enable_registers;
  logic        clk_sequencer;
  logic        clk_registers;
  logic [2:0]  phase;
  logic [31:0] scan_count;
  logic [31:0] refused_count;
  logic [31:0] discard_count;
  logic [31:0] fft_cycles_last;
  logic [31:0] fft_cycles_max;
  logic [31:0] select_count;
  logic [31:0] superseded_count;
  logic        scan_done;
  logic        start_refused;
  logic        capture_discarded;
  logic [6:0]  spur_count;

  // configuration, core copy
  logic        config_valid;
  logic        table_loaded;
  logic [2:0]  average_weight;
  logic [15:0] notch_threshold;
  logic [15:0] spur_threshold;
  logic [15:0] backoff_reference;
  logic [2:0]  spur_age_limit;

  // indirect access, targets 0 to 3 chains, 4 twiddle table, 5 map store
  logic             access_busy;
  logic             access_blocked;
  logic [5:0]       mem_request;
  logic             mem_write;
  logic [4:0]       mem_macro;
  logic [7:0]       mem_address;
  logic [63:0]      mem_write_data;
  logic [5:0]       mem_done;
  logic [5:0][63:0] mem_read_data;

  scan_sequencer u_scan_sequencer (
    .clk                 (clk_sequencer),
    .rst                 (rst_core),
    .sideband            (mac_sb_pin),
    .config_valid        (config_valid),
    .table_loaded        (table_loaded),
    .average_weight      (average_weight),
    .spur_threshold      (spur_threshold),
    .spur_age_limit      (spur_age_limit),
    .access_busy         (access_busy),
    .access_macro        (mem_macro),
    .access_blocked      (access_blocked),
    .capture_start       (capture_start),
    .capture_abort       (capture_abort),
    .capture_done        (capture_done),
    .transform_start     (transform_start),
    .transform_done      (transform_done),
    .power_start         (power_start),
    .power_done          (power_done),
    .fold_start          (fold_start),
    .segment             (segment),
    .scan_average_weight (scan_average_weight),
    .scan_spur_threshold (scan_spur_threshold),
    .scan_spur_age_limit (scan_spur_age_limit),
    .fold_done           (fold_done),
    .spur_start          (spur_start),
    .spur_done           (spur_done),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .map_band            (map_band),
    .map_band_valid      (map_band_valid),
    .select_valid        (select_valid),
    .select_band         (select_band),
    .select_channel      (select_channel),
    .planner_busy        (planner_busy),
    .command_issued      (command_issued),
    .select_superseded   (select_superseded),
    .enable_capture      (enable_capture),
    .enable_chain        (enable_chain),
    .enable_twiddle      (enable_twiddle),
    .enable_fold         (enable_fold),
    .enable_planner      (enable_planner),
    .enable_sequencer    (enable_sequencer),
    .phase               (phase),
    .scan_count          (scan_count),
    .refused_count       (refused_count),
    .discard_count       (discard_count),
    .fft_cycles_last     (fft_cycles_last),
    .fft_cycles_max      (fft_cycles_max),
    .select_count        (select_count),
    .superseded_count    (superseded_count),
    .scan_done           (scan_done),
    .start_refused       (start_refused),
    .capture_discarded   (capture_discarded)
  );

  apb_registers u_apb_registers (
    .clk_apb           (clk_apb),
    .rst_apb           (rst_apb),
    .psel              (apb_psel_pin),
    .penable           (apb_penable_pin),
    .pwrite            (apb_pwrite_pin),
    .paddr             (apb_paddr_pin),
    .pwdata            (apb_pwdata_pin),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (apb_irq),
    .clk_core          (clk_core),
    .clk_registers     (clk_registers),
    .rst_core          (rst_core),
    .enable_registers  (enable_registers),
    .config_valid      (config_valid),
    .table_loaded      (table_loaded),
    .average_weight    (average_weight),
    .notch_threshold   (notch_threshold),
    .spur_threshold    (spur_threshold),
    .backoff_reference (backoff_reference),
    .spur_age_limit    (spur_age_limit),
    .phase             (phase),
    .clear_busy        (clear_busy),
    .map_band_valid    (map_band_valid),
    .map_band          (map_band),
    .command_waiting   (command_waiting),
    .scan_count        (scan_count),
    .refused_count     (refused_count),
    .discard_count     (discard_count),
    .fft_cycles_last   (fft_cycles_last),
    .fft_cycles_max    (fft_cycles_max),
    .select_count      (select_count),
    .superseded_count  (superseded_count),
    .spur_count        (spur_count),
    .scan_done         (scan_done),
    .start_refused     (start_refused),
    .capture_discarded (capture_discarded),
    .access_blocked    (access_blocked),
    .access_busy       (access_busy),
    .mem_request       (mem_request),
    .mem_write         (mem_write),
    .mem_macro         (mem_macro),
    .mem_address       (mem_address),
    .mem_write_data    (mem_write_data),
    .mem_done          (mem_done),
    .mem_read_data     (mem_read_data)
  );

  // root clock gates
  logic       clk_capture;
  logic [3:0] clk_chain;
  logic       clk_twiddle;
  logic       clk_fold;
  logic       clk_planner;

  clock_gate u_gate_capture (
    .clk         (clk_core),
    .enable      (enable_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  clock_gate u_gate_twiddle (
    .clk         (clk_core),
    .enable      (enable_twiddle),
    .test_enable (scan_en),
    .gated_clk   (clk_twiddle)
  );

  clock_gate u_gate_fold (
    .clk         (clk_core),
    .enable      (enable_fold),
    .test_enable (scan_en),
    .gated_clk   (clk_fold)
  );

  clock_gate u_gate_planner (
    .clk         (clk_core),
    .enable      (enable_planner),
    .test_enable (scan_en),
    .gated_clk   (clk_planner)
  );

  // The pin registers and the synchronizers stay on clk_core, so that a select
  // or a handshake toggle is registered in the cycle that it arrives and opens
  // these two gates for the next edge.
  clock_gate u_gate_sequencer (
    .clk         (clk_core),
    .enable      (enable_sequencer),
    .test_enable (scan_en),
    .gated_clk   (clk_sequencer)
  );

  clock_gate u_gate_registers (
    .clk         (clk_core),
    .enable      (enable_registers),
    .test_enable (scan_en),
    .gated_clk   (clk_registers)
  );

  // capture, twiddle and transform control
  logic         window_request;
  logic [10:0]  window_index;
  logic [15:0]  twiddle_cos;
  logic [15:0]  twiddle_sin;
  logic [1:0]   twiddle_kind;
  logic         twiddle_request;
  logic [9:0]   twiddle_index;
  logic         capture_write;
  logic [9:0]   capture_word;
  logic [255:0] capture_data;
  logic         read_enable;
  logic [1:0]   read_macro;
  logic [7:0]   read_row;
  logic         write_enable;
  logic         write_capture;
  logic [1:0]   write_macro;
  logic [7:0]   write_row;
  logic         operand_valid;
  logic [1:0]   operand_role;
  logic         power_ready;
  logic         power_valid;
  logic [9:0]   power_index;
  logic [255:0] power_bins;

  capture_window u_capture_window (
    .clk            (clk_capture),
    .rst            (rst_core),
    .capture_start  (capture_start),
    .capture_abort  (capture_abort),
    .capture_done   (capture_done),
    .fe_valid       (fe_valid_pin),
    .fe_data        (fe_data_pin),
    .window_request (window_request),
    .window_index   (window_index),
    .window_cosine  (twiddle_cos),
    .capture_write  (capture_write),
    .capture_word   (capture_word),
    .capture_data   (capture_data)
  );

  twiddle_unit u_twiddle_unit (
    .clk             (clk_twiddle),
    .rst             (rst_core),
    .twiddle_request (twiddle_request),
    .twiddle_index   (twiddle_index),
    .window_request  (window_request),
    .window_index    (window_index),
    .twiddle_cos     (twiddle_cos),
    .twiddle_sin     (twiddle_sin),
    .twiddle_kind    (twiddle_kind),
    .mem_request     (mem_request[4]),
    .mem_write       (mem_write),
    .mem_macro       (mem_macro),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_done        (mem_done[4]),
    .mem_read_data   (mem_read_data[4])
  );

  transform_control u_transform_control (
    .clk             (clk_twiddle),
    .rst             (rst_core),
    .transform_start (transform_start),
    .transform_done  (transform_done),
    .power_start     (power_start),
    .power_done      (power_done),
    .capture_write   (capture_write),
    .capture_word    (capture_word),
    .read_enable     (read_enable),
    .read_macro      (read_macro),
    .read_row        (read_row),
    .write_enable    (write_enable),
    .write_capture   (write_capture),
    .write_macro     (write_macro),
    .write_row       (write_row),
    .operand_valid   (operand_valid),
    .operand_role    (operand_role),
    .twiddle_request (twiddle_request),
    .twiddle_index   (twiddle_index),
    .power_ready     (power_ready),
    .power_valid     (power_valid),
    .power_index     (power_index)
  );

  // chain tiles, each a gate, a sample bank and a butterfly unit
  for (genvar c = 0; c < BUTTERFLY_UNITS; c++) begin : g_chain
    logic [63:0] read_data;
    logic [63:0] butterfly_data;

    clock_gate u_gate_chain (
      .clk         (clk_core),
      .enable      (enable_chain[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_chain[c])
    );

    sample_bank #(
      .CHAIN (c)
    ) u_sample_bank (
      .clk            (clk_chain[c]),
      .rst            (rst_core),
      .read_enable    (read_enable),
      .read_macro     (read_macro),
      .read_row       (read_row),
      .read_data      (read_data),
      .write_enable   (write_enable),
      .write_capture  (write_capture),
      .write_macro    (write_macro),
      .write_row      (write_row),
      .capture_data   (capture_data[64*c +: 64]),
      .butterfly_data (butterfly_data),
      .mem_request    (mem_request[c]),
      .mem_write      (mem_write),
      .mem_macro      (mem_macro),
      .mem_address    (mem_address),
      .mem_write_data (mem_write_data),
      .mem_done       (mem_done[c]),
      .mem_read_data  (mem_read_data[c])
    );

    butterfly_unit u_butterfly_unit (
      .clk           (clk_chain[c]),
      .rst           (rst_core),
      .operand_valid (operand_valid),
      .operand_role  (operand_role),
      .read_data     (read_data),
      .twiddle_cos   (twiddle_cos),
      .twiddle_sin   (twiddle_sin),
      .twiddle_kind  (twiddle_kind),
      .write_data    (butterfly_data),
      .power_pair    (power_bins[64*c +: 64])
    );
  end

  // fold, map store and spur tracker
  logic         fold_complete;
  logic [63:0]  channel_measured;
  logic         fold_map_request;
  logic         fold_map_write;
  logic [1:0]   fold_map_macro;
  logic [7:0]   fold_map_row;
  logic [63:0]  fold_map_write_data;
  logic         fold_map_grant;
  logic         fold_read_valid;
  logic [255:0] map_read_data;
  logic         planner_read;
  logic [7:0]   planner_row;
  logic         planner_read_valid;
  logic         spur_map_request;
  logic [7:0]   spur_map_row;
  logic         spur_map_grant;
  logic         spur_read_valid;
  logic         spur_table_request;
  logic         spur_table_write;
  logic [5:0]   spur_table_address;
  logic [27:0]  spur_table_write_data;
  logic         spur_table_grant;
  logic         spur_table_read_valid;
  logic [27:0]  spur_table_read_data;

  power_fold u_power_fold (
    .clk                 (clk_fold),
    .rst                 (rst_core),
    .fold_start          (fold_start),
    .segment             (segment),
    .average_weight      (scan_average_weight),
    .fold_complete       (fold_complete),
    .fold_done           (fold_done),
    .power_valid         (power_valid),
    .power_index         (power_index),
    .power_bins          (power_bins),
    .power_ready         (power_ready),
    .channel_measured    (channel_measured),
    .fold_map_request    (fold_map_request),
    .fold_map_write      (fold_map_write),
    .fold_map_macro      (fold_map_macro),
    .fold_map_row        (fold_map_row),
    .fold_map_write_data (fold_map_write_data),
    .fold_map_grant      (fold_map_grant),
    .fold_read_valid     (fold_read_valid),
    .map_read_data       (map_read_data)
  );

  map_store u_map_store (
    .clk                   (clk_fold),
    .rst                   (rst_core),
    .clear_start           (clear_start),
    .clear_busy            (clear_busy),
    .fold_complete         (fold_complete),
    .segment               (segment),
    .channel_measured      (channel_measured),
    .planner_read          (planner_read),
    .planner_row           (planner_row),
    .planner_read_valid    (planner_read_valid),
    .fold_map_request      (fold_map_request),
    .fold_map_write        (fold_map_write),
    .fold_map_macro        (fold_map_macro),
    .fold_map_row          (fold_map_row),
    .fold_map_write_data   (fold_map_write_data),
    .fold_map_grant        (fold_map_grant),
    .fold_read_valid       (fold_read_valid),
    .spur_map_request      (spur_map_request),
    .spur_map_row          (spur_map_row),
    .spur_map_grant        (spur_map_grant),
    .spur_read_valid       (spur_read_valid),
    .map_read_data         (map_read_data),
    .spur_table_request    (spur_table_request),
    .spur_table_write      (spur_table_write),
    .spur_table_address    (spur_table_address),
    .spur_table_write_data (spur_table_write_data),
    .spur_table_grant      (spur_table_grant),
    .spur_table_read_valid (spur_table_read_valid),
    .spur_table_read_data  (spur_table_read_data),
    .spur_count            (spur_count),
    .mem_request           (mem_request[5]),
    .mem_write             (mem_write),
    .mem_macro             (mem_macro),
    .mem_address           (mem_address),
    .mem_write_data        (mem_write_data),
    .mem_done              (mem_done[5]),
    .mem_read_data         (mem_read_data[5])
  );

  spur_tracker u_spur_tracker (
    .clk                   (clk_fold),
    .rst                   (rst_core),
    .spur_start            (spur_start),
    .segment               (segment),
    .spur_threshold        (scan_spur_threshold),
    .spur_age_limit        (scan_spur_age_limit),
    .spur_done             (spur_done),
    .spur_map_request      (spur_map_request),
    .spur_map_row          (spur_map_row),
    .spur_map_grant        (spur_map_grant),
    .spur_read_valid       (spur_read_valid),
    .map_read_data         (map_read_data),
    .spur_table_request    (spur_table_request),
    .spur_table_write      (spur_table_write),
    .spur_table_address    (spur_table_address),
    .spur_table_write_data (spur_table_write_data),
    .spur_table_grant      (spur_table_grant),
    .spur_table_read_valid (spur_table_read_valid),
    .spur_table_read_data  (spur_table_read_data)
  );

  // planner and command register
  notch_planner u_notch_planner (
    .clk                (clk_planner),
    .rst                (rst_core),
    .select_valid       (select_valid),
    .select_band        (select_band),
    .select_channel     (select_channel),
    .config_valid       (config_valid),
    .notch_threshold    (notch_threshold),
    .backoff_reference  (backoff_reference),
    .map_band           (map_band),
    .map_band_valid     (map_band_valid),
    .clear_busy         (clear_busy),
    .channel_measured   (channel_measured),
    .planner_read       (planner_read),
    .planner_row        (planner_row),
    .planner_read_valid (planner_read_valid),
    .map_read_data      (map_read_data),
    .agc_valid          (agc_valid),
    .agc_data           (agc_data),
    .agc_ready          (agc_ready),
    .command_issued     (command_issued),
    .select_superseded  (select_superseded),
    .command_waiting    (command_waiting),
    .planner_busy       (planner_busy)
  );

endmodule
