`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 20ns;
  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int MAX_CYCLES = 8192;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: one scan clock on both clock ports, resets released
  slsc dut (
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .reg_clk        (scan_clk),
    .reg_rst_n      (1'b1),
    .s_chan_tvalid  (1'b0),
    .s_chan_tready  (),
    .s_chan_tdata   (64'd0),
    .s_chan_tuser   (4'd0),
    .s_chan_tlast   (1'b0),
    .m_pix_tvalid   (),
    .m_pix_tdata    (),
    .m_pix_tuser    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each chain gets a marker of 1101, its own number and a 0, then 0011
  // repeated. The number catches a chain that comes out at another port.
  function automatic logic stream(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 3'(chain), 1'b0};
    if (cycle < MARKER_BITS) return marker[MARKER_BITS - 1 - cycle];
    return ((cycle - MARKER_BITS) % 4) >= 2;
  endfunction

  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int failures = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles=N up to %0d is needed", MAX_CYCLES);
    end

    // seen[n] is scan_out after n rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      #(HALF_PERIOD / 2);
      seen[cycle] = scan_out;
      #(HALF_PERIOD / 2);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end

    // The flops start unknown, so a chain's length is the first cycle in
    // which its output is known. From there on it must repeat the stream.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = -1;
      wrong = 0;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) length = cycle;
      end
      if (length >= 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== stream(chain, cycle - length)) wrong++;
        end
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length,
               length < 0 ? 0 : cycles - length, wrong);
      if (length < 0 || wrong > 0 || cycles - length < 2 * MARKER_BITS) failures++;
    end
    if (failures > 0) $error("%0d chains did not shift the stream", failures);
    $finish;
  end

endmodule
