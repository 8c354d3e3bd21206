package rov_ref_pkg;

  localparam int ENGINES = 6;
  localparam int BANKS = 6;
  localparam int SLOTS = 128;
  localparam int WAVE_SLOTS = 32;
  localparam int LATENCY = 48;
  localparam int SLOT_LIMIT = 15;

  // a quad and a release take different paths from their ports to the bank,
  // so the model treats this many cycles either side of a port transfer as
  // unknown order at the bank
  localparam int SKEW = 8;

  // kept by the checker bound into the register block, when it is compiled in
  bit regs_check_bound = 0;
  int regs_check_failures = 0;
  int regs_check_overlaps [32];

  function automatic int bank_of(int x, int y);
    return (x + y) % 6;
  endfunction

  function automatic int slot_of(int engine, int x, int y);
    return 21 * engine + (x + 17 * y) % 21;
  endfunction

  function automatic longint tile_key(int x, int y);
    return (longint'(x) << 20) | longint'(y);
  endfunction

  // pixel j of a quad at position pos, as an index into the slot's 64 counters
  function automatic int counter_index(int pos, int j);
    int quadrant;
    int quad;
    int px;
    int py;
    quadrant = (pos >> 2) & 3;
    quad = pos & 3;
    px = 2 * (quad & 1) + (j & 1);
    py = 2 * ((quad >> 1) & 1) + ((j >> 1) & 1);
    return 16 * quadrant + 4 * py + px;
  endfunction

  function automatic logic [47:0] pack_quad(int x, int y, int pos, int cov, int wave);
    logic [47:0] d;
    d = '0;
    d[4:0] = wave[4:0];
    d[8:5] = cov[3:0];
    d[12:9] = pos[3:0];
    d[29:13] = y[16:0];
    d[47:30] = x[17:0];
    return d;
  endfunction

  function automatic logic [39:0] pack_entry(logic [15:0] tickets, int cov, int pos, int slot, int bank, int wave);
    logic [39:0] d;
    d = '0;
    d[15:0] = tickets;
    d[19:16] = cov[3:0];
    d[23:20] = pos[3:0];
    d[30:24] = slot[6:0];
    d[33:31] = bank[2:0];
    d[38:34] = wave[4:0];
    return d;
  endfunction

  function automatic logic [31:0] pack_release(int cov, int pos, int slot, int bank);
    logic [31:0] d;
    d = '0;
    d[3:0] = cov[3:0];
    d[7:4] = pos[3:0];
    d[14:8] = slot[6:0];
    d[17:15] = bank[2:0];
    return d;
  endfunction

  class rov_quad_record;
    int engine;
    int seq;
    int x;
    int y;
    int bank;
    int slot;
    int pos;
    int cov;
    int wave;
    logic [15:0] tickets;
    longint accepted;
    longint offered;
    bit may_park;
    bit surely_parked;
  endclass

  // pushes to an unpacked array of queues are lost in Verilator 5.046, so
  // every such queue sits in an object of its own
  class rov_record_list;
    rov_quad_record items [$];

    function void push(rov_quad_record record);
      items.push_back(record);
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction

    function rov_quad_record get(int index);
      return items[index];
    endfunction
  endclass

  class rov_ref_model;

    int unsigned issue [BANKS][SLOTS][64];
    int unsigned serve [BANKS][SLOTS][64];
    int outstanding [BANKS][SLOTS];
    longint holder [BANKS][SLOTS];
    longint release_history [BANKS][SLOTS][16];
    int release_pointer [BANKS][SLOTS];

    int next_seq [ENGINES];
    rov_quad_record pending [ENGINES][64];
    int pending_count [ENGINES];
    rov_record_list ticketed [ENGINES];
    rov_record_list gathering [ENGINES][WAVE_SLOTS];
    rov_record_list granted [ENGINES];

    // engine-bank park tracking
    int park_open [ENGINES][BANKS];
    longint park_closed [ENGINES][BANKS];

    bit [5:0] expect_release_error;
    bit [5:0] expect_entry_error;
    bit expect_no_bank_release;
    bit expect_no_bank_entry;
    int no_bank_releases;
    int no_bank_entries;

    int failures;
    int checked_exact;
    int checked_late;
    int grants_checked;
    bit inject_error;
    longint last_ticket_latency [ENGINES];

    function new();
      failures = 0;
      inject_error = 0;
      for (int e = 0; e < ENGINES; e++) begin
        ticketed[e] = new;
        granted[e] = new;
        for (int w = 0; w < WAVE_SLOTS; w++)
          gathering[e][w] = new;
      end
      clear_all();
    endfunction

    function void fail(longint cycle, string message);
      failures++;
      $display("MISMATCH cycle %0d: %s", cycle, message);
    endfunction

    function void clear_counts();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          for (int c = 0; c < 64; c++) begin
            issue[b][s][c] = 0;
            serve[b][s][c] = 0;
          end
          outstanding[b][s] = 0;
          holder[b][s] = -1;
          release_pointer[b][s] = 0;
          for (int h = 0; h < 16; h++)
            release_history[b][s][h] = -1000;
        end
      end
    endfunction

    function void clear_all();
      clear_counts();
      for (int e = 0; e < ENGINES; e++)
        clear_engine(e);
      expect_release_error = '0;
      expect_entry_error = '0;
      expect_no_bank_release = 0;
      expect_no_bank_entry = 0;
    endfunction

    function void clear_engine(int engine);
      next_seq[engine] = 0;
      pending_count[engine] = 0;
      for (int t = 0; t < 64; t++)
        pending[engine][t] = null;
      ticketed[engine].clear();
      granted[engine].clear();
      for (int w = 0; w < WAVE_SLOTS; w++)
        gathering[engine][w].clear();
      for (int b = 0; b < BANKS; b++) begin
        park_open[engine][b] = 0;
        park_closed[engine][b] = -1000;
      end
    endfunction

    // core reset: every count, tag and outstanding quad is gone
    function void core_reset();
      clear_all();
    endfunction

    // end of BIST: clearing as after a core reset, tags continue
    function void bist_clear(longint cycle);
      if (!idle())
        fail(cycle, "BIST ran while the model holds outstanding work");
      clear_counts();
    endfunction

    function int recent_releases(int bank, int slot, longint from_cycle, longint to_cycle);
      int count;
      count = 0;
      for (int h = 0; h < 16; h++) begin
        if (release_history[bank][slot][h] >= from_cycle && release_history[bank][slot][h] <= to_cycle)
          count++;
      end
      return count;
    endfunction

    function longint last_release(int bank, int slot);
      longint latest;
      latest = -1000;
      for (int h = 0; h < 16; h++) begin
        if (release_history[bank][slot][h] > latest)
          latest = release_history[bank][slot][h];
      end
      return latest;
    endfunction

    function rov_quad_record accept_quad(int engine, logic [47:0] data, longint cycle);
      rov_quad_record record;
      longint key;
      int count;
      record = new;
      record.engine = engine;
      record.wave = int'(data[4:0]);
      record.cov = int'(data[8:5]);
      record.pos = int'(data[12:9]);
      record.y = int'(data[29:13]);
      record.x = int'(data[47:30]);
      record.bank = bank_of(record.x, record.y);
      record.slot = slot_of(engine, record.x, record.y);
      record.accepted = cycle;
      record.offered = -1;
      record.seq = next_seq[engine];
      next_seq[engine] = (next_seq[engine] + 1) % 64;
      key = tile_key(record.x, record.y);

      if (pending[engine][record.seq] != null)
        fail(cycle, $sformatf("engine %0d accepted a quad while tag %0d is still without a ticket", engine, record.seq));
      if (pending_count[engine] >= 63)
        fail(cycle, $sformatf("engine %0d accepted a 64th quad without a ticket", engine));

      // can this quad have parked at its bank
      count = outstanding[record.bank][record.slot];
      record.may_park = 0;
      record.surely_parked = 0;
      if (park_open[engine][record.bank] > 0 || park_closed[engine][record.bank] + SKEW >= cycle)
        record.may_park = 1;
      if (count > 0 && holder[record.bank][record.slot] != key) begin
        record.may_park = 1;
        if (count > SKEW)
          record.surely_parked = 1;
      end
      if (count == 0 && holder[record.bank][record.slot] != key && holder[record.bank][record.slot] != -1 &&
          last_release(record.bank, record.slot) + SKEW >= cycle)
        record.may_park = 1;
      if (count > 0 && holder[record.bank][record.slot] == key &&
          count + recent_releases(record.bank, record.slot, cycle - SKEW, cycle) >= SLOT_LIMIT)
        record.may_park = 1;
      if (record.may_park)
        park_open[engine][record.bank]++;

      // tickets by acceptance order, since one engine owns the slot
      record.tickets = '0;
      for (int j = 0; j < 4; j++) begin
        if (record.cov[j]) begin
          int c;
          c = counter_index(record.pos, j);
          record.tickets[4*j +: 4] = 4'(issue[record.bank][record.slot][c]);
          issue[record.bank][record.slot][c] = (issue[record.bank][record.slot][c] + 1) % 16;
        end
      end
      if (inject_error && record.cov != 0) begin
        record.tickets[3:0] = record.tickets[3:0] + 4'd1;
        inject_error = 0;
      end

      outstanding[record.bank][record.slot]++;
      holder[record.bank][record.slot] = key;
      pending[engine][record.seq] = record;
      pending_count[engine]++;
      return record;
    endfunction

    // offered is the edge that raised tkt_valid; ready_since is the first
    // edge after the last one at which tkt_ready was low
    function void accept_ticket(int engine, logic [31:0] data, longint offered, longint cycle, longint ready_since);
      rov_quad_record record;
      int seq;
      longint latency;
      seq = int'(data[31:26]);
      record = pending[engine][seq];
      if (record == null) begin
        fail(cycle, $sformatf("engine %0d ticket with tag %0d has no accepted quad", engine, seq));
        return;
      end
      pending[engine][seq] = null;
      pending_count[engine]--;
      record.offered = offered;
      latency = offered - record.accepted;
      last_ticket_latency[engine] = latency;

      if (data[15:0] !== record.tickets || int'(data[18:16]) != record.bank || int'(data[25:19]) != record.slot)
        fail(cycle, $sformatf("engine %0d tag %0d ticket %h bank %0d slot %0d, expected %h bank %0d slot %0d",
                              engine, seq, data[15:0], data[18:16], data[25:19], record.tickets, record.bank, record.slot));

      if (!record.may_park && ready_since <= record.accepted + 1) begin
        checked_exact++;
        if (latency != LATENCY)
          fail(cycle, $sformatf("engine %0d tag %0d ticket latency %0d, expected %0d", engine, seq, latency, LATENCY));
      end else begin
        checked_late++;
        if (latency < LATENCY)
          fail(cycle, $sformatf("engine %0d tag %0d ticket early at latency %0d", engine, seq, latency));
      end

      if (record.may_park) begin
        park_open[engine][record.bank]--;
        park_closed[engine][record.bank] = cycle;
      end
      ticketed[engine].push(record);
    endfunction

    function void accept_entry(int engine, logic [39:0] data, longint cycle);
      int bank;
      int slot;
      int wave;
      int found;
      rov_record_list list;
      rov_quad_record record;
      bank = int'(data[33:31]);
      slot = int'(data[30:24]);
      wave = int'(data[38:34]);
      if (bank >= BANKS) begin
        expect_no_bank_entry = 1;
        no_bank_entries++;
        return;
      end
      if (outstanding[bank][slot] == 0) begin
        expect_entry_error[bank] = 1'b1;
        return;
      end
      found = -1;
      list = ticketed[engine];
      for (int i = 0; i < list.size(); i++) begin
        rov_quad_record r;
        r = list.get(i);
        if (found < 0 && r.bank == bank && r.slot == slot && r.pos == int'(data[23:20]) &&
            r.cov == int'(data[19:16]) && r.tickets == data[15:0])
          found = i;
      end
      if (found < 0) begin
        fail(cycle, $sformatf("engine %0d entry %h matches no ticketed quad", engine, data));
        return;
      end
      record = list.get(found);
      record.wave = wave;
      list.remove(found);
      list = gathering[engine][wave];
      list.push(record);
    endfunction

    function void accept_release(int engine, logic [31:0] data, longint cycle);
      int bank;
      int slot;
      int pos;
      int cov;
      int found;
      rov_record_list list;
      bank = int'(data[17:15]);
      slot = int'(data[14:8]);
      pos = int'(data[7:4]);
      cov = int'(data[3:0]);
      if (bank >= BANKS) begin
        expect_no_bank_release = 1;
        no_bank_releases++;
        return;
      end
      if (outstanding[bank][slot] == 0) begin
        expect_release_error[bank] = 1'b1;
        return;
      end
      found = -1;
      list = granted[engine];
      for (int i = 0; i < list.size(); i++) begin
        rov_quad_record r;
        r = list.get(i);
        if (found < 0 && r.bank == bank && r.slot == slot && r.pos == pos && r.cov == cov)
          found = i;
      end
      if (found < 0) begin
        fail(cycle, $sformatf("engine %0d release %h of a quad that holds no grant (rule E6)", engine, data));
        return;
      end
      list.remove(found);
      for (int j = 0; j < 4; j++) begin
        if (cov[j]) begin
          int c;
          c = counter_index(pos, j);
          serve[bank][slot][c] = (serve[bank][slot][c] + 1) % 16;
        end
      end
      outstanding[bank][slot]--;
      release_history[bank][slot][release_pointer[bank][slot]] = cycle;
      release_pointer[bank][slot] = (release_pointer[bank][slot] + 1) % 16;
    endfunction

    function void accept_grant(int engine, logic [11:0] data, longint cycle);
      int wave;
      rov_record_list list;
      wave = int'(data[4:0]);
      if (data[11:5] != 0)
        fail(cycle, $sformatf("engine %0d grant reserved bits %h", engine, data[11:5]));
      list = gathering[engine][wave];
      if (list.size() != 8) begin
        fail(cycle, $sformatf("engine %0d wave %0d granted with %0d entries", engine, wave, list.size()));
        return;
      end
      for (int i = 0; i < 8; i++) begin
        rov_quad_record r;
        r = list.get(i);
        for (int j = 0; j < 4; j++) begin
          if (r.cov[j]) begin
            int c;
            c = counter_index(r.pos, j);
            if (serve[r.bank][r.slot][c] != int'(r.tickets[4*j +: 4]))
              fail(cycle, $sformatf("engine %0d wave %0d granted while bank %0d slot %0d counter %0d serves %0d and the ticket is %0d",
                                    engine, wave, r.bank, r.slot, c, serve[r.bank][r.slot][c], r.tickets[4*j +: 4]));
          end
        end
        granted[engine].push(r);
      end
      list.clear();
      grants_checked++;
    endfunction

    function bit idle();
      for (int e = 0; e < ENGINES; e++) begin
        if (pending_count[e] != 0 || ticketed[e].size() != 0 || granted[e].size() != 0)
          return 0;
        for (int w = 0; w < WAVE_SLOTS; w++)
          if (gathering[e][w].size() != 0)
            return 0;
      end
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SLOTS; s++)
          if (outstanding[b][s] != 0)
            return 0;
      return 1;
    endfunction

  endclass

endpackage
