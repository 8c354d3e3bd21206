`timescale 1ns/1ps

module rov_tb;

  import rov_ref_pkg::*;
  import rov_engine_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h018;
  localparam logic [31:0] ERROR_BITS = 32'h0007_3f3f;
  localparam logic [31:0] ERROR_NO_BANK_RELEASE = 32'h0002_0000;
  localparam logic [31:0] ERROR_NO_BANK_ENTRY = 32'h0004_0000;
  localparam int CLEARING_CYCLES = 128;

  real period_ns;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  bit finished = 0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  string test_name;
  int seed;

  logic [5:0] qin_valid = '0;
  logic [5:0] qin_ready;
  logic [287:0] qin_data = '0;
  logic [5:0] tkt_valid;
  logic [5:0] tkt_ready = '0;
  logic [191:0] tkt_data;
  logic [5:0] ent_valid = '0;
  logic [5:0] ent_ready;
  logic [239:0] ent_data = '0;
  logic [5:0] rel_valid = '0;
  logic [5:0] rel_ready;
  logic [191:0] rel_data = '0;
  logic [5:0] gnt_valid;
  logic [5:0] gnt_ready = '0;
  logic [71:0] gnt_data;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [27:0] scan_out;

  rov_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (28'd0),
    .scan_out   (scan_out),
    .qin_valid  (qin_valid),
    .qin_ready  (qin_ready),
    .qin_data   (qin_data),
    .tkt_valid  (tkt_valid),
    .tkt_ready  (tkt_ready),
    .tkt_data   (tkt_data),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .ent_data   (ent_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data),
    .gnt_valid  (gnt_valid),
    .gnt_ready  (gnt_ready),
    .gnt_data   (gnt_data),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  rov_cfg_driver u_cfg (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  rov_ref_model model;
  rov_engine engine [ENGINES];
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic int all_failures();
    return failures + model.failures + rule_failures + u_cfg.failures + regs_check_failures;
  endfunction

  // clocks and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    while (!finished) begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core && cycle > cycle_limit) begin
        $display("MISMATCH watchdog: test %s still running at cycle %0d", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    while (!finished)
      #2.5 clk_reg = ~clk_reg;
  end

  // reset state seen by the monitor
  bit core_reset_seen = 0;
  bit core_clearing = 0;
  longint core_reset_release = 0;
  longint core_reset_assert = 0;
  longint ready_rise_cycle = 0;
  int core_resets = 0;
  int reg_reset_hold = 0;
  int reg_reset_edges = 0;
  int all_ready_low = 0;
  longint long_low_end = -1;
  int long_low_count = 0;

  // measurement
  bit window_open = 0;
  realtime window_from_ns;
  realtime window_to_ns;
  longint window_pixels = 0;
  longint window_cycles = 0;
  int same_edge_contention = 0;
  int track_bank = -1;
  longint track_edges [$];

  // wait table of the bank under fill, counted from the entry port
  localparam int WAIT_ENTRIES = 32;
  localparam int SHARED_ENTRIES = WAIT_ENTRIES - ENGINES;

  int table_bank = -1;
  int table_held [ENGINES];
  int table_waiting [ENGINES];
  longint table_checked = 0;

  // ticket and grant offers
  bit tkt_shown [ENGINES];
  longint tkt_first [ENGINES];
  logic [31:0] tkt_last [ENGINES];
  longint tkt_ready_since [ENGINES];
  bit gnt_shown [ENGINES];
  longint gnt_first [ENGINES];
  logic [11:0] gnt_last [ENGINES];

  // edge times, for placing transfers against register-port edges
  realtime core_edge_ns = 0.0;
  realtime core_period_ns = 1.0;
  realtime release_taken_ns [ENGINES];
  realtime entry_taken_ns [ENGINES];
  realtime cfg_req_rise_ns = 0.0;
  longint cfg_req_cycle = -1;
  longint cfg_ack_cycle = -1;
  bit cfg_req_seen = 0;
  bit cfg_ack_seen = 0;

  realtime cfg_ack_rise_ns = 0.0;
  longint ready_fall_cycle = -1;
  realtime ready_fall_ns = 0.0;

  always @(posedge cfg_req)
    cfg_req_rise_ns = $realtime;

  always @(posedge cfg_ack)
    cfg_ack_rise_ns = $realtime;

  function automatic bit ready_any();
    return (qin_ready | ent_ready | rel_ready) != 0;
  endfunction

  // the acknowledge flop resets at the first edge after the asynchronous
  // assertion, so that edge still samples its old value. The power-on reset
  // has no falling edge, so the synchronizer itself waits for a clock edge
  // and the check starts with the first reset after power-on.
  bit reg_powered_up = 1'b0;

  always @(posedge rst_reg_n)
    reg_powered_up = 1'b1;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_powered_up && reg_reset_edges > 0 && cfg_ack === 1'b1)
        fail("cfg_ack high during a register-port reset");
      reg_reset_edges++;
      reg_reset_hold = 2;
    end else begin
      if (reg_powered_up && reg_reset_hold > 0 && reg_reset_edges > 0 && cfg_ack === 1'b1)
        fail("cfg_ack high in the cycle after a register-port reset");
      if (reg_reset_hold > 0)
        reg_reset_hold--;
      else
        reg_reset_edges = 0;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    if (cfg_req === 1'b1 && !cfg_req_seen)
      cfg_req_cycle = cycle;
    cfg_req_seen = cfg_req === 1'b1;
    if (cfg_ack === 1'b1 && !cfg_ack_seen)
      cfg_ack_cycle = cycle;
    cfg_ack_seen = cfg_ack === 1'b1;

    // a broken run stops early, so that mutants cost little time
    if (all_failures() >= 10) begin
      $display("test %s stopped after %0d failures", test_name, all_failures());
      $display("BENCH FAIL");
      $finish;
    end

    // control outputs are known once a reset has acted
    if (core_reset_seen && rst_core_n && $isunknown({qin_ready, tkt_valid, ent_ready, rel_ready, gnt_valid, cfg_ack}))
      fail("a control output is unknown after reset");

    if (!rst_core_n) begin
      if (core_reset_seen && cycle > core_reset_assert + 1 && ready_any())
        fail("a ready is high while the core is in reset");
    end else if (core_clearing) begin
      if (ready_any()) begin
        core_clearing = 0;
        ready_rise_cycle = cycle;
        if (cycle - core_reset_release < CLEARING_CYCLES)
          fail($sformatf("ready rose %0d cycles after the core reset, before the clearing", cycle - core_reset_release));
      end
      if ((tkt_valid | gnt_valid) != 0)
        fail("ticket or grant offered during the core reset clearing");
    end

    if (qin_ready == 0 && ent_ready == 0 && rel_ready == 0) begin
      if (all_ready_low == 0) begin
        ready_fall_cycle = cycle;
        ready_fall_ns = $realtime;
      end
      all_ready_low++;
    end else begin
      if (all_ready_low >= 100 && rst_core_n && !core_clearing) begin
        long_low_end = cycle;
        long_low_count++;
      end
      all_ready_low = 0;
    end

    if (rst_core_n && !core_clearing) begin
      int edge_count [BANKS];

      // an engine with a free entry in the bank under fill is never held back
      if (table_bank >= 0) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (ent_valid[e] && table_room(e)) begin
            table_checked++;
            if (!ent_ready[e])
              fail($sformatf("engine %0d entry request not taken while bank %0d has a free wait-table entry for it (held %0d %0d %0d %0d %0d %0d)",
                             e, table_bank, table_held[0], table_held[1], table_held[2], table_held[3], table_held[4], table_held[5]));
          end
        end
      end

      for (int b = 0; b < BANKS; b++)
        edge_count[b] = 0;
      for (int e = 0; e < ENGINES; e++) begin
        logic [47:0] quad;
        logic [31:0] ticket;
        logic [11:0] grant;
        quad = qin_data[e*48 +: 48];
        ticket = tkt_data[e*32 +: 32];
        grant = gnt_data[e*12 +: 12];

        if (qin_valid[e] && qin_ready[e]) begin
          rov_quad_record record;
          record = model.accept_quad(e, quad, cycle);
          edge_count[record.bank]++;
          if (window_open)
            window_pixels += $countones(quad[8:5]);
          if (record.bank == track_bank)
            track_edges.push_back(cycle);
        end

        if (tkt_valid[e]) begin
          if (!tkt_shown[e]) begin
            tkt_shown[e] = 1;
            tkt_first[e] = cycle;
            tkt_last[e] = ticket;
          end else if (ticket !== tkt_last[e]) begin
            fail($sformatf("engine %0d ticket data changed while offered", e));
          end
          if (tkt_ready[e]) begin
            model.accept_ticket(e, ticket, tkt_first[e] - 1, cycle, tkt_ready_since[e]);
            tkt_shown[e] = 0;
          end
        end
        if (!tkt_ready[e])
          tkt_ready_since[e] = cycle + 1;

        if (ent_valid[e] && ent_ready[e]) begin
          if (table_bank >= 0)
            table_entry(e, ent_data[e*40 +: 40]);
          model.accept_entry(e, ent_data[e*40 +: 40], cycle);
          entry_taken_ns[e] = $realtime;
        end

        if (rel_valid[e] && rel_ready[e]) begin
          model.accept_release(e, rel_data[e*32 +: 32], cycle);
          release_taken_ns[e] = $realtime;
        end

        if (gnt_valid[e]) begin
          if (!gnt_shown[e]) begin
            gnt_shown[e] = 1;
            gnt_first[e] = cycle;
            gnt_last[e] = grant;
          end else if (grant !== gnt_last[e]) begin
            fail($sformatf("engine %0d grant data changed while offered", e));
          end
          if (gnt_ready[e]) begin
            if (table_bank >= 0)
              table_grant(e, grant);
            model.accept_grant(e, grant, cycle);
            gnt_shown[e] = 0;
          end
        end

        engine[e].sample(cycle, qin_ready[e], tkt_valid[e], ticket, ent_ready[e], rel_ready[e], gnt_valid[e], grant);
      end
      for (int b = 0; b < BANKS; b++)
        if (edge_count[b] > 1)
          same_edge_contention++;
      if (window_open)
        window_cycles++;
    end

    for (int e = 0; e < ENGINES; e++) begin
      engine[e].drive(cycle);
      qin_valid[e] <= engine[e].qin_valid;
      qin_data[e*48 +: 48] <= engine[e].qin_data;
      ent_valid[e] <= engine[e].ent_valid;
      ent_data[e*40 +: 40] <= engine[e].ent_data;
      rel_valid[e] <= engine[e].rel_valid;
      rel_data[e*32 +: 32] <= engine[e].rel_data;
      tkt_ready[e] <= engine[e].tkt_ready;
      gnt_ready[e] <= engine[e].gnt_ready;
    end
  end

  // helpers

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_cfg.read(address, data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    u_cfg.write(address, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  function automatic void tile_for(int e, int b, int h, int k, output int x, output int y);
    int found;
    found = 0;
    for (int yy = 0; yy < 4096; yy++) begin
      for (int xx = 64 * e; xx < 64 * e + 64; xx++) begin
        if ((xx + yy) % 6 == b && (xx + 17 * yy) % 21 == h) begin
          if (found == k) begin
            x = xx;
            y = yy;
            return;
          end
          found++;
        end
      end
    end
    $display("MISMATCH no tile for engine %0d bank %0d hash %0d", e, b, h);
  endfunction

  task automatic apply_core_reset_start();
    rst_core_n = 1'b0;
    core_reset_seen = 1;
    core_clearing = 1;
    core_reset_assert = cycle;
    core_resets++;
    qin_valid = '0;
    ent_valid = '0;
    rel_valid = '0;
    tkt_ready = '0;
    gnt_ready = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].flush();
      tkt_shown[e] = 0;
      gnt_shown[e] = 0;
    end
    model.core_reset();
  endtask

  task automatic apply_core_reset_end();
    rst_core_n = 1'b1;
    core_reset_release = cycle;
  endtask

  task automatic wait_core_ready(int limit);
    int guard;
    guard = 0;
    while (core_clearing || qin_ready != 6'h3f) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail("ready does not rise after the core reset");
        return;
      end
    end
  endtask

  function automatic bit engines_busy();
    for (int e = 0; e < ENGINES; e++)
      if (engine[e].busy())
        return 1;
    return 0;
  endfunction

  task automatic wait_idle(int limit);
    int guard;
    guard = 0;
    while (engines_busy() || !model.idle()) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("traffic does not drain within %0d cycles", limit));
        for (int e = 0; e < ENGINES; e++)
          $display("  engine %0d waves %0d quads queued %0d entries queued %0d releases queued %0d pending tickets %0d",
                   e, engine[e].waves.size(), engine[e].quad_queue.size(), engine[e].entry_queue.size(),
                   engine[e].release_queue.size(), model.pending_count[e]);
        return;
      end
    end
  endtask

  task automatic wait_granted(rov_wave wave, int limit);
    int guard;
    guard = 0;
    while (!wave.granted) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("engine wave %0d not granted within %0d cycles", wave.serial, limit));
        return;
      end
    end
  endtask

  task automatic wait_tickets(rov_wave wave, int limit);
    int guard;
    guard = 0;
    while (wave.tickets_back != 8) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("wave %0d has %0d of 8 tickets after %0d cycles", wave.serial, wave.tickets_back, limit));
        return;
      end
    end
  endtask

  task automatic add_wave(int e, int x [8], int y [8], int pos [8], int cov [8], longint earliest, output rov_wave wave);
    wave = engine[e].add_wave(x, y, pos, cov, earliest, cycle);
    while (wave == null) begin
      @(posedge clk_core);
      wave = engine[e].add_wave(x, y, pos, cov, earliest, cycle);
    end
  endtask

  // a wave's free places go to banks other than the one under test
  int filler_salt [ENGINES];

  function automatic void fill_wave(int e, int avoid_bank, bit [7:0] taken, ref int x [8], ref int y [8], ref int pos [8], ref int cov [8]);
    int salt;
    int used;
    salt = filler_salt[e]++;
    used = 0;
    for (int i = 0; i < 8; i++) begin
      if (!taken[i]) begin
        int b;
        b = (avoid_bank + 1 + used % 5) % 6;
        tile_for(e, b, 16 + salt % 4, 0, x[i], y[i]);
        pos[i] = (salt + 8 * (used / 5)) % 16;
        cov[i] = 15;
        used++;
      end
    end
  endfunction

  // queued quads of one engine go at fixed spacing from a start cycle
  function automatic void space_quads(rov_engine target, longint at, int spacing);
    foreach (target.quad_queue[i])
      target.quad_queue[i].earliest = at + spacing * i;
  endfunction

  // one engine's steady stream into one bank, quadrants drawn at random so
  // that its entries and releases seldom want one lane
  function automatic void stream_wave(int e, int b, int w, ref int x [8], ref int y [8], ref int pos [8], ref int cov [8]);
    for (int i = 0; i < 8; i++) begin
      tile_for(e, b, 8 * (w % 2) + i, 0, x[i], y[i]);
      pos[i] = $urandom_range(15);
      cov[i] = 15;
    end
  endfunction

  // random traffic

  task automatic random_wave(int e, int conflict_banks, longint earliest, output rov_wave wave);
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    for (int i = 0; i < 8; i++) begin
      bit ok;
      ok = 0;
      while (!ok) begin
        int b;
        int k;
        b = $urandom_range(5);
        k = (b < conflict_banks) ? $urandom_range(1) : 0;
        tile_for(e, b, b + 6 * $urandom_range(1), k, x[i], y[i]);
        pos[i] = $urandom_range(15);
        cov[i] = ($urandom_range(1) == 1) ? 15 : $urandom_range(15, 1);
        ok = 1;
        for (int j = 0; j < i; j++) begin
          if (bank_of(x[j], y[j]) == bank_of(x[i], y[i]) && slot_of(e, x[j], y[j]) == slot_of(e, x[i], y[i]) &&
              (x[j] != x[i] || y[j] != y[i]))
            ok = 0;
          if (x[j] == x[i] && y[j] == y[i] && pos[j] == pos[i])
            ok = 0;
        end
      end
    end
    add_wave(e, x, y, pos, cov, earliest, wave);
  endtask

  task automatic random_traffic(int span, int conflict_banks, int max_waves);
    longint stop;
    stop = cycle + span;
    while (cycle < stop) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine[e].quad_queue.size() < 8 && engine[e].waves.size() < max_waves && engine[e].free_wave_slots() > 2) begin
          rov_wave wave;
          random_wave(e, conflict_banks, cycle + $urandom_range(6), wave);
        end
      end
      @(posedge clk_core);
    end
  endtask

  task automatic set_random_behaviour(int gap, int ticket_stall, int grant_stall, int jitter);
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].gap_percent = gap;
      engine[e].ticket_stall_percent = ticket_stall;
      engine[e].grant_stall_percent = grant_stall;
      engine[e].release_jitter = jitter;
    end
  endtask

  // wait-table count of the bank under fill
  // A request is counted from the edge at which the port takes it, and a
  // passing one until its wave's grant leaves the port, so the count is never
  // below the bank's own. Each engine's first request is counted in its
  // reserved entry, which is exact while no engine frees its reserved entry
  // and keeps a shared one.
  function automatic bit table_room(int e);
    int shared;
    shared = 0;
    for (int k = 0; k < ENGINES; k++)
      if (table_held[k] > 1)
        shared += table_held[k] - 1;
    return table_held[e] == 0 || shared < SHARED_ENTRIES;
  endfunction

  function automatic void table_entry(int e, logic [39:0] data);
    int slot;
    int pos;
    bit waits;
    if (int'(data[33:31]) != table_bank)
      return;
    slot = int'(data[30:24]);
    pos = int'(data[23:20]);
    waits = 0;
    for (int j = 0; j < 4; j++)
      if (data[16 + j] && model.serve[table_bank][slot][counter_index(pos, j)] != int'(data[4*j +: 4]))
        waits = 1;
    table_held[e]++;
    if (waits)
      table_waiting[e]++;
  endfunction

  // no release is sent during a fill, so a wave granted then has passed
  // every request that it sent to the bank
  function automatic void table_grant(int e, logic [11:0] grant);
    for (int i = 0; i < engine[e].waves.size(); i++) begin
      rov_wave wave;
      wave = engine[e].waves[i];
      if (wave.slot == int'(grant[4:0]) && !wave.granted) begin
        for (int k = 0; k < 8; k++)
          if (wave.bank[k] == table_bank)
            table_held[e]--;
        return;
      end
    end
  endfunction

  // idle banks, core ready and the expected error bits
  bit expect_bist_refused = 0;

  function automatic logic [31:0] expected_error();
    return {13'd0, model.expect_no_bank_entry, model.expect_no_bank_release, expect_bist_refused, 2'd0,
            model.expect_entry_error, 2'd0, model.expect_release_error};
  endfunction

  function automatic void forget_error(logic [31:0] bits);
    model.expect_release_error &= ~bits[5:0];
    model.expect_entry_error &= ~bits[13:8];
    if (bits[16])
      expect_bist_refused = 0;
    if (bits[17])
      model.expect_no_bank_release = 0;
    if (bits[18])
      model.expect_no_bank_entry = 0;
  endfunction

  task automatic clear_error(logic [31:0] bits);
    reg_write(ADDR_ERROR, bits);
    forget_error(bits);
  endtask

  task automatic check_idle_and_errors(string what);
    wait_idle(20000);
    cycles(20);
    expect_reg(ADDR_STATUS, 32'h0000_013f, 32'h0000_013f, {what, " status"});
    expect_reg(ADDR_ERROR, ERROR_BITS, expected_error(), {what, " error bits"});
    clear_error(ERROR_BITS);
    expect_reg(ADDR_ERROR, ERROR_BITS, 32'h0, {what, " error bits after clearing"});
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_seen = 1;
    core_clearing = 1;
    cycles(8);
    rst_reg_n = 1'b1;
    apply_core_reset_end();
    wait_core_ready(2000);
  endtask

  // workload: every bank acquires, enters and releases on every clock

  localparam int WORKLOAD_WAVES = 330;

  function automatic void workload_quad(int e, int n, output int x, output int y, output int pos);
    int b;
    b = (e + n) % 6;
    if (n < 48) begin
      int r;
      r = (n % 24) / 6;
      tile_for(e, b, 20, 0, x, y);
      pos = 4 * r + r;
    end else begin
      int index;
      index = ((n - 48) % 96) / 6;
      tile_for(e, b, index / 4, 0, x, y);
      pos = 4 * (index % 4) + index / 4;
    end
  endfunction

  task automatic test_workload();
    int next_wave [ENGINES];
    rov_wave held [ENGINES][3];
    longint start;
    longint window_start;
    longint window_end;
    bit done;

    for (int e = 0; e < ENGINES; e++) begin
      engine[e].slotted = 1;
      engine[e].release_delay = 0;
      next_wave[e] = 0;
    end

    // all engines start on one phase of the bank rotation
    while (cycle % 6 != 5)
      @(posedge clk_core);
    start = cycle;
    window_start = start + 400;
    window_end = window_start + 2000;

    done = 0;
    while (!done) begin
      done = 1;
      for (int e = 0; e < ENGINES; e++) begin
        if (next_wave[e] < WORKLOAD_WAVES) begin
          done = 0;
          if (engine[e].quad_queue.size() < 16 && engine[e].free_wave_slots() > 0) begin
            int x [8];
            int y [8];
            int pos [8];
            int cov [8];
            rov_wave wave;
            for (int i = 0; i < 8; i++) begin
              workload_quad(e, 8 * next_wave[e] + i, x[i], y[i], pos[i]);
              cov[i] = 15;
            end
            wave = engine[e].add_wave(x, y, pos, cov, cycle, cycle);
            if (next_wave[e] < 3) begin
              wave.hold = 8'hff;
              held[e][next_wave[e]] = wave;
            end
            next_wave[e]++;
          end
        end
      end
      if (cycle == window_start) begin
        window_open = 1;
        window_from_ns = $realtime;
      end
      if (cycle == window_end) begin
        window_open = 0;
        window_to_ns = $realtime;
      end
      @(posedge clk_core);
    end
    while (cycle < window_end + 1)
      @(posedge clk_core);
    window_open = 0;

    // the held waves keep every wait table loaded until the end
    for (int e = 0; e < ENGINES; e++)
      for (int w = 0; w < 3; w++) begin
        if (!held[e][w].granted)
          fail($sformatf("engine %0d held wave %0d was never granted", e, w));
        engine[e].release_wave(held[e][w], cycle);
      end
    wait_idle(5000);

    $display("workload: %0d pixels in %0d cycles", window_pixels, window_cycles);
    $display("FIGURE pixels_per_clock %0.2f", real'(window_pixels) / real'(window_cycles));
    $display("FIGURE window_from_ns %0.3f", window_from_ns);
    $display("FIGURE window_to_ns %0.3f", window_to_ns);
    if (real'(window_pixels) / real'(window_cycles) < 24.0)
      fail("workload acquires fewer than 24 pixels per clock");
    for (int e = 0; e < ENGINES; e++)
      engine[e].slotted = 0;
  endtask

  // core reset in mid-traffic, accesses in the first cycle after clearing

  task automatic test_reset_core();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int release_x;
    int release_y;
    int entry_x;
    int entry_y;
    rov_wave first_wave;
    rov_wave wave;
    logic [31:0] status;

    for (int round = 0; round < 2; round++) begin
      set_random_behaviour(10, 5, 5, 20);
      random_traffic(500 + 37 * round, 3, 6);

      // assert between edges, in the middle of traffic
      #(period_ns * (0.3 + 0.4 * round));
      apply_core_reset_start();
      cycles(3 + round);
      set_random_behaviour(0, 0, 0, 0);

      // queued while the core clears, so each goes at the first ready edge
      for (int i = 0; i < 8; i++) begin
        tile_for(0, i % 6, 3, 0, x[i], y[i]);
        pos[i] = i / 6;
        cov[i] = 15;
      end
      first_wave = engine[0].add_wave(x, y, pos, cov, cycle, cycle);
      tile_for(1, 1, 1, 0, release_x, release_y);
      engine[1].raw_release(pack_release(15, 0, slot_of(1, release_x, release_y), 1), cycle);
      tile_for(2, 2, 2, 0, entry_x, entry_y);
      engine[2].raw_entry(pack_entry(16'h0, 15, 0, slot_of(2, entry_x, entry_y), 2, 0), cycle);

      #(period_ns * 0.45);
      apply_core_reset_end();
      fork
        reg_read(ADDR_STATUS, status);
        wait_core_ready(1000);
      join
      if (status[8] !== 1'b1)
        fail("a status read during the core reset did not wait for the clearing");
      cycles(2);
      if (first_wave.first_accepted != ready_rise_cycle)
        fail($sformatf("first quad after the core reset accepted at %0d, ready rose at %0d", first_wave.first_accepted, ready_rise_cycle));
      if (engine[1].last_release_cycle != ready_rise_cycle)
        fail($sformatf("release after the core reset taken at %0d, ready rose at %0d", engine[1].last_release_cycle, ready_rise_cycle));
      wait_idle(3000);
      cycles(30);
      if (!model.expect_release_error[1] || !model.expect_entry_error[2])
        fail("the release and entry after the core reset did not name empty slots");
      check_idle_and_errors("after core reset");

      // the slot of the dropped release works normally
      for (int i = 0; i < 8; i++) begin
        tile_for(1, (i + 1) % 6, 1, 0, x[i], y[i]);
        pos[i] = i / 6;
        cov[i] = 15;
      end
      add_wave(1, x, y, pos, cov, cycle, wave);
      wait_granted(wave, 500);
      wait_idle(2000);
    end
  endtask

  // register-port reset alone, with a pending access and core traffic running

  task automatic test_reset_reg();
    logic [31:0] data;
    set_random_behaviour(10, 5, 5, 20);
    fork
      random_traffic(1600, 2, 6);
      begin
        expect_reg(ADDR_ID, 32'hffff_ffff, 32'h524f_5601, "id");

        // reset while the request waits for its acknowledge
        u_cfg.begin_access(1'b0, ADDR_STATUS, 32'h0);
        #1.3;
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #1.1;
        rst_reg_n = 1'b1;
        expect_reg(ADDR_ID, 32'hffff_ffff, 32'h524f_5601, "first read after register reset");

        // reset while the acknowledge is high
        u_cfg.begin_access(1'b1, ADDR_ERROR, 32'h0);
        while (cfg_ack !== 1'b1)
          @(posedge clk_reg);
        #0.7;
        rst_reg_n = 1'b0;
        @(posedge clk_reg);
        #2.0;
        rst_reg_n = 1'b1;
        expect_reg(ADDR_ID, 32'hffff_ffff, 32'h524f_5601, "read after reset during acknowledge");

        // reset during a write of the error register, then a read of it
        u_cfg.begin_access(1'b1, ADDR_ERROR, ERROR_BITS);
        #0.4;
        rst_reg_n = 1'b0;
        repeat (2) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        expect_reg(ADDR_ERROR, ERROR_BITS, 32'h0, "error register after abandoned write");
        for (int i = 0; i < 20; i++)
          expect_reg(ADDR_ID, 32'hffff_ffff, 32'h524f_5601, "repeated id read");
      end
    join
    set_random_behaviour(0, 0, 0, 0);
  endtask

  // memory BIST through the register port

  task automatic run_bist(output bit passed, output bit refused, output logic [53:0] fail_map);
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] low;
    logic [31:0] high;
    int guard;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    repeat (20) @(posedge clk_reg);
    guard = 0;
    refused = 0;
    passed = 0;
    fail_map = '0;
    forever begin
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERROR, error);
      if (error[16]) begin
        refused = 1;
        break;
      end
      if (status[10] && !status[9] && status[8])
        break;
      guard++;
      if (guard > 2000) begin
        fail("BIST neither finishes nor is refused");
        return;
      end
    end
    if (!refused) begin
      passed = status[11];
      reg_read(ADDR_BIST_FAIL_LO, low);
      reg_read(ADDR_BIST_FAIL_HI, high);
      fail_map = {high[21:0], low};
      if (high[31:22] != 0)
        fail("BIST_FAIL_HI reserved bits set");
    end
  endtask

  // March C- reads and writes each of the 128 rows five times, and the
  // clearing after it writes every counter row once more
  task automatic check_bist_operations();
    int macros;
    int expected_writes;
    macros = 0;
    foreach (rov_macro_fault::counter_macro[name]) begin
      macros++;
      expected_writes = rov_macro_fault::counter_macro[name] ? 6 * 128 : 5 * 128;
      if (!rov_macro_fault::reads.exists(name) || rov_macro_fault::reads[name] != 5 * 128)
        fail($sformatf("BIST read %s %0d times, not %0d", name,
          rov_macro_fault::reads.exists(name) ? rov_macro_fault::reads[name] : 0, 5 * 128));
      if (!rov_macro_fault::writes.exists(name) || rov_macro_fault::writes[name] != expected_writes)
        fail($sformatf("BIST wrote %s %0d times, not %0d", name,
          rov_macro_fault::writes.exists(name) ? rov_macro_fault::writes[name] : 0, expected_writes));
    end
    if (macros != 54)
      fail($sformatf("BIST reached %0d macros, not 54", macros));
  endtask

  task automatic simple_wave(int e, int b, int h, int k, int first_pos, longint earliest, output rov_wave wave);
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    for (int i = 0; i < 8; i++) begin
      tile_for(e, (b + i) % 6, h, k, x[i], y[i]);
      pos[i] = (first_pos + i / 6) % 16;
      cov[i] = 15;
    end
    add_wave(e, x, y, pos, cov, earliest, wave);
  endtask

  // each try uses its own slot and pixels, so the ticket is zero whether
  // BIST cleared the counters before the quad or not
  task automatic bist_around_quad(int offset, int iteration, output bit refused);
    bit passed;
    logic [53:0] fail_map;
    rov_wave wave;
    fork
      run_bist(passed, refused, fail_map);
      begin
        @(posedge cfg_req);
        @(posedge clk_core);
        cycles(offset + 2);
        simple_wave(4, iteration % 6, 10 + iteration % 11, 0, 2 * ((iteration / 11) % 8), cycle, wave);
      end
    join
    wait_idle(3000);
    if (refused) begin
      expect_bist_refused = 1;
      check_idle_and_errors("quad around a refused BIST start");
    end else begin
      if (!passed)
        fail($sformatf("BIST with a quad at offset %0d failed", offset));
      if (wave.first_accepted < long_low_end)
        fail($sformatf("BIST ran with a quad accepted at %0d before its end at %0d", wave.first_accepted, long_low_end));
      model.bist_clear(cycle);
    end
    $display("bist: quad %0d cycles after the request, BIST %s", offset, refused ? "refused" : "ran");
  endtask

  task automatic test_bist();
    bit passed;
    bit refused;
    logic [53:0] fail_map;
    rov_wave wave;
    rov_wave held;
    int first_ran;
    int iteration;

    // clean run, then traffic on a tile seen before
    iteration = 0;
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    wait_idle(2000);
    // the pipelines drain within the 56 cycles that a BIST start allows them
    cycles(56);
    rov_macro_fault::start_count();
    run_bist(passed, refused, fail_map);
    rov_macro_fault::counting = 1'b0;
    if (refused || !passed || fail_map != 0)
      fail($sformatf("clean BIST: refused %0d passed %0d fail map %h", refused, passed, fail_map));
    check_bist_operations();
    if (long_low_count == 0)
      fail("ready did not stay low while BIST ran");
    model.bist_clear(cycle);
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    wait_idle(2000);
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    wait_idle(2000);

    // a stuck bit in the serve macro of quadrant 1 in bank 2
    rov_macro_fault::stuck_path = "u_bank2.u_serve_counter1";
    rov_macro_fault::stuck_row = 37;
    rov_macro_fault::stuck_bit = 13;
    rov_macro_fault::stuck_value = 1'b1;
    run_bist(passed, refused, fail_map);
    if (refused || passed || fail_map != (54'd1 << 23))
      fail($sformatf("BIST with a fault in bank 2 serve macro 1: refused %0d passed %0d fail map %h", refused, passed, fail_map));
    rov_macro_fault::stuck_path = "u_bank5.u_tag";
    rov_macro_fault::stuck_row = 100;
    rov_macro_fault::stuck_bit = 60;
    rov_macro_fault::stuck_value = 1'b0;
    run_bist(passed, refused, fail_map);
    if (refused || passed || fail_map != (54'd1 << 53))
      fail($sformatf("BIST with a fault in the bank 5 tag array: refused %0d passed %0d fail map %h", refused, passed, fail_map));
    rov_macro_fault::stuck_path = "";
    run_bist(passed, refused, fail_map);
    if (refused || !passed || fail_map != 0)
      fail($sformatf("BIST after the fault is removed: refused %0d passed %0d fail map %h", refused, passed, fail_map));
    model.bist_clear(cycle);
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    wait_idle(2000);

    // refused while a granted wave holds its tickets
    simple_wave(3, 2, 9, 0, 4, cycle, held);
    held.hold = 8'hff;
    wait_granted(held, 1000);
    run_bist(passed, refused, fail_map);
    if (!refused)
      fail("BIST started while tickets were held");
    expect_bist_refused = 1;
    engine[3].release_wave(held, cycle);
    simple_wave(3, 2, 9, 0, 4, cycle, wave);
    check_idle_and_errors("after refused BIST");

    // a quad accepted around the start request: a coarse sweep finds the
    // first offset at which BIST runs, then every offset before it is tried
    first_ran = -1;
    for (int offset = -2; offset <= 60 && first_ran < 0; offset += 4) begin
      bist_around_quad(offset, iteration, refused);
      iteration++;
      if (!refused)
        first_ran = offset;
    end
    if (first_ran < 0)
      fail("BIST never ran with a quad sent up to 60 cycles after the request");
    for (int offset = first_ran - 7; offset <= first_ran + 2; offset++) begin
      if (offset != first_ran) begin
        bist_around_quad(offset, iteration, refused);
        iteration++;
      end
    end
  endtask

  // 15 outstanding quads on one slot

  task automatic test_stall();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int px;
    int py;
    rov_wave waves [20];
    rov_wave other;
    int accepted_before;
    int stalls_before;
    bit streaming;
    longint window_start;
    longint window_end;

    tile_for(0, 0, 5, 0, px, py);
    engine[0].release_delay = 3;

    // engine 1 streams into bank 0 the whole time
    streaming = 1;
    fork
      begin
        int w;
        w = 0;
        while (streaming) begin
          stream_wave(1, 0, w, x, y, pos, cov);
          add_wave(1, x, y, pos, cov, cycle, other);
          w++;
          while (engine[1].quad_queue.size() > 8 && streaming)
            @(posedge clk_core);
        end
      end
      begin
        cycles(20);
        for (int w = 0; w < 20; w++) begin
          x[0] = px;
          y[0] = py;
          pos[0] = 5;
          cov[0] = 15;
          for (int i = 1; i < 8; i++) begin
            tile_for(0, 1 + (i - 1) % 5, 8 + w % 4, 0, x[i], y[i]);
            pos[i] = (w + 8 * ((i - 1) / 5)) % 16;
            cov[i] = 15;
          end
          add_wave(0, x, y, pos, cov, cycle, waves[w]);
          if (w == 0)
            waves[w].hold = 8'h01;
        end
        wait_granted(waves[0], 2000);
        wait_tickets(waves[14], 2000);
        cycles(20);
        if (waves[15].ticket_cycle[0] >= 0)
          fail("the sixteenth quad of a slot returned a ticket while 15 were outstanding");
        window_start = cycle;
        accepted_before = engine[1].quads_accepted;
        stalls_before = engine[1].quad_stalls;
        cycles(150);
        window_end = cycle;
        if (waves[15].ticket_cycle[0] >= 0)
          fail("the sixteenth quad of a slot returned a ticket while 15 were outstanding");
        if (engine[1].quads_accepted - accepted_before < 150 - 6)
          fail($sformatf("engine 1 took %0d quads in 150 cycles while engine 0 was parked in its bank (ready low with valid in %0d)",
                         engine[1].quads_accepted - accepted_before, engine[1].quad_stalls - stalls_before));
        engine[0].release_quad(waves[0], 0, cycle);
        wait_tickets(waves[15], 500);
        if (waves[15].ticket_cycle[0] - waves[15].first_accepted < 200)
          fail("the parked quad's ticket was not late");
        streaming = 0;
      end
    join
    wait_idle(5000);
    stall_counts();
    stall_head_slot();
  endtask

  // every slot of one bank holds five or six outstanding quads, then drains
  task automatic stall_counts();
    rov_wave held [ENGINES][14];
    for (int k = 0; k < 14; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        int x [8];
        int y [8];
        int pos [8];
        int cov [8];
        for (int i = 0; i < 8; i++) begin
          tile_for(e, 3, (8 * k + i) % 21, 0, x[i], y[i]);
          pos[i] = k;
          cov[i] = 15;
        end
        add_wave(e, x, y, pos, cov, cycle, held[e][k]);
        held[e][k].hold = 8'hff;
      end
    end
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 14; k++)
        wait_granted(held[e][k], 3000);
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 14; k++)
        engine[e].release_wave(held[e][k], cycle);
    wait_idle(5000);
  endtask

  // another engine streams into the bank of a parked quad and must keep its rate
  task automatic stream_past(int e, int s, rov_wave parked, string what);
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave other;
    bit streaming;
    streaming = 1;
    fork
      begin
        int w;
        w = 0;
        while (streaming) begin
          stream_wave(s, e, w, x, y, pos, cov);
          add_wave(s, x, y, pos, cov, cycle, other);
          w++;
          while (engine[s].quad_queue.size() > 8 && streaming)
            @(posedge clk_core);
        end
      end
      begin
        int accepted_before;
        int stalls_before;
        cycles(60);
        accepted_before = engine[s].quads_accepted;
        stalls_before = engine[s].quad_stalls;
        cycles(150);
        if (parked.ticket_cycle[0] >= 0)
          fail($sformatf("engine %0d quad parked on its first slot in bank %0d (%s) returned its ticket", e, e, what));
        if (engine[s].quads_accepted - accepted_before < 150 - 6)
          fail($sformatf("engine %0d took %0d quads in 150 cycles while engine %0d was parked on its first slot in bank %0d, %s (ready low with valid in %0d)",
                         s, engine[s].quads_accepted - accepted_before, e, e, what, engine[s].quad_stalls - stalls_before));
        $display("stall: engine %0d parked on its first slot in bank %0d (%s), engine %0d took %0d quads in 150 cycles",
                 e, e, what, s, engine[s].quads_accepted - accepted_before);
        streaming = 0;
      end
    join
  endtask

  // a quad parked on the first slot of its engine retries only once that
  // slot's condition clears, whether it waits for its own tile's count or
  // for another tile to leave
  task automatic stall_head_slot();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave holder [15];
    rov_wave parked;

    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < 15; k++) begin
        tile_for(e, e, 0, 0, x[0], y[0]);
        pos[0] = k;
        cov[0] = 15;
        fill_wave(e, e, 8'h01, x, y, pos, cov);
        add_wave(e, x, y, pos, cov, cycle, holder[k]);
        holder[k].hold = 8'h01;
      end
      tile_for(e, e, 0, 0, x[0], y[0]);
      pos[0] = 15;
      fill_wave(e, e, 8'h01, x, y, pos, cov);
      add_wave(e, x, y, pos, cov, cycle, parked);
      wait_granted(holder[14], 1000);
      stream_past(e, (e + 1) % ENGINES, parked, "15 outstanding");
      for (int k = 0; k < 15; k++)
        engine[e].release_quad(holder[k], 0, cycle);
      wait_tickets(parked, 500);
      wait_idle(5000);

      tile_for(e, e, 0, 0, x[0], y[0]);
      pos[0] = 9;
      fill_wave(e, e, 8'h01, x, y, pos, cov);
      add_wave(e, x, y, pos, cov, cycle, holder[0]);
      holder[0].hold = 8'h01;
      wait_granted(holder[0], 1000);
      tile_for(e, e, 0, 1, x[0], y[0]);
      fill_wave(e, e, 8'h01, x, y, pos, cov);
      add_wave(e, x, y, pos, cov, cycle, parked);
      stream_past(e, (e + 2) % ENGINES, parked, "slot of another tile");
      engine[e].release_quad(holder[0], 0, cycle);
      wait_tickets(parked, 500);
      wait_idle(5000);
    end
  endtask

  // slot conflicts and parking

  task automatic test_park();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave holder;
    rov_wave second;
    rov_wave third;
    rov_wave stream;
    int ax;
    int ay;
    int bx;
    int by;
    int cx;
    int cy;
    bit streaming;
    bit stream_done;

    engine[0].release_delay = 2;
    stream_done = 0;

    // three-quad burst into a held slot, a release between the decisions
    streaming = 1;
    fork
      begin
        int w;
        w = 0;
        while (!stream_done) begin
          if (streaming) begin
            stream_wave(1, 3, w, x, y, pos, cov);
            add_wave(1, x, y, pos, cov, cycle, stream);
            w++;
            while (engine[1].quad_queue.size() > 8 && streaming)
              @(posedge clk_core);
          end else
            @(posedge clk_core);
        end
      end
      begin
        for (int offset = -2; offset <= 4; offset++) begin
          int h;
          longint burst;
          int accepted_before;
          int stalls_before;
          h = offset + 2;
          tile_for(0, 3, h, 0, ax, ay);
          tile_for(0, 3, h, 1, bx, by);
          tile_for(0, 3, h + 7, 0, cx, cy);

          x[0] = ax;
          y[0] = ay;
          pos[0] = 0;
          cov[0] = 15;
          fill_wave(0, 3, 8'h01, x, y, pos, cov);
          add_wave(0, x, y, pos, cov, cycle, holder);
          holder.hold = 8'h01;
          wait_granted(holder, 1000);
          cycles(10);

          burst = cycle + 2;
          x[7] = bx;
          y[7] = by;
          pos[7] = 0;
          cov[7] = 15;
          fill_wave(0, 3, 8'h80, x, y, pos, cov);
          add_wave(0, x, y, pos, cov, burst, second);
          x[0] = bx;
          y[0] = by;
          pos[0] = 0;
          cov[0] = 15;
          x[1] = cx;
          y[1] = cy;
          pos[1] = 0;
          cov[1] = 15;
          fill_wave(0, 3, 8'h03, x, y, pos, cov);
          add_wave(0, x, y, pos, cov, burst, third);
          engine[0].release_quad(holder, 0, burst + 7 + offset);
          wait_tickets(third, 2000);
          accepted_before = engine[1].quads_accepted;
          stalls_before = engine[1].quad_stalls;
          cycles(60);
          if (engine[1].quads_accepted - accepted_before < 60 - 4)
            fail($sformatf("offset %0d: engine 1 took %0d quads in 60 cycles into bank 3 (ready low with valid in %0d)",
                           offset, engine[1].quads_accepted - accepted_before, engine[1].quad_stalls - stalls_before));
          if (second.last_accepted != second.first_accepted + 7 || third.first_accepted != second.last_accepted + 1)
            fail($sformatf("the burst at offset %0d was not sent on consecutive cycles", offset));
          wait_granted(third, 2000);
          $display("park: release offset %0d, burst ticket latencies %0d %0d %0d", offset,
                   second.ticket_cycle[7] - second.last_accepted, third.ticket_cycle[0] - third.first_accepted,
                   third.ticket_cycle[1] - third.first_accepted - 1);
          cycles(40);

          // the stream's own slots fill to 15 over time, since releases lose
          // half the cycles in which they meet an entry on one lane
          streaming = 0;
          while (engine[1].busy())
            @(posedge clk_core);
          streaming = 1;
        end
        streaming = 0;
        stream_done = 1;
      end
    join
    wait_idle(3000);

    // the holder's last release at every offset around a lookup on its slot
    for (int offset = -6; offset <= 6; offset++) begin
      longint lookup;
      int h;
      h = offset + 6;
      tile_for(0, 1, h, 0, ax, ay);
      tile_for(0, 1, h, 1, bx, by);
      x[0] = ax;
      y[0] = ay;
      pos[0] = 3;
      cov[0] = 15;
      fill_wave(0, 1, 8'h01, x, y, pos, cov);
      add_wave(0, x, y, pos, cov, cycle, holder);
      holder.hold = 8'h01;
      wait_granted(holder, 1000);
      cycles(20);
      lookup = cycle + 10;
      x[0] = bx;
      y[0] = by;
      pos[0] = 3;
      cov[0] = 15;
      fill_wave(0, 1, 8'h01, x, y, pos, cov);
      add_wave(0, x, y, pos, cov, lookup, second);
      engine[0].release_quad(holder, 0, lookup + offset);
      wait_granted(second, 2000);
      if (second.first_accepted != lookup + 1 || holder.release_cycle[0] != lookup + 1 + offset)
        fail($sformatf("offset %0d: quad at %0d, release at %0d", offset, second.first_accepted, holder.release_cycle[0]));
      $display("park: holder release at %0d against lookup, ticket latency %0d", offset,
               second.ticket_cycle[0] - second.first_accepted);
      wait_idle(2000);
    end

    // two quads of one tile queued behind another tile's last quad
    tile_for(0, 4, 15, 0, ax, ay);
    tile_for(0, 4, 15, 1, bx, by);
    x[0] = ax;
    y[0] = ay;
    pos[0] = 6;
    cov[0] = 15;
    fill_wave(0, 4, 8'h01, x, y, pos, cov);
    add_wave(0, x, y, pos, cov, cycle, holder);
    holder.hold = 8'h01;
    wait_granted(holder, 1000);
    x[0] = bx;
    y[0] = by;
    pos[0] = 6;
    cov[0] = 15;
    x[1] = bx;
    y[1] = by;
    pos[1] = 7;
    cov[1] = 15;
    fill_wave(0, 4, 8'h03, x, y, pos, cov);
    add_wave(0, x, y, pos, cov, cycle, second);
    cycles(80);
    if (second.ticket_cycle[0] >= 0 || second.ticket_cycle[1] >= 0)
      fail("a quad behind another tile's outstanding quad returned its ticket");
    engine[0].release_quad(holder, 0, cycle);
    wait_tickets(second, 500);
    if (second.ticket_cycle[1] - second.ticket_cycle[0] > 3)
      fail($sformatf("the second queued quad of the new tile followed %0d cycles after the first",
                     second.ticket_cycle[1] - second.ticket_cycle[0]));
    wait_idle(2000);
  endtask

  // one engine fills a wait table while another's entries pass

  task automatic test_wait_full();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave blocker;
    rov_wave waiter [6];
    rov_wave passing [12];

    for (int i = 0; i < 8; i++) begin
      tile_for(0, 2, i / 2, 0, x[i], y[i]);
      pos[i] = i % 2;
      cov[i] = 15;
    end
    add_wave(0, x, y, pos, cov, cycle, blocker);
    blocker.hold = 8'hff;
    for (int w = 0; w < 6; w++)
      add_wave(0, x, y, pos, cov, cycle, waiter[w]);
    wait_granted(blocker, 1000);
    wait_tickets(waiter[5], 1000);
    cycles(100);
    if (engine[0].entry_wait < 40)
      fail($sformatf("engine 0's entries were not stopped by a full wait table (waiting %0d cycles)", engine[0].entry_wait));

    for (int w = 0; w < 12; w++) begin
      for (int i = 0; i < 8; i++) begin
        tile_for(1, 2, i, 0, x[i], y[i]);
        pos[i] = w % 16;
        cov[i] = 15;
      end
      add_wave(1, x, y, pos, cov, cycle, passing[w]);
      cycles(16);
    end
    for (int w = 0; w < 12; w++) begin
      wait_granted(passing[w], 500);
      if (passing[w].grant_cycle - passing[w].last_entry > 40)
        fail($sformatf("engine 1 wave %0d granted %0d cycles after its last entry while engine 0 filled the table",
                       w, passing[w].grant_cycle - passing[w].last_entry));
    end
    if (engine[0].entry_wait < 200)
      fail("engine 0's entries got in while its table share was full");
    $display("wait_full: engine 0 entry stalled %0d cycles, engine 1 longest entry wait %0d",
             engine[0].entry_wait, engine[1].entry_wait_max);

    engine[0].release_wave(blocker, cycle);
    wait_idle(5000);
    wait_full_wakes();
    test_wait_fill();
  endtask

  // a release satisfies up to four single-pixel entries, so several ready
  // entries of one wave wait for the waker at once, and each must be granted
  task automatic wait_full_wakes();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int place [3][8] = '{'{0, 0, 0, 0, 1, 1, 1, 1}, '{2, 2, 2, 2, 3, 3, 3, 3}, '{6, 4, 4, 4, 4, 5, 5, 5}};
    int pixel [3][8] = '{'{0, 1, 2, 3, 0, 1, 2, 3}, '{0, 1, 2, 3, 0, 1, 2, 3}, '{0, 0, 1, 2, 3, 0, 1, 2}};
    int order [8] = '{5, 4, 0, 1, 2, 3, 6, 7};
    int tile_x [8];
    int tile_y [8];
    int tile_pos [8];
    rov_wave blocker;
    rov_wave waiter [3];

    for (int i = 0; i < 8; i++) begin
      tile_for(0, 4, i, 0, tile_x[i], tile_y[i]);
      tile_pos[i] = 4 * (i % 4) + i / 4;
      x[i] = tile_x[i];
      y[i] = tile_y[i];
      pos[i] = tile_pos[i];
      cov[i] = 15;
    end
    add_wave(0, x, y, pos, cov, cycle, blocker);
    blocker.hold = 8'hff;
    wait_granted(blocker, 1000);

    // every waiter entry waits behind the held quads
    for (int w = 0; w < 3; w++) begin
      for (int i = 0; i < 8; i++) begin
        x[i] = tile_x[place[w][i]];
        y[i] = tile_y[place[w][i]];
        pos[i] = tile_pos[place[w][i]];
        cov[i] = 1 << pixel[w][i];
      end
      add_wave(0, x, y, pos, cov, cycle, waiter[w]);
    end
    wait_tickets(waiter[2], 1000);
    cycles(60);
    for (int i = 0; i < 8; i++) begin
      engine[0].release_quad(blocker, order[i], cycle);
      cycles(20);
    end
    for (int w = 0; w < 3; w++)
      wait_granted(waiter[w], 500);
    wait_idle(5000);
  endtask

  // every engine fills one bank's wait table behind its own held wave

  // quad i of an engine's held wave in the bank under fill
  function automatic void held_quad(int e, int b, int i, output int x, output int y, output int pos);
    tile_for(e, b, i, 0, x, y);
    pos = 4 * (i % 4) + i / 4;
  endfunction

  // passing quads in the other banks, each on a pixel of its own and five
  // requests apart in one bank
  function automatic void other_quad(int e, int b, int n, output int x, output int y, output int pos);
    tile_for(e, (b + 1 + n % 5) % 6, 20, 0, x, y);
    pos = n / 5;
  endfunction

  // a quad on a fresh slot of the bank under fill passes once it is taken
  function automatic void fresh_quad(int e, int b, int i, output int x, output int y, output int pos);
    tile_for(e, b, 8 + i, 0, x, y);
    pos = 4 * (i % 4) + 1;
  endfunction

  task automatic wait_entries(rov_wave wave, int limit);
    int guard;
    guard = 0;
    while (wave.entries_sent != 8) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("wave %0d sent %0d of 8 entry requests in %0d cycles", wave.serial, wave.entries_sent, limit));
        return;
      end
    end
  endtask

  task automatic wait_stopped(int e, int b);
    int guard;
    guard = 0;
    while (engine[e].entry_wait < 30) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("engine %0d entry requests to bank %0d never stop", e, b));
        return;
      end
    end
    if (table_room(e))
      fail($sformatf("engine %0d stopped at %0d requests with a free entry in bank %0d", e, table_held[e], b));
  endtask

  // Engine a takes its reserved entry and 25 shared ones, shows with a
  // passing probe that the last shared entry is free, and then takes it.
  // Each other engine in turn shows its reserved entry free and takes it, so
  // the sixth engine's request fills the table.
  task automatic wait_fill_bank(int b, int a, output int last_shared, output int reserved_worst, output int spare_least, output int spare_most);
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int others [ENGINES];
    rov_wave blocker [ENGINES];
    rov_wave probe [ENGINES];
    rov_wave spare [ENGINES];
    rov_wave wave;

    for (int i = 0; i < 8; i++)
      cov[i] = 15;
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 8; i++)
        held_quad(e, b, i, x[i], y[i], pos[i]);
      add_wave(e, x, y, pos, cov, cycle, blocker[e]);
      blocker[e].hold = 8'hff;
    end
    for (int e = 0; e < ENGINES; e++)
      wait_granted(blocker[e], 2000);

    for (int e = 0; e < ENGINES; e++) begin
      others[e] = 0;
      table_held[e] = 0;
      table_waiting[e] = 0;
      engine[e].entries_enabled = (e == a);
    end
    table_bank = b;

    // 26 waiting requests of engine a
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 8; i++) begin
        if (w < 3 || i < 2)
          held_quad(a, b, i, x[i], y[i], pos[i]);
        else
          other_quad(a, b, others[a]++, x[i], y[i], pos[i]);
      end
      add_wave(a, x, y, pos, cov, cycle, wave);
    end

    // per engine a passing probe, one more waiting request and eight spare ones
    // the probe's request to the bank comes last, so its grant time starts there
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 7; i++)
        other_quad(e, b, others[e]++, x[i], y[i], pos[i]);
      tile_for(e, b, 16, 0, x[7], y[7]);
      pos[7] = 0;
      add_wave(e, x, y, pos, cov, cycle, probe[e]);
      probe[e].hold = 8'hff;

      held_quad(e, b, e == a ? 2 : 0, x[0], y[0], pos[0]);
      for (int i = 1; i < 8; i++)
        other_quad(e, b, others[e]++, x[i], y[i], pos[i]);
      add_wave(e, x, y, pos, cov, cycle, wave);

      for (int i = 0; i < 8; i++)
        fresh_quad(e, b, i, x[i], y[i], pos[i]);
      add_wave(e, x, y, pos, cov, cycle, spare[e]);
    end

    // the last shared entry, then every reserved entry in turn
    reserved_worst = 0;
    for (int k = 0; k < ENGINES; k++) begin
      int e;
      int wait_cycles;
      string kind;
      e = (a + k) % ENGINES;
      kind = (k == 0) ? "last shared" : "reserved";
      engine[e].entries_enabled = 1;
      wait_entries(probe[e], 1000);
      cycles(40);
      wait_cycles = probe[e].granted ? int'(probe[e].grant_cycle - probe[e].last_entry) : 41;
      if (k == 0)
        last_shared = wait_cycles;
      else if (wait_cycles > reserved_worst)
        reserved_worst = wait_cycles;
      if (!probe[e].granted)
        fail($sformatf("engine %0d request for the %s entry of bank %0d not granted within 40 cycles",
                       e, kind, b));
      wait_stopped(e, b);
    end

    // full, so no spare request gets in
    cycles(40);
    spare_least = 8;
    spare_most = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (spare[e].entries_sent > 6 || spare[e].granted || ent_ready[e] !== 1'b0)
        fail($sformatf("engine %0d: %0d spare requests taken at the port with bank %0d full, granted %0d",
                       e, spare[e].entries_sent, b, spare[e].granted));
      if (spare[e].entries_sent < spare_least)
        spare_least = spare[e].entries_sent;
      if (spare[e].entries_sent > spare_most)
        spare_most = spare[e].entries_sent;
    end
    if (table_waiting[a] != WAIT_ENTRIES - ENGINES + 1)
      fail($sformatf("engine %0d has %0d waiting requests in bank %0d", a, table_waiting[a], b));
    for (int e = 0; e < ENGINES; e++)
      if (e != a && table_waiting[e] != 1)
        fail($sformatf("engine %0d has %0d waiting requests in bank %0d", e, table_waiting[e], b));

    table_bank = -1;
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].release_wave(blocker[e], cycle);
      engine[e].release_wave(probe[e], cycle);
    end
    wait_idle(5000);
  endtask

  task automatic test_wait_fill();
    for (int b = 0; b < BANKS; b++) begin
      int last_shared;
      int reserved_worst;
      int spare_least;
      int spare_most;
      longint checked_before;
      longint start;
      checked_before = table_checked;
      start = cycle;
      wait_fill_bank(b, b, last_shared, reserved_worst, spare_least, spare_most);
      $display("wait_fill: bank %0d filled to %0d entries, engine %0d to %0d, in %0d cycles", b,
               table_waiting[0] + table_waiting[1] + table_waiting[2] + table_waiting[3] + table_waiting[4] + table_waiting[5],
               b, table_waiting[b], cycle - start);
      $display("wait_fill: bank %0d probe grants %0d cycles after the request on the last shared entry, at most %0d on reserved entries",
               b, last_shared, reserved_worst);
      $display("wait_fill: bank %0d ready checked in %0d engine cycles with a free entry, %0d to %0d spare requests taken at the port when full",
               b, table_checked - checked_before, spare_least, spare_most);
    end
  endtask

  // release to grant, ticket latency under contention and parking

  task automatic test_latency();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int px;
    int py;
    rov_wave first;
    rov_wave second;
    rov_wave third;
    rov_wave waves [ENGINES][4];
    int worst;
    int exact_before;

    // release to grant, uncontended
    worst = 0;
    for (int round = 0; round < 8; round++) begin
      int b;
      int latency;
      b = round % 6;
      tile_for(0, b, 12, 0, px, py);
      x[0] = px;
      y[0] = py;
      pos[0] = 4 * (round % 4) + round / 4;
      cov[0] = 15;
      fill_wave(0, b, 8'h01, x, y, pos, cov);
      add_wave(0, x, y, pos, cov, cycle, first);
      first.hold = 8'h01;
      wait_granted(first, 1000);
      fill_wave(0, b, 8'h01, x, y, pos, cov);
      add_wave(0, x, y, pos, cov, cycle, second);
      wait_tickets(second, 1000);
      while (second.entries_sent != 8)
        @(posedge clk_core);
      cycles(40);
      if (second.granted)
        fail("a wave was granted before its last waiting quad's predecessor released");
      engine[0].release_quad(first, 0, cycle);
      wait_granted(second, 200);
      latency = int'(second.grant_cycle - 1 - first.release_cycle[0]);
      if (latency > 12)
        fail($sformatf("release to grant took %0d cycles in bank %0d", latency, b));
      if (latency > worst)
        worst = latency;
      wait_idle(1000);
    end
    $display("latency: release to grant at most %0d cycles", worst);

    // all six engines send to one bank in the same cycle
    exact_before = model.checked_exact;
    same_edge_contention = 0;
    for (int round = 0; round < 4; round++) begin
      longint at;
      at = cycle + 2;
      for (int e = 0; e < ENGINES; e++) begin
        for (int i = 0; i < 8; i++) begin
          tile_for(e, 4, i, 0, x[i], y[i]);
          pos[i] = round;
          cov[i] = 15;
        end
        add_wave(e, x, y, pos, cov, at, waves[e][round]);
      end
      // every engine offers its next quad to bank 4 in the same cycle
      for (int e = 0; e < ENGINES; e++)
        space_quads(engine[e], at, 10);
      cycles(90);
    end
    wait_idle(3000);
    if (model.checked_exact - exact_before < 6 * 32)
      fail($sformatf("only %0d of %0d contended tickets were checked at exact latency", model.checked_exact - exact_before, 6 * 32));
    $display("latency: %0d edges with two or more quads accepted for one bank", same_edge_contention);

    // a fully covered tile parks its sixteenth quad, other banks go on
    exact_before = model.checked_exact;
    for (int i = 0; i < 8; i++) begin
      tile_for(0, 2, 13, 0, x[i], y[i]);
      pos[i] = i;
      cov[i] = 15;
    end
    add_wave(0, x, y, pos, cov, cycle, first);
    first.hold = 8'hff;
    for (int i = 0; i < 8; i++)
      pos[i] = 8 + i;
    add_wave(0, x, y, pos, cov, cycle, second);
    fill_wave(0, 2, 8'h00, x, y, pos, cov);
    add_wave(0, x, y, pos, cov, cycle, third);
    wait_tickets(third, 500);
    cycles(30);
    if (second.ticket_cycle[7] >= 0)
      fail("the sixteenth quad of a tile returned a ticket with 15 outstanding");
    if (model.checked_exact - exact_before != 15 + 8)
      fail($sformatf("%0d tickets behind a parked quad checked exact, expected 23", model.checked_exact - exact_before));
    wait_granted(first, 500);
    engine[0].release_wave(first, cycle);
    wait_idle(2000);

    // two engines, waves over two banks on the same pixels
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 8; i++) begin
          tile_for(e, i % 2, 14, 0, x[i], y[i]);
          pos[i] = i / 2;
          cov[i] = 15;
        end
        add_wave(e, x, y, pos, cov, cycle + e, first);
      end
    end
    wait_idle(5000);
  endtask

  // two engines interleave new tiles on reused slots of one bank

  task automatic test_interleave();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave wave;
    longint start;

    for (int e = 2; e <= 3; e++) begin
      for (int i = 0; i < 8; i++) begin
        tile_for(e, 5, i, 0, x[i], y[i]);
        pos[i] = 0;
        cov[i] = 15;
      end
      add_wave(e, x, y, pos, cov, cycle, wave);
    end
    wait_idle(2000);
    cycles(30);

    for (int generation = 1; generation <= 3; generation++) begin
      int spacing;
      spacing = (generation == 3) ? 1 : 2;
      start = cycle + 4;
      track_edges.delete();
      track_bank = 5;
      for (int e = 2; e <= (generation == 3 ? 2 : 3); e++) begin
        for (int half = 0; half < 2; half++) begin
          for (int i = 0; i < 8; i++) begin
            int j;
            j = 8 * half + i;
            tile_for(e, 5, j / 2, generation, x[i], y[i]);
            pos[i] = j % 2;
            cov[i] = 15;
          end
          wave = engine[e].add_wave(x, y, pos, cov, start, cycle);
        end
      end
      // engine 2 on even cycles and engine 3 on odd ones
      space_quads(engine[2], start, spacing);
      if (generation != 3)
        space_quads(engine[3], start + 1, spacing);
      wait_idle(2000);
      track_bank = -1;
      begin
        int expected;
        expected = (generation == 3) ? 16 : 32;
        if (track_edges.size() != expected)
          fail($sformatf("interleave: %0d quads seen in bank 5, expected %0d", track_edges.size(), expected));
        for (int i = 1; i < track_edges.size(); i++)
          if (track_edges[i] != track_edges[i - 1] + 1)
            fail($sformatf("interleave generation %0d: bank 5 took no quad at cycle %0d", generation, track_edges[i - 1] + 1));
      end
      cycles(30);
    end
  endtask

  // directed stress spread over every bank, engine and crossbar input

  // each engine in turn parks one quad in every bank; going through the
  // engines in order starts each bank's retry select from every engine
  task automatic spread_park();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    rov_wave holder;
    rov_wave parked;

    for (int e = 0; e < ENGINES; e++) begin
      int h;
      h = (5 * e + 3) % 21;
      for (int i = 0; i < 8; i++) begin
        if (i < 6)
          tile_for(e, i, h, 0, x[i], y[i]);
        else
          tile_for(e, i - 6, (h + 1) % 21, 0, x[i], y[i]);
        pos[i] = i;
        cov[i] = 15;
      end
      add_wave(e, x, y, pos, cov, cycle, holder);
      holder.hold = 8'h3f;
      wait_granted(holder, 1000);

      for (int i = 0; i < 6; i++)
        tile_for(e, i, h, 1, x[i], y[i]);
      add_wave(e, x, y, pos, cov, cycle, parked);
      cycles(100);
      for (int i = 0; i < 6; i++)
        if (parked.ticket_cycle[i] >= 0)
          fail($sformatf("engine %0d quad of a new tile in bank %0d returned its ticket while the slot held another tile", e, i));
      for (int i = 0; i < 6; i++)
        engine[e].release_quad(holder, i, cycle + i);
      wait_granted(parked, 1000);
      wait_idle(2000);
    end
  endtask

  // three tiles in turn on every slot of every engine in every bank, each
  // taking the slot after the previous tile's last release
  task automatic spread_sweep();
    for (int generation = 0; generation < 3; generation++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int w = 0; w < 16; w++) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          rov_wave wave;
          for (int i = 0; i < 8; i++) begin
            int n;
            n = (8 * w + i) % 126;
            tile_for(e, n % 6, n / 6, generation, x[i], y[i]);
            pos[i] = (n + 5 * generation + (8 * w + i) / 126) % 16;
            cov[i] = 1 + (7 * n + generation) % 15;
          end
          add_wave(e, x, y, pos, cov, cycle, wave);
        end
      end
      wait_idle(5000);
    end
  endtask

  // in every bank an entry stream and a release stream want one lane; engine
  // e enters in bank e and releases in bank e + 1, on one quadrant per round
  task automatic spread_lanes();
    for (int q = 0; q < 4; q++) begin
      rov_wave held [ENGINES][4];
      rov_wave entering [ENGINES][4];
      int entries_before [ENGINES];
      int releases_before [ENGINES];
      longint entry_first [ENGINES];
      longint entry_last [ENGINES];
      int releases_at_first [ENGINES];
      int releases_at_last [ENGINES];
      longint start;

      for (int e = 0; e < ENGINES; e++) begin
        for (int w = 0; w < 4; w++) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          for (int i = 0; i < 8; i++) begin
            tile_for(e, (e + 1) % 6, 2 * w + i / 4, 0, x[i], y[i]);
            pos[i] = 4 * q + i % 4;
            cov[i] = 15;
          end
          add_wave(e, x, y, pos, cov, cycle, held[e][w]);
          held[e][w].hold = 8'hff;
        end
      end
      for (int e = 0; e < ENGINES; e++)
        for (int w = 0; w < 4; w++)
          wait_granted(held[e][w], 1000);

      for (int e = 0; e < ENGINES; e++) begin
        engine[e].entries_enabled = 0;
        for (int w = 0; w < 4; w++) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          for (int i = 0; i < 8; i++) begin
            tile_for(e, e, 8 + 2 * w + i / 4, 0, x[i], y[i]);
            pos[i] = 4 * q + i % 4;
            cov[i] = 15;
          end
          add_wave(e, x, y, pos, cov, cycle, entering[e][w]);
        end
      end
      for (int e = 0; e < ENGINES; e++)
        for (int w = 0; w < 4; w++)
          wait_tickets(entering[e][w], 1000);
      cycles(10);

      start = cycle + 1;
      for (int e = 0; e < ENGINES; e++) begin
        entries_before[e] = engine[e].entries_accepted;
        releases_before[e] = engine[e].releases_accepted;
        entry_first[e] = -1;
        entry_last[e] = -1;
        engine[e].entries_enabled = 1;
        for (int w = 0; w < 4; w++)
          engine[e].release_wave(held[e][w], start);
      end
      while (cycle < start + 400) begin
        @(posedge clk_core);
        for (int e = 0; e < ENGINES; e++) begin
          int entries;
          entries = engine[e].entries_accepted - entries_before[e];
          if (entries > 0 && entry_first[e] < 0) begin
            entry_first[e] = cycle;
            releases_at_first[e] = engine[(e + 5) % 6].releases_accepted - releases_before[(e + 5) % 6];
          end
          if (entries == 32 && entry_last[e] < 0) begin
            entry_last[e] = cycle;
            releases_at_last[e] = engine[(e + 5) % 6].releases_accepted - releases_before[(e + 5) % 6];
          end
        end
      end

      // engine b enters in bank b, and engine b - 1 releases there
      for (int b = 0; b < BANKS; b++) begin
        int shared;
        shared = releases_at_last[b] - releases_at_first[b];
        $display("spread: bank %0d quadrant %0d, 32 entries in %0d cycles with %0d releases", b, q,
                 entry_last[b] - entry_first[b], shared);
        if (entry_last[b] < 0)
          fail($sformatf("bank %0d quadrant %0d: the entry stream did not finish", b, q));
        else if (shared < 16)
          fail($sformatf("bank %0d quadrant %0d: only %0d releases taken during 32 entries on the same lane", b, q, shared));
      end
      wait_idle(3000);
    end
  endtask

  // every engine holds gnt_ready low while five of its waves complete
  task automatic spread_grants();
    rov_wave waves [ENGINES][5];
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].grant_stall_percent = 100;
      for (int w = 0; w < 5; w++) begin
        int x [8];
        int y [8];
        int pos [8];
        int cov [8];
        for (int i = 0; i < 8; i++) begin
          tile_for(e, (e + i) % 6, 18, 0, x[i], y[i]);
          pos[i] = (3 * w + i / 6) % 16;
          cov[i] = 15;
        end
        add_wave(e, x, y, pos, cov, cycle, waves[e][w]);
      end
    end
    for (int e = 0; e < ENGINES; e++)
      for (int w = 0; w < 5; w++)
        while (waves[e][w].entries_sent != 8)
          @(posedge clk_core);
    cycles(200);
    for (int e = 0; e < ENGINES; e++)
      if (gnt_valid[e] !== 1'b1)
        fail($sformatf("engine %0d offers no wave grant while gnt_ready is low", e));
    for (int e = 0; e < ENGINES; e++)
      engine[e].grant_stall_percent = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int w = 0; w < 5; w++)
        wait_granted(waves[e][w], 500);
    wait_idle(3000);
  endtask

  // the other engines stream quads over all banks, so that every bank's
  // ticket queue holds tickets for several engines
  bit background_on = 0;

  task automatic background_stream(int skip);
    int w;
    w = 0;
    while (background_on) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (e != skip && engine[e].quad_queue.size() < 8 && engine[e].waves.size() < 12) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          rov_wave wave;
          for (int i = 0; i < 8; i++) begin
            tile_for(e, i % 6, 12, 0, x[i], y[i]);
            pos[i] = (2 * w + i / 6) % 16;
            cov[i] = 15;
          end
          wave = engine[e].add_wave(x, y, pos, cov, cycle, cycle);
        end
      end
      w++;
      @(posedge clk_core);
    end
  endtask

  // one engine sends quads to a held slot in every bank and then frees them
  // together, while the other engines stream quads over all banks
  task automatic spread_tickets();
    for (int target = 0; target < ENGINES; target++) begin
      background_on = 1;
      fork
        background_stream(target);
        begin
          for (int round = 0; round < 8; round++) begin
            int x [8];
            int y [8];
            int pos [8];
            int cov [8];
            int h;
            rov_wave holder;
            rov_wave burst [3];
            h = 2 + target;
            for (int i = 0; i < 8; i++) begin
              if (i < 6)
                tile_for(target, i, h, round % 2, x[i], y[i]);
              else
                tile_for(target, i - 6, h + 10, 0, x[i], y[i]);
              pos[i] = 0;
              cov[i] = 15;
            end
            add_wave(target, x, y, pos, cov, cycle, holder);
            holder.hold = 8'h3f;
            wait_granted(holder, 1000);

            // four quads per bank on the other tile of the held slots
            for (int w = 0; w < 3; w++) begin
              for (int i = 0; i < 8; i++) begin
                int n;
                n = 8 * w + i;
                tile_for(target, n % 6, h, 1 - round % 2, x[i], y[i]);
                pos[i] = n / 6;
                cov[i] = 15;
              end
              add_wave(target, x, y, pos, cov, cycle, burst[w]);
            end
            cycles(120);
            for (int i = 0; i < 6; i++)
              engine[target].release_quad(holder, i, cycle);
            for (int w = 0; w < 3; w++)
              wait_granted(burst[w], 2000);
          end
          background_on = 0;
        end
      join
      wait_idle(3000);
    end
  endtask

  // Two or three engines park two quads each in every bank, back to back, so
  // that the second passes the bank's select before the first parks and two
  // park-queue entries of each engine fill in every bank. All their holders
  // are then released together, so that every bank returns its parked
  // quads' tickets for those engines at once: each engine's output is
  // offered tickets by all six banks, and each bank's ticket queue fills
  // with tickets for several busy outputs and must drain each engine's in
  // order. The engines are each pair of neighbours, then each triple two
  // apart, and each group runs twice, with its engines' releases sent
  // together and then two cycles apart.
  task automatic spread_queues();
    localparam int HELD_SLOT = 20;
    for (int g = 0; g < 24; g++) begin
      int senders;
      int t [3];
      int stagger;
      rov_wave holder [3];
      rov_wave parked [3][2];
      longint start;

      senders = g < 12 ? 2 : 3;
      stagger = (g % 2) * 2;
      for (int p = 0; p < 3; p++)
        t[p] = (g / 2 + p * (senders == 2 ? 1 : 2)) % ENGINES;

      for (int p = 0; p < senders; p++) begin
        int x [8];
        int y [8];
        int pos [8];
        int cov [8];
        for (int i = 0; i < 8; i++) begin
          if (i < 6)
            tile_for(t[p], i, HELD_SLOT, g % 2, x[i], y[i]);
          else
            tile_for(t[p], i - 6, 17, 0, x[i], y[i]);
          pos[i] = g % 16;
          cov[i] = 15;
        end
        add_wave(t[p], x, y, pos, cov, cycle, holder[p]);
        holder[p].hold = 8'h3f;
      end
      for (int p = 0; p < senders; p++)
        wait_granted(holder[p], 1000);

      // four quads on free slots, then two quads of the other tile on the
      // held slot of each bank
      for (int p = 0; p < senders; p++) begin
        for (int w = 0; w < 2; w++) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          for (int i = 0; i < 8; i++) begin
            int n;
            n = 8 * w + i - 4;
            if (n < 0) begin
              tile_for(t[p], i + 2, 18, 0, x[i], y[i]);
              pos[i] = g % 16;
            end else begin
              tile_for(t[p], n / 2, HELD_SLOT, 1 - g % 2, x[i], y[i]);
              pos[i] = n % 2;
            end
            cov[i] = 15;
          end
          add_wave(t[p], x, y, pos, cov, cycle, parked[p][w]);
        end
      end
      cycles(100);
      for (int p = 0; p < senders; p++)
        for (int w = 0; w < 2; w++)
          for (int i = 0; i < 8; i++)
            if (8 * w + i >= 4 && parked[p][w].ticket_cycle[i] >= 0)
              fail($sformatf("engine %0d quad on a held slot in bank %0d returned its ticket before the release",
                             t[p], parked[p][w].bank[i]));

      start = cycle + 2;
      for (int p = 0; p < senders; p++)
        for (int i = 0; i < 6; i++)
          engine[t[p]].release_quad(holder[p], i, start + p * stagger);
      for (int p = 0; p < senders; p++) begin
        longint first;
        longint last;
        for (int w = 0; w < 2; w++)
          wait_granted(parked[p][w], 2000);
        first = -1;
        last = -1;
        for (int w = 0; w < 2; w++) begin
          for (int i = 0; i < 8; i++) begin
            if (8 * w + i >= 4) begin
              if (first < 0 || parked[p][w].ticket_cycle[i] < first)
                first = parked[p][w].ticket_cycle[i];
              if (parked[p][w].ticket_cycle[i] > last)
                last = parked[p][w].ticket_cycle[i];
            end
          end
        end
        $display("spread: group %0d, engine %0d, releases from %0d, 12 parked tickets at %0d to %0d",
                 g, t[p], p * stagger, first - start, last - start);
      end
      wait_idle(3000);
    end
  endtask

  // In 66 rounds, one engine parks two quads in each bank but bank 3 and
  // releases their holders together, so that the five banks return a burst
  // of its tickets. From an offset of -2 to 8 cycles after the release it
  // sends a wave of eight quads to bank 3, and another engine sends one quad
  // to bank 3 from a further -1 to 4 cycles. Bank 3's ticket queue then takes
  // the second engine's ticket between tickets for a busy output, frees its
  // place first and fills it again out of arrival order, and every ticket
  // must still come back in order, on time and with its own tag.
  task automatic spread_returns();
    localparam int HELD_SLOT = 20;
    int round;
    round = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      for (int delay = -1; delay <= 4; delay++) begin
        int busy;
        int single;
        int x [8];
        int y [8];
        int pos [8];
        int cov [8];
        rov_wave holder;
        rov_wave parked [2];
        rov_wave stream;
        rov_wave crossing;
        longint start;

        busy = round % ENGINES;
        single = (round + 1 + (round / ENGINES) % 5) % ENGINES;

        // held slot in banks 0, 1, 2, 4 and 5
        for (int i = 0; i < 8; i++) begin
          if (i < 5)
            tile_for(busy, i < 3 ? i : i + 1, HELD_SLOT, round % 2, x[i], y[i]);
          else
            tile_for(busy, 3, 12 + i, 0, x[i], y[i]);
          pos[i] = round % 16;
          cov[i] = 15;
        end
        add_wave(busy, x, y, pos, cov, cycle, holder);
        holder.hold = 8'h1f;
        wait_granted(holder, 1000);

        // six quads on free slots, then two quads of the other tile on each held slot
        for (int w = 0; w < 2; w++) begin
          for (int i = 0; i < 8; i++) begin
            int n;
            n = 8 * w + i - 6;
            if (n < 0) begin
              tile_for(busy, (i < 3 ? i : i + 1) % 6, 18, 0, x[i], y[i]);
              pos[i] = (round + i) % 16;
            end else begin
              tile_for(busy, n / 2 < 3 ? n / 2 : n / 2 + 1, HELD_SLOT, 1 - round % 2, x[i], y[i]);
              pos[i] = n % 2;
            end
            cov[i] = 15;
          end
          add_wave(busy, x, y, pos, cov, cycle, parked[w]);
        end
        cycles(100);

        start = cycle + 2;
        for (int i = 0; i < 5; i++)
          engine[busy].release_quad(holder, i, start);
        for (int i = 0; i < 8; i++) begin
          tile_for(busy, 3, i, 0, x[i], y[i]);
          pos[i] = round % 16;
          cov[i] = 15;
        end
        add_wave(busy, x, y, pos, cov, start + offset, stream);
        for (int i = 0; i < 8; i++) begin
          tile_for(single, i == 0 ? 3 : (i < 4 ? i - 1 : i) % 6, 9, 0, x[i], y[i]);
          pos[i] = (round + i) % 16;
          cov[i] = 15;
        end
        add_wave(single, x, y, pos, cov, start + offset + delay, crossing);

        wait_granted(stream, 2000);
        wait_granted(crossing, 2000);
        for (int w = 0; w < 2; w++)
          wait_granted(parked[w], 2000);
        wait_idle(3000);
        round++;
      end
    end
    $display("spread: %0d rounds of parked bursts with quads of two engines to bank 3", round);
  endtask

  // Every engine offers a quad in every cycle, each to a bank and slot drawn
  // at random, so that banks take quads of several engines in turn and their
  // tickets meet at every engine's output in the ticket crossbar. Every
  // ticket that the model knows did not park must arrive at exactly 48.
  localparam int FULL_RATE_CYCLES = 3000;

  task automatic spread_full_rate();
    longint start;
    longint exact_before;
    longint late_before;
    longint accepted_before;
    exact_before = model.checked_exact;
    late_before = model.checked_late;
    accepted_before = 0;
    for (int e = 0; e < ENGINES; e++)
      accepted_before += engine[e].quads_accepted;
    start = cycle;
    while (cycle < start + FULL_RATE_CYCLES) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine[e].quad_queue.size() < 16 && engine[e].free_wave_slots() > 0) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          int bank [8];
          int slot [8];
          rov_wave wave;
          for (int i = 0; i < 8; i++) begin
            bit clash;
            clash = 1;
            while (clash) begin
              bank[i] = $urandom_range(5);
              slot[i] = $urandom_range(15);
              pos[i] = $urandom_range(15);
              clash = 0;
              for (int j = 0; j < i; j++)
                if (bank[j] == bank[i] && slot[j] == slot[i] && pos[j] == pos[i])
                  clash = 1;
            end
            tile_for(e, bank[i], slot[i], 0, x[i], y[i]);
            cov[i] = 15;
          end
          wave = engine[e].add_wave(x, y, pos, cov, cycle, cycle);
        end
      end
      @(posedge clk_core);
    end
    wait_idle(5000);
    begin
      longint accepted;
      accepted = -accepted_before;
      for (int e = 0; e < ENGINES; e++)
        accepted += engine[e].quads_accepted;
      $display("spread: %0d quads in %0d cycles at full rate to random banks, %0d tickets checked exact, %0d late",
               accepted, FULL_RATE_CYCLES, model.checked_exact - exact_before, model.checked_late - late_before);
      if (model.checked_exact - exact_before < FULL_RATE_CYCLES)
        fail($sformatf("only %0d tickets checked at exact latency at full rate", model.checked_exact - exact_before));
    end
  endtask

  task automatic test_spread();
    spread_park();
    spread_grants();
    spread_lanes();
    spread_tickets();
    spread_queues();
    spread_returns();
    spread_full_rate();
    spread_sweep();
  endtask

  // random mixed traffic

  task automatic test_random();
    int conflict;
    conflict = (seed % 2 == 0) ? 4 : 1;
    set_random_behaviour(15, 0, 10, 40);
    random_traffic(2500, conflict, 10);
    set_random_behaviour(0, 0, 0, 0);
    wait_idle(20000);
    set_random_behaviour(40, 30, 30, 5);
    random_traffic(1000, conflict + 2, 4);
    set_random_behaviour(0, 0, 0, 0);
  endtask

  // requests whose bank field is 6 or 7

  // kind 0 is a release and kind 1 an entry request
  function automatic void queue_no_bank(int e, int kind, int bank, int slot, int pos, int cov, logic [15:0] tickets,
                                        int wave, bit reserved, longint earliest);
    if (kind == 0) begin
      logic [31:0] data;
      data = pack_release(cov, pos, slot, bank);
      if (reserved)
        data[31:18] = '1;
      engine[e].raw_release(data, earliest);
    end else begin
      logic [39:0] data;
      data = pack_entry(tickets, cov, pos, slot, bank, wave);
      data[39] = reserved;
      engine[e].raw_entry(data, earliest);
    end
  endfunction

  function automatic int taken_count(int e, int kind);
    return kind == 0 ? engine[e].releases_accepted : engine[e].entries_accepted;
  endfunction

  function automatic longint taken_cycle(int e, int kind);
    return kind == 0 ? engine[e].last_release_cycle : engine[e].last_entry_cycle;
  endfunction

  function automatic logic [31:0] no_bank_bit(int kind);
    return kind == 0 ? ERROR_NO_BANK_RELEASE : ERROR_NO_BANK_ENTRY;
  endfunction

  function automatic string kind_name(int kind);
    if (kind == 0)
      return "release";
    return "entry request";
  endfunction

  task automatic wait_taken(int e, int kind, int earlier, int limit);
    int guard;
    guard = 0;
    while (taken_count(e, kind) == earlier) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("engine %0d %s not taken within %0d cycles", e, kind_name(kind), limit));
        return;
      end
    end
  endtask

  task automatic send_no_bank(int e, int kind, int bank, bit reserved);
    int earlier;
    earlier = taken_count(e, kind);
    queue_no_bank(e, kind, bank, $urandom_range(127), $urandom_range(15), $urandom_range(15), 16'($urandom),
                  $urandom_range(31), reserved, cycle);
    wait_taken(e, kind, earlier, 100);
  endtask

  // ERROR must read as stated, and the model must predict the same
  task automatic expect_error(logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(ADDR_ERROR, data);
    if ((data & ERROR_BITS) !== value)
      fail($sformatf("%s: ERROR reads %h, expected %h", what, data & ERROR_BITS, value));
    if (expected_error() !== value)
      fail($sformatf("%s: the model predicts ERROR %h, expected %h", what, expected_error(), value));
  endtask

  // every engine, both banks, both kinds, with and without reserved bits
  task automatic no_bank_ports();
    rov_wave wave;
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];

    for (int e = 0; e < ENGINES; e++)
      for (int bank = 6; bank < 8; bank++)
        for (int kind = 0; kind < 2; kind++)
          for (int reserved = 0; reserved < 2; reserved++) begin
            string what;
            what = $sformatf("engine %0d %s naming bank %0d", e, kind_name(kind), bank);
            if (reserved)
              what = {what, " with its reserved bits set"};
            send_no_bank(e, kind, bank, reserved != 0);
            expect_error(no_bank_bit(kind), what);
            clear_error(no_bank_bit(kind));
            expect_error(32'h0, {what, ", after its W1C write"});
          end

    // banks 0 to 5 set their own bits and neither of the new ones
    for (int e = 0; e < ENGINES; e++) begin
      queue_no_bank(e, 0, e, 126, e, 15, 16'h0, 0, e % 2 == 1, cycle);
      queue_no_bank(e, 1, (e + 3) % 6, 127, e, 15, 16'h0, e, e % 2 == 0, cycle);
    end
    wait_idle(500);
    expect_error(32'h0000_3f3f, "requests naming banks 0 to 5 on empty slots");
    clear_error(ERROR_BITS);

    for (int i = 0; i < 8; i++) begin
      tile_for(2, 5, i, 0, x[i], y[i]);
      pos[i] = 9;
      cov[i] = 15;
    end
    add_wave(2, x, y, pos, cov, cycle, wave);
    wait_idle(1000);
    expect_error(32'h0, "a wave in bank 5");
  endtask

  // W1C writes of the two bits against each other and an older bit
  task automatic no_bank_writes();
    longint at;
    int earlier [3];

    at = cycle + 2;
    earlier[0] = taken_count(1, 0);
    earlier[1] = taken_count(2, 1);
    earlier[2] = taken_count(3, 0);
    queue_no_bank(1, 0, 6, 5, 0, 15, 16'h0, 0, 0, at);
    queue_no_bank(2, 1, 7, 47, 3, 1, 16'h1234, 7, 0, at);
    queue_no_bank(3, 0, 3, 126, 0, 15, 16'h0, 0, 0, at);
    wait_taken(1, 0, earlier[0], 100);
    wait_taken(2, 1, earlier[1], 100);
    wait_taken(3, 0, earlier[2], 100);
    if (taken_cycle(1, 0) != taken_cycle(2, 1) || taken_cycle(1, 0) != taken_cycle(3, 0))
      fail("the three requests were not taken in one cycle");
    expect_error(32'h0006_0008, "both bits and ERROR[3] set in one cycle");

    clear_error(32'h0);
    expect_error(32'h0006_0008, "after a write of 0");
    clear_error(ERROR_NO_BANK_RELEASE);
    expect_error(32'h0004_0008, "after a write of 1 to ERROR[17]");
    clear_error(ERROR_NO_BANK_ENTRY);
    expect_error(32'h0000_0008, "after a write of 1 to ERROR[18]");

    // one engine sends both kinds in one cycle
    at = cycle + 2;
    earlier[0] = taken_count(4, 0);
    earlier[1] = taken_count(4, 1);
    queue_no_bank(4, 0, 7, 90, 12, 8, 16'h0, 0, 1, at);
    queue_no_bank(4, 1, 6, 90, 12, 8, 16'hffff, 31, 1, at);
    wait_taken(4, 0, earlier[0], 100);
    wait_taken(4, 1, earlier[1], 100);
    if (taken_cycle(4, 0) != taken_cycle(4, 1))
      fail("engine 4's release and entry request were not taken in one cycle");
    expect_error(32'h0006_0008, "both bits set again by one engine");
    clear_error(~(ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY));
    expect_error(32'h0006_0000, "after a write of 1 to every other bit");
    clear_error(ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY);
    expect_error(32'h0, "after a write of 1 to both bits");
  endtask

  // fraction of a core period from the last core edge to a time
  function automatic real core_phase(realtime at);
    real periods;
    periods = (at - core_edge_ns) / core_period_ns;
    return periods - $floor(periods);
  endfunction

  // waits for a register-port edge after which a time ahead_ns later falls
  // in [low, high) of a core period
  task automatic await_reg_phase(real low, real high, realtime ahead_ns);
    for (int guard = 0; guard < 4000; guard++) begin
      @(posedge clk_reg);
      if (core_phase($realtime + ahead_ns) >= low && core_phase($realtime + ahead_ns) < high)
        return;
    end
    fail($sformatf("no register-port edge at core phase %0.4f to %0.4f", low, high));
  endtask

  // A read whose cfg_req rises at least 2 core cycles after the transfer.
  // The request rises 10 ns after the edge that the read starts on, and its
  // phase is stepped through the core period, so that the time from the
  // transfer to the request covers 2 to 3 core cycles.
  task automatic no_bank_read();
    localparam int STEPS = 8;
    for (int kind = 0; kind < 2; kind++) begin
      real closest;
      int checked;
      closest = 10.0;
      checked = 0;
      for (int step = 0; step < STEPS; step++) begin
        realtime rise;
        longint transfer;
        longint base;
        int earlier;
        int e;
        real distance;
        logic [31:0] data;
        e = (step + 3 * kind) % ENGINES;
        await_reg_phase((step + 0.04) / STEPS, (step + 0.24) / STEPS, 10.0);
        rise = $realtime + 10.0;
        base = cycle;
        transfer = base + longint'($floor((rise - 2.0 * core_period_ns - core_edge_ns) / core_period_ns));
        earlier = taken_count(e, kind);
        queue_no_bank(e, kind, 6 + step % 2, 21 * e + step, step, 15, 16'h0, step, step % 3 == 0, transfer - 1);
        reg_read(ADDR_ERROR, data);
        wait_taken(e, kind, earlier, 100);
        distance = (cfg_req_rise_ns - (kind == 0 ? release_taken_ns[e] : entry_taken_ns[e])) / core_period_ns;
        if (cfg_req_rise_ns - rise > 0.001 || rise - cfg_req_rise_ns > 0.001)
          fail($sformatf("read request rose at %0.3f ns, expected %0.3f ns", cfg_req_rise_ns, rise));
        if (taken_cycle(e, kind) != transfer)
          fail($sformatf("%s taken at cycle %0d, placed for %0d", kind_name(kind), taken_cycle(e, kind), transfer));
        if (distance >= 2.0 - 1.0e-6) begin
          checked++;
          if (distance < closest)
            closest = distance;
          if ((data & no_bank_bit(kind)) == 0)
            fail($sformatf("a read whose request rose %0.3f core cycles after the %s returns ERROR %h",
                           distance, kind_name(kind), data));
        end
        clear_error(no_bank_bit(kind));
      end
      $display("no_bank: %0d reads of the %s bit from %0.3f core cycles after the transfer", checked, kind_name(kind), closest);
      if (checked < STEPS || closest > 2.0 + 0.24 / STEPS)
        fail($sformatf("the read bound for the %s bit was not reached (%0d reads, closest %0.3f cycles)",
                       kind_name(kind), checked, closest));
    end
    expect_error(32'h0, "after the read bound");
  endtask

  // A release and an entry request at every offset around the core edge
  // that first samples a clearing write's cfg_req (R), both bits cleared by
  // that write. Every trial starts at the same phase of the two clocks, so
  // the write is performed at one fixed offset from R.
  task automatic no_bank_sweep();
    localparam int FIRST = -6;
    localparam logic [31:0] BOTH = ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY;
    real phase;
    int last;
    int acknowledge;
    int overlaps [2];
    bit kept [2][64];
    bit tried [64];
    int offset;

    phase = -1.0;
    last = 10;
    acknowledge = 0;
    overlaps[0] = regs_check_overlaps[17];
    overlaps[1] = regs_check_overlaps[18];
    for (int i = 0; i < 64; i++)
      tried[i] = 0;
    offset = FIRST;
    while (offset <= last && offset - FIRST < 64) begin
      realtime rise;
      longint request;
      longint transfer;
      longint acknowledged;
      int earlier [2];
      int sender [2];
      logic [31:0] data;
      clear_error(BOTH);
      expect_error(32'h0, "before a sweep trial");

      // the request rises three register-port edges after this one
      if (phase < 0.0) begin
        await_reg_phase(0.3, 0.45, 15.0);
        phase = core_phase($realtime + 15.0);
      end else begin
        await_reg_phase(phase - 0.0004 / core_period_ns, phase + 0.0004 / core_period_ns, 15.0);
      end
      rise = $realtime + 15.0;
      request = cycle + longint'($floor((rise - core_edge_ns) / core_period_ns)) + 1;
      transfer = request + longint'(offset);
      for (int kind = 0; kind < 2; kind++) begin
        sender[kind] = (offset - FIRST + 3 * kind) % ENGINES;
        earlier[kind] = taken_count(sender[kind], kind);
        queue_no_bank(sender[kind], kind, 6 + ((offset + kind) & 1), $urandom_range(127), $urandom_range(15), 15,
                      16'($urandom), 0, offset % 3 == kind, transfer - 1);
      end
      @(posedge clk_reg);
      reg_write(ADDR_ERROR, BOTH);
      if (cfg_req_cycle != request)
        fail($sformatf("sweep: write request first sampled at %0d, expected %0d", cfg_req_cycle, request));
      acknowledged = cfg_ack_cycle;
      for (int kind = 0; kind < 2; kind++) begin
        wait_taken(sender[kind], kind, earlier[kind], 100);
        if (taken_cycle(sender[kind], kind) != transfer)
          fail($sformatf("sweep: %s taken at %0d, placed for %0d", kind_name(kind), taken_cycle(sender[kind], kind), transfer));
      end
      cycles(4);
      reg_read(ADDR_ERROR, data);
      forget_error(BOTH);
      tried[offset - FIRST] = 1;
      kept[0][offset - FIRST] = data[17];
      kept[1][offset - FIRST] = data[18];
      model.expect_no_bank_release = data[17];
      model.expect_no_bank_entry = data[18];

      // transfers from the acknowledge on must find the write done
      if (offset == FIRST) begin
        acknowledge = int'(acknowledged - request);
      end else if (acknowledged - request != longint'(acknowledge)) begin
        fail($sformatf("sweep: acknowledge %0d cycles after the request, %0d in the first trial",
                       acknowledged - request, acknowledge));
      end
      if (offset < last || last >= acknowledge + 2) begin
        offset++;
      end else begin
        offset = offset < acknowledge ? acknowledge : acknowledge + 2;
        last = offset;
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      int first_kept;
      int last_cleared;
      first_kept = last + 1;
      last_cleared = FIRST - 1;
      for (int o = FIRST; o <= last; o++) begin
        if (tried[o - FIRST] && kept[kind][o - FIRST] && o < first_kept)
          first_kept = o;
        if (tried[o - FIRST] && !kept[kind][o - FIRST] && o > last_cleared)
          last_cleared = o;
      end
      $display("no_bank: %s bit cleared for a transfer up to %0d cycles from R, kept from %0d, acknowledge at %0d",
               kind_name(kind), last_cleared, first_kept, acknowledge);
      if (last_cleared > first_kept)
        fail($sformatf("the %s bit was lost for a transfer %0d cycles from R, after one at %0d kept it",
                       kind_name(kind), last_cleared, first_kept));
      for (int o = FIRST; o <= last; o++) begin
        if (tried[o - FIRST] && o <= -4 && kept[kind][o - FIRST])
          fail($sformatf("the %s bit of a transfer %0d cycles from R survived the clearing write", kind_name(kind), o));
        if (tried[o - FIRST] && o >= acknowledge && !kept[kind][o - FIRST])
          fail($sformatf("the %s bit of a transfer %0d cycles from R, after the acknowledge, was cleared", kind_name(kind), o));
      end
      if (acknowledge - FIRST >= 64 || !tried[acknowledge - FIRST])
        fail("sweep: no transfer at the acknowledge");
      if (regs_check_bound && regs_check_overlaps[17 + kind] == overlaps[kind])
        fail($sformatf("the sweep never set ERROR[%0d] in the cycle of its clearing write", 17 + kind));
    end
    clear_error(BOTH);
    expect_error(32'h0, "after the sweep");
  endtask

  task automatic set_both_no_bank(int e);
    int earlier [2];
    earlier[0] = taken_count(e, 0);
    earlier[1] = taken_count(e, 1);
    queue_no_bank(e, 0, 6, 3, 3, 15, 16'h0, 0, 0, cycle);
    queue_no_bank(e, 1, 7, 3, 3, 15, 16'h0, 3, 0, cycle);
    wait_taken(e, 0, earlier[0], 100);
    wait_taken(e, 1, earlier[1], 100);
  endtask

  // the register-port reset keeps the bits and the core reset clears them
  task automatic no_bank_resets();
    logic [31:0] data;

    set_both_no_bank(5);
    expect_error(32'h0006_0000, "both bits before a register-port reset");
    @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    expect_error(32'h0006_0000, "first read after a register-port reset");

    // a read that meets the core reset returns the cleared register
    #(period_ns * 0.3);
    apply_core_reset_start();
    cycles(3);
    #(period_ns * 0.45);
    apply_core_reset_end();
    fork
      reg_read(ADDR_ERROR, data);
      wait_core_ready(1000);
    join
    if ((data & ERROR_BITS) !== 32'h0)
      fail($sformatf("a read that met the core reset returns ERROR %h", data));
    expect_error(32'h0, "after the core reset");

    // requests queued during the clearing go at the first ready edge
    set_both_no_bank(0);
    #(period_ns * 0.6);
    apply_core_reset_start();
    cycles(4);
    queue_no_bank(2, 0, 7, 30, 0, 15, 16'h0, 0, 1, cycle);
    queue_no_bank(3, 1, 6, 70, 0, 15, 16'h0, 0, 1, cycle);
    #(period_ns * 0.45);
    apply_core_reset_end();
    wait_core_ready(1000);
    cycles(2);
    if (taken_cycle(2, 0) != ready_rise_cycle || taken_cycle(3, 1) != ready_rise_cycle)
      fail($sformatf("requests after the core reset taken at %0d and %0d, ready rose at %0d",
                     taken_cycle(2, 0), taken_cycle(3, 1), ready_rise_cycle));
    expect_error(32'h0006_0000, "requests in the first ready cycle after a core reset");
    clear_error(ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY);
  endtask

  // stray requests copy one of the engine's own quads with bank 6 or 7
  bit stray_on = 0;
  int strays_sent [ENGINES][2];

  function automatic void queue_stray(int e, longint earliest);
    int kind;
    int slot;
    int pos;
    int cov;
    int wave_slot;
    logic [15:0] tickets;
    kind = $urandom_range(1);
    slot = $urandom_range(127);
    pos = $urandom_range(15);
    cov = $urandom_range(15);
    wave_slot = $urandom_range(31);
    tickets = 16'($urandom);
    if (engine[e].waves.size() != 0) begin
      rov_wave wave;
      int i;
      wave = engine[e].waves[$urandom_range(engine[e].waves.size() - 1)];
      i = $urandom_range(7);
      slot = wave.tile_slot[i];
      pos = wave.pos[i];
      cov = wave.cov[i];
      wave_slot = wave.slot;
      if (wave.ticket_cycle[i] >= 0)
        tickets = wave.tickets[i];
    end
    queue_no_bank(e, kind, 6 + $urandom_range(1), slot, pos, cov, tickets, wave_slot, $urandom_range(1) == 1, earliest);
    strays_sent[e][kind]++;
  endfunction

  task automatic stray_stream(int first_engine, int percent);
    while (stray_on) begin
      for (int e = first_engine; e < ENGINES; e++)
        if (engine[e].release_queue.size() < 4 && engine[e].entry_queue.size() < 12 && $urandom_range(99) < percent)
          queue_stray(e, cycle);
      @(posedge clk_core);
    end
  endtask

  // the other engines keep sending stray requests meanwhile
  task automatic wait_engine_idle(int e, int limit);
    int guard;
    guard = 0;
    while (engine[e].busy() || !model.idle()) begin
      @(posedge clk_core);
      guard++;
      if (guard > limit) begin
        fail($sformatf("engine %0d does not drain within %0d cycles", e, limit));
        return;
      end
    end
  endtask

  // release to grant, uncontended, while every other engine sends stray
  // requests on every cycle and engine 0 sends one ahead of each of its own
  task automatic stray_latency();
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int worst;
    rov_wave first;
    rov_wave second;
    worst = 0;
    stray_on = 1;
    fork
      stray_stream(1, 100);
      begin
        for (int round = 0; round < 8; round++) begin
          int b;
          int latency;
          int px;
          int py;
          b = round % 6;
          tile_for(0, b, 11, 0, px, py);
          x[0] = px;
          y[0] = py;
          pos[0] = 4 * (round % 4) + round / 4;
          cov[0] = 15;
          fill_wave(0, b, 8'h01, x, y, pos, cov);
          add_wave(0, x, y, pos, cov, cycle, first);
          first.hold = 8'h01;
          wait_granted(first, 1000);
          queue_stray(0, cycle);
          fill_wave(0, b, 8'h01, x, y, pos, cov);
          add_wave(0, x, y, pos, cov, cycle, second);
          wait_tickets(second, 1000);
          while (second.entries_sent != 8)
            @(posedge clk_core);
          cycles(40);
          if (second.granted)
            fail("a wave was granted before its last waiting quad's predecessor released");
          queue_no_bank(0, 0, 6 + round % 2, first.tile_slot[0], first.pos[0], first.cov[0], 16'h0, 0, round % 2 == 1, cycle);
          engine[0].release_quad(first, 0, cycle);
          wait_granted(second, 200);
          latency = int'(second.grant_cycle - 1 - first.release_cycle[0]);
          if (latency > 12)
            fail($sformatf("release to grant took %0d cycles in bank %0d among stray requests", latency, b));
          if (latency > worst)
            worst = latency;
          wait_engine_idle(0, 1000);
        end
        stray_on = 0;
      end
    join
    wait_idle(2000);
    $display("no_bank: release to grant at most %0d cycles among stray requests", worst);
  endtask

  // stray requests mixed into random traffic, with a register-port reset
  // and then a core reset in mid-traffic
  task automatic no_bank_traffic();
    longint exact_before;
    logic [31:0] data;

    for (int e = 0; e < ENGINES; e++) begin
      strays_sent[e][0] = 0;
      strays_sent[e][1] = 0;
    end
    exact_before = model.checked_exact;
    set_random_behaviour(15, 0, 10, 40);
    stray_on = 1;
    fork
      begin
        random_traffic(2000, 2, 10);
        stray_on = 0;
      end
      stray_stream(0, 4);
      begin
        int guard;
        cycles(800);
        guard = 0;
        while (!(model.expect_no_bank_release && model.expect_no_bank_entry) && guard < 1000) begin
          @(posedge clk_core);
          guard++;
        end
        @(posedge clk_reg);
        #1.3;
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #1.1;
        rst_reg_n = 1'b1;
        reg_read(ADDR_ERROR, data);
        if ((data & (ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY)) != (ERROR_NO_BANK_RELEASE | ERROR_NO_BANK_ENTRY))
          fail($sformatf("ERROR reads %h after a register-port reset in traffic with stray requests", data));
      end
    join
    set_random_behaviour(0, 0, 0, 0);
    wait_idle(20000);
    for (int e = 0; e < ENGINES; e++)
      if (strays_sent[e][0] == 0 || strays_sent[e][1] == 0)
        fail($sformatf("engine %0d sent %0d stray releases and %0d stray entry requests", e, strays_sent[e][0], strays_sent[e][1]));
    $display("no_bank: %0d stray releases and %0d stray entry requests in traffic, %0d tickets checked at exact latency",
             model.no_bank_releases, model.no_bank_entries, model.checked_exact - exact_before);
    if (model.checked_exact - exact_before < 500)
      fail("too few tickets checked at exact latency among stray requests");
    check_idle_and_errors("stray requests in random traffic");

    stray_latency();
    check_idle_and_errors("stray requests around release to grant");

    set_random_behaviour(10, 5, 5, 20);
    stray_on = 1;
    fork
      begin
        random_traffic(600, 3, 6);
        stray_on = 0;
      end
      stray_stream(0, 5);
    join
    #(period_ns * 0.4);
    apply_core_reset_start();
    cycles(3);
    set_random_behaviour(0, 0, 0, 0);
    #(period_ns * 0.45);
    apply_core_reset_end();
    wait_core_ready(1000);
    expect_error(32'h0, "after a core reset in traffic with stray requests");
    random_traffic(300, 2, 4);
  endtask

  task automatic test_no_bank();
    no_bank_ports();
    no_bank_writes();
    no_bank_read();
    no_bank_sweep();
    no_bank_resets();
    no_bank_traffic();
  endtask

  // one bank under sustained load from every engine

  localparam int HOT_BANK = 3;
  localparam int HOT_CYCLES = 4000;

  // Even waves send their first four quads to the hot bank and odd waves
  // their last four, so each engine sends runs of eight quads to it and
  // eight to the other five banks. Engines 4 and 5 keep their hot quads on
  // one slot, which then reaches 15 outstanding quads, and engine 5 moves
  // that slot to another tile every eight waves, so some quads park.
  function automatic void hot_wave(int e, int w, ref int x [8], ref int y [8], ref int pos [8], ref int cov [8]);
    bit single_slot;
    int placed;
    int other;

    single_slot = e >= 4;
    placed = 0;
    other = 0;
    for (int i = 0; i < 8; i++) begin
      if ((i < 4) == (w % 2 == 0)) begin
        tile_for(e, HOT_BANK, single_slot ? 0 : (w + placed) % 5, e == 5 ? (w / 8) % 2 : 0, x[i], y[i]);
        pos[i] = 4 * ((w + placed) % 4) + (w / 4) % 4;
        placed++;
      end else begin
        tile_for(e, (HOT_BANK + 1 + (w + other) % 5) % 6, 8 + w % 6, 0, x[i], y[i]);
        pos[i] = w % 16;
        other++;
      end
      cov[i] = 15;
    end
  endfunction

  task automatic test_hot_bank();
    int next_wave [ENGINES];
    longint start;
    longint exact_before;
    longint late_before;
    int taken;

    exact_before = model.checked_exact;
    late_before = model.checked_late;
    for (int e = 0; e < ENGINES; e++)
      next_wave[e] = 0;
    track_edges.delete();
    track_bank = HOT_BANK;
    start = cycle;

    while (cycle < start + HOT_CYCLES) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine[e].quad_queue.size() < 16 && engine[e].free_wave_slots() > 0) begin
          int x [8];
          int y [8];
          int pos [8];
          int cov [8];
          rov_wave wave;
          hot_wave(e, next_wave[e], x, y, pos, cov);
          wave = engine[e].add_wave(x, y, pos, cov, cycle, cycle);
          next_wave[e]++;
        end
      end
      @(posedge clk_core);
    end
    track_bank = -1;
    wait_idle(20000);

    // the hot bank is the bottleneck once every engine is sending
    taken = 0;
    foreach (track_edges[i])
      if (track_edges[i] > start + 200 && track_edges[i] <= start + HOT_CYCLES)
        taken++;
    $display("hot_bank: bank %0d took %0d quads in %0d cycles, %0d tickets checked exact, %0d late",
             HOT_BANK, taken, HOT_CYCLES - 200, model.checked_exact - exact_before, model.checked_late - late_before);
    for (int e = 0; e < ENGINES; e++)
      $display("hot_bank: engine %0d sent %0d waves, its ready was low under a quad in %0d cycles",
               e, next_wave[e], engine[e].quad_stalls);
    if (taken < (HOT_CYCLES - 200) * 85 / 100)
      fail($sformatf("bank %0d took only %0d quads in %0d cycles under load", HOT_BANK, taken, HOT_CYCLES - 200));
    if (model.checked_exact - exact_before < HOT_CYCLES)
      fail($sformatf("only %0d tickets checked at exact latency", model.checked_exact - exact_before));
  endtask

  // register access against a core reset

  localparam int BUSY_BANK = 3;
  localparam int RESET_OFFSETS = 40;
  localparam realtime SHORT_PULSE_NS = 1.5;

  // cfg_ack of the last access came after the clearing of the last core reset
  function automatic bit acknowledged_after_clearing();
    if (cfg_ack_cycle < core_reset_release + CLEARING_CYCLES)
      return 0;
    return core_clearing || cfg_ack_cycle > ready_rise_cycle;
  endfunction

  // The reset falls a given number of core edges after cfg_req rises. It
  // lasts four core cycles, or 1.5 ns, a pulse that no register clock edge
  // need see.
  task automatic access_against_reset(bit start_bist, int offset, bit short_pulse,
                                      output logic [31:0] data, output bit acknowledged_first);
    realtime fall_ns;
    fall_ns = 0.0;
    data = '0;
    fork
      begin
        if (start_bist)
          reg_write(ADDR_BIST_CTRL, 32'h1);
        else
          reg_read(ADDR_STATUS, data);
      end
      begin
        @(posedge cfg_req);
        cycles(offset);
        #(period_ns * 0.3);
        fall_ns = $realtime;
        apply_core_reset_start();
        if (short_pulse) begin
          #(SHORT_PULSE_NS);
        end else begin
          cycles(4);
          #(period_ns * 0.3);
        end
        apply_core_reset_end();
      end
    join
    acknowledged_first = cfg_ack_rise_ns < fall_ns;
  endtask

  function automatic string pulse_name(bit short_pulse);
    return short_pulse ? "1.5 ns" : "4-cycle";
  endfunction

  task automatic read_against_reset(bit short_pulse, output int first_count);
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    logic [31:0] busy_status;

    for (int i = 0; i < 8; i++) begin
      tile_for(0, BUSY_BANK, i, 0, x[i], y[i]);
      pos[i] = 0;
      cov[i] = 15;
    end
    busy_status = 32'h0000_013f & ~(32'd1 << BUSY_BANK);
    first_count = 0;

    for (int offset = 0; offset <= RESET_OFFSETS; offset++) begin
      rov_wave busy;
      logic [31:0] data;
      bit first;

      // a granted wave keeps one bank busy
      add_wave(0, x, y, pos, cov, cycle, busy);
      busy.hold = 8'hff;
      wait_granted(busy, 1000);

      access_against_reset(1'b0, offset, short_pulse, data, first);
      wait_core_ready(1000);
      if (first) begin
        first_count++;
        if (data !== busy_status)
          fail($sformatf("STATUS read acknowledged before a core reset %0d cycles after cfg_req (%s) returns %h, expected %h",
                         offset, pulse_name(short_pulse), data, busy_status));
      end else begin
        if (!acknowledged_after_clearing())
          fail($sformatf("STATUS read against a core reset %0d cycles after cfg_req (%s) acknowledged at cycle %0d, the reset rose at %0d and ready at %0d",
                         offset, pulse_name(short_pulse), cfg_ack_cycle, core_reset_release, ready_rise_cycle));
        if (data !== 32'h0000_013f)
          fail($sformatf("STATUS read against a core reset %0d cycles after cfg_req (%s) returns %h, expected 0000013f",
                         offset, pulse_name(short_pulse), data));
      end
    end
  endtask

  // A start that met the reset must run after the clearing. It is followed
  // to its end at every fourth offset, and elsewhere abandoned by another
  // core reset once STATUS shows it running.
  task automatic start_against_reset(bit short_pulse, output int first_count);
    first_count = 0;
    for (int offset = 0; offset <= RESET_OFFSETS; offset++) begin
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] error;
      bit first;
      bit running;
      longint from;

      access_against_reset(1'b1, offset, short_pulse, data, first);
      if (first) begin
        first_count++;
        wait_core_ready(1000);
        expect_reg(ADDR_STATUS, 32'h0000_0f3f, 32'h0000_013f,
                   $sformatf("BIST started before a core reset %0d cycles after cfg_req (%s)", offset, pulse_name(short_pulse)));
        continue;
      end

      if (!acknowledged_after_clearing())
        fail($sformatf("BIST start against a core reset %0d cycles after cfg_req (%s) acknowledged at cycle %0d, the reset rose at %0d",
                       offset, pulse_name(short_pulse), cfg_ack_cycle, core_reset_release));
      running = 0;
      status = '0;
      error = '0;
      from = cycle;
      while (!status[10] && !error[16] && !(running && offset % 4 != 0) && cycle < from + 3000) begin
        reg_read(ADDR_STATUS, status);
        running |= status[9];
        reg_read(ADDR_ERROR, error);
      end
      if (error[16])
        fail($sformatf("BIST start against a core reset %0d cycles after cfg_req (%s) refused on an idle unit",
                       offset, pulse_name(short_pulse)));
      else if (!running)
        fail($sformatf("BIST start against a core reset %0d cycles after cfg_req (%s) never seen running, STATUS %h ERROR %h",
                       offset, pulse_name(short_pulse), status, error));
      else if (offset % 4 == 0 && !(status[10] && status[11]))
        fail($sformatf("BIST started after a core reset %0d cycles after cfg_req (%s) did not pass, STATUS %h",
                       offset, pulse_name(short_pulse), status));

      if (status[10]) begin
        wait_core_ready(1000);
        model.bist_clear(cycle);
      end else begin
        #(period_ns * 0.3);
        apply_core_reset_start();
        cycles(4);
        #(period_ns * 0.3);
        apply_core_reset_end();
        wait_core_ready(1000);
      end
      expect_reg(ADDR_ERROR, ERROR_BITS, 32'h0, "error bits after a BIST start against a core reset");
    end
  endtask

  // the sweep must reach both sides of the acknowledge
  function automatic void report_sweep(string access, bit short_pulse, int first_count);
    $display("reset_access: %s with a %s pulse acknowledged before the reset at %0d of %0d offsets",
             access, pulse_name(short_pulse), first_count, RESET_OFFSETS + 1);
    if (first_count == 0 || first_count > RESET_OFFSETS - 8)
      fail($sformatf("the core reset sweep against a %s does not straddle the acknowledge", access));
  endfunction

  task automatic reset_access_read();
    int first_count;
    for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
      read_against_reset(short_pulse, first_count);
      report_sweep("STATUS read", short_pulse, first_count);
    end
  endtask

  task automatic reset_access_bist();
    int first_count;
    for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
      start_against_reset(short_pulse, first_count);
      report_sweep("BIST start", short_pulse, first_count);
    end
  endtask

  task automatic test_reset_access();
    reset_access_read();
    reset_access_bist();
  endtask

  // register access while BIST runs

  localparam realtime REG_PERIOD_NS = 5.0;
  localparam int START_OFFSETS = 64;

  // cfg_req to cfg_ack of the last access, in register clock periods
  function automatic real access_periods();
    return (cfg_ack_rise_ns - cfg_req_rise_ns) / REG_PERIOD_NS;
  endfunction

  task automatic await_bist_done(string what);
    logic [31:0] status;
    longint from;
    status = '0;
    from = cycle;
    while (!status[10]) begin
      reg_read(ADDR_STATUS, status);
      if (cycle > from + 3000) begin
        fail($sformatf("%s: BIST not done after 3000 cycles, STATUS %h", what, status));
        return;
      end
    end
    if (!status[11])
      fail($sformatf("%s: BIST failed, STATUS %h", what, status));
    wait_core_ready(1000);
    model.bist_clear(cycle);
  endtask

  // writes the start and checks that the readies fell after it
  task automatic start_bist(string what);
    longint requested;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    requested = cfg_req_cycle;
    if (ready_fall_cycle < requested || ready_any())
      fail($sformatf("%s: the readies did not fall after the BIST start", what));
  endtask

  task automatic bist_access_read();
    logic [31:0] data;
    real idle_periods;
    real busy_periods;

    // each read waits until the port has recovered from the one before
    idle_periods = 0.0;
    for (int i = 0; i < 4; i++) begin
      repeat (8) @(posedge clk_reg);
      reg_read(ADDR_STATUS, data);
      if (access_periods() > idle_periods)
        idle_periods = access_periods();
    end

    rov_macro_fault::start_count();
    start_bist("read during BIST");
    while (cycle < ready_fall_cycle + 300)
      @(posedge clk_core);
    if (all_ready_low < 300)
      fail("a ready rose within 300 cycles of an accepted BIST start");
    reg_read(ADDR_STATUS, data);
    busy_periods = access_periods();
    $display("bist_access: STATUS read in %0.2f register cycles with BIST running, at most %0.2f on the idle unit",
             busy_periods, idle_periods);

    // one register and one core period cover the phases of the two crossings
    if (busy_periods > idle_periods + 1.0 + core_period_ns / REG_PERIOD_NS)
      fail($sformatf("a STATUS read with BIST running took %0.2f register cycles, against %0.2f on the idle unit",
                     busy_periods, idle_periods));
    if (data[10:8] !== 3'b010)
      fail($sformatf("a STATUS read 300 cycles into BIST returns %h", data));

    await_bist_done("read during BIST");
    rov_macro_fault::counting = 1'b0;
    check_bist_operations();
  endtask

  task automatic bist_access_start();
    logic [31:0] status;
    logic [31:0] error;
    longint from;

    rov_macro_fault::start_count();
    start_bist("second start during BIST");
    while (cycle < ready_fall_cycle + 300)
      @(posedge clk_core);
    reg_write(ADDR_BIST_CTRL, 32'h1);

    // the refusal shows while the first BIST still runs
    status = '0;
    error = '0;
    from = cycle;
    while (!error[16] && !status[10] && cycle < from + 3000) begin
      reg_read(ADDR_ERROR, error);
      reg_read(ADDR_STATUS, status);
    end
    if (!error[16])
      fail($sformatf("a BIST start while BIST runs was not refused, ERROR %h STATUS %h", error, status));
    else if (status[10:9] !== 2'b01)
      fail($sformatf("BIST did not go on after a refused start, STATUS %h", status));

    // a second or longer March would access the macros more often
    await_bist_done("second start during BIST");
    rov_macro_fault::counting = 1'b0;
    check_bist_operations();
    expect_bist_refused = 1;
    expect_reg(ADDR_ERROR, ERROR_BITS, expected_error(), "after a start refused during BIST");
    clear_error(32'h0001_0000);
  endtask

  // STATUS reads around the start of BIST. The first trials reset the
  // register port once the core has taken the start, because a full
  // handshake keeps the first read about 30 core cycles away from it. Later
  // trials complete the handshake and then wait up to nine register cycles.
  // Reads follow each other until one cfg_req rises 64 core cycles after the
  // readies fell.
  task automatic bist_access_sweep();
    bit covered [START_OFFSETS];
    int reads;
    int running_reads;
    int first_offset [2];
    int count;

    for (int k = 0; k < START_OFFSETS; k++)
      covered[k] = 0;
    reads = 0;
    running_reads = 0;
    first_offset = '{START_OFFSETS, START_OFFSETS};

    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] data;
      int offset;
      longint fell_before;

      fell_before = ready_fall_cycle;
      if (trial < 6) begin
        u_cfg.begin_access(1'b1, ADDR_BIST_CTRL, 32'h1);
        for (int guard = 0; guard < 200 && ready_fall_cycle == fell_before; guard++)
          @(posedge clk_core);
        if (ready_fall_cycle == fell_before)
          fail("the readies did not fall after a BIST start");
        @(posedge clk_reg);
        #1.3;
        rst_reg_n = 1'b0;
        @(posedge clk_reg);
        #1.1;
        rst_reg_n = 1'b1;
        repeat (trial) @(posedge clk_reg);
      end else begin
        start_bist("reads around the BIST start");
        repeat (trial - 6) @(posedge clk_reg);
      end

      do begin
        reg_read(ADDR_STATUS, data);
        offset = int'($floor((cfg_req_rise_ns - ready_fall_ns) / core_period_ns));
        if (offset >= 0 && offset < START_OFFSETS) begin
          covered[offset] = 1;
          if (offset < first_offset[trial < 6])
            first_offset[trial < 6] = offset;
        end
        reads++;
        if (data[9])
          running_reads++;
        if (data[9] && data[8])
          fail($sformatf("STATUS read with cfg_req %0d core cycles after the readies fell for BIST returns %h", offset, data));
      end while (offset < START_OFFSETS);

      await_bist_done("reads around the BIST start");
    end

    count = 0;
    for (int k = 0; k < START_OFFSETS; k++)
      count += covered[k];
    $display("bist_access: %0d STATUS reads around the BIST start, %0d with BIST running, cfg_req at %0d offsets up to %0d core cycles, first at %0d after a port reset and %0d after a full handshake",
             reads, running_reads, count, START_OFFSETS - 1, first_offset[1], first_offset[0]);
    if (running_reads == 0)
      fail("no STATUS read around the BIST start saw BIST running");
  endtask

  task automatic test_bist_access();
    rov_wave wave;

    bist_access_read();
    bist_access_start();
    bist_access_sweep();

    // traffic resumes after the last BIST
    simple_wave(0, 0, 7, 0, 0, cycle, wave);
    wait_granted(wave, 1000);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "bist": test_bist();
      "stall": test_stall();
      "park": test_park();
      "wait_full": test_wait_full();
      "wait_fill": test_wait_fill();
      "latency": test_latency();
      "interleave": test_interleave();
      "random": test_random();
      "spread": test_spread();
      "no_bank": test_no_bank();
      "no_bank_ports": no_bank_ports();
      "no_bank_writes": no_bank_writes();
      "no_bank_read": no_bank_read();
      "no_bank_sweep": no_bank_sweep();
      "no_bank_resets": no_bank_resets();
      "no_bank_traffic": no_bank_traffic();
      "hot_bank": test_hot_bank();
      "reset_access": test_reset_access();
      "reset_access_read": reset_access_read();
      "reset_access_bist": reset_access_bist();
      "bist_access": test_bist_access();
      "bist_access_read": bist_access_read();
      "bist_access_start": bist_access_start();
      "bist_access_sweep": bist_access_sweep();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    model = new;
    for (int e = 0; e < ENGINES; e++) begin
      engine[e] = new(e);
      filler_salt[e] = 0;
      tkt_ready_since[e] = 0;
      tkt_shown[e] = 0;
      gnt_shown[e] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("inject_error"))
      model.inject_error = 1;

    start_up();

    // a comma-separated list runs its tests in turn
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          string name;
          name = test_name.substr(from, i - 1);
          run_test(name);
          check_idle_and_errors({"end of ", name});
          from = i + 1;
        end
      end
    end

    $display("test %s: %0d cycles, %0d grants checked, %0d tickets at exactly %0d cycles, %0d tickets late",
             test_name, cycle, model.grants_checked, model.checked_exact, LATENCY, model.checked_late);
    if (regs_check_bound)
      for (int b = 16; b < 19; b++)
        $display("register block: ERROR[%0d] set in the cycle of a clearing write %0d times", b, regs_check_overlaps[b]);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    if (all_failures() == 0 && model.grants_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench, %0d model, %0d rule, %0d register port, %0d register block failures",
               failures, model.failures, rule_failures, u_cfg.failures, regs_check_failures);
      $display("BENCH FAIL");
    end
    finished = 1;
  end

endmodule
