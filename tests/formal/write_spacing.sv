// The integrator's writes proved to keep the rule that the delay-line read proof assumes.
bind w_integrator write_spacing_rule #(
  .PROVE (1'b1)
) u_write_spacing (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_valid (estimate_valid),
  .write_wchip (estimate_wchip),
  .write_data  (estimate)
);
