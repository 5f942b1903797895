// ============================================================================
// mtp_ref_model.sv : transaction-level reference model of Pisolite-MTP
// ============================================================================

package mtp_ref_model;

  import mtp_pkg::*;

  // --------------------------------------------------------------------------
  // Interface constants
  // --------------------------------------------------------------------------
  localparam int          TABLE_WRITABLE   = 56;
  localparam int          TABLE_SIZE       = 64;
  localparam int          FRAME_GRANULES   = FRAME_BYTES_MAX / 16;
  localparam int          FLIGHT_MAX       = 32;
  localparam int          AGE_SLACK        = 2 * DESTINATIONS + 16;
  localparam int          TOP_TARGET       = 8;
  localparam logic [31:0] TOP_ID_VALUE     = 32'h4D54_5400;
  localparam logic [31:0] PORT_ID_VALUE    = {24'h4D_5450, 8'(DESTINATIONS)};
  localparam logic [15:0] TPID_VALUE       = 16'h8100;
  localparam int          MBIST_MIN_CYCLES = 10 * 256 * 4;
  localparam int          MBIST_TOTAL      = 10516;
  // Cycles from a NAK at ack_data to the first replayed word on an idle
  // port, at most by the interface. The stage table of the specification
  // gives the exact count, one cycle more at the outer ports.
  localparam int          REPLAY_LIMIT     = 12;
  localparam int          REPLAY_STAGES    = 10;

  // Side-edge latency, the number of top registers on a side-edge path.
  // The outer partitions take one more, the relay.
  localparam logic [7:0]  OUTER_PORTS      = 8'b1100_0011;

  // Reset: minimum low time, and the cycles within which every port is
  // ready again after rst_n rises
  localparam int          RESET_MIN        = 9;
  localparam int          READY_AFTER_RESET = 8;

  function automatic int side_edge_cycles(int p);
    return OUTER_PORTS[p] ? 2 : 1;
  endfunction

  function automatic int relay_cycles(int p);
    return side_edge_cycles(p) - 1;
  endfunction

  function automatic int replay_stages(int p);
    return REPLAY_STAGES + relay_cycles(p);
  endfunction

  // A configuration access to an outer partition passes the relay twice
  function automatic int access_extra(int p);
    return 2 * relay_cycles(p);
  endfunction

  // Cycle of a reset, counting the first with rst_n low as 1, from which a
  // port shows no ready and no valid. The reset table gives edge 7 in the
  // worst case, which the management and acknowledge streams meet too, and
  // edge 8 at the outer ports.
  localparam int          RESET_QUIET      = 8;

  function automatic int reset_quiet_cycle(int p);
    return RESET_QUIET + relay_cycles(p);
  endfunction

  // Partition registers
  localparam logic [11:0] REG_PORT_ID      = 12'h000;
  localparam logic [11:0] REG_AGE_LIMIT    = 12'h001;
  localparam logic [11:0] REG_RETX_LIMIT   = 12'h002;
  localparam logic [11:0] REG_VLAN         = 12'h003;
  localparam logic [11:0] REG_ETHERTYPE    = 12'h004;
  localparam logic [11:0] REG_SRC_MAC_LO   = 12'h005;
  localparam logic [11:0] REG_SRC_MAC_HI   = 12'h006;
  localparam logic [11:0] REG_CONN_START   = 12'h008;
  localparam logic [11:0] REG_CONN_FLUSH   = 12'h009;
  localparam logic [11:0] REG_CONN_ENABLE0 = 12'h00A;
  localparam logic [11:0] REG_CONN_ENABLE1 = 12'h00B;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h010;
  localparam logic [11:0] REG_FRAMES_SENT  = 12'h020;
  localparam logic [11:0] REG_REPLAYS      = 12'h021;
  localparam logic [11:0] REG_MSG_DROPPED  = 12'h022;
  localparam logic [11:0] REG_WORD_DROPPED = 12'h023;
  localparam logic [11:0] REG_ACK_STALE    = 12'h024;
  localparam logic [11:0] REG_NAK_DROPPED  = 12'h025;
  localparam logic [11:0] REG_MAC_BASE     = 12'h100;
  localparam logic [11:0] REG_STATE_BASE   = 12'h200;

  // Top registers
  localparam logic [11:0] REG_TOP_ID       = 12'h000;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h001;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h002;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h003;
  localparam logic [11:0] REG_MGMT_DROPPED = 12'h004;

  // Management opcodes and answer status
  localparam logic [7:0]  OP_READ          = 8'h01;
  localparam logic [7:0]  OP_WRITE         = 8'h02;
  localparam logic [7:0]  STATUS_DONE      = 8'h00;
  localparam logic [7:0]  STATUS_UNKNOWN   = 8'h01;
  localparam logic [7:0]  STATUS_REFUSED   = 8'h02;

  // --------------------------------------------------------------------------
  // Bench tolerances
  // --------------------------------------------------------------------------
  // A counter register may trail or lead the port event that the bench sees,
  // and a read in the cycle of an increment may return either value, so a
  // read taken during traffic is checked against a window this wide.
  localparam int          COUNTER_WINDOW   = 64;
  // A NAK taken this close to the last word of a replay of its frame may or
  // may not replay it again. The same span, with the relay's cycle at the
  // outer ports, bounds how long after an ACK or flush a replay that was
  // already picked can still start. Cycles with mac_ready low are left out
  // of that span, because the words already issued ahead of the replay wait
  // in the egress buffer.
  localparam int          NAK_REACH        = 12;
  // An owed replay must have started this long after its NAK on an idle port.
  localparam int          REPLAY_WAIT      = 24;
  // The bench sees a frame only when it is taken at mac_, while the design
  // may already have numbered the next ones: the word held on mac_data, one
  // in the egress pipeline and one prepared header. A new frame needs 17
  // free ring words.
  localparam int          FRAMES_AHEAD     = 3;
  localparam int          RING_NEED        = FRAME_WORDS_MAX;
  // Ring space returns some cycles after the ACK is taken, because the
  // record crosses the top and the head reclaims one frame a cycle. The
  // relay adds its cycle at the outer ports.
  localparam int          RECLAIM_LAG      = 4 + DESCRIPTORS + 4;
  // The ring head moves past freed frames one a cycle, so the timer's notion
  // of the oldest frame trails the acknowledges.
  localparam int          TIMER_SLACK      = 48;
  // The age bound counts only cycles in which fewer than 15 closed frames
  // wait, a count the pins do not show. A frame that waits in cycle t
  // starts after t, and its messages and those of its connection's earlier
  // frames were all taken by t. It also starts before the port next idles
  // SEND_LAG cycles in a row with frames able to leave, since a waiting
  // frame reaches mac_ within SEND_LAG cycles of an idle frame builder. The
  // bench counts such frames and takes the cycle as full at 15. Single idle
  // cycles prove nothing, because the port can idle between frames ahead of
  // a replay or behind a short frame.
  localparam int          CLOSED_FULL      = 15;
  localparam int          SEND_LAG         = 16;
  localparam int          FLOW_SPAN        = 65536;
  localparam int          NEW_FRAMES_KEPT  = 4096;
  localparam int          MBIST_SLACK      = 4;
  // The close audit takes a message as written within CLOSE_LAG cycles of
  // its last word at the pins, which holds only while the port takes words
  // freely, and a close on storage pressure as issued within PRESSURE_LAG
  // cycles of the block count that called for it.
  localparam int          CLOSE_LAG        = 16;
  localparam int          PRESSURE_LAG     = 16;
  localparam longint      FOREVER          = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef logic [258:0] frame_word_t;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  longint      now        = 0;
  int unsigned mismatches = 0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 60) begin
      $display("MISMATCH cycle %0d: %s", now, text);
    end
  endfunction

  function automatic logic [7:0] byte_of(logic [255:0] word, int index);
    return word[8*index +: 8];
  endfunction

  function automatic logic [15:0] field16(logic [255:0] word, int index);
    return {word[8*index +: 8], word[8*(index+1) +: 8]};
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------
  // The bench keeps its own generator because gate-level runs reseed $urandom.
  class mtp_ref_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] granule();
      return {next(), next()};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Event counter with recent history
  // --------------------------------------------------------------------------
  class mtp_ref_counter;
    longint value;
    longint stamp [$];
    longint optional [$];

    function new();
      value = 0;
    endfunction

    function void bump(longint cycle);
      value++;
      stamp.push_back(cycle);
      if (stamp.size() > 4096) void'(stamp.pop_front());
    endfunction

    // An event that the design may or may not count
    function void maybe(longint cycle);
      optional.push_back(cycle);
      if (optional.size() > 256) void'(optional.pop_front());
    endfunction

    function longint optional_at(longint cycle);
      longint result;
      result = 0;
      foreach (optional[i]) begin
        if (optional[i] <= cycle) result++;
      end
      return result;
    endfunction

    function longint at(longint cycle);
      longint result;
      result = value;
      for (int i = stamp.size() - 1; i >= 0; i--) begin
        if (stamp[i] <= cycle) break;
        result--;
      end
      return result;
    endfunction

    function void clear();
      value = 0;
      stamp.delete();
      optional.delete();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register value history
  // --------------------------------------------------------------------------
  // A header built while a register or table entry is being written may use
  // either value, so each value is kept with the cycles in which it can apply.
  class mtp_ref_history;
    logic [63:0] value       [$];
    longint      from_cycle  [$];
    longint      until_cycle [$];

    function void start(logic [63:0] data, longint cycle);
      value.push_back(data);
      from_cycle.push_back(cycle);
      until_cycle.push_back(FOREVER);
      while (value.size() > 24) begin
        void'(value.pop_front());
        void'(from_cycle.pop_front());
        void'(until_cycle.pop_front());
      end
    endfunction

    function void settle(longint cycle);
      int last;
      last = value.size() - 2;
      if (last >= 0 && until_cycle[last] == FOREVER) until_cycle[last] = cycle;
    endfunction

    function void replace(logic [63:0] data, longint cycle);
      start(data, cycle);
      settle(cycle);
    endfunction

    function void forget(longint cycle);
      foreach (until_cycle[i]) begin
        if (until_cycle[i] > cycle) until_cycle[i] = cycle;
      end
    endfunction

    function bit holds(logic [63:0] data, longint low, longint high);
      foreach (value[i]) begin
        if (value[i] === data && from_cycle[i] <= high && until_cycle[i] >= low) return 1'b1;
      end
      return 1'b0;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (value[i]) begin
        if (until_cycle[i] == FOREVER) text = {text, $sformatf(" %0h@%0d..", value[i], from_cycle[i])};
        else text = {text, $sformatf(" %0h@%0d..%0d", value[i], from_cycle[i], until_cycle[i])};
      end
      return text;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Message, frame and management request records
  // --------------------------------------------------------------------------
  class mtp_ref_message;
    logic [127:0] granule [$];
    int           dest;
    longint       first_cycle;
    longint       last_cycle;
  endclass

  class mtp_ref_frame;
    int             conn;
    logic [15:0]    seq;
    int             granules;
    mtp_ref_message message [$];
    frame_word_t    word    [$];
    longint         sof_cycle;
    longint         eof_cycle;
    longint         oldest_cycle;
    bit             complete;
    bit             freed;
    longint         freed_cycle;
    longint         freed_held;
    bit             owed;
    longint         owed_cycle;
    int             optional_replays;
    longint         pending_naks [$];
    bit             replaying;
    longint         replay_naks  [$];
    int             replay_count;
    longint         replay_end;
    longint         replay_sof   [$];
    longint         nak_cycle    [$];
    int             ring_words;

    function new();
      oldest_cycle = FOREVER;
      replay_end   = -1;
    endfunction
  endclass

  // Queues that sit in an array are wrapped in objects and changed only by
  // their methods. Verilator 5.046 applies push_back() or pop_front() on an
  // array element with a variable index to an empty copy, and writes the
  // copy back, when the array size is not a power of two.
  class mtp_ref_messages;
    mtp_ref_message item [$];

    function void push(mtp_ref_message entry);
      item.push_back(entry);
    endfunction

    function void drop();
      void'(item.pop_front());
    endfunction

    function void clear();
      item.delete();
    endfunction
  endclass

  class mtp_ref_frames;
    mtp_ref_frame item [$];

    function void push(mtp_ref_frame entry);
      item.push_back(entry);
    endfunction

    function void drop();
      void'(item.pop_front());
    endfunction

    function void clear();
      item.delete();
    endfunction
  endclass

  class mtp_ref_request;
    int          id;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [3:0]  target;
    logic [11:0] address;
    logic [31:0] wdata;
    longint      first_cycle;
    longint      last_cycle;
    longint      answer_cycle;
    logic [7:0]  status;
    logic [31:0] rdata;
  endclass

  // A frame that took messages long after it was due, judged once the port
  // has been quiet after the last of them
  class mtp_ref_closing;
    int             conn;
    logic [15:0]    seq;
    longint         oldest;
    longint         due;
    int             age_limit;
    longint         taken [$];
  endclass

  // Frame record of the close audit
  class mtp_ref_audit;
    int             conn;
    logic [15:0]    seq;
    longint         sof_cycle;
    bit             early;
    longint         first_cycle [$];
    longint         last_cycle  [$];
    int             granules    [$];
    longint         closed_by;
  endclass

  class mtp_ref_deferred;
    longint         due;
    int             port;
    mtp_ref_counter counter;
    int             conn;
    logic [15:0]    next_seq;
    logic [15:0]    unacked_seq;
    bit             seq_loose;
    bit             queue_empty;
    longint         low_cycle;
    longint         high_cycle;
    longint         flush_cycle;
    logic [31:0]    seen;
    string          name;
  endclass

  // --------------------------------------------------------------------------
  // Partition model
  // --------------------------------------------------------------------------
  // Messages are kept per destination, so frames of different destinations
  // may leave in any order, as the interface allows. Replays of different
  // frames may also come in any order, since each owed replay is tracked on
  // its own frame.
  class mtp_ref_port;
    int             index;

    // Registers
    logic [15:0]    age_limit;
    logic [19:0]    retx_limit;
    logic [6:0]     vlan;
    logic [15:0]    ethertype;
    logic [31:0]    src_lo;
    logic [15:0]    src_hi;
    logic [31:0]    staging;
    logic [55:0]    staged_entry;
    longint         age_cycle;
    longint         retx_cycle;
    mtp_ref_history vlan_history;
    mtp_ref_history ethertype_history;
    mtp_ref_history src_lo_history;
    mtp_ref_history src_hi_history;

    // MAC table, which keeps its entries through reset
    logic [55:0]    table_entry   [TABLE_SIZE];
    bit             table_known   [TABLE_SIZE];
    mtp_ref_history table_history [TABLE_SIZE];

    // Counters
    mtp_ref_counter frames_sent;
    mtp_ref_counter replays;
    mtp_ref_counter msg_dropped;
    mtp_ref_counter word_dropped;
    mtp_ref_counter ack_stale;
    mtp_ref_counter nak_dropped;

    // Connections
    bit             enabled     [DESTINATIONS];
    logic [15:0]    next_seq    [DESTINATIONS];
    logic [15:0]    unacked_seq [DESTINATIONS];
    bit             seq_loose   [DESTINATIONS];
    longint         conn_cycle  [DESTINATIONS];

    // Connection starts on their way, and flushes with the messages that
    // they discarded
    bit              start_pending [DESTINATIONS];
    bit              flush_pending [DESTINATIONS];
    mtp_ref_messages flushed       [DESTINATIONS];
    logic [15:0]     flush_seq     [DESTINATIONS];
    logic [15:0]     flush_end     [DESTINATIONS];
    longint          flush_cycle   [DESTINATIONS];

    // Queued messages and frames
    mtp_ref_messages queue  [DESTINATIONS];
    int             queued [DESTINATIONS];
    mtp_ref_frames  flight [DESTINATIONS];
    mtp_ref_frame   order    [$];
    mtp_ref_frame   retired  [$];
    mtp_ref_frame   owed     [$];
    mtp_ref_frame   acker    [$];
    longint         timer_cycle;
    longint         pressure_cycle;

    // Ring use as the bench sees it, and the cycles in which closed frames
    // could leave, and those that end SEND_LAG idle cycles in a row in which
    // they could
    mtp_ref_frame   ring [$];
    int             ring_frames;
    int             ring_words;
    longint         blocked_until;
    longint         held_cycles;
    bit             flow_seen [FLOW_SPAN];
    bit             quiet_seen [FLOW_SPAN];
    int             idle_run;
    longint         flow_first;
    longint         flow_last;

    // New frames in the order they started, each with the newest message
    // of its connection up to and including it, and the flushes that may
    // have discarded closed frames unseen
    longint         new_sof   [$];
    longint         new_floor [$];
    longint         new_first;
    longint         conn_floor [DESTINATIONS];
    longint         flush_low  [$];
    longint         flush_high [$];
    mtp_ref_closing closing    [$];

    // Close audit
    bit             audit_on;
    mtp_ref_audit   audit [$];

    // Frames in the order they left
    longint         sent_sof  [$];
    longint         sent_eof  [$];
    int             sent_conn [$];
    logic [15:0]    sent_seq  [$];
    bit             sent_new  [$];

    // Recently dropped and framed messages, for diagnosis
    logic [127:0]   dropped_header [$];
    string          dropped_reason [$];
    logic [127:0]   framed_header  [$];
    string          framed_where   [$];
    logic [127:0]   taken_low      [$];
    string          taken_where    [$];

    // Ingress decoder
    bit             in_message;
    int             words_left;
    bit             message_bad;
    mtp_ref_message current;

    // Egress parser
    bit             in_frame;
    frame_word_t    word [$];
    mtp_ref_frame   frame;
    bit             frame_new;
    bit             frame_bogus;
    bit             frame_filled;
    longint         sof_cycle;

    // Statistics
    int             new_frames;
    int             replay_frames;
    int             timer_replays;
    int             padded_frames;
    int             full_frames;
    int             messages_framed;
    longint         last_latency;
    longint         worst_latency;

    function new(int number);
      index = number;
      vlan_history      = new();
      ethertype_history = new();
      src_lo_history    = new();
      src_hi_history    = new();
      frames_sent       = new();
      replays           = new();
      msg_dropped       = new();
      word_dropped      = new();
      ack_stale         = new();
      nak_dropped       = new();
      for (int d = 0; d < DESTINATIONS; d++) begin
        queue[d]   = new();
        flight[d]  = new();
        flushed[d] = new();
      end
      for (int d = 0; d < TABLE_SIZE; d++) begin
        table_history[d] = new();
        table_known[d]   = 1'b0;
        table_entry[d]   = '0;
      end
      new_frames      = 0;
      replay_frames   = 0;
      timer_replays   = 0;
      padded_frames   = 0;
      full_frames     = 0;
      messages_framed = 0;
      worst_latency   = 0;
      last_latency    = -1;
      clear_function(0);
      reset_registers(0);
    endfunction

    // ------------------------------------------------------------------------
    // Reset and MBIST entry
    // ------------------------------------------------------------------------
    function void reset_registers(longint cycle);
      age_limit  = 16'd256;
      retx_limit = 20'h10000;
      vlan       = '0;
      ethertype  = 16'h88B5;
      src_lo     = '0;
      src_hi     = '0;
      staging    = '0;
      age_cycle  = cycle;
      retx_cycle = cycle;
      vlan_history.replace(64'(vlan), cycle);
      ethertype_history.replace(64'(ethertype), cycle);
      src_lo_history.replace(64'(src_lo), cycle);
      src_hi_history.replace(64'(src_hi), cycle);
    endfunction

    function void clear_function(longint cycle);
      frames_sent.clear();
      replays.clear();
      msg_dropped.clear();
      word_dropped.clear();
      ack_stale.clear();
      nak_dropped.clear();
      for (int d = 0; d < DESTINATIONS; d++) begin
        enabled[d]     = 1'b0;
        next_seq[d]    = '0;
        unacked_seq[d] = '0;
        seq_loose[d]   = 1'b0;
        conn_cycle[d]  = cycle;
        queued[d]      = 0;
        queue[d].clear();
        flight[d].clear();
        start_pending[d] = 1'b0;
        flush_pending[d] = 1'b0;
        flushed[d].clear();
        flush_seq[d]     = '0;
        flush_end[d]     = '0;
        flush_cycle[d]   = -1;
      end
      ring.delete();
      ring_frames    = 0;
      ring_words     = 0;
      blocked_until  = -1;
      judge_closing(cycle, 1'b1);
      idle_run       = 0;
      flow_first     = cycle + 1;
      flow_last      = cycle;
      new_sof.delete();
      new_floor.delete();
      new_first      = cycle;
      for (int d = 0; d < DESTINATIONS; d++) conn_floor[d] = cycle;
      flush_low.delete();
      flush_high.delete();
      order.delete();
      retired.delete();
      owed.delete();
      acker.delete();
      timer_cycle    = cycle;
      pressure_cycle = -1;
      audit_on       = 1'b0;
      audit.delete();
      in_message     = 1'b0;
      words_left     = 0;
      message_bad    = 1'b0;
      current        = null;
      in_frame       = 1'b0;
      word.delete();
      frame          = null;
      frame_bogus    = 1'b0;
    endfunction

    function void reset(longint cycle);
      clear_function(cycle);
      reset_registers(cycle);
    endfunction

    function void enter_bist(longint cycle);
      clear_function(cycle);
      for (int d = 0; d < TABLE_SIZE; d++) begin
        table_known[d] = 1'b0;
        table_history[d].forget(cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    function void update_pressure(longint cycle);
      int blocks;
      blocks = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (queued[d] > 0) blocks += ((queued[d] < FRAME_GRANULES) ? queued[d] : FRAME_GRANULES) / GRANULES_PER_BLOCK + 1;
      end
      if (blocks > BLOCKS - PRESSURE_BLOCKS) pressure_cycle = cycle;
    endfunction

    function void accept_message(longint cycle);
      current.last_cycle = cycle;
      queue[current.dest].push(current);
      queued[current.dest] += current.granule.size();
      conn_cycle[current.dest] = cycle;
      update_pressure(cycle);
      current = null;
    endfunction

    function void log_drop(logic [127:0] header, string reason);
      dropped_header.push_back(header);
      dropped_reason.push_back(reason);
      if (dropped_header.size() > 64) begin
        void'(dropped_header.pop_front());
        void'(dropped_reason.pop_front());
      end
    endfunction

    function void ingress(bit sop, logic [255:0] data, longint cycle);
      logic [1:0] size;
      int         dest;

      taken_low.push_back(data[127:0]);
      taken_where.push_back($sformatf("word with sop %b taken at cycle %0d (in message %b, %0d words left)", sop, cycle, in_message, words_left));
      taken_low.push_back(data[255:128]);
      taken_where.push_back($sformatf("upper half of a word with sop %b taken at cycle %0d", sop, cycle));
      while (taken_low.size() > 2048) begin
        void'(taken_low.pop_front());
        void'(taken_where.pop_front());
      end

      if (sop) begin
        if (in_message && !message_bad) begin
          msg_dropped.bump(cycle);
          log_drop(current.granule[0], $sformatf("cut after %0d granules by a marked word at cycle %0d",
                                                 current.granule.size(), cycle));
        end
        size        = data[HDR_SIZE_LSB +: 2];
        dest        = int'(data[HDR_DEST_LSB +: 8]);
        current     = new();
        current.dest        = dest;
        current.first_cycle = cycle;
        current.granule.push_back(data[127:0]);
        message_bad = (size == 2'd3) || (dest >= DESTINATIONS);
        if (!message_bad && !enabled[dest]) message_bad = 1'b1;
        if (message_bad) begin
          msg_dropped.bump(cycle);
          log_drop(data[127:0], $sformatf("size %0d, destination %0d%s at cycle %0d", size, dest,
                                          (size != 2'd3 && dest < DESTINATIONS) ? " (disabled)" : "", cycle));
        end else if (flush_pending[dest]) begin
          msg_dropped.maybe(cycle);
        end
        if (size == 2'd1 || size == 2'd2) current.granule.push_back(data[255:128]);
        words_left = (size == 2'd1) ? 1 : (size == 2'd2) ? 2 : 0;
        in_message = (words_left > 0);
        if (!in_message && !message_bad) accept_message(cycle);
        if (!in_message && message_bad) current = null;
        return;
      end

      if (!in_message) begin
        word_dropped.bump(cycle);
        return;
      end

      current.granule.push_back(data[127:0]);
      words_left--;
      if (words_left > 0) current.granule.push_back(data[255:128]);
      if (words_left == 0) begin
        in_message = 1'b0;
        if (!message_bad) accept_message(cycle);
        else current = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Replay bookkeeping
    // ------------------------------------------------------------------------
    function void drop_owed(mtp_ref_frame target);
      foreach (owed[i]) begin
        if (owed[i] == target) begin
          owed.delete(i);
          return;
        end
      end
    endfunction

    function void free_frame(mtp_ref_frame target, longint cycle);
      target.freed       = 1'b1;
      target.freed_cycle = cycle;
      target.freed_held  = held_cycles;
      if (target.owed) begin
        target.owed = 1'b0;
        target.optional_replays++;
        drop_owed(target);
      end
      target.pending_naks.delete();
      foreach (order[i]) begin
        if (order[i] == target) begin
          order.delete(i);
          if (i == 0 && order.size() > 0) order[0].oldest_cycle = cycle;
          break;
        end
      end
      retired.push_back(target);
      while (retired.size() > 96) void'(retired.pop_front());
    endfunction

    // A NAK in the cycle in which a replay of its frame ends counts as one
    // taken during that replay.
    function void request_replay(mtp_ref_frame target, longint cycle);
      target.nak_cycle.push_back(cycle);
      if (target.replaying) begin
        target.replay_naks.push_back(cycle);
      end else if (target.replay_end == cycle) begin
        target.optional_replays++;
      end else if (target.owed) begin
        target.pending_naks.push_back(cycle);
      end else begin
        target.owed       = 1'b1;
        target.owed_cycle = cycle;
        owed.push_back(target);
      end
    endfunction

    function bit timer_allows(mtp_ref_frame target, longint cycle);
      longint since;
      if (retx_limit == 0) return 1'b0;
      if (order.size() > 0 && order[0] == target) begin
        since = target.oldest_cycle;
      end else if (target.freed && cycle - target.freed_cycle <= TIMER_SLACK && target.oldest_cycle != FOREVER) begin
        since = target.oldest_cycle;
      end else begin
        return 1'b0;
      end
      if (timer_cycle > since) since = timer_cycle;
      if (retx_cycle > since) since = retx_cycle;
      return cycle + TIMER_SLACK >= since + longint'(retx_limit);
    endfunction

    function bit timer_overdue(longint cycle);
      longint since;
      if (retx_limit == 0 || order.size() == 0) return 1'b0;
      if (!order[0].complete || order[0].replaying) return 1'b0;
      since = order[0].oldest_cycle;
      if (timer_cycle > since) since = timer_cycle;
      if (retx_cycle > since) since = retx_cycle;
      return cycle > since + longint'(retx_limit) + TIMER_SLACK + REPLAY_WAIT;
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledge records, in arrival order
    // ------------------------------------------------------------------------
    function void apply_record(bit nak, int conn, logic [15:0] seq, longint cycle);
      logic [15:0]  window;
      logic [15:0]  offset;
      mtp_ref_frame target;

      if (conn >= DESTINATIONS) begin
        mismatch($sformatf("bench sent a record for connection %0d on port %0d", conn, index));
        return;
      end
      window = next_seq[conn] - unacked_seq[conn];
      offset = seq - unacked_seq[conn];

      if (offset >= window) begin
        if (nak) nak_dropped.bump(cycle);
        else ack_stale.bump(cycle);
        return;
      end

      if (int'(offset) >= flight[conn].item.size()) begin
        mismatch($sformatf("port %0d connection %0d: window holds %0d frames but the bench tracks %0d",
                           index, conn, window, flight[conn].item.size()));
        return;
      end

      if (nak) begin
        request_replay(flight[conn].item[offset], cycle);
        return;
      end

      for (int i = 0; i <= int'(offset); i++) begin
        target = flight[conn].item[0];
        flight[conn].drop();
        free_frame(target, cycle);
      end
      unacked_seq[conn] = seq + 16'd1;
      conn_cycle[conn]  = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Connection control, applied when the answer is seen
    // ------------------------------------------------------------------------
    function void conn_start(int conn, logic [15:0] seq, longint cycle);
      if (conn >= DESTINATIONS) return;
      start_pending[conn] = 1'b0;
      if (enabled[conn]) return;
      enabled[conn]     = 1'b1;
      next_seq[conn]    = seq;
      unacked_seq[conn] = seq;
      seq_loose[conn]   = 1'b0;
      conn_cycle[conn]  = cycle;
    endfunction

    // A frame that had its sequence number when the flush took effect still
    // leaves, with the oldest of the discarded messages, and is freed. The
    // bench cannot see how many there are, so up to FRAMES_AHEAD are allowed
    // until a CONN_STATE read gives next_seq.
    function void conn_flush(int conn, longint cycle);
      mtp_ref_frame target;
      if (conn >= DESTINATIONS) return;
      enabled[conn]       = 1'b0;
      flush_pending[conn] = 1'b0;
      while (flight[conn].item.size() > 0) begin
        target = flight[conn].item[0];
        flight[conn].drop();
        free_frame(target, cycle);
      end
      if (in_message && !message_bad && current != null) begin
        if (current.dest == conn) begin
          message_bad = 1'b1;
          msg_dropped.maybe(cycle);
        end
      end
      flushed[conn].clear();
      foreach (queue[conn].item[i]) flushed[conn].push(queue[conn].item[i]);
      queue[conn].clear();
      queued[conn]      = 0;
      unacked_seq[conn] = next_seq[conn];
      seq_loose[conn]   = 1'b1;
      conn_cycle[conn]  = cycle;
      flush_seq[conn]   = next_seq[conn];
      flush_end[conn]   = next_seq[conn] + 16'(FRAMES_AHEAD);
      flush_cycle[conn] = cycle;
    endfunction

    function void pin_flush(int conn, longint flush_at, logic [15:0] seen_next);
      if (!seq_loose[conn] || flush_cycle[conn] != flush_at) return;
      flush_end[conn] = seen_next;
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    function mtp_ref_frame find_frame(int conn, logic [15:0] seq);
      foreach (flight[conn].item[i]) begin
        if (flight[conn].item[i].seq == seq) return flight[conn].item[i];
      end
      for (int i = retired.size() - 1; i >= 0; i--) begin
        if (retired[i].conn == conn && retired[i].seq == seq) return retired[i];
      end
      return null;
    endfunction

    function int words_of_length(logic [15:0] length);
      int granules;
      granules = int'(length) / 16;
      if (granules <= 1) return 2;
      if (granules > FRAME_GRANULES) return FRAME_WORDS_MAX;
      return 1 + (granules + 1) / 2;
    endfunction

    function string flush_note(int conn);
      if (flush_cycle[conn] < 0 || flushed[conn].item.size() == 0) return "";
      return $sformatf(" (%0d messages discarded by the flush of cycle %0d are still unsent, and no CONN_START may release them)",
                       flushed[conn].item.size(), flush_cycle[conn]);
    endfunction

    // A completion is a frame numbered before a flush took effect.
    function void start_new_frame(logic [255:0] header, longint cycle, bit completion);
      int              conn;
      int              count;
      int              granules;
      mtp_ref_message  next_message;
      mtp_ref_messages source;

      conn   = int'(byte_of(header, 20));
      count  = int'(byte_of(header, 21));
      source = completion ? flushed[conn] : queue[conn];
      frame  = new();
      frame.conn      = conn;
      frame.sof_cycle = cycle;
      if (completion) begin
        frame.seq       = flush_seq[conn];
        flush_seq[conn] = flush_seq[conn] + 16'd1;
        if (seq_loose[conn]) begin
          next_seq[conn]    = flush_seq[conn];
          unacked_seq[conn] = flush_seq[conn];
        end
      end else begin
        frame.seq      = next_seq[conn];
        next_seq[conn] = next_seq[conn] + 16'd1;
      end
      conn_cycle[conn] = cycle;
      frames_sent.bump(cycle);
      new_frames++;

      granules = 0;
      for (int m = 0; m < count; m++) begin
        if (source.item.size() == 0) begin
          if (completion)
            mismatch($sformatf("port %0d connection %0d seq %0d: frame left after the flush of cycle %0d with %0d messages, only %0d were discarded",
                               index, conn, frame.seq, flush_cycle[conn], count, m));
          else
            mismatch($sformatf("port %0d connection %0d seq %0d: header counts %0d messages, only %0d queued%s",
                               index, conn, frame.seq, count, m, flush_note(conn)));
          break;
        end
        next_message = source.item[0];
        source.drop();
        frame.message.push_back(next_message);
        granules += next_message.granule.size();
      end
      if (!completion) queued[conn] -= granules;
      frame.granules   = granules;
      frame.ring_words = words_of_length(field16(header, 24));

      frame_filled = (granules == FRAME_GRANULES);
      next_message = null;
      if (source.item.size() > 0) begin
        next_message = source.item[0];
      end else if (!completion && in_message && !message_bad && current != null) begin
        if (current.dest == conn) next_message = current;
      end
      if (next_message != null) begin
        if (granules + next_message.granule.size() > FRAME_GRANULES) frame_filled = 1'b1;
      end

      if (completion) begin
        frame.freed       = 1'b1;
        frame.freed_cycle = cycle;
        retired.push_back(frame);
        while (retired.size() > 96) void'(retired.pop_front());
      end else begin
        flight[conn].push(frame);
        if (order.size() == 0) frame.oldest_cycle = cycle;
        order.push_back(frame);
      end
      ring.push_back(frame);
      ring_frames++;
      ring_words += frame.ring_words;
      frame_new = 1'b1;
    endfunction

    function void start_replay(int conn, logic [15:0] seq, longint cycle);
      frame = find_frame(conn, seq);
      if (frame != null) begin
        if (!frame.complete) frame = null;
      end
      if (frame == null) begin
        mismatch($sformatf("port %0d connection %0d: frame with seq %0d is neither new (next %0d) nor in flight",
                           index, conn, seq, next_seq[conn]));
        frame_bogus = 1'b1;
        return;
      end

      // A duplicate NAK taken within two cycles of the first reaches the
      // partition right behind it, before this replay can have ended, so it
      // is merged for certain. Later duplicates are judged at the last word.
      if (frame.owed) begin
        frame.owed = 1'b0;
        drop_owed(frame);
        foreach (frame.pending_naks[i]) begin
          if (frame.pending_naks[i] > frame.owed_cycle + 2) frame.replay_naks.push_back(frame.pending_naks[i]);
        end
        frame.pending_naks.delete();
        last_latency = cycle - frame.owed_cycle;
      end else if (frame.optional_replays > 0 &&
                   (!frame.freed || cycle - (held_cycles - frame.freed_held) <= frame.freed_cycle + NAK_REACH + relay_cycles(index))) begin
        frame.optional_replays--;
        last_latency = -1;
      end else if (timer_allows(frame, cycle)) begin
        timer_cycle = cycle;
        timer_replays++;
        last_latency = -1;
      end else begin
        mismatch($sformatf("port %0d connection %0d seq %0d: replay that no NAK or timer asked for%s",
                           index, conn, seq, frame.freed ? $sformatf(" (frame freed at cycle %0d)", frame.freed_cycle) : ""));
      end
      frame.replaying = 1'b1;
      frame.replay_count++;
      frame.replay_sof.push_back(cycle);
      replays.bump(cycle);
      replay_frames++;
      frame_new = 1'b0;
    endfunction

    function void start_frame(frame_word_t first, longint cycle);
      logic [255:0] header;
      int           conn;
      logic [15:0]  seq;

      header      = first[255:0];
      in_frame    = 1'b1;
      frame       = null;
      frame_bogus = 1'b0;
      frame_new   = 1'b0;
      sof_cycle   = cycle;
      word.delete();
      word.push_back(first);

      conn = int'(byte_of(header, 20));
      seq  = field16(header, 22);
      if (conn >= DESTINATIONS) begin
        mismatch($sformatf("port %0d: frame header names connection %0d", index, conn));
        frame_bogus = 1'b1;
        return;
      end
      if (enabled[conn] && !seq_loose[conn] && seq == next_seq[conn]) begin
        start_new_frame(header, cycle, 1'b0);
      end else if (seq == flush_seq[conn] && flush_seq[conn] != flush_end[conn] && flushed[conn].item.size() > 0) begin
        start_new_frame(header, cycle, 1'b1);
      end else begin
        start_replay(conn, seq, cycle);
      end
    endfunction

    function void check_header(mtp_ref_frame target);
      logic [255:0] header;
      logic [63:0]  entry;
      longint       low;
      longint       high;
      int           length;

      header = target.word[0][255:0];
      low    = target.message.size() > 0 ? target.message[target.message.size()-1].first_cycle : target.sof_cycle;
      high   = target.sof_cycle;
      length = 16 * target.granules;

      entry = {8'h00, byte_of(header, 15),
               byte_of(header, 0), byte_of(header, 1), byte_of(header, 2),
               byte_of(header, 3), byte_of(header, 4), byte_of(header, 5)};
      if (!table_history[target.conn].holds(entry, low, high))
        mismatch($sformatf("port %0d connection %0d seq %0d: destination MAC and VLAN byte %014h match no table entry of cycles %0d..%0d (entries%s)",
                           index, target.conn, target.seq, entry[55:0], low, high, table_history[target.conn].describe()));
      if (!src_hi_history.holds(64'(field16(header, 6)), low, high) ||
          !src_lo_history.holds(64'({field16(header, 8), field16(header, 10)}), low, high))
        mismatch($sformatf("port %0d seq %0d: source MAC %04h%04h%04h, registers%s /%s",
                           index, target.seq, field16(header, 6), field16(header, 8), field16(header, 10),
                           src_hi_history.describe(), src_lo_history.describe()));
      if (field16(header, 12) !== TPID_VALUE)
        mismatch($sformatf("port %0d seq %0d: TPID %04h", index, target.seq, field16(header, 12)));
      if (header[8*14+4] !== 1'b0 ||
          !vlan_history.holds(64'({header[8*14+5 +: 3], header[8*14 +: 4]}), low, high))
        mismatch($sformatf("port %0d seq %0d: TCI byte 14 is %02h, VLAN register%s",
                           index, target.seq, byte_of(header, 14), vlan_history.describe()));
      if (!ethertype_history.holds(64'(field16(header, 16)), low, high))
        mismatch($sformatf("port %0d seq %0d: EtherType %04h, register%s",
                           index, target.seq, field16(header, 16), ethertype_history.describe()));
      if (byte_of(header, 18) !== 8'h01 || byte_of(header, 19) !== 8'h00)
        mismatch($sformatf("port %0d seq %0d: version %02h flags %02h", index, target.seq,
                           byte_of(header, 18), byte_of(header, 19)));
      if (int'(byte_of(header, 21)) != target.message.size())
        mismatch($sformatf("port %0d seq %0d: message count %0d", index, target.seq, byte_of(header, 21)));
      if (int'(field16(header, 24)) != length)
        mismatch($sformatf("port %0d connection %0d seq %0d: length field %0d, messages hold %0d bytes",
                           index, target.conn, target.seq, field16(header, 24), length));
      if (header[255:208] !== '0)
        mismatch($sformatf("port %0d seq %0d: reserved bytes %012h", index, target.seq, header[255:208]));
    endfunction

    function void check_layout(mtp_ref_frame target);
      int          expected_words;
      bit          odd;
      frame_word_t last;

      expected_words = 1 + ((target.granules <= 1) ? 1 : (target.granules + 1) / 2);
      odd            = target.granules % 2 == 1;
      if (target.word.size() != expected_words) begin
        mismatch($sformatf("port %0d connection %0d seq %0d: %0d words for %0d granules, expected %0d",
                           index, target.conn, target.seq, target.word.size(), target.granules, expected_words));
        return;
      end
      foreach (target.word[i]) begin
        if (target.word[i][256] !== (i == 0))
          mismatch($sformatf("port %0d seq %0d word %0d: mac_sof %b", index, target.seq, i, target.word[i][256]));
        if (target.word[i][257] !== (i == expected_words - 1))
          mismatch($sformatf("port %0d seq %0d word %0d: mac_eof %b", index, target.seq, i, target.word[i][257]));
        if (i != expected_words - 1 && target.word[i][258] !== 1'b0)
          mismatch($sformatf("port %0d seq %0d word %0d: mac_half before the last word", index, target.seq, i));
      end
      last = target.word[expected_words - 1];
      if (last[258] !== (odd && target.granules > 1))
        mismatch($sformatf("port %0d connection %0d seq %0d: mac_half %b on the last word of %0d granules",
                           index, target.conn, target.seq, last[258], target.granules));
      if (odd && last[255:128] !== '0)
        mismatch($sformatf("port %0d connection %0d seq %0d: padding half not zero", index, target.conn, target.seq));
      if (target.granules == 1) padded_frames++;
      if (target.granules == FRAME_GRANULES) full_frames++;
    endfunction

    // Splits the payload into messages by their size fields and says what
    // the model knows of each header.
    function void diagnose(mtp_ref_frame target);
      int           slot;
      int           total;
      logic [127:0] header;
      string        known;
      total = target.granules;
      if (target.word.size() > 1 && total == 0) total = 2 * (target.word.size() - 1);
      slot = 0;
      while (slot < 2 * (target.word.size() - 1)) begin
        header = target.word[1 + slot / 2][128 * (slot % 2) +: 128];
        known  = "not among the messages the model took or dropped";
        foreach (target.message[m]) begin
          if (target.message[m].granule[0] === header)
            known = $sformatf("message %0d of the frame in the model, first word at cycle %0d", m, target.message[m].first_cycle);
        end
        foreach (queue[target.conn].item[m]) begin
          if (queue[target.conn].item[m].granule[0] === header)
            known = $sformatf("still queued in the model, first word at cycle %0d", queue[target.conn].item[m].first_cycle);
        end
        if (current != null) begin
          if (current.granule[0] === header) known = $sformatf("still arriving, first word at cycle %0d", current.first_cycle);
        end
        foreach (dropped_header[i]) begin
          if (dropped_header[i] === header) known = {"dropped by the model: ", dropped_reason[i]};
        end
        foreach (flushed[target.conn].item[m]) begin
          if (flushed[target.conn].item[m].granule[0] === header)
            known = $sformatf("taken at cycle %0d and discarded by the flush of cycle %0d",
                              flushed[target.conn].item[m].first_cycle, flush_cycle[target.conn]);
        end
        foreach (framed_header[i]) begin
          if (framed_header[i] === header) known = {"already sent in ", framed_where[i]};
        end
        if (known == "not among the messages the model took or dropped") begin
          foreach (taken_low[i]) begin
            if (taken_low[i] === header) known = {known, "; bench saw it as the ", taken_where[i]};
          end
        end
        $display("  frame granule %0d: header %032h, %s", slot, header, known);
        if (header[HDR_SIZE_LSB +: 2] == 2'd3) break;
        slot += 1 + 2 * int'(header[HDR_SIZE_LSB +: 2]);
      end
    endfunction

    function void check_payload(mtp_ref_frame target);
      int           slot;
      logic [127:0] seen;
      slot = 0;
      foreach (target.message[m]) begin
        foreach (target.message[m].granule[g]) begin
          if (1 + slot / 2 >= target.word.size()) return;
          seen = target.word[1 + slot / 2][128 * (slot % 2) +: 128];
          if (seen !== target.message[m].granule[g]) begin
            mismatch($sformatf("port %0d connection %0d seq %0d: granule %0d (message %0d of %0d, granule %0d) is %032h, expected %032h",
                               index, target.conn, target.seq, slot, m, target.message.size(), g,
                               seen, target.message[m].granule[g]));
            diagnose(target);
            return;
          end
          slot++;
        end
      end
      if (2 * (target.word.size() - 1) - 1 > slot) diagnose(target);
      messages_framed += target.message.size();
      foreach (target.message[m]) begin
        framed_header.push_back(target.message[m].granule[0]);
        framed_where.push_back($sformatf("connection %0d seq %0d at cycle %0d", target.conn, target.seq, target.sof_cycle));
      end
      while (framed_header.size() > 256) begin
        void'(framed_header.pop_front());
        void'(framed_where.pop_front());
      end
    endfunction

    function void check_closing(mtp_ref_frame target);
      longint         oldest;
      longint         due;
      mtp_ref_closing late;
      if (target.message.size() == 0) return;
      oldest = target.message[0].first_cycle;
      if (audit_on) audit_frame(target, oldest > age_cycle && !frame_filled && target.sof_cycle < oldest + longint'(age_limit));
      if (oldest <= age_cycle) return;

      if (target.granules > FRAME_GRANULES)
        mismatch($sformatf("port %0d connection %0d seq %0d: %0d granules exceed 512 bytes",
                           index, target.conn, target.seq, target.granules));

      // Only a message taken more than the bound after the frame was due
      // can show a late close.
      due = oldest + longint'(age_limit);
      if (target.message[target.message.size() - 1].first_cycle - due >= AGE_SLACK + 3) begin
        late = new();
        late.conn      = target.conn;
        late.seq       = target.seq;
        late.oldest    = oldest;
        late.due       = due;
        late.age_limit = age_limit;
        foreach (target.message[m]) late.taken.push_back(target.message[m].first_cycle);
        closing.push_back(late);
      end

      if (!frame_filled && target.sof_cycle < oldest + longint'(age_limit) && pressure_cycle < oldest)
        mismatch($sformatf("port %0d connection %0d seq %0d: %0d granules sent at cycle %0d, before AGE_LIMIT %0d from cycle %0d, without fill or storage pressure",
                           index, target.conn, target.seq, target.granules, target.sof_cycle, age_limit, oldest));
    endfunction

    // ------------------------------------------------------------------------
    // Close audit
    // ------------------------------------------------------------------------
    // A frame that leaves before it is due and short of 512 bytes can only
    // have closed on storage pressure. The audit starts on an empty queue,
    // keeps every new frame that leaves, and judges those frames once the
    // case has drained the port.
    function void audit_start();
      audit_on = 1'b1;
      audit.delete();
    endfunction

    function void audit_frame(mtp_ref_frame target, bit early);
      mtp_ref_audit entry;
      entry = new();
      entry.conn      = target.conn;
      entry.seq       = target.seq;
      entry.sof_cycle = target.sof_cycle;
      entry.early     = early;
      foreach (target.message[m]) begin
        entry.first_cycle.push_back(target.message[m].first_cycle);
        entry.last_cycle.push_back(target.message[m].last_cycle);
        entry.granules.push_back(target.message[m].granule.size());
      end
      audit.push_back(entry);
    endfunction

    // Most blocks the open frames can have held in cycle at. A frame counts
    // from its first message until it surely closed, with the blocks of the
    // messages taken by then.
    function int audit_blocks(longint at);
      int blocks;
      int granules;
      blocks = 0;
      foreach (audit[i]) begin
        if (audit[i].first_cycle[0] > at || audit[i].closed_by < at) continue;
        granules = 0;
        foreach (audit[i].first_cycle[m]) begin
          if (audit[i].first_cycle[m] <= at) granules += audit[i].granules[m];
        end
        blocks += (granules + GRANULES_PER_BLOCK - 1) / GRANULES_PER_BLOCK;
      end
      return blocks;
    endfunction

    // A frame surely closed by its first word, by the write of its last
    // message when that filled it, and by the write of the next message of
    // its connection. Messages still queued count as one open frame per
    // connection.
    function void audit_closing();
      mtp_ref_audit entry;
      int           judged;
      int           peak;
      int           blocks;
      longint       start;

      // Messages still queued
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (queue[d].item.size() == 0) continue;
        entry = new();
        entry.conn      = d;
        entry.sof_cycle = FOREVER;
        entry.early     = 1'b0;
        foreach (queue[d].item[m]) begin
          entry.first_cycle.push_back(queue[d].item[m].first_cycle);
          entry.last_cycle.push_back(queue[d].item[m].last_cycle);
          entry.granules.push_back(queue[d].item[m].granule.size());
        end
        audit.push_back(entry);
      end

      // Latest close of each frame
      foreach (audit[i]) begin
        audit[i].closed_by = audit[i].sof_cycle;
        if (total_granules(audit[i]) >= FRAME_GRANULES && audit[i].last_cycle[$] + CLOSE_LAG < audit[i].closed_by)
          audit[i].closed_by = audit[i].last_cycle[$] + CLOSE_LAG;
        for (int j = i + 1; j < audit.size(); j++) begin
          if (audit[j].conn != audit[i].conn) continue;
          if (audit[j].last_cycle[0] + CLOSE_LAG < audit[i].closed_by) audit[i].closed_by = audit[j].last_cycle[0] + CLOSE_LAG;
          break;
        end
      end

      // Counted in a loop of its own, since Verilator 5.046 folded a count
      // kept in the judging loop below to zero.
      judged = 0;
      foreach (audit[i]) judged += int'(audit[i].early);

      // Early frames against the block bound
      foreach (audit[i]) begin
        if (audit[i].early) begin
          start = audit[i].last_cycle[$] - PRESSURE_LAG;
          peak  = audit_blocks(start);
          foreach (audit[j]) begin
            foreach (audit[j].first_cycle[m]) begin
              if (audit[j].first_cycle[m] > start && audit[j].first_cycle[m] <= audit[i].closed_by) begin
                blocks = audit_blocks(audit[j].first_cycle[m]);
                if (blocks > peak) peak = blocks;
              end
            end
          end
          if (peak <= BLOCKS - PRESSURE_BLOCKS)
            mismatch($sformatf("port %0d connection %0d seq %0d: %0d granules sent at cycle %0d, before AGE_LIMIT and short of 512 bytes, but the open frames held at most %0d blocks from cycle %0d until it surely closed at cycle %0d, so storage pressure was never in force",
                               index, audit[i].conn, audit[i].seq, total_granules(audit[i]), audit[i].sof_cycle, peak, start, audit[i].closed_by));
        end
      end
      $display("NOTE port %0d: close audit of %0d frames, %0d closed before they were due and short of 512 bytes", index, audit.size(), judged);
      audit_on = 1'b0;
      audit.delete();
    endfunction

    function int total_granules(mtp_ref_audit entry);
      int total;
      total = 0;
      foreach (entry.granules[m]) total += entry.granules[m];
      return total;
    endfunction

    function void log_sent(longint cycle);
      longint floor;
      if (frame_new) begin
        floor = conn_floor[frame.conn];
        foreach (frame.message[m]) begin
          if (frame.message[m].first_cycle > floor) floor = frame.message[m].first_cycle;
        end
        conn_floor[frame.conn] = floor;
        new_sof.push_back(sof_cycle);
        new_floor.push_back(floor);
        if (new_sof.size() > NEW_FRAMES_KEPT) begin
          new_first = new_sof[0];
          void'(new_sof.pop_front());
          void'(new_floor.pop_front());
        end
      end
      sent_sof.push_back(sof_cycle);
      sent_eof.push_back(cycle);
      sent_conn.push_back(frame.conn);
      sent_seq.push_back(frame.seq);
      sent_new.push_back(frame_new);
      if (sent_sof.size() > 512) begin
        void'(sent_sof.pop_front());
        void'(sent_eof.pop_front());
        void'(sent_conn.pop_front());
        void'(sent_seq.pop_front());
        void'(sent_new.pop_front());
      end
    endfunction

    function void finish_frame(longint cycle);
      in_frame = 1'b0;
      if (frame_bogus || frame == null) return;
      log_sent(cycle);

      if (frame_new) begin
        frame.word      = word;
        frame.eof_cycle = cycle;
        frame.complete  = 1'b1;
        check_layout(frame);
        check_header(frame);
        check_payload(frame);
        check_closing(frame);
        frame.message.delete();
        if (!frame.freed) acker.push_back(frame);
        return;
      end

      if (word.size() != frame.word.size()) begin
        mismatch($sformatf("port %0d connection %0d seq %0d: replay of %0d words, original %0d",
                           index, frame.conn, frame.seq, word.size(), frame.word.size()));
      end else begin
        foreach (word[i]) begin
          if (word[i] !== frame.word[i]) begin
            mismatch($sformatf("port %0d connection %0d seq %0d: replay word %0d differs (flags %03b/%03b)",
                               index, frame.conn, frame.seq, i, word[i][258:256], frame.word[i][258:256]));
            break;
          end
        end
      end
      frame.replaying  = 1'b0;
      frame.replay_end = cycle;
      foreach (frame.replay_naks[i]) begin
        if (frame.replay_naks[i] >= cycle - NAK_REACH) frame.optional_replays++;
      end
      frame.replay_naks.delete();
    endfunction

    function void egress(frame_word_t data, longint cycle);
      if (!in_frame) begin
        if (!data[256]) begin
          mismatch($sformatf("port %0d: mac_ word without mac_sof outside a frame", index));
          return;
        end
        start_frame(data, cycle);
        if (data[257]) begin
          mismatch($sformatf("port %0d: mac_eof on the header word", index));
          in_frame = 1'b0;
        end
        return;
      end

      if (data[256]) begin
        mismatch($sformatf("port %0d: mac_sof inside a frame that started at cycle %0d", index, sof_cycle));
        in_frame = 1'b0;
        start_frame(data, cycle);
        return;
      end
      word.push_back(data);
      if (data[257]) begin
        finish_frame(cycle);
      end else if (word.size() >= FRAME_WORDS_MAX) begin
        mismatch($sformatf("port %0d: frame from cycle %0d runs past %0d words", index, sof_cycle, FRAME_WORDS_MAX));
        in_frame = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle rules
    // ------------------------------------------------------------------------
    // Closed frames cannot leave while mac_ready is low, or while the frames
    // in flight leave no descriptor or 17 ring words for the next one. Space
    // returns in order at the ring head, so a frame freed behind an older
    // one still holds it.
    function void track_flow(bit can_leave, bit sending, longint cycle);
      bit blocked;
      bit flow;
      while (ring.size() > 0) begin
        if (!ring[0].freed || ring[0].replaying) break;
        ring_frames--;
        ring_words -= ring[0].ring_words;
        void'(ring.pop_front());
      end
      blocked = ring_frames + FRAMES_AHEAD >= DESCRIPTORS ||
                ring_words + (FRAMES_AHEAD + 1) * RING_NEED > RING_WORDS;
      if (blocked) blocked_until = cycle + RECLAIM_LAG + relay_cycles(index);
      if (!can_leave) held_cycles++;
      flow     = can_leave && cycle > blocked_until;
      idle_run = (flow && !sending) ? idle_run + 1 : 0;
      flow_seen[cycle % FLOW_SPAN] = flow;
      quiet_seen[cycle % FLOW_SPAN] = idle_run >= SEND_LAG;
      flow_last = cycle;
      if (idle_run >= SEND_LAG && closing.size() > 0) judge_closing(cycle, 1'b0);
    endfunction

    // Whether fewer than 15 closed frames surely waited in cycle at. The
    // frames that started before end_cycle are known, and a port quiet in
    // end_cycle had sent every frame that waited in cycle at.
    function bit room_seen(longint at, longint end_cycle, bit quiet_found);
      int waiting;
      int middle;
      int low;
      int high;
      if (at < new_first) return 1'b0;
      foreach (flush_low[i]) begin
        if (flush_low[i] <= end_cycle && flush_high[i] >= at) return 1'b0;
      end

      // First new frame that started after at
      low  = 0;
      high = new_sof.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (new_sof[middle] > at) high = middle;
        else low = middle + 1;
      end

      waiting = 0;
      for (int i = low; i < new_sof.size() && new_sof[i] < end_cycle; i++) begin
        if (new_floor[i] <= at) waiting++;
        if (waiting >= CLOSED_FULL) return 1'b0;
      end
      return quiet_found;
    endfunction

    // Judges the deferred closing checks whose messages all came SEND_LAG
    // or more cycles before a quiet cycle, or all of them when final. A
    // cycle counts toward the bound when closed frames could leave and fewer
    // than 15 surely waited, and the count runs from the cycle in which the
    // frame was due. Cycles not yet followed by a quiet one do not count.
    function void judge_closing(longint cycle, bit final_check);
      mtp_ref_closing late;
      mtp_ref_closing keep [$];
      longint         last;
      longint         low;
      longint         end_cycle;
      longint         counted;
      longint         first_counted;
      bit             quiet_found;
      bit             room [$];
      int             m;

      foreach (closing[k]) begin
        late = closing[k];
        last = late.taken[late.taken.size() - 1];
        if (!final_check && last + SEND_LAG > cycle) begin
          keep.push_back(late);
          continue;
        end

        // Room in each cycle of the window, judged from its end back, so that
        // the first quiet cycle SEND_LAG or more after each one is known
        low         = late.due;
        end_cycle   = flow_last;
        quiet_found = 1'b0;
        room.delete();
        for (longint t = last + SEND_LAG + 1; t <= flow_last; t++) begin
          if (t > flow_last - FLOW_SPAN && quiet_seen[t % FLOW_SPAN]) begin
            end_cycle   = t;
            quiet_found = 1'b1;
            break;
          end
        end
        for (longint at = last; at >= low; at--) begin
          if (at + SEND_LAG <= flow_last && at + SEND_LAG > flow_last - FLOW_SPAN && quiet_seen[(at + SEND_LAG) % FLOW_SPAN]) begin
            end_cycle   = at + SEND_LAG;
            quiet_found = 1'b1;
          end
          room.push_front(at >= flow_first && at > flow_last - FLOW_SPAN && flow_seen[at % FLOW_SPAN] &&
                          room_seen(at, end_cycle, quiet_found));
        end

        counted       = 0;
        first_counted = -1;
        m             = 0;
        while (m < late.taken.size() && late.taken[m] < low) m++;
        for (longint at = low; at <= last; at++) begin
          if (room[at - low]) begin
            counted++;
            if (first_counted < 0) first_counted = at;
          end
          if (late.taken[m] != at) continue;
          if (counted > AGE_SLACK + 3) begin
            mismatch($sformatf("port %0d connection %0d seq %0d: message %0d of %0d taken at cycle %0d joined a frame due at cycle %0d (oldest message at %0d, AGE_LIMIT %0d), after %0d cycles from cycle %0d in which closed frames could leave and fewer than 15 waited",
                               index, late.conn, late.seq, m, late.taken.size(), late.taken[m], late.due, late.oldest,
                               late.age_limit, counted, first_counted));
            break;
          end
          m++;
        end
      end
      closing = keep;
    endfunction

    function void idle_check(bit ready, bit valid, longint cycle);
      if (!ready || valid) return;
      if (in_frame) begin
        mismatch($sformatf("port %0d: idle mac_ cycle inside the frame that started at cycle %0d", index, sof_cycle));
        return;
      end
      foreach (owed[i]) begin
        if (cycle - owed[i].owed_cycle > REPLAY_WAIT) begin
          mismatch($sformatf("port %0d connection %0d seq %0d: NAK taken at cycle %0d, port idle and no replay",
                             index, owed[i].conn, owed[i].seq, owed[i].owed_cycle));
          owed[i].owed_cycle = cycle;
        end
      end
      if (timer_overdue(cycle)) begin
        mismatch($sformatf("port %0d connection %0d seq %0d: oldest frame since cycle %0d, RETX_LIMIT %0d, timer has not replayed it",
                           index, order[0].conn, order[0].seq, order[0].oldest_cycle, retx_limit));
        timer_cycle = cycle;
      end
    endfunction

    function bit quiet();
      if (in_frame || in_message || owed.size() > 0) return 1'b0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (queue[d].item.size() > 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int in_flight();
      int total;
      total = 0;
      for (int d = 0; d < DESTINATIONS; d++) total += flight[d].item.size();
      return total;
    endfunction

    function int queued_messages();
      int total;
      total = 0;
      for (int d = 0; d < DESTINATIONS; d++) total += queue[d].item.size();
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    function logic [31:0] enable_word(int first);
      logic [31:0] result;
      result = '0;
      for (int i = 0; i < 32; i++) begin
        if (first + i < DESTINATIONS) result[i] = enabled[first + i];
      end
      return result;
    endfunction

    function mtp_ref_counter counter_at(logic [11:0] address);
      case (address)
        REG_FRAMES_SENT:  return frames_sent;
        REG_REPLAYS:      return replays;
        REG_MSG_DROPPED:  return msg_dropped;
        REG_WORD_DROPPED: return word_dropped;
        REG_ACK_STALE:    return ack_stale;
        REG_NAK_DROPPED:  return nak_dropped;
        default:          return null;
      endcase
    endfunction

    function void write_begin(logic [11:0] address, logic [31:0] data, longint cycle);
      int entry;
      case (address)
        REG_VLAN:       vlan_history.start(64'(data[6:0]), cycle);
        REG_ETHERTYPE:  ethertype_history.start(64'(data[15:0]), cycle);
        REG_SRC_MAC_LO: src_lo_history.start(64'(data), cycle);
        REG_SRC_MAC_HI: src_hi_history.start(64'(data[15:0]), cycle);
        REG_CONN_START: if (data[21:16] < DESTINATIONS) start_pending[data[21:16]] = 1'b1;
        REG_CONN_FLUSH: begin
          if (data[5:0] < DESTINATIONS) flush_pending[data[5:0]] = 1'b1;
          flush_low.push_back(cycle);
          flush_high.push_back(FOREVER);
          if (flush_low.size() > 64) begin
            void'(flush_low.pop_front());
            void'(flush_high.pop_front());
          end
        end
        default: begin
          if (address >= REG_MAC_BASE && address < REG_MAC_BASE + 2 * TABLE_WRITABLE) begin
            entry = int'(address - REG_MAC_BASE) / 2;
            if (!address[0]) begin
              staging = data;
            end else begin
              staged_entry = {data[23:16], data[15:0], staging};
              table_history[entry].start(64'(staged_entry), cycle);
            end
          end
        end
      endcase
    endfunction

    function void write_end(logic [11:0] address, logic [31:0] data, longint cycle);
      int entry;
      case (address)
        REG_AGE_LIMIT: begin
          age_limit = data[15:0];
          age_cycle = cycle;
        end
        REG_RETX_LIMIT: begin
          retx_limit = data[19:0];
          retx_cycle = cycle;
        end
        REG_VLAN: begin
          vlan = data[6:0];
          vlan_history.settle(cycle);
        end
        REG_ETHERTYPE: begin
          ethertype = data[15:0];
          ethertype_history.settle(cycle);
        end
        REG_SRC_MAC_LO: begin
          src_lo = data;
          src_lo_history.settle(cycle);
        end
        REG_SRC_MAC_HI: begin
          src_hi = data[15:0];
          src_hi_history.settle(cycle);
        end
        REG_CONN_START: conn_start(int'(data[21:16]), data[15:0], cycle);
        REG_CONN_FLUSH: begin
          conn_flush(int'(data[5:0]), cycle);
          foreach (flush_high[i]) begin
            if (flush_high[i] == FOREVER) begin
              flush_high[i] = cycle;
              break;
            end
          end
        end
        default: begin
          if (address >= REG_MAC_BASE && address < REG_MAC_BASE + 2 * TABLE_WRITABLE) begin
            entry = int'(address - REG_MAC_BASE) / 2;
            if (address[0]) begin
              table_entry[entry] = staged_entry;
              table_known[entry] = 1'b1;
              table_history[entry].settle(cycle);
            end
          end
        end
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Top-level model
  // --------------------------------------------------------------------------
  class mtp_ref_top;
    mtp_ref_port     port [PORTS];
    mtp_ref_counter  mgmt_dropped;

    // Management decoder
    bit              have_first;
    logic [63:0]     first_word;
    longint          first_cycle;
    mtp_ref_request  pending  [$];
    mtp_ref_request  finished [int];
    bit              lost     [int];
    mtp_ref_deferred deferred [$];

    // MBIST
    bit              test_bist;
    int              mbist_state;
    longint          mbist_start_low;
    longint          mbist_start_high;
    longint          mbist_done_low;
    longint          mbist_done_high;
    logic [15:0]     fail_expected [PORTS];
    longint          mbist_cycles_read;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        port[p] = new(p);
        fail_expected[p] = '0;
      end
      mgmt_dropped      = new();
      test_bist         = 1'b0;
      mbist_cycles_read = -1;
      reset(0);
    endfunction

    function void reset(longint cycle);
      for (int p = 0; p < PORTS; p++) port[p].reset(cycle);
      mgmt_dropped.clear();
      have_first = 1'b0;
      foreach (pending[i]) lost[pending[i].id] = 1'b1;
      pending.delete();
      deferred.delete();
      mbist_state = 0;
    endfunction

    function void set_test_bist(bit value, longint cycle);
      if (value && !test_bist) begin
        for (int p = 0; p < PORTS; p++) port[p].enter_bist(cycle);
        deferred.delete();
      end
      test_bist = value;
    endfunction

    function logic [15:0] summary_expected();
      logic [15:0] summary;
      summary = '0;
      for (int p = 0; p < PORTS; p++) summary[8 + p] = fail_expected[p] != 0;
      return summary;
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledge beats
    // ------------------------------------------------------------------------
    function void ack_beat(logic [ACK_BITS-1:0] data, longint cycle);
      logic [RECORD_BITS-1:0] record;
      for (int r = 0; r < 2; r++) begin
        record = data[RECORD_BITS*r +: RECORD_BITS];
        if (record[REC_VALID]) begin
          port[record[REC_PORT_LSB +: 3]].apply_record(record[REC_NAK], int'(record[REC_CONN_LSB +: CONN_BITS]),
                                                       record[REC_SEQ_LSB +: SEQ_BITS], cycle);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Management requests
    // ------------------------------------------------------------------------
    function void mgmt_word(bit sop, logic [63:0] data, int id, longint cycle);
      mtp_ref_request request;

      if (!have_first) begin
        if (!sop) begin
          mgmt_dropped.bump(cycle);
          if (id >= 0) lost[id] = 1'b1;
          return;
        end
        have_first  = 1'b1;
        first_word  = data;
        first_cycle = cycle;
        return;
      end

      if (sop) begin
        mgmt_dropped.bump(cycle);
        first_word  = data;
        first_cycle = cycle;
        return;
      end

      have_first = 1'b0;
      request = new();
      request.id          = id;
      request.opcode      = first_word[63:56];
      request.tag         = first_word[55:48];
      request.target      = first_word[47:44];
      request.address     = first_word[43:32];
      request.wdata       = data[31:0];
      request.first_cycle = first_cycle;
      request.last_cycle  = cycle;
      pending.push_back(request);
      if (request.opcode == OP_WRITE && request.target < TOP_TARGET && (!test_bist || request.address <= REG_SRC_MAC_HI))
        port[request.target].write_begin(request.address, request.wdata, cycle);
    endfunction

    function void defer_counter(mtp_ref_request request, int number, mtp_ref_counter counter, logic [31:0] seen);
      mtp_ref_deferred check;
      check = new();
      check.due        = request.answer_cycle + COUNTER_WINDOW + 1;
      check.port       = number;
      check.counter    = counter;
      check.conn       = -1;
      check.low_cycle  = request.first_cycle - COUNTER_WINDOW;
      check.high_cycle = request.answer_cycle + COUNTER_WINDOW;
      check.seen       = seen;
      check.name       = $sformatf("port %0d register %03h", number, request.address);
      deferred.push_back(check);
    endfunction

    function void defer_state(mtp_ref_request request, int number, int conn, logic [31:0] seen);
      mtp_ref_deferred check;
      check = new();
      check.due        = request.answer_cycle + COUNTER_WINDOW + 1;
      check.port       = number;
      check.counter    = null;
      check.conn       = conn;
      check.low_cycle  = request.first_cycle - COUNTER_WINDOW;
      check.high_cycle = request.answer_cycle + COUNTER_WINDOW;
      check.seen       = seen;
      check.name        = $sformatf("port %0d CONN_STATE(%0d)", number, conn);
      check.next_seq    = port[number].next_seq[conn];
      check.unacked_seq = port[number].unacked_seq[conn];
      check.seq_loose   = port[number].seq_loose[conn];
      check.flush_cycle = port[number].flush_cycle[conn];
      check.queue_empty = port[number].queue[conn].item.size() == 0;
      deferred.push_back(check);
    endfunction

    function void expect_data(mtp_ref_request request, logic [31:0] seen, logic [31:0] expected);
      if (seen !== expected)
        mismatch($sformatf("read of target %0d address %03h returned %08h, expected %08h",
                           request.target, request.address, seen, expected));
    endfunction

    function void check_mbist_status(mtp_ref_request request, logic [31:0] seen);
      logic [15:0] summary;
      bit          running_pattern;
      bit          done_pattern;

      summary = summary_expected();
      if ((seen & ~32'h0000_FF07) != 0)
        mismatch($sformatf("MBIST_STATUS %08h sets bits outside busy, done, fail and summary", seen));
      running_pattern = seen[0] && !seen[1] && ((seen[15:8] & ~summary[15:8]) == 0) && (summary != 0 || !seen[2]);
      done_pattern    = !seen[0] && seen[1] && seen[2] == (summary != 0) && seen[15:8] == summary[15:8];

      case (mbist_state)
        0: begin
          if (seen != 0) mismatch($sformatf("MBIST_STATUS %08h before any MBIST since reset", seen));
        end
        1: begin
          if (request.first_cycle <= mbist_start_low + MBIST_MIN_CYCLES) begin
            if (!running_pattern)
              mismatch($sformatf("MBIST_STATUS %08h while MBIST must still run (summary expected %02h)", seen, summary[15:8]));
            mbist_done_low = request.first_cycle;
          end else if (done_pattern) begin
            mbist_state     = 2;
            mbist_done_high = request.answer_cycle;
          end else if (running_pattern) begin
            mbist_done_low = request.first_cycle;
          end else if (!seen[0] && seen[1]) begin
            mismatch($sformatf("MBIST_STATUS %08h is done with fail %b and summary %02h, expected fail %b and summary %02h",
                               seen, seen[2], seen[15:8], summary != 0, summary[15:8]));
            mbist_state     = 2;
            mbist_done_high = request.answer_cycle;
          end else begin
            mismatch($sformatf("MBIST_STATUS %08h is neither running nor done", seen));
          end
        end
        default: begin
          if (!done_pattern)
            mismatch($sformatf("MBIST_STATUS %08h after done, expected done with summary %02h", seen, summary[15:8]));
        end
      endcase
    endfunction

    function void check_mbist_cycles(mtp_ref_request request, logic [31:0] seen);
      longint low;
      longint high;
      case (mbist_state)
        0: if (seen != 0) mismatch($sformatf("MBIST_CYCLES %0d before any MBIST since reset", seen));
        2: begin
          low  = mbist_done_low - mbist_start_high - MBIST_SLACK;
          high = mbist_done_high - mbist_start_low + MBIST_SLACK;
          if (longint'(seen) < low || longint'(seen) > high)
            mismatch($sformatf("MBIST_CYCLES %0d, bench saw done after %0d to %0d cycles", seen, low, high));
          if (longint'(seen) != MBIST_TOTAL)
            mismatch($sformatf("MBIST_CYCLES %0d, the specification's count is %0d", seen, MBIST_TOTAL));
          mbist_cycles_read = longint'(seen);
        end
        default: ;
      endcase
    endfunction

    function void check_bist_fail(mtp_ref_request request, int number, logic [31:0] seen);
      if (!test_bist) return;
      if (seen[31:16] != 0)
        mismatch($sformatf("port %0d BIST_FAIL %08h sets bits above 15", number, seen));
      case (mbist_state)
        0: if (seen != 0) mismatch($sformatf("port %0d BIST_FAIL %04h with no MBIST since reset", number, seen[15:0]));
        1: if ((seen[15:0] & ~fail_expected[number]) != 0)
             mismatch($sformatf("port %0d BIST_FAIL %04h during MBIST, only %04h may fail", number, seen[15:0], fail_expected[number]));
        default: if (seen[15:0] != fail_expected[number])
             mismatch($sformatf("port %0d BIST_FAIL %04h, expected %04h", number, seen[15:0], fail_expected[number]));
      endcase
    endfunction

    function void top_access(mtp_ref_request request, logic [31:0] seen, ref logic [7:0] status);
      if (request.opcode == OP_WRITE) begin
        if (request.address == REG_MBIST_CTRL && request.wdata[0]) begin
          if (!test_bist || (mbist_state == 1 && request.first_cycle <= mbist_start_low + MBIST_MIN_CYCLES)) begin
            status = STATUS_REFUSED;
          end else begin
            mbist_state      = 1;
            mbist_start_low  = request.last_cycle;
            mbist_start_high = request.answer_cycle;
            mbist_done_low   = request.answer_cycle;
          end
        end
        return;
      end
      case (request.address)
        REG_TOP_ID:       expect_data(request, seen, TOP_ID_VALUE);
        REG_MBIST_STATUS: check_mbist_status(request, seen);
        REG_MBIST_CYCLES: check_mbist_cycles(request, seen);
        REG_MGMT_DROPPED: begin
          if (longint'(seen) < mgmt_dropped.at(request.first_cycle - 1) || longint'(seen) > mgmt_dropped.at(request.answer_cycle))
            mismatch($sformatf("MGMT_DROPPED %0d, expected %0d", seen, mgmt_dropped.at(request.first_cycle - 1)));
        end
        default:          expect_data(request, seen, '0);
      endcase
    endfunction

    function void port_access(mtp_ref_request request, logic [31:0] seen);
      mtp_ref_port    target;
      mtp_ref_counter counter;
      logic [11:0]    address;
      int             entry;

      target  = port[request.target];
      address = request.address;

      if (request.opcode == OP_WRITE) begin
        if (!test_bist || address <= REG_SRC_MAC_HI) target.write_end(address, request.wdata, request.answer_cycle);
        return;
      end

      counter = target.counter_at(address);
      if (counter != null) begin
        if (test_bist) expect_data(request, seen, '0);
        else defer_counter(request, request.target, counter, seen);
        return;
      end

      if (address >= REG_MAC_BASE && address < REG_MAC_BASE + 2 * TABLE_WRITABLE) begin
        entry = int'(address - REG_MAC_BASE) / 2;
        if (!target.table_known[entry]) return;
        if (!address[0]) expect_data(request, seen, target.table_entry[entry][31:0]);
        else expect_data(request, seen, {8'h00, target.table_entry[entry][55:48], target.table_entry[entry][47:32]});
        return;
      end

      if (address >= REG_STATE_BASE && address < REG_STATE_BASE + DESTINATIONS) begin
        if (test_bist) expect_data(request, seen, '0);
        else defer_state(request, request.target, int'(address - REG_STATE_BASE), seen);
        return;
      end

      case (address)
        REG_PORT_ID:      expect_data(request, seen, PORT_ID_VALUE);
        REG_AGE_LIMIT:    expect_data(request, seen, 32'(target.age_limit));
        REG_RETX_LIMIT:   expect_data(request, seen, 32'(target.retx_limit));
        REG_VLAN:         expect_data(request, seen, 32'(target.vlan));
        REG_ETHERTYPE:    expect_data(request, seen, 32'(target.ethertype));
        REG_SRC_MAC_LO:   expect_data(request, seen, target.src_lo);
        REG_SRC_MAC_HI:   expect_data(request, seen, 32'(target.src_hi));
        REG_CONN_ENABLE0: expect_data(request, seen, target.enable_word(0));
        REG_CONN_ENABLE1: expect_data(request, seen, target.enable_word(32));
        REG_BIST_FAIL:    check_bist_fail(request, request.target, seen);
        default:          expect_data(request, seen, '0);
      endcase
    endfunction

    function void mgmt_answer(logic [63:0] data, longint cycle);
      mtp_ref_request request;
      logic [7:0]     status;

      if (pending.size() == 0) begin
        mismatch($sformatf("management answer %016h with no request outstanding", data));
        return;
      end
      request = pending[0];
      void'(pending.pop_front());
      request.answer_cycle = cycle;
      request.status       = data[63:56];
      request.rdata        = data[31:0];

      if (data[55:48] !== request.tag || data[47:44] !== request.target || data[43:32] !== request.address)
        mismatch($sformatf("answer %016h does not echo tag %02h target %0d address %03h",
                           data, request.tag, request.target, request.address));

      status = STATUS_DONE;
      if ((request.opcode != OP_READ && request.opcode != OP_WRITE) || request.target > TOP_TARGET) begin
        status = STATUS_UNKNOWN;
      end else if (request.target == TOP_TARGET) begin
        top_access(request, data[31:0], status);
      end else begin
        port_access(request, data[31:0]);
      end

      if (data[63:56] !== status)
        mismatch($sformatf("answer status %02h for opcode %02h target %0d address %03h, expected %02h",
                           data[63:56], request.opcode, request.target, request.address, status));
      if ((status != STATUS_DONE || request.opcode == OP_WRITE) && data[31:0] !== '0)
        mismatch($sformatf("answer data %08h for a write or a failed request", data[31:0]));
      if (request.id >= 0) finished[request.id] = request;
    endfunction

    // ------------------------------------------------------------------------
    // Deferred checks of values that move during traffic
    // ------------------------------------------------------------------------
    function void check_state(mtp_ref_deferred check);
      mtp_ref_port target;
      logic [15:0] seen_next;
      logic [15:0] seen_unacked;
      logic [15:0] ahead;
      target       = port[check.port];
      seen_next    = check.seen[31:16];
      seen_unacked = check.seen[15:0];
      if (check.seq_loose) begin
        ahead = seen_next - check.next_seq;
        if (seen_next !== seen_unacked || ahead > 16'(FRAMES_AHEAD))
          mismatch($sformatf("%s is %08h after a flush, expected next_seq = unacked_seq = %04h (+%0d)",
                             check.name, check.seen, check.next_seq, FRAMES_AHEAD));
        else
          target.pin_flush(check.conn, check.flush_cycle, seen_next);
        return;
      end
      if (target.conn_cycle[check.conn] < check.low_cycle && check.queue_empty) begin
        if (seen_next !== check.next_seq || seen_unacked !== check.unacked_seq)
          mismatch($sformatf("%s is %08h, expected %04h%04h", check.name, check.seen,
                             check.next_seq, check.unacked_seq));
        return;
      end
      if ((seen_next - seen_unacked) > 16'(FLIGHT_MAX + 2) ||
          (seen_unacked - check.unacked_seq + 16'd256) > 16'd512 ||
          (seen_next - check.next_seq + 16'd256) > 16'd512)
        mismatch($sformatf("%s is %08h during traffic, model next %04h unacked %04h", check.name, check.seen,
                           check.next_seq, check.unacked_seq));
    endfunction

    function void tick(longint cycle);
      mtp_ref_deferred check;
      longint          low;
      longint          high;
      while (deferred.size() > 0 && deferred[0].due <= cycle) begin
        check = deferred[0];
        void'(deferred.pop_front());
        if (check.counter == null) begin
          check_state(check);
        end else begin
          low  = check.counter.at(check.low_cycle) & 64'hFFFF_FFFF;
          high = (check.counter.at(check.high_cycle) + check.counter.optional_at(check.high_cycle)) & 64'hFFFF_FFFF;
          if (longint'(check.seen) < low || longint'(check.seen) > high)
            mismatch($sformatf("%s read %0d, expected %0d to %0d", check.name, check.seen, low, high));
        end
      end
    endfunction

    function bit settled();
      return pending.size() == 0 && deferred.size() == 0 && !have_first;
    endfunction
  endclass

endpackage
