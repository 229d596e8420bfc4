// ----------------------------------------------------------------------
// rxdl_tb_pkg.sv
// Link, fabric and reference models of the testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package rxdl_tb_pkg;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int          LINKS         = 4;
  localparam int          CLASSES       = 4;
  localparam int          HOLD_CREDITS  = 64;
  localparam int          CLASS_RESERVE = 8;
  localparam int          QUEUE_WORDS   = 128;
  localparam int          LINK_MAXIMUM  = 104;
  localparam int          GIVEBACK_IDLE = 64;
  localparam int          ACTIVE_WINDOW = 64;
  localparam int          INIT_RETRY    = 64;
  localparam int          REPLAY_REPEAT = 64;
  localparam int          REPEAT_DELAY  = 70;
  localparam int          RELEASE_GAP   = 4;
  localparam int          HOLD_LIMIT    = 32;
  localparam int          LONG_GROUP    = 10;
  localparam logic [31:0] CRC_POLY      = 32'h04C1_1DB7;
  localparam int          PROBE_SILENCE = 64;
  localparam int          RESEND_LIMIT  = 40;

  localparam logic [1:0]  KIND_IDLE     = 2'd0;
  localparam logic [1:0]  KIND_HEADER   = 2'd1;
  localparam logic [1:0]  KIND_DATA     = 2'd2;
  localparam logic [1:0]  KIND_CONTROL  = 2'd3;

  // ====================================================================
  // Failure reporting
  // ====================================================================

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s", text);
  endfunction

  // ====================================================================
  // Random helpers
  // ====================================================================

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [511:0] random_transfer_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ====================================================================
  // CRC-32/MPEG-2
  // ====================================================================

  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_build_table();
    for (int b = 0; b < 256; b++) begin
      logic [31:0] value;
      value = 32'(b) << 24;
      for (int i = 0; i < 8; i++)
        value = value[31] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[b] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    return (crc << 8) ^ crc_table[crc[31:24] ^ value];
  endfunction

  function automatic logic [31:0] crc_transfer(logic [31:0] crc, logic [7:0] kind,
                                               logic [511:0] data, bit last);
    logic [519:0] message;
    message = {kind, data};
    if (last)
      message[415:384] = '0;
    for (int b = 64; b >= 0; b--)
      crc = crc_byte(crc, message[8*b +: 8]);
    return crc;
  endfunction

  // Check value of the ASCII string 123456789
  function automatic bit crc_self_test();
    string       text;
    logic [31:0] crc;
    text = "123456789";
    crc  = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    return crc == 32'h0376_E6E7;
  endfunction

  // ====================================================================
  // Packets and groups
  // ====================================================================

  int packet_serial = 0;

  class Packet;
    int           link;
    int           cls;
    int           length;
    int           serial;
    logic [127:0] flit [$];
    int           accepted_at;

    function new(int link, int cls, int flits);
      this.link   = link;
      this.cls    = cls;
      this.length = flits - 1;
      this.serial = packet_serial++;
      accepted_at = 0;
      flit.delete();
      for (int i = 0; i < flits; i++)
        flit.push_back(random_flit());
      flit[0][1:0] = 2'(cls);
      flit[0][6:2] = 5'(flits - 1);
    endfunction

    function int words();
      return (length + 4) / 4;
    endfunction
  endclass

  class Group;
    int           seq;
    bit           init;
    int           transfers;
    logic [7:0]   kind [LONG_GROUP];
    logic [511:0] data [LONG_GROUP];
    Packet        packets [$];
    logic [15:0]  giveback;
    logic [63:0]  remote;

    function new();
      seq       = 0;
      init      = 0;
      transfers = 0;
      giveback  = '0;
      remote    = '0;
      for (int t = 0; t < LONG_GROUP; t++) begin
        kind[t] = '0;
        data[t] = '0;
      end
    endfunction

    function logic [31:0] compute_crc();
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int t = 0; t < transfers; t++)
        crc = crc_transfer(crc, kind[t], data[t], t == transfers - 1);
      return crc;
    endfunction

    function void seal();
      data[transfers-1][415:384] = compute_crc();
    endfunction

    function Group copy();
      Group other;
      other           = new();
      other.seq       = seq;
      other.init      = init;
      other.transfers = transfers;
      other.giveback  = giveback;
      other.remote    = remote;
      for (int t = 0; t < LONG_GROUP; t++) begin
        other.kind[t] = kind[t];
        other.data[t] = data[t];
      end
      foreach (packets[i])
        other.packets.push_back(packets[i]);
      return other;
    endfunction
  endclass

  // Places packets at flit offsets of a group of the given length and
  // fills every unused slot with idle kind and random data.
  function automatic Group build_group(Packet packets[$], int offsets[$], int transfers,
                                       int seq, bit init, logic [15:0] giveback);
    Group g;
    g           = new();
    g.seq       = seq;
    g.init      = init;
    g.transfers = transfers;
    g.giveback  = giveback;
    g.remote    = {$urandom, $urandom};
    for (int t = 0; t < transfers; t++)
      g.data[t] = random_transfer_data();
    foreach (packets[p]) begin
      for (int f = 0; f < packets[p].flit.size(); f++) begin
        int slot;
        slot = offsets[p] + f;
        g.data[slot/4][128*(slot%4) +: 128] = packets[p].flit[f];
        g.kind[slot/4][2*(slot%4) +: 2]     = (f == 0) ? KIND_HEADER : KIND_DATA;
      end
      g.packets.push_back(packets[p]);
    end
    g.kind[transfers-1][7:6] = KIND_CONTROL;
    g.data[transfers-1][384 +: 128] = {g.remote, g.giveback, 7'd0, init, 8'(seq), 32'd0};
    g.seal();
    return g;
  endfunction

  // ====================================================================
  // Transmit-side view seen by the far end
  // ====================================================================

  typedef struct {
    int          cycle;
    bit          ack_valid;
    logic [7:0]  ack_seq;
    bit          replay_req;
    logic [7:0]  replay_seq;
    bit          init_req;
    bit          hold_credit;
    logic [11:0] class_credit;
  } tx_view_t;

  typedef struct {
    bit           valid;
    logic [7:0]   kind;
    logic [511:0] data;
  } transfer_t;

  // ====================================================================
  // Far-end transmitter
  // ====================================================================

  typedef struct {
    int seq;
    int transfers;
  } sent_t;

  class FarTx;
    int        link;
    int        round_trip;

    // Traffic controls
    bit        enabled;
    int        class_weight [CLASSES];
    int        length_min;
    int        length_max;
    int        group_min;
    int        group_max;
    int        gap_percent;
    int        group_packets;
    int        group_gap;
    Packet     script [$];
    bit        starved;
    int        held_since;
    bit        prompt;

    // Error injection, each counting down over transmissions
    int        corrupt_count;
    int        malform_count;
    int        overlong_count;
    int        lose_count;
    int        ignore_replay_count;
    int        corrupt_replay_count;

    // Credits
    int        hold_credits;
    int        class_credits [CLASSES];
    int        last_header [CLASSES];

    // Sequence and replay
    bit        up;
    bit        init_wait;
    int        init_sent_at;
    bit        send_init;
    int        seq_next;
    Group      replay_buffer [$];
    sent_t     sent_log [$];
    int        replay_from;
    int        replay_index;
    bit        replaying;
    bit        restart_pending;
    int        resend_seq;
    int        resend_cycle;

    // Group on the wire
    Group      pending;
    Group      on_wire;
    int        wire_position;
    bit        wire_lost;

    // Delayed view of the tx pins
    tx_view_t  delay_line [$];

    // Statistics
    int        transfers_sent;
    int        groups_sent;
    int        replays_seen;
    int        replays_ignored;

    int        lost_total;
    int        last_sent;
    int        last_launch;

    // Recovery cases
    bit        credit_per_transfer;
    int        blackout_from;
    int        blackout_until;
    int        corrupt_length;
    int        corrupt_seq;
    int        corrupt_sent_at;
    int        resend_at;
    int        stalled_cycles;
    bit        former_rules;
    bit        former_probe;
    bit        close_pending;
    bit        closed;
    bit        init_acked;
    int        request_at;
    int        last_transfer_at;
    int        closes_sent;
    int        short_closes;
    int        probes_sent;
    int        resend_delay;
    int        silent_resends;
    int        probe_closes;

    function new(int link);
      this.link            = link;
      round_trip           = 24;
      enabled              = 0;
      length_min           = 1;
      length_max           = 17;
      group_min            = 8;
      group_max            = 8;
      gap_percent          = 0;
      group_packets        = 0;
      group_gap            = 0;
      starved              = 0;
      held_since           = -1;
      prompt               = 0;
      corrupt_count        = 0;
      malform_count        = 0;
      overlong_count       = 0;
      lose_count           = 0;
      ignore_replay_count  = 0;
      corrupt_replay_count = 0;
      up                   = 0;
      init_wait            = 0;
      init_sent_at         = 0;
      send_init            = 0;
      seq_next             = 0;
      replay_from          = 0;
      replay_index         = 0;
      replaying            = 0;
      restart_pending      = 0;
      resend_seq           = 0;
      resend_cycle         = -1;
      pending              = null;
      on_wire                 = null;
      wire_position        = 0;
      wire_lost            = 0;
      transfers_sent       = 0;
      groups_sent          = 0;
      replays_seen         = 0;
      replays_ignored      = 0;
      lost_total           = 0;
      last_sent            = 0;
      last_launch          = 0;
      credit_per_transfer  = 0;
      blackout_from        = 0;
      blackout_until       = 0;
      corrupt_length       = 0;
      corrupt_seq          = -1;
      corrupt_sent_at      = 0;
      resend_at            = 0;
      stalled_cycles       = 0;
      former_rules         = 0;
      former_probe         = 0;
      close_pending        = 0;
      closed               = 0;
      init_acked           = 0;
      request_at           = -1;
      last_transfer_at     = 0;
      closes_sent          = 0;
      short_closes         = 0;
      probes_sent          = 0;
      resend_delay         = 0;
      silent_resends       = 0;
      probe_closes         = 0;
      hold_credits         = HOLD_CREDITS;
      for (int c = 0; c < CLASSES; c++) begin
        class_weight[c]  = (c == link) ? 1 : 0;
        class_credits[c] = CLASS_RESERVE;
        last_header[c]   = 0;
      end
    endfunction

    // Link restart
    function void restart(int now);
      seq_next     = 0;
      hold_credits = HOLD_CREDITS;
      for (int c = 0; c < CLASSES; c++) begin
        class_credits[c] = CLASS_RESERVE;
        last_header[c]   = now;
      end
      replay_buffer.delete();
      sent_log.delete();
      replaying       = 0;
      pending         = null;
      send_init       = 1;
      init_wait       = 1;
      up              = 1;
      restart_pending = 0;
      init_sent_at    = now;
      closed          = 0;
      init_acked      = 0;
      request_at      = -1;
    endfunction

    // Delayed tx pins
    function void observe(tx_view_t view, int now);
      delay_line.push_back(view);
      while (delay_line.size() > 0 && delay_line[0].cycle + round_trip <= now) begin
        apply(delay_line[0], now);
        void'(delay_line.pop_front());
      end
    endfunction

    function void apply(tx_view_t view, int now);
      if (view.hold_credit)
        hold_credits++;
      for (int c = 0; c < CLASSES; c++)
        class_credits[c] += int'(view.class_credit[3*c +: 3]);
      if (view.ack_valid)
        retire(int'(view.ack_seq));
      if (view.replay_req)
        replay_request(int'(view.replay_seq), view.cycle);

      // Init requests, repeated when the init group went unanswered
      if (view.init_req && (!init_wait || (!init_acked && now - init_sent_at >= INIT_RETRY))) begin
        restart_pending = 1;
        close_pending   = on_wire != null && !former_rules;
      end
      if (!view.init_req && init_wait && !send_init)
        init_wait = 0;
    endfunction

    function void retire(int seq);
      int index;
      index = -1;
      foreach (replay_buffer[i])
        if (replay_buffer[i].seq == seq)
          index = i;
      if (index < 0)
        return;
      init_acked = 1;
      for (int i = 0; i <= index; i++)
        void'(replay_buffer.pop_front());
      if (replaying && replay_index >= 0) begin
        replay_index -= index + 1;
        if (replay_index < 0)
          replay_index = 0;
      end
      while (sent_log.size() > 0 && !buffered(sent_log[0].seq))
        void'(sent_log.pop_front());
    endfunction

    function bit buffered(int seq);
      foreach (replay_buffer[i])
        if (replay_buffer[i].seq == seq)
          return 1;
      return 0;
    endfunction

    function void replay_request(int seq, int at);
      replays_seen++;
      if (ignore_replay_count > 0) begin
        ignore_replay_count--;
        replays_ignored++;
        return;
      end
      // Requests for the group in progress or the next new group
      if (!buffered(seq) || (on_wire != null && on_wire.seq == seq && !former_rules))
        return;
      replay_from   = seq;
      replaying     = 1;
      replay_index  = -1;
      request_at    = at;
      close_pending = on_wire != null && !former_rules;
    endfunction

    // Replay start, once the group on the wire is complete. The hold
    // credits of every transfer sent since the latest start of the
    // replayed group come back, lost transfers included.
    function void start_replay();
      int first;
      int restored;
      first = -1;
      foreach (sent_log[i])
        if (sent_log[i].seq == replay_from)
          first = i;
      restored = 0;
      if (first >= 0) begin
        for (int i = first; i < sent_log.size(); i++)
          restored += sent_log[i].transfers;
        while (sent_log.size() > first)
          void'(sent_log.pop_back());
      end
      hold_credits += restored;
      closed        = 0;
      replay_index = -1;
      foreach (replay_buffer[i])
        if (replay_buffer[i].seq == replay_from)
          replay_index = i;
      if (replay_index < 0)
        replaying = 0;
    endfunction

    function bit eligible(int c);
      return class_weight[c] > 0 && class_credits[c] >= (length_max + 3) / 4;
    endfunction

    // Packet source
    function Packet next_packet(bit take);
      Packet p;
      int    total;
      int    draw;
      int    cls;
      int    flits;
      starved = 0;
      if (script.size() > 0) begin
        p = script[0];
        if (take)
          void'(script.pop_front());
        return p;
      end
      if (!enabled)
        return null;
      // Draw among classes with credits for the longest packet, so that
      // a class stalled at the fabric does not stop the link.
      total = 0;
      for (int c = 0; c < CLASSES; c++)
        if (eligible(c))
          total += class_weight[c];
      starved = 0;
      for (int c = 0; c < CLASSES; c++)
        if (class_weight[c] > 0)
          starved = total == 0;
      if (total == 0)
        return null;
      draw = pick(0, total - 1);
      cls  = 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (!eligible(c))
          continue;
        if (draw < class_weight[c]) begin
          cls = c;
          break;
        end
        draw -= class_weight[c];
      end
      flits = pick(length_min, length_max);
      p     = new(link, cls, flits);
      script.push_back(p);
      if (take)
        void'(script.pop_front());
      return p;
    endfunction

    // New group from the packet source, ended early when the next
    // packet does not fit
    function Group form_group(int now);
      Packet       packets [$];
      int          offsets [$];
      int          target;
      int          used;
      logic [15:0] giveback;
      Group        g;
      int          saved_header [CLASSES];
      bit          may_hold;
      may_hold = !prompt && (held_since < 0 || now - held_since < HOLD_LIMIT);
      target = pick(group_min, group_max);
      used   = 0;
      for (int c = 0; c < CLASSES; c++)
        saved_header[c] = last_header[c];
      forever begin
        Packet p;
        int    flits;
        if (group_packets > 0 && packets.size() >= group_packets)
          break;
        p = next_packet(0);
        if (p == null && !(starved && packets.size() > 0 && may_hold))
          break;
        if (p != null) begin
          flits = p.flit.size();
          if (used + flits > 4 * target - 1) begin
            if (used > 0)
              break;
            target = (flits + 4) / 4;
          end
        end

        // A packet without class credits holds the whole group back for up
        // to HOLD_LIMIT cycles, so that a credit-starved link shows idle
        // cycles and not empty slots. A prompt far end sends what it has.
        if (p == null || class_credits[p.cls] < p.words()) begin
          if (p != null && packets.size() > 0 && !may_hold)
            break;
          if (held_since < 0)
            held_since = now;
          for (int i = packets.size() - 1; i >= 0; i--) begin
            class_credits[packets[i].cls] += packets[i].words();
            script.push_front(packets[i]);
          end
          for (int c = 0; c < CLASSES; c++)
            last_header[c] = saved_header[c];
          return null;
        end
        class_credits[p.cls] -= p.words();
        last_header[p.cls]    = now;
        void'(next_packet(1));
        packets.push_back(p);
        offsets.push_back(used);
        used += flits;
      end
      giveback = '0;
      for (int c = 0; c < CLASSES; c++) begin
        if (now - last_header[c] >= GIVEBACK_IDLE && class_credits[c] > CLASS_RESERVE) begin
          int excess;
          excess = class_credits[c] - CLASS_RESERVE;
          if (excess > 15)
            excess = 15;
          class_credits[c]    -= excess;
          giveback[4*c +: 4]   = 4'(excess);
        end
      end
      if (packets.size() == 0 && giveback == 0 && !send_init)
        return null;
      g = build_group(packets, offsets, (used + 4) / 4, seq_next, send_init, giveback);
      held_since = -1;
      seq_next  = (seq_next + 1) % 256;
      send_init = 0;
      return g;
    endfunction

    // Directed group with packets at given flit offsets
    function void queue_layout(Packet packets[$], int offsets[$], int transfers);
      Group g;
      foreach (packets[p])
        class_credits[packets[p].cls] -= packets[p].words();
      g        = build_group(packets, offsets, transfers, seq_next, send_init, '0);
      seq_next = (seq_next + 1) % 256;
      send_init = 0;
      pending  = g;
    endfunction

    // Transmitted copy with a bit error
    function Group corrupted(Group g);
      Group bad;
      int   t;
      int   bit_index;
      bad       = g.copy();
      t         = pick(0, g.transfers - 1);
      bit_index = pick(0, 511);
      bad.data[t][bit_index] = ~bad.data[t][bit_index];
      return bad;
    endfunction

    // Transmitted copy that breaks packet structure with a correct CRC
    function Group malformed(Group g);
      Group       bad;
      int         slot;
      logic [1:0] kind;
      bad  = g.copy();
      slot = pick(0, 4 * g.transfers - 2);
      if (slot % 4 == 3 && slot / 4 == g.transfers - 1)
        slot--;
      kind = bad.kind[slot/4][2*(slot%4) +: 2];
      if (kind == KIND_DATA)
        kind = KIND_HEADER;
      else
        kind = KIND_DATA;
      bad.kind[slot/4][2*(slot%4) +: 2] = kind;
      bad.seal();
      return bad;
    endfunction

    // Transmitted copy whose control flit moves to a tenth transfer, with
    // idle transfers before it and a correct CRC
    function Group overlong(Group g);
      Group bad;
      int   last;
      bad  = g.copy();
      last = g.transfers - 1;
      bad.kind[last][7:6] = KIND_IDLE;
      for (int t = last + 1; t < LONG_GROUP; t++) begin
        bad.kind[t] = '0;
        bad.data[t] = random_transfer_data();
      end
      bad.kind[LONG_GROUP-1][7:6]        = KIND_CONTROL;
      bad.data[LONG_GROUP-1][384 +: 128] = g.data[last][384 +: 128];
      bad.transfers                      = LONG_GROUP;
      bad.seal();
      return bad;
    endfunction

    // One transfer per cycle
    function transfer_t next_transfer(int now);
      transfer_t result;
      result.valid = 0;
      result.kind  = '0;
      result.data  = '0;

      // A resend that a probe ends, or that still waits, is overdue here
      if (request_at >= 0 && now - request_at > RESEND_LIMIT) begin
        fail($sformatf("link %0d far end had not resent group %0d %0d cycles after the request",
                       link, replay_from, now - request_at));
        request_at = -1;
      end

      if (replaying && on_wire != null && groups_ahead() == 0 &&
          now - last_transfer_at == PROBE_SILENCE)
        silent_resends++;
      if (close_pending || probe_due(now))
        return closing(now);
      if (closed && !restart_pending && !(replaying && replay_index < 0))
        return result;

      if (on_wire == null) begin
        if (restart_pending)
          restart(now);
        if (!up)
          return result;

        // Resend ordered by a test for a given cycle
        if (resend_cycle >= 0 && now >= resend_cycle) begin
          resend_cycle = -1;
          replay_from  = resend_seq;
          replaying    = 1;
          replay_index = -1;
        end
        if (replaying && replay_index < 0)
          start_replay();
        if (replaying && replay_index >= replay_buffer.size())
          replaying = 0;
        if (replaying) begin
          if (hold_credits >= launch_credits(replay_buffer[replay_index])) begin
            on_wire = replay_buffer[replay_index].copy();
            replay_index++;
            if (on_wire.seq == corrupt_seq)
              resend_at = now;
            if (corrupt_replay_count > 0) begin
              corrupt_replay_count--;
              on_wire = corrupted(on_wire);
            end
            launch(now);
          end
        end else begin
          if (pending == null && !chance(gap_percent) && now - last_launch > group_gap)
            pending = form_group(now);
          if (pending != null && hold_credits >= launch_credits(pending)) begin
            replay_buffer.push_back(pending);
            on_wire    = pending.copy();
            pending = null;
            if (corrupt_count > 0) begin
              corrupt_count--;
              on_wire = corrupted(on_wire);
            end else if (corrupt_length > 0 && on_wire.transfers == corrupt_length) begin
              corrupt_length  = 0;
              corrupt_seq     = on_wire.seq;
              corrupt_sent_at = now;
              resend_at       = 0;
              on_wire         = corrupted(on_wire);
            end else if (malform_count > 0) begin
              malform_count--;
              on_wire = malformed(on_wire);
            end else if (overlong_count > 0 && hold_credits >= LONG_GROUP) begin
              overlong_count--;
              on_wire = overlong(on_wire);
            end
            launch(now);
          end
        end
      end

      if (on_wire != null && hold_credits <= 0) begin
        stalled_cycles++;
        return result;
      end

      if (on_wire != null) begin
        result.valid = !wire_lost;
        result.kind  = on_wire.kind[wire_position];
        result.data  = on_wire.data[wire_position];
        hold_credits--;
        transfers_sent++;
        last_sent        = now;
        last_transfer_at = now;
        if (sent_log.size() > 0 && sent_log[sent_log.size()-1].seq == on_wire.seq)
          sent_log[sent_log.size()-1].transfers++;
        wire_position++;
        if (wire_position == on_wire.transfers) begin
          if (request_at >= 0 && replaying && on_wire.seq == replay_from) begin
            resend_delay = now - request_at;
            if (resend_delay > RESEND_LIMIT)
              fail($sformatf("link %0d far end resent group %0d %0d cycles after the request",
                             link, on_wire.seq, resend_delay));
            request_at = -1;
          end
          on_wire = null;
        end
      end
      return result;
    endfunction

    function void launch(int now);
      sent_t entry;
      last_launch     = now;
      wire_position   = 0;
      wire_lost       = 0;
      if (lose_count > 0) begin
        lose_count--;
        wire_lost = 1;
        lost_total++;
      end else if (now >= blackout_from && now < blackout_until) begin
        wire_lost = 1;
        lost_total++;
      end
      if (on_wire.init)
        init_sent_at = now;
      entry.seq       = on_wire.seq;
      entry.transfers = 0;
      sent_log.push_back(entry);
      groups_sent++;
    endfunction

    // Credits needed to start a group. A far end that sends each
    // transfer against its own credit may stall in mid-group.
    function int launch_credits(Group g);
      return credit_per_transfer ? 1 : g.transfers;
    endfunction

    // Unacknowledged groups ahead of the group in progress, or of the
    // group to be sent next
    function int groups_ahead();
      int position;
      if (replaying && replay_index < 0)
        return 0;
      position = replaying ? replay_index : replay_buffer.size();

      // Two tests, since Verilator 5.046 takes a handle compare ORed with
      // a bit as false
      if (on_wire != null)
        position--;
      else if (closed)
        position--;
      return position;
    endfunction

    // A probe goes out only for a group ahead of the one in progress. A
    // resent group whose closed copy was shorter can wait for hold credits
    // longer than the probe silence with nothing lost. Under +former_probe
    // the group in progress during a resend counts as well.
    function bit probe_due(int now);
      bit ahead;
      if (former_probe)
        ahead = replay_buffer.size() > 0 &&
                (on_wire == null || replaying || replay_buffer.size() > 1);
      else
        ahead = groups_ahead() > 0;
      return !former_rules && up && init_acked && !restart_pending && ahead &&
             now - last_transfer_at >= PROBE_SILENCE;
    endfunction

    // Closing transfer for the group in progress, or a probe between
    // groups. Its CRC field is the inverse of the group's CRC, so the
    // group fails. It takes no hold credit and is not kept for replay.
    function transfer_t closing(int now);
      transfer_t   result;
      logic [31:0] crc;
      bit          lost;
      int          seq;
      bit          init;
      crc  = 32'hFFFF_FFFF;
      lost = now >= blackout_from && now < blackout_until;
      if (on_wire != null) begin
        for (int t = 0; t < wire_position; t++)
          crc = crc_transfer(crc, on_wire.kind[t], on_wire.data[t], 0);
        seq  = on_wire.seq;
        init = on_wire.init;
        lost = lost || wire_lost;
        closes_sent++;
        if (hold_credits < on_wire.transfers - wire_position)
          short_closes++;
      end else begin
        seq  = seq_next;
        init = 0;
        probes_sent++;
      end
      // A probe that ends a group leaves the far end waiting for the
      // request, because the group may be sent again only whole
      if (on_wire != null && !close_pending) begin
        closed = 1;
        probe_closes++;
      end
      close_pending    = 0;
      on_wire          = null;
      last_transfer_at = now;
      result.valid = !lost;
      result.kind  = {KIND_CONTROL, 6'd0};
      result.data  = random_transfer_data();
      result.data[384 +: 128] = {64'd0, 16'd0, 7'd0, init, 8'(seq), 32'd0};
      crc = crc_transfer(crc, result.kind, result.data, 1);
      result.data[415:384] = ~crc;
      return result;
    endfunction

    function int returns_in_flight();
      int count;
      count = 0;
      foreach (delay_line[i])
        count += int'(delay_line[i].hold_credit);
      return count;
    endfunction

    function bit idle();
      if (on_wire != null || pending != null)
        return 0;
      if (script.size() != 0 || replaying)
        return 0;
      return 1;
    endfunction
  endclass

  // ====================================================================
  // Fabric class port
  // ====================================================================

  class Fabric;
    int cls;
    int initial_credits;
    int return_delay;
    int consume_percent;
    bit stalled;
    bit seen_ready;
    int buffered;
    int owed;
    int words_received;
    int credits_given;
    int credits_given_before;
    int returns [$];

    function new(int cls);
      this.cls        = cls;
      initial_credits = 32;
      return_delay    = 2;
      consume_percent = 100;
      stalled         = 0;
      reset();
    endfunction

    function void reset();
      seen_ready           = 0;
      buffered             = 0;
      owed                 = 0;
      words_received       = 0;
      credits_given        = 0;
      credits_given_before = 0;
      returns.delete();
    endfunction

    // Sampled pins of the previous cycle, returns the credit to drive
    function bit step(bit ready, bit valid, int now);
      bit credit;
      if (valid) begin
        words_received++;
        buffered++;
        if (words_received > credits_given_before)
          fail($sformatf("cycle %0d fab%0d_valid without a credit (%0d words, %0d credits)",
                         now, cls, words_received, credits_given_before));
      end
      credits_given_before = credits_given;
      if (ready && !seen_ready) begin
        seen_ready = 1;
        owed      += initial_credits;
      end
      if (buffered > 0 && !stalled && chance(consume_percent)) begin
        buffered--;
        returns.push_back(now + return_delay);
      end
      while (returns.size() > 0 && returns[0] <= now) begin
        owed++;
        void'(returns.pop_front());
      end
      credit = 0;
      if (ready && seen_ready && owed > 0) begin
        owed--;
        credits_given++;
        credit = 1;
      end
      return credit;
    endfunction
  endclass

  // ====================================================================
  // Event counter reference
  // ====================================================================

  // Event times are pin cycles. The design counts an event within
  // SLACK cycles of its pin cycle, so a read or clear gives bounds.
  class Counter;
    localparam int SLACK = 12;
    int  events [$];
    int  clear_low;
    int  clear_high;
    bit  uncertain;

    function new();
      clear_low  = -1000000;
      clear_high = -1000000;
      uncertain  = 0;
    endfunction

    function void add(int at);
      events.push_back(at);
    endfunction

    function void clear(int low, int high);
      clear_low  = low;
      clear_high = high;
      while (events.size() > 0 && events[0] < low - 2 * SLACK)
        void'(events.pop_front());
    endfunction

    function void reset(int low, int high);
      clear(low, high);
      uncertain = 0;
    endfunction

    function int count_between(int low, int high);
      int n;
      n = 0;
      foreach (events[i])
        if (events[i] >= low && events[i] <= high)
          n++;
      return n;
    endfunction

    function int lowest(int read_low);
      return count_between(clear_high + SLACK, read_low - SLACK);
    endfunction

    function int highest(int read_high);
      return count_between(clear_low - SLACK, read_high + SLACK);
    endfunction
  endclass

  // ====================================================================
  // Receive reference per link
  // ====================================================================

  typedef struct {
    int          seq;
    logic [63:0] remote;
    int          at;
  } ack_expect_t;

  class RefRx;
    int           link;
    int           expected_seq;
    bit           init;
    bit           replay_wait;
    int           init_done_at;
    int           wait_end_at;

    // Group being framed
    logic [7:0]   kind [$];
    logic [511:0] data [$];
    bit           uncertain;

    // Expected pin events
    ack_expect_t  acks [$];
    ack_expect_t  remotes [$];
    int           request_seq;
    int           request_due;
    bit           request_expected;
    int           last_request;

    // Results
    Group         accepted [$];
    int           accepted_transfers;
    int           accepted_groups;
    Counter       groups;
    Counter       crc_errors;
    Counter       seq_errors;
    Counter       replays;

    function new(int link);
      this.link = link;
      groups     = new();
      crc_errors = new();
      seq_errors = new();
      replays    = new();
      accepted_transfers = 0;
      accepted_groups    = 0;
      reset(0, 0);
    endfunction

    function void reset(int low, int high);
      expected_seq     = 0;
      init             = 1;
      replay_wait      = 0;
      init_done_at     = -1000000;
      wait_end_at      = -1000000;
      request_expected = 0;
      request_seq      = 0;
      request_due      = 0;
      last_request     = -1000000;
      uncertain        = 0;
      kind.delete();
      data.delete();
      acks.delete();
      remotes.delete();
      accepted.delete();
      groups.reset(low, high);
      crc_errors.reset(low, high);
      seq_errors.reset(low, high);
      replays.reset(low, high);
    endfunction

    // Transfer at the PCS pins
    function void transfer(logic [7:0] kind_in, logic [511:0] data_in, bit in_window, int now);
      kind.push_back(kind_in);
      data.push_back(data_in);
      if (in_window)
        uncertain = 1;
      if (kind_in[7:6] == KIND_CONTROL)
        verdict(now);
      else if (kind.size() == LONG_GROUP) begin
        fail($sformatf("link %0d stimulus formed a group without a control flit", link));
        kind.delete();
        data.delete();
      end
    endfunction

    function void verdict(int now);
      bit          good;
      bit          open;
      int          remaining;
      logic [31:0] crc;
      logic [127:0] control;
      int          seq;
      bit          init_flag;
      Group        g;
      Packet       p;
      int          n;

      // Structure and CRC
      good      = 1;
      open      = 0;
      remaining = 0;
      crc       = 32'hFFFF_FFFF;
      n         = kind.size();
      if (n > 8)
        good = 0;
      for (int t = 0; t < n; t++)
        crc = crc_transfer(crc, kind[t], data[t], t == n - 1);
      control   = data[n-1][384 +: 128];
      if (crc != control[31:0])
        good = 0;
      seq       = int'(control[39:32]);
      init_flag = control[40];
      g           = new();
      g.seq       = seq;
      g.init      = init_flag;
      g.transfers = n;
      g.remote    = control[127:64];
      g.giveback  = control[63:48];
      p           = null;
      for (int s = 0; s < 4 * n - 1; s++) begin
        logic [1:0]   k;
        logic [127:0] f;
        k = kind[s/4][2*(s%4) +: 2];
        f = data[s/4][128*(s%4) +: 128];
        case (k)
          KIND_HEADER: begin
            if (open)
              good = 0;
            p = new(link, int'(f[1:0]), 1);
            p.flit[0]  = f;
            p.length   = int'(f[6:2]);
            remaining  = p.length;
            open       = remaining > 0;
            g.packets.push_back(p);
          end
          KIND_DATA: begin
            if (!open)
              good = 0;
            else begin
              p.flit.push_back(f);
              remaining--;
              open = remaining > 0;
            end
          end
          KIND_CONTROL: good = 0;
          default: ;
        endcase
      end
      if (open)
        good = 0;
      kind.delete();
      data.delete();

      if (uncertain) begin
        uncertain = 0;
        crc_errors.uncertain = 1;
        seq_errors.uncertain = 1;
        return;
      end

      // Sequence check
      if (init) begin
        if (good && init_flag && seq == 0) begin
          accept(g, now);
          init         = 0;
          init_done_at = now;
        end else begin
          if (!good)
            crc_errors.add(now);
          else
            seq_errors.uncertain = 1;
        end
        return;
      end
      if (good && seq == expected_seq) begin
        accept(g, now);
        if (replay_wait)
          wait_end_at = now;
        replay_wait = 0;
        return;
      end
      if (!good)
        crc_errors.add(now);
      else
        seq_errors.add(now);
      if (!replay_wait) begin
        replay_wait      = 1;
        request_expected = 1;
        request_seq      = expected_seq;
        request_due      = now;
      end
    endfunction

    function void accept(Group g, int now);
      ack_expect_t entry;
      entry.seq    = g.seq;
      entry.remote = g.remote;
      entry.at     = now;
      acks.push_back(entry);
      remotes.push_back(entry);
      foreach (g.packets[i])
        g.packets[i].accepted_at = now;
      accepted.push_back(g);
      accepted_transfers += g.transfers;
      accepted_groups++;
      groups.add(now);
      expected_seq = (expected_seq + 1) % 256;
    endfunction
  endclass

endpackage
