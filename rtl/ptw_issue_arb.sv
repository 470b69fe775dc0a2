// Issue arbiter: one pipeline slot a cycle.
module ptw_issue_arb
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  // SOURCES
  input  logic [NUM_PORTS-1:0] port_pending,
  input  logic [NUM_PORTS-1:0] port_credit,
  input  logic                 fill_request,
  input  logic                 sweep_request,
  input  logic                 context_request,

  // CONTEXT RESERVATIONS
  input  logic                 reservation_return,  // a resolution that allocated no context
  input  logic                 context_freed,

  // GRANTS
  output logic [NUM_PORTS-1:0] grant_port,          // primary slot
  output logic                 secondary,           // secondary slot of the previous primary
  output logic [NUM_PORTS-1:0] release_port,
  output logic                 grant_fill,
  output logic                 grant_sweep,
  output logic                 grant_context
);

  // RESERVATIONS
  // Free contexts less those reserved by requests in flight.
  logic [CTX_W:0] available;

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= (CTX_W + 1)'(NUM_CONTEXTS);
    end else begin
      available <= available - (CTX_W + 1)'(|grant_port)
                   + (CTX_W + 1)'(reservation_return) + (CTX_W + 1)'(context_freed);
    end
  end

  // PORT ROUND ROBIN
  logic [NUM_PORTS-1:0] eligible;
  logic [1:0]           pointer;
  logic                 port_slot;
  logic [1:0]           winner;
  logic [1:0]           secondary_port;

  assign eligible = port_pending & port_credit & {NUM_PORTS{available != '0}};

  always_comb begin
    winner = pointer;
    for (int offset = NUM_PORTS - 1; offset >= 0; offset--) begin
      if (eligible[2'(pointer + 2'(offset))]) begin
        winner = 2'(pointer + 2'(offset));
      end
    end
  end

  // PRIORITY
  // A secondary slot always follows its primary. Fills come next, because
  // beats arrive with no back-pressure and their buffer is short.
  always_comb begin
    grant_fill = 1'b0;
    grant_sweep = 1'b0;
    grant_context = 1'b0;
    port_slot = 1'b0;
    if (!secondary) begin
      if (fill_request) begin
        grant_fill = 1'b1;
      end else if (sweep_request) begin
        grant_sweep = 1'b1;
      end else if (context_request) begin
        grant_context = 1'b1;
      end else if (|eligible) begin
        port_slot = 1'b1;
      end
    end
  end

  always_comb begin
    grant_port = '0;
    grant_port[winner] = port_slot;
    release_port = '0;
    release_port[secondary_port] = secondary;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      secondary <= 1'b0;
      secondary_port <= 2'd0;
      pointer <= 2'd0;
    end else begin
      secondary <= port_slot;
      if (port_slot) begin
        secondary_port <= winner;
        pointer <= winner + 2'd1;
      end
    end
  end

endmodule
