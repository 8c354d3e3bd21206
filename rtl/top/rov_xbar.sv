module rov_xbar #(
  parameter int INPUTS = 6,
  parameter int OUTPUTS = 6,
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int IN_STAGES = 0,
  parameter int SENDER_REGISTERED = 1,
  localparam int DEST_BITS = $clog2(OUTPUTS),
  localparam int SOURCE_BITS = $clog2(INPUTS),
  localparam int TAKEN_BITS = $clog2(OUTPUTS + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic [INPUTS-1:0]              in_valid,
  input  logic [INPUTS*DEST_BITS-1:0]    in_dest,
  input  logic [INPUTS*WIDTH-1:0]        in_data,
  output logic [INPUTS-1:0]              in_ready,
  output logic [INPUTS*TAKEN_BITS-1:0]   in_taken,
  input  logic [OUTPUTS*INPUTS-1:0]      out_ready,
  output logic [OUTPUTS-1:0]             out_valid,
  output logic [OUTPUTS*SOURCE_BITS-1:0] out_source,
  output logic [OUTPUTS*WIDTH-1:0]       out_data,
  output logic                           empty
);

  logic [INPUTS*OUTPUTS-1:0]       offer_valid;
  logic [INPUTS*OUTPUTS*WIDTH-1:0] offer_data;
  logic [INPUTS*OUTPUTS-1:0]       offer_taken;
  logic [INPUTS-1:0]               queue_empty;

  // input queues
  // Each queue offers its oldest entry for every output at once, and each
  // output takes a request only while its ready is high now. A far output's
  // ready then passes only the select next to that output.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    rov_xbar_queue #(
      .OUTPUTS           (OUTPUTS),
      .WIDTH             (WIDTH),
      .DEPTH             (DEPTH),
      .IN_STAGES         (IN_STAGES),
      .SENDER_REGISTERED (SENDER_REGISTERED)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enable      (enable),
      .push_valid  (in_valid[i]),
      .push_dest   (in_dest[i*DEST_BITS +: DEST_BITS]),
      .push_data   (in_data[i*WIDTH +: WIDTH]),
      .ready       (in_ready[i]),
      .offer_valid (offer_valid[i*OUTPUTS +: OUTPUTS]),
      .offer_data  (offer_data[i*OUTPUTS*WIDTH +: OUTPUTS*WIDTH]),
      .offer_taken (offer_taken[i*OUTPUTS +: OUTPUTS]),
      .taken       (in_taken[i*TAKEN_BITS +: TAKEN_BITS]),
      .empty       (queue_empty[i])
    );
  end

  // rotating priority select per output
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [INPUTS-1:0]      request;
    logic [INPUTS-1:0]      winner;
    logic [SOURCE_BITS-1:0] pointer;
    logic [SOURCE_BITS-1:0] winner_index;
    logic [WIDTH-1:0]       data;

    for (genvar i = 0; i < INPUTS; i++) begin : g_request
      assign request[i]               = offer_valid[i*OUTPUTS+o] && out_ready[o*INPUTS+i];
      assign offer_taken[i*OUTPUTS+o] = winner[i];
    end

    always_comb begin
      logic found;
      found        = 1'b0;
      winner       = '0;
      winner_index = '0;
      for (int step = 0; step < INPUTS; step++) begin
        int candidate;
        candidate = int'(pointer) + step;
        if (candidate >= INPUTS)
          candidate = candidate - INPUTS;
        if (!found && request[candidate]) begin
          found        = 1'b1;
          winner       = INPUTS'(1) << candidate;
          winner_index = SOURCE_BITS'(candidate);
        end
      end
    end

    always_comb begin
      data = '0;
      for (int i = 0; i < INPUTS; i++)
        data = data | (offer_data[(i*OUTPUTS+o)*WIDTH +: WIDTH] & {WIDTH{winner[i]}});
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pointer <= '0;
      else if (|request)
        pointer <= winner_index == SOURCE_BITS'(INPUTS - 1) ? '0 : winner_index + SOURCE_BITS'(1);
    end

    assign out_valid[o]                             = |request;
    assign out_source[o*SOURCE_BITS +: SOURCE_BITS] = winner_index;
    assign out_data[o*WIDTH +: WIDTH]               = data;
  end

  assign empty = &queue_empty;

endmodule
