`timescale 1ns/1ps

module rov_error_check #(
  parameter int BANKS = 6
) (
  input logic               clk,
  input logic               rst_n,
  input logic               access_request,
  input logic               access_write,
  input logic [9:0]         access_address,
  input logic [31:0]        access_wdata,
  input logic               access_acknowledge,
  input logic [31:0]        access_rdata,
  input logic [BANKS-1:0]   bank_error_release,
  input logic [BANKS-1:0]   bank_error_entry,
  input logic               no_bank_release,
  input logic               no_bank_entry,
  input logic               bist_refused
);

  import rov_ref_pkg::*;

  localparam logic [9:0] ERROR_WORD = 10'h002;
  localparam logic [31:0] ERROR_BITS = 32'h0007_3f3f;

  logic [31:0] events;
  logic [31:0] events_1;
  logic [31:0] held;
  logic [31:0] clearing;
  logic [31:0] steady;
  logic [31:0] steady_now;
  logic request_seen;
  logic acknowledge_seen;
  logic request_start;
  logic acknowledge_rise;
  logic writing;
  logic writing_now;
  logic reading;
  logic reading_now;
  logic [31:0] wdata;
  logic [31:0] wdata_now;

  initial
    regs_check_bound = 1;

  always_comb begin
    events = '0;
    events[BANKS-1:0] = bank_error_release;
    events[8 +: BANKS] = bank_error_entry;
    events[16] = bist_refused;
    events[17] = no_bank_release;
    events[18] = no_bank_entry;
    events = events & ERROR_BITS;
  end

  // the access as it stood when the request first reached the block
  assign request_start = access_request && !request_seen;
  assign acknowledge_rise = access_acknowledge && !acknowledge_seen;
  assign writing_now = request_start ? (access_write && access_address == ERROR_WORD) : writing;
  assign reading_now = request_start ? (!access_write && access_address == ERROR_WORD) : reading;
  assign wdata_now = request_start ? access_wdata : wdata;

  // The block raises its acknowledge no earlier than the edge that performs
  // the access, so clearing is applied one cycle behind, at the edge before
  // the acknowledge is first seen, and a bit set at that edge must survive.
  // A bit set between an earlier write edge and that one is cleared here
  // too, which only weakens the check.
  assign clearing = (acknowledge_rise && writing_now) ? wdata_now & ERROR_BITS : '0;

  // a read must return every bit held from its request until its acknowledge
  assign steady_now = request_start ? held : (steady & held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_1 <= '0;
      held <= '0;
      steady <= '0;
      request_seen <= 1'b0;
      acknowledge_seen <= 1'b0;
      writing <= 1'b0;
      reading <= 1'b0;
      wdata <= '0;
    end else begin
      for (int b = 0; b < 32; b++)
        if (events_1[b] && clearing[b])
          regs_check_overlaps[b]++;

      events_1 <= events;
      held <= events_1 | (held & ~clearing);

      request_seen <= access_request;
      acknowledge_seen <= access_acknowledge;
      writing <= writing_now;
      reading <= reading_now;
      wdata <= wdata_now;
      steady <= steady_now;

      if (acknowledge_rise && reading_now && (steady_now & ~access_rdata) != 0) begin
        regs_check_failures++;
        $display("MISMATCH %0.3f ns: ERROR reads %h, but bits %h were set and not cleared by a write since before the read",
                 $realtime, access_rdata, steady_now & ~access_rdata);
      end
    end
  end

endmodule

bind rov_regs rov_error_check #(
  .BANKS (BANKS)
) u_error_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .access_request     (access_request),
  .access_write       (access_write),
  .access_address     (access_address),
  .access_wdata       (access_wdata),
  .access_acknowledge (access_acknowledge),
  .access_rdata       (access_rdata),
  .bank_error_release (bank_error_release),
  .bank_error_entry   (bank_error_entry),
  .no_bank_release    (no_bank_release),
  .no_bank_entry      (no_bank_entry),
  .bist_refused       (bist_refused)
);
