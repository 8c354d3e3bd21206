package rov_engine_pkg;

  import rov_ref_pkg::*;

  // tile owner map shared by all engines (rule E1)
  int tile_owner [longint];
  int rule_failures = 0;

  function automatic void rule_fail(longint cycle, string message);
    rule_failures++;
    $display("RULE cycle %0d: %s", cycle, message);
  endfunction

  class rov_wave;
    int serial;
    int slot;
    int x [8];
    int y [8];
    int pos [8];
    int cov [8];
    int bank [8];
    int tile_slot [8];
    logic [15:0] tickets [8];
    int sent;
    int tickets_back;
    bit entries_queued;
    int entries_sent;
    bit granted;
    bit [7:0] hold;
    longint release_cycle [8];
    int release_delay;
    int released;
    longint first_accepted;
    longint last_accepted;
    longint last_entry;
    longint grant_cycle;
    longint ticket_cycle [8];
  endclass

  class rov_item;
    logic [47:0] data;
    rov_wave wave;
    int index;
    int bank;
    longint earliest;
  endclass

  class rov_engine;

    int id;
    rov_wave waves [$];
    bit slot_busy [WAVE_SLOTS];
    rov_wave seq_wave [64];
    int seq_index [64];
    int next_seq;
    int next_serial;
    int last_sent_serial;
    int last_entry_serial;

    rov_item quad_queue [$];
    rov_item entry_queue [$];
    rov_item release_queue [$];

    // pins
    bit qin_valid;
    logic [47:0] qin_data;
    rov_item qin_item;
    bit ent_valid;
    logic [39:0] ent_data;
    rov_item ent_item;
    bit rel_valid;
    logic [31:0] rel_data;
    rov_item rel_item;
    bit tkt_ready;
    bit gnt_ready;

    // behaviour
    bit slotted;
    int gap_percent;
    int ticket_stall_percent;
    int grant_stall_percent;
    int release_delay;
    int release_jitter;
    bit entries_enabled;

    // statistics
    int quads_accepted;
    int quad_stalls;
    int entries_accepted;
    int releases_accepted;
    longint last_entry_cycle;
    int pixels_accepted;
    int entry_wait;
    int entry_wait_max;
    int waves_granted;
    longint last_release_cycle;

    function new(int engine);
      id = engine;
      slotted = 0;
      gap_percent = 0;
      ticket_stall_percent = 0;
      grant_stall_percent = 0;
      release_delay = 2;
      release_jitter = 0;
      entries_enabled = 1;
      flush();
    endfunction

    // rule E7: everything in flight is forgotten at a core reset
    function void flush();
      waves.delete();
      quad_queue.delete();
      entry_queue.delete();
      release_queue.delete();
      for (int w = 0; w < WAVE_SLOTS; w++)
        slot_busy[w] = 0;
      for (int t = 0; t < 64; t++)
        seq_wave[t] = null;
      next_seq = 0;
      last_sent_serial = -1;
      last_entry_serial = -1;
      qin_valid = 0;
      ent_valid = 0;
      rel_valid = 0;
      qin_item = null;
      ent_item = null;
      rel_item = null;
      tkt_ready = 1;
      gnt_ready = 1;
      entry_wait = 0;
    endfunction

    function int free_wave_slots();
      int count;
      count = 0;
      for (int w = 0; w < WAVE_SLOTS; w++)
        if (!slot_busy[w])
          count++;
      return count;
    endfunction

    function bit busy();
      return waves.size() != 0 || quad_queue.size() != 0 || entry_queue.size() != 0 ||
             release_queue.size() != 0 || qin_valid || ent_valid || rel_valid;
    endfunction

    // a wave of eight quads, rules E1, E4 and E5 checked here
    function rov_wave add_wave(int x [8], int y [8], int pos [8], int cov [8], longint earliest, longint cycle);
      rov_wave wave;
      int wave_slot;
      wave_slot = -1;
      for (int w = 0; w < WAVE_SLOTS; w++)
        if (wave_slot < 0 && !slot_busy[w])
          wave_slot = w;
      if (wave_slot < 0)
        return null;
      wave = new;
      wave.serial = next_serial++;
      wave.slot = wave_slot;
      wave.hold = '0;
      wave.release_delay = release_delay;
      slot_busy[wave_slot] = 1;
      for (int i = 0; i < 8; i++) begin
        longint key;
        wave.x[i] = x[i];
        wave.y[i] = y[i];
        wave.pos[i] = pos[i];
        wave.cov[i] = cov[i];
        wave.bank[i] = bank_of(x[i], y[i]);
        wave.tile_slot[i] = slot_of(id, x[i], y[i]);
        wave.ticket_cycle[i] = -1;
        key = tile_key(x[i], y[i]);
        if (tile_owner.exists(key) && tile_owner[key] != id)
          rule_fail(cycle, $sformatf("E1: engine %0d sends tile (%0d,%0d) of engine %0d", id, x[i], y[i], tile_owner[key]));
        tile_owner[key] = id;
        for (int k = 0; k < i; k++) begin
          if (wave.bank[k] == wave.bank[i] && wave.tile_slot[k] == wave.tile_slot[i] &&
              (wave.x[k] != x[i] || wave.y[k] != y[i]))
            rule_fail(cycle, $sformatf("E4: engine %0d wave %0d has two tiles in bank %0d slot %0d", id, wave.serial, wave.bank[i], wave.tile_slot[i]));
          if (wave.x[k] == x[i] && wave.y[k] == y[i] && wave.pos[k] == pos[i] && (wave.cov[k] & cov[i]) != 0)
            rule_fail(cycle, $sformatf("E5: engine %0d wave %0d covers a pixel twice", id, wave.serial));
        end
      end
      for (int i = 0; i < 8; i++) begin
        rov_item item;
        item = new;
        item.data = pack_quad(x[i], y[i], pos[i], cov[i], wave_slot);
        item.wave = wave;
        item.index = i;
        item.bank = wave.bank[i];
        item.earliest = earliest;
        quad_queue.push_back(item);
      end
      waves.push_back(wave);
      return wave;
    endfunction

    function void release_quad(rov_wave wave, int index, longint earliest);
      rov_item item;
      item = new;
      item.data = 48'(pack_release(wave.cov[index], wave.pos[index], wave.tile_slot[index], wave.bank[index]));
      item.wave = wave;
      item.index = index;
      item.bank = wave.bank[index];
      item.earliest = earliest;
      release_queue.push_back(item);
    endfunction

    function void release_wave(rov_wave wave, longint earliest);
      for (int i = 0; i < 8; i++)
        release_quad(wave, i, earliest);
    endfunction

    // deliberate error traffic, outside the engine rules
    function void raw_release(logic [31:0] data, longint earliest);
      rov_item item;
      item = new;
      item.data = 48'(data);
      item.wave = null;
      item.bank = int'(data[17:15]);
      item.earliest = earliest;
      release_queue.push_back(item);
    endfunction

    function void raw_entry(logic [39:0] data, longint earliest);
      rov_item item;
      item = new;
      item.data = 48'(data);
      item.wave = null;
      item.bank = int'(data[33:31]);
      item.earliest = earliest;
      entry_queue.push_back(item);
    endfunction

    function void retire(rov_wave wave);
      foreach (waves[i]) begin
        if (waves[i] == wave) begin
          waves.delete(i);
          break;
        end
      end
    endfunction

    // port transfers seen at one edge
    function void sample(longint cycle, bit qin_ready, bit tkt_valid, logic [31:0] tkt_data,
                         bit ent_ready, bit rel_ready, bit gnt_valid, logic [11:0] gnt_data);
      if (qin_valid && qin_ready) begin
        rov_wave wave;
        wave = qin_item.wave;
        if (wave.serial != last_sent_serial) begin
          foreach (waves[i])
            if (waves[i].serial == last_sent_serial && waves[i].sent != 8)
              rule_fail(cycle, $sformatf("E2: engine %0d starts wave %0d before wave %0d is sent", id, wave.serial, last_sent_serial));
          last_sent_serial = wave.serial;
        end
        seq_wave[next_seq] = wave;
        seq_index[next_seq] = qin_item.index;
        next_seq = (next_seq + 1) % 64;
        if (wave.sent == 0)
          wave.first_accepted = cycle;
        wave.last_accepted = cycle;
        wave.sent++;
        quads_accepted++;
        pixels_accepted += $countones(qin_item.data[8:5]);
        qin_valid = 0;
        qin_item = null;
      end

      if (tkt_valid && tkt_ready) begin
        int seq;
        seq = int'(tkt_data[31:26]);
        if (seq_wave[seq] != null) begin
          rov_wave wave;
          wave = seq_wave[seq];
          wave.tickets[seq_index[seq]] = tkt_data[15:0];
          wave.ticket_cycle[seq_index[seq]] = cycle;
          wave.tickets_back++;
          seq_wave[seq] = null;
        end
      end

      if (qin_valid && !qin_ready)
        quad_stalls++;

      if (ent_valid) begin
        if (ent_ready) begin
          entries_accepted++;
          last_entry_cycle = cycle;
          if (ent_item.wave != null) begin
            ent_item.wave.entries_sent++;
            ent_item.wave.last_entry = cycle;
          end
          ent_valid = 0;
          ent_item = null;
          entry_wait = 0;
        end else begin
          entry_wait++;
          if (entry_wait > entry_wait_max)
            entry_wait_max = entry_wait;
        end
      end

      if (rel_valid && rel_ready) begin
        last_release_cycle = cycle;
        releases_accepted++;
        if (rel_item.wave != null) begin
          rel_item.wave.release_cycle[rel_item.index] = cycle;
          rel_item.wave.released++;
          if (rel_item.wave.released == 8)
            retire(rel_item.wave);
        end
        rel_valid = 0;
        rel_item = null;
      end

      if (gnt_valid && gnt_ready) begin
        int wave_slot;
        rov_wave found;
        wave_slot = int'(gnt_data[4:0]);
        found = null;
        foreach (waves[i])
          if (found == null && waves[i].slot == wave_slot && slot_busy[wave_slot] && !waves[i].granted)
            found = waves[i];
        if (found == null) begin
          rule_fail(cycle, $sformatf("engine %0d grant for wave slot %0d that has no waiting wave", id, wave_slot));
        end else begin
          if (found.entries_sent != 8)
            rule_fail(cycle, $sformatf("engine %0d wave %0d granted after %0d entries", id, found.serial, found.entries_sent));
          found.granted = 1;
          found.grant_cycle = cycle;
          slot_busy[wave_slot] = 0;
          waves_granted++;
          for (int k = 0; k < 8; k++)
            if (!found.hold[k])
              release_quad(found, k, cycle + found.release_delay + (release_jitter > 0 ? $urandom_range(release_jitter) : 0));
        end
      end
    endfunction

    function bit turn(int bank, longint cycle);
      return !slotted || bank == int'((id + cycle) % 6);
    endfunction

    function bit gap();
      return gap_percent > 0 && $urandom_range(99) < gap_percent;
    endfunction

    // next pin values, applied after the edge
    function void drive(longint cycle);
      // entries in wave order (rule E3), once all eight tickets are back
      if (entries_enabled) begin
        foreach (waves[i]) begin
          if (!waves[i].entries_queued) begin
            if (waves[i].tickets_back != 8)
              break;
            if (waves[i].serial < last_entry_serial)
              rule_fail(cycle, $sformatf("E3: engine %0d wave %0d enters after wave %0d", id, waves[i].serial, last_entry_serial));
            last_entry_serial = waves[i].serial;
            waves[i].entries_queued = 1;
            for (int k = 0; k < 8; k++) begin
              rov_item item;
              item = new;
              item.data = 48'(pack_entry(waves[i].tickets[k], waves[i].cov[k], waves[i].pos[k],
                                          waves[i].tile_slot[k], waves[i].bank[k], waves[i].slot));
              item.wave = waves[i];
              item.index = k;
              item.bank = waves[i].bank[k];
              item.earliest = cycle;
              entry_queue.push_back(item);
            end
          end
        end
      end

      if (!qin_valid && quad_queue.size() != 0) begin
        if (quad_queue[0].earliest <= cycle && turn(quad_queue[0].bank, cycle) && !gap()) begin
          qin_item = quad_queue.pop_front();
          qin_data = qin_item.data;
          qin_valid = 1;
        end
      end

      if (!ent_valid && entry_queue.size() != 0) begin
        if (entry_queue[0].earliest <= cycle && turn(entry_queue[0].bank, cycle) && !gap()) begin
          ent_item = entry_queue.pop_front();
          ent_data = ent_item.data[39:0];
          ent_valid = 1;
        end
      end

      // releases of granted quads go in any order (rule E6 fixes none)
      if (!rel_valid && release_queue.size() != 0 && !gap()) begin
        foreach (release_queue[i]) begin
          if (release_queue[i].earliest <= cycle && turn(release_queue[i].bank, cycle)) begin
            rel_item = release_queue[i];
            release_queue.delete(i);
            rel_data = rel_item.data[31:0];
            rel_valid = 1;
            break;
          end
        end
      end

      tkt_ready = !(ticket_stall_percent > 0 && $urandom_range(99) < ticket_stall_percent);
      gnt_ready = !(grant_stall_percent > 0 && $urandom_range(99) < grant_stall_percent);
    endfunction

  endclass

endpackage
