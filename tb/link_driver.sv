`timescale 1ns/1ps

module link_driver #(
  parameter string LINK = "dir"
) (
  input  logic [1:0] mode,
  input  int         releases,
  input  int         slots,
  input  int         period_ps,
  input  int         phase_ps,
  output logic       fclk,
  output logic [3:0] data,
  output int         slot,
  output logic       parked,
  output logic       finished
);

  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] PLAYING = 2'd2;
  localparam int SLOTS_MAX = 32768;

  logic [11:0] stimulus [0:SLOTS_MAX-1];
  int passed;
  int origin_slot;
  realtime origin;
  realtime period;
  realtime slot_start;
  logic [11:0] word;

  // The bench loads the stimulus from the case folder of its run.
  task automatic load(input string folder);
    $readmemh({folder, LINK, ".hex"}, stimulus);
  endtask

  // SLOT TIMING
  // Data changes a quarter period before and after each rising edge, midway
  // between edges, so it is valid a quarter period either side of every edge.
  initial begin
    fclk = 1'b0;
    data = 4'd0;
    slot = 0;
    parked = 1'b0;
    finished = 1'b0;
    passed = 0;
    origin_slot = 0;
    origin = 0.0;
    forever begin
      period = period_ps / 1000.0;
      if (mode == IDLE) begin
        data = 4'd0;
        #(period / 2.0) fclk = 1'b1;
        #(period / 2.0) fclk = 1'b0;
      end else if (mode == PLAYING && slot < slots) begin
        word = stimulus[slot];

        if (word[9] && passed >= releases) begin
          parked = 1'b1;
          wait (releases > passed);
          parked = 1'b0;
        end
        if (word[9] || passed == 0) begin
          passed = passed + 1;
          origin = $realtime + phase_ps / 1000.0;
          origin_slot = slot;
        end

        slot_start = origin + (slot - origin_slot) * period;
        if (slot_start > $realtime)
          #(slot_start - $realtime);
        data = word[7:4];
        #(period / 4.0);
        if (word[8])
          fclk = 1'b1;
        #(period / 4.0);
        data = word[3:0];
        #(period / 4.0);
        fclk = 1'b0;
        slot = slot + 1;
      end else begin
        if (mode == PLAYING)
          finished = 1'b1;
        @(mode or slots);
      end
    end
  end

endmodule
