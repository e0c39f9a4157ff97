// Bank accesses around a delay-line read and the writes that wait for them, bound into delay_line for its proof.
module delay_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        restart,
  input logic        write_valid,
  input logic [10:0] write_wchip,
  input logic [15:0] write_data,
  input logic        read_valid,
  input logic [10:0] read_wchip,
  input logic        select_valid,
  input logic        select_bank,
  input logic        write_waiting,
  input logic [15:0] est_value,
  input logic [1:0]  macro_enable,     // A_MEN of banks 1 and 0
  input logic [1:0]  macro_write,      // A_WEN
  input logic [1:0]  macro_read,       // A_REN
  input logic [19:0] macro_address,    // A_ADDR
  input logic [31:0] macro_din,        // A_DIN
  input logic [31:0] macro_dout        // A_DOUT
);

  logic        started = 1'b0;
  logic [1:0]  bank_read;              // read by its macro
  logic [1:0]  read_before;
  logic [1:0]  read_earlier;
  logic        capture_next;           // read of the cycle before, still live
  logic        capture_after;          // read of two cycles before, still live
  logic        capture_bank_next;
  logic        capture_bank_after;
  logic        capture_due;
  logic        captured;               // est_value loaded at the last edge
  logic [15:0] captured_value;
  logic [15:0] est_before;
  logic [1:0]  write_since;            // write_valid one and two cycles before
  logic [10:0] given_wchip;
  logic [15:0] given_data;
  logic        owed;
  logic [10:0] owed_wchip;
  logic [15:0] owed_data;
  logic        carried;                // owed write not yet in a bank
  logic [1:0]  carried_age;
  logic [1:0]  bank_written;
  logic        written;

  clock_toggle u_toggle (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // READ HISTORY
  assign bank_read = macro_enable & macro_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_before  <= '0;
      read_earlier <= '0;
    end else begin
      read_before  <= bank_read;
      read_earlier <= read_before;
    end
  end

  // CAPTURE MODEL
  // A restart in the read cycle or either cycle after it drops the read.
  assign capture_due = capture_after && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_next       <= 1'b0;
      capture_after      <= 1'b0;
      capture_bank_next  <= 1'b0;
      capture_bank_after <= 1'b0;
      captured           <= 1'b0;
      captured_value     <= '0;
      est_before         <= '0;
    end else begin
      capture_next       <= read_valid && !restart;
      capture_after      <= capture_next && !restart;
      capture_bank_next  <= read_wchip[0];
      capture_bank_after <= capture_bank_next;
      captured           <= capture_due;
      captured_value     <= macro_dout[16*capture_bank_after +: 16];
      est_before         <= est_value;
    end
  end

  // WRITE MODEL
  // A write is owed from its write_valid until a bank takes it. Only a restart
  // in a cycle in which it waits may drop it, as the integrator is cleared too.
  assign owed         = write_valid || carried;
  assign owed_wchip   = write_valid ? write_wchip : given_wchip;
  assign owed_data    = write_valid ? write_data : given_data;
  assign bank_written = macro_enable & macro_write;
  assign written      = bank_written != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_since <= '0;
      given_wchip <= '0;
      given_data  <= '0;
      carried     <= 1'b0;
      carried_age <= '0;
    end else begin
      write_since <= {write_since[0], write_valid};
      if (write_valid) begin
        given_wchip <= write_wchip;
        given_data  <= write_data;
      end
      carried     <= owed && !written && !restart;
      carried_age <= write_valid ? 2'd1 : carried_age + 2'd1;
    end
  end

  // ENVIRONMENT
  // The tracker reads once per reflected W chip of at least 69 pairs, and
  // pairs are at least two cycles apart. The lag-0 proof proves this rule on
  // the tracker. scan_en stays free, because it only opens the clock gate of
  // est_value, whose load keeps its own enable.
  read_spacing_rule u_read_spacing (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (read_valid),
    .read_bank  (read_wchip[0])
  );

  // Writes come at least three cycles apart, and the W chip and estimate are
  // held for the two cycles after each, the longest that a write can wait.
  // make prove-write-spacing proves this rule on the integrator as the direct
  // code path drives it, restarts included.
  write_spacing_rule u_write_spacing (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_wchip (write_wchip),
    .write_data  (write_data)
  );

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
  end

  // CHECKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      if (rst_n) begin
        if (read_before[b]) begin
          settle_idle: assert (!macro_enable[b]);
          settle_no_write: assert (!macro_write[b]);
        end

        if (bank_written[b]) begin
          write_owed: assert (owed && owed_wchip[0] == 1'(b));
          write_contents: assert (macro_address[10*b +: 10] == owed_wchip[10:1] && macro_din[16*b +: 16] == owed_data);
        end
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      if (select_valid && !restart) begin
        select_after_read: assert (read_earlier[select_bank]);
      end

      if (captured) begin
        capture_value: assert (est_value == captured_value);
      end else begin
        capture_hold: assert (est_value == est_before);
      end

      if (carried && carried_age == 2'd2) begin
        write_in_time: assert (written);
      end

      // Steps of one cycle that make the checks above inductive
      waiting_owed: assert (write_waiting == carried);
    end
  end

endmodule

bind delay_line delay_read_check u_read_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .restart       (restart),
  .write_valid   (write_valid),
  .write_wchip   (write_wchip),
  .write_data    (write_data),
  .read_valid    (read_valid),
  .read_wchip    (read_wchip),
  .select_valid  (select_valid),
  .select_bank   (select_bank),
  .write_waiting (write_waiting),
  .est_value     (est_value),
  .macro_enable  ({g_bank[1].u_sram.enable, g_bank[0].u_sram.enable}),
  .macro_write   ({g_bank[1].u_sram.write, g_bank[0].u_sram.write}),
  .macro_read    ({g_bank[1].u_sram.read, g_bank[0].u_sram.read}),
  .macro_address ({g_bank[1].u_sram.address, g_bank[0].u_sram.address}),
  .macro_din     ({g_bank[1].u_sram.write_data, g_bank[0].u_sram.write_data}),
  .macro_dout    ({g_bank[1].u_sram.read_data, g_bank[0].u_sram.read_data})
);
