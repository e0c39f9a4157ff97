// Direct path and delay line of one channel, with a shadow of one delay-line word against the held estimate.
module held_estimate (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               smp_valid,
  input logic               ctrl_write,
  input logic               ctrl_enable,
  input logic [31:0]        code_step,
  input logic [11:0]        start_x1a,
  input logic [11:0]        start_x1b,
  input logic [11:0]        start_x2a,
  input logic [11:0]        start_x2b,
  input logic [5:0]         prn,
  input logic signed [6:0]  wiped_i,
  input logic               read_valid,      // the tracker's reads, free within their spacing
  input logic [10:0]        read_wchip,
  input logic               read_keep,
  input logic [10:0]        word             // W chip of the shadow word
);

  logic               restart;
  logic               accept;
  logic               estimate_valid;
  logic [10:0]        estimate_wchip;
  logic signed [15:0] estimate;
  logic               est_valid;
  logic signed [15:0] est_value;

  direct_path u_direct (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .ctrl_write     (ctrl_write),
    .ctrl_enable    (ctrl_enable),
    .code_step      (code_step),
    .start_x1a      (start_x1a),
    .start_x1b      (start_x1b),
    .start_x2a      (start_x2a),
    .start_x2b      (start_x2b),
    .prn            (prn),
    .wiped_i        (wiped_i),
    .restart        (restart),
    .accept         (accept),
    .estimate_valid (estimate_valid),
    .estimate_wchip (estimate_wchip),
    .estimate       (estimate)
  );

  delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .write_valid (estimate_valid),
    .write_wchip (estimate_wchip),
    .write_data  (estimate),
    .read_valid  (read_valid),
    .read_wchip  (read_wchip),
    .read_keep   (read_keep),
    .est_valid   (est_valid),
    .est_value   (est_value)
  );

  // READ AND RESTART RULES
  // The lag-0 proof proves the read spacing on the tracker.
  read_spacing_rule u_read_spacing (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (read_valid),
    .read_bank  (read_wchip[0])
  );

  // A restart clears a write that waits for its bank. A restart needs a stop
  // by an earlier CTRL write, and the register port delivers channel writes
  // more than five cycles apart, so the last pair is taken at least five
  // cycles before the restart, and its write is done within four.
  logic [3:0] accept_recent;     // accept in each of the last four cycles

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_recent <= '0;
    end else begin
      accept_recent <= {accept_recent[2:0], accept};
    end
  end

  always_comb begin
    if (rst_n && restart) begin
      restart_after_pairs: assume (accept_recent == '0);
    end
  end

  // SHADOW WORD
  // Any W chip of the line, held for the whole trace, stands for every word.
  // The shadow is not reset, because a core reset leaves the macros as they
  // are.
  logic        started = 1'b0;
  logic [10:0] word_before;
  logic [1:0]  macro_write;
  logic [19:0] macro_address;
  logic [31:0] macro_din;
  logic        word_write;
  logic [15:0] shadow;
  logic        written;          // a bank was written since the reset

  assign macro_write   = {u_delay_line.g_bank[1].u_sram.enable && u_delay_line.g_bank[1].u_sram.write,
                          u_delay_line.g_bank[0].u_sram.enable && u_delay_line.g_bank[0].u_sram.write};
  assign macro_address = {u_delay_line.g_bank[1].u_sram.address, u_delay_line.g_bank[0].u_sram.address};
  assign macro_din     = {u_delay_line.g_bank[1].u_sram.write_data, u_delay_line.g_bank[0].u_sram.write_data};
  assign word_write    = macro_write[word[0]] && macro_address[10*word[0] +: 10] == word[10:1];

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    word_before <= word;
  end

  always_comb begin
    if (started) begin
      word_fixed: assume (word == word_before);
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      shadow <= macro_din[16*word[0] +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (macro_write != '0) begin
      written <= 1'b1;
    end
  end

  // CHECKS
  // Once the line has been written, the word at the held W chip holds the
  // held estimate whenever no write is pending, so a further write of that
  // pair changes nothing.
  always_comb begin
    if (rst_n && written && !estimate_valid && !u_delay_line.write_waiting && estimate_wchip == word) begin
      held_in_line: assert (shadow == estimate);
    end
  end

endmodule
