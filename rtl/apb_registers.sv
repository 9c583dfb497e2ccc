module apb_registers (
  input  logic             clk_apb,
  input  logic             rst_apb,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  // byte address, bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,

  input  logic             clk_core,
  input  logic             clk_registers,
  input  logic             rst_core,
  output logic             enable_registers,

  output logic             config_valid,
  output logic             table_loaded,
  output logic [2:0]       average_weight,
  output logic [15:0]      notch_threshold,
  output logic [15:0]      spur_threshold,
  output logic [15:0]      backoff_reference,
  output logic [2:0]       spur_age_limit,

  input  logic [2:0]       phase,
  input  logic             clear_busy,
  input  logic             map_band_valid,
  input  logic [1:0]       map_band,
  input  logic             command_waiting,
  input  logic [31:0]      scan_count,
  input  logic [31:0]      refused_count,
  input  logic [31:0]      discard_count,
  input  logic [31:0]      fft_cycles_last,
  input  logic [31:0]      fft_cycles_max,
  input  logic [31:0]      select_count,
  input  logic [31:0]      superseded_count,
  input  logic [6:0]       spur_count,

  input  logic             scan_done,
  input  logic             start_refused,
  input  logic             capture_discarded,

  input  logic             access_blocked,
  output logic             access_busy,
  output logic [5:0]       mem_request,
  output logic             mem_write,
  output logic [4:0]       mem_macro,
  output logic [7:0]       mem_address,
  output logic [63:0]      mem_write_data,
  input  logic [5:0]       mem_done,
  input  logic [5:0][63:0] mem_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h15C7_0100;

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_MEM_READ = 2'd1;
  localparam logic [1:0] KIND_MEM_WRITE = 2'd2;

  // reset bridging
  logic core_reset_hold;
  logic apb_reset_hold;
  logic core_reset_apb;
  logic apb_reset_core;
  logic core_reset_echo;
  logic apb_reset_echo;
  logic link_rst_apb;
  logic link_rst_core;

  // each side keeps its reset flag up until the other side has echoed it,
  // so a pulse shorter than the other clock period still arrives there
  always_ff @(posedge clk_registers) begin
    core_reset_hold <= rst_core | (core_reset_hold & ~core_reset_echo);
  end

  always_ff @(posedge clk_apb) begin
    apb_reset_hold <= rst_apb | (apb_reset_hold & ~apb_reset_echo);
  end

  synchronizer u_core_reset_to_apb (
    .clk      (clk_apb),
    .data_in  (core_reset_hold),
    .data_out (core_reset_apb)
  );

  synchronizer u_apb_reset_to_core (
    .clk      (clk_core),
    .data_in  (apb_reset_hold),
    .data_out (apb_reset_core)
  );

  synchronizer u_core_reset_echo (
    .clk      (clk_core),
    .data_in  (core_reset_apb),
    .data_out (core_reset_echo)
  );

  synchronizer u_apb_reset_echo (
    .clk      (clk_apb),
    .data_in  (apb_reset_core),
    .data_out (apb_reset_echo)
  );

  // each end of a handshake stays in reset until the echo has dropped again,
  // so no toggle from before the reset is taken as a new transfer
  assign link_rst_apb = rst_apb | apb_reset_hold | apb_reset_echo | core_reset_apb;
  assign link_rst_core = rst_core | core_reset_hold | core_reset_echo | apb_reset_core;

  // handshake toggles
  logic       config_request;
  logic       config_request_core;
  logic       config_request_seen;
  logic       config_ack;
  logic       config_ack_apb;
  logic       core_request;
  logic       core_request_core;
  logic       core_request_seen;
  logic       core_ack;
  logic       core_ack_apb;
  logic [2:0] event_toggle;
  logic [2:0] event_toggle_apb;
  logic [2:0] event_seen;

  synchronizer u_config_request_sync (
    .clk      (clk_core),
    .data_in  (config_request),
    .data_out (config_request_core)
  );

  synchronizer u_config_ack_sync (
    .clk      (clk_apb),
    .data_in  (config_ack),
    .data_out (config_ack_apb)
  );

  synchronizer u_core_request_sync (
    .clk      (clk_core),
    .data_in  (core_request),
    .data_out (core_request_core)
  );

  synchronizer u_core_ack_sync (
    .clk      (clk_apb),
    .data_in  (core_ack),
    .data_out (core_ack_apb)
  );

  for (genvar e = 0; e < 3; e++) begin : g_event_sync
    synchronizer u_event_sync (
      .clk      (clk_apb),
      .data_in  (event_toggle[e]),
      .data_out (event_toggle_apb[e])
    );
  end

  // apb registers
  logic        control_table_loaded;
  logic [2:0]  control_average_weight;
  logic [15:0] notch_threshold_apb;
  logic [15:0] spur_threshold_apb;
  logic [15:0] backoff_reference_apb;
  logic [2:0]  spur_age_limit_apb;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [12:0] mem_select;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  // transfers held across the crossing
  logic [1:0]  core_kind;
  logic [3:0]  core_index;
  logic [63:0] response_data;
  logic        response_error;

  // apb transfer decode
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_CONFIG,
    BUS_CORE_QUEUE,
    BUS_CORE_WAIT
  } bus_state_t;

  bus_state_t  bus_state;
  logic        taken;
  logic        transfer;
  logic [9:0]  word;
  logic        config_register;
  logic        apb_register;
  logic        core_register;
  logic        mem_command;
  logic        mem_command_valid;
  logic [31:0] read_value;
  logic        config_pending;
  logic        config_send_needed;
  logic        config_write;
  logic        config_send;
  logic        core_target;
  logic        core_issue;
  logic        core_answered;
  logic [2:0]  event_arrived;

  // an access phase whose setup was missed in reset counts as a new transfer
  assign transfer = psel & ~(penable & taken);
  assign word = paddr[11:2];

  assign config_register = word >= 10'h001 && word <= 10'h005;
  assign core_register = word >= 10'h040 && word <= 10'h048;
  assign mem_command = word == 10'h083;
  assign mem_command_valid = (pwdata == 32'd1 || pwdata == 32'd2) && mem_select[12:8] < 5'd22;

  always_comb begin
    apb_register = 1'b1;
    read_value = 32'd0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {25'd0, control_average_weight, 3'd0, control_table_loaded};
      10'h002: read_value = {16'd0, notch_threshold_apb};
      10'h003: read_value = {16'd0, spur_threshold_apb};
      10'h004: read_value = {16'd0, backoff_reference_apb};
      10'h005: read_value = {29'd0, spur_age_limit_apb};
      10'h006: read_value = {29'd0, irq_enable};
      10'h007: read_value = {29'd0, irq_status};
      10'h080: read_value = {19'd0, mem_select};
      10'h081: read_value = mem_wdata[31:0];
      10'h082: read_value = mem_wdata[63:32];
      10'h083: read_value = 32'd0;
      10'h084: read_value = mem_rdata[31:0];
      10'h085: read_value = mem_rdata[63:32];
      default: apb_register = 1'b0;
    endcase
  end

  assign config_pending = ~link_rst_apb & (config_request ^ config_ack_apb);
  assign config_write = (bus_state == BUS_CONFIG || (bus_state == BUS_IDLE && transfer && pwrite && config_register)) && !config_pending;
  assign config_send = ~link_rst_apb & config_send_needed & ~config_pending & ~config_write;
  assign core_target = transfer && ((!pwrite && core_register) || (pwrite && mem_command && mem_command_valid));
  assign core_issue = (bus_state == BUS_CORE_QUEUE || (bus_state == BUS_IDLE && core_target)) && !link_rst_apb && !config_pending && !config_send_needed;
  assign core_answered = core_request == core_ack_apb;
  assign event_arrived = (event_toggle_apb ^ event_seen) & {3{~link_rst_apb}};

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      bus_state <= BUS_IDLE;
      taken <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      control_table_loaded <= 1'b0;
      control_average_weight <= 3'd3;
      notch_threshold_apb <= 16'h0D49;
      spur_threshold_apb <= 16'h0D49;
      backoff_reference_apb <= 16'h6000;
      spur_age_limit_apb <= 3'd4;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      irq <= 1'b0;
      mem_select <= 13'd0;
      mem_wdata <= 64'd0;
      mem_rdata <= 64'd0;
      core_kind <= KIND_REGISTER;
      core_index <= 4'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;

      if (bus_state == BUS_IDLE && transfer) begin
        taken <= 1'b1;
      end else if (!penable) begin
        taken <= 1'b0;
      end

      case (bus_state)
        BUS_IDLE: begin
          if (transfer) begin
            if (pwrite && config_register) begin
              if (!config_write) begin
                bus_state <= BUS_CONFIG;
              end
            end else if (core_target) begin
              if (core_reset_apb) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
              end else begin
                if (core_issue) begin
                  bus_state <= BUS_CORE_WAIT;
                end else begin
                  bus_state <= BUS_CORE_QUEUE;
                end
                core_index <= word[3:0];
                if (!pwrite) begin
                  core_kind <= KIND_REGISTER;
                end else if (pwdata == 32'd1) begin
                  core_kind <= KIND_MEM_READ;
                end else begin
                  core_kind <= KIND_MEM_WRITE;
                end
              end
            end else begin
              pready <= 1'b1;
              if (!pwrite) begin
                prdata <= read_value;
                pslverr <= ~apb_register;
              end else begin
                case (word)
                  10'h006: irq_enable <= pwdata[2:0];
                  10'h080: mem_select <= pwdata[12:0];
                  10'h081: mem_wdata[31:0] <= pwdata;
                  10'h082: mem_wdata[63:32] <= pwdata;
                  default: pslverr <= word != 10'h007;
                endcase
              end
            end
          end
        end

        BUS_CONFIG: begin
          if (config_write) begin
            bus_state <= BUS_IDLE;
          end
        end

        BUS_CORE_QUEUE: begin
          if (core_reset_apb) begin
            bus_state <= BUS_IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (core_issue) begin
            bus_state <= BUS_CORE_WAIT;
          end
        end

        default: begin
          if (core_reset_apb) begin
            bus_state <= BUS_IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (core_answered) begin
            bus_state <= BUS_IDLE;
            pready <= 1'b1;
            pslverr <= response_error;
            if (core_kind == KIND_REGISTER) begin
              prdata <= response_data[31:0];
            end else if (core_kind == KIND_MEM_READ && !response_error) begin
              mem_rdata <= response_data;
            end
          end
        end
      endcase

      // configuration, held still while the core copies it
      if (config_write) begin
        pready <= 1'b1;
        case (word)
          10'h001: begin
            control_table_loaded <= pwdata[0];
            control_average_weight <= pwdata[6:4];
          end
          10'h002: notch_threshold_apb <= pwdata[15:0];
          10'h003: spur_threshold_apb <= pwdata[15:0];
          10'h004: backoff_reference_apb <= pwdata[15:0];
          default: spur_age_limit_apb <= pwdata[2:0];
        endcase
      end

      // interrupt status, a new event wins over a clear in the same cycle
      if (bus_state == BUS_IDLE && transfer && pwrite && word == 10'h007) begin
        irq_status <= (irq_status & ~pwdata[2:0]) | event_arrived;
      end else begin
        irq_status <= irq_status | event_arrived;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // apb ends of the handshakes
  always_ff @(posedge clk_apb) begin
    if (link_rst_apb) begin
      config_request <= 1'b0;
      config_send_needed <= 1'b1;
      core_request <= 1'b0;
    end else begin
      if (config_send) begin
        config_request <= ~config_request;
      end
      if (config_write) begin
        config_send_needed <= 1'b1;
      end else if (config_send) begin
        config_send_needed <= 1'b0;
      end
      if (core_issue) begin
        core_request <= ~core_request;
      end
    end
  end

  // the core toggles are at 0 before this end leaves reset, so a toggle that
  // arrives with the release is still seen
  always_ff @(posedge clk_apb) begin
    if (link_rst_apb) begin
      event_seen <= 3'd0;
    end else begin
      event_seen <= event_toggle_apb;
    end
  end

  // core end of the configuration crossing
  logic new_config;

  assign new_config = ~link_rst_core & (config_request_core ^ config_request_seen);

  always_ff @(posedge clk_registers) begin
    config_request_seen <= config_request_core;
  end

  always_ff @(posedge clk_registers) begin
    if (link_rst_core) begin
      config_ack <= 1'b0;
    end else if (new_config) begin
      config_ack <= ~config_ack;
    end
  end

  always_ff @(posedge clk_registers) begin
    if (rst_core) begin
      config_valid <= 1'b0;
      table_loaded <= 1'b0;
      average_weight <= 3'd3;
      notch_threshold <= 16'h0D49;
      spur_threshold <= 16'h0D49;
      backoff_reference <= 16'h6000;
      spur_age_limit <= 3'd4;
    end else if (apb_reset_core) begin
      config_valid <= 1'b0;
    end else if (new_config) begin
      config_valid <= 1'b1;
      table_loaded <= control_table_loaded;
      average_weight <= control_average_weight;
      notch_threshold <= notch_threshold_apb;
      spur_threshold <= spur_threshold_apb;
      backoff_reference <= backoff_reference_apb;
      spur_age_limit <= spur_age_limit_apb;
    end
  end

  // core end of register and memory access
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ISSUE,
    ENGINE_WAIT
  } engine_state_t;

  engine_state_t engine_state;
  logic          new_request;
  logic [31:0]   register_value;
  logic [5:0]    target;
  logic [5:0]    mem_target;
  logic [63:0]   target_data;
  logic          respond;
  logic          respond_error;
  logic [63:0]   respond_data;

  assign new_request = ~link_rst_core & (core_request_core ^ core_request_seen);

  always_ff @(posedge clk_registers) begin
    core_request_seen <= core_request_core;
  end

  always_comb begin
    case (core_index)
      4'd0: register_value = {23'd0, command_waiting, map_band, map_band_valid, clear_busy, config_valid, phase};
      4'd1: register_value = scan_count;
      4'd2: register_value = refused_count;
      4'd3: register_value = discard_count;
      4'd4: register_value = fft_cycles_last;
      4'd5: register_value = fft_cycles_max;
      4'd6: register_value = select_count;
      4'd7: register_value = superseded_count;
      default: register_value = {25'd0, spur_count};
    endcase
  end

  // macros 4c+m sit in chain c, 20 in the twiddle unit, 16 to 19 and 21 in the map store
  always_comb begin
    target = 6'd0;
    if (!mem_select[12]) begin
      target[{1'b0, mem_select[11:10]}] = 1'b1;
    end else if (mem_select[12:8] == 5'd20) begin
      target[4] = 1'b1;
    end else begin
      target[5] = 1'b1;
    end
  end

  always_comb begin
    target_data = 64'd0;
    for (int t = 0; t < 6; t++) begin
      if (mem_target[t]) begin
        target_data = target_data | mem_read_data[t];
      end
    end
  end

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 64'd0;
    if (engine_state == ENGINE_IDLE && new_request) begin
      if (core_kind == KIND_REGISTER) begin
        respond = 1'b1;
        respond_data = {32'd0, register_value};
      end else if (access_blocked || clear_busy) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end
    end else if (engine_state == ENGINE_WAIT && |(mem_done & mem_target)) begin
      respond = 1'b1;
      respond_data = target_data;
    end
  end

  always_ff @(posedge clk_registers) begin
    if (rst_core) begin
      engine_state <= ENGINE_IDLE;
      mem_request <= 6'd0;
      mem_target <= 6'd0;
      mem_write <= 1'b0;
      mem_macro <= 5'd0;
      mem_address <= 8'd0;
      mem_write_data <= 64'd0;
    end else begin
      mem_request <= 6'd0;

      case (engine_state)
        ENGINE_IDLE: begin
          if (new_request && core_kind != KIND_REGISTER && !access_blocked && !clear_busy) begin
            engine_state <= ENGINE_ISSUE;
            mem_target <= target;
            mem_write <= core_kind == KIND_MEM_WRITE;
            mem_macro <= mem_select[12:8];
            mem_address <= mem_select[7:0];
            mem_write_data <= mem_wdata;
          end
        end

        ENGINE_ISSUE: begin
          engine_state <= ENGINE_WAIT;
          mem_request <= mem_target;
        end

        default: begin
          if (respond) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign access_busy = engine_state != ENGINE_IDLE;

  // response and ack change together, and the apb end reads them two
  // synchronizer stages later. A reset of either side turns an open transfer
  // into an error.
  always_ff @(posedge clk_registers) begin
    if (link_rst_core) begin
      core_ack <= 1'b0;
      response_error <= 1'b1;
      response_data <= 64'd0;
    end else if (respond) begin
      core_ack <= ~core_ack;
      response_error <= respond_error;
      response_data <= respond_data;
    end
  end

  // core events, each toggle held at least eight core cycles so that the
  // apb synchronizer samples every level. An event stays waiting while the
  // crossing is held in reset and only the core reset drops it.
  logic [2:0] event_pulse;
  logic [2:0] event_waiting;
  logic [2:0] event_send;
  logic [2:0] event_spacing [3];

  assign event_pulse = {capture_discarded, start_refused, scan_done};

  for (genvar e = 0; e < 3; e++) begin : g_event
    assign event_send[e] = ~link_rst_core & event_waiting[e] & (event_spacing[e] == 3'd0);

    always_ff @(posedge clk_registers) begin
      if (rst_core) begin
        event_waiting[e] <= 1'b0;
      end else if (event_send[e]) begin
        event_waiting[e] <= event_pulse[e];
      end else begin
        event_waiting[e] <= event_waiting[e] | event_pulse[e];
      end
    end

    always_ff @(posedge clk_registers) begin
      if (link_rst_core) begin
        event_toggle[e] <= 1'b0;
        event_spacing[e] <= 3'd0;
      end else if (event_send[e]) begin
        event_toggle[e] <= ~event_toggle[e];
        event_spacing[e] <= 3'd7;
      end else if (event_spacing[e] != 3'd0) begin
        event_spacing[e] <= event_spacing[e] - 3'd1;
      end
    end
  end

  // core-end clock demand
  // The toggle comparisons are taken before the link reset masks them, because
  // the seen flops follow their synchronizers through a reset too.
  logic handshake_pending;
  logic engine_pending;
  logic event_pending;

  assign handshake_pending = (config_request_core ^ config_request_seen) | (core_request_core ^ core_request_seen);
  assign engine_pending = engine_state != ENGINE_IDLE || mem_request != 6'd0;

  always_comb begin
    event_pending = 1'b0;
    for (int e = 0; e < 3; e++) begin
      event_pending = event_pending || event_pulse[e] || event_waiting[e] || event_spacing[e] != 3'd0;
    end
  end

  assign enable_registers = link_rst_core || handshake_pending || engine_pending || event_pending;

endmodule
