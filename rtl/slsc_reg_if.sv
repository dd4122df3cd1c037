module slsc_reg_if (
  input  logic        reg_clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        frame_error,
  output logic [2:0]  max_lag,
  output logic        window_16,
  output logic [7:0]  lines_active,
  output logic        status_clear
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] LINES = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;

  logic       write_ready;
  logic       write_valid;
  logic       write_response;
  logic       write_error;
  logic       read_ready;
  logic       read_valid;
  logic [8:0] read_value;
  logic       read_error;
  logic       write_fire;
  logic       read_fire;
  logic [5:0] write_word;
  logic [5:0] read_word;
  logic       write_mapped;
  logic       read_mapped;
  logic       write_ctrl;
  logic       write_lines;
  logic       write_status_clear;
  logic       file_enable;
  logic       file_clk;
  logic [2:0] max_lag_next;
  logic       window_16_next;
  logic [7:0] lines_active_next;
  logic [8:0] read_select;

  // decode
  assign write_word = s_axil_awaddr[7:2];
  assign read_word = s_axil_araddr[7:2];
  assign write_mapped = write_word == CTRL || write_word == LINES || write_word == STATUS;
  assign read_mapped = read_word == CTRL || read_word == LINES || read_word == STATUS;
  assign write_valid = s_axil_awvalid && s_axil_wvalid;
  assign write_fire = write_ready && write_valid;
  assign read_fire = read_ready && s_axil_arvalid;
  assign write_ctrl = write_fire && write_word == CTRL;
  assign write_lines = write_fire && write_word == LINES;
  assign write_status_clear = write_fire && write_word == STATUS && s_axil_wstrb[0] && s_axil_wdata[0];

  // write channel
  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= !write_ready && write_valid && !write_response;
      if (write_fire) begin
        write_response <= 1'b1;
        write_error <= !write_mapped;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // read channel
  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      read_value <= 9'd0;
      read_error <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axil_arvalid && !read_valid;
      if (read_fire) begin
        read_valid <= 1'b1;
        read_value <= read_select;
        read_error <= !read_mapped;
      end else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    read_select = 9'd0;
    case (read_word)
      CTRL: read_select = {window_16, 5'd0, max_lag};
      LINES: read_select = {1'b0, lines_active};
      STATUS: read_select = {8'd0, frame_error};
      default: read_select = 9'd0;
    endcase
  end

  // The handshake outputs are masked by the reset itself so that they fall
  // in the first cycle of the reset, one edge before the flops clear.
  assign s_axil_awready = write_ready && rst_sync_n;
  assign s_axil_wready = write_ready && rst_sync_n;
  assign s_axil_bvalid = write_response && rst_sync_n;
  // OKAY or SLVERR
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_arready = read_ready && rst_sync_n;
  assign s_axil_rvalid = read_valid && rst_sync_n;
  assign s_axil_rdata = {23'd0, read_value};
  assign s_axil_rresp = {read_error, 1'b0};

  // register file
  assign file_enable = !rst_sync_n || write_ctrl || write_lines;

  slsc_clock_gate u_file_gate (
    .clk(reg_clk),
    .enable(file_enable),
    .scan_en(scan_en),
    .gated_clk(file_clk)
  );

  always_comb begin
    max_lag_next = max_lag;
    window_16_next = window_16;
    lines_active_next = lines_active;
    if (!rst_sync_n) begin
      max_lag_next = 3'd6;
      window_16_next = 1'b1;
      lines_active_next = 8'hFF;
    end else begin
      if (write_ctrl && s_axil_wstrb[0]) begin
        max_lag_next = s_axil_wdata[2:0];
      end
      if (write_ctrl && s_axil_wstrb[1]) begin
        window_16_next = s_axil_wdata[8];
      end
      if (write_lines && s_axil_wstrb[0]) begin
        lines_active_next = s_axil_wdata[7:0];
      end
    end
  end

  always_ff @(posedge file_clk) begin
    max_lag <= max_lag_next;
    window_16 <= window_16_next;
    lines_active <= lines_active_next;
  end

  // write of one to frame_error, or the register reset
  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      status_clear <= 1'b1;
    end else begin
      status_clear <= write_status_clear;
    end
  end

endmodule
