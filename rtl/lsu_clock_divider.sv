// Divide-by-two configuration clock, gated from the core clock.
module lsu_clock_divider (
  input  logic clk,
  input  logic div_phase,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_tick         // high in a core cycle that ends on a cfg_clk edge
);

  logic phase_q;

  // The parent keeps div_phase in step with its own divider, so no reset is needed here.
  always_ff @(posedge clk) begin
    phase_q <= div_phase;
  end

  assign cfg_tick = phase_q;

  lsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

endmodule
