`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime HALF_PERIOD = 3.759ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 32;
  // the synchronized resets take up to three edges of their clock, so
  // outputs are judged from the fourth register clock edge of the reset on
  localparam int GRACE = 4;
  localparam int OUTPUTS = 13;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        s_chan_tready;
  logic        m_pix_tvalid;
  logic [15:0] m_pix_tdata;
  logic [2:0]  m_pix_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [7:0]  scan_out;

  // Inputs are idle and the AXI4-Lite master holds bready and rready low,
  // so an unknown flop is not cleared by a handshake before it is seen.
  slsc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_chan_tvalid  (1'b0),
    .s_chan_tready  (s_chan_tready),
    .s_chan_tdata   (64'd0),
    .s_chan_tuser   (4'd0),
    .s_chan_tlast   (1'b0),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tuser    (m_pix_tuser),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks
  // reg_clk rises with every other rising edge of core_clk
  initial begin
    forever begin
      #(HALF_PERIOD);
      reg_clk = ~reg_clk;
      core_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // outputs by name
  string names [OUTPUTS] = '{"s_chan_tready", "m_pix_tvalid", "m_pix_tdata", "m_pix_tuser",
                        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                        "s_axil_arready", "s_axil_rvalid", "s_axil_rdata", "s_axil_rresp",
                        "scan_out"};
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(s_axil_rresp), $isunknown(s_axil_rdata),
            $isunknown(s_axil_rvalid), $isunknown(s_axil_arready), $isunknown(s_axil_bresp),
            $isunknown(s_axil_bvalid), $isunknown(s_axil_wready), $isunknown(s_axil_awready),
            $isunknown(m_pix_tuser), $isunknown(m_pix_tdata), $isunknown(m_pix_tvalid),
            $isunknown(s_chan_tready)};
  endfunction

  // sampled in the middle of each core cycle
  bit judging = 1'b0;
  always @(negedge core_clk) begin
    if (judging) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0) first_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  int failures = 0;
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (GRACE) @(posedge reg_clk);
    judging = 1'b1;
    repeat (RESET_CYCLES - GRACE) @(posedge reg_clk);
    #(HALF_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset released at %t", $realtime);
    repeat (RUN_CYCLES) @(posedge reg_clk);
    #(HALF_PERIOD);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("unknown: %s in %0d samples, first at %t", names[i], unknown_count[i],
                 first_unknown[i]);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("RESET X FAIL: %0d of %0d outputs unknown from reset on", failures, OUTPUTS);
    end else begin
      $display("RESET X PASS: %0d outputs known from reg_clk edge %0d of the reset to cycle %0d after release",
               OUTPUTS, GRACE, RUN_CYCLES);
    end
    $finish;
  end

endmodule
