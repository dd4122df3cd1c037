module slsc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic [1:0] release_stages;
  logic [1:0] sync_stages;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Plain flops synchronize assertion too, so no asynchronous edge reaches a
  // flop that the other clock samples.
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_in_n};
  end

  assign rst_n = test_mode ? rst_in_n : release_stages[1];
  assign rst_sync_n = test_mode ? rst_in_n : sync_stages[1];

endmodule
