// ----------------------------------------------------------------------------
// axi_regs.sv  AXI4-Lite register bank
// ----------------------------------------------------------------------------

module axi_regs #(
  parameter int LANES = 4
) (
  input  logic             cfg_clk,
  input  logic             rst_port_n,
  input  logic             rst_core_n,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,

  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,

  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,

  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,

  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // clk domain, read directly because the clocks are synchronous
  input  logic [7:0][31:0] counts,
  input  logic [1:0]       window_state,
  input  logic [3:0]       window_id,
  input  logic             window_open,
  input  logic             job_queued,

  output logic [11:0]      cfg_config,
  output logic [11:0]      cfg_thresh
);

  localparam logic [9:0]  WORD_ID     = 10'h000;
  localparam logic [9:0]  WORD_CONFIG = 10'h001;
  localparam logic [9:0]  WORD_THRESH = 10'h002;
  localparam logic [9:0]  WORD_STATUS = 10'h003;

  localparam logic [11:0] CONFIG_RESET = 12'hFFF;
  localparam logic [11:0] THRESH_RESET = 12'h266;
  localparam logic [15:0] REVISION     = 16'h0001;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Byte offsets and the upper data lanes are not used by any register
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:12], s_axi_wstrb[3:2]};

  // --------------------------------------------------------------------------
  // Write address and data holding
  // --------------------------------------------------------------------------

  logic        aw_take;
  logic        w_take;
  logic        perform;
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic [9:0]  aw_word;
  logic [11:0] w_data;
  logic [1:0]  w_strb;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;

  // A reset pulse sampled at a single edge frees the handshake flops one edge
  // before the core flops clear. Gating with rst_core_n keeps the dropped
  // write from being answered.
  assign perform = aw_full & w_full & rst_core_n;

  assign aw_full_next = ~perform & (aw_full | aw_take);
  assign w_full_next  = ~perform & (w_full | w_take);
  assign bvalid_next  = perform | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_core_n) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata[11:0];
      w_strb <= s_axi_wstrb[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------

  logic [11:0] write_mask;
  logic        write_known;

  assign write_mask  = {{4{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_known = (aw_word[9:2] == 8'd0) | (aw_word[9:3] == 7'd1);

  always_ff @(posedge cfg_clk) begin
    if (!rst_core_n) begin
      cfg_config <= CONFIG_RESET;
      cfg_thresh <= THRESH_RESET;
    end else if (perform) begin
      if (aw_word == WORD_CONFIG) begin
        cfg_config <= (cfg_config & ~write_mask) | (w_data & write_mask);
      end
      if (aw_word == WORD_THRESH) begin
        cfg_thresh <= (cfg_thresh & ~write_mask) | (w_data & write_mask);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (!rst_port_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_full_next & ~bvalid_next;
      s_axi_wready  <= ~w_full_next & ~bvalid_next;
      if (perform) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_core_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (perform) begin
      s_axi_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic [9:0]  ar_word;
  logic        counter_word;
  logic [2:0]  counter_index;
  logic [31:0] read_data;
  logic        read_known;

  assign ar_word       = s_axi_araddr[11:2];
  assign counter_word  = s_axi_araddr[11:5] == 7'd1;
  assign counter_index = s_axi_araddr[4:2];

  always_comb begin
    read_data  = 32'd0;
    read_known = 1'b1;
    case (ar_word)
      WORD_ID:     read_data = {REVISION, 8'd0, 8'(LANES)};
      WORD_CONFIG: read_data = {20'd0, cfg_config};
      WORD_THRESH: read_data = {20'd0, cfg_thresh};
      WORD_STATUS: read_data = {22'd0, job_queued, window_open, window_id, 2'd0, window_state};
      default: begin
        if (counter_word) begin
          read_data = counts[counter_index];
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------

  logic ar_take;
  logic rvalid_next;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_take | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_port_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= ~rvalid_next;
      if (ar_take) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_core_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else if (ar_take) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
