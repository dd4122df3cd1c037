module slsc_rows (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         start,
  input  logic         departing_valid,
  input  logic [255:0] new_data,
  input  logic [255:0] departing_data,
  output logic [255:0] new_row,
  output logic [255:0] departing_row
);

  logic new_clk;
  logic departing_clk;

  slsc_clock_gate u_new_gate (
    .clk(core_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(new_clk)
  );

  slsc_clock_gate u_departing_gate (
    .clk(core_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(departing_clk)
  );

  always_ff @(posedge new_clk) begin
    new_row <= new_data;
  end

  // zero until the window is full
  always_ff @(posedge departing_clk) begin
    departing_row <= departing_valid ? departing_data : 256'd0;
  end

endmodule
