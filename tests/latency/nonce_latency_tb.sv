// =============================================================================
// nonce_latency_tb.sv
// Probe bench for the winning-nonce report latency
// =============================================================================

`timescale 1ps/1ps

module nonce_latency_tb;

  localparam int TILES      = 16;
  localparam int CASE_DEPTH = 16;

  localparam int CORE_HIGH_PS  = 470;
  localparam int CORE_LOW_PS   = 471;
  localparam int CFG_HALF_PS   = 2000;
  localparam int DRIVE_PS      = 120;
  localparam int CFG_DRIVE_PS  = 300;
  localparam int RESET_PS      = 64000;
  localparam int REG_TIMEOUT   = 400;
  localparam int GRIND_TIMEOUT = 20000;

  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_GRIND_START = 16'h0010;
  localparam logic [15:0] ADDR_GRIND_NONCE = 16'h0014;
  localparam logic [3:0]  OP_GRIND         = 4'h3;
  localparam int          STATUS_FOUND     = 2;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  wire          cmt_valid = 1'b0;
  wire  [247:0] cmt_data = '0;
  wire          cmt_ready;
  logic         cmd_valid = 1'b0;
  logic [15:0]  cmd_data = '0;
  wire          cmd_ready;
  wire          chl_valid;
  wire  [123:0] chl_data;
  wire          chl_ready = 1'b1;
  wire          qry_valid;
  wire  [31:0]  qry_index;
  wire          qry_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          scan_en = 1'b0;
  wire          test_mode = 1'b0;
  wire  [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  monal_fst #(
    .TILES (TILES)
  ) dut (.*);

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================

  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_LOW_PS) core_clk = 1'b1;
      #(CORE_HIGH_PS) core_clk = 1'b0;
    end
  end

  initial begin
    forever #(CFG_HALF_PS) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Case
  // ===========================================================================

  logic [95:0] case_mem [CASE_DEPTH];
  int          case_index = 0;
  int          tile;
  int          slot;
  logic [4:0]  difficulty;
  logic [31:0] start;
  logic [30:0] nonce;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Every probe samples on the falling edge, when the registers of the
  // cycle have settled. A value seen there belongs to the cycle that began
  // at the rising edge just before.

  longint test_cycle [TILES];
  logic   [31:0] test_nonce [TILES];
  longint packet_cycle [TILES];
  longint decide_cycle = -1;
  int     decide_count = 0;
  longint register_cycle = -1;

  for (genvar i = 0; i < TILES; i++) begin : gen_probe
    logic own_test;

    // The tile's own slot test completes in this cycle, and its result
    // register takes the outcome at the next edge
    assign own_test = dut.gen_tile[i].u_tile.u_nonce.own_valid
                   && !dut.gen_tile[i].u_tile.u_nonce.own_permutation
                   && !dut.gen_tile[i].u_tile.flush;

    initial begin
      test_cycle[i]   = -1;
      packet_cycle[i] = -1;
    end

    always @(negedge core_clk) begin
      if (test_cycle[i] >= 0 && packet_cycle[i] < 0
          && dut.gen_tile[i].u_tile.chain_out_result_valid
          && dut.gen_tile[i].u_tile.chain_out_result_found
          && dut.gen_tile[i].u_tile.chain_out_result_data == test_nonce[i]) begin
        packet_cycle[i] = cycle;
      end
      if (own_test && dut.gen_tile[i].u_tile.u_nonce.own_found && test_cycle[i] < 0) begin
        test_cycle[i] = cycle;
        test_nonce[i] = dut.gen_tile[i].u_tile.u_nonce.own_data;
      end
    end
  end

  always @(negedge core_clk) begin
    // Load enable of the winning-nonce register
    if (dut.u_dispatch.slot_complete
        && (dut.u_dispatch.row_a_found || dut.u_dispatch.row_b_found)) begin
      decide_count++;
      if (decide_cycle < 0) decide_cycle = cycle;
    end

    if (register_cycle < 0 && dut.u_dispatch.winning_q == nonce) begin
      register_cycle = cycle;
    end
  end

  // ===========================================================================
  // Ports
  // ===========================================================================

  task automatic register_access(input bit write, input logic [15:0] addr,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(posedge cfg_clk);
    #(CFG_DRIVE_PS);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) fail($sformatf("no acknowledge for address %04h", addr));
    read_data = reg_rdata;

    #(CFG_DRIVE_PS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
  endtask

  task automatic send_command(input logic [15:0] command);
    int waited;

    @(posedge core_clk);
    #(DRIVE_PS);
    cmd_valid = 1'b1;
    cmd_data  = command;

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!cmd_ready && waited < GRIND_TIMEOUT);
    if (!cmd_ready) fail("command not taken");

    @(posedge core_clk);
    #(DRIVE_PS);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!cmd_ready && waited < GRIND_TIMEOUT);
    if (!cmd_ready) fail("grind did not end");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  logic [31:0] read_data;
  longint      latency;

  initial begin
    $readmemh("tests/cases/latency_cases.mem", case_mem);
    void'($value$plusargs("case=%d", case_index));
    if (case_index < 0 || case_index >= CASE_DEPTH || $isunknown(case_mem[case_index])) begin
      $display("ERROR case %0d is not in tests/cases/latency_cases.mem", case_index);
      $display("BENCH FAIL");
      $finish;
    end
    tile       = int'(case_mem[case_index][95:88]);
    slot       = int'(case_mem[case_index][87:80]);
    difficulty = case_mem[case_index][76:72];
    start      = case_mem[case_index][63:32];
    nonce      = case_mem[case_index][30:0];

    // Reset, then start and grind
    #(RESET_PS);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    register_access(1'b1, ADDR_GRIND_START, start, read_data);
    send_command({OP_GRIND, 7'b0, difficulty});
    wait_idle();

    register_access(1'b0, ADDR_STATUS, '0, read_data);
    if (!read_data[STATUS_FOUND]) fail($sformatf("STATUS %08h has no found bit", read_data));
    register_access(1'b0, ADDR_GRIND_NONCE, '0, read_data);
    if (read_data != {1'b0, nonce}) fail($sformatf("GRIND_NONCE %08h, expected %08h", read_data, nonce));

    // The deciding test is the wanted tile's, and no tile passed lower
    if (test_cycle[tile] < 0) begin
      fail($sformatf("tile %0d never passed its own test", tile));
    end else if (test_nonce[tile] != {1'b0, nonce}) begin
      fail($sformatf("tile %0d first passed %08h, expected %08h", tile, test_nonce[tile], nonce));
    end
    for (int i = 0; i < TILES; i++) begin
      if (test_cycle[i] >= 0 && test_nonce[i] < {1'b0, nonce})
        fail($sformatf("tile %0d passed the lower nonce %08h", i, test_nonce[i]));
    end

    // The register loads once, at the edge after its enable
    if (packet_cycle[tile] != test_cycle[tile] + 1)
      fail($sformatf("tile %0d packet in cycle %0d, test in cycle %0d", tile, packet_cycle[tile],
                     test_cycle[tile]));
    if (decide_count != 1)
      fail($sformatf("winning-nonce register enabled %0d times", decide_count));
    if (register_cycle < 0 || register_cycle != decide_cycle + 1)
      fail($sformatf("winning-nonce register holds the nonce in cycle %0d, enabled in cycle %0d",
                     register_cycle, decide_cycle));

    latency = register_cycle - test_cycle[tile];
    $display("LATENCY case %0d tile %0d slot %0d nonce %08h test %0d register %0d cycles %0d",
             case_index, tile, slot, nonce, test_cycle[tile], register_cycle, latency);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(GRIND_TIMEOUT) * 4 * (CORE_HIGH_PS + CORE_LOW_PS));
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
