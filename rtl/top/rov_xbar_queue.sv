module rov_xbar_queue #(
  parameter int OUTPUTS = 6,
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int IN_STAGES = 0,
  parameter int SENDER_REGISTERED = 1,
  localparam int DEST_BITS = $clog2(OUTPUTS),
  localparam int COUNT_BITS = $clog2(DEPTH + 4),
  localparam int TAKEN_BITS = $clog2(OUTPUTS + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 push_valid,
  input  logic [DEST_BITS-1:0] push_dest,
  input  logic [WIDTH-1:0]     push_data,
  output logic                 ready,
  output logic [OUTPUTS-1:0]       offer_valid,
  output logic [OUTPUTS*WIDTH-1:0] offer_data,
  input  logic [OUTPUTS-1:0]       offer_taken,
  output logic [TAKEN_BITS-1:0]    taken,
  output logic                 empty
);

  logic                 arriving;
  logic                 entry_valid;
  logic [DEST_BITS-1:0] entry_dest;
  logic [WIDTH-1:0]     entry_data;
  logic                 stage_valid;

  assign arriving = SENDER_REGISTERED != 0 ? push_valid : push_valid & ready;

  // spine stage
  if (IN_STAGES > 0) begin : g_stage
    logic [DEST_BITS-1:0] stage_dest;
    logic [WIDTH-1:0]     stage_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_valid <= 1'b0;
      else
        stage_valid <= arriving;
    end

    always_ff @(posedge clk) begin
      stage_dest <= push_dest;
      stage_data <= push_data;
    end

    assign entry_valid = stage_valid;
    assign entry_dest  = stage_dest;
    assign entry_data  = stage_data;
  end else begin : g_direct
    assign stage_valid = 1'b0;
    assign entry_valid = arriving;
    assign entry_dest  = push_dest;
    assign entry_data  = push_data;
  end

  // slots kept in arrival order by an age matrix; the oldest entry of each
  // destination is offered to that destination in every cycle, whatever the
  // readies do, so that an entry never waits behind entries for other
  // destinations and an output's rotating select never passes over it
  logic [DEPTH-1:0]         slot_valid;
  logic [DEST_BITS-1:0]     slot_dest [DEPTH];
  logic [WIDTH-1:0]         slot_data [DEPTH];
  logic [DEPTH*DEPTH-1:0]   older;
  logic [DEPTH-1:0]         free_pick;
  logic [DEPTH-1:0]         head;
  logic [DEPTH-1:0]         release_slot;
  logic [DEPTH-1:0]         write_slot;

  // first free slot
  always_comb begin
    free_pick = '0;
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (!slot_valid[j])
        free_pick = DEPTH'(1) << j;
    end
  end

  assign write_slot = entry_valid ? free_pick : '0;

  // oldest entry per destination
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic blocked;
      blocked = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (k != j && slot_valid[k] && older[j*DEPTH+k] && slot_dest[k] == slot_dest[j])
          blocked = 1'b1;
      end
      head[j] = slot_valid[j] && !blocked;
    end
  end

  // one offer per destination
  logic [DEPTH-1:0] offer_slot [OUTPUTS];

  always_comb begin
    release_slot = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      offer_valid[o]                = 1'b0;
      offer_data[o*WIDTH +: WIDTH] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        offer_slot[o][j] = head[j] && slot_dest[j] == DEST_BITS'(o);
        offer_valid[o]   = offer_valid[o] | offer_slot[o][j];
        offer_data[o*WIDTH +: WIDTH] = offer_data[o*WIDTH +: WIDTH] | (slot_data[j] & {WIDTH{offer_slot[o][j]}});
      end
      if (offer_taken[o])
        release_slot = release_slot | offer_slot[o];
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older      <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (write_slot[j]) begin
          slot_valid[j] <= 1'b1;
          for (int k = 0; k < DEPTH; k++)
            older[j*DEPTH+k] <= slot_valid[k] && !release_slot[k];
        end else begin
          if (release_slot[j])
            slot_valid[j] <= 1'b0;
          for (int k = 0; k < DEPTH; k++) begin
            if (write_slot[k])
              older[j*DEPTH+k] <= 1'b0;
          end
        end
      end
    end
  end

  // slot payload on gated clocks, so that no hold multiplexer is needed
  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    logic                 slot_clk;
    logic [DEST_BITS-1:0] dest;
    logic [WIDTH-1:0]     data;

    rov_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[j]),
      .scan_en   (scan_en),
      .clk_gated (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      dest <= entry_dest;
      data <= entry_data;
    end

    assign slot_dest[j] = dest;
    assign slot_data[j] = data;
  end

  // occupancy and registered ready
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_next;
  logic [COUNT_BITS-1:0] demand;
  logic [TAKEN_BITS-1:0] released;

  always_comb begin
    released = '0;
    for (int o = 0; o < OUTPUTS; o++)
      released = released + TAKEN_BITS'(offer_taken[o]);
  end

  always_comb begin
    occupancy = COUNT_BITS'(stage_valid);
    for (int j = 0; j < DEPTH; j++)
      occupancy = occupancy + COUNT_BITS'(slot_valid[j]);
  end

  assign occupancy_next = occupancy + COUNT_BITS'(arriving) - COUNT_BITS'(released);

  // a registered sender may already hold one more item that it took on the
  // previous ready, which lands a cycle later than the ones counted above
  assign demand = occupancy_next + COUNT_BITS'(1)
                + (SENDER_REGISTERED != 0 ? COUNT_BITS'(ready) : COUNT_BITS'(0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      taken <= '0;
    end else begin
      ready <= enable && demand <= COUNT_BITS'(DEPTH);
      taken <= released;
    end
  end

  assign empty = occupancy == '0;

endmodule
