// ----------------------------------------------------------------------
// xbar_arbiter.sv
// Class ownership and round-robin grants
// ----------------------------------------------------------------------

module xbar_arbiter
  import rxdl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [LINKS-1:0]              request_valid,
  input  logic [LINKS-1:0][1:0]         request_class,
  input  logic [LINKS-1:0][CLASSES-1:0] class_release,
  output logic [LINKS-1:0][CLASSES-1:0] grant,
  output logic [LINKS-1:0][CLASSES-1:0] yield_class,
  output logic [CLASSES-1:0][LINKS-1:0] owner
);

  // First requesting link after the last owner
  function automatic logic [LINKS-1:0] pick_after(input logic [LINKS-1:0] requests,
                                                  input logic [1:0]       last);
    logic [LINKS-1:0] pick;
    logic             found;
    pick  = '0;
    found = 1'b0;
    for (int offset = 1; offset <= LINKS; offset++) begin
      logic [1:0] index;
      index = last + 2'(offset);
      if (requests[index] && !found) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    logic [LINKS-1:0] pending;
    logic [LINKS-1:0] pending_next;
    logic [LINKS-1:0] requested;
    logic [LINKS-1:0] released;
    logic [LINKS-1:0] winner;
    logic [LINKS-1:0] granted;
    logic [LINKS-1:0] current;
    logic [LINKS-1:0] current_next;
    logic [LINKS-1:0] grant_pulse;
    logic [LINKS-1:0] yield_level;
    logic [1:0]       last_owner;
    logic             granting;
    logic             waiting;

    // Requests and releases of this class
    for (genvar n = 0; n < LINKS; n++) begin : g_link
      assign requested[n] = request_valid[n] & (request_class[n] == c);
      assign released[n]  = class_release[n][c];
    end

    // Grant only while unowned, from the cycle in which the release
    // arrives
    assign granting     = ~|(current & ~released) & |pending;
    assign winner       = pick_after(pending, last_owner);
    assign granted      = granting ? winner : '0;
    assign current_next = granting ? winner : (current & ~released);
    assign pending_next = (pending & ~granted) | requested;
    assign waiting      = |(pending_next & ~current_next);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending     <= '0;
        current     <= '0;
        last_owner  <= 2'(LINKS - 1);
        grant_pulse <= '0;
        yield_level <= '0;
      end else begin
        pending     <= pending_next;
        current     <= current_next;
        grant_pulse <= granted;
        yield_level <= current_next & {LINKS{waiting}};
        if (granting) begin
          last_owner <= {winner[3] | winner[2], winner[3] | winner[1]};
        end
      end
    end

    // Outputs
    assign owner[c] = current;
    for (genvar n = 0; n < LINKS; n++) begin : g_out
      assign grant[n][c]       = grant_pulse[n];
      assign yield_class[n][c] = yield_level[n];
    end

  end

endmodule
