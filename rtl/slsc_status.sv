module slsc_status (
  input  logic core_clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic frame_error_set,
  input  logic status_clear,
  output logic frame_error
);

  // clear on its first cycle
  // A clear lasts at least two core cycles. Acting on its first cycle only
  // keeps a set in that cycle, which must win. A set at the edge that
  // accepted the write also wins, because software could not have seen it.
  logic clear_seen;
  logic set_seen;
  logic clear_start;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      clear_seen <= 1'b0;
      set_seen <= 1'b0;
    end else begin
      clear_seen <= status_clear;
      set_seen <= frame_error_set;
    end
  end

  assign clear_start = status_clear && !clear_seen && !set_seen;

  // status flags
  logic status_clk;

  slsc_clock_gate u_status_gate (
    .clk       (core_clk),
    .enable    (frame_error_set || status_clear || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_sync_n) begin
      frame_error <= 1'b0;
    end else if (frame_error_set) begin
      frame_error <= 1'b1;
    end else if (clear_start) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_error;
    end
  end

endmodule
