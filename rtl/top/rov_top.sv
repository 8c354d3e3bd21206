module rov_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,
  input  logic [5:0]   qin_valid,
  output logic [5:0]   qin_ready,
  input  logic [287:0] qin_data,
  output logic [5:0]   tkt_valid,
  input  logic [5:0]   tkt_ready,
  output logic [191:0] tkt_data,
  input  logic [5:0]   ent_valid,
  output logic [5:0]   ent_ready,
  input  logic [239:0] ent_data,
  input  logic [5:0]   rel_valid,
  output logic [5:0]   rel_ready,
  input  logic [191:0] rel_data,
  output logic [5:0]   gnt_valid,
  input  logic [5:0]   gnt_ready,
  output logic [71:0]  gnt_data,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  localparam int ENGINES = 6;
  localparam int BANKS = 6;

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  rov_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  rov_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reg_rst_n)
  );

  // the core reset as the register port sees it
  logic core_rst_reg_n;

  rov_reset_sync u_core_reset_reg_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_reg_n)
  );

  // bank signals, bank b in slice b
  logic [BANKS-1:0]        quad_valid;
  logic [BANKS*3-1:0]      quad_engine;
  logic [BANKS*56-1:0]     quad_payload;
  logic [BANKS*6-1:0]      quad_ready;
  logic [BANKS-1:0]        ticket_valid;
  logic [BANKS*3-1:0]      ticket_engine;
  logic [BANKS*6-1:0]      ticket_seq;
  logic [BANKS*7-1:0]      ticket_slot;
  logic [BANKS*16-1:0]     ticket_tickets;
  logic [BANKS-1:0]        ticket_ready;
  logic [BANKS-1:0]        entry_valid;
  logic [BANKS*3-1:0]      entry_engine;
  logic [BANKS*36-1:0]     entry_payload;
  logic [BANKS*6-1:0]      entry_ready;
  logic [BANKS-1:0]        release_valid;
  logic [BANKS*15-1:0]     release_payload;
  logic [BANKS-1:0]        release_ready;
  logic [BANKS-1:0]        grant_valid;
  logic [BANKS*3-1:0]      grant_engine;
  logic [BANKS*5-1:0]      grant_wave;
  logic [BANKS-1:0]        grant_ready;
  logic [BANKS-1:0]        bank_idle;
  logic [BANKS-1:0]        bank_ready;
  logic [BANKS-1:0]        bank_error_release;
  logic [BANKS-1:0]        bank_error_entry;
  logic                    bist_start;
  logic [BANKS-1:0]        bist_done;
  logic [BANKS*9-1:0]      bist_fail;

  // core ready once every bank has cleared, ports closed for BIST
  logic core_ready;
  logic bist_hold;
  logic port_enable;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= &bank_ready;
  end

  assign port_enable = core_ready && !bist_hold;

  // quad ingress and ticket return
  logic [ENGINES-1:0]    launch_valid;
  logic [ENGINES*3-1:0]  launch_bank;
  logic [ENGINES*56-1:0] launch_data;
  logic [ENGINES*3-1:0]  quad_taken;
  logic [ENGINES-1:0]    ticket_back_valid;
  logic [ENGINES*3-1:0]  ticket_back_bank;
  logic [ENGINES*29-1:0] ticket_back_data;
  logic [ENGINES-1:0]    ingress_idle;

  for (genvar e = 0; e < ENGINES; e++) begin : g_ingress
    rov_ingress #(
      .ENGINE (e)
    ) u_ingress (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (port_enable),
      .qin_valid    (qin_valid[e]),
      .qin_ready    (qin_ready[e]),
      .qin_data     (qin_data[e*48 +: 48]),
      .launch_valid (launch_valid[e]),
      .launch_bank  (launch_bank[e*3 +: 3]),
      .launch_data  (launch_data[e*56 +: 56]),
      .quad_taken   (quad_taken[e*3 +: 3]),
      .ticket_valid (ticket_back_valid[e]),
      .ticket_bank  (ticket_back_bank[e*3 +: 3]),
      .ticket_data  (ticket_back_data[e*29 +: 29]),
      .tkt_valid    (tkt_valid[e]),
      .tkt_ready    (tkt_ready[e]),
      .tkt_data     (tkt_data[e*32 +: 32]),
      .idle         (ingress_idle[e])
    );
  end

  // crossbars
  logic [4:0] xbar_empty;
  logic [ENGINES-1:0] quad_space_unused;

  rov_xbar #(
    .WIDTH             (56),
    .DEPTH             (5),
    .IN_STAGES         (0),
    .SENDER_REGISTERED (1)
  ) u_quad_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .in_valid   (launch_valid),
    .in_dest    (launch_bank),
    .in_data    (launch_data),
    .in_ready   (quad_space_unused),
    .in_taken   (quad_taken),
    .out_ready  (quad_ready),
    .out_valid  (quad_valid),
    .out_source (quad_engine),
    .out_data   (quad_payload),
    .empty      (xbar_empty[0])
  );

  logic [BANKS*29-1:0] ticket_payload;
  logic [BANKS*3-1:0]  ticket_taken_unused;

  for (genvar b = 0; b < BANKS; b++) begin : g_ticket_payload
    assign ticket_payload[b*29 +: 29] = {ticket_seq[b*6 +: 6], ticket_slot[b*7 +: 7], ticket_tickets[b*16 +: 16]};
  end

  rov_xbar #(
    .WIDTH             (29),
    .DEPTH             (4),
    .IN_STAGES         (1),
    .SENDER_REGISTERED (0)
  ) u_ticket_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (1'b1),
    .in_valid   (ticket_valid),
    .in_dest    (ticket_engine),
    .in_data    (ticket_payload),
    .in_ready   (ticket_ready),
    .in_taken   (ticket_taken_unused),
    .out_ready  ({ENGINES*BANKS{1'b1}}),
    .out_valid  (ticket_back_valid),
    .out_source (ticket_back_bank),
    .out_data   (ticket_back_data),
    .empty      (xbar_empty[1])
  );

  // entry and release port registers
  logic [ENGINES-1:0]    entry_pin_valid;
  logic [ENGINES-1:0]    entry_pin_ready;
  logic [ENGINES*40-1:0] entry_pin_data;
  logic [ENGINES-1:0]    release_pin_valid;
  logic [ENGINES-1:0]    release_pin_ready;
  logic [ENGINES*32-1:0] release_pin_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      entry_pin_valid   <= '0;
      entry_pin_ready   <= '0;
      release_pin_valid <= '0;
      release_pin_ready <= '0;
    end else begin
      entry_pin_valid   <= ent_valid;
      entry_pin_ready   <= ent_ready;
      release_pin_valid <= rel_valid;
      release_pin_ready <= rel_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    entry_pin_data   <= ent_data;
    release_pin_data <= rel_data;
  end

  // a bank field above 5 has no bank, so such a request is dropped here
  logic [ENGINES-1:0]    entry_push;
  logic [ENGINES*3-1:0]  entry_bank;
  logic [ENGINES*36-1:0] entry_fields;
  logic [ENGINES-1:0]    release_push;
  logic [ENGINES*3-1:0]  release_bank;
  logic [ENGINES*15-1:0] release_fields;

  for (genvar e = 0; e < ENGINES; e++) begin : g_request
    logic [39:0] entry;
    logic [31:0] release_request;

    assign entry           = entry_pin_data[e*40 +: 40];
    assign release_request = release_pin_data[e*32 +: 32];

    assign entry_bank[e*3 +: 3]      = entry[33:31];
    assign entry_push[e]             = entry_pin_valid[e] && entry_pin_ready[e] && entry[33:31] < 3'd6;
    assign entry_fields[e*36 +: 36]  = {entry[30:24], entry[23:20], entry[19:16], entry[15:0], entry[38:34]};
    assign release_bank[e*3 +: 3]    = release_request[17:15];
    assign release_push[e]           = release_pin_valid[e] && release_pin_ready[e] && release_request[17:15] < 3'd6;
    assign release_fields[e*15 +: 15] = release_request[14:0];

    // reserved bits
    logic reserved_unused;

    assign reserved_unused = ^{entry[39], release_request[31:18]};
  end

  // a taken request that names bank 6 or 7, for ERROR[18:17]
  logic [ENGINES-1:0] entry_no_bank;
  logic [ENGINES-1:0] release_no_bank;

  for (genvar e = 0; e < ENGINES; e++) begin : g_no_bank
    assign entry_no_bank[e]   = entry_pin_valid[e] && entry_pin_ready[e] && entry_bank[e*3 +: 3] >= 3'd6;
    assign release_no_bank[e] = release_pin_valid[e] && release_pin_ready[e] && release_bank[e*3 +: 3] >= 3'd6;
  end

  logic [ENGINES*3-1:0] entry_taken_unused;

  rov_xbar #(
    .WIDTH             (36),
    .DEPTH             (3),
    .IN_STAGES         (0),
    .SENDER_REGISTERED (1)
  ) u_entry_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .in_valid   (entry_push),
    .in_dest    (entry_bank),
    .in_data    (entry_fields),
    .in_ready   (ent_ready),
    .in_taken   (entry_taken_unused),
    .out_ready  (entry_ready),
    .out_valid  (entry_valid),
    .out_source (entry_engine),
    .out_data   (entry_payload),
    .empty      (xbar_empty[2])
  );

  logic [BANKS*ENGINES-1:0] release_bank_ready;
  logic [ENGINES*3-1:0]     release_taken_unused;
  logic [BANKS*3-1:0]       release_source_unused;

  for (genvar b = 0; b < BANKS; b++) begin : g_release_ready
    assign release_bank_ready[b*ENGINES +: ENGINES] = {ENGINES{release_ready[b]}};
  end

  rov_xbar #(
    .WIDTH             (15),
    .DEPTH             (3),
    .IN_STAGES         (0),
    .SENDER_REGISTERED (1)
  ) u_release_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .in_valid   (release_push),
    .in_dest    (release_bank),
    .in_data    (release_fields),
    .in_ready   (rel_ready),
    .in_taken   (release_taken_unused),
    .out_ready  (release_bank_ready),
    .out_valid  (release_valid),
    .out_source (release_source_unused),
    .out_data   (release_payload),
    .empty      (xbar_empty[3])
  );

  logic [ENGINES-1:0]   gather_valid;
  logic [ENGINES*3-1:0] gather_bank_unused;
  logic [ENGINES*5-1:0] gather_wave;
  logic [BANKS*3-1:0]   grant_taken_unused;

  rov_xbar #(
    .WIDTH             (5),
    .DEPTH             (4),
    .IN_STAGES         (1),
    .SENDER_REGISTERED (0)
  ) u_grant_xbar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (1'b1),
    .in_valid   (grant_valid),
    .in_dest    (grant_engine),
    .in_data    (grant_wave),
    .in_ready   (grant_ready),
    .in_taken   (grant_taken_unused),
    .out_ready  ({ENGINES*BANKS{1'b1}}),
    .out_valid  (gather_valid),
    .out_source (gather_bank_unused),
    .out_data   (gather_wave),
    .empty      (xbar_empty[4])
  );

  // wave gather
  logic gather_empty;

  rov_gather u_gather (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .grant_valid (gather_valid),
    .grant_wave  (gather_wave),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data),
    .empty       (gather_empty)
  );

  // memory BIST control
  logic              bist_request;
  logic              bist_running;
  logic              bist_finished;
  logic              bist_passed;
  logic [BANKS*9-1:0] bist_fail_map;
  logic              bist_refused;

  rov_mbist_ctrl u_mbist_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start_request (bist_request),
    .bank_idle     (bank_idle),
    .bank_ready    (bank_ready),
    .bank_done     (bist_done),
    .bank_fail     (bist_fail),
    .ingress_idle  (ingress_idle),
    .gather_empty  (gather_empty),
    .xbar_empty    (&xbar_empty),
    .hold          (bist_hold),
    .bist_start    (bist_start),
    .running       (bist_running),
    .done          (bist_finished),
    .passed        (bist_passed),
    .fail_map      (bist_fail_map),
    .refused       (bist_refused)
  );

  // register port
  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_acknowledge;
  logic [31:0] access_rdata;

  rov_cfg_port u_cfg_port (
    .clk                (clk_reg),
    .rst_n              (reg_rst_n),
    .core_reset_n       (core_rst_reg_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata)
  );

  rov_regs u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .core_ready         (core_ready),
    .bank_idle          (bank_idle),
    .bank_error_release (bank_error_release),
    .bank_error_entry   (bank_error_entry),
    .no_bank_release    (|release_no_bank),
    .no_bank_entry      (|entry_no_bank),
    .bist_running       (bist_running),
    .bist_done          (bist_finished),
    .bist_passed        (bist_passed),
    .bist_fail_map      (bist_fail_map),
    .bist_refused       (bist_refused),
    .bist_request       (bist_request)
  );

  // banks
  rov_bank u_bank0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .quad_valid     (quad_valid[0]),
    .quad_engine    (quad_engine[2:0]),
    .quad_seq       (quad_payload[55:50]),
    .quad_tile      (quad_payload[49:15]),
    .quad_slot      (quad_payload[14:8]),
    .quad_pos       (quad_payload[7:4]),
    .quad_cov       (quad_payload[3:0]),
    .quad_ready     (quad_ready[5:0]),
    .ticket_valid   (ticket_valid[0]),
    .ticket_engine  (ticket_engine[2:0]),
    .ticket_seq     (ticket_seq[5:0]),
    .ticket_slot    (ticket_slot[6:0]),
    .ticket_tickets (ticket_tickets[15:0]),
    .ticket_ready   (ticket_ready[0]),
    .entry_valid    (entry_valid[0]),
    .entry_engine   (entry_engine[2:0]),
    .entry_slot     (entry_payload[35:29]),
    .entry_pos      (entry_payload[28:25]),
    .entry_cov      (entry_payload[24:21]),
    .entry_tickets  (entry_payload[20:5]),
    .entry_wave     (entry_payload[4:0]),
    .entry_ready    (entry_ready[5:0]),
    .release_valid  (release_valid[0]),
    .release_slot   (release_payload[14:8]),
    .release_pos    (release_payload[7:4]),
    .release_cov    (release_payload[3:0]),
    .release_ready  (release_ready[0]),
    .grant_valid    (grant_valid[0]),
    .grant_engine   (grant_engine[2:0]),
    .grant_wave     (grant_wave[4:0]),
    .grant_ready    (grant_ready[0]),
    .idle           (bank_idle[0]),
    .ready          (bank_ready[0]),
    .error_release  (bank_error_release[0]),
    .error_entry    (bank_error_entry[0]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[8:0])
  );

  rov_bank u_bank1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .quad_valid     (quad_valid[1]),
    .quad_engine    (quad_engine[5:3]),
    .quad_seq       (quad_payload[111:106]),
    .quad_tile      (quad_payload[105:71]),
    .quad_slot      (quad_payload[70:64]),
    .quad_pos       (quad_payload[63:60]),
    .quad_cov       (quad_payload[59:56]),
    .quad_ready     (quad_ready[11:6]),
    .ticket_valid   (ticket_valid[1]),
    .ticket_engine  (ticket_engine[5:3]),
    .ticket_seq     (ticket_seq[11:6]),
    .ticket_slot    (ticket_slot[13:7]),
    .ticket_tickets (ticket_tickets[31:16]),
    .ticket_ready   (ticket_ready[1]),
    .entry_valid    (entry_valid[1]),
    .entry_engine   (entry_engine[5:3]),
    .entry_slot     (entry_payload[71:65]),
    .entry_pos      (entry_payload[64:61]),
    .entry_cov      (entry_payload[60:57]),
    .entry_tickets  (entry_payload[56:41]),
    .entry_wave     (entry_payload[40:36]),
    .entry_ready    (entry_ready[11:6]),
    .release_valid  (release_valid[1]),
    .release_slot   (release_payload[29:23]),
    .release_pos    (release_payload[22:19]),
    .release_cov    (release_payload[18:15]),
    .release_ready  (release_ready[1]),
    .grant_valid    (grant_valid[1]),
    .grant_engine   (grant_engine[5:3]),
    .grant_wave     (grant_wave[9:5]),
    .grant_ready    (grant_ready[1]),
    .idle           (bank_idle[1]),
    .ready          (bank_ready[1]),
    .error_release  (bank_error_release[1]),
    .error_entry    (bank_error_entry[1]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[17:9])
  );

  rov_bank u_bank2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .quad_valid     (quad_valid[2]),
    .quad_engine    (quad_engine[8:6]),
    .quad_seq       (quad_payload[167:162]),
    .quad_tile      (quad_payload[161:127]),
    .quad_slot      (quad_payload[126:120]),
    .quad_pos       (quad_payload[119:116]),
    .quad_cov       (quad_payload[115:112]),
    .quad_ready     (quad_ready[17:12]),
    .ticket_valid   (ticket_valid[2]),
    .ticket_engine  (ticket_engine[8:6]),
    .ticket_seq     (ticket_seq[17:12]),
    .ticket_slot    (ticket_slot[20:14]),
    .ticket_tickets (ticket_tickets[47:32]),
    .ticket_ready   (ticket_ready[2]),
    .entry_valid    (entry_valid[2]),
    .entry_engine   (entry_engine[8:6]),
    .entry_slot     (entry_payload[107:101]),
    .entry_pos      (entry_payload[100:97]),
    .entry_cov      (entry_payload[96:93]),
    .entry_tickets  (entry_payload[92:77]),
    .entry_wave     (entry_payload[76:72]),
    .entry_ready    (entry_ready[17:12]),
    .release_valid  (release_valid[2]),
    .release_slot   (release_payload[44:38]),
    .release_pos    (release_payload[37:34]),
    .release_cov    (release_payload[33:30]),
    .release_ready  (release_ready[2]),
    .grant_valid    (grant_valid[2]),
    .grant_engine   (grant_engine[8:6]),
    .grant_wave     (grant_wave[14:10]),
    .grant_ready    (grant_ready[2]),
    .idle           (bank_idle[2]),
    .ready          (bank_ready[2]),
    .error_release  (bank_error_release[2]),
    .error_entry    (bank_error_entry[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[26:18])
  );

  rov_bank u_bank3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .quad_valid     (quad_valid[3]),
    .quad_engine    (quad_engine[11:9]),
    .quad_seq       (quad_payload[223:218]),
    .quad_tile      (quad_payload[217:183]),
    .quad_slot      (quad_payload[182:176]),
    .quad_pos       (quad_payload[175:172]),
    .quad_cov       (quad_payload[171:168]),
    .quad_ready     (quad_ready[23:18]),
    .ticket_valid   (ticket_valid[3]),
    .ticket_engine  (ticket_engine[11:9]),
    .ticket_seq     (ticket_seq[23:18]),
    .ticket_slot    (ticket_slot[27:21]),
    .ticket_tickets (ticket_tickets[63:48]),
    .ticket_ready   (ticket_ready[3]),
    .entry_valid    (entry_valid[3]),
    .entry_engine   (entry_engine[11:9]),
    .entry_slot     (entry_payload[143:137]),
    .entry_pos      (entry_payload[136:133]),
    .entry_cov      (entry_payload[132:129]),
    .entry_tickets  (entry_payload[128:113]),
    .entry_wave     (entry_payload[112:108]),
    .entry_ready    (entry_ready[23:18]),
    .release_valid  (release_valid[3]),
    .release_slot   (release_payload[59:53]),
    .release_pos    (release_payload[52:49]),
    .release_cov    (release_payload[48:45]),
    .release_ready  (release_ready[3]),
    .grant_valid    (grant_valid[3]),
    .grant_engine   (grant_engine[11:9]),
    .grant_wave     (grant_wave[19:15]),
    .grant_ready    (grant_ready[3]),
    .idle           (bank_idle[3]),
    .ready          (bank_ready[3]),
    .error_release  (bank_error_release[3]),
    .error_entry    (bank_error_entry[3]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[35:27])
  );

  rov_bank u_bank4 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .quad_valid     (quad_valid[4]),
    .quad_engine    (quad_engine[14:12]),
    .quad_seq       (quad_payload[279:274]),
    .quad_tile      (quad_payload[273:239]),
    .quad_slot      (quad_payload[238:232]),
    .quad_pos       (quad_payload[231:228]),
    .quad_cov       (quad_payload[227:224]),
    .quad_ready     (quad_ready[29:24]),
    .ticket_valid   (ticket_valid[4]),
    .ticket_engine  (ticket_engine[14:12]),
    .ticket_seq     (ticket_seq[29:24]),
    .ticket_slot    (ticket_slot[34:28]),
    .ticket_tickets (ticket_tickets[79:64]),
    .ticket_ready   (ticket_ready[4]),
    .entry_valid    (entry_valid[4]),
    .entry_engine   (entry_engine[14:12]),
    .entry_slot     (entry_payload[179:173]),
    .entry_pos      (entry_payload[172:169]),
    .entry_cov      (entry_payload[168:165]),
    .entry_tickets  (entry_payload[164:149]),
    .entry_wave     (entry_payload[148:144]),
    .entry_ready    (entry_ready[29:24]),
    .release_valid  (release_valid[4]),
    .release_slot   (release_payload[74:68]),
    .release_pos    (release_payload[67:64]),
    .release_cov    (release_payload[63:60]),
    .release_ready  (release_ready[4]),
    .grant_valid    (grant_valid[4]),
    .grant_engine   (grant_engine[14:12]),
    .grant_wave     (grant_wave[24:20]),
    .grant_ready    (grant_ready[4]),
    .idle           (bank_idle[4]),
    .ready          (bank_ready[4]),
    .error_release  (bank_error_release[4]),
    .error_entry    (bank_error_entry[4]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[44:36])
  );

  rov_bank u_bank5 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .quad_valid     (quad_valid[5]),
    .quad_engine    (quad_engine[17:15]),
    .quad_seq       (quad_payload[335:330]),
    .quad_tile      (quad_payload[329:295]),
    .quad_slot      (quad_payload[294:288]),
    .quad_pos       (quad_payload[287:284]),
    .quad_cov       (quad_payload[283:280]),
    .quad_ready     (quad_ready[35:30]),
    .ticket_valid   (ticket_valid[5]),
    .ticket_engine  (ticket_engine[17:15]),
    .ticket_seq     (ticket_seq[35:30]),
    .ticket_slot    (ticket_slot[41:35]),
    .ticket_tickets (ticket_tickets[95:80]),
    .ticket_ready   (ticket_ready[5]),
    .entry_valid    (entry_valid[5]),
    .entry_engine   (entry_engine[17:15]),
    .entry_slot     (entry_payload[215:209]),
    .entry_pos      (entry_payload[208:205]),
    .entry_cov      (entry_payload[204:201]),
    .entry_tickets  (entry_payload[200:185]),
    .entry_wave     (entry_payload[184:180]),
    .entry_ready    (entry_ready[35:30]),
    .release_valid  (release_valid[5]),
    .release_slot   (release_payload[89:83]),
    .release_pos    (release_payload[82:79]),
    .release_cov    (release_payload[78:75]),
    .release_ready  (release_ready[5]),
    .grant_valid    (grant_valid[5]),
    .grant_engine   (grant_engine[17:15]),
    .grant_wave     (grant_wave[29:25]),
    .grant_ready    (grant_ready[5]),
    .idle           (bank_idle[5]),
    .ready          (bank_ready[5]),
    .error_release  (bank_error_release[5]),
    .error_entry    (bank_error_entry[5]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[53:45])
  );

  // the top's own chains are stitched in layout
  logic scan_in_unused;

  assign scan_in_unused  = ^scan_in[27:24];
  assign scan_out[27:24] = 4'b0000;

endmodule
