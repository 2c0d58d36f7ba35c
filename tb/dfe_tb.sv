`timescale 1ns/1ps

module dfe_tb;

  localparam int SAMPLE_DEPTH = 65536;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int EVENT_DEPTH = 1024;
  localparam int SLOT = 8;
  localparam int DRAIN_SLOTS = 6;
  localparam int ERROR_LIMIT = 4;
  localparam int REG_TIMEOUT = 400;
  localparam int CFG_RESET_LEAD = 4;
  localparam int STALL_WINDOW_SLOTS = 240;
  localparam int CHANGE_DEPTH = 64;
  localparam int RACED_MINIMUM = 3;
  localparam int TEST_MODE_PAIRS = 100;
  localparam int RACE_LEAD = 2;
  localparam int RACE_CANDIDATES = 8;
  localparam string RACE_CASES [4] = '{"race_freeze", "race_step", "race_dd", "race_blind"};
  localparam string BLIND_CASES [7] = '{"blind_dd", "blind_restart", "blind_threshold", "blind_cfg_reset",
                                        "blind_core_reset_a", "blind_core_reset_b", "blind_gaps"};
  localparam int POLL_READS = 14;
  localparam int POLL_LEAD = 4;
  localparam int CORE_RELEASE_ACK_CYCLES = 16;
  localparam int CFG_RELEASE_HELD_CYCLES = 6;
  localparam int CFG_RELEASE_CORE_CYCLES = 22;

  // Slot 0 opens at the third edge after rst_n rises, the lanes initialize in slot 1 and the first two run slots
  // are 3 and 4 when the pairs are there, so symbol 0 is loaded by the edge that closes slot 4.
  localparam int FIRST_SYMBOL_EDGE = 43;
  localparam int SYNCHRONIZER_EDGES = 3;
  localparam int CFG_SYNCHRONIZER_EDGES = 2;
  localparam int MACROS = 6;
  localparam int INIT_WORDS = 8;
  localparam int INIT_FIRST_WORD = 3;
  localparam int INIT_FIRST_WRITE = SLOT + 2;
  localparam int INIT_READ = 2 * SLOT;
  localparam int INIT_LAST_CYCLE = 17;
  localparam real CORE_MHZ = 137.5;
  localparam real CFG_HALF_NS = 10.0;
  localparam realtime FOREVER = 1.0e15;

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] STEP = 4'h1;
  localparam logic [3:0] THRESH = 4'h2;
  localparam logic [3:0] STATUS = 4'h8;
  localparam logic [3:0] POWER = 4'h9;

  localparam logic [15:0] CTRL_RESET = 16'h0000;
  localparam logic [15:0] STEP_RESET = 16'h0022;
  localparam logic [15:0] THRESH_RESET = 16'h0300;
  localparam logic [15:0] CTRL_BITS = 16'h000f;
  localparam logic [15:0] STEP_BITS = 16'h00ff;
  localparam logic [15:0] STATUS_MODE = 16'h0001;
  localparam logic [15:0] STATUS_OVERFLOW = 16'h0002;
  localparam logic [15:0] STATUS_INIT_DONE = 16'h0004;
  localparam logic [15:0] POWER_FULL = 16'hffff;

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

  typedef enum {STEADY, RANDOM, SWEEP} pattern_t;

  string test_name;
  string case_name;
  string case_folder;
  real clk_period;
  longint cycle = 0;
  longint watchdog = 60000;
  int errors = 0;
  bit judging = 1'b0;
  int accesses;
  int writes;
  int cfg_resets_in_traffic;
  int unsigned random_state;
  pattern_t pattern;
  bit junk_idle;

  logic [20:0] sample_mem [SAMPLE_DEPTH];
  logic [67:0] expect_mem [SYMBOL_DEPTH];
  logic [40:0] event_mem [EVENT_DEPTH];
  int pairs;
  int symbols;
  int events;
  int next_event;
  int paused_at;
  logic [15:0] held [3];

  bit port_busy;
  bit port_chained;
  realtime request_time;
  realtime acknowledge_time;
  logic [15:0] read_data;
  bit read_data_known;
  bit cfg_reset_held;

  // qam order of every ctrl write, with the window in which the core may take it
  logic [1:0] base_qam;
  realtime change_start [CHANGE_DEPTH];
  realtime change_end [CHANGE_DEPTH];
  logic [1:0] change_qam [CHANGE_DEPTH];
  int changes;
  int sliced;

  bit race_busy;
  bit qam_by_run;
  bit stream_on;
  int raced_strict;
  int raced_loose;

  bit compare_values;
  bit hold_armed;
  int received;
  int checked;
  int symbol_limit;
  int stall_slots;
  longint last_valid_cycle;
  logic [65:0] last_output;
  longint valid_cycle [SYMBOL_DEPTH];
  logic [65:0] symbol_value [SYMBOL_DEPTH];
  realtime valid_time [SYMBOL_DEPTH];
  bit rst_n_seen;
  longint released_cycle;
  realtime released_time;

  // snapshot reads raised while a raced blind write takes effect
  bit polling;
  int polls;
  realtime raced_request;
  realtime raced_acknowledge;
  realtime poll_request [POLL_READS];
  realtime poll_acknowledge [POLL_READS];
  logic [3:0] poll_addr [POLL_READS];
  logic [15:0] poll_data [POLL_READS];

  // clocks
  initial begin
    clk_period = 7.2727;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cfg_clk starts off the core clock grid so that the two edges drift past each other
  initial begin
    #3.1;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog)
      fatal($sformatf("watchdog expired after %0d core cycles", cycle));
  end

  // reporting
  task automatic finish_run();
    $display("SUMMARY %s: case %s, %0d symbols checked, %0d mismatches or errors, %0d stall slots seen, %0d register accesses",
             test_name, case_name, checked, errors, stall_slots, accesses);
    $display("SUMMARY %s: %0d decisions checked against the soft value, %0d raced reads judged and %0d not",
             test_name, sliced, raced_strict, raced_loose);
    $display("SUMMARY %s: %0d initializations checked at the SRAM pins", test_name, init_checked);
    $display("FIGURE cycles %0d", cycle);
    if (init_checked == 0) begin
      errors++;
      $display("ERROR %s: no initialization was checked at the SRAM pins", test_name);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s: %s (cycle %0d, %0.1f ns)", test_name, message, cycle, $realtime);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR %s: %s (cycle %0d, %0.1f ns)", test_name, message, cycle, $realtime);
    finish_run();
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // case files
  function automatic int event_pair(input int index);
    return int'(event_mem[index][39:24]);
  endfunction

  function automatic int event_kind(input int index);
    return int'(event_mem[index][23:20]);
  endfunction

  task automatic load_case(input string name, input int candidates = 1);
    string base;
    int count;
    base = {case_folder, name};
    case_name = name;
    foreach (sample_mem[k]) sample_mem[k] = '1;
    foreach (expect_mem[k]) expect_mem[k] = '1;
    foreach (event_mem[k]) event_mem[k] = '1;
    $readmemh({base, ".smp.hex"}, sample_mem);
    $readmemh({base, ".exp.hex"}, expect_mem);
    $readmemh({base, ".evt.hex"}, event_mem);

    count = 0;
    while (count < SAMPLE_DEPTH && !sample_mem[count][20])
      count++;
    if (count == 0 || count % 2 != 0 || count == SAMPLE_DEPTH)
      fatal($sformatf("%s.smp.hex holds %0d samples, which is not a whole number of pairs within the bench's depth", name, count));
    pairs = count / 2;

    symbols = 0;
    while (symbols < SYMBOL_DEPTH && !expect_mem[symbols][67])
      symbols++;
    if (symbols != candidates * (pairs - 1))
      fatal($sformatf("%s.exp.hex holds %0d symbols for %0d pairs, expected %0d", name, symbols, pairs,
                      candidates * (pairs - 1)));
    symbols = pairs - 1;

    events = 0;
    while (events < EVENT_DEPTH && !event_mem[events][40] && event_mem[events][39:24] != 16'hffff) begin
      if (event_kind(events) < 1 || event_kind(events) > 3)
        fatal($sformatf("%s.evt.hex line %0d has unknown kind %0d", name, events, event_kind(events)));
      if (event_pair(events) > pairs || (events > 0 && event_pair(events) < event_pair(events - 1)))
        fatal($sformatf("%s.evt.hex line %0d is out of order or beyond the last pair", name, events));
      events++;
    end
    if (events == EVENT_DEPTH || event_mem[events][40])
      fatal($sformatf("%s.evt.hex has no end line", name));

    next_event = 0;
    paused_at = 0;
    symbol_limit = symbols;
    received = 0;
    watchdog = cycle + 30000 + 24 * pairs + 1000 * events;
    $display("case %s: %0d pairs, %0d events", name, pairs, events);
  endtask

  // qam order by slot
  task automatic open_qam(input realtime start, input logic [1:0] qam);
    if (changes == CHANGE_DEPTH) begin
      base_qam = change_qam[0];
      for (int k = 1; k < CHANGE_DEPTH; k++) begin
        change_start[k - 1] = change_start[k];
        change_end[k - 1] = change_end[k];
        change_qam[k - 1] = change_qam[k];
      end
      changes--;
    end
    change_start[changes] = start;
    change_end[changes] = FOREVER;
    change_qam[changes] = qam;
    changes++;
  endtask

  task automatic close_qam(input realtime finish);
    change_end[changes - 1] = finish;
  endtask

  // a slot opened before the request keeps the old order and one opened after the acknowledge has the new
  function automatic void slot_qam(input realtime opened, output logic [1:0] earlier, output logic [1:0] later);
    earlier = base_qam;
    later = base_qam;
    for (int k = 0; k < changes; k++) begin
      if (opened >= change_end[k]) begin
        earlier = change_qam[k];
        later = change_qam[k];
      end else begin
        if (opened > change_start[k])
          later = change_qam[k];
        return;
      end
    end
  endfunction

  // decision index and error output of both parts, from the soft value
  function automatic bit sliced_by(input logic [65:0] value, input logic [1:0] qam);
    int bits;
    int z;
    int index;
    int error;
    int low;
    int high;
    bits = int'(qam) + 2;
    low = -(1 << (bits - 1));
    high = (1 << (bits - 1)) - 1;
    for (int part = 0; part < 2; part++) begin
      z = part == 0 ? int'($signed(value[65:50])) : int'($signed(value[49:34]));
      index = z >>> (15 - bits);
      index = index < low ? low : index > high ? high : index;
      error = (z - (2 * index + 1) * (1 << (14 - bits))) >>> 3;
      error = error < -2048 ? -2048 : error > 2047 ? 2047 : error;
      if (part == 0 && (value[33:29] !== 5'(index) || value[23:12] !== 12'(error)))
        return 1'b0;
      if (part == 1 && (value[28:24] !== 5'(index) || value[11:0] !== 12'(error)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // register port
  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata, input bit chain);
    int waited;
    string kind;
    kind = write ? "write" : "read";
    @(negedge cfg_clk);
    if (port_chained && reg_ack)
      fail("reg_ack stayed high in the cycle after the acknowledge");
    port_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request_time = $realtime;
    if (write && addr == CTRL)
      open_qam(request_time, wdata[1:0]);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fatal($sformatf("no reg_ack for a %s of address 0x%h within %0d cfg_clk cycles", kind, addr, REG_TIMEOUT));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    acknowledge_time = $realtime;
    accesses++;
    if (write && addr == CTRL)
      close_qam(acknowledge_time);
    port_chained = chain;
    if (!chain) begin
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 4'h0;
      reg_wdata = 16'h0000;
      if (reg_ack)
        fail("reg_ack stayed high in the cycle after the acknowledge");
      port_busy = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [15:0] data, input bit chain = 1'b0);
    logic [15:0] unused;
    reg_access(1'b1, addr, data, unused, chain);
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [15:0] data, input bit chain = 1'b0);
    reg_access(1'b0, addr, 16'h0000, data, chain);
  endtask

  task automatic reg_expect(input logic [3:0] addr, input logic [15:0] expected, input logic [15:0] mask,
                            input string what, input bit chain = 1'b0);
    logic [15:0] data;
    reg_read(addr, data, chain);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address 0x%h read 0x%h, expected 0x%h under mask 0x%h", what, addr, data, expected, mask));
  endtask

  task automatic note_write(input logic [3:0] addr, input logic [15:0] data);
    case (addr)
      CTRL: held[0] = data & CTRL_BITS;
      STEP: held[1] = data & STEP_BITS;
      THRESH: held[2] = data;
      default: ;
    endcase
  endtask

  task automatic expect_held(input string what);
    reg_expect(CTRL, held[0], 16'hffff, what, 1'b1);
    reg_expect(STEP, held[1], 16'hffff, what, 1'b1);
    reg_expect(THRESH, held[2], 16'hffff, what, 1'b0);
  endtask

  task automatic wait_init(input string what);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if ((status & ~STATUS_INIT_DONE) != 16'h0000)
        fail($sformatf("%s: STATUS read 0x%h before the first symbol", what, status));
      if (polls > 40)
        fatal($sformatf("%s: STATUS never showed init done", what));
    end while ((status & STATUS_INIT_DONE) == 16'h0000);
  endtask

  task automatic final_status(input logic [15:0] overflow);
    reg_expect(STATUS, STATUS_INIT_DONE | overflow, ~STATUS_MODE, "STATUS at the end of the run");
  endtask

  always @(negedge cfg_clk) begin
    if (judging && reg_ack === 1'b1) begin
      if (!port_busy)
        fail("reg_ack without a request");
      if (!cfg_rst_n)
        fail("reg_ack during the configuration reset");
    end

    // reg_rdata holds the last read data until the next read is acknowledged, and zero from a configuration reset
    if (!cfg_rst_n) begin
      if (judging && cfg_reset_held && reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata 0x%h during the configuration reset, expected zero", reg_rdata));
    end else if (reg_ack === 1'b1 && reg_we === 1'b0) begin
      read_data = reg_rdata;
      read_data_known = 1'b1;
    end else if (judging && read_data_known && reg_rdata !== read_data) begin
      fail($sformatf("reg_rdata changed from 0x%h to 0x%h without a read", read_data, reg_rdata));
      read_data = reg_rdata;
    end
    cfg_reset_held = !cfg_rst_n;
  end

  // The reset may fall in the time step of a falling cfg_clk edge, so the monitor above judges the zero only from
  // the edge after the fall, and this block judges the fall itself half a nanosecond later.
  always @(negedge cfg_rst_n) begin
    read_data = 16'h0000;
    read_data_known = 1'b1;
    #(CFG_HALF_NS * 0.05);
    if (judging && reg_rdata !== 16'h0000)
      fail($sformatf("reg_rdata 0x%h just after the configuration reset fell, expected zero at once", reg_rdata));
  end

  // sample driver
  task automatic idle_cycle();
    @(negedge clk);
    smp_valid = 1'b0;
    if (junk_idle)
      {smp_i, smp_q} = 20'(random_next());
  endtask

  task automatic sample_cycle(input logic [19:0] value);
    @(negedge clk);
    smp_valid = 1'b1;
    {smp_i, smp_q} = value;
  endtask

  task automatic send_pair(input int pair, input int idle_before, input int idle_between);
    repeat (idle_before) idle_cycle();
    sample_cycle(sample_mem[2 * pair][19:0]);
    repeat (idle_between) idle_cycle();
    sample_cycle(sample_mem[2 * pair + 1][19:0]);
    repeat (idle_between < 6 ? 6 - idle_between : 1) idle_cycle();
  endtask

  // output checker
  function automatic string show(input logic [65:0] value);
    return $sformatf("soft %h/%h dec %h/%h err %h/%h", value[65:50], value[49:34], value[33:29], value[28:24],
                     value[23:12], value[11:0]);
  endfunction

  always @(negedge clk) begin
    logic [65:0] output_now;
    logic [1:0] qam_before;
    logic [1:0] qam_after;
    int gap;
    output_now = {sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q};
    if (judging && (!rst_n || !rst_n_seen)) begin
      hold_armed = 1'b0;
      last_valid_cycle = -1;
      if (!rst_n && !rst_n_seen && (sym_valid !== 1'b0 || err_valid !== 1'b0))
        fail("output valid set during the core reset");
    end else if (judging) begin
      if (sym_valid !== err_valid)
        fail($sformatf("sym_valid %b and err_valid %b differ", sym_valid, err_valid));
      if (sym_valid === 1'b1) begin
        if (last_valid_cycle >= 0) begin
          gap = int'(cycle - last_valid_cycle);
          if (gap < SLOT)
            fail($sformatf("symbol %0d delivered %0d cycles after the previous one", received, gap));
          else if (gap % SLOT != 0)
            fail($sformatf("symbol %0d is off the slot grid, %0d cycles after the previous one", received, gap));
          else
            stall_slots += gap / SLOT - 1;
        end
        last_valid_cycle = cycle;
        if (received < SYMBOL_DEPTH) begin
          valid_cycle[received] = cycle;
          valid_time[received] = $realtime;
          symbol_value[received] = output_now;
        end
        if (!qam_by_run) begin
          slot_qam($realtime - clk_period * (SLOT + 0.5), qam_before, qam_after);
          sliced++;
          if (!sliced_by(output_now, qam_before) && !sliced_by(output_now, qam_after))
            fail($sformatf("symbol %0d: %s is not sliced with qam %0d%s", received, show(output_now), qam_before,
                           qam_before == qam_after ? "" : $sformatf(" or %0d", qam_after)));
        end
        if (received >= symbol_limit)
          fail($sformatf("symbol %0d delivered beyond the %0d of case %s", received, symbol_limit, case_name));
        else if (compare_values) begin
          checked++;
          if (output_now !== expect_mem[received][65:0])
            fail($sformatf("case %s symbol %0d: got %s, expected %s", case_name, received, show(output_now),
                           show(expect_mem[received][65:0])));
        end
        received++;
        last_output = output_now;
        hold_armed = 1'b1;
      end else if (hold_armed && output_now !== last_output)
        fail($sformatf("outputs changed between valids after symbol %0d: %s, held %s", received - 1,
                       show(output_now), show(last_output)));
    end
    rst_n_seen = rst_n;
  end

  // SRAM accesses of each initialization, from the macro models' log, against the specification's schedule:
  // slot 0 opens at the third edge after rst_n rises, each lane writes words 3 to 7, 0, 1 and 2 at the edges
  // that open cycles 2 to 7 of slot 1 and cycles 0 and 1 of slot 2, reads word 0 at the edge that opens cycle 0
  // of slot 2, and makes no other access from the fall of rst_n to the end of slot 2
  bit init_watch = 1'b0;
  longint init_released = -1;
  int init_checked = 0;
  int init_writes [string];
  int init_reads [string];

  always @(negedge rst_n) begin
    init_watch = judging;
    init_released = -1;
    init_writes.delete();
    init_reads.delete();
  end

  always @(posedge rst_n) begin
    init_watch = judging && !test_mode;
    init_released = cycle;
    init_writes.delete();
    init_reads.delete();
  end

  always @(negedge clk) begin
    dfe_macro_log::access_t access;
    int offset;
    offset = int'(cycle - init_released) - SYNCHRONIZER_EDGES;
    while (dfe_macro_log::accesses.size() > 0) begin
      access = dfe_macro_log::accesses.pop_front();
      if (!init_watch)
        continue;
      if (!rst_n || init_released < 0) begin
        fail($sformatf("%s: %s of word %0d during the core reset", access.macro, access.write ? "write" : "read",
                       access.word));
      end else if (access.write) begin
        init_writes[access.macro]++;
        if (offset < INIT_FIRST_WRITE || offset >= INIT_FIRST_WRITE + INIT_WORDS ||
            access.word != (offset - INIT_FIRST_WRITE + INIT_FIRST_WORD) % INIT_WORDS)
          fail($sformatf("%s: write of word %0d at edge %0d of the initialization", access.macro, access.word, offset));
      end else begin
        init_reads[access.macro]++;
        if (offset != INIT_READ || access.word != 0)
          fail($sformatf("%s: read of word %0d at edge %0d of the initialization", access.macro, access.word, offset));
      end
    end
    if (init_watch && rst_n && init_released >= 0 && offset == 3 * SLOT - 1) begin
      if (init_writes.num() != MACROS || init_reads.num() != MACROS)
        fail($sformatf("%0d SRAMs written and %0d read in the initialization, expected %0d", init_writes.num(),
                       init_reads.num(), MACROS));
      foreach (init_writes[macro])
        if (init_writes[macro] != INIT_WORDS || !init_reads.exists(macro) || init_reads[macro] != 1)
          fail($sformatf("%s: %0d writes and %0d reads in the initialization, expected %0d and 1", macro,
                         init_writes[macro], init_reads.exists(macro) ? init_reads[macro] : 0, INIT_WORDS));
      init_checked++;
      init_watch = 1'b0;
    end
  end

  // sample gaps
  task automatic random_gaps(output int idle_before, output int idle_between);
    int pick;
    pick = random_range(0, 99);
    if (pick < 70)
      idle_before = 0;
    else if (pick < 85)
      idle_before = random_range(1, 7);
    else if (pick < 95)
      idle_before = random_range(8, 15);
    else if (pick < 99)
      idle_before = random_range(16, 47);
    else
      idle_before = random_range(48, 96);
    pick = random_range(0, 99);
    if (pick < 85)
      idle_between = 0;
    else if (pick < 97)
      idle_between = random_range(1, 5);
    else
      idle_between = random_range(8, 40);
  endtask

  // blocks 0 to 7 move a one-slot gap through every cycle of the slot, blocks 8 to 15 add runs of stalls
  task automatic sweep_gaps(input int pair, output int idle_before, output int idle_between);
    int block;
    int step;
    block = pair / 16;
    step = pair % 16;
    idle_before = 0;
    idle_between = 0;
    if (block < 8) begin
      case (step)
        4: idle_before = SLOT;
        8: idle_between = SLOT + block;
        11: idle_between = block % 6;
        14: idle_before = 1;
        default: ;
      endcase
    end else if (block < 16) begin
      case (step)
        4: idle_before = SLOT * (2 + block % 4);
        8, 10, 12: idle_before = SLOT;
        14: idle_before = 3;
        default: ;
      endcase
    end
  endtask

  // case player
  task automatic drain(input int pair);
    if (pair > 0) begin
      repeat (DRAIN_SLOTS * SLOT) idle_cycle();
      if (compare_values && received != pair - 1)
        fail($sformatf("case %s: %0d symbols delivered after %0d pairs and a drain, expected %0d", case_name,
                       received, pair, pair - 1));
    end
  endtask

  task automatic cfg_reset_pause();
    if (cfg_rst_n) begin
      cfg_rst_n = 1'b0;
      repeat (4) @(negedge cfg_clk);
    end
    @(negedge clk);
    cfg_rst_n = 1'b1;
    open_qam($realtime, CTRL_RESET[1:0]);
    @(posedge cfg_clk);
    reg_expect(STEP, STEP_RESET, 16'hffff, "first access after the configuration reset", 1'b1);
    reg_expect(CTRL, CTRL_RESET, 16'hffff, "CTRL after the configuration reset", 1'b1);
    reg_expect(THRESH, THRESH_RESET, 16'hffff, "THRESH after the configuration reset", 1'b1);
    reg_expect(STATUS, STATUS_INIT_DONE, ~STATUS_MODE, "STATUS after the configuration reset");
    held[0] = CTRL_RESET;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;

    // the reset values reach the core at a slot boundary that no acknowledge marks
    repeat (8 * SLOT) idle_cycle();
    close_qam($realtime);
  endtask

  // A power read alone at its pair is raised while the stream restarts. Its snapshot is taken at a slot boundary
  // between request and acknowledge, so when the acknowledge comes before the boundary that closes slot pair + 1,
  // the state is that of slot pair at the latest, and the case's value must be read.
  task automatic race_power(input int pair, input logic [15:0] expected);
    logic [15:0] data;
    realtime captured;
    realtime closing;
    race_busy = 1'b1;
    repeat (random_range(0, 3 * SLOT)) @(negedge clk);
    reg_read(POWER, data);
    captured = acknowledge_time - CFG_HALF_NS;
    wait (received >= pair);
    closing = valid_time[pair - 1] + clk_period * (SLOT - 0.5);
    if (captured < closing - 0.5) begin
      raced_strict++;
      if (data !== expected)
        fail($sformatf("case %s: POWER raced against pair %0d read 0x%h, expected 0x%h", case_name, pair, data,
                       expected));
    end else begin
      raced_loose++;
    end
    race_busy = 1'b0;
  endtask

  task automatic serve_events(input int pair);
    int kind;
    logic [3:0] addr;
    logic [15:0] data;
    bit chain;
    bit alone;
    wait (!race_busy);
    drain(pair);
    paused_at = pair;
    while (next_event < events && event_pair(next_event) == pair) begin
      kind = event_kind(next_event);
      addr = event_mem[next_event][19:16];
      data = event_mem[next_event][15:0];
      chain = kind != 3 && next_event + 1 < events && event_pair(next_event + 1) == pair &&
              event_kind(next_event + 1) != 3;
      alone = !chain && (next_event == 0 || event_pair(next_event - 1) != pair) &&
              (next_event + 1 == events || event_pair(next_event + 1) != pair);
      case (kind)
        1: begin
          reg_write(addr, data, chain);
          note_write(addr, data);
          writes++;
        end
        2: begin
          if (alone && addr == POWER && pair >= 8 && pair < pairs) begin
            race_busy = 1'b1;
            fork
              race_power(pair, data);
            join_none
          end else begin
            reg_expect(addr, data, 16'hffff, $sformatf("case %s read before pair %0d", case_name, pair), chain);
          end
        end
        default: cfg_reset_pause();
      endcase
      next_event++;
    end
  endtask

  task automatic play(input int first, input int last);
    int idle_before;
    int idle_between;
    for (int pair = first; pair < last; pair++) begin
      if (next_event < events && event_pair(next_event) == pair)
        serve_events(pair);
      else if (cfg_rst_n && next_event < events && event_kind(next_event) == 3 &&
               event_pair(next_event) - pair == CFG_RESET_LEAD && pair > paused_at) begin
        cfg_rst_n = 1'b0;
        cfg_resets_in_traffic++;
      end
      case (pattern)
        RANDOM: random_gaps(idle_before, idle_between);
        SWEEP: sweep_gaps(pair, idle_before, idle_between);
        default: begin
          idle_before = 0;
          idle_between = 0;
        end
      endcase
      send_pair(pair, idle_before, idle_between);
    end
  endtask

  task automatic finish_case(input int last);
    wait (!race_busy);
    if (next_event < events && event_pair(next_event) == last)
      serve_events(last);
    else
      drain(last);
    if (compare_values && received != last - 1)
      fail($sformatf("case %s: %0d symbols delivered for %0d pairs", case_name, received, last));
  endtask

  task automatic run_case(input string name, input pattern_t gaps);
    load_case(name);
    pattern = gaps;
    play(0, pairs);
    finish_case(pairs);
    final_status(16'h0000);
  endtask

  // both resets start high and fall after a few cycles, because a simulated asynchronous clear acts only on
  // its falling edge and a register behind a closed clock gate sees no clock edge during the reset
  task automatic power_up();
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b0;
    #(clk_period * 0.4);
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    judging = 1'b1;
    repeat (4) @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    reg_expect(CTRL, CTRL_RESET, 16'hffff, "first access after power-up", 1'b1);
    reg_expect(STEP, STEP_RESET, 16'hffff, "STEP after power-up", 1'b1);
    reg_expect(THRESH, THRESH_RESET, 16'hffff, "THRESH after power-up");
    wait_init("power-up");
    reg_expect(POWER, 16'hffff, 16'hffff, "POWER after power-up");
    held[0] = CTRL_RESET;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;
  endtask

  // power-up with overlapping resets

  // 34 Msample/s, two samples per symbol at the 17 Msym/s line rate
  localparam real LINE_MSAMPLE = 34.0;
  // rise of cfg_rst_n after that of rst_n, negative when it rises first
  localparam int POWER_UP_CFG_LAGS_NS [12] = '{-200, 0, 40, 100, 120, 140, 160, 180, 200, 220, 240, 5000};
  localparam int PULSE_CFG_LAGS_NS [2] = '{160, 3000};
  localparam int OVERLAP_CYCLES = 12;
  localparam int OVERLAP_PHASES = 11;
  // 11 clk cycles take as long as 4 cfg_clk cycles, so a falling cfg_clk edge meets clk in one of four phases
  localparam int CLOCK_ALIGNMENTS = 4;

  realtime clock_rise;
  int power_up_trials;
  int late_first_symbols;
  int latest_first_symbol;
  string latest_trial;
  int lossy_trials;
  string first_loss;

  always @(posedge clk)
    clock_rise = $realtime;

  // a release in the time step of a clk edge would race the synchronizer against the bench's edge count, so it
  // moves half a nanosecond off the edge
  task automatic clear_of_clock_edge();
    realtime since;
    since = $realtime - clock_rise;
    if (since < 0.3 || since > clk_period - 0.3)
      #0.5;
  endtask

  // samples of the loaded case from the first counted edge, started at the falling clk edge at which rst_n rose
  task automatic line_rate_stream(input int count);
    int edges;
    int next_edge;
    edges = 0;
    for (int k = 0; k < 2 * count; k++) begin
      next_edge = SYNCHRONIZER_EDGES + 1 + int'($floor(real'(k) * CORE_MHZ / LINE_MSAMPLE));
      while (edges < next_edge - 1) begin
        idle_cycle();
        edges++;
      end
      sample_cycle(sample_mem[k][19:0]);
      edges++;
    end
    idle_cycle();
  endtask

  // the core must run on the reset values while the configuration side is still in reset and keep every sample,
  // so symbol 0 comes with FIRST_SYMBOL_EDGE and the outputs are the case's
  task automatic power_up_stream(input string trial, input int cfg_lag_ns);
    logic [15:0] status;
    int differ;
    int first_edge;
    released_cycle = cycle;
    received = 0;
    fork
      line_rate_stream(pairs);
      if (cfg_lag_ns >= 0) begin
        #(cfg_lag_ns);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (DRAIN_SLOTS * SLOT) idle_cycle();
    reg_read(STATUS, status);
    held[0] = CTRL_RESET;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;
    expect_held($sformatf("settings after %s", trial));

    differ = 0;
    for (int n = 0; n < received && n < symbols; n++)
      if (symbol_value[n] !== expect_mem[n][65:0])
        differ++;
    checked += received < symbols ? received : symbols;
    first_edge = received > 0 ? int'(valid_cycle[0] - released_cycle) : -1;
    $display("%s: symbol 0 with edge %0d after rst_n rose, %0d symbols for %0d pairs, %0d differ from case %s, STATUS 0x%h",
             trial, first_edge, received, pairs, differ, case_name, status);

    power_up_trials++;
    if (first_edge != FIRST_SYMBOL_EDGE) begin
      late_first_symbols++;
      if (latest_first_symbol >= 0 && (first_edge < 0 || first_edge > latest_first_symbol)) begin
        latest_first_symbol = first_edge;
        latest_trial = first_edge < 0 ? $sformatf("no symbol with %s", trial) :
                                        $sformatf("edge %0d with %s", first_edge, trial);
      end
    end
    if ((status & STATUS_OVERFLOW) != 16'h0000 || received != symbols || differ != 0) begin
      if (lossy_trials == 0)
        first_loss = $sformatf("%s: STATUS 0x%h, %0d symbols for %0d pairs, %0d differ", trial, status, received, pairs,
                               differ);
      lossy_trials++;
    end
  endtask

  task automatic power_up_trial(input int cfg_lag_ns);
    string trial;
    trial = cfg_lag_ns < 0 ? $sformatf("cfg_rst_n %0d ns before rst_n", -cfg_lag_ns) :
                             $sformatf("cfg_rst_n %0d ns after rst_n", cfg_lag_ns);
    load_case("power_up");
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    settle_qam(CTRL_RESET[1:0]);
    repeat (8) idle_cycle();
    if (cfg_lag_ns < 0) begin
      cfg_rst_n = 1'b1;
      #(-cfg_lag_ns);
    end
    @(negedge clk);
    rst_n = 1'b1;
    power_up_stream(trial, cfg_lag_ns);
  endtask

  // settings away from the reset values show any that the held values keep through the configuration reset
  task automatic pulse_in_cfg_reset(input int cfg_lag_ns);
    load_case("power_up");
    noted_write(CTRL, 16'h0003);
    noted_write(STEP, 16'h0011);
    noted_write(THRESH, 16'h0800);
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    repeat (8) junk_pair();
    cfg_rst_n = 1'b0;
    repeat (8) junk_pair();

    sample_cycle(20'(random_next()));
    #(clk_period * 0.3);
    rst_n = 1'b0;
    settle_qam(CTRL_RESET[1:0]);
    repeat (4) junk_pair();
    @(negedge clk);
    rst_n = 1'b1;
    power_up_stream($sformatf("core reset within the configuration reset, cfg_rst_n %0d ns after rst_n", cfg_lag_ns),
                    cfg_lag_ns);
  endtask

  task automatic align_clocks(input int alignment);
    int edges;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (edges > 16 * CLOCK_ALIGNMENTS)
        fatal($sformatf("no falling cfg_clk edge in phase %0d of %0d against clk", alignment, CLOCK_ALIGNMENTS));
    end while (int'($floor(($realtime - clock_rise) * CLOCK_ALIGNMENTS / clk_period)) != alignment);
  endtask

  task automatic overlap_request(input int phase);
    if (phase % 2 == 0)
      reg_expect(POWER, POWER_FULL, 16'hffff, "POWER after overlapping resets");
    else
      reg_write(STEP, STEP_RESET);
  endtask

  // with core_last, rst_n rises lead cycles and a phase step after cfg_rst_n and the access is raised in the next
  // cfg_clk cycle, otherwise rst_n rises first and the access is held across the rise of cfg_rst_n
  task automatic overlap_access(input bit core_last, input int lead, input int alignment, input int phase,
                                output int cycles);
    realtime step;
    realtime released;
    step = (phase + 0.5) * 2.0 * CFG_HALF_NS / OVERLAP_PHASES;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    align_clocks(alignment);
    if (core_last) begin
      cfg_rst_n = 1'b1;
      #(lead * 2.0 * CFG_HALF_NS + step);
      clear_of_clock_edge();
      rst_n = 1'b1;
      @(posedge cfg_clk);
      overlap_request(phase);
      cycles = cfg_cycles(request_time, acknowledge_time);
    end else begin
      fork
        overlap_request(phase);
        begin
          @(negedge cfg_clk);
          #(2.0 * CFG_HALF_NS - step);
          clear_of_clock_edge();
          rst_n = 1'b1;
          repeat (lead + 1) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          released = $realtime;
        end
      join
      cycles = cfg_cycles(released, acknowledge_time);
    end
  endtask

  task automatic overlap_sweep(input bit core_last, input int bound, input string what);
    int cycles;
    int best;
    int worst;
    int worst_lead;
    int worst_alignment;
    int worst_phase;
    int late;
    best = REG_TIMEOUT;
    worst = -1;
    late = 0;
    for (int lead = 0; lead < OVERLAP_CYCLES; lead++)
      for (int alignment = 0; alignment < CLOCK_ALIGNMENTS; alignment++)
        for (int phase = 0; phase < OVERLAP_PHASES; phase++) begin
          watchdog = cycle + 4 * REG_TIMEOUT;
          overlap_access(core_last, lead, alignment, phase, cycles);
          if (cycles > bound)
            late++;
          if (cycles < best)
            best = cycles;
          if (cycles > worst) begin
            worst = cycles;
            worst_lead = lead;
            worst_alignment = alignment;
            worst_phase = phase;
          end
        end
    $display("%s: reg_ack in cycles %0d to %0d, the worst with the releases %0d cycles and %0.2f ns apart in clock phase %0d, bound %0d, %0d of %0d late",
             what, best, worst, worst_lead, (worst_phase + 0.5) * 2.0 * CFG_HALF_NS / OVERLAP_PHASES, worst_alignment,
             bound, late, OVERLAP_CYCLES * CLOCK_ALIGNMENTS * OVERLAP_PHASES);
    if (late > 0)
      fail($sformatf("%s: reg_ack in cycle %0d at worst, expected %0d at the latest, late in %0d of %0d releases", what,
                     worst, bound, late, OVERLAP_CYCLES * CLOCK_ALIGNMENTS * OVERLAP_PHASES));
  endtask

  task automatic run_power_up();
    power_up_trials = 0;
    late_first_symbols = 0;
    latest_first_symbol = 0;
    latest_trial = "";
    lossy_trials = 0;
    first_loss = "";
    foreach (POWER_UP_CFG_LAGS_NS[k])
      power_up_trial(POWER_UP_CFG_LAGS_NS[k]);
    foreach (PULSE_CFG_LAGS_NS[k])
      pulse_in_cfg_reset(PULSE_CFG_LAGS_NS[k]);
    if (late_first_symbols > 0)
      fail($sformatf("power-up with a line-rate source: symbol 0 late in %0d of %0d trials, at worst %s, expected edge %0d, as the first run slot must open at edge %0d",
                     late_first_symbols, power_up_trials, latest_trial, FIRST_SYMBOL_EDGE, FIRST_SYMBOL_EDGE - 2 * SLOT));
    if (lossy_trials > 0)
      fail($sformatf("power-up with a line-rate source: samples lost in %0d of %0d trials, first %s", lossy_trials,
                     power_up_trials, first_loss));

    overlap_sweep(1'b1, CORE_RELEASE_ACK_CYCLES,
                  "core access in the first cfg_clk cycle after rst_n rises, cfg_rst_n released 0 to 11 cycles earlier");
    overlap_sweep(1'b0, CFG_RELEASE_CORE_CYCLES,
                  "core access held across the release of cfg_rst_n, rst_n released 0 to 11 cycles earlier");
  endtask

  // runs
  task automatic run_workload();
    int middle;
    int low;
    int high;
    real rate;
    realtime stall_start;
    realtime stall_end;
    load_case("workload");
    pattern = STEADY;
    junk_idle = 1'b0;
    middle = pairs / 2;
    play(0, middle);

    repeat (24 * SLOT) idle_cycle();
    stall_start = $realtime;
    repeat ((STALL_WINDOW_SLOTS - 32) * SLOT) idle_cycle();
    stall_end = $realtime;
    repeat (8 * SLOT) idle_cycle();

    play(middle, pairs);
    finish_case(pairs);
    final_status(16'h0000);

    low = paused_at + 8;
    high = middle - 2;
    if (paused_at >= middle || high - low < 500)
      fatal($sformatf("case workload leaves only symbols %0d to %0d gap-free before the stall", low, high));
    rate = real'(high - low) * CORE_MHZ / real'(valid_cycle[high] - valid_cycle[low]);
    $display("FIGURE throughput_msym_s %0.6f", rate);
    $display("FIGURE busy_start_ns %0.3f", valid_time[low + 16]);
    $display("FIGURE busy_end_ns %0.3f", valid_time[high - 4]);
    $display("FIGURE stall_start_ns %0.3f", stall_start);
    $display("FIGURE stall_end_ns %0.3f", stall_end);
    if (rate < CORE_MHZ / SLOT)
      fail($sformatf("throughput %0.6f Msym/s is below one symbol per slot", rate));
  endtask

  task automatic run_gaps();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;
    run_case("gaps", RANDOM);
    if (stall_slots < 200)
      fail($sformatf("random gaps gave only %0d stall slots", stall_slots));
  endtask

  task automatic run_stalls();
    int last;
    load_case("gaps");
    pattern = SWEEP;
    last = pairs < 320 ? pairs : 320;
    symbol_limit = last - 1;
    play(0, last);
    finish_case(last);
    final_status(16'h0000);
    if (stall_slots < 40)
      fail($sformatf("the stall sweep gave only %0d stall slots", stall_slots));
  endtask

  // samples count again from the fourth rising edge after rst_n rises
  task automatic restart_core(input bit first_access);
    @(negedge clk);
    rst_n = 1'b1;
    released_cycle = cycle;
    released_time = $realtime;
    smp_valid = 1'b1;
    {smp_i, smp_q} = 20'(random_next());
    fork
      begin
        sample_cycle(20'(random_next()));
        sample_cycle(20'(random_next()));
        sample_cycle(sample_mem[0][19:0]);
        sample_cycle(sample_mem[1][19:0]);
        idle_cycle();
      end
      if (first_access) begin
        @(posedge cfg_clk);
        reg_expect(POWER, 16'hffff, 16'hffff, "first access after the core reset");
      end
    join
  endtask

  task automatic run_core_reset();
    int reset_pair;
    int delivered;
    int last_event;
    bit released;
    logic [15:0] status;
    logic [15:0] saved [3];
    load_case("core_reset_a");
    pattern = STEADY;
    last_event = events > 0 ? event_pair(events - 1) : 0;
    reset_pair = last_event + 24 > pairs * 2 / 3 ? last_event + 24 : pairs * 2 / 3;
    if (reset_pair > pairs - 4)
      fatal($sformatf("case core_reset_a has no room for a reset after its last event at pair %0d", last_event));
    play(0, reset_pair);
    $display("core reset at pair %0d of core_reset_a after %0d writes", reset_pair, writes);

    // reset falls between the two samples of a pair and the stream runs on into it
    sample_cycle(sample_mem[2 * reset_pair][19:0]);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    fork
      repeat (6) begin
        sample_cycle(20'(random_next()));
        sample_cycle(20'(random_next()));
        repeat (6) idle_cycle();
      end
      expect_held("settings held through the core reset");
    join
    delivered = received;
    if (delivered < reset_pair - 4 || delivered > reset_pair - 1)
      fail($sformatf("%0d symbols of core_reset_a delivered before the reset at pair %0d", delivered, reset_pair));

    load_case("core_reset_b");
    for (int index = 0; index < events && event_pair(index) == 0; index++)
      if (event_kind(index) != 2)
        fatal("case core_reset_b changes a setting before its first pair, where the core reset leaves no pause");

    restart_core(1'b1);
    wait_init("core reset");
    expect_held("settings after the core reset");
    saved = held;

    // reads listed before the first pair see the same state after it, since one pair slices no symbol
    serve_events(0);
    play(1, pairs);
    finish_case(pairs);
    final_status(16'h0000);

    // segment b again, with no core access from the reset until its second slot has run, so that only the
    // reload after the reset can bring the held settings into the core
    reg_write(CTRL, saved[0], 1'b1);
    reg_write(STEP, saved[1], 1'b1);
    reg_write(THRESH, saved[2]);
    held = saved;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (24) idle_cycle();

    // a second reset in the last cycle of the lanes' initialization after the first, then the whole segment
    // without a gap from the first counted sample on, so that the first pairs wait in the FIFO for the end of the
    // initialization
    @(negedge clk);
    rst_n = 1'b1;
    repeat (INIT_LAST_CYCLE) idle_cycle();
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    received = 0;
    restart_core(1'b0);
    next_event = 0;
    while (next_event < events && event_pair(next_event) < 2)
      next_event++;
    paused_at = 0;
    play(1, pairs);
    finish_case(pairs);
    if (valid_cycle[0] != released_cycle + FIRST_SYMBOL_EDGE)
      fail($sformatf("symbol 0 after the core reset came with edge %0d after rst_n rose, expected %0d",
                     valid_cycle[0] - released_cycle, FIRST_SYMBOL_EDGE));

    // the reset synchronizers bypassed by test_mode, with no sample before the third edge, so that the pairs
    // are the same either way and symbol 0 comes SYNCHRONIZER_EDGES edges earlier than without test_mode
    test_mode = 1'b1;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    received = 0;
    symbol_limit = TEST_MODE_PAIRS - 1;
    @(negedge clk);
    rst_n = 1'b1;
    released_cycle = cycle;
    repeat (2) idle_cycle();
    sample_cycle(sample_mem[0][19:0]);
    sample_cycle(sample_mem[1][19:0]);
    next_event = 0;
    while (next_event < events && event_pair(next_event) < 2)
      next_event++;
    paused_at = 0;
    play(1, TEST_MODE_PAIRS);
    finish_case(TEST_MODE_PAIRS);
    if (valid_cycle[0] != released_cycle + FIRST_SYMBOL_EDGE - SYNCHRONIZER_EDGES)
      fail($sformatf("symbol 0 after the core reset under test_mode came with edge %0d after rst_n rose, expected %0d",
                     valid_cycle[0] - released_cycle, FIRST_SYMBOL_EDGE - SYNCHRONIZER_EDGES));
    test_mode = 1'b0;
    symbol_limit = symbols;

    // a core access raised during a core reset waits until the core has left it
    #(clk_period * 0.3);
    rst_n = 1'b0;
    released = 1'b0;
    fork
      begin
        repeat (40) idle_cycle();
        rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        repeat (2) @(negedge cfg_clk);
        reg_read(STATUS, status);
        if (!released)
          fail("STATUS read acknowledged during the core reset");
        if ((status & ~STATUS_INIT_DONE) != 16'h0000)
          fail($sformatf("STATUS read 0x%h across the core reset, expected blind mode and no overflow", status));
      end
    join
    reg_expect(POWER, 16'hffff, 16'hffff, "POWER after the second core reset", 1'b1);
    expect_held("settings after the second core reset");
    resets_in_initialization();
    core_release_in_cfg_reset();
    resets_at_falling_edges();
  endtask

  // A core reset that falls in each cycle from the release to the end of the initialization, so that a register
  // of the initialization that keeps its value through the reset shows at the SRAM pins.
  task automatic resets_in_initialization();
    for (int edges = 1; edges <= SYNCHRONIZER_EDGES + INIT_FIRST_WRITE + INIT_WORDS; edges++) begin
      #(clk_period * 0.3);
      rst_n = 1'b0;
      repeat (8) idle_cycle();
      @(negedge clk);
      rst_n = 1'b1;
      repeat (edges) idle_cycle();
    end
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4 * SLOT) idle_cycle();
  endtask

  // the core leaves its reset inside a held configuration reset and runs on the reset values, so the
  // stream starts once the lanes are ready and no sample is dropped
  task automatic core_release_in_cfg_reset();
    int held_pairs;
    int later_pairs;
    int elapsed;
    int expected;
    held_pairs = 12;
    later_pairs = 16;
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    settle_qam(CTRL_RESET[1:0]);
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    released_cycle = cycle;
    received = 0;
    hold_armed = 1'b0;
    last_valid_cycle = -1;
    repeat (held_pairs) junk_pair();

    // one symbol per slot from the first that the lanes allow
    elapsed = int'(cycle - released_cycle);
    expected = elapsed < FIRST_SYMBOL_EDGE ? 0 : (elapsed - FIRST_SYMBOL_EDGE) / SLOT + 1;
    if (received != expected)
      fail($sformatf("%0d symbols delivered after the core reset while the configuration reset was held, expected %0d",
                     received, expected));
    if (received > 0 && valid_cycle[0] != released_cycle + FIRST_SYMBOL_EDGE)
      fail($sformatf("symbol 0 within the configuration reset came with edge %0d after rst_n rose, expected %0d",
                     valid_cycle[0] - released_cycle, FIRST_SYMBOL_EDGE));

    @(negedge clk);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    reg_expect(STATUS, STATUS_INIT_DONE, ~STATUS_MODE,
               "STATUS after a core reset released within the configuration reset", 1'b1);
    held[0] = CTRL_RESET;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;
    expect_held("settings after a core reset released within the configuration reset");
    repeat (later_pairs) junk_pair();
    repeat (DRAIN_SLOTS * SLOT) idle_cycle();

    // the first pair comes before the fourth edge and is not counted
    if (received != held_pairs + later_pairs - 2)
      fail($sformatf("%0d symbols after a core reset released within the configuration reset, expected %0d",
                     received, held_pairs + later_pairs - 2));
    expect_sliced(0, CTRL_RESET[1:0], "symbols after a core reset released within the configuration reset");
    reg_expect(STATUS, STATUS_INIT_DONE, ~STATUS_MODE,
               "STATUS at the end of a core reset released within the configuration reset");
  endtask

  localparam int EDGE_RESET_LEAD = 16;
  localparam int EDGE_RESET_PAIRS = 160;

  // #0 lets the bench's own monitors of this falling edge judge the state before the reset, which then falls in the
  // same time step as the edge
  task automatic reset_at_falling_edge(input string where);
    #0;
    rst_n = 1'b0;
    #(clk_period * 0.25);
    if ({sym_valid, err_valid} !== 2'b00 || {sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q} !== '0)
      fail($sformatf("valids %b%b, %s a quarter cycle after the core reset fell at %s, expected zero", sym_valid,
                     err_valid, show({sym_soft_i, sym_soft_q, sym_dec_i, sym_dec_q, err_i, err_q}), where));
  endtask

  // Core resets that fall exactly at a falling clk edge while samples flow and the lanes write their SRAMs: at each
  // edge of the lanes' initialization and in each cycle of a run slot. Each release must be followed by a whole
  // initialization at the SRAM pins, and a case played from the reset values after the last one must match.
  task automatic resets_at_falling_edges();
    int inits;
    noted_write(CTRL, CTRL_RESET);
    noted_write(STEP, STEP_RESET);
    noted_write(THRESH, THRESH_RESET);
    settle_qam(CTRL_RESET[1:0]);
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();

    // initialization writes
    for (int edges = 1; edges <= SYNCHRONIZER_EDGES + INIT_FIRST_WRITE + INIT_WORDS; edges++) begin
      @(negedge clk);
      rst_n = 1'b1;
      stream_on = 1'b1;
      fork
        junk_stream();
        begin
          repeat (edges) @(negedge clk);
          reset_at_falling_edge($sformatf("falling edge %0d after the release", edges));
          stream_on = 1'b0;
        end
      join
      repeat (8) idle_cycle();
    end

    // run slots, one pair in each
    for (int phase = 0; phase < SLOT; phase++) begin
      @(negedge clk);
      rst_n = 1'b1;
      inits = init_checked;
      received = 0;
      stream_on = 1'b1;
      fork
        junk_stream();
        begin
          repeat (EDGE_RESET_LEAD * SLOT) @(negedge clk);
          while (slot_phase() != phase)
            @(negedge clk);
          if (init_checked != inits + 1)
            fail("no whole initialization at the SRAM pins after a core reset at a falling clk edge");
          if (received < 2 || valid_cycle[received - 1] - valid_cycle[received - 2] != longint'(SLOT))
            fail($sformatf("%0d symbols, not one in every slot, before the core reset in cycle %0d", received, phase));
          reset_at_falling_edge($sformatf("cycle %0d of a run slot", phase));
          stream_on = 1'b0;
        end
      join
      repeat (8) idle_cycle();
    end

    // a case from the reset values
    @(negedge clk);
    rst_n = 1'b1;
    inits = init_checked;
    wait_init("core reset at a falling clk edge");
    load_case("core_reset_a");
    received = 0;
    compare_values = 1'b1;
    symbol_limit = EDGE_RESET_PAIRS - 1;
    play(0, EDGE_RESET_PAIRS);
    finish_case(EDGE_RESET_PAIRS);
    if (init_checked != inits + 1)
      fail("no whole initialization at the SRAM pins after the last core reset at a falling clk edge");
  endtask

  // The reset falls just after the edge that raises reg_ack, so the acknowledge must drop at once and not at the
  // next cfg_clk edge. The port monitor judges it.
  task automatic cut_acknowledge();
    int waited;
    @(negedge cfg_clk);
    port_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = STEP;
    reg_wdata = ~STEP_RESET;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
      if (waited > REG_TIMEOUT)
        fatal("no reg_ack for the write that the configuration reset cuts");
    end while (reg_ack !== 1'b1);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 4'h0;
    reg_wdata = 16'h0000;
    port_busy = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_reset_pause();
  endtask

  task automatic run_cfg_reset();
    run_case("cfg_reset", STEADY);
    if (cfg_resets_in_traffic == 0)
      fail("case cfg_reset gave no room to assert the configuration reset while samples flow");
    cut_acknowledge();
    cfg_reset_read_data();
  endtask

  // reg_rdata read as all ones, then a configuration reset that falls and rises between two cfg_clk edges, and one
  // with a CTRL write raised during it and held across its release
  task automatic cfg_reset_read_data();
    for (int pulse = 0; pulse < 2; pulse++) begin
      reg_write(THRESH, 16'hffff, 1'b1);
      reg_expect(THRESH, 16'hffff, 16'hffff, "THRESH before the configuration reset");
      @(posedge cfg_clk);
      #(CFG_HALF_NS * 0.2);
      cfg_rst_n = 1'b0;
      if (pulse == 0) begin
        #(CFG_HALF_NS * 0.5);
        cfg_rst_n = 1'b1;
      end else begin
        fork
          noted_write(CTRL, 16'h0002);
          release_cfg_reset(6);
        join
      end
      repeat (40) @(negedge cfg_clk);
      if (reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata 0x%h before the first read after the configuration reset, expected zero", reg_rdata));
      reg_expect(THRESH, THRESH_RESET, 16'hffff, "first read after the configuration reset");
      if (reg_rdata !== THRESH_RESET)
        fail($sformatf("reg_rdata 0x%h after the first read after the configuration reset, expected 0x%h", reg_rdata,
                       THRESH_RESET));
      held[0] = pulse == 0 ? CTRL_RESET : 16'h0002;
      held[1] = STEP_RESET;
      held[2] = THRESH_RESET;
      expect_held("settings after the configuration reset");
    end
  endtask

  task automatic release_cfg_reset(input int cycles);
    wait (port_busy);
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // The threshold written at the drop splits the averaged powers of the two symbols before it. Only a
  // fresh average falls that far in one symbol, so the case starts from a core reset.
  task automatic threshold_drop();
    load_case("threshold_drop");
    pattern = STEADY;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    received = 0;
    wait_init("threshold_drop");
    play(0, pairs);
    finish_case(pairs);
    final_status(16'h0000);
  endtask

  task automatic run_regs();
    logic [15:0] power;
    logic [15:0] data;
    run_case("regs", STEADY);
    if (raced_strict < RACED_MINIMUM)
      fail($sformatf("only %0d raced POWER reads were acknowledged early enough to be judged", raced_strict));

    // unused addresses and bits
    for (int addr = 0; addr < 16; addr++)
      if (addr > 2 && addr != 8 && addr != 9) begin
        reg_write(4'(addr), 16'hffff, 1'b1);
        reg_expect(4'(addr), 16'h0000, 16'hffff, "unused address", 1'b1);
      end
    expect_held("settings after writes to unused addresses");
    reg_write(CTRL, 16'hffff, 1'b1);
    reg_expect(CTRL, CTRL_BITS, 16'hffff, "CTRL written with ones", 1'b1);
    reg_write(STEP, 16'hffff, 1'b1);
    reg_expect(STEP, STEP_BITS, 16'hffff, "STEP written with ones", 1'b1);
    reg_write(THRESH, 16'ha5c3, 1'b1);
    reg_expect(THRESH, 16'ha5c3, 16'hffff, "THRESH written", 1'b1);
    reg_write(CTRL, held[0], 1'b1);
    reg_write(STEP, held[1], 1'b1);
    reg_write(THRESH, held[2], 1'b1);
    expect_held("settings restored");

    // POWER is read-only and holds while no slot runs
    reg_read(POWER, power, 1'b1);
    reg_write(POWER, ~power, 1'b1);
    reg_read(POWER, data);
    if (data !== power)
      fail($sformatf("POWER read 0x%h after a write, 0x%h before", data, power));
    threshold_drop();
  endtask

  task automatic run_overflow();
    int prefix;
    int resume;
    int first;
    int late;
    logic [15:0] status;
    realtime fell;
    realtime rose;
    load_case("gaps");
    pattern = STEADY;
    prefix = 200;
    if (pairs < 600)
      fatal("case gaps is too short for the overflow run");
    symbol_limit = prefix - 1;
    play(0, prefix);
    finish_case(prefix);
    final_status(16'h0000);

    // which samples are dropped depends on the slot phase, so symbols from here on are counted and not compared
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;

    // a sample on every cycle fills the four-pair FIFO within a few slots
    for (int k = 0; k < 64; k++)
      sample_cycle(sample_mem[2 * prefix + k][19:0]);
    drain(1);
    reg_expect(STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS after the overflow", 1'b1);
    reg_expect(STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS overflow is sticky", 1'b1);
    reg_write(STATUS, 16'h0000, 1'b1);
    reg_expect(STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS after writing zero", 1'b1);
    reg_write(STATUS, STATUS_OVERFLOW, 1'b1);
    reg_expect(STATUS, 16'h0000, STATUS_OVERFLOW, "STATUS after writing one to clear");

    // qam changes written while the stream runs, which the decisions must follow from whole slots on
    first = received;
    resume = prefix + 40;
    fork
      for (int pair = resume; pair < resume + 200; pair++)
        send_pair(pair, 0, 0);
      for (int k = 0; k < 8; k++) begin
        repeat (random_range(6 * SLOT, 16 * SLOT)) @(negedge clk);
        reg_write(CTRL, k % 2 == 0 ? 16'h0003 : 16'h0000);
        note_write(CTRL, k % 2 == 0 ? 16'h0003 : 16'h0000);
      end
    join
    drain(1);
    if (received - first < 199)
      fail($sformatf("%0d symbols delivered for 200 pairs after the overflow", received - first));
    for (int k = first + 4; k < received; k++)
      if (valid_cycle[k] - valid_cycle[k - 1] != longint'(SLOT))
        fail($sformatf("symbol %0d after the overflow came %0d cycles after the previous one", k,
                       valid_cycle[k] - valid_cycle[k - 1]));
    final_status(16'h0000);

    // A STATUS read taken just before a core reset is acknowledged by the third cfg_clk edge after rst_n falls and
    // shows the overflow from before the reset, and one that waits through the reset shows the flag cleared. The
    // reset falls at a later cycle after each request, so that some acknowledges cross it.
    late = 0;
    for (int delay = 4; delay < 20; delay++) begin
      for (int k = 0; k < 64; k++)
        sample_cycle(20'(random_next()));
      drain(1);
      fork
        reg_read(STATUS, status);
        begin
          wait (port_busy);
          repeat (delay) @(negedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b0;
          fell = $realtime;
          repeat (40) idle_cycle();
          rst_n = 1'b1;
          rose = $realtime;
        end
      join
      if (acknowledge_time < fell + 7.0 * CFG_HALF_NS) begin
        if (acknowledge_time > fell)
          late++;
        if ((status & (STATUS_OVERFLOW | STATUS_INIT_DONE)) != (STATUS_OVERFLOW | STATUS_INIT_DONE))
          fail($sformatf("STATUS read 0x%h, acknowledged %0.1f ns after the core reset fell, lost the state before it",
                         status, acknowledge_time - fell));
      end else if (acknowledge_time < rose) begin
        fail($sformatf("STATUS read acknowledged %0.1f ns into the core reset", acknowledge_time - fell));
      end else if ((status & (STATUS_OVERFLOW | STATUS_MODE)) != 16'h0000) begin
        fail($sformatf("STATUS read 0x%h across the core reset, expected blind mode and no overflow", status));
      end
      wait_init("core reset against a STATUS read");
    end
    $display("%0d STATUS reads were acknowledged after the core reset fell", late);
    if (late == 0)
      fail("no STATUS read was acknowledged after the core reset fell, so the snapshot across it went unchecked");
    final_status(16'h0000);
    full_fifo_edges();
  endtask

  localparam int FULL_BURSTS [2] = '{120, 260};

  // cycle of the slot at this falling clk edge, on the grid of the last symbol
  function automatic int slot_phase();
    return int'((cycle - last_valid_cycle) % SLOT);
  endfunction

  // From an empty FIFO, samples in cycles 2 to 7 and 0 to 3 of the next slot leave eight held from cycle 4 on. The
  // sample of cycle 7 then arrives at the edge at which a pair leaves a full FIFO, and the one of cycle 0 fills it
  // again. With drop set, a junk sample comes in cycle 1, with eight held and no pair leaving.
  task automatic full_burst(input int first, input bit drop);
    int index;
    index = 2 * first;
    while (slot_phase() != 1)
      idle_cycle();
    for (int k = 0; k < 10; k++)
      sample_cycle(sample_mem[index + k][19:0]);
    index += 10;
    repeat (3) idle_cycle();
    repeat (2) begin
      sample_cycle(sample_mem[index][19:0]);
      sample_cycle(sample_mem[index + 1][19:0]);
      index += 2;
      if (drop)
        sample_cycle(20'(random_next()));
      else
        idle_cycle();
      repeat (5) idle_cycle();
    end
  endtask

  // every accepted sample is paired in order, so the outputs match the case only if the FIFO took the samples at
  // the slot boundaries and dropped the junk
  task automatic full_fifo_edges();
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    wait_init("full_fifo");
    load_case("full_fifo");
    compare_values = 1'b1;
    play(0, FULL_BURSTS[0]);
    drain(FULL_BURSTS[0]);
    full_burst(FULL_BURSTS[0], 1'b0);
    drain(FULL_BURSTS[0] + 7);
    reg_expect(STATUS, STATUS_INIT_DONE, ~STATUS_MODE,
               "STATUS after samples at the edges at which a pair leaves a full FIFO");

    play(FULL_BURSTS[0] + 7, FULL_BURSTS[1]);
    drain(FULL_BURSTS[1]);
    full_burst(FULL_BURSTS[1], 1'b1);
    drain(FULL_BURSTS[1] + 7);
    reg_expect(STATUS, STATUS_INIT_DONE | STATUS_OVERFLOW, ~STATUS_MODE,
               "STATUS after samples at edges with eight held and no pair leaving");
    reg_write(STATUS, STATUS_OVERFLOW);

    play(FULL_BURSTS[1] + 7, pairs);
    finish_case(pairs);
    final_status(16'h0000);
  endtask

  // races between requests

  function automatic int qam_matches(input logic [65:0] value);
    int mask;
    mask = 0;
    for (int qam = 0; qam < 4; qam++)
      if (sliced_by(value, 2'(qam)))
        mask |= 1 << qam;
    return mask;
  endfunction

  // the qam tracker starts again from a settled order, once no write is open and no symbol is in flight
  task automatic settle_qam(input logic [1:0] qam);
    changes = 0;
    base_qam = qam;
  endtask

  task automatic junk_pair();
    sample_cycle(20'(random_next()));
    sample_cycle(20'(random_next()));
    repeat (SLOT - 2) idle_cycle();
  endtask

  task automatic junk_stream();
    while (stream_on)
      junk_pair();
  endtask

  function automatic int cfg_cycles(input realtime from, input realtime to);
    return int'((to - from) / (2.0 * CFG_HALF_NS));
  endfunction

  // every symbol from first on must be sliced with qam, and some must tell it apart from every other order
  task automatic expect_sliced(input int first, input logic [1:0] qam, input string what);
    int distinct;
    int mask;
    distinct = 0;
    if (received - first < 8)
      fail($sformatf("%s: only %0d symbols to judge", what, received - first));
    for (int n = first; n < received; n++) begin
      mask = qam_matches(symbol_value[n]);
      if (mask[qam] == 1'b0)
        fail($sformatf("%s: symbol %0d %s is not sliced with qam %0d", what, n, show(symbol_value[n]), qam));
      else if (mask == 1 << qam)
        distinct++;
    end
    if (distinct == 0)
      fail($sformatf("%s: no symbol tells qam %0d apart from the other orders", what, qam));
  endtask

  // A CTRL write raced against a core reset that falls a little later after each request, then a write raised
  // during the reset and one in the first cfg_clk cycle after it ends. The write must stand in the held value
  // and reach the core with the reload, whenever its acknowledge comes.
  task automatic race_core_reset();
    logic [1:0] qam;
    realtime fell;
    realtime rose;
    int early;
    int late;
    int after;
    int first;
    early = 0;
    late = 0;
    after = 0;
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    for (int trial = 0; trial < 16; trial++) begin
      qam = held[0][1:0] == 2'd3 ? 2'd0 : 2'd3;
      fork
        begin
          if (trial >= 14) begin
            wait (!rst_n);
            if (trial == 14)
              repeat (5) @(negedge cfg_clk);
            else
              wait (rst_n);
          end
          noted_write(CTRL, {14'd0, qam});
        end
        begin
          if (trial < 14) begin
            wait (port_busy);
            repeat (2 * trial) @(negedge clk);
          end
          #(clk_period * 0.3);
          rst_n = 1'b0;
          fell = $realtime;
          repeat (40) idle_cycle();
          rst_n = 1'b1;
          rose = $realtime;
        end
      join

      if (acknowledge_time < fell) begin
        early++;
      end else if (acknowledge_time < fell + 7.0 * CFG_HALF_NS) begin
        late++;
      end else if (acknowledge_time < rose) begin
        fail($sformatf("CTRL write acknowledged %0.1f ns into the core reset", acknowledge_time - fell));
      end else begin
        after++;
      end
      if (trial == 15 && cfg_cycles(request_time, acknowledge_time) > CORE_RELEASE_ACK_CYCLES)
        fail($sformatf("CTRL write raised after the core reset acknowledged in cycle %0d, expected %0d at the latest",
                       cfg_cycles(request_time, acknowledge_time), CORE_RELEASE_ACK_CYCLES));
      reg_expect(CTRL, {14'd0, qam}, 16'hffff, "CTRL after a write raced against the core reset");

      received = 0;
      hold_armed = 1'b0;
      last_valid_cycle = -1;
      repeat (3 * SLOT) idle_cycle();
      repeat (24) junk_pair();
      repeat (DRAIN_SLOTS * SLOT) idle_cycle();
      expect_sliced(0, qam, $sformatf("core reset %0d against a CTRL write", trial));
    end
    $display("CTRL writes against the core reset: %0d acknowledged before it, %0d while their acknowledge crossed, %0d after it",
             early, late, after);
    if (after < 3)
      fail($sformatf("only %0d CTRL writes waited for the end of the core reset", after));
  endtask

  // A STATUS read raced against a core reset in decision-directed mode, with the stream stopped so that the mode
  // stays put. A read whose acknowledge crosses the reset returns the snapshot from before it, mode bit and all.
  task automatic race_status_core_reset();
    logic [15:0] settled;
    logic [15:0] status;
    logic [15:0] thresh;
    realtime fell;
    int early;
    int late;
    int after;
    early = 0;
    late = 0;
    after = 0;
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    thresh = held[2];
    noted_write(THRESH, 16'hffff);
    for (int trial = 0; trial < 18; trial++) begin
      received = 0;
      hold_armed = 1'b0;
      last_valid_cycle = -1;
      repeat (12) junk_pair();
      repeat (DRAIN_SLOTS * SLOT) idle_cycle();
      reg_read(STATUS, settled);
      if ((settled & (STATUS_MODE | STATUS_INIT_DONE)) != (STATUS_MODE | STATUS_INIT_DONE))
        fatal($sformatf("STATUS read 0x%h after 12 pairs under the highest threshold, expected decision-directed mode",
                        settled));

      fork
        reg_read(STATUS, status);
        begin
          wait (port_busy);
          repeat (8 + trial) @(negedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b0;
          fell = $realtime;
          repeat (40) idle_cycle();
          rst_n = 1'b1;
        end
      join

      if (acknowledge_time < fell) begin
        early++;
        if (status !== settled)
          fail($sformatf("STATUS read 0x%h before the core reset, expected 0x%h", status, settled));
      end else if (acknowledge_time < fell + 7.0 * CFG_HALF_NS) begin
        late++;
        if (status !== settled)
          fail($sformatf("STATUS read 0x%h with its acknowledge %0.1f ns into the core reset, expected the snapshot 0x%h",
                         status, acknowledge_time - fell, settled));
      end else begin
        after++;
        if ((status & ~(STATUS_MODE | STATUS_INIT_DONE)) != (settled & ~(STATUS_MODE | STATUS_INIT_DONE)))
          fail($sformatf("STATUS read 0x%h after the core reset, expected the overflow flag of 0x%h", status, settled));
      end
    end
    noted_write(THRESH, thresh);
    $display("STATUS reads against the core reset: %0d acknowledged before it, %0d while their acknowledge crossed, %0d after it",
             early, late, after);
    if (late < 3)
      fail($sformatf("only %0d STATUS reads had their acknowledge cross the core reset", late));
  endtask

  // A CTRL write raced against a configuration reset while the stream runs. The core keeps the old order or
  // takes the new one whole, takes the reset values at one boundary after the release, and then serves the
  // write if its request is still held. Orders 1 (old), 3 (written) and 0 (reset) tell the steps apart.
  task automatic race_cfg_reset();
    int seen_orders [8];
    int length;
    int mask;
    int identified;
    int first;
    int held_across;
    bit acked_before;
    realtime fell;
    realtime released;
    logic [15:0] data;
    held_across = 0;
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    for (int delay = 0; delay < 10; delay++) begin
      noted_write(CTRL, 16'h0001);
      received = 0;
      qam_by_run = 1'b1;
      stream_on = 1'b1;
      fork
        junk_stream();
      join_none
      repeat (6 * SLOT) @(negedge clk);

      fork
        noted_write(CTRL, 16'h0003);
        begin
          wait (port_busy);
          repeat (delay) @(negedge cfg_clk);
          // a quarter cycle after the edge, so that the reg_ack check at the falling edge never samples the
          // reset in the same time step as the one in which it falls
          #(CFG_HALF_NS * 0.5);
          cfg_rst_n = 1'b0;
          fell = $realtime;
          repeat (12) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          released = $realtime;
        end
      join
      acked_before = acknowledge_time <= fell;
      if (!acked_before) begin
        held_across++;
        if (cfg_cycles(released, acknowledge_time) > CFG_RELEASE_CORE_CYCLES)
          fail($sformatf("CTRL write held across the configuration reset acknowledged in cycle %0d, expected %0d at the latest",
                         cfg_cycles(released, acknowledge_time), CFG_RELEASE_CORE_CYCLES));
      end
      repeat (8 * SLOT) @(negedge clk);
      stream_on = 1'b0;
      repeat (DRAIN_SLOTS * SLOT + SLOT) @(negedge clk);

      // orders in the order the symbols show them, ambiguous symbols left out
      length = 0;
      identified = 0;
      for (int n = 0; n < received; n++) begin
        mask = qam_matches(symbol_value[n]);
        if (mask != 1 && mask != 2 && mask != 8 && mask != 4 && mask != 0)
          continue;
        if (mask == 0 || mask == 4) begin
          fail($sformatf("configuration reset %0d: symbol %0d %s is sliced with no order that was written",
                         delay, n, show(symbol_value[n])));
          continue;
        end
        identified++;
        mask = mask == 1 ? 0 : mask == 2 ? 1 : 3;
        if (length == 0 || seen_orders[length - 1] != mask) begin
          if (length == 8)
            fail($sformatf("configuration reset %0d: the order changed more than seven times", delay));
          else
            seen_orders[length++] = mask;
        end
      end
      if (acked_before) begin
        if (!(length == 3 && seen_orders[0] == 1 && seen_orders[1] == 3 && seen_orders[2] == 0))
          fail($sformatf("configuration reset %0d after the write: orders %s, expected 1 3 0", delay,
                         orders_text(seen_orders, length)));
      end else begin
        if (!((length == 3 && seen_orders[0] == 1 && seen_orders[1] == 0 && seen_orders[2] == 3) ||
              (length == 4 && seen_orders[0] == 1 && seen_orders[1] == 3 && seen_orders[2] == 0 && seen_orders[3] == 3)))
          fail($sformatf("configuration reset %0d during the write: orders %s, expected 1 0 3 or 1 3 0 3", delay,
                         orders_text(seen_orders, length)));
      end
      $display("configuration reset %0d cfg_clk cycles after a CTRL write request: orders %s, %0d of %0d symbols identified",
               delay, orders_text(seen_orders, length), identified, received);
      held[0] = acked_before ? CTRL_RESET : 16'h0003;
      held[1] = STEP_RESET;
      held[2] = THRESH_RESET;
      qam_by_run = 1'b0;
      settle_qam(held[0][1:0]);
      expect_held("settings after a CTRL write raced against the configuration reset");
    end
    if (held_across == 0 || held_across == 10)
      fail($sformatf("%0d of 10 CTRL writes were held across the configuration reset, expected some of each kind",
                     held_across));

    // a held-value read and a core access raised during the configuration reset
    for (int core = 0; core < 2; core++) begin
      cfg_rst_n = 1'b0;
      fork
        reg_read(core == 0 ? STEP : POWER, data);
        begin
          repeat (6) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          released = $realtime;
        end
      join
      if (core == 0 && (data !== STEP_RESET || cfg_cycles(released, acknowledge_time) != CFG_RELEASE_HELD_CYCLES))
        fail($sformatf("STEP read held across the configuration reset gave 0x%h in cycle %0d, expected 0x%h in cycle %0d",
                       data, cfg_cycles(released, acknowledge_time), STEP_RESET, CFG_RELEASE_HELD_CYCLES));
      if (core == 1 && cfg_cycles(released, acknowledge_time) > CFG_RELEASE_CORE_CYCLES)
        fail($sformatf("POWER read held across the configuration reset acknowledged in cycle %0d, expected %0d at the latest",
                       cfg_cycles(released, acknowledge_time), CFG_RELEASE_CORE_CYCLES));
    end
    cfg_reset_test_mode();
  endtask

  // With test_mode high the register file leaves reset as cfg_rst_n rises, so a held-value read held across the
  // release is acknowledged CFG_SYNCHRONIZER_EDGES cycles earlier than without it, and the reset still clears
  // the held values.
  task automatic cfg_reset_test_mode();
    logic [15:0] data;
    realtime released;
    noted_write(STEP, ~STEP_RESET);
    test_mode = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      reg_read(STEP, data);
      begin
        repeat (6) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        released = $realtime;
      end
    join
    if (data !== STEP_RESET || cfg_cycles(released, acknowledge_time) != CFG_RELEASE_HELD_CYCLES - CFG_SYNCHRONIZER_EDGES)
      fail($sformatf("STEP read held across the configuration reset under test_mode gave 0x%h in cycle %0d, expected 0x%h in cycle %0d",
                     data, cfg_cycles(released, acknowledge_time), STEP_RESET,
                     CFG_RELEASE_HELD_CYCLES - CFG_SYNCHRONIZER_EDGES));
    test_mode = 1'b0;
    held[0] = CTRL_RESET;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;
    expect_held("settings after the configuration reset under test_mode");
  endtask

  function automatic string orders_text(input int seen_orders [8], input int length);
    string text;
    text = "";
    for (int k = 0; k < length; k++)
      text = {text, k == 0 ? "" : " ", $sformatf("%0d", seen_orders[k])};
    return length == 0 ? "none" : text;
  endfunction

  // A STATUS clear raced against drops. The overflowing stream stops a little later after each request. Drops
  // after the acknowledge must leave the flag set, and the sweep must see both outcomes in between.
  task automatic race_overflow_clear();
    int stop;
    int kept;
    int cleared;
    int judged;
    realtime last_sample;
    realtime cleared_at;
    logic [15:0] status;
    kept = 0;
    cleared = 0;
    judged = 0;
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    for (stop = 0; stop < 48; stop += 2) begin
      repeat (4 * SLOT) sample_cycle(20'(random_next()));
      fork
        reg_write(STATUS, STATUS_OVERFLOW);
        begin
          wait (port_busy);
          repeat (stop) sample_cycle(20'(random_next()));
          last_sample = $realtime;
          idle_cycle();
        end
      join
      cleared_at = acknowledge_time;
      repeat (DRAIN_SLOTS * SLOT) idle_cycle();
      reg_read(STATUS, status);
      if (last_sample > cleared_at + 3.0 * clk_period) begin
        judged++;
        if ((status & STATUS_OVERFLOW) == 16'h0000)
          fail($sformatf("overflow flag cleared although samples were dropped %0.1f ns after the clear was acknowledged",
                         last_sample - cleared_at));
      end else if ((status & STATUS_OVERFLOW) != 16'h0000) begin
        kept++;
      end else begin
        cleared++;
      end
    end
    $display("overflow clears raced against drops: %0d judged after the acknowledge, %0d kept and %0d cleared in between",
             judged, kept, cleared);
    if (judged == 0 || kept == 0 || cleared == 0)
      fail("the sweep of the last drop did not reach every outcome");
  endtask

  task automatic noted_write(input logic [3:0] addr, input logic [15:0] data);
    reg_write(addr, data);
    note_write(addr, data);
  endtask

  // A write raced against the running stream, against every slot in which the model says it may land
  task automatic race_slot(input string name, input int candidates, input bit poll = 1'b0);
    int race_pair;
    int length;
    int matched;
    int nearest;
    int agree;
    int best;
    logic [3:0] addr;
    logic [15:0] data;
    realtime opened;
    load_case(name, candidates);
    compare_values = 1'b0;
    symbol_limit = pairs - 1;
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    received = 0;
    wait_init(name);
    next_event = 0;
    while (next_event < events && event_pair(next_event) == 0) begin
      noted_write(event_mem[next_event][19:16], event_mem[next_event][15:0]);
      next_event++;
    end
    if (next_event + 1 != events || event_kind(next_event) != 1)
      fatal($sformatf("case %s needs exactly one raced write after its first pair", name));
    race_pair = event_pair(next_event);
    addr = event_mem[next_event][19:16];
    data = event_mem[next_event][15:0];
    next_event++;

    polls = 0;
    // the two reads before a polled write take about as many slots as the lead gives them
    for (int pair = 0; pair < pairs; pair++) begin
      if (pair == race_pair + RACE_LEAD - (poll ? POLL_LEAD : 0)) begin
        polling = poll;
        fork
          raced_write(addr, data, poll);
        join_none
      end
      send_pair(pair, 0, 0);
    end
    wait (!port_busy && !polling);
    repeat (DRAIN_SLOTS * SLOT) idle_cycle();
    length = pairs - 1;
    if (received != length)
      fatal($sformatf("case %s: %0d symbols delivered for %0d pairs", name, received, pairs));
    for (int n = race_pair - 2; n < race_pair + candidates - 2; n++)
      if (valid_cycle[n + 1] - valid_cycle[n] != longint'(SLOT))
        fatal($sformatf("case %s: a stall near the raced write leaves its slot unknown", name));

    matched = -1;
    nearest = 0;
    best = -1;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      agree = 0;
      while (agree < length && symbol_value[agree] === expect_mem[candidate * length + agree][65:0])
        agree++;
      if (agree == length)
        matched = candidate;
      if (agree > best) begin
        best = agree;
        nearest = candidate;
      end
    end
    checked += length;
    if (matched < 0) begin
      fail($sformatf("case %s: the outputs match no slot of the raced write, nearest slot %0d, symbol %0d: got %s, expected %s",
                     name, race_pair + nearest, best, show(symbol_value[best]),
                     show(expect_mem[nearest * length + best][65:0])));
    end else begin
      opened = valid_time[race_pair + matched - 2] - clk_period / 2.0;
      $display("case %s: write of 0x%h to 0x%h taken at the boundary that opens slot %0d, %0.1f ns after the request and %0.1f ns before the acknowledge",
               name, data, addr, race_pair + matched, opened - raced_request, raced_acknowledge - opened);
      if (opened <= raced_request || opened >= raced_acknowledge)
        fail($sformatf("case %s: the outputs show the write taken at slot %0d, outside its request and acknowledge",
                       name, race_pair + matched));
      if (poll)
        judge_polls(race_pair + matched);
    end
  endtask

  // The raced write and its polls run in a task of their own: written inline in the fork,
  // they made Verilator keep the bench apart from its root, which took gcc four times as
  // long to compile.
  task automatic raced_write(input logic [3:0] addr, input logic [15:0] data, input bit poll);
    if (poll) begin
      poll_read(STATUS);
      poll_read(POWER);
    end
    noted_write(addr, data);
    raced_request = request_time;
    raced_acknowledge = acknowledge_time;
    if (poll)
      while (polls < POLL_READS)
        poll_read(polls % 2 == 0 ? STATUS : POWER);
    polling = 1'b0;
  endtask

  // STATUS and POWER read just before the raced blind write and in turn from its acknowledge on
  task automatic poll_read(input logic [3:0] addr);
    logic [15:0] data;
    reg_read(addr, data);
    poll_addr[polls] = addr;
    poll_request[polls] = request_time;
    poll_acknowledge[polls] = acknowledge_time;
    poll_data[polls] = data;
    polls++;
  endtask

  // Blind taken at the boundary that opens slot taken reaches the readback at the boundary that opens slot
  // taken + 2. A snapshot requested after that boundary must show blind mode and full power, and one acknowledged
  // before it the decision-directed mode and power that the threshold of 0xffff leaves.
  task automatic judge_polls(input int taken);
    realtime forced_from;
    int old_reads;
    int forced_reads;
    string name;
    logic [15:0] expected;
    forced_from = valid_time[taken] - clk_period / 2.0;
    old_reads = 0;
    forced_reads = 0;
    for (int k = 0; k < polls; k++) begin
      name = poll_addr[k] == STATUS ? "STATUS" : "POWER";
      if (poll_request[k] >= forced_from) begin
        forced_reads++;
        expected = poll_addr[k] == STATUS ? STATUS_INIT_DONE : POWER_FULL;
        if (poll_data[k] !== expected)
          fail($sformatf("case %s: %s raised %0.1f ns after the boundary that opens slot %0d read 0x%h, expected 0x%h",
                         case_name, name, poll_request[k] - forced_from, taken + 2, poll_data[k], expected));
      end else if (poll_acknowledge[k] <= forced_from) begin
        old_reads++;
        if (poll_addr[k] == STATUS ? poll_data[k] !== (STATUS_INIT_DONE | STATUS_MODE) : poll_data[k] === POWER_FULL)
          fail($sformatf("case %s: %s acknowledged before the boundary that opens slot %0d read 0x%h", case_name, name,
                         taken + 2, poll_data[k]));
      end
    end
    $display("case %s: snapshot reads against the blind write: %0d judged before the forced readback, %0d after it, %0d free",
             case_name, old_reads, forced_reads, polls - old_reads - forced_reads);
    if (forced_reads < 4)
      fail($sformatf("case %s: only %0d snapshot reads were raised after the forced readback", case_name, forced_reads));
  endtask

  // every forced blind case starts from the reset values and a core reset
  task automatic fresh_case(input string name);
    noted_write(CTRL, CTRL_RESET);
    noted_write(STEP, STEP_RESET);
    noted_write(THRESH, THRESH_RESET);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    wait_init(name);
    settle_qam(CTRL_RESET[1:0]);
  endtask

  // A core reset in mid-traffic with blind held, during which the held values are read. The next case's first pair
  // is sent from the first counted edge on, and no core access comes before its third pair, since every take loads
  // all held values and would hide a reload that left blind out.
  task automatic blind_core_reset();
    int reset_pair;
    load_case("blind_core_reset_a");
    pattern = STEADY;
    reset_pair = event_pair(events - 1) + 24;
    if (reset_pair > pairs - 4)
      fatal($sformatf("case blind_core_reset_a has no room for a reset after its last event at pair %0d",
                      event_pair(events - 1)));
    play(0, reset_pair);

    sample_cycle(sample_mem[2 * reset_pair][19:0]);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    fork
      repeat (6) begin
        sample_cycle(20'(random_next()));
        sample_cycle(20'(random_next()));
        repeat (6) idle_cycle();
      end
      expect_held("blind held through the core reset");
    join
    if (received < reset_pair - 4 || received > reset_pair - 1)
      fail($sformatf("%0d symbols of blind_core_reset_a delivered before the reset at pair %0d", received, reset_pair));
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNCHRONIZER_EDGES) idle_cycle();
  endtask

  // CTRL written with blind set during a core reset. It is acknowledged only after the reload, which carries the
  // held value from before the write, and is taken after it, so snapshots from the third run slot on show the
  // forced readback.
  task automatic blind_core_reset_write();
    #(clk_period * 0.3);
    rst_n = 1'b0;
    fork
      noted_write(CTRL, 16'h0009);
      begin
        wait (port_busy);
        repeat (2) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        released_time = $realtime;
      end
    join
    if (request_time >= released_time || acknowledge_time <= released_time)
      fail($sformatf("CTRL write raised %0.1f ns and acknowledged %0.1f ns after the core reset ended, expected one raised during it and acknowledged after it",
                     request_time - released_time, acknowledge_time - released_time));
    settle_qam(held[0][1:0]);
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    repeat (4) junk_pair();
    repeat (DRAIN_SLOTS * SLOT) idle_cycle();
    reg_expect(CTRL, 16'h0009, 16'hffff, "CTRL written during the core reset", 1'b1);
    reg_expect(STATUS, STATUS_INIT_DONE, 16'hffff, "STATUS after CTRL written during the core reset", 1'b1);
    reg_expect(POWER, POWER_FULL, 16'hffff, "POWER after CTRL written during the core reset");
    compare_values = 1'b1;
  endtask

  // CTRL written with blind set while the configuration reset is asserted. It is acknowledged only after the
  // release and taken after the reset values, so snapshots from the third run slot on show the forced readback.
  task automatic blind_cfg_reset_write();
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    fork
      reg_write(CTRL, 16'h0008);
      begin
        wait (port_busy);
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        released_time = $realtime;
      end
    join
    if (acknowledge_time <= released_time)
      fail("CTRL write raised during the configuration reset acknowledged before the release");
    if (cfg_cycles(released_time, acknowledge_time) > CFG_RELEASE_CORE_CYCLES)
      fail($sformatf("CTRL write held across the configuration reset acknowledged in cycle %0d, expected %0d at the latest",
                     cfg_cycles(released_time, acknowledge_time), CFG_RELEASE_CORE_CYCLES));
    held[0] = 16'h0008;
    held[1] = STEP_RESET;
    held[2] = THRESH_RESET;
    expect_held("settings after CTRL written during the configuration reset");
    settle_qam(2'd0);
    compare_values = 1'b0;
    symbol_limit = SYMBOL_DEPTH;
    repeat (4) junk_pair();
    repeat (DRAIN_SLOTS * SLOT) idle_cycle();
    reg_expect(STATUS, STATUS_INIT_DONE, 16'hffff, "STATUS after CTRL written during the configuration reset", 1'b1);
    reg_expect(POWER, POWER_FULL, 16'hffff, "POWER after CTRL written during the configuration reset");
    compare_values = 1'b1;
  endtask

  task automatic run_blind();
    int stalls_before;
    foreach (BLIND_CASES[k]) begin
      if (k > 0 && BLIND_CASES[k] != "blind_core_reset_b")
        fresh_case(BLIND_CASES[k]);
      random_state = 32'h9e3779b9 ^ 32'd7;
      stalls_before = stall_slots;
      if (BLIND_CASES[k] == "blind_core_reset_a")
        blind_core_reset();
      else
        run_case(BLIND_CASES[k], BLIND_CASES[k] == "blind_gaps" ? RANDOM : STEADY);
      if (BLIND_CASES[k] == "blind_cfg_reset")
        blind_cfg_reset_write();
      if (BLIND_CASES[k] == "blind_core_reset_b")
        blind_core_reset_write();
      if (BLIND_CASES[k] == "blind_gaps" && stall_slots - stalls_before < 200)
        fail($sformatf("random gaps gave only %0d stall slots in case blind_gaps", stall_slots - stalls_before));
    end

    compare_values = 1'b0;
    race_slot("race_forced_blind", RACE_CANDIDATES, 1'b1);
  endtask

  task automatic run_races();
    race_core_reset();
    race_cfg_reset();
    race_overflow_clear();
    foreach (RACE_CASES[k])
      race_slot(RACE_CASES[k], RACE_CANDIDATES);
    race_status_core_reset();
  endtask

  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = 10'h000;
    smp_q = 10'h000;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 4'h0;
    reg_wdata = 16'h0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    accesses = 0;
    writes = 0;
    stall_slots = 0;
    cfg_resets_in_traffic = 0;
    random_state = 32'h2545f491;
    port_busy = 1'b0;
    port_chained = 1'b0;
    read_data_known = 1'b0;
    base_qam = CTRL_RESET[1:0];
    changes = 0;
    sliced = 0;
    race_busy = 1'b0;
    qam_by_run = 1'b0;
    stream_on = 1'b0;
    raced_strict = 0;
    raced_loose = 0;
    junk_idle = 1'b1;
    compare_values = 1'b1;
    hold_armed = 1'b0;
    received = 0;
    checked = 0;
    symbol_limit = 0;
    last_valid_cycle = -1;
    last_output = '0;
    rst_n_seen = 1'b0;
    released_time = 0.0;
    polling = 1'b0;
    polls = 0;
    pattern = STEADY;
    case_name = "none";
    case_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    power_up();
    case (test_name)
      "power_up": run_power_up();
      "workload": run_workload();
      "gaps": run_gaps();
      "stalls": run_stalls();
      "orders": run_case("orders", STEADY);
      "blind_dd": run_blind();
      "freeze_step": run_case("freeze_step", STEADY);
      "regs": run_regs();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "overflow": run_overflow();
      "fullscale": run_case("fullscale", STEADY);
      "races": run_races();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // sign-off allows twelve runs, so a run may take the power-up test after its own
    if ($value$plusargs("then=%s", test_name))
      case (test_name)
        "power_up": run_power_up();
        default: fatal($sformatf("unknown test %s after the first", test_name));
      endcase
    finish_run();
  end

endmodule
