// ----------------------------------------------------------------------
// class_request.sv
// Class requests and header cover from the released headers
// ----------------------------------------------------------------------

module class_request
  import rxdl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // Headers of the group being written, and its verdict
  input  logic                                      write_valid,
  input  logic [SLOTS-1:0]                          write_sop,
  input  logic [SLOTS-1:0][1:0]                     write_class,
  input  logic                                      verdict_valid,
  input  logic                                      verdict_accept,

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
  input  logic [CLASSES-1:0]                        qs_yield,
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
  logic [HOLD_ENTRIES-1:0]  found_select;

  logic [SLOTS-1:0]         target_scan;
  logic [SLOTS-1:0][1:0]    target_class;
  logic [SLOTS-1:0]         slot_ok;
  logic                     done;
  logic [CLASSES-1:0][2:0]  cover_now;

  logic [CLASSES-1:0]                 write_headers;
  logic [CLASSES-1:0][CLASSES-1:0]    write_earlier;
  logic [CLASSES-1:0]                 group_seen;
  logic [CLASSES-1:0][CLASSES-1:0]    group_before;
  logic [CLASSES-1:0]                 base_seen;
  logic [CLASSES-1:0][CLASSES-1:0]    base_before;
  logic [CLASSES-1:0][CLASSES-1:0]    group_ahead;
  logic [CLASSES-1:0][CLASSES-1:0]    saved_ahead;
  logic [CLASSES-1:0][CLASSES-1:0]    ahead;
  logic [CLASSES-1:0][2:0]            write_count;
  logic [CLASSES-1:0][8:0]            pending_headers;
  logic [CLASSES-1:0][8:0]            uncovered_headers;
  logic [CLASSES-1:0]                 released_headers;
  logic [CLASSES-1:0]                 wanted_held;
  logic [CLASSES-1:0]                 wanted;
  logic [CLASSES-1:0]                 outstanding;
  logic [CLASSES-1:0]                 requestable;
  logic [CLASSES-1:0]                 pick;
  logic [SLOTS-1:0]                   blocked_slot;
  logic [CLASSES-1:0]                 head;
  logic [CLASSES-1:0]                 contended;

  // Lowest set bit as a one-hot vector, through a prefix OR of log depth,
  // because a loop over the entries synthesizes to a 64-stage chain
  function automatic logic [HOLD_ENTRIES-1:0] first_set(input logic [HOLD_ENTRIES-1:0] vector);
    logic [HOLD_ENTRIES-1:0] below;
    below = vector << 1;
    for (int span = 1; span < HOLD_ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic [5:0] entry_number(input logic [HOLD_ENTRIES-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      index = index | (6'(i) & {6{one_hot[i]}});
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
  assign found_select = |upper ? first_set(upper) : first_set(search);
  assign found_entry  = entry_number(found_select);

  // ------------------------------------------------------------------
  // Cover the held entry's headers in slot order
  // ------------------------------------------------------------------

  // Selected by the entry number, so that synthesis builds a balanced
  // multiplexer rather than a chain across the 64 entries
  assign target_scan  = target_valid ? scan[target] : '0;
  assign target_class = entry_class[target];

  // A grant covers a header even while its class is yielded, so that a
  // link waiting at that header always moves on once it is granted.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ok[s] = ~target_scan[s] | ownable[target_class[s]] | qs_grant[target_class[s]];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      cover_slots[s] = target_scan[s];
      for (int t = 0; t <= s; t++) begin
        cover_slots[s] = cover_slots[s] & slot_ok[t];
      end
    end
  end

  assign done         = &slot_ok;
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
      target_select <= found_select;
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

  // ------------------------------------------------------------------
  // Order of first headers in the group being written
  // ------------------------------------------------------------------

  // write_earlier[c][d]: a header of class d stands ahead of the first
  // header of class c in this transfer
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic reached;
      write_headers[c] = '0;
      write_earlier[c] = '0;
      reached          = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (write_sop[s] && write_class[s] == 2'(c)) begin
          reached = 1'b1;
        end
        if (write_sop[s] && !reached) begin
          write_earlier[c][write_class[s]] = 1'b1;
        end
      end
      write_headers[c] = reached;
    end
  end

  assign base_seen   = verdict_valid ? '0 : group_seen;
  assign base_before = verdict_valid ? '0 : group_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_seen   <= '0;
      group_before <= '0;
    end else begin
      group_seen   <= base_seen;
      group_before <= base_before;
      if (write_valid) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (write_headers[c] && !base_seen[c]) begin
            group_seen[c]   <= 1'b1;
            group_before[c] <= base_seen | write_earlier[c];
          end
        end
      end
    end
  end

  // ahead[c][d]: class d is requested before class c. Classes of the
  // group come in the order of their first headers, then the others by
  // number.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int d = 0; d < CLASSES; d++) begin
        group_ahead[c][d] = (d != c) & (group_before[c][d]
                          | (~group_seen[c] & group_seen[d])
                          | (~group_seen[c] & ~group_seen[d] & (d < c)));
      end
    end
  end

  // The order of a group holds from its first header until the next
  // group with headers is written.
  assign ahead = |group_seen ? group_ahead : saved_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      saved_ahead <= '0;
    end else if (verdict_accept & |group_seen) begin
      saved_ahead <= group_ahead;
    end
  end

  // ------------------------------------------------------------------
  // Requests, one class a cycle
  // ------------------------------------------------------------------

  // Classes with a header not yet covered, released or still in the
  // group being written. A group is requested for before its verdict,
  // and a class granted for a group that is then discarded holds no
  // packet and is released like any class granted ahead of its header.
  // A header covered in the last cycle may still count, but its class is
  // then owned.

  // Released headers are counted by class rather than gathered from the
  // 64 entries, whose marks lie beside the macros, because a second
  // gather of those marks overflowed the routing of the north band. The
  // pending count follows the hold buffer's pending entries, and the
  // uncovered count lags the covers by cover_add, which it takes back.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      write_count[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        write_count[c] = write_count[c] + 3'(write_sop[s] && (write_class[s] == 2'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_headers   <= '0;
      uncovered_headers <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        pending_headers[c]   <= (verdict_valid ? 9'd0 : pending_headers[c])
                              + (write_valid ? 9'(write_count[c]) : 9'd0);
        uncovered_headers[c] <= uncovered_headers[c] + (verdict_accept ? pending_headers[c] : 9'd0)
                              - 9'(cover_add[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      released_headers[c] = uncovered_headers[c] != 9'(cover_add[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wanted_held <= '0;
    end else begin
      wanted_held <= released_headers | (group_seen & {CLASSES{verdict_accept}});
    end
  end

  assign wanted      = wanted_held | group_seen;

  // A class that the link has been yielded is contended. It is then
  // requested only for the first packet without a grant, because a grant
  // ahead of its packet would be released again at once and leave the
  // class idle for a grant round trip. The marks clear once the link's
  // stream is empty.

  // Class of the first header at the cover front that this cycle's
  // grants leave without one
  always_comb begin
    head = '0;
    for (int s = 0; s < SLOTS; s++) begin
      blocked_slot[s] = target_valid & ~slot_ok[s];
      for (int t = 0; t < s; t++) begin
        blocked_slot[s] = blocked_slot[s] & slot_ok[t];
      end
      if (blocked_slot[s]) begin
        head[target_class[s]] = 1'b1;
      end
    end
    if (!target_valid) begin
      for (int c = 0; c < CLASSES; c++) begin
        head[c] = group_seen[c] & ~|(group_seen & group_before[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      contended <= '0;
    end else if (~|wanted) begin
      contended <= '0;
    end else begin
      contended <= contended | (owned & qs_yield);
    end
  end

  assign requestable = wanted & ~owned & ~outstanding & (~contended | head);

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      pick[c] = requestable[c] & ~|(requestable & ahead[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding      <= '0;
      sq_request_valid <= 1'b0;
      sq_request_class <= '0;
    end else begin
      outstanding      <= (outstanding & ~qs_grant) | pick;
      sq_request_valid <= |pick;
      if (|pick) begin
        sq_request_class <= {pick[3] | pick[2], pick[3] | pick[1]};
      end
    end
  end

endmodule
