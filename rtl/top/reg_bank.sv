// Register decoder with the top registers and the configuration bus to the channels.
module reg_bank #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // processor access
  input  logic        access_start,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // links
  output logic        link_start,
  output logic        link_resync,
  output logic        lost_clear,
  input  logic        aligned,
  input  logic        slip_event,
  input  logic        timeout_event,
  input  logic        overflow_event,
  input  logic        drift_event,
  input  logic [31:0] lost_count,
  input  logic [10:0] align_offset,
  input  logic [27:0] align_sum,

  // delay model
  output logic        model_write,
  output logic [3:0]  model_address,
  output logic [31:0] model_wdata,
  input  logic [31:0] model_rdata,
  input  logic        model_cfg_write,
  input  logic [1:0]  model_cfg_channel,
  input  logic [31:0] model_cfg_data,

  // configuration bus
  output logic [3:0]  cfg_sel,
  output logic        cfg_write,
  output logic        cfg_read,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  // Block code, the channels' lag count and the revision. Revision 1 held 8'h43 where the lag count is now.
  localparam logic [31:0] ID_VALUE = {16'h464E, 8'(LAGS), 8'h03};
  localparam logic [8:0]  CHANNEL_DELAY = 9'h008;
  localparam logic [3:0]  READ_WAIT = 4'd11;   // chain sampled 12 cycles after the strobe

  localparam logic [8:0] ADDR_ID           = 9'h000;
  localparam logic [8:0] ADDR_LINK_CTRL    = 9'h001;
  localparam logic [8:0] ADDR_LINK_STATUS  = 9'h002;
  localparam logic [8:0] ADDR_LOST_COUNT   = 9'h003;
  localparam logic [8:0] ADDR_ALIGN_OFFSET = 9'h004;
  localparam logic [8:0] ADDR_ALIGN_SUM    = 9'h005;

  logic [2:0]  target;
  logic [8:0]  word;
  logic        top_access;
  logic        channel_access;
  logic        other_access;
  logic        top_write;
  logic        model_select;
  logic [31:0] top_rdata;
  logic [3:0]  channel_select;
  logic        channel_pending;
  logic        issue;
  logic        read_waiting;
  logic [3:0]  read_cycle;
  logic [31:0] chain_in;
  logic [4:1]  sticky;        // drift, overflow, timeout, slip
  logic [4:1]  sticky_clear;
  logic [4:1]  sticky_set;
  logic        bus_clock;
  logic        chain_clock;
  logic        completion_clock;

  // DECODE
  assign target         = access_address[11:9];
  assign word           = access_address[8:0];
  assign top_access     = access_start && (target == 3'd0);
  assign channel_access = access_start && (target >= 3'd1) && (target <= 3'd4);
  assign other_access   = access_start && (target > 3'd4);
  assign top_write      = top_access && access_write;
  assign model_select   = (word[8:4] == 5'h01);

  // TOP REGISTERS
  assign model_write   = top_write && model_select;
  assign model_address = word[3:0];
  assign model_wdata   = access_wdata;

  assign sticky_clear = (top_write && word == ADDR_LINK_STATUS) ? access_wdata[4:1] : 4'd0;
  assign sticky_set   = {drift_event, overflow_event, timeout_event, slip_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_start  <= 1'b0;
      link_resync <= 1'b0;
      lost_clear  <= 1'b0;
      sticky      <= '0;
    end else begin
      if (top_write && word == ADDR_LINK_CTRL) begin
        link_start <= access_wdata[0];
      end
      link_resync <= top_write && (word == ADDR_LINK_CTRL) && access_wdata[1];
      lost_clear  <= top_write && (word == ADDR_LOST_COUNT);
      sticky      <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  always_comb begin
    top_rdata = '0;
    if (model_select) begin
      top_rdata = model_rdata;
    end else begin
      case (word)
        ADDR_ID:           top_rdata = ID_VALUE;
        ADDR_LINK_CTRL:    top_rdata = {31'd0, link_start};
        ADDR_LINK_STATUS:  top_rdata = {27'd0, sticky, aligned};
        ADDR_LOST_COUNT:   top_rdata = lost_count;
        ADDR_ALIGN_OFFSET: top_rdata = {16'd0, {5{align_offset[10]}}, align_offset};
        ADDR_ALIGN_SUM:    top_rdata = {4'd0, align_sum};
        default:           top_rdata = '0;
      endcase
    end
  end

  // CHANNEL ACCESS
  // The delay model owns the bus in its slot, and a processor access waits one cycle
  assign issue = channel_pending && !model_cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_select  <= '0;
      channel_pending <= 1'b0;
    end else if (channel_access) begin
      channel_select  <= 4'b0001 << (target - 3'd1);
      channel_pending <= 1'b1;
    end else if (issue) begin
      channel_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel   <= '0;
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end else if (model_cfg_write) begin
      cfg_sel   <= 4'b0001 << model_cfg_channel;
      cfg_write <= 1'b1;
      cfg_read  <= 1'b0;
    end else if (issue) begin
      cfg_sel   <= channel_select;
      cfg_write <= access_write;
      cfg_read  <= !access_write;
    end else begin
      cfg_sel   <= '0;
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end
  end

  // Address and data load with each bus cycle and are held between them
  clock_gate u_bus_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (model_cfg_write || channel_pending),
    .test_enable (scan_en),
    .gclk        (bus_clock)
  );

  always_ff @(posedge bus_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else if (model_cfg_write) begin
      cfg_addr  <= CHANNEL_DELAY;
      cfg_wdata <= model_cfg_data;
    end else begin
      cfg_addr  <= word;
      cfg_wdata <= access_wdata;
    end
  end

  // READ-BACK CHAIN
  // The chain is sampled only at the end of a read, so it is loaded only while one waits
  clock_gate u_chain_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_waiting),
    .test_enable (scan_en),
    .gclk        (chain_clock)
  );

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain_in <= '0;
    end else begin
      chain_in <= cfg_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_cycle   <= '0;
    end else if (issue && !access_write) begin
      read_waiting <= 1'b1;
      read_cycle   <= '0;
    end else if (read_waiting) begin
      read_waiting <= (read_cycle != READ_WAIT);
      read_cycle   <= read_cycle + 4'd1;
    end
  end

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= top_access || other_access || (issue && access_write)
                     || (read_waiting && read_cycle == READ_WAIT);
    end
  end

  clock_gate u_completion_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (access_start || read_waiting),
    .test_enable (scan_en),
    .gclk        (completion_clock)
  );

  always_ff @(posedge completion_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (top_access) begin
      access_rdata <= top_rdata;
    end else if (read_waiting && read_cycle == READ_WAIT) begin
      access_rdata <= chain_in;
    end else if (access_start) begin
      access_rdata <= '0;
    end
  end

endmodule
