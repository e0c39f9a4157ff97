// Both code paths of one channel, with the least length of their W chips in pairs.
module code_cone #(
  parameter int DIRECT_PAIRS    = 75,
  parameter int REFLECTED_PAIRS = 69,
  parameter bit CLOSE_BY_DOUBLE = 1'b0   // guide of the bounded searches
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               smp_valid,
  input  logic               enable,
  input  logic               restart,
  input  logic [31:0]        code_step,
  input  logic               step_write,      // any CODE_STEP write timing
  input  logic [31:0]        delay,
  input  logic signed [31:0] dll_corr,
  input  logic [11:0]        start_x1a,
  input  logic [11:0]        start_x1b,
  input  logic [11:0]        start_x2a,
  input  logic [11:0]        start_x2b,
  input  logic [5:0]         prn
);

  localparam logic [31:0] STEP_MAX = 32'h4400_0000;

  logic started = 1'b0;
  logic pair_valid;
  logic accept;

  clock_toggle u_toggle (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // PAIR ACCEPT
  // Enable and restart are free, which covers every order of CTRL writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= smp_valid;
    end
  end

  assign accept = pair_valid && enable && !restart;

  // INPUT RULES
  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end

    // Specification, Sample broadcast
    pair_spacing: assume (!(smp_valid && pair_valid));

    // Specification, Code NCOs and Rate aiding: CODE_STEP may change in any
    // cycle but never exceeds 2^30 + 2^26.
    step_bound: assume (code_step <= STEP_MAX);
  end

`ifdef STEADY_PAIRS
  // Bounded searches only: one restart after the reset, a pair every second
  // cycle at the largest step, and a target at either end of its range, so
  // that each pair holds or aims below the offset.
  logic restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else if (restart) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      steady_reset: assume (rst_n);
    end
    steady_restart: assume (restart == (rst_n && !restarted));
    steady_pairs: assume (smp_valid != pair_valid);
    steady_enable: assume (enable);
    steady_step: assume (code_step == STEP_MAX && !step_write);
    steady_target: assume (dll_corr == '0 && (delay == '0 || delay == '1));
  end

  // A search free to choose each pair had not reached a failure after 15
  // minutes, so the target follows a guide. After a restart it holds for 20
  // pairs, and every later pair aims below the offset. With CLOSE_BY_DOUBLE,
  // the first time that the next advance closes a W chip, it holds until a
  // double is allowed, so that the double's first advance closes the W chip,
  // and then holds for 15 pairs.
  logic [4:0] guide_holds;
  logic       guide_closed;
  logic       closing;
  logic       hold;

  assign closing = u_ref_pcode.chip_in_w == 5'd19 && {1'b0, u_ref_code.phase} + {1'b0, code_step} >= 33'h1_0000_0000;
  assign hold    = guide_holds != '0 || (closing && !guide_closed && u_tracker.double_wait != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guide_holds  <= 5'd20;
      guide_closed <= !CLOSE_BY_DOUBLE;
    end else if (restart) begin
      guide_holds  <= 5'd20;
      guide_closed <= !CLOSE_BY_DOUBLE;
    end else if (accept) begin
      if (guide_holds != '0) begin
        guide_holds <= guide_holds - 5'd1;
      end else if (closing && !guide_closed && u_tracker.double_wait == '0) begin
        guide_holds  <= 5'd15;
        guide_closed <= 1'b1;
      end
    end
  end

  always_comb begin
    if (accept) begin
      guide: assume (hold ? u_tracker.target > u_tracker.offset : u_tracker.target == 18'd8);
    end
  end
`endif

  // DIRECT PATH
  logic        dir_carry;
  logic        dir_chip;
  logic        dir_boundary;
  logic [10:0] dir_w_count;

  code_nco u_dir_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .restart (restart),
    .advance (accept),
    .step    (code_step),
    .carry   (dir_carry)
  );

  pcode_gen u_dir_pcode (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .step      (dir_carry),
    .take      (accept),
    .start_x1a (start_x1a),
    .start_x1b (start_x1b),
    .start_x2a (start_x2a),
    .start_x2b (start_x2b),
    .prn       (prn),
    .chip      (dir_chip),
    .boundary  (dir_boundary),
    .w_count   (dir_w_count)
  );

  // REFLECTED PATH
  logic        ref_advance;
  logic        ref_take;
  logic        ref_carry;
  logic        ref_gen_chip;
  logic        ref_gen_boundary;
  logic [10:0] ref_w_count;
  logic        ref_strobe;
  logic        ref_chip;
  logic        ref_boundary;
  logic        ref_written;
  logic        read_valid;
  logic [10:0] read_wchip;
  logic        read_keep;
  logic        locked;
  logic        clamped;
  logic [17:0] offset;

  code_nco u_ref_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .restart (restart),
    .advance (ref_advance),
    .step    (code_step),
    .carry   (ref_carry)
  );

  pcode_gen u_ref_pcode (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .step      (ref_carry),
    .take      (ref_take),
    .start_x1a (start_x1a),
    .start_x1b (start_x1b),
    .start_x2a (start_x2a),
    .start_x2b (start_x2b),
    .prn       (prn),
    .chip      (ref_gen_chip),
    .boundary  (ref_gen_boundary),
    .w_count   (ref_w_count)
  );

  ref_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .restart      (restart),
    .enable       (enable),
    .sample_valid (accept),
    .step_write   (step_write),
    .delay        (delay),
    .dll_corr     (dll_corr),
    .gen_chip     (ref_gen_chip),
    .gen_boundary (ref_gen_boundary),
    .gen_w_count  (ref_w_count),
    .code_advance (ref_advance),
    .code_take    (ref_take),
    .strobe       (ref_strobe),
    .chip         (ref_chip),
    .boundary     (ref_boundary),
    .written      (ref_written),
    .read_valid   (read_valid),
    .read_wchip   (read_wchip),
    .read_keep    (read_keep),
    .locked       (locked),
    .clamped      (clamped),
    .offset       (offset)
  );

  // CHECKS
  logic [6:0] direct_since;
  logic       direct_seen;
  logic [6:0] reflected_since;
  logic       reflected_seen;
  logic [6:0] presented_since;
  logic       presented_seen;

  pair_count u_direct_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .pair     (accept),
    .boundary (dir_boundary),
    .since    (direct_since),
    .seen     (direct_seen)
  );

  pair_count u_reflected_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .pair     (accept),
    .boundary (u_tracker.sample_boundary),
    .since    (reflected_since),
    .seen     (reflected_seen)
  );

  pair_count u_presented_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .restart  (restart),
    .pair     (ref_strobe),
    .boundary (ref_boundary),
    .since    (presented_since),
    .seen     (presented_seen)
  );

  always_comb begin
    if (rst_n) begin
      if (accept && dir_boundary && direct_seen) begin
        direct_pairs: assert (direct_since >= 7'(DIRECT_PAIRS - 1));
      end
      if (accept && u_tracker.sample_boundary && reflected_seen) begin
        reflected_pairs: assert (reflected_since >= 7'(REFLECTED_PAIRS - 1));
      end
      if (ref_strobe && ref_boundary && presented_seen) begin
        presented_pairs: assert (presented_since >= 7'(REFLECTED_PAIRS - 1));
      end
    end
  end

  // INDUCTION STEPS
  // Bounded searches leave them out, so that the first check to fail there is
  // one of the three above.
`ifndef STEADY_PAIRS
  w_chip_steps u_steps (
    .rst_n           (rst_n),
    .pair_valid      (pair_valid),
    .ref_strobe      (ref_strobe),
    .ref_boundary    (ref_boundary),
    .dir_flag        (dir_boundary),
    .dir_chips       (u_dir_pcode.chip_in_w),
    .dir_phase       (u_dir_code.phase),
    .ref_flag        (ref_gen_boundary),
    .ref_chips       (u_ref_pcode.chip_in_w),
    .ref_phase       (u_ref_code.phase),
    .second_advance  (u_tracker.second_advance),
    .double_wait     (u_tracker.double_wait),
    .direct_since    (direct_since),
    .direct_seen     (direct_seen),
    .reflected_since (reflected_since),
    .reflected_seen  (reflected_seen),
    .presented_since (presented_since),
    .presented_seen  (presented_seen)
  );
`endif

endmodule

// Pairs since the last boundary of a run, saturating at 127.
module pair_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       pair,
  input  logic       boundary,
  output logic [6:0] since,
  output logic       seen
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
      seen  <= 1'b0;
    end else if (restart) begin
      since <= '0;
      seen  <= 1'b0;
    end else if (pair && boundary) begin
      since <= '0;
      seen  <= 1'b1;
    end else if (pair && since != 7'd127) begin
      since <= since + 7'd1;
    end
  end

endmodule

// Steps that make the pair counts inductive. A W chip position is the chip
// count above the NCO phase, and STEP_MAX / 16 is the unit of the budgets.
module w_chip_steps (
  input logic        rst_n,
  input logic        pair_valid,
  input logic        ref_strobe,
  input logic        ref_boundary,
  input logic        dir_flag,
  input logic [4:0]  dir_chips,
  input logic [31:0] dir_phase,
  input logic        ref_flag,
  input logic [4:0]  ref_chips,
  input logic [31:0] ref_phase,
  input logic        second_advance,
  input logic [3:0]  double_wait,
  input logic [6:0]  direct_since,
  input logic        direct_seen,
  input logic [6:0]  reflected_since,
  input logic        reflected_seen,
  input logic [6:0]  presented_since,
  input logic        presented_seen
);

  localparam logic [47:0] STEP_MAX = 48'h4400_0000;

  logic [47:0] dir_position;
  logic [47:0] ref_position;
  logic [47:0] direct_budget;
  logic [47:0] reflected_budget;

  assign dir_position = {11'd0, dir_chips, dir_phase};
  assign ref_position = {11'd0, ref_chips, ref_phase} + (second_advance ? STEP_MAX : 48'd0);

  // Direct: every pair advances once by at most STEP_MAX, and the boundary
  // flag is presented on the pair after the wrap.
  assign direct_budget = (48'(direct_since) + 48'd2) * STEP_MAX;

  // Reflected: 16 advances less 17 pairs less double_wait never grows, so the
  // budget counts 17 units per pair and one per pair still to wait. A double
  // just before the last boundary's pair can add one advance, after a run of
  // holds has emptied double_wait.
  assign reflected_budget = (48'd49 + 48'd17 * 48'(reflected_since) + 48'(double_wait)) * STEP_MAX;

  always_comb begin
    if (rst_n) begin
      direct_chips: assert (dir_chips <= 5'd19);
      reflected_chips: assert (ref_chips <= 5'd19);
      second_alone: assert (!(second_advance && pair_valid));
      second_waits: assert (!second_advance || double_wait == 4'd15);

      if (dir_flag) begin
        direct_flag_position: assert (dir_position < STEP_MAX);
        if (direct_seen) begin
          direct_flag_since: assert (direct_since >= 7'd74);
        end
      end else if (direct_seen) begin
        direct_in_budget: assert (dir_position < direct_budget);
      end

      if (ref_flag) begin
        reflected_flag_position: assert (ref_position < 48'd2 * STEP_MAX);
        if (reflected_seen) begin
          reflected_flag_since: assert (reflected_since >= 7'd68);
        end
      end else if (reflected_seen) begin
        reflected_in_budget: assert (48'd16 * ref_position < reflected_budget);
      end

      // The registered boundary and its strobe trail the pair by one cycle.
      if (!ref_strobe) begin
        presented_equal: assert (presented_since == reflected_since && presented_seen == reflected_seen);
      end else if (ref_boundary) begin
        presented_opened: assert (reflected_since == 7'd0 && reflected_seen);
      end else begin
        presented_trails: assert (reflected_seen == presented_seen
                                  && reflected_since == (presented_since == 7'd127 ? 7'd127 : presented_since + 7'd1));
      end
    end
  end

endmodule
