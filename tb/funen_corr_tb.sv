`timescale 1ns/1ps

module funen_corr_tb;

  // CASE LAYOUT
  // Word indices of param.hex, as model/gen_cases.py writes them.
  localparam int P_SLOTS = 0;
  localparam int P_PERIOD_PS = 1;
  localparam int P_DIR_PHASE_PS = 2;
  localparam int P_REF_PHASE_PS = 3;
  localparam int P_SEGMENTS = 4;
  localparam int P_READY_PERCENT = 5;
  localparam int P_WATCHDOG_US = 6;
  localparam int P_IDENTIFIER = 7;
  localparam int P_CORE_PERIOD_PS = 8;
  localparam int P_EVENT = 16;
  localparam int P_CHANNEL = 64;
  localparam int P_SEGMENT = 192;
  localparam int CHANNEL_WORDS = 32;
  localparam int SEGMENT_WORDS = 16;
  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;
  localparam int EXPECT_MAX = 65536;
  localparam int LAGS = 64;
  localparam int WORDS = LAGS + 1;        // header and one power word a lag
  localparam int RECORD_WORDS = 4;
  localparam int FINAL_WORDS = 8;
  localparam int HYPOTHESES_MAX = 32;
  localparam int WAVEFORMS_MAX = 128;
  localparam int RATE_SETTLE = 8;          // waveforms before a rate run measures its interval
  localparam int WRITE_HEADER = 12;
  localparam int WRITE_WORDS = 32;
  localparam int WRITES_MAX = 24;
  localparam int EXCERPT = 12;
  localparam int SLOT_PERIOD = 32;          // delay model's slot on the configuration bus
  localparam realtime REG_PERIOD = 20.0;

  localparam logic [1:0] LINKS_STOPPED = 2'd0;
  localparam logic [1:0] LINKS_IDLE = 2'd1;
  localparam logic [1:0] LINKS_PLAYING = 2'd2;

  // REGISTER MAP
  localparam logic [8:0] ID = 9'h000;
  localparam logic [8:0] LINK_CTRL = 9'h001;
  localparam logic [8:0] LINK_STATUS = 9'h002;
  localparam logic [8:0] LOST_COUNT = 9'h003;
  localparam logic [8:0] ALIGN_OFFSET = 9'h004;
  localparam logic [8:0] ALIGN_SUM = 9'h005;
  localparam logic [8:0] DELAY_NEXT = 9'h010;
  localparam logic [8:0] RATE_NEXT = 9'h011;
  localparam logic [8:0] COMMIT = 9'h012;
  localparam logic [8:0] DELAY_NOW = 9'h013;

  localparam logic [8:0] CTRL = 9'h000;
  localparam logic [8:0] STATUS = 9'h001;
  localparam logic [8:0] CARR_DIR = 9'h002;
  localparam logic [8:0] CARR_REF = 9'h003;
  localparam logic [8:0] CODE_STEP = 9'h004;
  localparam logic [8:0] COH_LEN = 9'h005;
  localparam logic [8:0] INC_LEN = 9'h006;
  localparam logic [8:0] SHIFTS = 9'h007;
  localparam logic [8:0] DELAY = 9'h008;
  localparam logic [8:0] DLL_CFG = 9'h009;
  localparam logic [8:0] DLL_KP = 9'h00A;
  localparam logic [8:0] DLL_KI = 9'h00B;
  localparam logic [8:0] DLL_CORR = 9'h00C;
  localparam logic [8:0] DLL_VEL = 9'h00D;
  localparam logic [8:0] OFFSET = 9'h00E;
  localparam logic [8:0] DROP_COUNT = 9'h00F;
  localparam logic [8:0] PINIT_X1A = 9'h010;
  localparam logic [8:0] PRN = 9'h014;
  localparam logic [8:0] WF_COUNT = 9'h015;
  localparam logic [8:0] EDGE = 9'h016;

  localparam logic [15:0] ID_BLOCK = 16'h464E;
  localparam logic [7:0] ID_REVISION = 8'h03;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, 8'(LAGS), ID_REVISION};
  localparam logic [31:0] STATUS_ALIGNED = 32'h01;
  localparam logic [31:0] STATUS_SLIP = 32'h02;
  localparam logic [31:0] STATUS_TIMEOUT = 32'h04;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h08;
  localparam logic [31:0] STATUS_DRIFT = 32'h10;

  // DELAY resets to 0, below the lower clamp, so a channel's STATUS.clamped
  // reads 1 from reset although the register table lists STATUS as 0.
  localparam logic [31:0] CHANNEL_STATUS_RESET = 32'h2;

  // Register offsets of the channel configuration in param.hex order.
  localparam logic [8:0] CONFIG_ADDRESS [0:14] = '{
    CTRL, CARR_DIR, CARR_REF, CODE_STEP, COH_LEN, INC_LEN, SHIFTS, DLL_CFG, DLL_KP, DLL_KI,
    9'h010, 9'h011, 9'h012, 9'h013, PRN
  };
  localparam logic [31:0] CONFIG_RESET [0:14] = '{
    32'h0, 32'h0, 32'h0, 32'h4000_0000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h248, 32'h554, 32'h925, 32'h554, 32'h1
  };

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        dir_fclk;
  logic [3:0]  dir_data;
  logic        dir_rst_n;
  logic        ref_fclk;
  logic [3:0]  ref_data;
  logic        ref_rst_n;
  logic [31:0] wf_data;
  logic        wf_valid;
  logic        wf_last;
  logic        wf_ready;
  logic        epoch;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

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
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE DATA
  string       test;
  string       case_folder;
  int          core_period_ps;
  logic [31:0] param [0:255];
  logic [31:0] expected [0:EXPECT_MAX-1];
  logic [31:0] writes [0:WRITE_HEADER+WRITE_WORDS*WRITES_MAX-1];
  realtime     core_period;
  realtime     link_period;

  // LINKS
  logic [1:0] link_mode;
  int         releases;
  int         slots;
  int         period_ps;
  int         dir_phase_ps;
  int         ref_phase_ps;
  int         dir_slot;
  int         ref_slot;
  logic       dir_parked;
  logic       ref_parked;
  logic       dir_finished;
  logic       ref_finished;

  link_driver #(.LINK("dir")) u_dir_link (
    .mode     (link_mode),
    .releases (releases),
    .slots    (slots),
    .period_ps(period_ps),
    .phase_ps (dir_phase_ps),
    .fclk     (dir_fclk),
    .data     (dir_data),
    .slot     (dir_slot),
    .parked   (dir_parked),
    .finished (dir_finished)
  );

  link_driver #(.LINK("ref")) u_ref_link (
    .mode     (link_mode),
    .releases (releases),
    .slots    (slots),
    .period_ps(period_ps),
    .phase_ps (ref_phase_ps),
    .fclk     (ref_fclk),
    .data     (ref_data),
    .slot     (ref_slot),
    .parked   (ref_parked),
    .finished (ref_finished)
  );

  // MONITOR STATE
  int          segment;
  int          received [0:3];
  int          extra [0:3];
  logic [31:0] alive;
  logic [31:0] words [0:WORDS-1];
  int          word_index;
  realtime     header_time;
  realtime     arrival [0:3][0:WAVEFORMS_MAX-1];
  logic        monitor_on;
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_last;
  int          ready_percent;
  logic        ready_forced_low;
  logic        last_word_waits;      // hold every last word for a cycle
  logic        last_word_held;
  int          last_word_stalls;
  int          waveforms_checked;
  logic [31:0] header_log [0:3][0:WAVEFORMS_MAX-1];
  realtime     settled_header [0:3];   // header times for the rate runs
  realtime     latest_header [0:3];
  int          headers_seen [0:3];

  // RUNNING WRITES
  longint      core_count;           // core_clk edges from time zero
  longint      ack_count;            // core_clk edges when reg_ack last rose
  longint      capture_count;        // core_clk edges at the reg_clk edge that captured the last request
  int          combo [0:3];          // outcome combination of each channel's writes
  int          radix [0:3];
  int          outcome [0:WRITES_MAX-1];

  initial core_count = 0;
  always @(posedge reg_ack) ack_count = core_count;

  int          ack_rises;            // rises of reg_ack, runts included

  initial ack_rises = 0;
  always @(posedge reg_ack) ack_rises++;

  // CORE RESET EDGES
  // The top's core logic enters and leaves reset at the second core_clk edge
  // after core_rst_n changes. The bench changes core_rst_n with nonblocking
  // assignments, so that a change at a core_clk edge is taken at the next edge
  // by the block and by these counts alike.
  localparam int CORE_RESET_EDGES = 2;

  longint      entry_edge = CORE_RESET_EDGES;  // core_clk edge at which the core logic last entered reset
  longint      release_edge = -1;              // and at which it last left reset
  logic        core_logic_reset = 1'b0;        // from the entry edge to the release edge

  always @(posedge core_clk) begin
    core_count++;
    if (core_count == entry_edge)
      core_logic_reset <= 1'b1;
    if (core_count == release_edge)
      core_logic_reset <= 1'b0;
  end

  always @(negedge core_rst_n) entry_edge = core_count + CORE_RESET_EDGES;
  always @(posedge core_rst_n) release_edge = core_count + CORE_RESET_EDGES;

  // TEST MODE
  logic        core_clock_on = 1'b1;
  logic        scan_clock_on = 1'b0;
  logic        stream_clock;

  // The stream runs on whichever clock the block's clock muxes select.
  assign stream_clock = test_mode ? scan_clk : core_clk;

  // CLOCKS
  initial begin
    core_period = 10.0;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = core_clock_on ? ~core_clk : 1'b0;
  end

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // FAILURE AND PASS
  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [11:0] top_address(input logic [8:0] offset);
    return {3'd0, offset};
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input logic [8:0] offset);
    return {3'(channel + 1), offset};
  endfunction

  function automatic logic [31:0] channel_param(input int channel, input int index);
    return param[P_CHANNEL + CHANNEL_WORDS * channel + index];
  endfunction

  function automatic logic [31:0] segment_param(input int number, input int index);
    return param[P_SEGMENT + SEGMENT_WORDS * number + index];
  endfunction

  function automatic logic [31:0] event_param(input int index);
    return param[P_EVENT + index];
  endfunction

  // REGISTER BUS
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    #1;
    bus_request(write, address, data, rdata);
  endtask

  // The request rises at once, so that the next reg_clk edge samples it.
  task automatic bus_request(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    int cycles;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles == 2)
        capture_count = core_count;
      if (cycles > 2000)
        fail($sformatf("no acknowledge for address %03h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;

    #1;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 2000)
        fail($sformatf("acknowledge stuck for address %03h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'd0, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %03h reads %08h, expected %08h (mask %08h)", what, address, data,
                     value, mask));
  endtask

  // CLOCK-DOMAIN HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_slot(input int target, input string what);
    while (ref_slot < target && !ref_finished)
      @(posedge core_clk);
    if (ref_slot < target)
      fail($sformatf("links ended before slot %0d (%s)", target, what));
  endtask

  // Events that place a seam in the pair stream must happen in their own slot.
  task automatic wait_slot_exactly(input int target, input string what);
    if (ref_slot > target)
      fail($sformatf("%s is late: slot %0d, planned %0d", what, ref_slot, target));
    wait_slot(target, what);
  endtask

  task automatic require_before(input int target, input string what);
    if (ref_slot >= target)
      fail($sformatf("%s finished at slot %0d, after slot %0d", what, ref_slot, target));
  endtask

  task automatic pulse_epoch();
    @(posedge core_clk);
    #1 epoch = 1'b1;
    core_cycles(2);
    #1 epoch = 1'b0;
  endtask

  // RESETS
  task automatic power_on();
    core_rst_n = 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_mode = LINKS_IDLE;
    #200;
    core_rst_n <= 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // The writers leave reset on link clock edges after the read side does, so
    // the idle clocks run on for a while.
    core_cycles(60);
    link_mode = LINKS_PLAYING;
    wait (dir_parked && ref_parked);
  endtask

  // All four resets fall together, and each rises after its own minimum low time.
  task automatic power_on_minimum();
    core_rst_n = 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_mode = LINKS_IDLE;
    fork
      #80.0 reg_rst_n = 1'b1;
      begin
        #(4.0 * link_period);
        dir_rst_n = 1'b1;
        ref_rst_n = 1'b1;
      end
      #100.0 core_rst_n <= 1'b1;
    join
    core_cycles(60);
    link_mode = LINKS_PLAYING;
    wait (dir_parked && ref_parked);
  endtask

  task automatic link_reset(input logic zenith, input int cycles, input realtime phase);
    if (zenith) begin
      @(posedge dir_fclk);
      #(phase);
      dir_rst_n = 1'b0;
      repeat (cycles) @(posedge dir_fclk);
      #(phase);
      dir_rst_n = 1'b1;
    end else begin
      @(posedge ref_fclk);
      #(phase);
      ref_rst_n = 1'b0;
      repeat (cycles) @(posedge ref_fclk);
      #(phase);
      ref_rst_n = 1'b1;
    end
  endtask

  task automatic core_reset(input realtime length);
    core_rst_n <= 1'b0;
    #(length);
    core_rst_n <= 1'b1;
  endtask

  // CHANNEL SET-UP
  task automatic configure_channels(input logic reset_state);
    logic [31:0] value;
    for (int channel = 0; channel < 4; channel++) begin
      for (int index = 1; index < 15; index++) begin
        value = channel_param(channel, index);
        if (!reset_state || value != CONFIG_RESET[index])
          write_register(channel_address(channel, CONFIG_ADDRESS[index]), value);
      end
      write_register(top_address(DELAY_NEXT + 9'(4 * channel)), channel_param(channel, 15));
      if (!reset_state || channel_param(channel, 16) != 0)
        write_register(top_address(RATE_NEXT + 9'(4 * channel)), channel_param(channel, 16));
      write_register(top_address(COMMIT + 9'(4 * channel)), 32'd1);
    end

    // The delay model writes every channel's DELAY within 128 cycles of the epoch.
    pulse_epoch();
    core_cycles(140);
  endtask

  task automatic enable_channels();
    for (int channel = 0; channel < 4; channel++)
      write_register(channel_address(channel, CTRL), channel_param(channel, 0));
  endtask

  task automatic begin_segment(input int number);
    if (number >= int'(param[P_SEGMENTS]))
      fail($sformatf("the case has no segment %0d", number));
    segment = number;
    alive = (segment_param(number, 0) >= 32) ? '1 : ((32'd1 << segment_param(number, 0)) - 1);
    for (int channel = 0; channel < 4; channel++) begin
      received[channel] = 0;
      extra[channel] = 0;
      combo[channel] = 0;
      radix[channel] = 1;
    end
  endtask

  task automatic bring_up(input int number, input int start_wait);
    wait (dir_parked && ref_parked);
    segment = -1;
    write_register(top_address(LINK_CTRL), 32'd1);
    core_cycles(start_wait);
    releases = releases + 1;
    configure_channels(1'b1);
    enable_channels();
    begin_segment(number);
    require_before(segment_param(number, 7) - 8, "channel set-up");
  endtask

  task automatic restart_channels(input int number, input int deadline);
    segment = -1;
    for (int channel = 0; channel < 4; channel++)
      write_register(channel_address(channel, CTRL), 32'd0);
    enable_channels();
    begin_segment(number);
    require_before(deadline, "channel restart");
  endtask

  // EXPECTED DATA
  // Per segment and hypothesis, each channel has one block for each
  // combination of the outcomes of its running writes.
  function automatic int combinations(input int number, input int channel);
    return segment_param(number, 10 + channel) == 0 ? 1 : int'(segment_param(number, 10 + channel));
  endfunction

  function automatic int block_size(input int number, input int channel);
    return segment_param(number, 2 + channel) * (WORDS + RECORD_WORDS) + FINAL_WORDS;
  endfunction

  function automatic int hypothesis_stride(input int number);
    int size;
    size = 0;
    for (int other = 0; other < 4; other++)
      size += combinations(number, other) * block_size(number, other);
    return size;
  endfunction

  function automatic int channel_block(input int number, input int hypothesis, input int channel);
    int base;
    base = segment_param(number, 1) + hypothesis * hypothesis_stride(number);
    for (int other = 0; other < channel; other++)
      base += combinations(number, other) * block_size(number, other);
    return base + combo[channel] * block_size(number, channel);
  endfunction

  function automatic int first_set(input logic [31:0] mask);
    for (int hypothesis = 0; hypothesis < HYPOTHESES_MAX; hypothesis++)
      if (mask[hypothesis])
        return hypothesis;
    return 0;
  endfunction

  function automatic int record_base(input int number, input int hypothesis, input int channel);
    return channel_block(number, hypothesis, channel) + segment_param(number, 2 + channel) * WORDS;
  endfunction

  function automatic int final_base(input int number, input int hypothesis, input int channel);
    return record_base(number, hypothesis, channel) + segment_param(number, 2 + channel) * RECORD_WORDS;
  endfunction

  // STREAM MONITOR
  task automatic check_waveform();
    int channel;
    int index;
    int base;
    int count;
    int hypotheses;
    int last_hypothesis;
    int last_word;
    logic [31:0] survivors;

    channel = int'(words[0][31:30]);
    header_log[channel][headers_seen[channel] % WAVEFORMS_MAX] = words[0];
    if (headers_seen[channel] == RATE_SETTLE)
      settled_header[channel] = header_time;
    latest_header[channel] = header_time;
    headers_seen[channel]++;
    if (segment < 0) begin
      extra[channel]++;
      return;
    end
    count = segment_param(segment, 2 + channel);
    index = received[channel];
    if (index >= count) begin
      extra[channel]++;
      return;
    end
    arrival[channel][index] = header_time;

    hypotheses = segment_param(segment, 0);
    survivors = alive;
    last_hypothesis = 0;
    last_word = 0;
    for (int hypothesis = 0; hypothesis < hypotheses; hypothesis++) begin
      if (!alive[hypothesis])
        continue;
      base = channel_block(segment, hypothesis, channel) + index * WORDS;
      for (int word = 0; word < WORDS; word++) begin
        if (words[word] !== expected[base + word]) begin
          survivors[hypothesis] = 1'b0;
          last_hypothesis = hypothesis;
          last_word = word;
          break;
        end
      end
    end

    if (survivors == 0) begin
      base = channel_block(segment, last_hypothesis, channel) + index * WORDS;
      fail($sformatf("segment %0d channel %0d waveform %0d word %0d (hypothesis %0d of %0d, outcomes %0d): expected %08h, got %08h",
                     segment, channel, index, last_word, last_hypothesis, hypotheses, combo[channel],
                     expected[base + last_word], words[last_word]));
    end
    if (hypotheses > 1 && survivors != alive && $countones(survivors) == 1)
      $display("segment %0d follows hypothesis %0d of %0d", segment, first_set(survivors), hypotheses);
    alive = survivors;
    received[channel] = index + 1;
    waveforms_checked++;
  endtask

  always @(posedge stream_clock) begin
    if (!monitor_on || core_logic_reset) begin
      word_index = 0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && (wf_valid !== 1'b1 || wf_data !== held_data || wf_last !== held_last))
        fail("wf_valid fell or the word changed before it transferred");

      if (wf_valid === 1'b1 && wf_ready === 1'b1) begin
        if (word_index == 0)
          header_time = $realtime;
        words[word_index] = wf_data;
        if (wf_last === 1'b1) begin
          if (word_index != WORDS - 1)
            fail($sformatf("waveform of %0d words", word_index + 1));
          check_waveform();
          word_index = 0;
        end else begin
          word_index++;
          if (word_index >= WORDS)
            fail("waveform without wf_last");
        end
      end

      if (wf_valid === 1'b1 && wf_last === 1'b1) begin
        if (wf_ready !== 1'b1)
          last_word_stalls++;
        else
          last_word_held = 1'b0;
      end

      held_valid = (wf_valid === 1'b1) && (wf_ready !== 1'b1);
      held_data = wf_data;
      held_last = wf_last;
    end
  end

  // Back-pressure changes a nanosecond after the edge.
  always @(posedge stream_clock) begin
    #1;
    if (ready_forced_low) begin
      wf_ready = 1'b0;
    end else if (last_word_waits && wf_valid === 1'b1 && wf_last === 1'b1 && !last_word_held) begin
      wf_ready = 1'b0;
      last_word_held = 1'b1;
    end else if (ready_percent >= 100) begin
      wf_ready = 1'b1;
    end else begin
      wf_ready = ($urandom_range(99) < ready_percent);
    end
  end

  task automatic wait_segment(input int number);
    int count;
    for (int channel = 0; channel < 4; channel++) begin
      count = segment_param(number, 2 + channel);
      wait (received[channel] >= count || segment != number);
      if (segment != number)
        fail($sformatf("segment %0d left before its waveforms arrived", number));
    end
  endtask

  // FINAL STATE
  task automatic check_received(input int number);
    for (int channel = 0; channel < 4; channel++)
      if (received[channel] != segment_param(number, 2 + channel) || extra[channel] != 0)
        fail($sformatf("channel %0d sent %0d waveforms, expected %0d", channel,
                       received[channel] + extra[channel], segment_param(number, 2 + channel)));
  endtask

  task automatic final_checks(input int number);
    wait ((dir_finished || dir_parked) && (ref_finished || ref_parked));
    core_cycles(400);
    check_received(number);
    check_final_registers(number);
  endtask

  task automatic check_final_registers(input int number);
    int hypothesis;
    int base;
    string names [0:6];
    logic [8:0] offsets [0:6];
    names = '{"WF_COUNT", "STATUS", "OFFSET", "DLL_CORR", "DLL_VEL", "EDGE", "DROP_COUNT"};
    offsets = '{WF_COUNT, STATUS, OFFSET, DLL_CORR, DLL_VEL, EDGE, DROP_COUNT};

    hypothesis = first_set(alive);
    for (int channel = 0; channel < 4; channel++) begin
      base = final_base(number, hypothesis, channel);
      for (int index = 0; index < 7; index++)
        check_register(channel_address(channel, offsets[index]), expected[base + index], '1,
                       $sformatf("channel %0d %s at the end", channel, names[index]));
    end
    if (segment_param(number, 9) != NO_CHECK)
      check_register(top_address(LOST_COUNT), segment_param(number, 9), '1, "LOST_COUNT at the end");
  endtask

  task automatic check_alignment(input logic [31:0] status, input int number);
    logic [31:0] data;
    logic signed [15:0] offset;
    logic signed [27:0] sum;
    wait_slot(segment_param(number, 7) + 100, "alignment check");
    check_register(top_address(LINK_STATUS), status, 32'h1F, "LINK_STATUS once aligned");
    offset = 16'(segment_param(number, 8));
    check_register(top_address(ALIGN_OFFSET), 32'(offset), 32'hFFFF, "ALIGN_OFFSET");
    read_register(top_address(ALIGN_SUM), data);
    sum = data[27:0];
    if (sum < 2048 * offset - 1024 || sum > 2048 * offset + 1023)
      fail($sformatf("ALIGN_SUM %0d does not round to the offset %0d", sum, offset));
    check_register(top_address(LOST_COUNT), 32'(2048 + offset), '1, "LOST_COUNT after alignment");
  endtask

  // After a link reset the offset counts the zenith entries written before the
  // nadir writer is released again, so only its range is known.
  task automatic check_link_offset(input int low, input int high, input string what);
    logic [31:0] data;
    logic signed [15:0] offset;
    read_register(top_address(ALIGN_OFFSET), data);
    offset = data[15:0];
    if (int'(offset) < low || int'(offset) > high)
      fail($sformatf("ALIGN_OFFSET %0d %s", offset, what));
    $display("ALIGN_OFFSET %0d %s", offset, what);
  endtask

  // THROUGHPUT
  task automatic report_rate();
    real lowest;
    real rate;
    real mean_pair;
    real mean_time;
    real covariance;
    real variance;
    real pair;
    int count;
    int base;
    lowest = 1.0e9;
    for (int channel = 0; channel < 4; channel++) begin
      count = received[channel];
      if (count < 3)
        fail($sformatf("channel %0d sent too few waveforms to measure its rate", channel));
      base = record_base(0, 0, channel);
      mean_pair = 0.0;
      mean_time = 0.0;
      for (int index = 0; index < count; index++) begin
        mean_pair += real'(expected[base + RECORD_WORDS * index]) / count;
        mean_time += arrival[channel][index] / count;
      end
      covariance = 0.0;
      variance = 0.0;
      for (int index = 0; index < count; index++) begin
        pair = real'(expected[base + RECORD_WORDS * index]) - mean_pair;
        covariance += pair * (arrival[channel][index] - mean_time);
        variance += pair * pair;
      end
      rate = 1000.0 * variance / covariance;
      $display("channel %0d takes %0.3f Msps over %0d waveforms", channel, rate, count);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE channel_msps %0.3f", lowest);
    if (lowest < 40.9)
      fail($sformatf("channel rate %0.3f Msps is below 40.9", lowest));
  endtask

  // RUNNING WRITES
  // Each write is raised after the reg_clk edge that the case names, counted
  // in core_clk edges. The port captures it two reg_clk edges later, and the
  // partitions see it a fixed number of core cycles after that edge, one
  // more where it meets the delay model's slot. The pair timeline that the
  // case holds gives the landing pair and whether a pair came in the write's
  // own cycle. The bench then takes the expected waveforms written for that
  // outcome, and fails an outcome that the case has no expectation for.
  function automatic logic [31:0] write_word(input int write, input int index);
    return writes[WRITE_HEADER + WRITE_WORDS * write + index];
  endfunction

  function automatic string register_name(input logic [31:0] address);
    case (address)
      32'h002: return "CARR_DIR";
      32'h003: return "CARR_REF";
      32'h004: return "CODE_STEP";
      default: return $sformatf("register %03h", address);
    endcase
  endfunction

  function automatic string meeting_names(input logic [31:0] kinds);
    string names;
    string labels [0:5];
    labels = '{"pair", "direct W boundary", "reflected W boundary", "dump", "double", "delay-line bank"};
    names = "";
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (kinds[bit_index])
        names = {names, names == "" ? "" : ", ", labels[bit_index]};
    return names == "" ? "no pair" : names;
  endfunction

  task automatic load_writes();
    writes = '{default: 32'd0};
    $readmemh({case_folder, "writes.hex"}, writes);
    if (writes[0] > WRITES_MAX)
      fail($sformatf("the case has %0d running writes, the bench holds %0d", writes[0], WRITES_MAX));
    if (writes[9] != 32'(core_period_ps))
      fail($sformatf("the running writes were aimed at a core period of %0d ps", writes[9]));
  endtask

  // The probe run that measures a case's pair timeline also records where
  // the bench's own accesses end. The last writes[10] writes follow a restart
  // in the case's second segment.
  task automatic timed_writes(input logic restarted);
    int first;
    int last;
    first = restarted ? int'(writes[0] - writes[10]) : 0;
    last = restarted ? int'(writes[0]) : int'(writes[0] - writes[10]);
    $display("BENCH running writes from core_clk edge %0d", core_count);
    for (int write = first; write < last; write++)
      timed_write(write);
  endtask

  task automatic timed_write(input int write);
    int channel;
    longint issue;
    longint after;
    longint cycle;
    longint landing_cycle;
    int first;
    int length;
    int landing;
    logic with_pair;
    logic matters;
    int found;
    int window;
    logic [31:0] kinds;
    logic [31:0] aimed;
    string relation;
    channel = int'(write_word(write, 0));
    issue = longint'(write_word(write, 3));
    aimed = write_word(write, 4);

    // request at the planned edge
    @(posedge reg_clk);
    while (core_count < issue)
      @(posedge reg_clk);
    if (core_count != issue)
      fail($sformatf("running write %0d is late: core_clk edge %0d, planned %0d", write, core_count, issue));
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = channel_address(channel, 9'(write_word(write, 1)));
    reg_wdata = write_word(write, 2);
    @(posedge reg_clk);
    @(posedge reg_clk);
    cycle = core_count + longint'(writes[2]);
    if (cycle % longint'(writes[3]) == longint'(writes[4]))
      cycle++;
    ack_count = -1;
    while (reg_ack !== 1'b1)
      @(posedge reg_clk);
    #1 reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);

    // write cycle and landing pair
    after = ack_count - cycle;
    if (after < longint'(writes[5]) || after > longint'(writes[6]))
      fail($sformatf("running write %0d: reg_ack rose %0d core cycles after the write's cycle %0d, outside %0d to %0d",
                     write, after, cycle, writes[5], writes[6]));
    first = int'(write_word(write, 6));
    length = int'(write_word(write, 7));
    landing = -1;
    for (int index = 0; index < length && landing < 0; index++) begin
      if (longint'(write_word(write, 8 + index)) > cycle) begin
        if (index == 0)
          fail($sformatf("running write %0d in cycle %0d comes before its pair timeline", write, cycle));
        landing = first + index;
        landing_cycle = longint'(write_word(write, 8 + index));
        with_pair = longint'(write_word(write, 7 + index)) == cycle;
      end
    end
    if (landing < 0)
      fail($sformatf("running write %0d in cycle %0d comes after its pair timeline", write, cycle));

    // outcome
    matters = write_word(write, 19) != 0;
    found = -1;
    for (int index = 0; index < int'(write_word(write, 5)); index++)
      if (int'(write_word(write, 20 + 3 * index)) == landing
          && (!matters || write_word(write, 21 + 3 * index) == 32'(with_pair)))
        found = index;
    if (found < 0)
      fail($sformatf("running write %0d to channel %0d %s: landing pair %0d%s has no expected outcome", write,
                     channel, register_name(write_word(write, 1)), landing,
                     with_pair ? " with a pair in the write's cycle" : ""));
    kinds = write_word(write, 22 + 3 * found);
    window = int'(ack_count - landing_cycle) + 1;
    relation = with_pair ? "a pair" : "no pair";
    $display("WRITE %0d channel %0d %s = %08h in cycle %0d: landing pair %0d in cycle %0d, %s in the write's cycle, meeting %s, reg_ack %0d cycles after the landing pair",
             write, channel, register_name(write_word(write, 1)), write_word(write, 2), cycle, landing, landing_cycle,
             relation, matters ? meeting_names(kinds) : "not aimed", window);
    if (window < int'(writes[7]) || window > int'(writes[8]))
      fail($sformatf("running write %0d: reg_ack rose %0d cycles after the landing pair, outside %0d to %0d", write,
                     window, writes[7], writes[8]));
    if ((kinds & aimed) != aimed)
      fail($sformatf("running write %0d was aimed at %s and reached %s", write, meeting_names(aimed),
                     meeting_names(kinds)));
    outcome[write] = found;
    combo[channel] += found * radix[channel];
    radix[channel] *= int'(write_word(write, 5));
  endtask

  // The meetings of a case with several hypotheses hold for the one named.
  task automatic check_write_hypothesis();
    if (writes[0] != 0 && !alive[writes[1]])
      fail($sformatf("the running writes' meetings were planned for hypothesis %0d, which the waveforms ruled out",
                     writes[1]));
  endtask

  // RUNS
  task automatic run_plain();
    power_on();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    wait_segment(0);
    final_checks(0);
  endtask

  task automatic run_random_start();
    power_on_minimum();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    wait_segment(0);
    final_checks(0);
  endtask

  // While every channel dumps, the settings it uses are written with the values
  // they hold, and the loop gains, which it does not use, with new values. The
  // waveforms must not change, and the gains must read back. Then each channel
  // takes a new CODE_STEP, CARR_DIR and CARR_REF at the cycles the case plans.
  task automatic run_max_rate();
    load_writes();
    power_on();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    for (int channel = 3; channel >= 0; channel--) begin
      for (int index = 0; index < 7; index++)
        write_register(channel_address(channel, CONFIG_ADDRESS[index]), channel_param(channel, index));
      write_register(channel_address(channel, PRN), channel_param(channel, 14));
      write_register(channel_address(channel, DLL_KP), 32'(16'h7F00 + channel));
      write_register(channel_address(channel, DLL_KI), 32'(16'h8100 + channel));
    end
    timed_writes(1'b0);
    wait_segment(0);
    final_checks(0);

    for (int channel = 0; channel < 4; channel++) begin
      check_register(channel_address(channel, DLL_KP), 32'(16'h7F00 + channel), '1, "DLL_KP written while the channel dumps");
      check_register(channel_address(channel, DLL_KI), 32'(16'h8100 + channel), '1, "DLL_KI written while the channel dumps");
    end
    run_line_reads();
  endtask

  // DELAY-LINE READS PAST THE BOUND
  // One channel restarts alone at a slow CODE_STEP, on the delay-line words
  // that its first segment left. A running write raises the step beyond the
  // specification's bound, so its reads meet their writes, and a new DELAY
  // through the epoch then lowers its target, so its doubles take the reads
  // past their writes.
  localparam realtime LINE_RELEASE_WAIT = 24000.0;

  realtime parked_time;

  always @(posedge ref_parked) parked_time = $realtime;

  task automatic run_line_reads();
    int channel;
    channel = int'(event_param(4));
    wait (dir_parked && ref_parked);
    segment = -1;
    for (int other = 0; other < 4; other++)
      write_register(channel_address(other, CTRL), 32'd0);
    write_register(channel_address(channel, CODE_STEP), event_param(0));
    write_register(top_address(DELAY_NEXT + 9'(4 * channel)), event_param(1));
    write_register(top_address(COMMIT + 9'(4 * channel)), 32'd1);

    // The links start again a fixed time after they stopped, so the pairs come
    // in the cycles that the probe run measured, however late the first
    // segment's last waveform was.
    if ($realtime > parked_time + LINE_RELEASE_WAIT)
      fail("the accesses before the restart end after the links' planned release");
    #(parked_time + LINE_RELEASE_WAIT - $realtime);
    releases = releases + 1;
    pulse_epoch();
    core_cycles(140);
    write_register(top_address(DELAY_NEXT + 9'(4 * channel)), event_param(2));
    write_register(top_address(COMMIT + 9'(4 * channel)), 32'd1);
    write_register(channel_address(channel, CTRL), channel_param(channel, 0));
    begin_segment(1);
    require_before(segment_param(1, 7) - 8, "channel restart");

    timed_writes(1'b1);
    wait_slot_exactly(int'(event_param(3)), "delay step after the restart");
    pulse_epoch();
    wait_segment(1);
    final_checks(1);
  endtask

  task automatic run_workload();
    run_plain();
    report_rate();
  endtask

  task automatic run_late_link();
    power_on();
    bring_up(0, int'(event_param(0)));
    check_alignment(event_param(1), 0);
    wait_segment(0);
    final_checks(0);

    segment = -1;
    check_offset_limit(-512, int'(event_param(2)), int'(event_param(3)), "with the zenith link late");
    check_offset_limit(512, int'(event_param(4)), int'(event_param(5)), "with the nadir link late");
    check_offset_limit(512, int'(event_param(6)), int'(event_param(7)), "with the nadir link just beyond the limit");
  endtask

  // After a stop one link starts again 800 samples after the other. The pairer
  // takes the offset limit, finds that it has already discarded entries beyond
  // it, and flushes again with a timeout. A nadir link 518 samples late has had
  // nothing discarded past the limit, and the pairer must flush all the same.
  task automatic check_offset_limit(input int limit, input int low, input int high, input string what);
    logic [31:0] data;
    logic [31:0] previous;
    int reads;
    wait (dir_parked && ref_parked);
    core_cycles(100);
    write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT);
    check_register(top_address(LINK_STATUS), 32'h0, 32'h1F, {"LINK_STATUS before the start ", what});
    read_register(top_address(ALIGN_OFFSET), previous);
    releases = releases + 1;

    reads = 0;
    do begin
      read_register(top_address(ALIGN_OFFSET), data);
      reads++;
      if (reads > 400)
        fail({"ALIGN_OFFSET unchanged ", what});
    end while (data[15:0] == previous[15:0]);
    if (data[15:0] !== 16'(limit))
      fail($sformatf("ALIGN_OFFSET %0d %s, expected %0d", $signed(data[15:0]), what, limit));
    check_register(top_address(LINK_STATUS), STATUS_TIMEOUT, STATUS_ALIGNED | STATUS_TIMEOUT,
                   {"LINK_STATUS at the offset limit ", what});

    reads = 0;
    do begin
      read_register(top_address(LINK_STATUS), data);
      reads++;
      if (reads > 400)
        fail({"links not aligned again ", what});
    end while ((data & STATUS_ALIGNED) == 0);
    check_link_offset(low, high, {"after the flush ", what});
  endtask

  task automatic run_outage();
    logic [31:0] data;
    logic signed [15:0] offset;
    power_on();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);

    wait_slot(int'(event_param(0)), "realignment after the outage");
    check_register(top_address(LINK_STATUS), event_param(1), 32'h1F, "LINK_STATUS after the outage");
    read_register(top_address(ALIGN_OFFSET), data);
    offset = data[15:0];
    if (int'(offset) < int'(event_param(2)) || int'(offset) > int'(event_param(3)))
      fail($sformatf("ALIGN_OFFSET %0d after the outage", offset));
    read_register(top_address(LOST_COUNT), data);
    if (data <= 2048)
      fail($sformatf("LOST_COUNT %0d after the outage", data));
    $display("after the outage ALIGN_OFFSET is %0d and LOST_COUNT %0d", offset, data);
    write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT | STATUS_OVERFLOW);
    check_register(top_address(LINK_STATUS), STATUS_ALIGNED, 32'h1F, "LINK_STATUS after clearing");

    wait_segment(0);
    final_checks(0);
    write_register(channel_address(1, STATUS), 32'h08);
    check_register(channel_address(1, STATUS), 32'h0, 32'h08, "channel STATUS.slip after clearing");

    // CORE RESET IN A NADIR OUTAGE
    // The zenith link goes on alone, and the nadir write pointer must be cleared
    // although no nadir edge comes until both links start again.
    check_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT, 32'h1F,
                   "LINK_STATUS with both links stopped");
    releases = releases + 1;
    wait_slot_exactly(int'(event_param(4)), "core reset in the nadir outage");
    core_reset(100.0);
    check_top_reset("after a core reset in the nadir outage");
    bring_up(1, 0);
    check_alignment(STATUS_ALIGNED, 1);
    wait_segment(1);
    final_checks(1);
  endtask

  // The window sum must round to the offset and lie within 1/32 sample of the
  // model's sum.
  task automatic check_window_sum(input int expected, input int rounded, input string what);
    logic [31:0] data;
    logic signed [27:0] sum;
    read_register(top_address(ALIGN_SUM), data);
    sum = data[27:0];
    if (((int'(sum) + 1024) >>> 11) != rounded || int'(sum) - expected > 64 || expected - int'(sum) > 64)
      fail($sformatf("ALIGN_SUM %0d %s, the model sums %0d, rounded %0d", sum, what, expected, rounded));
    $display("ALIGN_SUM %0d %s (S / 2048 = %0.3f), the model sums %0d", sum, what, real'(sum) / 2048.0, expected);
  endtask

  // The nadir clock stops while the channels track, and the timeout flush starts
  // the zenith count. Once the nadir link writes again the zenith count leads by
  // 513 to 523, beyond the offset limit, so the pairer must flush again when the
  // window ends and realign from there with both links running.
  task automatic run_zenith_lead();
    logic [31:0] data;
    logic [31:0] status;
    logic signed [15:0] offset;
    int reads;
    power_on();
    bring_up(0, int'(event_param(0)));
    check_alignment(STATUS_ALIGNED, 0);

    // TIMEOUT IN THE OUTAGE
    wait_slot(int'(event_param(1)), "timeout in the nadir outage");
    check_register(top_address(LINK_STATUS), event_param(2), 32'h1F, "LINK_STATUS after the timeout");
    write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT | STATUS_OVERFLOW);
    check_register(top_address(LINK_STATUS), 32'h0, 32'h1F, "LINK_STATUS cleared in the outage");

    // OFFSET BEYOND THE LIMIT
    // The check comes late in the second window, when a pairer that took the
    // limited offset would already pair.
    wait_slot(int'(event_param(3)), "offset beyond the limit");
    read_register(top_address(LINK_STATUS), status);
    read_register(top_address(ALIGN_OFFSET), data);
    offset = data[15:0];
    if (status[0] !== 1'b0)
      fail($sformatf("pairs made at ALIGN_OFFSET %0d after a window that rounds to %0d", offset,
                     int'(event_param(5))));
    if (offset != 16'sd512)
      fail($sformatf("ALIGN_OFFSET %0d after a window that rounds to %0d, expected 512", offset,
                     int'(event_param(5))));
    if ((status & 32'h1F) !== STATUS_TIMEOUT)
      fail($sformatf("LINK_STATUS %02h after the offset beyond the limit, expected the timeout alone",
                     status[4:0]));
    check_window_sum(int'(event_param(4)), int'(event_param(5)), "after the outage");

    // REALIGNMENT FROM THE SECOND FLUSH
    reads = 0;
    do begin
      read_register(top_address(LINK_STATUS), status);
      reads++;
      if (reads > 400)
        fail("links not aligned again after the offset beyond the limit");
    end while (status[0] !== 1'b1);
    check_register(top_address(LINK_STATUS), STATUS_ALIGNED | STATUS_TIMEOUT, 32'h1F,
                   "LINK_STATUS aligned again");
    check_register(top_address(ALIGN_OFFSET), event_param(6), 32'hFFFF, "ALIGN_OFFSET aligned again");
    check_window_sum(int'(event_param(8)), int'(event_param(6)), "aligned again");
    read_register(top_address(LOST_COUNT), data);
    if (data != event_param(7))
      fail($sformatf("LOST_COUNT %0d aligned again, expected %0d", data, event_param(7)));
    $display("aligned again with ALIGN_OFFSET %0d and LOST_COUNT %0d", int'(event_param(6)), data);

    wait_segment(0);
    final_checks(0);
  endtask

  // LOST_COUNT is read while the pairer discards entries to realign. It must never
  // fall except at a write, which clears it at once, and it stops once the links are
  // aligned. Without a write the realignment discards 1024 nadir entries and 1024 + d
  // zenith entries, d being 0 to 16 here.
  task automatic watch_lost_count(input logic [31:0] base, input int deadline, input logic clear);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] settled;
    int reads;
    logic cleared;
    previous = base;
    reads = 0;
    cleared = 1'b0;
    while (ref_slot < deadline) begin
      read_register(top_address(LOST_COUNT), data);
      if (data < previous)
        fail($sformatf("LOST_COUNT fell from %0d to %0d while counting", previous, data));
      previous = data;
      reads++;
      if (clear && !cleared && data - base > 600) begin
        write_register(top_address(LOST_COUNT), 32'h0);
        read_register(top_address(LOST_COUNT), data);
        if (data > 64)
          fail($sformatf("LOST_COUNT reads %0d after a write while counting", data));
        previous = data;
        cleared = 1'b1;
      end
    end
    read_register(top_address(LOST_COUNT), data);
    read_register(top_address(LOST_COUNT), settled);
    if (data < previous || settled !== data)
      fail($sformatf("LOST_COUNT %0d, %0d, %0d once aligned", previous, data, settled));
    if (clear && !cleared)
      fail("LOST_COUNT was not written while counting");
    if (!clear && (settled - base < 2048 - 64 || settled - base > 2048 + 16 + 64))
      fail($sformatf("LOST_COUNT rose by %0d over a realignment", settled - base));
    $display("LOST_COUNT read %0d times while counting, %0d once aligned", reads, settled);
  endtask

  task automatic run_ref_reset();
    logic [31:0] data;
    logic [31:0] lost;
    int first_reset;
    int second_reset;
    int core_reset_slot;
    int reset_slot;
    int rises;
    first_reset = int'(event_param(0));
    second_reset = int'(event_param(2));
    core_reset_slot = int'(event_param(4));

    power_on();
    bring_up(0, 0);

    // short and long nadir resets, each with an access in the first cycle after
    // The long one has a resync written while the nadir link is in reset.
    for (int index = 0; index < 2; index++) begin
      reset_slot = index == 0 ? first_reset : second_reset;
      wait_slot_exactly(reset_slot, "nadir reset");
      fork
        link_reset(1'b0, int'(event_param(1 + 2 * index)), 0.375 * link_period);
        if (index == 1) begin
          repeat (8) @(posedge ref_fclk);
          write_register(top_address(LINK_CTRL), 32'h3);
          if (ref_rst_n !== 1'b0)
            fail("the resync write ended after the nadir reset");
        end
      join
      read_register(top_address(LINK_STATUS), data);
      if ((data & STATUS_SLIP) == 0)
        fail($sformatf("LINK_STATUS %02h without slip after a nadir reset", data));
      read_register(top_address(LOST_COUNT), lost);
      wait_segment(index);
      restart_channels(index + 1, reset_slot + 1000);

      watch_lost_count(lost, reset_slot + 1100, index == 1);
      if (index == 1)
        check_register(top_address(LINK_CTRL), 32'h1, '1, "LINK_CTRL after a resync in a nadir reset");
      check_register(top_address(LINK_STATUS),
                     STATUS_ALIGNED | STATUS_SLIP | (index == 1 ? STATUS_TIMEOUT : 32'h0), 32'h1F,
                     "LINK_STATUS after a nadir reset");
      check_link_offset(0, 16, "after a nadir reset");
      write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT);
    end

    // core reset in mid-traffic with a request waiting
    // The links stop 30 slots after it, and the model has both writers leave
    // reset before that. No access is in flight when core_rst_n falls, and the
    // read is raised once the core logic is in reset, so reg_ack must not rise
    // until the core logic has left reset.
    wait_slot_exactly(core_reset_slot, "core reset");
    wait_segment(2);
    segment = -1;
    rises = ack_rises;
    fork
      begin
        core_reset(150.0);
        require_before(core_reset_slot + 27, "core reset");
      end
      begin
        #0.5;
        while (core_count < entry_edge)
          @(posedge core_clk);
        read_register(top_address(LINK_CTRL), data);
      end
      begin
        #0.5;
        while (core_rst_n !== 1'b1 || core_count < release_edge)
          @(posedge core_clk);
        if (ack_rises != rises)
          fail("reg_ack rose in a core reset that no access was in flight for");
      end
    join
    if (data !== 32'h0)
      fail($sformatf("LINK_CTRL reads %08h after the core reset", data));

    bring_up(3, 0);
    wait_segment(3);
    final_checks(3);
  endtask

  task automatic run_saturate();
    run_plain();
    write_register(channel_address(0, STATUS), 32'h04);
    check_register(channel_address(0, STATUS), 32'h0, 32'h04, "channel STATUS.sat after clearing");
  endtask

  task automatic run_delay_clamp();
    logic [31:0] first;
    logic [31:0] second;
    power_on();
    bring_up(0, 0);
    wait_slot(int'(event_param(0)), "clamp check");
    for (int channel = 0; channel < 4; channel++) begin
      check_register(channel_address(channel, STATUS), event_param(1 + channel), 32'h3,
                     $sformatf("channel %0d STATUS", channel));
      if (event_param(5 + channel) != NO_CHECK) begin
        check_register(channel_address(channel, OFFSET), event_param(5 + channel), '1,
                       $sformatf("channel %0d OFFSET", channel));
      end else begin
        read_register(channel_address(channel, OFFSET), first);
        read_register(channel_address(channel, OFFSET), second);
        if (second <= first || first < 150)
          fail($sformatf("channel %0d OFFSET %0d then %0d while holding", channel, first, second));
      end
    end
    wait_segment(0);
    final_checks(0);
  endtask

  task automatic run_dll();
    int channel;
    int count;
    int base;
    logic [31:0] data;
    channel = int'(event_param(0));
    count = int'(event_param(1));
    last_word_waits = 1'b1;
    load_writes();
    power_on();
    bring_up(0, 0);
    fork
      for (int index = 2; index < 5; index++) begin
        wait_slot_exactly(int'(event_param(index)), "epoch");
        pulse_epoch();
      end
    join_none
    timed_writes(1'b0);
    wait (received[channel] >= count);
    read_register(channel_address(channel, DLL_CORR), data);
    base = record_base(0, 0, channel) + RECORD_WORDS * (count - 1);
    if (data !== expected[base + 1] && data !== expected[base + RECORD_WORDS + 1])
      fail($sformatf("channel %0d DLL_CORR %08h after %0d waveforms, expected %08h", channel, data, count,
                     expected[base + 1]));
    wait_segment(0);
    final_checks(0);
  endtask

  // Both FIFOs are emptied by a core reset, so nothing is left to count as lost.
  task automatic check_top_reset(input string what);
    check_register(top_address(LOST_COUNT), 32'h0, '1, {"LOST_COUNT ", what});
    check_register(top_address(LINK_STATUS), 32'h0, '1, {"LINK_STATUS ", what});
    check_register(top_address(ALIGN_OFFSET), 32'h0, '1, {"ALIGN_OFFSET ", what});
  endtask

  // REGISTER RESET IN A HANDSHAKE
  // A first stage that resolves late moves the bus reset to the fourth reg_clk
  // edge after the fall. reg_rst_n changes 1 ns after an edge here, so the bus
  // side must enter reset at exactly the third.
  localparam int BUS_RESET_EDGE = 3;

  // The write is raised after a reg_clk edge and reg_rst_n falls after the given
  // number of further edges, or one edge before the write where the number is -1.
  // The master holds reg_req until reg_ack rises or the bus side is in reset, and
  // the reset lasts its minimum of 4 cycles. An acknowledge at the first two edges
  // after the fall is returned by its edge.
  task automatic register_reset_in_handshake(input logic [11:0] address, input logic [31:0] wdata,
                                             input int cycle, output logic acknowledged, output int ack_edge);
    int rises;
    acknowledged = 1'b0;
    ack_edge = 0;
    @(posedge reg_clk);
    #1;
    if (cycle >= 0) begin
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = wdata;
    end
    for (int count = 1; count <= cycle; count++) begin
      @(posedge reg_clk);
      #1;
      if (reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        reg_req = 1'b0;
      end
    end
    reg_rst_n = 1'b0;

    // reg_ack is sampled 1 ns after each edge, and a rise that is already
    // gone by then is a runt
    for (int count = 1; count <= 4; count++) begin
      rises = ack_rises;
      @(posedge reg_clk);
      #1;
      if (count < BUS_RESET_EDGE && ack_rises != rises) begin
        if (reg_ack !== 1'b1)
          fail($sformatf("reg_ack rose and fell at edge %0d of a register reset in handshake cycle %0d", count,
                         cycle));
        if (acknowledged || ack_edge > 0)
          fail($sformatf("reg_ack rose again at edge %0d of a register reset in handshake cycle %0d", count,
                         cycle));
        ack_edge = count;
      end
      if (count >= BUS_RESET_EDGE) begin
        if (ack_rises != rises)
          fail($sformatf("reg_ack rose at edge %0d of a register reset in handshake cycle %0d", count, cycle));
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack high at edge %0d of a register reset in handshake cycle %0d", count, cycle));
      end

      if (count == -cycle) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = wdata;
      end
      if (reg_ack === 1'b1 || count == BUS_RESET_EDGE)
        reg_req = 1'b0;
    end
    reg_rst_n = 1'b1;

    // no acknowledge without a request, up to the edge after the release
    rises = ack_rises;
    repeat (BUS_RESET_EDGE + 1) @(posedge reg_clk);
    #1;
    if (ack_rises != rises)
      fail($sformatf("reg_ack rose after a register reset in handshake cycle %0d with no request", cycle));
  endtask

  // CORE RESET IN A HANDSHAKE
  // Outcomes in the order in which a sweep over the handshake meets them
  localparam int PERFORMED_AFTER = 0;
  localparam int ACKNOWLEDGED_IN_WINDOW = 1;
  localparam int ACKNOWLEDGED_BEFORE = 2;
  localparam int ACKNOWLEDGED_LATE = 3;

  // reg_ack may rise at the first two reg_clk edges after core_rst_n falls. The
  // interface allows a third where a first stage resolves late, which a
  // zero-delay simulation never shows.
  localparam int ACK_WINDOW_EDGES = 2;

  // core_rst_n falls at each of these times after a reg_clk edge, from just after
  // it to just before the next. A fall within NEAR_EDGE of an edge counts as just
  // after or just before it.
  localparam int FALL_PHASES = 9;
  localparam realtime FALL_OFFSETS [0:FALL_PHASES-1] = '{0.1, 2.5, 5.0, 7.5, 10.0, 12.5, 15.0, 17.5, 19.9};
  localparam realtime NEAR_EDGE = 0.5;

  // An acknowledge edge counts the reg_clk edges after core_rst_n fell
  function automatic string outcome_name(input int outcome, input int ack_edge);
    case (outcome)
      PERFORMED_AFTER: return "performed after the reset";
      ACKNOWLEDGED_IN_WINDOW: return "acknowledged while core_rst_n is low";
      ACKNOWLEDGED_BEFORE: return "acknowledged before the reset";
      default: return ack_edge > ACK_WINDOW_EDGES
                      ? $sformatf("reg_ack rose at reg_clk edge %0d after core_rst_n fell", ack_edge)
                      : $sformatf("reg_ack rose again or as a runt at reg_clk edge %0d after core_rst_n fell",
                                  ack_edge);
    endcase
  endfunction

  // The request is raised after a reg_clk edge and core_rst_n falls 100 ns long
  // at the offset after the given number of further edges. The master lowers
  // reg_req at the first acknowledge and otherwise holds it until the acknowledge
  // after the reset. The trial also tells whether the fall came just after or
  // just before a reg_clk edge, and whether a reg_clk edge came between the
  // second and third core_clk edges after it.
  task automatic core_reset_in_handshake(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                         input int cycle, input realtime offset, output int outcome,
                                         output int ack_edge, output logic [31:0] rdata, output logic just_after,
                                         output logic just_before, output logic edge_after_entry);
    logic acknowledged;
    logic window_ack;
    int fall_edges;
    int late_edge;
    logic late;
    int rises;
    int cycles;
    realtime settle;
    realtime edge_time;
    realtime fall_time;
    acknowledged = 1'b0;
    window_ack = 1'b0;
    ack_edge = 0;
    rdata = 'x;

    // The master acts 1 ns after a reg_clk edge, or with the fall where that
    // comes earlier
    settle = offset < 1.0 ? offset : 1.0;
    @(posedge reg_clk);
    edge_time = $realtime;
    #(cycle == 0 ? settle : 1.0);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    for (int count = 1; count <= cycle; count++) begin
      @(posedge reg_clk);
      edge_time = $realtime;
      if (reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        rdata = reg_rdata;
        #(count == cycle ? settle : 1.0) reg_req = 1'b0;
      end
    end

    // An acknowledge that rose on the last edge counts as before the reset
    #(edge_time + offset - $realtime);
    if (reg_ack === 1'b1 && !acknowledged) begin
      acknowledged = 1'b1;
      rdata = reg_rdata;
    end

    // reg_ack is sampled 1 ns after each reg_clk edge, so an acknowledge is
    // counted at the edge that raised it, up to the edge at which the core logic
    // leaves reset. Every rise counts, and the first after an acknowledge, from
    // the third edge after the fall or of a runt ends the trial as late.
    fall_time = $realtime;
    just_after = fall_time - edge_time <= NEAR_EDGE;
    just_before = 1'b0;
    edge_after_entry = 1'b0;
    fall_edges = 0;
    late = 1'b0;
    late_edge = 0;
    rises = ack_rises;
    fork
      core_reset(100.0);
      while (1) begin
        @(posedge reg_clk);
        if (core_rst_n === 1'b1 && core_count >= release_edge)
          break;
        fall_edges++;
        if (fall_edges == 1)
          just_before = $realtime - fall_time <= NEAR_EDGE;
        if (core_count == entry_edge)
          edge_after_entry = 1'b1;
        #1;
        if (ack_rises != rises && !late) begin
          if (acknowledged || window_ack || fall_edges > ACK_WINDOW_EDGES || reg_ack !== 1'b1) begin
            late = 1'b1;
            late_edge = fall_edges;
          end else begin
            window_ack = 1'b1;
            ack_edge = fall_edges;
            rdata = reg_rdata;
          end
        end
        rises = ack_rises;
      end
    join

    if (late) begin
      outcome = ACKNOWLEDGED_LATE;
      ack_edge = late_edge;
    end else if (acknowledged) begin
      outcome = ACKNOWLEDGED_BEFORE;
    end else if (!window_ack) begin
      outcome = PERFORMED_AFTER;
    end else begin
      outcome = ACKNOWLEDGED_IN_WINDOW;
    end

    // the master completes the handshake
    cycles = 0;
    while (reg_req === 1'b1 && reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 2000)
        fail("no acknowledge after a reset");
    end
    if (outcome == PERFORMED_AFTER)
      rdata = reg_rdata;
    #1 reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 2000)
        fail("acknowledge stuck after a reset");
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int handshake;
    int completed;
    int first_completed;
    int lost;
    int outcome;
    int ack_edge;
    int outcome_counts [0:2];
    int last_outcome;
    logic [31:0] expected;
    logic reading;
    logic acknowledged;
    int rises;
    int window_acks [1:2];
    int window_captures [1:2];
    int misses;
    int waited;
    realtime step;
    realtime offset;
    int edge_acks [1:ACK_WINDOW_EDGES];
    int near_after;
    int near_before;
    int entry_trials;
    int phase_entry_trials;
    logic just_after;
    logic just_before;
    logic edge_after_entry;

    power_on();
    bring_up(0, 0);
    wait_segment(0);
    segment = -1;

    // each link reset alone, then an access in its first cycle
    wait_slot(int'(event_param(0)), "zenith reset");
    link_reset(1'b1, 4, 0.375 * link_period);
    read_register(top_address(LINK_STATUS), data);
    if ((data & STATUS_SLIP) == 0)
      fail($sformatf("LINK_STATUS %02h without slip after a zenith reset", data));
    wait_slot(int'(event_param(1)), "nadir reset");
    link_reset(1'b0, 4, 0.375 * link_period);
    check_register(top_address(ID), ID_VALUE, '1, "ID after a nadir reset");

    // register reset alone, with a write raised and lowered once the bus side is in reset
    write_register(top_address(DELAY_NEXT + 9'hC), 32'h2468_ACE0);
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b0;
    rises = ack_rises;
    repeat (BUS_RESET_EDGE) @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = top_address(DELAY_NEXT + 9'hC);
    reg_wdata = 32'h1111_2222;
    repeat (2) @(posedge reg_clk);
    #1 reg_req = 1'b0;
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if (ack_rises != rises)
      fail("reg_ack rose for a write raised and lowered inside a register reset");
    check_register(top_address(ID), ID_VALUE, '1, "ID after a register reset");
    check_register(top_address(DELAY_NEXT + 9'hC), 32'h2468_ACE0, '1,
                   "DELAY_NEXT 3 after a write raised inside a register reset");

    // register reset in a channel 3 read, then a read of another address in its first cycle
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = channel_address(3, CARR_DIR);
    repeat (5) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("channel 3 read acknowledged before the register reset");
    end
    #1 reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
    end
    #1 reg_rst_n = 1'b1;
    bus_request(1'b0, channel_address(3, CARR_REF), 32'd0, data);
    value = channel_param(3, 2);
    if (data !== value)
      fail($sformatf("channel 3 CARR_REF reads %08h after a register reset in a CARR_DIR read, expected %08h",
                     data, value));

    // core reset alone in mid-traffic, in the middle of a waveform on the stream
    // wf_ready is held low from there, so a word that waits on the stream must
    // stay until the core logic enters reset, and must be gone right after.
    wait_slot(int'(event_param(2)), "core reset");
    waited = 0;
    while (word_index < 8 || word_index >= WORDS - 8) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000)
        fail("no waveform on the stream for the core reset");
    end
    ready_forced_low = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 100)
        fail("no word waiting on the stream for the core reset");
    end while (wf_valid !== 1'b1 || wf_ready !== 1'b0);
    #2;
    fork
      core_reset(100.0);
      begin
        #0.5;
        while (core_count < entry_edge) begin
          if (wf_valid !== 1'b1)
            fail($sformatf("wf_valid fell %s, before the core logic entered reset",
                           core_count + CORE_RESET_EDGES == entry_edge ? "with core_rst_n"
                           : $sformatf("at core_clk edge %0d after core_rst_n fell",
                                       CORE_RESET_EDGES - (entry_edge - core_count))));
          @(posedge core_clk);
          #0.5;
        end
        if (wf_valid !== 1'b0)
          fail("wf_valid did not fall when the core logic entered reset");
        while (core_rst_n !== 1'b1 || core_count < release_edge) begin
          @(posedge core_clk);
          #0.5;
          if (wf_valid !== 1'b0)
            fail("wf_valid high during a core reset");
        end
      end
    join
    repeat (40) begin
      @(posedge core_clk);
      if (wf_valid !== 1'b0)
        fail("wf_valid high after a core reset with the channels stopped");
    end
    ready_forced_low = 1'b0;
    check_top_reset("after a core reset in mid-traffic");
    check_register(top_address(LINK_CTRL), 32'h0, '1, "LINK_CTRL after a core reset");
    check_register(channel_address(2, CODE_STEP), 32'h4000_0000, '1, "CODE_STEP after a core reset");

    // register reset in each cycle of a handshake
    write_register(top_address(DELAY_NEXT), 32'h1234_5678);
    write_register(top_address(RATE_NEXT + 9'h4), 32'h0BAD_CAFE);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = top_address(DELAY_NEXT + 9'h4);
    reg_wdata = 32'h5A00_0000;
    handshake = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      handshake++;
    end
    #1 reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      handshake++;
    end
    previous = 32'h5A00_0000;
    completed = 0;
    lost = 0;
    first_completed = -1;
    window_acks = '{default: 0};
    window_captures = '{default: 0};
    for (int cycle = -1; cycle <= handshake + 1; cycle++) begin
      value = 32'h5A00_0100 + cycle;
      register_reset_in_handshake(top_address(DELAY_NEXT + 9'h4), value, cycle, acknowledged, ack_edge);
      read_register(top_address(DELAY_NEXT + 9'h4), data);
      if (data !== value && data !== previous)
        fail($sformatf("register reset in handshake cycle %0d left %08h (wrote %08h over %08h)", cycle, data,
                       value, previous));
      if ((acknowledged || ack_edge > 0) && data !== value)
        fail($sformatf("register reset in handshake cycle %0d lost a write that reg_ack acknowledged", cycle));
      if (ack_edge > 0)
        window_acks[ack_edge]++;

      // The port captures at the second edge at which reg_req is high, so a write
      // raised after the first edge of the reset meets the third edge, where the
      // port takes no request
      if (data === value && cycle < 0)
        fail("a write raised after the first edge of a register reset was captured at the third edge");
      if (data === value && cycle <= 1)
        window_captures[2 - cycle]++;

      // A reset later in the handshake can only find the write further on
      if (data === value) begin
        if (completed == 0)
          first_completed = cycle;
        completed++;
      end else if (completed > 0) begin
        fail($sformatf("register reset in handshake cycle %0d lost the write, although cycle %0d kept it",
                       cycle, first_completed));
      end else begin
        lost++;
      end
      previous = data;
    end
    $display("register resets over a %0d-cycle handshake: %0d writes completed, from cycle %0d", handshake,
             completed, first_completed);
    $display("register resets at edges 1 and 2 after the fall: reg_ack rose %0d and %0d times, ", window_acks[1],
             window_acks[2], "%0d and %0d writes captured there kept", window_captures[1], window_captures[2]);
    if (completed == 0 || lost == 0)
      fail("the register reset sweep does not span the capture of the write");
    if (window_acks[1] + window_acks[2] == 0)
      fail("the register reset sweep has no acknowledge at the first two edges after the fall");
    check_register(top_address(DELAY_NEXT), 32'h1234_5678, '1, "DELAY_NEXT 0 after the register resets");
    check_register(top_address(RATE_NEXT + 9'h4), 32'h0BAD_CAFE, '1, "RATE_NEXT 1 after the register resets");

    // core resets over a nadir clock period
    for (int phase = 0; phase < 6; phase++) begin
      wait_slot(int'(event_param(3)) + 120 * phase, "core reset sweep");
      @(posedge ref_fclk);
      #(phase * link_period / 6.0);
      core_reset(100.0);
      check_top_reset($sformatf("after a core reset at phase %0d/6", phase));
      write_register(top_address(LINK_CTRL), 32'd1);
      wait_slot(int'(event_param(3)) + 120 * phase + 90, "core reset sweep");
      check_register(top_address(LINK_STATUS), 32'h0, STATUS_OVERFLOW | STATUS_DRIFT,
                     $sformatf("LINK_STATUS after a core reset at phase %0d/6", phase));
    end

    // link resets over a link clock period
    step = link_period / 12.0;
    for (int phase = 0; phase < 12; phase++) begin
      wait_slot(int'(event_param(4)) + 60 * phase, "zenith reset sweep");
      link_reset(1'b1, 4, phase * step);
    end
    for (int phase = 0; phase < 12; phase++) begin
      wait_slot(int'(event_param(5)) + 60 * phase, "nadir reset sweep");
      link_reset(1'b0, 4, phase * step);
    end
    wait_slot(int'(event_param(6)), "realignment after the sweeps");
    check_register(top_address(LINK_STATUS), STATUS_ALIGNED, STATUS_ALIGNED | STATUS_OVERFLOW | STATUS_DRIFT,
                   "LINK_STATUS after the reset sweeps");
    check_link_offset(0, 16, "after the reset sweeps");

    // all resets together, then an access in the first cycle
    wait_slot(int'(event_param(7)), "all resets");
    core_rst_n <= 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #120;
    core_rst_n <= 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    require_before(int'(event_param(7)) + 37, "all resets");
    check_register(top_address(ID), ID_VALUE, '1, "ID after all resets");

    bring_up(1, 0);
    wait_segment(1);
    final_checks(1);

    // core reset in each cycle of a write handshake, then of a read, at each fall phase
    // A write acknowledged before the reset or while core_rst_n is low is
    // cleared by it, and any other is performed after it. A read so
    // acknowledged returns the value written before the trial, and any other
    // the reset value. Every trial runs before the run fails.
    misses = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      reading = sweep == 1;
      near_after = 0;
      near_before = 0;
      entry_trials = 0;
      for (int phase = 0; phase < FALL_PHASES; phase++) begin
        offset = FALL_OFFSETS[phase];
        outcome_counts = '{default: 0};
        edge_acks = '{default: 0};
        phase_entry_trials = 0;
        last_outcome = PERFORMED_AFTER;
        for (int cycle = 0; cycle <= handshake + 1; cycle++) begin
          if (reading) begin
            value = 32'h7D00_0000 + cycle;
            write_register(top_address(DELAY_NEXT + 9'h8), value);
            core_reset_in_handshake(1'b0, top_address(DELAY_NEXT + 9'h8), 32'd0, cycle, offset, outcome, ack_edge,
                                    data, just_after, just_before, edge_after_entry);
            expected = outcome == PERFORMED_AFTER ? 32'h0 : value;
          end else begin
            value = 32'h6C00_0000 + cycle;
            core_reset_in_handshake(1'b1, top_address(DELAY_NEXT + 9'h8), value, cycle, offset, outcome, ack_edge,
                                    data, just_after, just_before, edge_after_entry);
            read_register(top_address(DELAY_NEXT + 9'h8), data);
            expected = outcome == PERFORMED_AFTER ? value : 32'h0;
          end
          near_after += just_after;
          near_before += just_before;
          phase_entry_trials += edge_after_entry;

          if (outcome == ACKNOWLEDGED_LATE || data !== expected) begin
            $display("BENCH MISS core reset %0.1f ns after a reg_clk edge in %s handshake cycle %0d of %0d: %s, ",
                     offset, reading ? "read" : "write", cycle, handshake, outcome_name(outcome, ack_edge),
                     "DELAY_NEXT 2 %s %08h, expected %08h", reading ? "returned" : "reads", data, expected);
            misses++;
          end else if (outcome < last_outcome) begin
            $display("BENCH MISS core reset %0.1f ns after a reg_clk edge in %s handshake cycle %0d of %0d: %s, ",
                     offset, reading ? "read" : "write", cycle, handshake, outcome_name(outcome, ack_edge),
                     "although an earlier cycle was %s", outcome_name(last_outcome, ack_edge));
            misses++;
          end
          if (outcome == ACKNOWLEDGED_IN_WINDOW)
            edge_acks[ack_edge]++;
          if (outcome != ACKNOWLEDGED_LATE) begin
            outcome_counts[outcome]++;
            if (outcome > last_outcome)
              last_outcome = outcome;
          end
        end
        entry_trials += phase_entry_trials;

        $display("core resets %0.1f ns after a reg_clk edge over a %0d-cycle %s handshake: ", offset, handshake,
                 reading ? "read" : "write", "%0d performed after the reset, ", outcome_counts[PERFORMED_AFTER],
                 "%0d acknowledged while core_rst_n was low (%0d at edge 1, %0d at edge 2), ",
                 outcome_counts[ACKNOWLEDGED_IN_WINDOW], edge_acks[1], edge_acks[2],
                 "%0d acknowledged before it, %0d with a reg_clk edge between the second and third core_clk edges",
                 outcome_counts[ACKNOWLEDGED_BEFORE], phase_entry_trials);
        for (int kind = PERFORMED_AFTER; kind <= ACKNOWLEDGED_BEFORE; kind++) begin
          if (outcome_counts[kind] == 0) begin
            $display("BENCH MISS the %s sweep %0.1f ns after a reg_clk edge has no trial %s",
                     reading ? "read" : "write", offset, outcome_name(kind, 1));
            misses++;
          end
        end
      end

      // The phases must place the fall on both sides of a reg_clk edge, and a
      // reg_clk edge between the second and third core_clk edges after it
      $display("core resets in the %s sweep: %0d falls just after a reg_clk edge, %0d just before one, ",
               reading ? "read" : "write", near_after, near_before,
               "%0d with a reg_clk edge between the second and third core_clk edges", entry_trials);
      if (near_after == 0 || near_before == 0 || entry_trials == 0) begin
        $display("BENCH MISS the %s sweep lacks a fall just after or just before a reg_clk edge, ",
                 reading ? "read" : "write", "or a reg_clk edge between the second and third core_clk edges");
        misses++;
      end
    end
    if (misses > 0)
      fail($sformatf("%0d core resets in a handshake broke the stated outcome", misses));
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input string name);
    write_register(address, '1);
    check_register(address, mask, '1, $sformatf("%s written with ones", name));
  endtask

  task automatic check_read_only(input logic [11:0] address, input logic [31:0] value, input string name);
    write_register(address, '1);
    check_register(address, value, '1, $sformatf("%s after a write", name));
  endtask

  // Waveforms that complete before the flush were streamed while the links
  // realigned. The next one of each channel carries the slip, and the one after
  // it does not.
  task automatic check_realignment(input int low, input int high, input string what);
    logic [31:0] data;
    int limit;
    int headers_before [0:3];
    logic [31:0] header;
    limit = 0;
    do begin
      read_register(top_address(LINK_STATUS), data);
      limit++;
      if (limit > 400)
        fail($sformatf("links not aligned again %s", what));
    end while ((data & STATUS_ALIGNED) == 0);
    check_link_offset(low, high, what);

    for (int channel = 0; channel < 4; channel++)
      headers_before[channel] = headers_seen[channel];
    for (int channel = 0; channel < 4; channel++) begin
      wait (headers_seen[channel] >= headers_before[channel] + 2);
      header = header_log[channel][headers_before[channel] % WAVEFORMS_MAX];
      if (header[16] !== 1'b1 || header[15:8] !== 8'd1)
        fail($sformatf("channel %0d header %08h without the slip %s", channel, header, what));
      header = header_log[channel][(headers_before[channel] + 1) % WAVEFORMS_MAX];
      if (header[16] !== 1'b0 || header[15:8] !== 8'd0)
        fail($sformatf("channel %0d header %08h repeats the slip %s", channel, header, what));
    end
  endtask

  // A processor write of DELAY holds until the delay model writes the channel again,
  // within 128 cycles, and the model's value then stays. The writes are spread over
  // the model's period, a quarter of it apart.
  task automatic check_delay_override();
    logic [31:0] data;
    logic overwritten;
    int seen;
    realtime written;
    seen = 0;
    for (int trial = 0; trial < 4; trial++) begin
      repeat (int'(32 * trial * core_period / REG_PERIOD)) @(posedge reg_clk);
      write_register(channel_address(2, DELAY), 32'h1357_9BDF);
      written = $realtime;
      overwritten = 1'b0;
      do begin
        read_register(channel_address(2, DELAY), data);
        if (data === 32'h1357_9BDF) begin
          if (overwritten)
            fail("the processor's DELAY came back after the delay model's write");
          seen++;
        end else if (data === 32'h0) begin
          overwritten = 1'b1;
        end else begin
          fail($sformatf("channel 2 DELAY reads %08h after a write", data));
        end
      end while (!overwritten && $realtime - written < 250.0 * core_period);
      if (!overwritten)
        fail("the delay model did not write DELAY again within 128 cycles");
      check_register(channel_address(2, DELAY), 32'h0, '1, "channel 2 DELAY after the delay model's write");
    end
    if (seen == 0)
      fail("no read returned the processor's DELAY");
  endtask

  // EPOCH AGAINST A WRITE
  // The cycle that performs a write cannot be seen at the ports, so the epoch is
  // raised 0 to EPOCH_SWEEP - 1 core cycles after the reg_clk edge that captures
  // the request, which spans the write. Every trial must give one of the two
  // stated outcomes, the first trial the early one and the last the late one,
  // and the outcome changes only once. Counting from the capture edge keeps
  // the trials in order at a core period that does not divide reg_clk's.
  localparam int EPOCH_SWEEP = 24;
  localparam logic [31:0] RATE_STEP = 32'h0040_0000;   // one sample per update

  task automatic write_against_epoch(input logic [8:0] offset, input logic [31:0] value, input int cycles);
    logic [31:0] ignored;
    @(posedge reg_clk);
    fork
      begin
        #1;
        bus_request(1'b1, top_address(offset), value, ignored);
      end
      begin
        repeat (2) @(posedge reg_clk);
        core_cycles(cycles);
        #1 epoch = 1'b1;
        core_cycles(2);
        #1 epoch = 1'b0;
      end
    join
  endtask

  task automatic check_sweep_order(input int cycles, input logic late, inout int first_late,
                                   input string what);
    if (late && first_late < 0)
      first_late = cycles;
    if (!late && first_late >= 0)
      fail($sformatf("%s: epoch %0d cycles after the capture gives the early outcome, %0d gave the late one",
                     what, cycles, first_late));
    if (cycles == 0 && late)
      fail($sformatf("%s: the epoch sweep starts after the write", what));
    if (cycles == EPOCH_SWEEP - 1) begin
      if (!late)
        fail($sformatf("%s: the epoch sweep ends before the write", what));
      $display("%s: the late outcome from an epoch %0d core cycles after the capture", what, first_late);
    end
  endtask

  // A COMMIT written in the epoch's cycle waits for the next epoch.
  task automatic sweep_epoch_commit();
    logic [31:0] commit;
    logic [31:0] now;
    logic [31:0] value;
    logic [31:0] previous;
    logic late;
    int first_late;
    read_register(top_address(DELAY_NOW + 9'hC), previous);
    first_late = -1;
    for (int cycles = 0; cycles < EPOCH_SWEEP; cycles++) begin
      value = 32'h0300_0000 + 32'(cycles << 8);
      write_register(top_address(DELAY_NEXT + 9'hC), value);
      write_against_epoch(COMMIT + 9'hC, 32'd1, cycles);
      read_register(top_address(COMMIT + 9'hC), commit);
      read_register(top_address(DELAY_NOW + 9'hC), now);
      if (commit === 32'h0 && now === value)
        late = 1'b1;
      else if (commit === 32'h1 && now === previous)
        late = 1'b0;
      else
        fail($sformatf("epoch %0d cycles after a COMMIT request: COMMIT %0d, DELAY_NOW %08h (before %08h, next %08h)",
                       cycles, commit, now, previous, value));
      check_sweep_order(cycles, late, first_late, "COMMIT against the epoch");
      if (!late) begin
        pulse_epoch();
        check_register(top_address(DELAY_NOW + 9'hC), value, '1, "DELAY_NOW 3 at the epoch after a waiting COMMIT");
      end
      previous = value;
    end
  endtask

  // The epoch takes the DELAY_NEXT held before its cycle.
  task automatic sweep_epoch_delay();
    logic [31:0] now;
    logic [31:0] value;
    logic [31:0] held;
    logic late;
    int first_late;
    first_late = -1;
    for (int cycles = 0; cycles < EPOCH_SWEEP; cycles++) begin
      held = 32'h0400_0000 + 32'(cycles << 8);
      value = held + 32'h80;
      write_register(top_address(DELAY_NEXT + 9'hC), held);
      write_register(top_address(COMMIT + 9'hC), 32'd1);
      write_against_epoch(DELAY_NEXT + 9'hC, value, cycles);
      check_register(top_address(COMMIT + 9'hC), 32'h0, '1, "COMMIT 3 after an epoch against DELAY_NEXT");
      check_register(top_address(DELAY_NEXT + 9'hC), value, '1, "DELAY_NEXT 3 written against the epoch");
      read_register(top_address(DELAY_NOW + 9'hC), now);
      if (now === value)
        late = 1'b1;
      else if (now === held)
        late = 1'b0;
      else
        fail($sformatf("epoch %0d cycles after a DELAY_NEXT request: DELAY_NOW %08h (held %08h, written %08h)",
                       cycles, now, held, value));
      check_sweep_order(cycles, late, first_late, "DELAY_NEXT against the epoch");
    end
  endtask

  // The epoch takes the RATE_NEXT held before its cycle. The rate is seen from
  // DELAY_NOW over three updates.
  task automatic sweep_epoch_rate();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] start;
    logic late;
    int first_late;
    first_late = -1;
    for (int cycles = 0; cycles < EPOCH_SWEEP; cycles++) begin
      start = 32'h0500_0000 + 32'(cycles << 16);
      write_register(top_address(DELAY_NEXT + 9'hC), start);
      write_register(top_address(RATE_NEXT + 9'hC), 32'h0);
      write_register(top_address(COMMIT + 9'hC), 32'd1);
      write_against_epoch(RATE_NEXT + 9'hC, RATE_STEP, cycles);
      check_register(top_address(COMMIT + 9'hC), 32'h0, '1, "COMMIT 3 after an epoch against RATE_NEXT");
      read_register(top_address(DELAY_NOW + 9'hC), first);
      core_cycles(3 * 128);
      read_register(top_address(DELAY_NOW + 9'hC), second);
      if (first === start && second === start)
        late = 1'b0;
      else if (first >= start && second - first >= 32'h0000_8000 && (second - first) % 32'h4000 == 0)
        late = 1'b1;
      else
        fail($sformatf("epoch %0d cycles after a RATE_NEXT request: DELAY_NOW %08h then %08h from %08h",
                       cycles, first, second, start));
      check_sweep_order(cycles, late, first_late, "RATE_NEXT against the epoch");
    end
    write_register(top_address(RATE_NEXT + 9'hC), 32'h0);
    write_register(top_address(COMMIT + 9'hC), 32'd1);
    pulse_epoch();
  endtask

  // The delay model owns the configuration bus in one cycle of every 32. After a
  // core reset the delay model's period starts afresh, and a channel write and
  // read follow a number of reg_clk cycles later. The trials of a pass span a
  // slot period, and each pass releases the reset one core period later
  // against reg_clk. The bench counts the cycles of the period in which the
  // writes were captured, and adds passes until every cycle has been met,
  // up to slot_passes.
  localparam int SLOT_PASSES_MAX = 8;

  task automatic sweep_configuration_slot();
    logic [31:0] value;
    longint released;
    logic [SLOT_PERIOD-1:0] met;
    int passes;
    int passes_max;
    int trials;
    if (!$value$plusargs("slot_passes=%d", passes_max))
      passes_max = SLOT_PASSES_MAX;
    trials = int'($ceil(SLOT_PERIOD * core_period / REG_PERIOD));
    met = '0;
    passes = 0;
    for (int pass = 0; pass < passes_max && met != '1; pass++) begin
      passes++;
      for (int trial = 0; trial < trials; trial++) begin
        value = 32'h0000_5A00 + 32'(16 * pass + trial);
        @(posedge reg_clk);
        #(1.0 + core_period * pass);
        core_reset(100.0);
        released = core_count;
        repeat (trial) @(posedge reg_clk);
        write_register(channel_address(trial % 4, DLL_KP), value);
        met[(capture_count - released) % SLOT_PERIOD] = 1'b1;
        check_register(channel_address(trial % 4, DLL_KP), value, '1, "DLL_KP against the delay model's slot");
      end
    end
    $display("slot sweep: %0d passes of %0d trials met %0d of %0d cycles of the slot period", passes, trials,
             $countones(met), SLOT_PERIOD);
    if (met != '1)
      fail($sformatf("the slot sweep met %0d of %0d cycles of the slot period", $countones(met), SLOT_PERIOD));
  endtask

  task automatic check_identifier();
    logic [31:0] data;
    read_register(top_address(ID), data);
    if (data[31:16] !== ID_BLOCK)
      fail($sformatf("ID %08h: block code %04h, expected %04h", data, data[31:16], ID_BLOCK));
    if (data[15:8] !== 8'(LAGS))
      fail($sformatf("ID %08h: lag count %0d, expected %0d", data, data[15:8], LAGS));
    if (data[7:0] !== ID_REVISION)
      fail($sformatf("ID %08h: revision %0d, expected %0d", data, data[7:0], ID_REVISION));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    realtime first_time;
    realtime second_time;
    int limit;

    power_on();

    // RESET VALUES
    check_identifier();
    for (int offset = 1; offset <= 5; offset++)
      check_register(top_address(9'(offset)), 32'h0, '1, "top register reset value");
    for (int offset = 'h10; offset < 'h20; offset++)
      check_register(top_address(9'(offset)), 32'h0, '1, "delay model reset value");
    for (int channel = 0; channel < 4; channel += 3) begin
      for (int offset = 0; offset <= 'h16; offset++) begin
        if (offset == 'h01)
          data = CHANNEL_STATUS_RESET;
        else if (offset == 'h04)
          data = 32'h4000_0000;
        else if (offset >= 'h10 && offset <= 'h13)
          data = CONFIG_RESET[offset - 'h10 + 10];
        else if (offset == 'h14)
          data = 32'h1;
        else
          data = 32'h0;
        check_register(channel_address(channel, 9'(offset)), data, '1,
                       $sformatf("channel %0d reset value", channel));
      end
    end
    for (int channel = 1; channel < 3; channel++) begin
      check_register(channel_address(channel, CTRL), 32'h0, '1, "CTRL reset value");
      check_register(channel_address(channel, CODE_STEP), 32'h4000_0000, '1, "CODE_STEP reset value");
      check_register(channel_address(channel, PINIT_X1A + 9'h3), 32'h554, '1, "PINIT_X2B reset value");
      check_register(channel_address(channel, PRN), 32'h1, '1, "PRN reset value");
    end

    // WRITABLE FIELDS
    check_read_write(top_address(LINK_CTRL), 32'h1, "LINK_CTRL");
    write_register(top_address(LINK_CTRL), 32'h0);
    for (int channel = 0; channel < 4; channel++) begin
      check_read_write(top_address(DELAY_NEXT + 9'(4 * channel)), '1, "DELAY_NEXT");
      check_read_write(top_address(RATE_NEXT + 9'(4 * channel)), '1, "RATE_NEXT");
      check_read_write(top_address(COMMIT + 9'(4 * channel)), 32'h1, "COMMIT");
    end
    check_read_write(channel_address(1, CTRL), 32'h3, "CTRL");
    write_register(channel_address(1, CTRL), 32'h0);
    check_read_write(channel_address(1, CARR_DIR), '1, "CARR_DIR");
    check_read_write(channel_address(1, CARR_REF), '1, "CARR_REF");
    check_read_write(channel_address(2, CODE_STEP), '1, "CODE_STEP");
    check_read_write(channel_address(2, COH_LEN), 32'h3FF, "COH_LEN");
    check_read_write(channel_address(2, INC_LEN), 32'h3FF, "INC_LEN");
    check_read_write(channel_address(3, SHIFTS), 32'hF0F, "SHIFTS");
    check_read_write(channel_address(3, DLL_CFG), 32'hFFFF, "DLL_CFG");
    check_read_write(channel_address(3, DLL_KP), 32'hFFFF, "DLL_KP");
    check_read_write(channel_address(3, DLL_KI), 32'hFFFF, "DLL_KI");
    for (int index = 0; index < 4; index++)
      check_read_write(channel_address(0, PINIT_X1A + 9'(index)), 32'hFFF, "PINIT");
    check_read_write(channel_address(0, PRN), 32'h3F, "PRN");

    check_delay_override();

    // READ-ONLY AND CLEARED BY WRITES
    check_read_only(top_address(ID), ID_VALUE, "ID");
    check_read_only(top_address(LINK_STATUS), 32'h0, "LINK_STATUS");
    check_read_only(top_address(LOST_COUNT), 32'h0, "LOST_COUNT");
    check_read_only(top_address(ALIGN_OFFSET), 32'h0, "ALIGN_OFFSET");
    check_read_only(top_address(ALIGN_SUM), 32'h0, "ALIGN_SUM");
    check_read_only(top_address(DELAY_NOW + 9'h4), 32'h0, "DELAY_NOW");
    check_read_only(channel_address(0, STATUS), CHANNEL_STATUS_RESET, "STATUS");
    check_read_only(channel_address(0, DLL_CORR), 32'h0, "DLL_CORR");
    check_read_only(channel_address(0, DLL_VEL), 32'h0, "DLL_VEL");
    check_read_only(channel_address(0, OFFSET), 32'h0, "OFFSET");
    check_read_only(channel_address(0, DROP_COUNT), 32'h0, "DROP_COUNT");
    check_read_only(channel_address(0, WF_COUNT), 32'h0, "WF_COUNT");
    check_read_only(channel_address(0, EDGE), 32'h0, "EDGE");

    // UNMAPPED ADDRESSES
    check_read_only(top_address(9'h006), 32'h0, "top address 006");
    check_read_only(top_address(9'h00F), 32'h0, "top address 00F");
    check_read_only(top_address(9'h020), 32'h0, "top address 020");
    check_read_only(top_address(9'h1FF), 32'h0, "top address 1FF");
    check_read_only(channel_address(0, 9'h017), 32'h0, "channel address 017");
    check_read_only(channel_address(3, 9'h1FF), 32'h0, "channel address 1FF");
    check_read_only(12'hA00, 32'h0, "target 5");
    check_read_only(12'hC05, 32'h0, "target 6");
    check_read_only(12'hE14, 32'h0, "target 7");
    check_register(channel_address(0, CTRL), 32'h0, '1, "CTRL after unmapped writes");
    check_register(channel_address(0, PRN), 32'h3F, '1, "PRN after unmapped writes");

    // CORE RESET RESTORES
    core_reset(100.0);
    check_register(channel_address(1, CARR_DIR), 32'h0, '1, "CARR_DIR after a core reset");
    check_register(channel_address(2, CODE_STEP), 32'h4000_0000, '1, "CODE_STEP after a core reset");
    check_register(channel_address(3, SHIFTS), 32'h0, '1, "SHIFTS after a core reset");
    check_register(channel_address(0, PRN), 32'h1, '1, "PRN after a core reset");
    check_register(top_address(DELAY_NEXT + 9'h8), 32'h0, '1, "DELAY_NEXT after a core reset");

    // DELAY MODEL
    // Channel 0 ramps by 500 per update, channel 1 saturates at zero and channel 2 at the top.
    write_register(top_address(DELAY_NEXT), 32'd1000 << 14);
    write_register(top_address(RATE_NEXT), 32'd500 << 8);
    write_register(top_address(COMMIT), 32'd1);
    write_register(top_address(DELAY_NEXT + 9'h4), 32'd5);
    write_register(top_address(RATE_NEXT + 9'h4), 32'h8000_0000);
    write_register(top_address(COMMIT + 9'h4), 32'd1);
    write_register(top_address(DELAY_NEXT + 9'h8), 32'hFFFF_FFF0);
    write_register(top_address(RATE_NEXT + 9'h8), 32'h7FFF_FFFF);
    write_register(top_address(COMMIT + 9'h8), 32'd1);
    check_register(top_address(COMMIT), 32'h1, '1, "COMMIT before the epoch");
    pulse_epoch();
    check_register(top_address(COMMIT), 32'h0, '1, "COMMIT after the epoch");
    read_register(top_address(DELAY_NOW), first);
    first_time = $realtime;
    core_cycles(1280);
    read_register(top_address(DELAY_NOW), second);
    second_time = $realtime;
    data = 32'(longint'((second_time - first_time) / (128.0 * core_period) * 500.0));
    if (first < (32'd1000 << 14) || second - first + 1000 < data || second - first > data + 1000)
      fail($sformatf("DELAY_NOW went from %08h to %08h in %0.0f ns", first, second, second_time - first_time));

    // An epoch without COMMIT keeps interpolating from the present delay.
    pulse_epoch();
    read_register(top_address(DELAY_NOW), first);
    if (first < second)
      fail($sformatf("DELAY_NOW fell from %08h to %08h at an epoch without COMMIT", second, first));
    read_register(channel_address(0, DELAY), data);
    if (data + 1000 < first || data > first + 2000)
      fail($sformatf("channel 0 DELAY %08h against DELAY_NOW %08h", data, first));
    check_register(top_address(DELAY_NOW + 9'h4), 32'h0, '1, "DELAY_NOW saturated at zero");
    check_register(top_address(DELAY_NOW + 9'h8), '1, '1, "DELAY_NOW saturated at the top");
    check_register(channel_address(2, DELAY), '1, '1, "channel 2 DELAY saturated at the top");
    sweep_epoch_commit();
    sweep_epoch_delay();
    sweep_epoch_rate();
    sweep_configuration_slot();

    // DELAY AFTER A CORE RESET
    // Channel 2's DELAY is brought to the model's saturated value. The core
    // reset must clear it, and the delay model writes channel 2 again only in
    // cycle 65 of its period, which begins at the second core_clk edge after
    // core_rst_n rises. A read that ends within 64 cycles of the rise was
    // performed before that write.
    write_register(top_address(DELAY_NEXT + 9'h8), 32'hFFFF_FFF0);
    write_register(top_address(RATE_NEXT + 9'h8), 32'h7FFF_FFFF);
    write_register(top_address(COMMIT + 9'h8), 32'd1);
    pulse_epoch();
    core_cycles(140);
    check_register(channel_address(2, DELAY), '1, '1, "channel 2 DELAY before the core reset");
    core_reset(100.0);
    first_time = $realtime;
    read_register(channel_address(2, DELAY), data);
    second_time = $realtime;
    $display("DELAY READ %0.1f ns after the core reset's release", second_time - first_time);
    if (second_time - first_time >= 64.0 * core_period)
      fail($sformatf("the read of channel 2 DELAY ended %0.1f ns after the core reset, past the model's write",
                     second_time - first_time));
    if (data !== 32'h0)
      fail($sformatf("channel 2 DELAY reads %08h after a core reset, expected 00000000", data));

    // TRAFFIC
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    wait_segment(0);
    segment = -1;
    write_register(top_address(LOST_COUNT), 32'h1);
    check_register(top_address(LOST_COUNT), 32'h0, '1, "LOST_COUNT after a write");

    // Four full buffers behind a stalled stream drop the next interval. The
    // links set the pace, so the stall lasts 30 us.
    ready_forced_low = 1'b1;
    core_cycles(int'(30000.0 / core_period));
    ready_forced_low = 1'b0;
    check_register(channel_address(0, STATUS), 32'h10, 32'h10, "channel STATUS.drop");
    read_register(channel_address(0, DROP_COUNT), data);
    if (data == 0)
      fail("DROP_COUNT is zero after a stalled stream");
    write_register(channel_address(0, STATUS), 32'h10);
    check_register(channel_address(0, STATUS), 32'h0, 32'h10, "channel STATUS.drop after clearing");
    write_register(channel_address(0, DROP_COUNT), 32'h0);
    check_register(channel_address(0, DROP_COUNT), 32'h0, '1, "DROP_COUNT after a write");

    // One missing nadir edge is seen as drift within two windows.
    wait_slot(int'(event_param(0)), "drift");
    limit = 0;
    do begin
      read_register(top_address(LINK_STATUS), data);
      limit++;
      if (limit > 200)
        fail($sformatf("no drift after a missing nadir edge (LINK_STATUS %02h)", data));
    end while ((data & STATUS_DRIFT) == 0);
    if ((data & STATUS_SLIP) == 0)
      fail($sformatf("LINK_STATUS %02h without slip at drift", data));
    write_register(top_address(LINK_STATUS), STATUS_DRIFT);
    check_register(top_address(LINK_STATUS), STATUS_SLIP, STATUS_SLIP | STATUS_DRIFT, "LINK_STATUS after clearing drift");
    write_register(top_address(LINK_STATUS), STATUS_SLIP);
    check_register(top_address(LINK_STATUS), 32'h0, STATUS_SLIP | STATUS_DRIFT, "LINK_STATUS after clearing slip");

    // A five-cycle gap in the zenith clock neither times out nor overflows, and
    // is seen as drift.
    wait_slot(int'(event_param(2)), "zenith gap");
    limit = 0;
    do begin
      read_register(top_address(LINK_STATUS), data);
      limit++;
      if (limit > 400)
        fail($sformatf("no drift after a zenith gap (LINK_STATUS %02h)", data));
    end while ((data & STATUS_DRIFT) == 0);
    if ((data & (STATUS_SLIP | STATUS_TIMEOUT | STATUS_OVERFLOW)) != STATUS_SLIP)
      fail($sformatf("LINK_STATUS %02h at drift after a zenith gap", data));
    check_realignment(int'(event_param(3)), int'(event_param(4)), "after the zenith gap");
    write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_DRIFT);

    // resync from the aligned state
    wait_slot(int'(event_param(1)), "resync");
    check_register(top_address(LINK_STATUS), STATUS_ALIGNED, 32'h1F, "LINK_STATUS before resync");
    write_register(top_address(LINK_CTRL), 32'h3);
    check_register(top_address(LINK_CTRL), 32'h1, '1, "LINK_CTRL after resync");
    check_register(top_address(LINK_STATUS), STATUS_SLIP, STATUS_ALIGNED | STATUS_SLIP, "LINK_STATUS after resync");
  endtask

  // The delay model takes the new DELAY at the epoch and sends it within 128
  // cycles. The processor also writes it at once, which narrows the pair at
  // which it arrives to the model's hypotheses.
  task automatic run_delay_step();
    logic [31:0] delay;
    load_writes();
    power_on();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);

    // target step of channel 3
    delay = event_param(1);
    write_register(top_address(DELAY_NEXT + 9'hC), delay);
    write_register(top_address(COMMIT + 9'hC), 32'd1);
    wait_slot_exactly(int'(event_param(0)), "delay step");
    pulse_epoch();
    write_register(channel_address(3, DELAY), delay);
    check_register(top_address(COMMIT + 9'hC), 32'h0, '1, "COMMIT 3 after the epoch");
    check_register(top_address(DELAY_NOW + 9'hC), delay, '1, "DELAY_NOW 3 after the epoch");
    timed_writes(1'b0);

    // One double per 16 pairs brings the offset down to the new target.
    wait_slot(int'(event_param(0)) + 16 * 32, "end of the doubles");
    check_register(channel_address(3, OFFSET), 32'(delay >> 14), '1, "channel 3 OFFSET after the step");
    check_register(channel_address(3, STATUS), 32'h1, 32'h3, "channel 3 STATUS after the step");

    wait_slot(int'(event_param(2)), "stream hold");
    ready_forced_low = 1'b1;
    wait (dir_finished && ref_finished);
    core_cycles(400);
    check_final_registers(0);
    drain_in_test_mode();
    check_received(0);
    check_write_hypothesis();
  endtask

  // The held waveforms leave with every clock replaced by scan_clk. Each stream
  // output is sampled in the middle of both phases, and must change only after
  // a rising edge.
  task automatic drain_in_test_mode();
    logic [33:0] high_phase;
    logic [33:0] previous;
    int changes;
    int cycles;
    logic draining;
    logic complete;

    // The link clocks become scan_clk too, so the writers are stopped first.
    write_register(top_address(LINK_CTRL), 32'd0);
    @(negedge core_clk);
    core_clock_on = 1'b0;
    #(core_period);
    test_mode = 1'b1;
    scan_clock_on = 1'b1;
    ready_forced_low = 1'b0;

    draining = 1'b1;
    changes = 0;
    previous = {wf_valid, wf_last, wf_data};
    fork
      while (draining) begin
        @(posedge scan_clk);
        #10;
        high_phase = {wf_valid, wf_last, wf_data};
        if (high_phase !== previous)
          changes++;
        @(negedge scan_clk);
        #10;
        if ({wf_valid, wf_last, wf_data} !== high_phase)
          fail("stream output changed after a falling edge of scan_clk");
        previous = high_phase;
      end
    join_none

    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
      if (cycles > 8000)
        fail("held waveforms did not leave in test mode");
      complete = 1'b1;
      for (int channel = 0; channel < 4; channel++)
        if (received[channel] < segment_param(segment, 2 + channel))
          complete = 1'b0;
    end while (!complete);
    repeat (4) @(posedge scan_clk);
    draining = 1'b0;
    if (changes < WORDS)
      fail($sformatf("only %0d stream changes in test mode", changes));
    $display("%0d stream changes in test mode, all after rising edges of scan_clk", changes);

    @(negedge scan_clk);
    scan_clock_on = 1'b0;
    #40;
    test_mode = 1'b0;
    core_clock_on = 1'b1;
    core_cycles(10);
  endtask

  // RUNS ON IDLE LINKS
  // These runs have no case folder. The links send zero samples at the
  // highest pair rate, so every waveform is zero. A link period of 2.004
  // core periods brings a pair every two cycles, and every 250th pair one
  // cycle later.
  localparam real FAST_LINK_CYCLES = 2.004;
  localparam logic [31:0] CODE_STEP_MAX = 32'h4400_0000;

  function automatic logic idle_link_test(input string name);
    return name == "drop_saturation" || name == "rate_single" || name == "rate_four";
  endfunction

  // PAIR SPACING
  // The runs at the highest pair rate must bring a pair every two core
  // cycles. The bench counts the core_clk edges between the rising edges of
  // the nadir clock, each of which sends one sample of a pair, and requires
  // the closest spacing to be two cycles and 99% of the spacings to be two.
  localparam real TWO_CYCLE_SHARE_MIN = 99.0;

  longint      link_edge_count;      // core_clk edges at the last nadir clock edge
  longint      spacings [1:8];       // spacings of 1 to 7 cycles, then longer ones

  function automatic logic highest_rate_test(input string name);
    return name == "max_rate" || idle_link_test(name);
  endfunction

  initial begin
    link_edge_count = -1;
    spacings = '{default: 0};
  end

  always @(posedge ref_fclk) begin
    if (core_rst_n === 1'b1 && link_edge_count >= 0)
      spacings[(core_count - link_edge_count) < 8 ? int'(core_count - link_edge_count) : 8]++;
    link_edge_count = (core_rst_n === 1'b1 && core_count > 0) ? core_count : -1;
  end

  task automatic check_pair_spacing();
    longint total;
    int closest;
    real share;
    total = 0;
    closest = 0;
    for (int spacing = 8; spacing >= 1; spacing--) begin
      total += spacings[spacing];
      if (spacings[spacing] != 0)
        closest = spacing;
    end
    share = (total == 0) ? 0.0 : 100.0 * spacings[2] / total;
    $display("PAIR SPACING closest %0d core cycles, %0.2f%% of %0d spacings at two cycles", closest, share, total);
    if (closest != 2 || share < TWO_CYCLE_SHARE_MIN)
      fail($sformatf("pair spacing: closest %0d core cycles and %0.2f%% at two, expected 2 and at least %0.0f%%",
                     closest, share, TWO_CYCLE_SHARE_MIN));
  endtask

  task automatic power_on_idle();
    core_rst_n = 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_mode = LINKS_IDLE;
    #200;
    core_rst_n <= 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_cycles(60);
    write_register(top_address(LINK_CTRL), 32'd1);
  endtask

  // Each channel gets the code step, the length of its coherent interval and
  // a delay of 8 samples plus its offset, but is not enabled yet. The channels
  // start on the same pair, and the offsets move the W chips of their
  // reflected codes apart.
  task automatic set_up_idle_channels(input int channels, input logic [31:0] code_step, input int chips,
                                      input int offsets [0:3]);
    for (int channel = 0; channel < channels; channel++) begin
      write_register(channel_address(channel, CODE_STEP), code_step);
      write_register(channel_address(channel, COH_LEN), 32'(chips - 1));
      write_register(top_address(DELAY_NEXT + 9'(4 * channel)), 32'(8 + offsets[channel]) << 14);
      write_register(top_address(COMMIT + 9'(4 * channel)), 32'd1);
    end
    pulse_epoch();
    core_cycles(140);
  endtask

  // DROP COUNT SATURATION
  // Channel 0 alone sums one-W-chip waveforms at the highest code rate behind a
  // stalled stream, so every W chip from the fifth on is dropped. 65,536 drops
  // take about 100 ms, so this run is kept out of the signed-off set.
  localparam int DROP_WATCHDOG_US = 150000;
  localparam int DROP_CYCLES_MIN = 138;     // a W chip lasts at least 69 pairs, two cycles apart
  localparam int DROP_NEAR_FULL = 16;
  localparam int DROP_READS_MAX = 4000;

  task automatic run_drop_saturation();
    logic [31:0] count;
    logic [31:0] previous;
    realtime written;
    int cycles;
    int reads;

    ready_forced_low = 1'b1;
    power_on_idle();
    set_up_idle_channels(1, CODE_STEP_MAX, 1, '{0, 0, 0, 0});
    write_register(channel_address(0, CTRL), 32'd1);

    // count up to 0xFFFF
    // Between reads the bench sleeps for fewer cycles than the drops left can take,
    // and reads back to back over the last few.
    previous = 32'd0;
    reads = 0;
    do begin
      read_register(channel_address(0, DROP_COUNT), count);
      if (count < previous)
        fail($sformatf("DROP_COUNT fell from %04h to %04h without a write", previous, count));
      if (count > 32'hFFFF)
        fail($sformatf("DROP_COUNT reads %08h", count));
      if (count < 32'hFFFF - DROP_NEAR_FULL) begin
        core_cycles(int'(32'hFFFF - DROP_NEAR_FULL - count) * DROP_CYCLES_MIN);
      end else begin
        reads++;
        if (reads > DROP_READS_MAX)
          fail($sformatf("DROP_COUNT stopped at %04h", count));
      end
      previous = count;
    end while (count != 32'hFFFF);
    $display("DROP_COUNT reached FFFF at %0.3f ms", $realtime / 1.0e6);

    // further drops hold it there and set STATUS.drop again
    write_register(channel_address(0, STATUS), 32'h10);
    core_cycles(20 * DROP_CYCLES_MIN);
    check_register(channel_address(0, STATUS), 32'h10, 32'h10, "STATUS.drop after drops at FFFF");
    check_register(channel_address(0, DROP_COUNT), 32'hFFFF, '1, "DROP_COUNT after drops at FFFF");
    check_register(channel_address(0, WF_COUNT), 32'd4, '1, "WF_COUNT behind the stalled stream");

    // A write clears the count. A drop in the write's own cycle counts one, and
    // every later drop is at least a W chip after it.
    written = $realtime;
    write_register(channel_address(0, DROP_COUNT), 32'hFFFF);
    read_register(channel_address(0, DROP_COUNT), count);
    cycles = int'(($realtime - written) / core_period);
    if (count > 32'(1 + cycles / DROP_CYCLES_MIN))
      fail($sformatf("DROP_COUNT reads %0d within %0d cycles of a write", count, cycles));
    $display("DROP_COUNT reads %0d within %0d cycles of a write", count, cycles);
    previous = count;
    core_cycles(20 * DROP_CYCLES_MIN);
    read_register(channel_address(0, DROP_COUNT), count);
    if (count <= previous || count > previous + 21)
      fail($sformatf("DROP_COUNT reads %0d twenty W chips after %0d", count, previous));
    check_register(channel_address(0, STATUS), 32'h10, 32'h10, "STATUS.drop after the write");
  endtask

  // WAVEFORM RATE
  // One channel, or all four, complete a waveform every rate_chips W chips at
  // the highest pair rate, with the loop on and wf_ready high. The waveforms
  // are zero, so the loop finds no edge and its search reads all 64 lags, the
  // most that port B serves for a waveform. The W chips are those of the
  // highest code rate, or as long as rate_period asks for, in core cycles per
  // waveform. The channels complete their waveforms together unless
  // rate_offset1 to rate_offset3 move channels 1 to 3 by that many pairs. A
  // run passes when no channel drops an interval, or with +rate_drops when
  // every channel does.
  localparam int RATE_WATCHDOG_US = 20000;

  task automatic run_rate(input int channels);
    int chips;
    int waveforms;
    int offsets [0:3];
    real period;
    logic drops_expected;
    logic [31:0] code_step;
    real interval;
    logic [31:0] dropped [0:3];
    logic [31:0] status [0:3];
    logic [31:0] completed;

    if (!$value$plusargs("rate_chips=%d", chips))
      chips = (channels == 1) ? 2 : 5;
    if (!$value$plusargs("rate_waveforms=%d", waveforms))
      waveforms = 40;
    offsets = '{0, 0, 0, 0};
    void'($value$plusargs("rate_offset1=%d", offsets[1]));
    void'($value$plusargs("rate_offset2=%d", offsets[2]));
    void'($value$plusargs("rate_offset3=%d", offsets[3]));
    drops_expected = $test$plusargs("rate_drops");
    if (waveforms <= RATE_SETTLE + 1)
      fail($sformatf("rate_waveforms %0d is below %0d", waveforms, RATE_SETTLE + 2));

    // A W chip is 20 P chips of 2^32 / CODE_STEP pairs.
    code_step = CODE_STEP_MAX;
    if ($value$plusargs("rate_period=%f", period))
      code_step = 32'(longint'(chips * 20.0 * 4294967296.0 / period * link_period / core_period));
    if (code_step > CODE_STEP_MAX)
      fail($sformatf("%0d W chips cannot be as short as %0.1f cycles", chips, period));
    period = chips * 20.0 * 4294967296.0 / real'(code_step) * link_period / core_period;
    $display("RATE %0d channel%s, %0d W chip%s a waveform, a waveform every %0.1f cycles",
             channels, channels == 1 ? "" : "s", chips, chips == 1 ? "" : "s", period);

    power_on_idle();
    set_up_idle_channels(channels, code_step, chips, offsets);
    for (int channel = 0; channel < channels; channel++) begin
      write_register(channel_address(channel, DLL_CFG), 32'h80);
      write_register(channel_address(channel, CTRL), 32'h3);
    end

    for (int channel = 0; channel < channels; channel++)
      wait (headers_seen[channel] >= waveforms);

    // Every channel is reported before the first failure.
    for (int channel = 0; channel < channels; channel++) begin
      read_register(channel_address(channel, DROP_COUNT), dropped[channel]);
      read_register(channel_address(channel, STATUS), status[channel]);
      read_register(channel_address(channel, WF_COUNT), completed);
      interval = (latest_header[channel] - settled_header[channel]) / core_period
                 / (headers_seen[channel] - 1 - RATE_SETTLE);
      $display("RATE channel %0d: a waveform every %0.1f cycles at the pin, WF_COUNT %0d, DROP_COUNT %0d, STATUS.drop %0d",
               channel, interval, completed, dropped[channel], status[channel][4]);
    end
    for (int channel = 0; channel < channels; channel++) begin
      if (!drops_expected && (dropped[channel] != 0 || status[channel][4] !== 1'b0))
        fail($sformatf("channel %0d dropped %0d intervals at a waveform every %0.1f cycles", channel,
                       dropped[channel], period));
      if (drops_expected && (dropped[channel] == 0 || status[channel][4] !== 1'b1))
        fail($sformatf("channel %0d dropped no interval at a waveform every %0.1f cycles", channel, period));
    end
  endtask

  // MAIN
  real period;
  real fast_link_cycles;
  string case_root;

  initial begin
    core_rst_n = 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    epoch = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'd0;
    wf_ready = 1'b0;
    link_mode = LINKS_STOPPED;
    releases = 0;
    segment = -1;
    alive = '0;
    word_index = 0;
    header_time = 0.0;
    monitor_on = 1'b0;
    held_valid = 1'b0;
    held_data = 32'd0;
    held_last = 1'b0;
    ready_forced_low = 1'b0;
    last_word_waits = 1'b0;
    last_word_held = 1'b0;
    last_word_stalls = 0;
    ready_percent = 100;
    waveforms_checked = 0;
    for (int channel = 0; channel < 4; channel++) begin
      received[channel] = 0;
      extra[channel] = 0;
      headers_seen[channel] = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    core_period_ps = int'(period * 1000.0);
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    case_folder = $sformatf("%s/core_%0dps/%s/", case_root, core_period_ps, test);
    if (idle_link_test(test)) begin
      if (!$value$plusargs("fast_link_cycles=%f", fast_link_cycles))
        fast_link_cycles = FAST_LINK_CYCLES;
      param = '{default: 32'd0};
      param[P_PERIOD_PS] = 32'(int'(fast_link_cycles * core_period_ps));
      param[P_READY_PERCENT] = 100;
      param[P_WATCHDOG_US] = (test == "drop_saturation") ? DROP_WATCHDOG_US : RATE_WATCHDOG_US;
    end else begin
      $readmemh({case_folder, "param.hex"}, param);
      $readmemh({case_folder, "expect.hex"}, expected);
      u_dir_link.load(case_folder);
      u_ref_link.load(case_folder);
      if (param[P_IDENTIFIER] !== ID_VALUE)
        fail($sformatf("case %s was written for ID %08h, the bench expects %08h", test, param[P_IDENTIFIER],
                       ID_VALUE));
      if (param[P_CORE_PERIOD_PS] != 32'(core_period_ps))
        fail($sformatf("case %s was written for a core period of %0d ps, the bench runs at %0d ps", test,
                       param[P_CORE_PERIOD_PS], core_period_ps));
    end
    slots = int'(param[P_SLOTS]);
    period_ps = int'(param[P_PERIOD_PS]);
    dir_phase_ps = int'(param[P_DIR_PHASE_PS]);
    ref_phase_ps = int'(param[P_REF_PHASE_PS]);
    ready_percent = int'(param[P_READY_PERCENT]);
    link_period = period_ps / 1000.0;
    $display("test %s: %0d slots of %0d ps", test, slots, period_ps);

    fork
      begin
        #(real'(param[P_WATCHDOG_US]) * 1000.0);
        fail("watchdog");
      end
      begin
        #300;
        monitor_on = 1'b1;
      end
      begin
        case (test)
          "workload": run_workload();
          "max_rate": run_max_rate();
          "late_link": run_late_link();
          "outage": run_outage();
          "zenith_lead": run_zenith_lead();
          "ref_reset": run_ref_reset();
          "saturate": run_saturate();
          "resets": run_resets();
          "random_start": run_random_start();
          "delay_clamp": run_delay_clamp();
          "dll": run_dll();
          "registers": run_registers();
          "delay_step": run_delay_step();
          "drop_saturation": run_drop_saturation();
          "rate_single": run_rate(1);
          "rate_four": run_rate(4);
          default: fail($sformatf("unknown test %s", test));
        endcase
        $display("%0d waveforms checked, %0d outside the compared segments", waveforms_checked,
                 extra[0] + extra[1] + extra[2] + extra[3]);
        if (highest_rate_test(test))
          check_pair_spacing();
        if (ready_percent < 100 || last_word_waits) begin
          $display("%0d cycles with a last word waiting for wf_ready", last_word_stalls);
          if (last_word_stalls == 0)
            fail("wf_ready never fell on the last word of a waveform");
        end
        $display("BENCH PASS");
        $finish;
      end
    join_none
  end

endmodule
