// AHB-Lite register slave on hclk
// The configuration is held here in hclk flops. A write of CONTROL and a read
// of a core-side register go to the core as a toggle request and wait for the
// toggle acknowledge; a read then takes the core's holding register, which is
// stable once the acknowledge has been synchronized. Every transfer gets at
// least one wait state, so write data is checked before the response.
module are_ahb_slave #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         hclk,
  input  logic                         ahb_reset,
  input  logic                         core_reset_ahb,

  input  logic                         ahb_hsel,
  input  logic [11:2]                  ahb_haddr,
  input  logic                         ahb_transfer,
  input  logic                         ahb_hwrite,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  output logic [15:0]                  config_worker_id,
  output logic [15:0]                  config_agg_base,
  output logic [15:0]                  config_retry_timeout,
  output logic [3:0]                   config_retry_limit,
  output logic [3:0]                   config_batch,
  output logic [3:0]                   config_watermark,
  output logic [8*UNITS_PER_SLICE-1:0] config_unit_enable,

  output logic                         request_toggle,
  output logic                         command_control,
  output logic                         command_enable,
  output logic [5:0]                   command_word,
  input  logic                         acknowledge,
  input  logic [31:0]                  hold_word,
  input  logic                         engine_idle
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;
  localparam int BLOCKS = 128 / UNITS_PER_SLICE;

  // Word addresses
  localparam logic [9:0] CAPABILITY = 10'd0;
  localparam logic [9:0] CONTROL = 10'd1;
  localparam logic [9:0] STATUS = 10'd2;
  localparam logic [9:0] WORKER_ID = 10'd4;
  localparam logic [9:0] AGG_BASE = 10'd5;
  localparam logic [9:0] RETRY_TIMEOUT = 10'd6;
  localparam logic [9:0] RETRY_LIMIT = 10'd7;
  localparam logic [9:0] BATCH = 10'd8;
  localparam logic [9:0] WATERMARK = 10'd9;
  localparam logic [9:0] UNIT_ENABLE = 10'd16;
  localparam logic [9:0] DONE = 10'd32;
  localparam logic [9:0] RETRANSMITS = 10'd50;

  localparam logic [31:0] CAPABILITY_VALUE = {8'd8, 8'd32, 8'(BLOCKS), 8'(UNITS_PER_SLICE)};

  typedef enum logic [2:0] {
    IDLE,
    ACCEPTED,
    ERROR_FIRST,
    ERROR_SECOND,
    REQUEST,
    WAIT
  } state_t;

  state_t      state;
  logic        pending_age;
  logic [9:0]  address;
  logic        write;
  logic        control_enable;
  logic        core_reset_seen;
  logic        core_reset_last;
  logic        acknowledge_sync;
  logic        idle_sync;
  logic        address_phase;
  logic        handshake_free;
  logic [31:0] local_word;
  logic [31:0] core_default;
  logic [31:0] core_word;
  logic [255:0] enable_words;
  logic        config_write_legal;
  logic        clear_core_reset_seen;

  // Address phase
  assign address_phase = ahb_hsel && ahb_transfer && ahb_hready;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
    end
  end

  // Core levels into hclk
  // Neither synchronizer is reset: the acknowledge must show the core's true
  // toggle after an AHB reset, and the idle level must be valid in the first
  // cycles after one.
  are_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  are_sync u_idle_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (engine_idle),
    .data_out (idle_sync)
  );

  assign handshake_free = acknowledge_sync == request_toggle;

  // Register decode
  function automatic logic is_config(input logic [9:0] word);
    is_config = (word >= WORKER_ID && word <= WATERMARK) || (word >= UNIT_ENABLE && word < UNIT_ENABLE + 10'd8);
  endfunction

  function automatic logic is_core(input logic [9:0] word);
    is_core = word == STATUS || (word >= DONE && word <= RETRANSMITS);
  endfunction

  function automatic logic is_read_only(input logic [9:0] word);
    is_read_only = word == CAPABILITY || (word >= DONE && word <= RETRANSMITS);
  endfunction

  always_comb begin
    enable_words = '0;
    enable_words[UNITS-1:0] = config_unit_enable;
  end

  always_comb begin
    local_word = '0;
    case (address)
      CAPABILITY: local_word = CAPABILITY_VALUE;
      CONTROL: local_word[0] = control_enable;
      WORKER_ID: local_word[15:0] = config_worker_id;
      AGG_BASE: local_word[15:0] = config_agg_base;
      RETRY_TIMEOUT: local_word[15:0] = config_retry_timeout;
      RETRY_LIMIT: local_word[3:0] = config_retry_limit;
      BATCH: local_word[3:0] = config_batch;
      WATERMARK: local_word[3:0] = config_watermark;
      default: begin
        if (address >= UNIT_ENABLE && address < UNIT_ENABLE + 10'd8) begin
          local_word = enable_words[32*address[2:0] +: 32];
        end
      end
    endcase
  end

  // A read of a core-side register while the core is in reset answers at once
  always_comb begin
    core_default = '0;
    if (address == STATUS) begin
      core_default[8] = core_reset_seen;
    end
  end

  always_comb begin
    core_word = hold_word;
    if (address == STATUS) begin
      core_word = {23'd0, core_reset_seen, 4'd0, hold_word[3:0]};
    end
  end

  // Configuration write check
  always_comb begin
    config_write_legal = idle_sync;
    if (address == BATCH) begin
      if (ahb_hwdata[3:0] < 4'd1 || ahb_hwdata[3:0] > 4'(BLOCKS - 1)) begin
        config_write_legal = 1'b0;
      end
    end
    if (address == WATERMARK) begin
      if (ahb_hwdata[3:0] < 4'd2 || ahb_hwdata[3:0] > 4'(BLOCKS)) begin
        config_write_legal = 1'b0;
      end
    end
  end

  // Transfer state
  // A transfer accepted while the synchronized reset is still asserted but
  // hresetn has already risen is held with hreadyout low and served once the
  // reset ends. Such a capture is held for one reset edge at most, because
  // the release takes two edges; a longer hold means a real reset and is let go.
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      if (address_phase) begin
        state <= ACCEPTED;
        ahb_hreadyout <= 1'b0;
        pending_age <= 1'b0;
      end else if (state == ACCEPTED && !ahb_hreadyout && !pending_age) begin
        pending_age <= 1'b1;
      end else begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      pending_age <= 1'b1;
      case (state)
        ACCEPTED: begin
          ahb_hrdata <= '0;
          if (write) begin
            if (is_read_only(address) || (is_config(address) && !config_write_legal)) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (address == CONTROL && !core_reset_ahb) begin
              state <= REQUEST;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (is_core(address) && !core_reset_ahb) begin
            state <= REQUEST;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= is_core(address) ? core_default : local_word;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        REQUEST: begin
          if (core_reset_ahb) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= write ? '0 : core_default;
          end else if (handshake_free) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (handshake_free) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= write ? '0 : core_word;
          end else if (core_reset_ahb) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= write ? '0 : core_default;
          end
        end

        // IDLE and the second cycle of an ERROR response
        default: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state <= ACCEPTED;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // Request to the core
  // The command fields change only while no request is outstanding, so the
  // core always samples a settled word.
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      request_toggle <= 1'b0;
      command_control <= 1'b0;
      command_enable <= 1'b0;
      command_word <= '0;
    end else if (state == REQUEST && !core_reset_ahb && handshake_free) begin
      request_toggle <= !request_toggle;
      command_control <= write;
      command_enable <= ahb_hwdata[0];
      command_word <= address[5:0];
    end
  end

  // Configuration and control registers
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      control_enable <= 1'b0;
      config_worker_id <= '0;
      config_agg_base <= '0;
      config_retry_timeout <= 16'd1024;
      config_retry_limit <= 4'd7;
      config_batch <= 4'd4;
      config_watermark <= 4'd4;
      config_unit_enable <= '1;
    end else if (state == ACCEPTED && write) begin
      if (address == CONTROL) begin
        control_enable <= ahb_hwdata[0];
      end
      if (config_write_legal) begin
        case (address)
          WORKER_ID: config_worker_id <= ahb_hwdata[15:0];
          AGG_BASE: config_agg_base <= ahb_hwdata[15:0];
          RETRY_TIMEOUT: config_retry_timeout <= ahb_hwdata[15:0];
          RETRY_LIMIT: config_retry_limit <= ahb_hwdata[3:0];
          BATCH: config_batch <= ahb_hwdata[3:0];
          WATERMARK: config_watermark <= ahb_hwdata[3:0];
          default: begin
            for (int u = 0; u < UNITS; u++) begin
              if (address == UNIT_ENABLE + 10'(u / 32)) begin
                config_unit_enable[u] <= ahb_hwdata[u%32];
              end
            end
          end
        endcase
      end
    end
  end

  // Sticky core reset flag
  // Only the rise of the core reset sets it, so a power-on reset of both
  // domains leaves it clear whichever ends first. A new core reset wins over
  // a write of 1 in the same cycle.
  assign clear_core_reset_seen = state == ACCEPTED && write && address == STATUS && ahb_hwdata[8];

  always_ff @(posedge hclk) begin
    core_reset_last <= core_reset_ahb;
    if (ahb_reset) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset_ahb && !core_reset_last) begin
      core_reset_seen <= 1'b1;
    end else if (clear_core_reset_seen) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
