module rov_ingress #(
  parameter int ENGINE = 0,
  parameter int INFLIGHT = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        qin_valid,
  output logic        qin_ready,
  input  logic [47:0] qin_data,
  output logic        launch_valid,
  output logic [2:0]  launch_bank,
  output logic [55:0] launch_data,
  input  logic [2:0]  quad_taken,
  input  logic        ticket_valid,
  input  logic [2:0]  ticket_bank,
  input  logic [28:0] ticket_data,
  output logic        tkt_valid,
  input  logic        tkt_ready,
  output logic [31:0] tkt_data,
  output logic        idle
);

  localparam int TICKET_LATENCY = 48;
  localparam int DUE_STAGES = TICKET_LATENCY - 1;
  localparam int TAGS = 64;
  localparam int OUTSTANDING_LIMIT = TAGS - 1;

  // port register
  logic        input_valid;
  logic        ready_at_capture;
  logic [47:0] input_data;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid      <= 1'b0;
      ready_at_capture <= 1'b0;
    end else begin
      input_valid      <= qin_valid;
      ready_at_capture <= qin_ready;
    end
  end

  always_ff @(posedge clk)
    input_data <= qin_data;

  assign accepted = input_valid && ready_at_capture;

  // the wave slot is not needed before the entry request
  logic wave_slot_unused;

  assign wave_slot_unused = ^input_data[4:0];

  // hash stage 1, sums of the 6-bit digits
  // 64 = 1 mod 3 and mod 21, so these sums keep both residues
  logic [17:0] tile_x;
  logic [16:0] tile_y;
  logic [8:0]  bank_digits;
  logic [11:0] slot_digits;
  logic [5:0]  sequence_tag;

  assign tile_x = input_data[47:30];
  assign tile_y = input_data[29:13];

  assign bank_digits = 9'(tile_x[5:0]) + 9'(tile_x[11:6]) + 9'(tile_x[17:12])
                     + 9'(tile_y[5:0]) + 9'(tile_y[11:6]) + 9'(tile_y[16:12]);
  assign slot_digits = 12'(tile_x[5:0]) + 12'(tile_x[11:6]) + 12'(tile_x[17:12])
                     + 12'({tile_y[5:0], 4'b0000}) + 12'({tile_y[11:6], 4'b0000}) + 12'({tile_y[16:12], 4'b0000})
                     + 12'(tile_y[5:0]) + 12'(tile_y[11:6]) + 12'(tile_y[16:12]);

  logic        hash_valid;
  logic [8:0]  hash_bank_digits;
  logic [11:0] hash_slot_digits;
  logic        hash_parity;
  logic [5:0]  hash_tag;
  logic [34:0] hash_tile;
  logic [7:0]  hash_quad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_tag <= '0;
      hash_valid   <= 1'b0;
    end else begin
      hash_valid <= accepted;
      if (accepted)
        sequence_tag <= sequence_tag + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    hash_bank_digits <= bank_digits;
    hash_slot_digits <= slot_digits;
    hash_parity      <= tile_x[0] ^ tile_y[0];
    hash_tag         <= sequence_tag;
    hash_tile        <= {tile_x, tile_y};
    hash_quad        <= input_data[12:5];
  end

  // hash stage 2, residues
  logic [6:0] bank_fold;
  logic [1:0] bank_mod3;
  logic [2:0] bank;
  logic [6:0] slot_fold;
  logic [4:0] slot_hash;

  assign bank_fold = 7'(hash_bank_digits[5:0]) + 7'(hash_bank_digits[8:6]);
  assign slot_fold = 7'(hash_slot_digits[5:0]) + 7'(hash_slot_digits[11:6]);

  always_comb begin
    bank_mod3 = 2'(bank_fold % 7'd3);
    slot_hash = 5'(slot_fold % 7'd21);
  end

  always_comb begin
    case ({bank_mod3, hash_parity})
      3'b00_0: bank = 3'd0;
      3'b00_1: bank = 3'd3;
      3'b01_0: bank = 3'd4;
      3'b01_1: bank = 3'd1;
      3'b10_0: bank = 3'd2;
      default: bank = 3'd5;
    endcase
  end

  // the crossbar queue behind is the launch register
  assign launch_valid = hash_valid;
  assign launch_bank  = bank;
  assign launch_data  = {hash_tag, hash_tile, 7'(21 * ENGINE) + 7'(slot_hash), hash_quad};

  // quads between acceptance and the bank, and tickets not yet returned
  logic [3:0] inflight;
  logic [3:0] inflight_next;
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;
  logic       ticket_sent;
  logic       ready_next;

  assign inflight_next    = inflight + 4'(accepted) - 4'(quad_taken);
  assign outstanding_next = outstanding + 7'(accepted) - 7'(ticket_sent);

  // tickets leave out of order, so the count alone does not keep a tag from
  // being reused while its ticket is still held; each tag has a busy bit too
  logic [TAGS-1:0] busy;
  logic [5:0]      sent_tag;
  logic [5:0]      next_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (accepted)
        busy[sequence_tag] <= 1'b1;
      if (ticket_sent)
        busy[sent_tag] <= 1'b0;
    end
  end

  // the current ready may still bring one quad in before the new value holds,
  // so the next quad takes one of two tags
  assign next_tag = sequence_tag + 6'(accepted);

  assign ready_next = enable
                   && inflight_next + 4'(qin_ready) + 4'd1 <= 4'(INFLIGHT)
                   && outstanding_next + 7'(qin_ready) + 7'd1 <= 7'(OUTSTANDING_LIMIT)
                   && !busy[next_tag]
                   && !(qin_ready && busy[next_tag + 6'd1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight    <= '0;
      outstanding <= '0;
      qin_ready   <= 1'b0;
    end else begin
      inflight    <= inflight_next;
      outstanding <= outstanding_next;
      qin_ready   <= ready_next;
    end
  end

  // due times
  logic [DUE_STAGES-1:0] due_line;
  logic [5:0]            due_tag;
  logic                  due_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_line <= '0;
      due_tag  <= '0;
    end else begin
      due_line <= {due_line[DUE_STAGES-2:0], accepted};
      if (due_now)
        due_tag <= due_tag + 6'd1;
    end
  end

  assign due_now = due_line[DUE_STAGES-1];

  // ticket store, one gated entry per sequence tag
  logic [5:0]         ticket_tag;
  logic [4:0]         ticket_slot_hash;
  logic [23:0]        ticket_entry;
  logic [TAGS-1:0]    present;
  logic [TAGS-1:0]    overdue;
  logic [TAGS*24-1:0] store;

  // the engine's slots are 21 * ENGINE onwards, so five bits of slot are kept
  assign ticket_tag       = ticket_data[28:23];
  assign ticket_slot_hash = 5'(ticket_data[22:16] - 7'(21 * ENGINE));
  assign ticket_entry     = {ticket_bank, ticket_slot_hash, ticket_data[15:0]};

  for (genvar t = 0; t < TAGS; t++) begin : g_store
    logic        write;
    logic        entry_clk;
    logic [23:0] entry;

    assign write = ticket_valid && ticket_tag == 6'(t);

    rov_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= ticket_entry;

    assign store[t*24 +: 24] = entry;
  end

  // output queue in front of the pins
  logic        out_valid;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        push;
  logic [31:0] push_data;
  logic        queue_has_room;

  assign queue_has_room = !(out_valid && spare_valid);

  // late tickets, oldest group of eight tags first
  // The late ticket is picked a cycle ahead. The pick leaves out the ticket
  // offered now, whether or not it leaves, so that it never names a ticket
  // that has gone. Groups are scanned from the one of the next tag to be
  // issued, which holds the oldest tags, because that tag's ticket must leave
  // before qin_ready can rise again.
  logic [TAGS-1:0] late;
  logic [TAGS-1:0] late_open;
  logic [7:0]      late_groups;
  logic [2:0]      late_group;
  logic [7:0]      late_members;
  logic [5:0]      late_pick;
  logic [5:0]      late_tag;
  logic            late_found;

  assign late      = present & overdue;
  assign late_open = late & ~(late_found ? TAGS'(1) << late_tag : '0);

  always_comb begin
    for (int g = 0; g < 8; g++)
      late_groups[g] = |late_open[g*8 +: 8];
  end

  always_comb begin
    logic found;
    found      = 1'b0;
    late_group = '0;
    for (int step = 0; step < 8; step++) begin
      logic [2:0] group;
      group = sequence_tag[5:3] + 3'(step);
      if (!found && late_groups[group]) begin
        found      = 1'b1;
        late_group = group;
      end
    end
  end

  assign late_members = late_open[late_group*8 +: 8];

  always_comb begin
    late_pick = {late_group, 3'd0};
    for (int m = 7; m >= 0; m--) begin
      if (late_members[m])
        late_pick = {late_group, 3'(m)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_found <= 1'b0;
      late_tag   <= '0;
    end else begin
      late_found <= |late_open;
      late_tag   <= late_pick;
    end
  end

  // on-time ticket first
  logic       on_time;
  logic       send_late;
  logic [5:0] send_tag;

  assign on_time   = due_now && present[due_tag] && queue_has_room;
  assign send_late = !on_time && late_found && queue_has_room;
  assign push      = on_time || send_late;
  assign send_tag  = on_time ? due_tag : late_tag;

  always_comb begin
    logic [23:0] entry;
    entry     = store[send_tag*24 +: 24];
    push_data = {send_tag, 7'(21 * ENGINE) + 7'(entry[20:16]), entry[23:21], entry[15:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      overdue <= '0;
    end else begin
      if (ticket_valid)
        present[ticket_tag] <= 1'b1;
      if (due_now && !on_time)
        overdue[due_tag] <= 1'b1;
      if (push) begin
        present[send_tag] <= 1'b0;
        overdue[send_tag] <= 1'b0;
      end
    end
  end

  // tkt_ready decides at the edge whether the register holds, so it is the
  // one port input that reaches logic before its register
  logic out_free;

  assign out_free = !out_valid || tkt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      ticket_sent <= 1'b0;
    end else begin
      ticket_sent <= out_valid && tkt_ready;
      sent_tag    <= tkt_data[31:26];
      if (out_free) begin
        out_valid   <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (!spare_valid) begin
        spare_valid <= push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        tkt_data   <= spare_data;
        spare_data <= push_data;
      end else begin
        tkt_data <= push_data;
      end
    end else if (!spare_valid) begin
      spare_data <= push_data;
    end
  end

  assign tkt_valid = out_valid;

  assign idle = outstanding == '0 && inflight == '0 && !accepted && !hash_valid
             && !out_valid && !ticket_sent;

endmodule
