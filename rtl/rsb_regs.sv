module rsb_regs
  import rsb_pkg::*;
(
  input  logic                           hclk,
  input  logic                           hresetn,
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           crossing_rst_n,

  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic [31:0]                    ahb_hrdata,

  input  logic [SLICES-1:0]              init_done,
  output logic                           core_up,
  output logic [SLICES-1:0]              slice_enable,
  output logic                           cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  output logic [CFG_DATA_BITS-1:0]       cfg_data,
  output logic [1:0]                     count_select,
  input  logic [SLICES-1:0][15:0]        count_value
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4201;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] SLICE_ENABLE_WORD = 10'h004;
  localparam logic [3:0] WEIGHT_PAGE = 4'h1;
  localparam logic [3:0] COUNT_PAGE = 4'h2;
  localparam logic [CFG_DATA_BITS-1:0] WEIGHT_RESET = 8'h01;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR,
    BUS_ERROR_END,
    BUS_WAIT,
    BUS_REQUEST
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_APPLY,
    CORE_ANSWER,
    CORE_DONE
  } core_state_t;

  function automatic logic is_weight(input logic [9:0] word);
    return word[9:6] == WEIGHT_PAGE && int'(word[5:0]) < QUEUES;
  endfunction

  function automatic logic is_count(input logic [9:0] word);
    return word[9:6] == COUNT_PAGE && !word[5] && word[1:0] != 2'd3;
  endfunction

  function automatic logic is_core(input logic [9:0] word);
    return word == SLICE_ENABLE_WORD || is_weight(word) || is_count(word);
  endfunction

  bus_state_t                        bus_state_q;
  logic                              hreadyout_q;
  logic                              hresp_q;
  logic [31:0]                       hrdata_q;
  logic [9:0]                        phase_word_q;
  logic                              phase_write_q;
  logic                              request_q;
  logic                              acknowledge_sync;
  logic                              core_up_sync;
  logic                              address_phase;
  logic                              handshake_idle;
  logic [31:0]                       local_read;
  logic [9:0]                        cross_word_q;
  logic                              cross_write_q;
  logic [CFG_DATA_BITS-1:0]          cross_data_q;

  core_state_t                       core_state_q;
  logic                              request_sync;
  logic                              acknowledge_q;
  logic                              core_up_q;
  logic [9:0]                        core_word_q;
  logic                              core_write_q;
  logic [CFG_DATA_BITS-1:0]          core_data_q;
  logic [15:0]                       snapshot_q;
  logic [15:0]                       core_read;
  logic                              apply_write;
  logic [SLICES-1:0]                 slice_enable_q;
  logic [QUEUES-1:0][CFG_DATA_BITS-1:0] weight_q;
  logic                              cfg_valid_q;
  logic [CFG_ADDR_BITS-1:0]          cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]          cfg_data_q;

  // synchronizers into hclk
  rsb_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // The core state is followed through an AHB reset too, so STATUS and the first access after
  // hresetn see the core as it is.
  rsb_sync u_core_up_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_up_q),
    .sync_out (core_up_sync)
  );

  // AHB address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign handshake_idle = !request_q && !acknowledge_sync;

  always_comb begin
    case (ahb_haddr[11:2])
      ID_WORD: local_read = ID_VALUE;
      STATUS_WORD: local_read = {30'd0, request_q || acknowledge_sync, !core_up_sync};
      default: local_read = '0;
    endcase
  end

  // Core registers are reached through the request and acknowledge handshake. The bus waits
  // for it, and answers ERROR if the core domain is seen in reset or initializing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state_q <= BUS_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      request_q <= 1'b0;
    end else begin
      case (bus_state_q)
        BUS_IDLE, BUS_ERROR_END: begin
          hresp_q <= 1'b0;
          bus_state_q <= BUS_IDLE;
          if (address_phase) begin
            if (ahb_hsize != 3'd2 || (is_core(ahb_haddr[11:2]) && !core_up_sync)) begin
              bus_state_q <= BUS_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (is_core(ahb_haddr[11:2])) begin
              bus_state_q <= BUS_WAIT;
              hreadyout_q <= 1'b0;
            end else if (!ahb_hwrite) begin
              hrdata_q <= local_read;
            end
          end
        end

        BUS_ERROR: begin
          bus_state_q <= BUS_ERROR_END;
          hreadyout_q <= 1'b1;
        end

        BUS_WAIT: begin
          if (!core_up_sync) begin
            bus_state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
          end else if (handshake_idle) begin
            bus_state_q <= BUS_REQUEST;
            request_q <= 1'b1;
          end
        end

        BUS_REQUEST: begin
          if (acknowledge_sync) begin
            bus_state_q <= BUS_IDLE;
            request_q <= 1'b0;
            hreadyout_q <= 1'b1;
            if (!phase_write_q) begin
              hrdata_q <= {16'd0, snapshot_q};
            end
          end else if (!core_up_sync) begin
            bus_state_q <= BUS_ERROR;
            request_q <= 1'b0;
            hresp_q <= 1'b1;
          end
        end

        default: begin
          bus_state_q <= BUS_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR_END) begin
      if (address_phase) begin
        phase_word_q <= ahb_haddr[11:2];
        phase_write_q <= ahb_hwrite;
      end
    end
  end

  // The crossing registers have no reset and load only while the handshake is idle, so a reset
  // of either domain during a handshake never changes what the other side is reading.
  always_ff @(posedge hclk) begin
    if (bus_state_q == BUS_WAIT && core_up_sync && handshake_idle) begin
      cross_word_q <= phase_word_q;
      cross_write_q <= phase_write_q;
      cross_data_q <= ahb_hwdata[CFG_DATA_BITS-1:0];
    end
  end

  // hreadyout is high and hresp OKAY for as long as hresetn is low, from its first instant
  assign ahb_hreadyout = hreadyout_q || !hresetn;
  assign ahb_hresp = hresp_q && hresetn;
  assign ahb_hrdata = hrdata_q;

  // core side of the crossing
  rsb_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (crossing_rst_n),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= &init_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!crossing_rst_n) begin
      core_state_q <= CORE_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync && core_up_q) begin
            core_state_q <= CORE_APPLY;
          end
        end

        CORE_APPLY: begin
          core_state_q <= CORE_ANSWER;
        end

        CORE_ANSWER: begin
          core_state_q <= CORE_DONE;
          acknowledge_q <= 1'b1;
        end

        default: begin
          if (!request_sync) begin
            core_state_q <= CORE_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state_q == CORE_IDLE && request_sync && core_up_q) begin
      core_word_q <= cross_word_q;
      core_write_q <= cross_write_q;
      core_data_q <= cross_data_q;
    end
  end

  // configuration registers, reset only by the core reset
  assign apply_write = crossing_rst_n && core_state_q == CORE_APPLY && core_write_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_enable_q <= '1;
      weight_q <= {QUEUES{WEIGHT_RESET}};
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= apply_write && is_weight(core_word_q);
      if (apply_write && core_word_q == SLICE_ENABLE_WORD) begin
        slice_enable_q <= core_data_q[SLICES-1:0];
      end
      for (int c = 0; c < QUEUES; c++) begin
        if (apply_write && is_weight(core_word_q) && int'(core_word_q[5:0]) == c) begin
          weight_q[c] <= core_data_q;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply_write && is_weight(core_word_q)) begin
      cfg_addr_q <= core_word_q[CFG_ADDR_BITS-1:0];
      cfg_data_q <= core_data_q;
    end
  end

  // read snapshot, taken in one cycle while the acknowledge is low
  always_comb begin
    core_read = '0;
    if (core_word_q == SLICE_ENABLE_WORD) begin
      core_read = 16'(slice_enable_q);
    end
    for (int c = 0; c < QUEUES; c++) begin
      if (is_weight(core_word_q) && int'(core_word_q[5:0]) == c) begin
        core_read = 16'(weight_q[c]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (is_count(core_word_q) && int'(core_word_q[4:2]) == s) begin
        core_read = count_value[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state_q == CORE_ANSWER) begin
      snapshot_q <= core_read;
    end
  end

  assign core_up = core_up_q;
  assign slice_enable = slice_enable_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign count_select = core_word_q[1:0];

endmodule
