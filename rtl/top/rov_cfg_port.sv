module rov_cfg_port #(
  parameter int GUARD_CYCLES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RECOVER
  } state_t;

  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  // port registers
  logic        request_pin;
  logic        write_pin;
  logic [11:0] address_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_pin <= 1'b0;
    else
      request_pin <= cfg_req;
  end

  always_ff @(posedge clk) begin
    write_pin   <= cfg_we;
    address_pin <= cfg_addr;
    wdata_pin   <= cfg_wdata;
  end

  // byte lanes within a register
  logic byte_address_unused;

  assign byte_address_unused = ^address_pin[1:0];

  // acknowledge from the core domain
  logic acknowledge_sync;

  rov_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The core reset on this clock falls at once with the core's. An
  // acknowledge is taken only if that reset was released at this edge and the
  // two before it, which covers the synchronizer's two edges, so that an
  // acknowledge that a core reset cut short is never taken, whatever the
  // length of the reset pulse. The request then stays up, and the core
  // performs the access again after its clearing.
  logic core_reset_seen_n;
  logic core_reset_held_n;
  logic core_running;

  always_ff @(posedge clk) begin
    core_reset_seen_n <= core_reset_n;
    core_reset_held_n <= core_reset_seen_n;
  end

  assign core_running = core_reset_n && core_reset_seen_n && core_reset_held_n;

  // handshake
  state_t                state;
  logic [GUARD_BITS-1:0] guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= RECOVER;
      guard          <= GUARD_BITS'(GUARD_CYCLES);
      access_request <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_pin) begin
            state          <= REQUEST;
            access_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (acknowledge_sync && core_running) begin
            state     <= ACKNOWLEDGE;
            cfg_ack   <= 1'b1;
            cfg_rdata <= access_rdata;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_pin) begin
            state          <= RECOVER;
            guard          <= GUARD_BITS'(1);
            cfg_ack        <= 1'b0;
            access_request <= 1'b0;
          end
        end

        // after a reset the core may still acknowledge the abandoned access,
        // so the acknowledge must stay low for a few cycles before a new one
        RECOVER: begin
          if (acknowledge_sync)
            guard <= GUARD_BITS'(GUARD_CYCLES);
          else if (guard == GUARD_BITS'(1))
            state <= IDLE;
          else
            guard <= guard - GUARD_BITS'(1);
        end

        default: state <= RECOVER;
      endcase
    end
  end

  // access fields held for the core while the request is up
  always_ff @(posedge clk) begin
    if (state == IDLE && request_pin) begin
      access_write   <= write_pin;
      access_address <= address_pin[11:2];
      access_wdata   <= wdata_pin;
    end
  end

endmodule
