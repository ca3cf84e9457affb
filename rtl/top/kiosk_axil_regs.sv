module kiosk_axil_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_phase,
  input  logic        delivered_event,
  input  logic        failure_event,
  input  logic        minsum_event,
  input  logic        framing_event,

  input  logic        axi_clk,
  input  logic        axi_reset,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic [3:0]  config_bf_iterations,
  output logic [2:0]  config_ms_iterations
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_CODEWORDS = 12'h010;
  localparam logic [11:0] ADDRESS_FAILURES = 12'h014;
  localparam logic [11:0] ADDRESS_MINSUM = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMING = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4B4C4450;
  localparam logic [6:0] CONFIG_RESET = 7'h48;
  localparam int EVENTS = 4;

  // core side
  // core_phase is high in the core cycle after an AXI rising edge, and the registers read by
  // the AXI side change only at the end of such a cycle, so each value is seen once and
  // simulation matches the cells
  logic [EVENTS-1:0]      events;
  logic [EVENTS-1:0]      pending_q;
  logic [EVENTS-1:0][1:0] hold_q;
  logic                   framing_error_q;
  logic [1:0]             status_q;
  logic                   clear_ack_q;
  logic                   clear_request_q;

  assign events = {framing_event, minsum_event, failure_event, delivered_event};

  always_ff @(posedge clk) begin
    if (core_phase) begin
      for (int e = 0; e < EVENTS; e++) begin
        hold_q[e] <= {1'b0, pending_q[e]} + {1'b0, events[e]};
      end
      status_q <= {core_reset, framing_error_q};
    end else begin
      pending_q <= events;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_error_q <= 1'b0;
      clear_ack_q <= 1'b0;
    end else begin
      if (framing_event) begin
        framing_error_q <= 1'b1;
      end else if (core_phase && clear_request_q) begin
        framing_error_q <= 1'b0;
      end
      if (core_phase) begin
        clear_ack_q <= clear_request_q;
      end
    end
  end

  // write channel, address and data taken together
  logic        write_ready_q;
  logic        bvalid_q;
  logic        write_accept;
  logic        write_enable;
  logic        status_clear;
  logic        counter_clear;
  logic [6:0]  config_q;

  assign write_accept = write_ready_q && s_axil_awvalid && s_axil_wvalid;
  assign write_enable = write_accept && s_axil_wstrb[0];
  assign status_clear = write_enable && s_axil_awaddr == ADDRESS_STATUS && s_axil_wdata[0];
  assign counter_clear = write_enable && s_axil_awaddr == ADDRESS_COUNTER_CLEAR && s_axil_wdata[0];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready_q <= 1'b0;
      clear_request_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else if (write_ready_q) begin
      write_ready_q <= 1'b0;
      if (status_clear) begin
        clear_request_q <= 1'b1;
      end else if (write_accept) begin
        bvalid_q <= 1'b1;
      end
    end else if (clear_request_q) begin
      if (clear_ack_q) begin
        clear_request_q <= 1'b0;
        bvalid_q <= 1'b1;
      end
    end else if (bvalid_q) begin
      if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end else if (s_axil_awvalid && s_axil_wvalid) begin
      write_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      config_q <= CONFIG_RESET;
    end else if (write_enable && s_axil_awaddr == ADDRESS_CONFIG) begin
      config_q <= s_axil_wdata[6:0];
    end
  end

  // counters, behind a register that takes the core's sums
  logic [EVENTS-1:0][1:0]  increment_q;
  logic [EVENTS-1:0][31:0] counter_q;

  always_ff @(posedge axi_clk) begin
    increment_q <= hold_q;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || counter_clear) begin
      counter_q <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        counter_q[e] <= counter_q[e] + 32'(increment_q[e]);
      end
    end
  end

  // read channel
  logic        read_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = {25'd0, config_q};
      ADDRESS_STATUS: read_value = {30'd0, status_q};
      ADDRESS_CODEWORDS: read_value = counter_q[0];
      ADDRESS_FAILURES: read_value = counter_q[1];
      ADDRESS_MINSUM: read_value = counter_q[2];
      ADDRESS_FRAMING: read_value = counter_q[3];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (read_ready_q) begin
      read_ready_q <= 1'b0;
      rvalid_q <= s_axil_arvalid;
    end else if (rvalid_q) begin
      if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end else if (s_axil_arvalid) begin
      read_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_ready_q) begin
      rdata_q <= read_value;
    end
  end

  // outputs, forced low from the first cycle of an AXI reset
  assign s_axil_awready = write_ready_q && !axi_reset;
  assign s_axil_wready = write_ready_q && !axi_reset;
  assign s_axil_bvalid = bvalid_q && !axi_reset;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready_q && !axi_reset;
  assign s_axil_rvalid = rvalid_q && !axi_reset;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;

  assign config_bf_iterations = config_q[3:0];
  assign config_ms_iterations = config_q[6:4];

  logic unused_inputs;

  assign unused_inputs = ^{s_axil_awprot, s_axil_arprot, s_axil_wdata[31:7], s_axil_wstrb[3:1]};

endmodule
