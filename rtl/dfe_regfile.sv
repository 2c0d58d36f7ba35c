module dfe_regfile (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        slot_last,
  output logic [1:0]  core_qam,
  output logic        core_freeze,
  output logic        core_blind,
  output logic [3:0]  core_mu_ffe,
  output logic [3:0]  core_mu_fbe,
  output logic [15:0] core_thresh,
  output logic        core_settings_loaded,
  input  logic        status_dd,
  input  logic        status_overflow,
  input  logic        status_init_done,
  input  logic [15:0] status_power,
  output logic        core_overflow_clear
);

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_STEP = 4'h1;
  localparam logic [3:0] ADDR_THRESH = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h8;
  localparam logic [3:0] ADDR_POWER = 4'h9;

  // register reset values
  localparam logic [1:0] QAM_RESET = 2'd0;
  localparam logic FREEZE_RESET = 1'b0;
  localparam logic BLIND_RESET = 1'b0;
  localparam logic [3:0] MU_FFE_RESET = 4'd2;
  localparam logic [3:0] MU_FBE_RESET = 4'd2;
  localparam logic [15:0] THRESH_RESET = 16'h0300;

  logic        cfg_rst_sync_n;
  logic        cfg_run;
  logic        take_req;
  logic        take_ack_sync;
  logic        core_quiet_sync;
  logic        reload_req_sync;
  logic        reload_grant;
  logic        load_pending;
  logic        reload_done;
  logic        take_for_port;

  logic        held_clear;
  logic        port_request;
  logic        core_access;
  logic        local_access;
  logic        handshake_idle;
  logic        start_load;
  logic        start_access;
  logic        take_done;
  logic        take_abort;
  logic        port_done;

  logic [1:0]  held_qam;
  logic        held_freeze;
  logic        held_blind;
  logic [3:0]  held_mu_ffe;
  logic [3:0]  held_mu_fbe;
  logic [15:0] held_thresh;
  logic        held_overflow_clear;
  logic        write_ctrl;
  logic        write_step;
  logic        write_thresh;
  logic        held_change;

  logic [15:0] local_rdata;
  logic [15:0] snapshot_rdata;

  logic        take_req_sync;
  logic        cfg_run_sync;
  logic        reload_grant_sync;
  logic        take;
  logic        reload;
  logic        take_ack;
  logic        core_quiet;
  logic        reload_req;
  logic [26:0] core_settings;
  logic [26:0] core_settings_next;
  logic        snapshot_dd;
  logic        snapshot_overflow;
  logic        snapshot_init_done;
  logic [15:0] snapshot_power;

  // configuration reset
  dfe_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // core to configuration crossings
  dfe_sync u_take_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (take_ack),
    .q     (take_ack_sync)
  );

  dfe_sync u_core_quiet_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (core_quiet),
    .q     (core_quiet_sync)
  );

  dfe_sync u_reload_req_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (reload_req),
    .q     (reload_req_sync)
  );

  // configuration reset sequence
  // the held values have no asynchronous reset. They are cleared only after the core has
  // reported through its own synchronizer that it takes nothing more, so a take never sees
  // a half-cleared value.
  assign held_clear = !cfg_run && core_quiet_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      cfg_run <= 1'b0;
    end else if (core_quiet_sync) begin
      cfg_run <= 1'b1;
    end
  end

  // request decode
  assign port_request = cfg_run && reg_req && !reg_ack;

  always_comb begin
    if (reg_we) begin
      core_access = reg_addr == ADDR_CTRL || reg_addr == ADDR_STEP || reg_addr == ADDR_THRESH || reg_addr == ADDR_STATUS;
    end else begin
      core_access = reg_addr == ADDR_STATUS || reg_addr == ADDR_POWER;
    end
  end

  assign local_access = port_request && !core_access;

  // take handshake, configuration end
  assign handshake_idle = cfg_run && !take_req && !take_ack_sync && !reload_req_sync && !reload_grant;
  assign start_load = handshake_idle && load_pending;
  assign start_access = handshake_idle && !load_pending && port_request && core_access;
  assign take_done = take_req && take_ack_sync && !reload_req_sync;
  assign take_abort = take_req && reload_req_sync;
  assign port_done = take_done && take_for_port;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      take_req <= 1'b0;
      take_for_port <= 1'b0;
    end else if (start_load || start_access) begin
      take_req <= 1'b1;
      take_for_port <= start_access;
    end else if (take_done || take_abort) begin
      take_req <= 1'b0;
    end
  end

  // reload after a core reset
  // reload_req stays set from the core reset until the core has loaded, so a reset of any
  // length is seen here. The held values and the take handshake stay still while
  // reload_grant is high.
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      reload_grant <= 1'b0;
    end else begin
      reload_grant <= reload_req_sync;
    end
  end

  // load after a configuration reset
  // a reload seen here came after the held values were cleared, so it carries the reset
  // values and stands for the load.
  assign reload_done = reload_grant && !reload_req_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      load_pending <= 1'b1;
    end else if ((take_done && !take_for_port) || reload_done) begin
      load_pending <= 1'b0;
    end
  end

  // held values
  assign write_ctrl = start_access && reg_we && reg_addr == ADDR_CTRL;
  assign write_step = start_access && reg_we && reg_addr == ADDR_STEP;
  assign write_thresh = start_access && reg_we && reg_addr == ADDR_THRESH;
  assign held_change = held_clear || start_load || start_access;

  always_ff @(posedge cfg_clk) begin
    if (held_clear) begin
      held_qam <= QAM_RESET;
      held_freeze <= FREEZE_RESET;
      held_blind <= BLIND_RESET;
      held_mu_ffe <= MU_FFE_RESET;
      held_mu_fbe <= MU_FBE_RESET;
      held_thresh <= THRESH_RESET;
      held_overflow_clear <= 1'b0;
    end else begin
      if (write_ctrl) begin
        held_qam <= reg_wdata[1:0];
        held_freeze <= reg_wdata[2];
        held_blind <= reg_wdata[3];
      end
      if (write_step) begin
        held_mu_ffe <= reg_wdata[3:0];
        held_mu_fbe <= reg_wdata[7:4];
      end
      if (write_thresh) begin
        held_thresh <= reg_wdata;
      end
      if (start_access) begin
        held_overflow_clear <= reg_we && reg_addr == ADDR_STATUS && reg_wdata[1];
      end
    end
  end

  // port response
  always_comb begin
    case (reg_addr)
      ADDR_CTRL: local_rdata = {12'd0, held_blind, held_freeze, held_qam};
      ADDR_STEP: local_rdata = {8'd0, held_mu_fbe, held_mu_ffe};
      ADDR_THRESH: local_rdata = held_thresh;
      default: local_rdata = 16'd0;
    endcase
  end

  assign snapshot_rdata = reg_addr == ADDR_POWER ? snapshot_power : {13'd0, snapshot_init_done, snapshot_overflow, snapshot_dd};

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= local_access || port_done;
      if (local_access && !reg_we) begin
        reg_rdata <= local_rdata;
      end else if (port_done && !reg_we) begin
        reg_rdata <= snapshot_rdata;
      end
    end
  end

  // configuration side checks
  always @(posedge cfg_clk) begin
    if (take_req || (reload_grant && cfg_run)) begin
      assert (!held_change) else $error("held value changed while the core may take it");
    end
    if (port_done) begin
      assert (!reload_req_sync && !reload_grant) else $error("core access acknowledged while the core is in reset");
    end
  end

  // configuration to core crossings
  dfe_sync u_take_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (take_req),
    .q     (take_req_sync)
  );

  dfe_sync u_cfg_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_run),
    .q     (cfg_run_sync)
  );

  dfe_sync u_reload_grant_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (reload_grant),
    .q     (reload_grant_sync)
  );

  // take handshake, core end
  // every take and reload loads all held values. A reload waits for take_req_sync to fall,
  // so a request from before the core reset is never taken late.
  assign take = slot_last && take_req_sync && cfg_run_sync && !reload_req && !take_ack;
  assign reload = slot_last && reload_grant_sync && cfg_run_sync && reload_req && !take_req_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_ack <= 1'b0;
      core_quiet <= 1'b1;
      reload_req <= 1'b1;
      core_overflow_clear <= 1'b0;
    end else begin
      take_ack <= take || (take_ack && take_req_sync);
      core_quiet <= !cfg_run_sync && !take_ack;
      if (reload) begin
        reload_req <= 1'b0;
      end
      core_overflow_clear <= take && held_overflow_clear;
    end
  end

  // the core runs on the reset values while the configuration side is in reset. Those are
  // the values that the held copy takes, and the reload follows once that side is out.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settings_loaded <= 1'b0;
    end else if (slot_last && (reload || !cfg_run_sync)) begin
      core_settings_loaded <= 1'b1;
    end
  end

  // core settings
  assign core_settings_next = take || reload ? {held_thresh, held_mu_fbe, held_mu_ffe, held_freeze, held_qam} : core_settings;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settings <= {THRESH_RESET, MU_FBE_RESET, MU_FFE_RESET, FREEZE_RESET, QAM_RESET};
    end else begin
      core_settings <= core_settings_next;
    end
  end

  // blind keeps a register of its own beside the other settings
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_blind <= BLIND_RESET;
    end else if (take || reload) begin
      core_blind <= held_blind;
    end
  end

  always @(posedge clk) begin
    if (!slot_last) begin
      assert (core_settings_next == core_settings) else $error("core settings changed inside a slot");
    end
  end

  assign core_qam = core_settings[1:0];
  assign core_freeze = core_settings[2];
  assign core_mu_ffe = core_settings[6:3];
  assign core_mu_fbe = core_settings[10:7];
  assign core_thresh = core_settings[26:11];

  // status snapshot
  // the snapshot has no reset, so a core reset can't clear it while the configuration side
  // captures it on an acknowledge from before that reset.
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot_dd <= status_dd;
      snapshot_overflow <= status_overflow;
      snapshot_init_done <= status_init_done;
      snapshot_power <= status_power;
    end
  end

endmodule
