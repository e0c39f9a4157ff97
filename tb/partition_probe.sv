`timescale 1ns/1ps

module partition_probe;

  longint cycle;
  int     pairs;
  int     started;

  initial begin
    cycle = 0;
    pairs = 0;
    started = 0;
  end

  // Port values as the partitions register them on this edge
  always @(posedge funen_corr_tb.core_clk) begin
    cycle++;
    if (funen_corr_tb.releases != started) begin
      started = funen_corr_tb.releases;
      pairs = 0;
      $display("PROBE release %0d %0d", started, cycle);
    end
    if (funen_corr_tb.dut.u_chan0.smp_valid === 1'b1) begin
      $display("PROBE pair %0d %0d", pairs, cycle);
      pairs++;
    end
    if (funen_corr_tb.dut.u_chan1.smp_valid !== funen_corr_tb.dut.u_chan0.smp_valid
        || funen_corr_tb.dut.u_chan2.smp_valid !== funen_corr_tb.dut.u_chan0.smp_valid
        || funen_corr_tb.dut.u_chan3.smp_valid !== funen_corr_tb.dut.u_chan0.smp_valid)
      funen_corr_tb.fail($sformatf("partitions see smp_valid in different cycles at core_clk edge %0d", cycle));
    probe_write(0, funen_corr_tb.dut.u_chan0.cfg_sel, funen_corr_tb.dut.u_chan0.cfg_write,
                funen_corr_tb.dut.u_chan0.cfg_addr, funen_corr_tb.dut.u_chan0.cfg_wdata);
    probe_write(1, funen_corr_tb.dut.u_chan1.cfg_sel, funen_corr_tb.dut.u_chan1.cfg_write,
                funen_corr_tb.dut.u_chan1.cfg_addr, funen_corr_tb.dut.u_chan1.cfg_wdata);
    probe_write(2, funen_corr_tb.dut.u_chan2.cfg_sel, funen_corr_tb.dut.u_chan2.cfg_write,
                funen_corr_tb.dut.u_chan2.cfg_addr, funen_corr_tb.dut.u_chan2.cfg_wdata);
    probe_write(3, funen_corr_tb.dut.u_chan3.cfg_sel, funen_corr_tb.dut.u_chan3.cfg_write,
                funen_corr_tb.dut.u_chan3.cfg_addr, funen_corr_tb.dut.u_chan3.cfg_wdata);
  end

  // Register port, at the reg_clk edges that sample it. reg_ack seen high
  // first at an edge rose at the edge before.
  logic request_seen = 1'b0;
  logic ack_seen = 1'b0;
  longint edge_cycle = 0;

  always @(posedge funen_corr_tb.reg_clk) begin
    if (funen_corr_tb.reg_req === 1'b1 && !request_seen)
      $display("PROBE request %03h %0d", funen_corr_tb.reg_addr, cycle);
    if (funen_corr_tb.reg_ack === 1'b1 && !ack_seen)
      $display("PROBE ack %0d", edge_cycle);
    request_seen = funen_corr_tb.reg_req === 1'b1;
    ack_seen = funen_corr_tb.reg_ack === 1'b1;
    edge_cycle = cycle;
  end

  // The port must not capture a request from the third reg_clk edge after
  // reg_rst_n falls. A capture at that edge sets the request flag, which the
  // reset clears in the same instant, so only a watch of the flag shows it,
  // and the run fails through the bench.
  int bus_reset_edges = 0;              // reg_clk edges since reg_rst_n fell, 0 while it is high

  always @(posedge funen_corr_tb.reg_clk)
    bus_reset_edges = funen_corr_tb.reg_rst_n === 1'b0 ? bus_reset_edges + 1 : 0;

  always @(posedge funen_corr_tb.dut.u_reg_port.request)
    if (bus_reset_edges >= 3)
      funen_corr_tb.fail($sformatf("the register port captured a request at reg_clk edge %0d of a bus reset",
                                   bus_reset_edges));

  // The delay model's writes of DELAY show its slot, and channel 3's new
  // values the pair at which a new DELAY arrives.
  logic [31:0] channel3_delay = 32'd0;

  task automatic probe_write(input int channel, input logic select, input logic write, input logic [8:0] address,
                             input logic [31:0] data);
    if (select === 1'b1 && write === 1'b1 && address == 9'h008 && channel == 3 && data !== channel3_delay) begin
      channel3_delay = data;
      $display("PROBE delay 3 %08h %0d", data, cycle);
    end
    if (select === 1'b1 && write === 1'b1 && address == 9'h008 && channel == 0)
      $display("PROBE slot %0d", cycle);
    else if (select === 1'b1 && write === 1'b1 && address != 9'h008)
      $display("PROBE write %0d %03h %08h %0d smp_valid %0d", channel, address, data, cycle,
               funen_corr_tb.dut.u_chan0.smp_valid);
  endtask

endmodule
