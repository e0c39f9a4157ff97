// Channel register file on the configuration bus, with its link in the read-back chain.
module chan_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Configuration bus, registered at the partition port
  input  logic               cfg_sel,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [8:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  input  logic [31:0]        cfg_rdata_in,
  output logic [31:0]        cfg_rdata_out,

  // Settings
  output logic               enable,
  output logic               restart,
  output logic               dll_enable,
  output logic [31:0]        carr_dir,
  output logic [31:0]        carr_ref,
  output logic [31:0]        code_step,
  output logic [9:0]         coh_len,
  output logic [9:0]         inc_len,
  output logic [3:0]         coh_shift,
  output logic [3:0]         pow_shift,
  output logic [31:0]        delay,
  output logic [7:0]         dll_frac,
  output logic [7:0]         dll_target,
  output logic [15:0]        dll_kp,
  output logic [15:0]        dll_ki,
  output logic [11:0]        start_x1a,
  output logic [11:0]        start_x1b,
  output logic [11:0]        start_x2a,
  output logic [11:0]        start_x2b,
  output logic [5:0]         prn,
  output logic               drop_count_clear,
  output logic               code_step_write,  // CODE_STEP loads at the end of this cycle

  // Status
  input  logic               locked,
  input  logic               clamped,
  input  logic [17:0]        offset,
  input  logic [31:0]        dll_corr,
  input  logic [31:0]        dll_vel,
  input  logic [7:0]         dll_edge,
  input  logic [15:0]        wf_count,
  input  logic [15:0]        drop_count,
  input  logic               sat_event,
  input  logic               slip_event,
  input  logic               drop_event
);

  // ADDRESS MAP
  localparam logic [8:0] ADDR_CTRL       = 9'h000;
  localparam logic [8:0] ADDR_STATUS     = 9'h001;
  localparam logic [8:0] ADDR_CARR_DIR   = 9'h002;
  localparam logic [8:0] ADDR_CARR_REF   = 9'h003;
  localparam logic [8:0] ADDR_CODE_STEP  = 9'h004;
  localparam logic [8:0] ADDR_COH_LEN    = 9'h005;
  localparam logic [8:0] ADDR_INC_LEN    = 9'h006;
  localparam logic [8:0] ADDR_SHIFTS     = 9'h007;
  localparam logic [8:0] ADDR_DELAY      = 9'h008;
  localparam logic [8:0] ADDR_DLL_CFG    = 9'h009;
  localparam logic [8:0] ADDR_DLL_KP     = 9'h00A;
  localparam logic [8:0] ADDR_DLL_KI     = 9'h00B;
  localparam logic [8:0] ADDR_DLL_CORR   = 9'h00C;
  localparam logic [8:0] ADDR_DLL_VEL    = 9'h00D;
  localparam logic [8:0] ADDR_OFFSET     = 9'h00E;
  localparam logic [8:0] ADDR_DROP_COUNT = 9'h00F;
  localparam logic [8:0] ADDR_PINIT_X1A  = 9'h010;
  localparam logic [8:0] ADDR_PINIT_X1B  = 9'h011;
  localparam logic [8:0] ADDR_PINIT_X2A  = 9'h012;
  localparam logic [8:0] ADDR_PINIT_X2B  = 9'h013;
  localparam logic [8:0] ADDR_PRN        = 9'h014;
  localparam logic [8:0] ADDR_WF_COUNT   = 9'h015;
  localparam logic [8:0] ADDR_EDGE       = 9'h016;

  // RESET VALUES
  localparam logic [31:0] CODE_STEP_RESET = 32'h4000_0000;
  localparam logic [11:0] X1A_RESET       = 12'h248;
  localparam logic [11:0] X1B_RESET       = 12'h554;
  localparam logic [11:0] X2A_RESET       = 12'h925;
  localparam logic [11:0] X2B_RESET       = 12'h554;
  localparam logic [5:0]  PRN_RESET       = 6'd1;

  logic        write_strobe;
  logic        status_clear_sat;
  logic        status_clear_slip;
  logic        status_clear_drop;
  logic        sticky_sat;
  logic        sticky_slip;
  logic        sticky_drop;
  logic [31:0] read_value;
  logic [31:0] held_rdata;
  logic        settings_clk;
  logic        read_clk;

  assign write_strobe    = cfg_sel && cfg_write;
  assign code_step_write = write_strobe && cfg_addr == ADDR_CODE_STEP;

  // RESTART
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_strobe && cfg_addr == ADDR_CTRL && cfg_wdata[0] && !enable;
    end
  end

  // SETTINGS
  // The settings load only on a bus write, so their clock runs only then.
  clock_gate u_settings_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      dll_enable <= 1'b0;
      carr_dir   <= '0;
      carr_ref   <= '0;
      code_step  <= CODE_STEP_RESET;
      coh_len    <= '0;
      inc_len    <= '0;
      coh_shift  <= '0;
      pow_shift  <= '0;
      delay      <= '0;
      dll_frac   <= '0;
      dll_target <= '0;
      dll_kp     <= '0;
      dll_ki     <= '0;
      start_x1a  <= X1A_RESET;
      start_x1b  <= X1B_RESET;
      start_x2a  <= X2A_RESET;
      start_x2b  <= X2B_RESET;
      prn        <= PRN_RESET;
    end else begin
      if (write_strobe) begin
        unique case (cfg_addr)
          ADDR_CTRL: begin
            enable     <= cfg_wdata[0];
            dll_enable <= cfg_wdata[1];
          end
          ADDR_CARR_DIR:  carr_dir  <= cfg_wdata;
          ADDR_CARR_REF:  carr_ref  <= cfg_wdata;
          ADDR_CODE_STEP: code_step <= cfg_wdata;
          ADDR_COH_LEN:   coh_len   <= cfg_wdata[9:0];
          ADDR_INC_LEN:   inc_len   <= cfg_wdata[9:0];
          ADDR_SHIFTS: begin
            coh_shift <= cfg_wdata[3:0];
            pow_shift <= cfg_wdata[11:8];
          end
          ADDR_DELAY: delay <= cfg_wdata;
          ADDR_DLL_CFG: begin
            dll_frac   <= cfg_wdata[7:0];
            dll_target <= cfg_wdata[15:8];
          end
          ADDR_DLL_KP:    dll_kp    <= cfg_wdata[15:0];
          ADDR_DLL_KI:    dll_ki    <= cfg_wdata[15:0];
          ADDR_PINIT_X1A: start_x1a <= cfg_wdata[11:0];
          ADDR_PINIT_X1B: start_x1b <= cfg_wdata[11:0];
          ADDR_PINIT_X2A: start_x2a <= cfg_wdata[11:0];
          ADDR_PINIT_X2B: start_x2b <= cfg_wdata[11:0];
          ADDR_PRN:       prn       <= cfg_wdata[5:0];
          default: ;
        endcase
      end
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clearing write wins, so the bit stays set.
  assign status_clear_sat  = write_strobe && cfg_addr == ADDR_STATUS && cfg_wdata[2];
  assign status_clear_slip = write_strobe && cfg_addr == ADDR_STATUS && cfg_wdata[3];
  assign status_clear_drop = write_strobe && cfg_addr == ADDR_STATUS && cfg_wdata[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_sat       <= 1'b0;
      sticky_slip      <= 1'b0;
      sticky_drop      <= 1'b0;
      drop_count_clear <= 1'b0;
    end else begin
      sticky_sat       <= sat_event || (sticky_sat && !status_clear_sat);
      sticky_slip      <= slip_event || (sticky_slip && !status_clear_slip);
      sticky_drop      <= drop_event || (sticky_drop && !status_clear_drop);
      drop_count_clear <= write_strobe && cfg_addr == ADDR_DROP_COUNT;
    end
  end

  // READ-BACK
  always_comb begin
    unique case (cfg_addr)
      ADDR_CTRL:       read_value = {30'd0, dll_enable, enable};
      ADDR_STATUS:     read_value = {27'd0, sticky_drop, sticky_slip, sticky_sat, clamped, locked};
      ADDR_CARR_DIR:   read_value = carr_dir;
      ADDR_CARR_REF:   read_value = carr_ref;
      ADDR_CODE_STEP:  read_value = code_step;
      ADDR_COH_LEN:    read_value = {22'd0, coh_len};
      ADDR_INC_LEN:    read_value = {22'd0, inc_len};
      ADDR_SHIFTS:     read_value = {20'd0, pow_shift, 4'd0, coh_shift};
      ADDR_DELAY:      read_value = delay;
      ADDR_DLL_CFG:    read_value = {16'd0, dll_target, dll_frac};
      ADDR_DLL_KP:     read_value = {16'd0, dll_kp};
      ADDR_DLL_KI:     read_value = {16'd0, dll_ki};
      ADDR_DLL_CORR:   read_value = dll_corr;
      ADDR_DLL_VEL:    read_value = dll_vel;
      ADDR_OFFSET:     read_value = {14'd0, offset};
      ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDR_PINIT_X1A:  read_value = {20'd0, start_x1a};
      ADDR_PINIT_X1B:  read_value = {20'd0, start_x1b};
      ADDR_PINIT_X2A:  read_value = {20'd0, start_x2a};
      ADDR_PINIT_X2B:  read_value = {20'd0, start_x2b};
      ADDR_PRN:        read_value = {26'd0, prn};
      ADDR_WF_COUNT:   read_value = {16'd0, wf_count};
      ADDR_EDGE:       read_value = {24'd0, dll_edge};
      default:         read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (cfg_read),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_rdata <= '0;
    end else if (cfg_read) begin
      held_rdata <= cfg_sel ? read_value : 32'd0;
    end
  end

  // The chain's word changes only around a read, so the output register
  // loads only when it changes.
  logic [31:0] rdata_next;
  logic        rdata_clk;

  assign rdata_next = cfg_rdata_in | held_rdata;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (rdata_next != cfg_rdata_out),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_out <= '0;
    end else begin
      cfg_rdata_out <= rdata_next;
    end
  end

endmodule
