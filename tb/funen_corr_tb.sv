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
  localparam int P_EVENT = 16;
  localparam int P_CHANNEL = 64;
  localparam int P_SEGMENT = 192;
  localparam int CHANNEL_WORDS = 32;
  localparam int SEGMENT_WORDS = 16;
  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;
  localparam int EXPECT_MAX = 65536;
  localparam int WORDS = 49;
  localparam int RECORD_WORDS = 4;
  localparam int FINAL_WORDS = 8;
  localparam int HYPOTHESES_MAX = 32;
  localparam int WAVEFORMS_MAX = 128;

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

  localparam logic [31:0] ID_VALUE = 32'h464E_4301;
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
  logic [31:0] param [0:255];
  logic [31:0] expected [0:EXPECT_MAX-1];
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
  int          waveforms_checked;
  logic [31:0] header_log [0:3][0:WAVEFORMS_MAX-1];
  int          headers_seen [0:3];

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
    core_rst_n = 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // The writers leave reset on link clock edges after the read side does, so
    // the idle clocks run on for a while.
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
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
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
  function automatic int channel_block(input int number, input int channel);
    int size;
    int base;
    size = 0;
    base = 0;
    for (int other = 0; other < 4; other++) begin
      if (other == channel)
        base = size;
      size += segment_param(number, 2 + other) * (WORDS + RECORD_WORDS) + FINAL_WORDS;
    end
    return segment_param(number, 1) + base;
  endfunction

  function automatic int hypothesis_stride(input int number);
    int size;
    size = 0;
    for (int other = 0; other < 4; other++)
      size += segment_param(number, 2 + other) * (WORDS + RECORD_WORDS) + FINAL_WORDS;
    return size;
  endfunction

  function automatic int first_set(input logic [31:0] mask);
    for (int hypothesis = 0; hypothesis < HYPOTHESES_MAX; hypothesis++)
      if (mask[hypothesis])
        return hypothesis;
    return 0;
  endfunction

  function automatic int record_base(input int number, input int hypothesis, input int channel);
    return channel_block(number, channel) + hypothesis * hypothesis_stride(number)
           + segment_param(number, 2 + channel) * WORDS;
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
      base = channel_block(segment, channel) + hypothesis * hypothesis_stride(segment) + index * WORDS;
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
      base = channel_block(segment, channel) + last_hypothesis * hypothesis_stride(segment) + index * WORDS;
      fail($sformatf("segment %0d channel %0d waveform %0d word %0d (hypothesis %0d of %0d): expected %08h, got %08h",
                     segment, channel, index, last_word, last_hypothesis, hypotheses,
                     expected[base + last_word], words[last_word]));
    end
    if (hypotheses > 1 && survivors != alive && $countones(survivors) == 1)
      $display("segment %0d follows hypothesis %0d of %0d", segment, first_set(survivors), hypotheses);
    alive = survivors;
    received[channel] = index + 1;
    waveforms_checked++;
  endtask

  always @(posedge stream_clock) begin
    if (!monitor_on || core_rst_n !== 1'b1) begin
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

      held_valid = (wf_valid === 1'b1) && (wf_ready !== 1'b1);
      held_data = wf_data;
      held_last = wf_last;
    end
  end

  // Back-pressure changes a nanosecond after the edge.
  always @(posedge stream_clock) begin
    #1;
    if (ready_forced_low)
      wf_ready = 1'b0;
    else if (ready_percent >= 100)
      wf_ready = 1'b1;
    else
      wf_ready = ($urandom_range(99) < ready_percent);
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

  // RUNS
  task automatic run_plain();
    power_on();
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    wait_segment(0);
    final_checks(0);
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
  endtask

  // After a stop one link starts again 800 samples after the other. The pairer
  // takes the offset limit, finds that it has already discarded entries beyond
  // it, and flushes again with a timeout.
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

  task automatic run_ref_reset();
    logic [31:0] data;
    int first_reset;
    int second_reset;
    int core_reset_slot;
    int reset_slot;
    first_reset = int'(event_param(0));
    second_reset = int'(event_param(2));
    core_reset_slot = int'(event_param(4));

    power_on();
    bring_up(0, 0);

    // short and long nadir resets, each with an access in the first cycle after
    for (int index = 0; index < 2; index++) begin
      reset_slot = index == 0 ? first_reset : second_reset;
      wait_slot_exactly(reset_slot, "nadir reset");
      link_reset(1'b0, int'(event_param(1 + 2 * index)), 0.375 * link_period);
      read_register(top_address(LINK_STATUS), data);
      if ((data & STATUS_SLIP) == 0)
        fail($sformatf("LINK_STATUS %02h without slip after a nadir reset", data));
      wait_segment(index);
      restart_channels(index + 1, reset_slot + 1000);

      wait_slot(reset_slot + 1100, "realignment after a nadir reset");
      check_register(top_address(LINK_STATUS),
                     STATUS_ALIGNED | STATUS_SLIP | (index == 1 ? STATUS_TIMEOUT : 32'h0), 32'h1F,
                     "LINK_STATUS after a nadir reset");
      check_link_offset(0, 16, "after a nadir reset");
      write_register(top_address(LINK_STATUS), STATUS_SLIP | STATUS_TIMEOUT);
    end

    // core reset in mid-traffic with a request waiting
    // The links stop 30 slots after it, and the model has both writers leave
    // reset before that.
    wait_slot_exactly(core_reset_slot, "core reset");
    wait_segment(2);
    segment = -1;
    fork
      begin
        core_reset(150.0);
        require_before(core_reset_slot + 27, "core reset");
      end
      begin
        #40;
        read_register(top_address(LINK_CTRL), data);
      end
      begin
        while (core_rst_n !== 1'b1) begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1 && core_rst_n !== 1'b1)
            fail("register acknowledge while core_rst_n is low");
        end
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
    power_on();
    bring_up(0, 0);
    fork
      for (int index = 2; index < 5; index++) begin
        wait_slot_exactly(int'(event_param(index)), "epoch");
        pulse_epoch();
      end
    join_none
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

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int handshake;
    int completed;
    realtime step;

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

    // register reset alone
    reg_reset(4);
    check_register(top_address(ID), ID_VALUE, '1, "ID after a register reset");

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

    // core reset alone in mid-traffic
    wait_slot(int'(event_param(2)), "core reset");
    core_reset(100.0);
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
    for (int cycle = 0; cycle <= handshake + 1; cycle++) begin
      value = 32'h5A00_0100 + cycle;
      @(posedge reg_clk);
      #1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = top_address(DELAY_NEXT + 9'h4);
      reg_wdata = value;
      repeat (cycle) begin
        @(posedge reg_clk);
        if (reg_ack === 1'b1)
          #1 reg_req = 1'b0;
      end
      #1 reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(posedge reg_clk);
      #1 reg_rst_n = 1'b1;
      read_register(top_address(DELAY_NEXT + 9'h4), data);
      if (data !== value && data !== previous)
        fail($sformatf("register reset in handshake cycle %0d left %08h (wrote %08h over %08h)", cycle, data,
                       value, previous));
      if (data === value)
        completed++;
      previous = data;
    end
    $display("register resets over a %0d-cycle handshake: %0d writes completed", handshake, completed);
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
    core_rst_n = 1'b0;
    dir_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #120;
    core_rst_n = 1'b1;
    dir_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    require_before(int'(event_param(7)) + 37, "all resets");
    check_register(top_address(ID), ID_VALUE, '1, "ID after all resets");

    bring_up(1, 0);
    wait_segment(1);
    final_checks(1);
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

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    realtime first_time;
    realtime second_time;
    int limit;

    power_on();

    // RESET VALUES
    check_register(top_address(ID), ID_VALUE, '1, "ID");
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

    // A processor write of DELAY holds until the delay model's next write.
    write_register(channel_address(2, DELAY), 32'h1357_9BDF);
    read_register(channel_address(2, DELAY), data);
    if (data !== 32'h1357_9BDF && data !== 32'h0)
      fail($sformatf("channel 2 DELAY reads %08h after a write", data));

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
    core_reset(100.0);

    // TRAFFIC
    bring_up(0, 0);
    check_alignment(STATUS_ALIGNED, 0);
    wait_segment(0);
    segment = -1;
    write_register(top_address(LOST_COUNT), 32'h1);
    check_register(top_address(LOST_COUNT), 32'h0, '1, "LOST_COUNT after a write");

    // Four full buffers behind a stalled stream drop the next interval.
    ready_forced_low = 1'b1;
    core_cycles(3000);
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

  // MAIN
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
    ready_percent = 100;
    waveforms_checked = 0;
    for (int channel = 0; channel < 4; channel++) begin
      received[channel] = 0;
      extra[channel] = 0;
      headers_seen[channel] = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh({"tests/cases/", test, "/param.hex"}, param);
    $readmemh({"tests/cases/", test, "/expect.hex"}, expected);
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
          "max_rate": run_plain();
          "late_link": run_late_link();
          "outage": run_outage();
          "ref_reset": run_ref_reset();
          "saturate": run_saturate();
          "resets": run_resets();
          "random_start": run_plain();
          "delay_clamp": run_delay_clamp();
          "dll": run_dll();
          "registers": run_registers();
          "delay_step": run_delay_step();
          default: fail($sformatf("unknown test %s", test));
        endcase
        $display("%0d waveforms checked, %0d outside the compared segments", waveforms_checked,
                 extra[0] + extra[1] + extra[2] + extra[3]);
        $display("BENCH PASS");
        $finish;
      end
    join_none
  end

endmodule
