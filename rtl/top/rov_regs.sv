module rov_regs #(
  parameter int BANKS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               access_request,
  input  logic               access_write,
  input  logic [9:0]         access_address,
  input  logic [31:0]        access_wdata,
  output logic               access_acknowledge,
  output logic [31:0]        access_rdata,
  input  logic               core_ready,
  input  logic [BANKS-1:0]   bank_idle,
  input  logic [BANKS-1:0]   bank_error_release,
  input  logic [BANKS-1:0]   bank_error_entry,
  input  logic               no_bank_release,
  input  logic               no_bank_entry,
  input  logic               bist_running,
  input  logic               bist_done,
  input  logic               bist_passed,
  input  logic [BANKS*9-1:0] bist_fail_map,
  input  logic               bist_refused,
  output logic               bist_request
);

  localparam logic [31:0] ID_VALUE = 32'h524F_5601;

  localparam logic [9:0] ADDRESS_ID        = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h001;
  localparam logic [9:0] ADDRESS_ERROR     = 10'h002;
  localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDRESS_FAIL_LO   = 10'h005;
  localparam logic [9:0] ADDRESS_FAIL_HI   = 10'h006;

  // request from the register clock domain
  logic request_sync;

  rov_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (access_request),
    .sync_out (request_sync)
  );

  // the port ready registers follow core_ready by one cycle
  logic ready_status;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_status <= 1'b0;
    else
      ready_status <= core_ready;
  end

  // an access waits until the core has left reset and finished clearing,
  // and is served while BIST runs
  logic cleared;
  logic access_open;
  logic perform;
  logic write_error;

  assign access_open = ready_status || cleared;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cleared <= 1'b0;
    else
      cleared <= access_open;
  end

  assign perform     = request_sync && !access_acknowledge && access_open;
  assign write_error = perform && access_write && access_address == ADDRESS_ERROR;

  // sticky error bits, set on each drop pulse of a bank; a new drop wins over a clearing write
  logic [BANKS-1:0] error_release;
  logic [BANKS-1:0] error_entry;
  logic             error_refused;
  logic             error_no_bank_release;
  logic             error_no_bank_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_release         <= '0;
      error_entry           <= '0;
      error_refused         <= 1'b0;
      error_no_bank_release <= 1'b0;
      error_no_bank_entry   <= 1'b0;
    end else begin
      if (write_error) begin
        error_release         <= error_release & ~access_wdata[BANKS-1:0];
        error_entry           <= error_entry & ~access_wdata[8 +: BANKS];
        error_refused         <= error_refused & ~access_wdata[16];
        error_no_bank_release <= error_no_bank_release & ~access_wdata[17];
        error_no_bank_entry   <= error_no_bank_entry & ~access_wdata[18];
      end
      if (no_bank_release)
        error_no_bank_release <= 1'b1;
      if (no_bank_entry)
        error_no_bank_entry <= 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_error_release[b])
          error_release[b] <= 1'b1;
        if (bank_error_entry[b])
          error_entry[b] <= 1'b1;
      end
      if (bist_refused)
        error_refused <= 1'b1;
    end
  end

  logic write_data_unused;

  assign write_data_unused = ^{access_wdata[31:19], access_wdata[15:14], access_wdata[7:6]};

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID:      read_value = ID_VALUE;
      ADDRESS_STATUS:  read_value = 32'({bist_passed, bist_done, bist_running, ready_status && !bist_running, 2'b00, bank_idle});
      ADDRESS_ERROR:   read_value = 32'({error_no_bank_entry, error_no_bank_release, error_refused, 2'b00, error_entry, 2'b00,
                                          error_release});
      ADDRESS_FAIL_LO: read_value = bist_fail_map[31:0];
      ADDRESS_FAIL_HI: read_value = 32'(bist_fail_map[BANKS*9-1:32]);
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
      access_rdata       <= '0;
      bist_request       <= 1'b0;
    end else begin
      bist_request <= perform && access_write && access_address == ADDRESS_BIST_CTRL && access_wdata[0];
      if (perform) begin
        access_acknowledge <= 1'b1;
        access_rdata       <= access_write ? '0 : read_value;
      end else if (!request_sync) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

endmodule
