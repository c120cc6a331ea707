// AHB-Lite slave with the shell register file.
module rbn_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        bus_rst_n,     // hresetn itself, for the address phase

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Register bridge
  output logic        access_valid,
  output logic        access_write,
  output logic [8:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        ready_synced,

  // Sequencer
  output logic        power_on,
  output logic [15:0] timeout,
  input  logic [2:0]  state,
  input  logic        core_on,
  input  logic        ack_synced,
  input  logic        sib_open_synced,
  input  logic        lost,
  input  logic        timed_out
);

  localparam logic [31:0] ID_VALUE = 32'h52424E01;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SHELL  = 3'd1;
  localparam logic [2:0] CORE   = 3'd2;
  localparam logic [2:0] ERROR1 = 3'd3;
  localparam logic [2:0] ERROR2 = 3'd4;

  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CTRL    = 10'h001;
  localparam logic [9:0] ADDR_STATUS  = 10'h002;
  localparam logic [9:0] ADDR_ERROR   = 10'h003;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h004;

  // ADDRESS PHASE
  // A master that leaves hresetn with this slave can start a transfer at the first
  // hclk edge after it sees the release, an edge before u_hclk_reset_sync lets the
  // shell go. The address phase registers therefore leave reset with hresetn itself,
  // which is safe because the bus is idle around the release, and a data phase waits
  // (OKAY with hreadyout low) until the shell registers have left reset too.
  logic [2:0] phase;
  logic [9:0] word;          // word address of the data phase
  logic       write;
  logic       refused;       // core access refused in the address phase
  logic       transfer;
  logic       malformed;
  logic       start_refused;

  assign transfer      = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign malformed     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign start_refused = transfer & !malformed & ahb_haddr[11] & !ready_synced;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      phase   <= IDLE;
      word    <= '0;
      write   <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (ahb_hreadyout) begin
        if (transfer) begin
          word  <= ahb_haddr[11:2];
          write <= ahb_hwrite;
        end
        refused <= start_refused;
        if (!transfer) begin
          phase <= IDLE;
        end else if (malformed | start_refused) begin
          phase <= ERROR1;
        end else if (ahb_haddr[11]) begin
          phase <= CORE;
        end else begin
          phase <= SHELL;
        end
      end else if (rst_n && (phase == ERROR1 || access_error)) begin
        phase <= ERROR2;
      end
    end
  end

  // RESPONSE
  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    if (!rst_n && phase != IDLE) begin
      ahb_hreadyout = 1'b0;
    end else case (phase)
      CORE: begin
        ahb_hreadyout = access_done;
        ahb_hresp     = access_error;
      end
      ERROR1: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp     = 1'b1;
      end
      ERROR2: begin
        ahb_hresp     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_valid = (phase == CORE);
  assign access_write = write;
  assign access_addr  = word[8:0];
  assign access_wdata = ahb_hwdata;

  // SHELL REGISTERS
  logic       shell_write;
  logic       error_power_lost;
  logic       error_timeout;
  logic       error_bridge;
  logic       error_core_lost;
  logic       ready_last;
  logic [3:0] error_clear;

  assign shell_write = (phase == SHELL) & write;
  assign error_clear = (shell_write && word == ADDR_ERROR) ? ahb_hwdata[3:0] : 4'd0;

  // PWR_ON drops by itself on a timeout or a power loss, so the supply is not
  // requested again until software asks for it.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      power_on <= 1'b0;
      timeout  <= 16'hFFFF;
    end else begin
      if (lost | timed_out) begin
        power_on <= 1'b0;
      end else if (shell_write && word == ADDR_CTRL) begin
        power_on <= ahb_hwdata[0];
      end
      if (shell_write && word == ADDR_TIMEOUT) begin
        timeout <= ahb_hwdata[15:0];
      end
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      error_power_lost <= 1'b0;
      error_timeout    <= 1'b0;
      error_bridge     <= 1'b0;
      error_core_lost  <= 1'b0;
      ready_last       <= 1'b0;
    end else begin
      ready_last <= ready_synced;

      if (lost) begin
        error_power_lost <= 1'b1;
      end else if (error_clear[0]) begin
        error_power_lost <= 1'b0;
      end

      if (timed_out) begin
        error_timeout <= 1'b1;
      end else if (error_clear[1]) begin
        error_timeout <= 1'b0;
      end

      if (access_error | (phase == ERROR1 & refused)) begin
        error_bridge <= 1'b1;
      end else if (error_clear[2]) begin
        error_bridge <= 1'b0;
      end

      if (ready_last & !ready_synced & core_on) begin
        error_core_lost <= 1'b1;
      end else if (error_clear[3]) begin
        error_core_lost <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [31:0] shell_rdata;

  always_comb begin
    case (word)
      ADDR_ID:      shell_rdata = ID_VALUE;
      ADDR_CTRL:    shell_rdata = {31'd0, power_on};
      ADDR_STATUS:  shell_rdata = {24'd0, ack_synced, sib_open_synced, ready_synced, core_on, 1'b0, state};
      ADDR_ERROR:   shell_rdata = {28'd0, error_core_lost, error_bridge, error_timeout, error_power_lost};
      ADDR_TIMEOUT: shell_rdata = {16'd0, timeout};
      default:      shell_rdata = 32'd0;
    endcase
  end

  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase == SHELL && !write) begin
      ahb_hrdata = shell_rdata;
    end else if (phase == CORE && access_done) begin
      ahb_hrdata = access_rdata;
    end
  end

endmodule
