`timescale 1ns/1ps

module fourstate_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        dir_fclk = 1'b0;
  logic [3:0]  dir_data = 4'd0;
  logic        dir_rst_n = 1'b0;
  logic        ref_fclk = 1'b0;
  logic [3:0]  ref_data = 4'd0;
  logic        ref_rst_n = 1'b0;
  logic [31:0] wf_data;
  logic        wf_valid;
  logic        wf_last;
  logic        wf_ready = 1'b1;
  logic        epoch = 1'b0;
  logic [10:0] scan_out;
  logic        checking = 1'b0;
  int          checked = 0;

  funen_corr dut (
    .dir_fclk  (dir_fclk),
    .dir_data  (dir_data),
    .dir_rst_n (dir_rst_n),
    .ref_fclk  (ref_fclk),
    .ref_data  (ref_data),
    .ref_rst_n (ref_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .wf_data   (wf_data),
    .wf_valid  (wf_valid),
    .wf_last   (wf_last),
    .wf_ready  (wf_ready),
    .epoch     (epoch),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk  (1'b0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (11'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #10.0 reg_clk = ~reg_clk;

  initial begin
    #3.0;
    forever #12.219 dir_fclk = ~dir_fclk;
  end

  initial begin
    #9.0;
    forever #12.219 ref_fclk = ~ref_fclk;
  end

  // CONTROL OUTPUTS
  task automatic check_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      $display("FOURSTATE FAIL %s is %b at %0t", name, value, $realtime);
      $error("%s unknown after reset", name);
      $finish;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("wf_valid", 32'(wf_valid));
      check_known("wf_last", 32'(wf_last));
      check_known("smp_valid", 32'(dut.smp_valid));
      check_known("u_chan0.wf_valid", 32'(dut.u_chan0.wf_valid));
      check_known("u_chan1.wf_valid", 32'(dut.u_chan1.wf_valid));
      check_known("u_chan2.wf_valid", 32'(dut.u_chan2.wf_valid));
      check_known("u_chan3.wf_valid", 32'(dut.u_chan3.wf_valid));
      check_known("u_chan0.wf_last", 32'(dut.u_chan0.wf_last));
      check_known("u_chan1.wf_last", 32'(dut.u_chan1.wf_last));
      check_known("u_chan2.wf_last", 32'(dut.u_chan2.wf_last));
      check_known("u_chan3.wf_last", 32'(dut.u_chan3.wf_last));
      check_known("u_chan0.cfg_rdata_out", dut.u_chan0.cfg_rdata_out);
      check_known("u_chan1.cfg_rdata_out", dut.u_chan1.cfg_rdata_out);
      check_known("u_chan2.cfg_rdata_out", dut.u_chan2.cfg_rdata_out);
      check_known("u_chan3.cfg_rdata_out", dut.u_chan3.cfg_rdata_out);
      checked++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking)
      check_known("reg_ack", 32'(reg_ack));
  end

  // REGISTER BUS
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    #1 reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // RUN
  // Every reset is held for longer than its minimum with all clocks running.
  // The checks start once the partition reset pipeline has released.
  initial begin
    #200;
    core_rst_n = 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    checking = 1'b1;

    bus_access(1'b1, 12'h200, 32'h1);
    bus_access(1'b0, 12'h200, 32'h0);
    bus_access(1'b0, 12'h000, 32'h0);
    repeat (200) @(posedge core_clk);

    $display("FOURSTATE PASS, control outputs known in %0d cycles after reset", checked);
    $finish;
  end

endmodule
