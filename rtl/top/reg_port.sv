// Register port with a four-phase handshake in reg_clk, performed in core_clk.
module reg_port (
  // bus side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  logic        done_reset_n;

  logic        request_synced;
  logic        core_idle;        // crossing flag, low while an access is in flight
  logic        core_done;        // crossing flag, high from completion until the request falls
  logic [31:0] core_rdata;
  logic        hold_clock;       // reg_clk
  logic        answer_clock;     // reg_clk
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

  // A core reset also clears the done flag on this side, because a flag still in
  // the synchroniser would acknowledge a write that the reset has undone
  assign done_reset_n = reg_rst_n & core_rst_n;

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (done_reset_n),
    .d     (core_done),
    .q     (core_done_synced)
  );

  // After a bus reset no request is taken until the core is seen idle again, because
  // the idle flag resets low on this side
  assign capture = request_in && !request && !reg_ack && core_idle_synced && !core_done_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (request && core_done_synced) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !request_in) begin
      reg_ack <= 1'b0;
    end
  end

  clock_gate u_answer_gate (
    .clk         (reg_clk),
    .reset_n     (reg_rst_n),
    .enable      (request && core_done_synced),
    .test_enable (scan_en),
    .gclk        (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // Held address and data have no reset, so a bus reset never changes an access in flight
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .reset_n     (reg_rst_n),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_write   <= reg_write;
    held_address <= reg_addr;
    held_wdata   <= reg_wdata;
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

  // Read data has no reset either. A core reset would otherwise change it while the bus
  // side takes it after a late acknowledge
  clock_gate u_result_gate (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .enable      (!core_idle && !core_done && access_done),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    core_rdata <= access_write ? '0 : access_rdata;
  end

endmodule
