// Register port with a four-phase handshake in reg_clk, performed in core_clk.
module reg_port (
  // bus side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_warning_n,   // low from the edge before reg_rst_n asserts
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_pin_rst_n,  // core_rst_n as at the pin
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_in;
  logic        request;          // crossing flag, high from capture to acknowledge
  logic        capture;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        core_idle_synced;
  logic        core_done_synced;
  logic        core_running_synced;
  logic        complete;

  logic        request_synced;
  logic        core_idle;        // crossing flag, low while an access is in flight
  logic        core_done;        // crossing flag, high from completion until the request falls
  logic [31:0] core_rdata;
  logic        access_clock;     // core_clk
  logic        result_clock;     // core_clk

  // BUS SIDE
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  sync_2ff u_idle_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_idle),
    .q     (core_idle_synced)
  );

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_done),
    .q     (core_done_synced)
  );

  // The core reset's pin holds off the acknowledge from the third edge of a core
  // reset, so a done flag still in its synchroniser, or one that the reset cut
  // short, is not taken. The core logic enters reset a core_clk cycle after the
  // pin reaches its first flop, so this synchroniser sees the pin first. It
  // crosses as a level, so a core reset never clears flops of this side.
  sync_2ff u_core_state_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_pin_rst_n),
    .q     (core_running_synced)
  );

  // Neither capture nor acknowledge at the edge that asserts the bus reset
  assign complete = request && core_done_synced && core_running_synced && reg_warning_n;

  // After a bus reset no request is taken until the core is seen idle again, because
  // the idle flag resets low on this side
  assign capture = request_in && !request && !reg_ack && core_idle_synced && !core_done_synced
                   && reg_warning_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !request_in) begin
      reg_ack <= 1'b0;
    end
  end

  // The bus's port registers stay on the free clock, as port registers behind a
  // gate arrived 0.7 ns after the others (run R24)
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= core_rdata;
    end
  end

  // Held address and data have no reset, so a bus reset never changes an access in flight
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      held_write   <= reg_write;
      held_address <= reg_addr;
      held_wdata   <= reg_wdata;
    end
  end

  // CORE SIDE
  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle    <= 1'b1;
      core_done    <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= core_idle && request_synced;
      if (core_idle && request_synced) begin
        core_idle <= 1'b0;
      end else if (!core_idle && !core_done && access_done) begin
        core_done <= 1'b1;
      end else if (core_done && !request_synced) begin
        core_done <= 1'b0;
        core_idle <= 1'b1;
      end
    end
  end

  clock_gate u_access_gate (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .enable      (core_idle && request_synced),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  always_ff @(posedge access_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  // Read data has no reset either, and its gate stays shut in a core reset, because
  // the bus side may still take it within its synchroniser's two cycles
  clock_gate u_result_gate (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .enable      (!core_idle && !core_done && access_done),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    core_rdata <= access_write ? '0 : access_rdata;
  end

endmodule
