`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF_NS = 3.63635;
  localparam real CFG_HALF_NS = 10.0;
  localparam int REG_TIMEOUT = 60;
  localparam int REPORT_LIMIT = 10;
  localparam realtime TIME_LIMIT = 40000.0;

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] STEP = 4'h1;
  localparam logic [3:0] THRESH = 4'h2;
  localparam logic [3:0] STATUS = 4'h8;
  localparam logic [3:0] POWER = 4'h9;

  logic clk = 1'b0;
  logic rst_n;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n;
  logic smp_valid;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic sym_valid;
  logic [15:0] sym_soft_i;
  logic [15:0] sym_soft_q;
  logic [4:0] sym_dec_i;
  logic [4:0] sym_dec_q;
  logic err_valid;
  logic [11:0] err_i;
  logic [11:0] err_q;
  logic reg_req;
  logic reg_we;
  logic [3:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .sym_valid(sym_valid),
    .sym_soft_i(sym_soft_i),
    .sym_soft_q(sym_soft_q),
    .sym_dec_i(sym_dec_i),
    .sym_dec_q(sym_dec_q),
    .err_valid(err_valid),
    .err_i(err_i),
    .err_q(err_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit checking = 1'b0;
  bit traffic = 1'b0;
  bit zero_outputs = 1'b0;
  int errors = 0;
  int reported = 0;
  int core_checks = 0;
  int cfg_checks = 0;
  int symbols = 0;
  int unknown_symbols = 0;
  int requests = 0;
  int acknowledges = 0;
  int unknown_sym_valid = 0;
  int unknown_err_valid = 0;
  int unknown_reg_ack = 0;
  integer seed = 7;

  // clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.1;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  task automatic report(input string message);
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT)
      $display("fourstate: %s at %0.3f ns", message, $realtime);
  endtask

  // the first unknown value of each output is reported, the rest are counted
  task automatic unknown(input string name, input logic value, inout int count);
    if (count == 0)
      $display("fourstate: %s is %b at %0.3f ns", name, value, $realtime);
    count++;
    errors++;
  endtask

  task automatic finish();
    $display("SUMMARY %0d core cycles and %0d cfg_clk cycles checked", core_checks, cfg_checks);
    $display("SUMMARY %0d symbols (%0d with unknown data), %0d of %0d requests acknowledged", symbols, unknown_symbols,
             acknowledges, requests);
    $display("SUMMARY cycles with an unknown value: sym_valid %0d, err_valid %0d, reg_ack %0d", unknown_sym_valid,
             unknown_err_valid, unknown_reg_ack);
    if (symbols == 0)
      report("no symbol was delivered, so the valids were never exercised");
    if (acknowledges != requests)
      report("a register request was not acknowledged");
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  endtask

  // control outputs
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(sym_valid))
        unknown("sym_valid", sym_valid, unknown_sym_valid);
      if ($isunknown(err_valid))
        unknown("err_valid", err_valid, unknown_err_valid);
      if (sym_valid === 1'b1) begin
        symbols++;
        if ($isunknown({sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q}))
          unknown_symbols++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_checks++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", reg_ack, unknown_reg_ack);
    end
  end

  // data ports stay zero from a core reset to the first symbol
  always @(negedge clk) begin
    if (!rst_n)
      zero_outputs = 1'b1;
    else if (sym_valid === 1'b1)
      zero_outputs = 1'b0;
    if (checking && zero_outputs && {sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q} !== '0) begin
      report("a data port is not zero before the first symbol after the core reset");
      zero_outputs = 1'b0;
    end
  end

  // samples of unknown value in pairs, with random gaps
  initial begin
    smp_valid = 1'bx;
    smp_i = 'x;
    smp_q = 'x;
    wait (checking);
    forever begin
      @(negedge clk);
      smp_valid = 1'b0;
      if (traffic && $random(seed) % 4 != 0) begin
        smp_valid = 1'b1;
        @(negedge clk);
        smp_valid = 1'b1;
        repeat (6) begin
          @(negedge clk);
          smp_valid = 1'b0;
        end
      end
    end
  end

  // register port
  task automatic access(input bit write, input logic [3:0] addr, input logic [15:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? data : 16'hxxxx;
    requests++;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack === 1'b1)
      acknowledges++;
    else
      report($sformatf("no reg_ack within %0d cfg_clk cycles for address 0x%h", REG_TIMEOUT, addr));
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic register_traffic();
    access(1'b0, STATUS, 16'h0000);
    access(1'b1, CTRL, 16'h0003);
    access(1'b1, STEP, 16'h0000);
    access(1'b1, THRESH, 16'hffff);
    access(1'b0, CTRL, 16'h0000);
    access(1'b0, POWER, 16'h0000);
    access(1'b1, STATUS, 16'h0002);
    access(1'b0, STATUS, 16'h0000);
    access(1'b1, 4'h5, 16'h1234);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // power-up, both resets from unknown to asserted
    core_cycles(3);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    core_cycles(1);
    checking = 1'b1;
    core_cycles(16);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    access(1'b0, STATUS, 16'h0000);
    traffic = 1'b1;
    register_traffic();
    core_cycles(300);

    // core reset alone in traffic, with a core access raised during it
    fork
      begin
        rst_n = 1'b0;
        core_cycles(24);
        rst_n = 1'b1;
      end
      begin
        core_cycles(4);
        access(1'b0, POWER, 16'h0000);
      end
    join
    register_traffic();
    core_cycles(300);

    // configuration reset alone in traffic
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    access(1'b0, CTRL, 16'h0000);
    register_traffic();
    core_cycles(300);
    finish();
  end

  initial begin
    #(TIME_LIMIT);
    report("time limit reached");
    finish();
  end

endmodule
