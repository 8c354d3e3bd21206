`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real REG_PERIOD = 5.0;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  logic [5:0] qin_ready;
  logic [5:0] tkt_valid;
  logic [5:0] ent_ready;
  logic [5:0] rel_ready;
  logic [5:0] gnt_valid;
  logic cfg_ack;
  logic [191:0] tkt_data;
  logic [71:0] gnt_data;
  logic [31:0] cfg_rdata;
  logic [27:0] scan_out;
  logic cfg_req = 1'b0;
  logic [11:0] cfg_addr = '0;

  rov_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .qin_valid  ('0),
    .qin_ready  (qin_ready),
    .qin_data   ('0),
    .tkt_valid  (tkt_valid),
    .tkt_ready  ('0),
    .tkt_data   (tkt_data),
    .ent_valid  ('0),
    .ent_ready  (ent_ready),
    .ent_data   ('0),
    .rel_valid  ('0),
    .rel_ready  (rel_ready),
    .rel_data   ('0),
    .gnt_valid  (gnt_valid),
    .gnt_ready  ('0),
    .gnt_data   (gnt_data),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (1'b0),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  ('0),
    .cfg_rdata  (cfg_rdata)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  int checks = 0;
  int failures = 0;
  int ready_cycle = -1;

  task automatic check_known(string name, logic [5:0] value, int cycle);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("cycle %0d: %s is %0b", cycle, name, value);
    end
  endtask

  initial begin
    // both resets start unknown, with every register and memory
    repeat (3) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #0.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_known("qin_ready", qin_ready, cycle);
      check_known("tkt_valid", tkt_valid, cycle);
      check_known("ent_ready", ent_ready, cycle);
      check_known("rel_ready", rel_ready, cycle);
      check_known("gnt_valid", gnt_valid, cycle);
      check_known("cfg_ack", {5'd0, cfg_ack}, cycle);
      if (ready_cycle < 0 && qin_ready === 6'h3f)
        ready_cycle = cycle;
    end

    // ERROR, with bits 18:17, reads known and clear after the reset
    @(posedge clk_reg);
    #0.1;
    cfg_addr = 12'h008;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++)
      @(posedge clk_reg);
    #0.1;
    checks++;
    if (cfg_ack !== 1'b1 || cfg_rdata !== 32'd0) begin
      failures++;
      $display("ERROR after reset: ack %b, read %h", cfg_ack, cfg_rdata);
    end
    cfg_req = 1'b0;

    $display("%0d checks over %0d core cycles after the release, ready from cycle %0d",
             checks, RUN_CYCLES, ready_cycle);
    if (failures == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
