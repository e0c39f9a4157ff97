// Direct code path of one channel, from the pair accept to the W-chip integrator, wired as in the channel.
module direct_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               smp_valid,
  input  logic               ctrl_write,
  input  logic               ctrl_enable,
  input  logic [31:0]        code_step,       // any CODE_STEP, changed at any time
  input  logic [11:0]        start_x1a,
  input  logic [11:0]        start_x1b,
  input  logic [11:0]        start_x2a,
  input  logic [11:0]        start_x2b,
  input  logic [5:0]         prn,
  input  logic signed [6:0]  wiped_i,
  output logic               restart,
  output logic               accept,
  output logic               estimate_valid,
  output logic [10:0]        estimate_wchip,
  output logic signed [15:0] estimate
);

  logic enable;
  logic accepted;

  channel_inputs u_inputs (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .ctrl_write  (ctrl_write),
    .ctrl_enable (ctrl_enable),
    .enable      (enable),
    .restart     (restart),
    .accept      (accept),
    .accepted    (accepted)
  );

  // CODE
  logic        carry;
  logic        chip;
  logic        boundary;
  logic [10:0] w_count;

  code_nco u_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .restart (restart),
    .advance (accept),
    .step    (code_step),
    .carry   (carry)
  );

  pcode_gen u_pcode (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .step      (carry),
    .take      (accept),
    .start_x1a (start_x1a),
    .start_x1b (start_x1b),
    .start_x2a (start_x2a),
    .start_x2b (start_x2b),
    .prn       (prn),
    .chip      (chip),
    .boundary  (boundary),
    .w_count   (w_count)
  );

  // INTEGRATOR
  // The wiped sample is free, because it only sets the estimate's value.
  w_integrator u_integrator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .sample_valid   (accept),
    .code_chip      (chip),
    .code_boundary  (boundary),
    .w_count        (w_count),
    .wiped_i        (wiped_i),
    .estimate_valid (estimate_valid),
    .estimate_wchip (estimate_wchip),
    .estimate       (estimate)
  );

  // Steps of one cycle that make the write rule inductive
  always_comb begin
    if (rst_n) begin
      pair_follows: assert (u_integrator.pair_valid == accepted);
      flag_at_start: assert (!boundary || u_pcode.chip_in_w == '0);
      chip_in_range: assert (u_pcode.chip_in_w <= 5'd19);
    end
  end

endmodule
