// =============================================================================
// monal_fst_status_tb.sv
// STATUS and ERROR reads around short commands
// =============================================================================

`timescale 1ns/1ps

module monal_fst_status_tb;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  localparam int CORE_DRIVE_PS  = 1000;
  localparam int CFG_DRIVE_PS   = 300;
  localparam int CORE_RESET     = 40;
  localparam int CFG_RESET      = 8;
  localparam int REG_TIMEOUT    = 400;
  localparam int GRIND_TIMEOUT  = 20000;
  localparam int SETTLE_CYCLES  = 10;
  localparam int READY_LIMIT    = 4;
  localparam int END_LIMIT      = 64;
  localparam int FIRST_OFFSET   = -4;
  localparam int LAST_OFFSET    = 40;
  localparam int REPORT_LIMIT   = 12;
  localparam longint WATCHDOG   = 2000000;

  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_ERROR       = 16'h000C;
  localparam logic [15:0] ADDR_GRIND_START = 16'h0010;
  localparam logic [15:0] ADDR_GRIND_NONCE = 16'h0014;

  localparam logic [15:0] CMD_OBSERVE_ONE  = 16'h1000;
  localparam logic [15:0] CMD_GRIND        = 16'h3000;
  localparam logic [31:0] FOUND_START      = 32'h0000_1234;
  localparam logic [31:0] STATUS_FOUND     = 32'h0000_0004;
  localparam logic [31:0] STATUS_EXHAUSTED = 32'h0000_0008;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cmt_valid = 1'b0;
  logic [247:0] cmt_data = '0;
  wire          cmt_ready;
  logic         cmd_valid = 1'b0;
  logic [15:0]  cmd_data = '0;
  wire          cmd_ready;
  wire          chl_valid;
  wire  [123:0] chl_data;
  logic         chl_ready = 1'b1;
  wire          qry_valid;
  wire  [31:0]  qry_index;
  logic         qry_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  monal_fst dut (.*);

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  string  test_name = "";
  string  setting = "";
  int     errors = 0;
  longint core_cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns in %s (%s): %s", $realtime, test_name, setting, what);
  endfunction

  task automatic finish_run();
    $display("%s: %0d core cycles", test_name, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever #1;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each clock parks low when its enable falls, so the two can be restarted
  // with a new period and a chosen phase between them
  int      core_period_ps = 20000;
  int      cfg_period_ps = 4000;
  bit      core_on = 1'b0;
  bit      cfg_on = 1'b0;
  realtime cfg_origin = 0;
  realtime core_edge_time = 0;

  initial forever begin
    wait (core_on);
    core_clk = 1'b1;
    #(core_period_ps / 2000.0);
    core_clk = 1'b0;
    #(core_period_ps / 2000.0);
  end

  initial forever begin
    wait (cfg_on);
    cfg_clk = 1'b1;
    #(cfg_period_ps / 2000.0);
    cfg_clk = 1'b0;
    #(cfg_period_ps / 2000.0);
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  task automatic start_clocks(input int core_ps, input int cfg_ps, input int phase_ps);
    core_on = 1'b0;
    cfg_on = 1'b0;
    #((core_period_ps > cfg_period_ps ? core_period_ps : cfg_period_ps) / 1000.0 + 1.0);
    core_period_ps = core_ps;
    cfg_period_ps = cfg_ps;
    core_on = 1'b1;
    #(phase_ps / 1000.0);
    cfg_origin = $realtime;
    cfg_on = 1'b1;
    setting = $sformatf("core_clk %0.1f ns, cfg_clk %0.1f ns", core_ps / 1000.0, cfg_ps / 1000.0);
  endtask

  task automatic core_drive_point();
    @(posedge core_clk);
    #(CORE_DRIVE_PS / 1000.0);
  endtask

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(CFG_DRIVE_PS / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Outputs that no run asks for
  // ---------------------------------------------------------------------------

  bit watching = 1'b0;

  always @(posedge core_clk) begin
    #(CORE_DRIVE_PS / 1000.0);
    if (watching && (chl_valid || qry_valid))
      fail($sformatf("output with no command to send it (chl_valid %b, qry_valid %b)", chl_valid, qry_valid));
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Both clocks run through the whole reset, and each reset is held past its minimum
  task automatic reset_both();
    watching = 1'b0;
    core_drive_point();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmt_valid = 1'b0;
    reg_req = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    core_drive_point();
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    watching = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  // Every output is registered, so reg_ack and reg_rdata are looked at after
  // an edge, where they hold until the next one
  task automatic reg_finish(output logic [31:0] rdata, output bit ok);
    int waited = 0;
    ok = 1'b0;
    rdata = '0;
    while (waited < REG_TIMEOUT) begin
      cfg_drive_point();
      if (reg_ack) begin
        rdata = reg_rdata;
        ok = 1'b1;
        break;
      end
      waited++;
    end
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if (!ok) begin
      fail($sformatf("no reg_ack within %0d cfg_clk cycles", REG_TIMEOUT));
      return;
    end
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      cfg_drive_point();
      waited++;
    end
    if (reg_ack)
      fail("reg_ack stayed high after the request fell");
  endtask

  task automatic reg_raise(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    reg_req = 1'b1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit ok;
    cfg_drive_point();
    reg_raise(write, addr, wdata);
    reg_finish(rdata, ok);
  endtask

  task automatic reg_write_plain(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string step);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if (value !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", step, addr, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // Offers the command at a drive point where cmd_ready is high, so the
  // transfer takes place at the next edge
  task automatic offer_command(input logic [15:0] code);
    int waited = 0;
    core_drive_point();
    while (!cmd_ready && waited < GRIND_TIMEOUT) begin
      core_drive_point();
      waited++;
    end
    if (!cmd_ready)
      fail($sformatf("cmd_ready low for %0d cycles before command %h", GRIND_TIMEOUT, code));
    cmd_valid = 1'b1;
    cmd_data = code;
  endtask

  // From the edge that took the command, the count of edges until cmd_ready is high again
  task automatic wait_end(input int limit, output int edges, output realtime end_time);
    edges = 0;
    end_time = $realtime;
    #(CORE_DRIVE_PS / 1000.0);
    cmd_valid = 1'b0;
    cmd_data = 16'($urandom);
    while (!cmd_ready && edges < limit) begin
      @(posedge core_clk);
      end_time = $realtime;
      edges++;
      #(CORE_DRIVE_PS / 1000.0);
    end
    if (!cmd_ready)
      edges = -1;
  endtask

  task automatic run_command(input logic [15:0] code, input int limit);
    int edges;
    realtime end_time;
    offer_command(code);
    @(posedge core_clk);
    wait_end(limit, edges, end_time);
    if (edges < 0)
      fail($sformatf("command %h did not end within %0d cycles", code, limit));
  endtask

  task automatic observe_one();
    int waited = 0;
    offer_command(CMD_OBSERVE_ONE);
    core_drive_point();
    cmd_valid = 1'b0;
    cmt_valid = 1'b1;
    for (int word = 0; word < 8; word++)
      cmt_data[31 * word +: 31] = 31'h0013_5790 + 31'(word) * 31'h00AB_CDEF;
    while (!cmt_ready && waited < END_LIMIT) begin
      core_drive_point();
      waited++;
    end
    if (!cmt_ready)
      fail("cmt_ready never rose for OBSERVE_COMMITMENT");
    @(posedge core_clk);
    #(CORE_DRIVE_PS / 1000.0);
    cmt_valid = 1'b0;
    cmt_data = '0;
    waited = 0;
    while (!cmd_ready && waited < GRIND_TIMEOUT) begin
      core_drive_point();
      waited++;
    end
    if (!cmd_ready)
      fail("OBSERVE_COMMITMENT did not end");
  endtask

  // ---------------------------------------------------------------------------
  // Command with a read at an offset
  // ---------------------------------------------------------------------------

  int reads = 0;
  int busy_reads = 0;
  int after_end_reads = 0;
  int longest_end = 0;

  // The read is raised at the drive point of the cfg_clk cycle that starts
  // offset cycles after the first cfg_clk edge behind the transfer edge. A
  // negative offset raises it before the transfer, and one that would fall
  // before the offer is left out (ok low, no read).
  typedef struct {
    bit          ok;
    bit          early;
    logic [31:0] value;
    realtime     raise_time;
    realtime     transfer_time;
    realtime     end_time;
    int          end_edges;
  } probe_t;

  task automatic command_with_read(input logic [15:0] code, input logic [15:0] addr, input int offset,
                                   input int limit, output probe_t probe);
    realtime transfer_time, first_cfg, raise_time;
    longint  cfg_index;
    probe.ok = 1'b0;
    probe.early = offset < 0;
    probe.value = '0;

    // A request raised soon after the previous access is served several
    // cycles late, past the end of a short command, so the port is left idle
    // for a few cycles before the transfer.
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    offer_command(code);
    transfer_time = core_edge_time + core_period_ps / 1000.0;
    cfg_index = longint'($floor((transfer_time - cfg_origin) * 1000.0 / cfg_period_ps)) + 1;
    first_cfg = cfg_origin + cfg_index * cfg_period_ps / 1000.0;
    raise_time = first_cfg + (offset * cfg_period_ps + CFG_DRIVE_PS) / 1000.0;
    probe.raise_time = raise_time;
    probe.transfer_time = transfer_time;
    fork
      begin
        @(posedge core_clk);
        if ($realtime > transfer_time + 0.0005 || $realtime < transfer_time - 0.0005)
          fail($sformatf("transfer edge at %0.3f ns, predicted %0.3f ns", $realtime, transfer_time));
        wait_end(limit, probe.end_edges, probe.end_time);
      end
      if (raise_time > $realtime) begin
        #(raise_time - $realtime);
        reg_raise(1'b0, addr, '0);
        reg_finish(probe.value, probe.ok);
      end
    join
    if (probe.end_edges > longest_end)
      longest_end = probe.end_edges;
  endtask

  // ---------------------------------------------------------------------------
  // GRIND from a start at or above p
  // ---------------------------------------------------------------------------

  function automatic string read_label(input probe_t probe, input int offset, input logic [31:0] start);
    return $sformatf("GRIND_START %h, read raised %0d cfg_clk cycles after the transfer (%0.3f ns after it, command ended %0d edges after it)",
                     start, offset, probe.raise_time - probe.transfer_time, probe.end_edges);
  endfunction

  task automatic check_status_read(input probe_t probe, input int offset, input logic [31:0] start);
    logic [31:0] value;
    bit busy;
    value = probe.value;
    busy = value[0] || value[1];
    reads++;
    if (busy)
      busy_reads++;
    if (probe.end_edges >= 0 && probe.raise_time > probe.end_time)
      after_end_reads++;

    if (value[31:4] != 0)
      fail($sformatf("%s: STATUS %h has bits above 3 set", read_label(probe, offset, start), value));
    else if (busy && probe.end_edges >= 0 && probe.raise_time > probe.end_time)
      fail($sformatf("%s: STATUS %h, expected %h for a read raised after cmd_ready rose again",
                     read_label(probe, offset, start), value, STATUS_EXHAUSTED));
    else if (busy && value[2] == value[3])
      fail($sformatf("%s: STATUS %h while busy, expected exactly one of bits 2 and 3",
                     read_label(probe, offset, start), value));

    // A read raised before the transfer may be taken before it, with the old outcome
    else if (!busy && probe.early && value != STATUS_FOUND && value != STATUS_EXHAUSTED)
      fail($sformatf("%s: STATUS %h, expected %h or %h", read_label(probe, offset, start), value,
                     STATUS_FOUND, STATUS_EXHAUSTED));
    else if (!busy && !probe.early && value != STATUS_EXHAUSTED)
      fail($sformatf("%s: STATUS %h, expected %h once bits 0 and 1 are clear", read_label(probe, offset, start),
                     value, STATUS_EXHAUSTED));
  endtask

  task automatic found_grind();
    reg_write_plain(ADDR_GRIND_START, FOUND_START);
    run_command(CMD_GRIND, GRIND_TIMEOUT);
    reg_expect(ADDR_STATUS, STATUS_FOUND, "after the grind at difficulty 0");
    reg_expect(ADDR_GRIND_NONCE, FOUND_START, "after the grind at difficulty 0");
  endtask

  task automatic grind_sweep(input logic [31:0] start);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      probe_t probe;

      // Found outcome first
      found_grind();
      reg_write_plain(ADDR_GRIND_START, start);
      reg_expect(ADDR_ERROR, 32'h0, "before the grind above p");

      command_with_read(CMD_GRIND, ADDR_STATUS, offset, END_LIMIT, probe);
      if (probe.end_edges < 0 || probe.end_edges > READY_LIMIT)
        fail($sformatf("GRIND_START %h: cmd_ready not high within %0d core_clk cycles of the transfer (%0d)",
                       start, READY_LIMIT, probe.end_edges));
      if (probe.ok)
        check_status_read(probe, offset, start);
      else if (!probe.early)
        fail($sformatf("GRIND_START %h: read at offset %0d not made", start, offset));

      // Settled state
      reg_expect(ADDR_STATUS, STATUS_EXHAUSTED, $sformatf("after the grind from %h", start));
      reg_expect(ADDR_ERROR, 32'h4, $sformatf("after the grind from %h", start));
      reg_expect(ADDR_GRIND_NONCE, FOUND_START, $sformatf("after the grind from %h", start));
      reg_write_plain(ADDR_ERROR, 32'h4);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Commands that only set an ERROR bit
  // ---------------------------------------------------------------------------

  task automatic error_sweep(input int bit_index);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      probe_t probe;
      logic [15:0] code;
      logic [31:0] own;
      string label;
      own = 32'h1 << bit_index;

      // Reserved opcodes in turn, or k = 0 with a varying count
      if (bit_index == 0)
        code = {4'(6 + (offset - FIRST_OFFSET) % 10), 12'($urandom)};
      else
        code = {4'h4, 6'(offset - FIRST_OFFSET), 6'd0};

      reg_write_plain(ADDR_ERROR, 32'h7);
      reg_expect(ADDR_ERROR, 32'h0, "before the command");

      command_with_read(code, ADDR_ERROR, offset, END_LIMIT, probe);
      label = $sformatf("command %h, ERROR read raised %0d cfg_clk cycles after the transfer (%0.3f ns after it, command ended %0d edges after it)",
                        code, offset, probe.raise_time - probe.transfer_time, probe.end_edges);
      if (probe.end_edges < 0)
        fail($sformatf("command %h did not end within %0d cycles", code, END_LIMIT));
      if (probe.ok) begin
        reads++;
        if (probe.end_edges >= 0 && probe.raise_time > probe.end_time) begin
          after_end_reads++;
          if (probe.value != own)
            fail($sformatf("%s: ERROR %h, expected %h", label, probe.value, own));
        end
        else if (probe.value != own && probe.value != 32'h0)
          fail($sformatf("%s: ERROR %h, expected %h or 0", label, probe.value, own));
      end
      else if (!probe.early)
        fail($sformatf("command %h: read at offset %0d not made", code, offset));

      // Settled state, and no grind has ended since the reset
      reg_expect(ADDR_ERROR, own, $sformatf("after command %h", code));
      reg_expect(ADDR_STATUS, 32'h0, $sformatf("after command %h", code));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_setting(input int core_ps, input int cfg_ps, input int phase_ps);
    reads = 0;
    busy_reads = 0;
    after_end_reads = 0;
    longest_end = 0;
    start_clocks(core_ps, cfg_ps, phase_ps);
    reset_both();
    observe_one();

    if (test_name == "grind_above_p") begin
      grind_sweep(32'h7F00_0001);
      grind_sweep(32'hFFFF_FFFF);
    end
    else begin
      error_sweep(0);
      error_sweep(1);
    end
    $display("%s: %0d reads, %0d raised after cmd_ready rose again, cmd_ready high again at most %0d edges after the transfer",
             setting, reads, after_end_reads, longest_end);
    if (test_name == "grind_above_p")
      $display("%s: %0d STATUS reads with bit 0 or 1 set", setting, busy_reads);
  endtask

  initial begin
    real period_ns;
    int  core_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 20.0;
    // Even, so each half period is a whole number of ps
    core_ps = 2 * int'(period_ns * 500.0);
    if (test_name != "grind_above_p" && test_name != "error_bits") begin
      fail($sformatf("unknown run '%s'", test_name));
      finish_run();
    end

    // The second setting doubles both periods and moves the cfg_clk phase
    run_setting(core_ps, 4000, 1300);
    run_setting(2 * core_ps, 8000, 5100);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge core_clk)
    if (core_cycle > WATCHDOG) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", WATCHDOG));
      finish_run();
    end

endmodule
