// ----------------------------------------------------------------------
// class_request.sv
// Class requests in stream order from the released headers
// ----------------------------------------------------------------------

module class_request
  import rxdl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // Hold buffer headers
  input  logic [HOLD_ENTRIES-1:0]                   candidate,
  input  logic [HOLD_ENTRIES-1:0][SLOTS-1:0]        scan,
  input  logic [HOLD_ENTRIES-1:0][SLOTS-1:0][1:0]   entry_class,
  input  logic [5:0]                                read_entry,
  output logic [HOLD_ENTRIES-1:0]                   cover_entry,
  output logic [SLOTS-1:0]                          cover_slots,
  output logic [CLASSES-1:0][2:0]                   cover_add,

  // Ownership
  input  logic [CLASSES-1:0]                        owned,
  input  logic [CLASSES-1:0]                        ownable,
  input  logic [CLASSES-1:0]                        qs_grant,
  output logic                                      sq_request_valid,
  output logic [1:0]                                sq_request_class
);

  logic [5:0]               target;
  logic [HOLD_ENTRIES-1:0]  target_select;
  logic                     target_valid;
  logic [5:0]               search_base;
  logic [HOLD_ENTRIES-1:0]  search;
  logic [HOLD_ENTRIES-1:0]  upper;
  logic                     found;
  logic [5:0]               found_entry;

  logic [SLOTS-1:0]         target_scan;
  logic [SLOTS-1:0][1:0]    target_class;
  logic [SLOTS-1:0]         first_slot;
  logic [SLOTS-1:0]         slot_ok;
  logic [SLOTS-1:0]         blocked_slot;
  logic [1:0]               blocked_class;
  logic                     done;
  logic                     outstanding;
  logic                     grant_match;
  logic                     need_request;
  logic [CLASSES-1:0][2:0]  cover_now;

  function automatic logic [5:0] lowest(input logic [HOLD_ENTRIES-1:0] vector);
    logic [5:0] index;
    index = '0;
    for (int i = HOLD_ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Next entry with uncovered headers, in stream order
  // ------------------------------------------------------------------

  // Headers are never behind the read pointer, because the read waits
  // for them, so the search starts there when no entry is held.
  assign search_base = target_valid ? target + 6'd1 : read_entry;
  assign search      = candidate & ~(target_valid ? target_select : '0);
  assign upper       = search & ({HOLD_ENTRIES{1'b1}} << search_base);
  assign found       = |search;
  assign found_entry = |upper ? lowest(upper) : lowest(search);

  // ------------------------------------------------------------------
  // Cover the held entry's headers in slot order
  // ------------------------------------------------------------------

  always_comb begin
    target_scan  = '0;
    target_class = '0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      target_scan  = target_scan  | (scan[i] & {SLOTS{target_select[i]}});
      target_class = target_class | (entry_class[i] & {2*SLOTS{target_select[i]}});
    end
  end

  assign grant_match = outstanding & qs_grant[sq_request_class];

  // A grant covers the requested header even while the class is yielded
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      first_slot[s] = target_scan[s];
      for (int t = 0; t < s; t++) begin
        first_slot[s] = first_slot[s] & ~target_scan[t];
      end
      slot_ok[s] = ~target_scan[s] | ownable[target_class[s]] | (first_slot[s] & grant_match);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      cover_slots[s]  = target_scan[s];
      blocked_slot[s] = ~slot_ok[s];
      for (int t = 0; t <= s; t++) begin
        cover_slots[s] = cover_slots[s] & slot_ok[t];
      end
      for (int t = 0; t < s; t++) begin
        blocked_slot[s] = blocked_slot[s] & slot_ok[t];
      end
    end
    blocked_class = '0;
    for (int s = 0; s < SLOTS; s++) begin
      blocked_class = blocked_class | (target_class[s] & {2{blocked_slot[s]}});
    end
  end

  assign done         = &slot_ok;
  assign need_request = target_valid & ~done & ~outstanding & ~owned[blocked_class];
  assign cover_entry  = target_select;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      cover_now[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        cover_now[c] = cover_now[c] + 3'(cover_slots[s] && (target_class[s] == 2'(c)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Held entry and request
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid  <= 1'b0;
      target        <= '0;
      target_select <= '0;
    end else if (~target_valid | done) begin
      target_valid  <= found;
      target        <= found_entry;
      target_select <= found ? (HOLD_ENTRIES'(1) << found_entry) : '0;
    end
  end

  // Covers reach the packet counters one cycle later, so the counters
  // treat a nonzero cover_add as a packet still to come.
  always_ff @(posedge clk) begin
    if (rst) begin
      cover_add <= '0;
    end else begin
      cover_add <= cover_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding      <= 1'b0;
      sq_request_valid <= 1'b0;
      sq_request_class <= '0;
    end else begin
      outstanding      <= (outstanding & ~grant_match) | need_request;
      sq_request_valid <= need_request;
      if (need_request) begin
        sq_request_class <= blocked_class;
      end
    end
  end

endmodule
