module slsc #(
  parameter int LANES = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        s_chan_tvalid,
  output logic        s_chan_tready,
  input  logic [63:0] s_chan_tdata,
  input  logic [3:0]  s_chan_tuser,
  input  logic        s_chan_tlast,
  output logic        m_pix_tvalid,
  output logic [15:0] m_pix_tdata,
  output logic [2:0]  m_pix_tuser,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic               rst_n;
  logic               core_rst_sync_n;
  logic               reg_rst_sync_n;
  logic [2:0]         max_lag;
  logic               window_16;
  logic [7:0]         lines_active;
  logic               frame_error;
  logic               frame_error_set;
  logic               status_clear;
  logic               fetch_request;
  logic               fetched;
  logic               row_ready;
  logic [2:0]         ready_line;
  logic               ready_first;
  logic [3:0]         ready_slot;
  logic               ready_departing;
  logic [255:0]       row_data;
  logic [255:0]       departing_data;
  logic               start;
  logic [4:0]         start_delay;
  logic               next_running;
  logic [4:0]         next_step;
  logic               running;
  logic [4:0]         step;
  logic [2:0]         row_line;
  logic               row_first;
  logic [3:0]         row_slot;
  logic [2:0]         row_max_lag;
  logic [255:0]       new_row;
  logic [255:0]       departing_row;
  logic               sum_valid;
  logic [4:0]         sum_step;
  logic [LANES*24-1:0] lane_sum;
  logic               energy_valid;
  logic [4:0]         energy_step;
  logic [18:0]        energy;
  logic [5:0]         pair_valid;
  logic [29:0]        pair_step;
  logic [119:0]       pair_sum;
  logic               row_tag_valid;
  logic [2:0]         row_tag_line;
  logic [2:0]         row_tag_max_lag;
  logic               recip_valid;
  logic [4:0]         recip_step;
  logic [15:0]        recip_mantissa;
  logic [3:0]         recip_exponent;
  logic [95:0]        lag_mant_i;
  logic [23:0]        lag_exp_i;
  logic [95:0]        lag_mant_j;
  logic [23:0]        lag_exp_j;
  logic [5:0]         mean_valid;
  logic [125:0]       mean;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  slsc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .rst_sync_n(core_rst_sync_n)
  );

  slsc_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(),
    .rst_sync_n(reg_rst_sync_n)
  );

  // registers
  slsc_reg_if u_reg_if (
    .reg_clk(reg_clk),
    .rst_sync_n(reg_rst_sync_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .frame_error(frame_error),
    .max_lag(max_lag),
    .window_16(window_16),
    .lines_active(lines_active),
    .status_clear(status_clear)
  );

  slsc_status u_status (
    .core_clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .frame_error_set(frame_error_set),
    .status_clear(status_clear),
    .frame_error(frame_error)
  );

  // channel stream and line state
  slsc_input u_input (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_chan_tvalid(s_chan_tvalid),
    .s_chan_tready(s_chan_tready),
    .s_chan_tdata(s_chan_tdata),
    .s_chan_tuser(s_chan_tuser),
    .s_chan_tlast(s_chan_tlast),
    .window_16(window_16),
    .lines_active(lines_active),
    .start_delay(start_delay),
    .start(start),
    .fetch_request(fetch_request),
    .row_ready(row_ready),
    .row_line(ready_line),
    .row_first(ready_first),
    .row_slot(ready_slot),
    .row_departing(ready_departing),
    .row_data(row_data),
    .frame_error_set(frame_error_set)
  );

  // window ring and prefetch
  slsc_window u_window (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch_request(fetch_request),
    .fetch_line(ready_line),
    .fetch_slot(ready_slot),
    .fetched(fetched),
    .running(running),
    .step(step),
    .row_line(row_line),
    .row_slot(row_slot),
    .new_row(new_row),
    .departing_data(departing_data)
  );

  // sequencer
  slsc_sched u_sched (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .row_ready(row_ready),
    .row_fetched(fetched),
    .ready_line(ready_line),
    .ready_first(ready_first),
    .ready_slot(ready_slot),
    .max_lag(max_lag),
    .start(start),
    .start_delay(start_delay),
    .next_running(next_running),
    .next_step(next_step),
    .running(running),
    .step(step),
    .row_line(row_line),
    .row_first(row_first),
    .row_slot(row_slot),
    .row_max_lag(row_max_lag),
    .sum_valid(sum_valid),
    .sum_step(sum_step)
  );

  // row registers
  slsc_rows u_rows (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .start(start),
    .departing_valid(ready_departing),
    .new_data(row_data),
    .departing_data(departing_data),
    .new_row(new_row),
    .departing_row(departing_row)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slsc_lane #(
      .LANE(lane),
      .LANES(LANES)
    ) u_lane (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .next_running(next_running),
      .next_step(next_step),
      .row_line(row_line),
      .row_first(row_first),
      .new_row(new_row),
      .departing_row(departing_row),
      .lane_sum(lane_sum[lane*24 +: 24])
    );
  end

  // normalizer
  slsc_pair_buffer #(
    .LANES(LANES)
  ) u_pair_buffer (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_step(sum_step),
    .lane_sum(lane_sum),
    .row_line(row_line),
    .row_max_lag(row_max_lag),
    .energy_valid(energy_valid),
    .energy_step(energy_step),
    .energy(energy),
    .pair_valid(pair_valid),
    .pair_step(pair_step),
    .pair_sum(pair_sum),
    .row_tag_valid(row_tag_valid),
    .row_tag_line(row_tag_line),
    .row_tag_max_lag(row_tag_max_lag)
  );

  slsc_rsqrt u_rsqrt (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .energy_valid(energy_valid),
    .energy_step(energy_step),
    .energy(energy),
    .recip_valid(recip_valid),
    .recip_step(recip_step),
    .recip_mantissa(recip_mantissa),
    .recip_exponent(recip_exponent)
  );

  slsc_recip u_recip (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .recip_valid(recip_valid),
    .recip_step(recip_step),
    .recip_mantissa(recip_mantissa),
    .recip_exponent(recip_exponent),
    .pair_valid(pair_valid),
    .pair_step(pair_step),
    .lag_mant_i(lag_mant_i),
    .lag_exp_i(lag_exp_i),
    .lag_mant_j(lag_mant_j),
    .lag_exp_j(lag_exp_j)
  );

  // lag units
  slsc_lag_unit #(
    .LAG(1)
  ) u_lag1 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[0]),
    .pair_step(pair_step[0 +: 5]),
    .pair_sum(pair_sum[0 +: 20]),
    .mant_i(lag_mant_i[0 +: 16]),
    .exp_i(lag_exp_i[0 +: 4]),
    .mant_j(lag_mant_j[0 +: 16]),
    .exp_j(lag_exp_j[0 +: 4]),
    .mean_valid(mean_valid[0]),
    .mean(mean[0 +: 21])
  );

  slsc_lag_unit #(
    .LAG(2)
  ) u_lag2 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[1]),
    .pair_step(pair_step[5 +: 5]),
    .pair_sum(pair_sum[20 +: 20]),
    .mant_i(lag_mant_i[16 +: 16]),
    .exp_i(lag_exp_i[4 +: 4]),
    .mant_j(lag_mant_j[16 +: 16]),
    .exp_j(lag_exp_j[4 +: 4]),
    .mean_valid(mean_valid[1]),
    .mean(mean[21 +: 21])
  );

  slsc_lag_unit #(
    .LAG(3)
  ) u_lag3 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[2]),
    .pair_step(pair_step[10 +: 5]),
    .pair_sum(pair_sum[40 +: 20]),
    .mant_i(lag_mant_i[32 +: 16]),
    .exp_i(lag_exp_i[8 +: 4]),
    .mant_j(lag_mant_j[32 +: 16]),
    .exp_j(lag_exp_j[8 +: 4]),
    .mean_valid(mean_valid[2]),
    .mean(mean[42 +: 21])
  );

  slsc_lag_unit #(
    .LAG(4)
  ) u_lag4 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[3]),
    .pair_step(pair_step[15 +: 5]),
    .pair_sum(pair_sum[60 +: 20]),
    .mant_i(lag_mant_i[48 +: 16]),
    .exp_i(lag_exp_i[12 +: 4]),
    .mant_j(lag_mant_j[48 +: 16]),
    .exp_j(lag_exp_j[12 +: 4]),
    .mean_valid(mean_valid[3]),
    .mean(mean[63 +: 21])
  );

  slsc_lag_unit #(
    .LAG(5)
  ) u_lag5 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[4]),
    .pair_step(pair_step[20 +: 5]),
    .pair_sum(pair_sum[80 +: 20]),
    .mant_i(lag_mant_i[64 +: 16]),
    .exp_i(lag_exp_i[16 +: 4]),
    .mant_j(lag_mant_j[64 +: 16]),
    .exp_j(lag_exp_j[16 +: 4]),
    .mean_valid(mean_valid[4]),
    .mean(mean[84 +: 21])
  );

  slsc_lag_unit #(
    .LAG(6)
  ) u_lag6 (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid[5]),
    .pair_step(pair_step[25 +: 5]),
    .pair_sum(pair_sum[100 +: 20]),
    .mant_i(lag_mant_i[80 +: 16]),
    .exp_i(lag_exp_i[20 +: 4]),
    .mant_j(lag_mant_j[80 +: 16]),
    .exp_j(lag_exp_j[20 +: 4]),
    .mean_valid(mean_valid[5]),
    .mean(mean[105 +: 21])
  );

  slsc_pixel u_pixel (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_tag_valid(row_tag_valid),
    .row_tag_line(row_tag_line),
    .row_tag_max_lag(row_tag_max_lag),
    .mean_valid(mean_valid),
    .mean(mean),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tuser(m_pix_tuser)
  );

endmodule
