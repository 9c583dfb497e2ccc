module scan_sequencer (
  input  logic        clk,
  input  logic        rst,

  // bits 10:6 of the sideband word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] sideband,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        config_valid,
  input  logic        table_loaded,
  input  logic [2:0]  average_weight,
  input  logic [15:0] spur_threshold,
  input  logic [2:0]  spur_age_limit,

  input  logic        access_busy,
  input  logic [4:0]  access_macro,
  output logic        access_blocked,

  output logic        capture_start,
  output logic        capture_abort,
  input  logic        capture_done,
  output logic        transform_start,
  input  logic        transform_done,
  output logic        power_start,
  input  logic        power_done,

  output logic        fold_start,
  output logic [2:0]  segment,
  output logic [2:0]  scan_average_weight,
  output logic [15:0] scan_spur_threshold,
  output logic [2:0]  scan_spur_age_limit,
  input  logic        fold_done,
  output logic        spur_start,
  input  logic        spur_done,
  output logic        clear_start,
  input  logic        clear_busy,
  output logic [1:0]  map_band,
  output logic        map_band_valid,

  output logic        select_valid,
  output logic [1:0]  select_band,
  output logic [5:0]  select_channel,
  input  logic        planner_busy,
  input  logic        command_issued,
  input  logic        select_superseded,

  output logic        enable_capture,
  output logic [3:0]  enable_chain,
  output logic        enable_twiddle,
  output logic        enable_fold,
  output logic        enable_planner,
  output logic        enable_sequencer,

  output logic [2:0]  phase,
  output logic [31:0] scan_count,
  output logic [31:0] refused_count,
  output logic [31:0] discard_count,
  output logic [31:0] fft_cycles_last,
  output logic [31:0] fft_cycles_max,
  output logic [31:0] select_count,
  output logic [31:0] superseded_count,
  output logic        scan_done,
  output logic        start_refused,
  output logic        capture_discarded
);

  localparam logic [2:0] OP_SCAN_START = 3'd1;
  localparam logic [2:0] OP_ABORT = 3'd2;
  localparam logic [2:0] OP_SELECT = 3'd3;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_TRANSFORM = 3'd2;
  localparam logic [2:0] PHASE_POWER = 3'd3;
  localparam logic [2:0] PHASE_SPUR = 3'd4;

  // sideband decode
  logic [2:0] operation;
  logic       start_command;
  logic       abort_command;
  logic [1:0] command_band;
  logic [2:0] command_segment;

  assign operation = sideband[15:13];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
      select_valid <= 1'b0;
      command_band <= 2'd0;
      command_segment <= 3'd0;
      select_band <= 2'd0;
      select_channel <= 6'd0;
    end else begin
      start_command <= operation == OP_SCAN_START;
      abort_command <= operation == OP_ABORT;
      select_valid <= operation == OP_SELECT;
      if (operation == OP_SCAN_START) begin
        command_band <= sideband[12:11];
        command_segment <= sideband[5:3];
      end
      if (operation == OP_SELECT) begin
        select_band <= sideband[12:11];
        select_channel <= sideband[5:0];
      end
    end
  end

  // phase control
  logic        start_waiting;
  logic        transform_finished;
  logic        power_finished;
  logic        fold_finished;
  logic        clear_after_reset;
  logic [1:0]  scan_band;
  logic [31:0] fft_cycles;
  logic        configured;
  logic        capture_running;
  logic        capture_complete;
  logic        clear_owed;
  logic [1:0]  owed_band;
  logic        owe_clear;

  assign configured = config_valid & table_loaded;
  assign capture_running = phase == PHASE_CAPTURE && !start_waiting;
  assign capture_complete = capture_running && capture_done;

  // A start that is dropped before its capture begins still owes its band
  // change. The comparison is with the band that an owed clear will leave.
  assign owe_clear = start_waiting && (clear_owed ? scan_band != owed_band : !map_band_valid || scan_band != map_band);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      start_waiting <= 1'b0;
      transform_finished <= 1'b0;
      power_finished <= 1'b0;
      fold_finished <= 1'b0;
      clear_after_reset <= 1'b1;
      scan_band <= 2'd0;
      segment <= 3'd0;
      map_band <= 2'd0;
      map_band_valid <= 1'b0;
      clear_owed <= 1'b0;
      owed_band <= 2'd0;
      scan_average_weight <= 3'd3;
      scan_spur_threshold <= 16'h0D49;
      scan_spur_age_limit <= 3'd4;
      fft_cycles <= 32'd0;
      capture_start <= 1'b0;
      capture_abort <= 1'b0;
      transform_start <= 1'b0;
      power_start <= 1'b0;
      fold_start <= 1'b0;
      spur_start <= 1'b0;
      clear_start <= 1'b0;
      scan_done <= 1'b0;
      start_refused <= 1'b0;
      capture_discarded <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      capture_abort <= 1'b0;
      transform_start <= 1'b0;
      power_start <= 1'b0;
      fold_start <= 1'b0;
      spur_start <= 1'b0;
      clear_start <= 1'b0;
      scan_done <= 1'b0;
      start_refused <= 1'b0;
      capture_discarded <= 1'b0;

      // maps and spurs start from a clear sweep after reset
      if (clear_after_reset) begin
        clear_after_reset <= 1'b0;
        clear_start <= 1'b1;
      end

      // an owed clear waits for an indirect access that is in the core
      if (clear_owed && !access_busy) begin
        clear_owed <= 1'b0;
        clear_start <= 1'b1;
        map_band <= owed_band;
        map_band_valid <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start_command) begin
            if (configured) begin
              phase <= PHASE_CAPTURE;
              start_waiting <= 1'b1;
              scan_band <= command_band;
              segment <= command_segment;
            end else begin
              start_refused <= 1'b1;
            end
          end
        end

        PHASE_CAPTURE: begin
          if (capture_complete) begin
            phase <= PHASE_TRANSFORM;
            transform_start <= 1'b1;
            transform_finished <= 1'b0;
            fft_cycles <= 32'd0;
            scan_average_weight <= average_weight;
            scan_spur_threshold <= spur_threshold;
            scan_spur_age_limit <= spur_age_limit;
            if (start_command) begin
              start_refused <= 1'b1;
            end
          end else if (start_command) begin
            if (owe_clear) begin
              clear_owed <= 1'b1;
              owed_band <= scan_band;
            end
            capture_abort <= 1'b1;
            capture_discarded <= 1'b1;
            if (configured) begin
              start_waiting <= 1'b1;
              scan_band <= command_band;
              segment <= command_segment;
            end else begin
              phase <= PHASE_IDLE;
              start_waiting <= 1'b0;
              start_refused <= 1'b1;
            end
          end else if (abort_command) begin
            if (owe_clear) begin
              clear_owed <= 1'b1;
              owed_band <= scan_band;
            end
            phase <= PHASE_IDLE;
            start_waiting <= 1'b0;
            capture_abort <= 1'b1;
            capture_discarded <= 1'b1;
          end else if (start_waiting && !access_busy && !capture_abort && !clear_owed) begin
            // one idle cycle after an abort keeps a late capture_done of
            // the dropped capture from ending the new one
            start_waiting <= 1'b0;
            capture_start <= 1'b1;
            if (!map_band_valid || scan_band != map_band) begin
              clear_start <= 1'b1;
              map_band <= scan_band;
              map_band_valid <= 1'b1;
            end
          end
        end

        PHASE_TRANSFORM: begin
          if (start_command) begin
            start_refused <= 1'b1;
          end
          if (!transform_finished) begin
            fft_cycles <= fft_cycles + 32'd1;
          end
          if (transform_done && !transform_finished) begin
            transform_finished <= 1'b1;
          end
          if (transform_finished && !clear_busy) begin
            phase <= PHASE_POWER;
            power_start <= 1'b1;
            fold_start <= 1'b1;
            power_finished <= 1'b0;
            fold_finished <= 1'b0;
          end
        end

        PHASE_POWER: begin
          if (start_command) begin
            start_refused <= 1'b1;
          end
          if (power_done) begin
            power_finished <= 1'b1;
          end
          if (fold_done) begin
            fold_finished <= 1'b1;
          end
          if ((power_finished || power_done) && (fold_finished || fold_done)) begin
            phase <= PHASE_SPUR;
            spur_start <= 1'b1;
          end
        end

        PHASE_SPUR: begin
          if (start_command) begin
            start_refused <= 1'b1;
          end
          if (spur_done) begin
            phase <= PHASE_IDLE;
            scan_done <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // indirect access is refused from a scan start until the scan ends
  assign access_blocked = phase != PHASE_IDLE || clear_start || clear_after_reset || clear_owed;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_count <= 32'd0;
      refused_count <= 32'd0;
      discard_count <= 32'd0;
      fft_cycles_last <= 32'd0;
      fft_cycles_max <= 32'd0;
      select_count <= 32'd0;
      superseded_count <= 32'd0;
    end else begin
      if (scan_done) begin
        scan_count <= scan_count + 32'd1;
      end
      if (start_refused) begin
        refused_count <= refused_count + 32'd1;
      end
      if (capture_discarded) begin
        discard_count <= discard_count + 32'd1;
      end
      if (phase == PHASE_TRANSFORM && transform_done && !transform_finished) begin
        fft_cycles_last <= fft_cycles;
        if (fft_cycles > fft_cycles_max) begin
          fft_cycles_max <= fft_cycles;
        end
      end
      if (command_issued) begin
        select_count <= select_count + 32'd1;
      end
      if (select_superseded) begin
        superseded_count <= superseded_count + 32'd1;
      end
    end
  end

  // root clock-gate demand, gates 0 capture, 1 twiddle, 2 fold, 3 planner, 4 to 7 chains
  logic       scan_datapath;
  logic       scan_fold;
  logic       access_twiddle;
  logic       access_map;
  logic [7:0] demand;
  logic [7:0] gate_on;
  logic [1:0] linger [8];

  assign scan_datapath = capture_running || phase == PHASE_TRANSFORM || phase == PHASE_POWER;
  assign scan_fold = phase == PHASE_POWER || phase == PHASE_SPUR;
  assign access_twiddle = access_busy && access_macro == 5'd20;
  assign access_map = access_busy && ((access_macro >= 5'd16 && access_macro < 5'd20) || access_macro == 5'd21);

  assign demand[0] = capture_running || capture_abort;
  assign demand[1] = scan_datapath || capture_abort || access_twiddle;
  assign demand[2] = scan_fold || clear_start || clear_busy || select_valid || planner_busy || access_map;
  assign demand[3] = select_valid || planner_busy;

  for (genvar c = 0; c < 4; c++) begin : g_chain_demand
    assign demand[4+c] = scan_datapath || capture_abort || (access_busy && access_macro[4:2] == c);
  end

  // a gate stays open three cycles past its demand so that the units behind
  // it clear their last valid flags before the clock stops
  for (genvar g = 0; g < 8; g++) begin : g_linger
    always_ff @(posedge clk) begin
      if (rst || demand[g]) begin
        linger[g] <= 2'd3;
      end else if (linger[g] != 2'd0) begin
        linger[g] <= linger[g] - 2'd1;
      end
    end

    assign gate_on[g] = rst || demand[g] || linger[g] != 2'd0;
  end

  // sequencer clock demand
  // Every term is a register or a shallow decode of registers, because a root
  // gate samples its enable well ahead of the edge that a flop would use.
  logic sideband_command;
  logic event_pending;
  logic linger_pending;
  logic unit_busy;
  logic planner_event;

  assign sideband_command = operation == OP_SCAN_START || operation == OP_ABORT || operation == OP_SELECT;
  assign event_pending = capture_start || capture_abort || transform_start || power_start || fold_start || spur_start || clear_start || scan_done || start_refused || capture_discarded;
  assign unit_busy = access_busy || clear_busy || planner_busy;
  assign planner_event = command_issued || select_superseded;

  always_comb begin
    linger_pending = 1'b0;
    for (int g = 0; g < 8; g++) begin
      linger_pending = linger_pending || linger[g] != 2'd0;
    end
  end

  assign enable_sequencer = rst || sideband_command || start_command || abort_command || select_valid || phase != PHASE_IDLE || clear_after_reset || clear_owed || event_pending || linger_pending || unit_busy || planner_event;

  assign enable_capture = gate_on[0];
  assign enable_twiddle = gate_on[1];
  assign enable_fold = gate_on[2];
  assign enable_planner = gate_on[3];
  assign enable_chain = gate_on[7:4];

endmodule
