// ============================================================================
// mtp_tb_pkg.sv : stimulus, checking and runs of the top-level bench
// ============================================================================

package mtp_tb_pkg;

  import mtp_pkg::*;
  import mtp_ref_model::*;

  typedef struct packed {
    logic                 hold;
    logic                 sop;
    logic [WORD_BITS-1:0] data;
  } fab_item_t;

  typedef struct {
    logic                 sop;
    logic [MGMT_BITS-1:0] data;
    int                   id;
    bit                   hold;
  } mgmt_item_t;

  // A message header looked for on mac_data, and where it was last seen.
  // restart_seq is the sequence of the CONN_START that follows the flush
  // which discarded the message, or that the message follows.
  typedef struct {
    logic [127:0] header;
    int           port;
    bit           flushed;
    logic [15:0]  restart_seq;
    longint       taken;
    int           seen;
    int           conn;
    logic [15:0]  seq;
    int           messages;
    int           slot;
    longint       cycle;
  } watch_item_t;

  // Ways of loading the MAC table at bring-up
  localparam int TABLE_NONE   = 0;
  localparam int TABLE_PAIRS  = 1;
  localparam int TABLE_SHARED = 2;

  // Connections of the single-connection cases, at the top of the range
  localparam int ALIAS_CONN  = DESTINATIONS - 8;
  localparam int WRAP_CONN   = DESTINATIONS - 7;
  localparam int SPLICE_CONN = DESTINATIONS - 6;
  localparam int WINDOW_CONN = DESTINATIONS - 5;
  localparam int DEEP_CONN   = DESTINATIONS - 10;

  // Port of the restart cases
  localparam int RESTART_PORT = 2;

  // Port of the discard-list case, an outer port away from the restart cases
  localparam int DISCARD_PORT = PORTS - 1;

  // Inner port of the flush-burst case, which also runs at DISCARD_PORT
  localparam int BURST_PORT = 5;

  // Input-rate runs under replays
  localparam int RATE_PORT         = 4;
  localparam int RATE_WINDOW       = 1000;
  localparam int RATE_WINDOWS      = 6;
  localparam int RATE_FRAME_WORDS  = 15;
  localparam int RATE_PAIR_GAP     = 300;
  localparam int RATE_PAIR_WINDOWS = 3;

  class mtp_tb_words;
    fab_item_t item [$];

    function void push(fab_item_t entry);
      item.push_back(entry);
    endfunction

    function void drop();
      void'(item.pop_front());
    endfunction
  endclass

  class mtp_tb_bench;

    virtual mtp_tb_if bus;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    mtp_ref_top    model;
    mtp_ref_random random;
    string         test_name   = "workload";
    string         phase       = "reset";
    int            seed        = 1;
    longint        cycle       = 0;
    longint        cycle_limit = 150000;
    bit            checks_on   = 1'b0;
    bit            traffic_expected = 1'b1;
    real           period_ns   = 0.941;

    function void fail_now(string text);
      $display("BENCH FAIL: %s (cycle %0d, phase %s)", text, cycle, phase);
      $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------
    // Fabric streams
    mtp_tb_words fab_queue     [PORTS];
    bit          fab_taken     [PORTS];
    bit          fab_hold      [PORTS];
    bit          traffic_on    [PORTS];
    int          traffic_duty  [PORTS];
    logic [63:0] traffic_dests [PORTS];
    bit          round_robin   [PORTS];
    int          round_robin_next       [PORTS];
    int          malformed_pct [PORTS];
    bit          pause_header  [PORTS];
    bit          need_sop      [PORTS];
    int          size_weight   [3];

    // MAC side
    int          mac_ready_pct [PORTS];
    bit          mac_pending   [PORTS];
    frame_word_t mac_held      [PORTS];
    longint      last_eof      [PORTS];
    int          seamless_replays [PORTS];

    // Management stream
    mgmt_item_t  mgmt_queue [$];
    bit          mgmt_taken         = 1'b0;
    bit          mgmt_hold          = 1'b0;
    int          mgmt_current_id    = -1;
    int          mgmt_out_ready_pct = 100;
    int          mgmt_noise_pct     = 0;
    bit          mgmt_pending       = 1'b0;
    logic [63:0] mgmt_held          = '0;
    int          next_id            = 0;
    logic [7:0]  next_tag           = '0;

    // Acknowledge stream
    logic [ACK_BITS-1:0] ack_queue [$];
    logic [RECORD_BITS-1:0] timed_record [$];
    longint      timed_due        [$];
    bit          ack_taken        = 1'b0;
    bit          ack_from_queue   = 1'b0;
    bit          ack_from_timed   = 1'b0;
    bit          acker_on   [PORTS];
    bit          acker_hold [PORTS][DESTINATIONS];
    int          ack_delay        = 24;
    int          acker_port       = 0;
    int          random_nak_pct   = 0;
    int          random_stale_pct = 0;

    // Reset and MBIST tracking
    int          reset_low_cycles = 0;
    int          after_reset      = 0;
    int          pulse_window     = 0;
    logic [PORTS-1:0] seen_fab_ready = '0;
    bit          seen_mgmt_ready  = 1'b0;
    bit          seen_ack_ready   = 1'b0;
    int          bist_cycles      = 0;
    logic [15:0] fail_expected [PORTS];

    // Measurements
    bit          measuring       = 1'b0;
    longint      measure_fab [PORTS];
    longint      measure_mac [PORTS];
    longint      measure_acks    = 0;
    longint      figure_msg      = -1;
    longint      figure_frame    = -1;
    longint      figure_acks     = -1;
    longint      figure_latency  = -1;
    longint      figure_mbist    = -1;
    longint      figure_skid     = -1;
    int          measure_stalls [PORTS];
    string       stall_note     [PORTS];

    // Input rate under replays: the lowest judged window, and the far end's
    // view of each connection
    longint      rate_low        = -1;
    int          rate_low_port   = -1;
    int          rate_low_window = -1;
    int          rate_misses     = 0;
    bit          far_missing     [PORTS][DESTINATIONS];
    logic [15:0] far_missing_seq [PORTS][DESTINATIONS];
    logic [15:0] far_newest      [PORTS][DESTINATIONS];
    longint      far_last_nak    [PORTS][DESTINATIONS];
    longint      far_last_eof    [PORTS];
    int          far_nak_pct     = 3;

    // Watched message headers, and the header word and next granule slot of
    // the frame leaving on each port
    watch_item_t  watch [$];
    logic [255:0] frame_header [PORTS];
    int           frame_slot   [PORTS];

    // Acknowledge beats taken, with the cycles in which one waited
    longint      ack_beat_cycle [$];
    int          ack_waits       = 0;

    // First transfer on each stream after a reset, for the cases that
    // present a word in the first cycle a port is ready again
    bit          watch_first     = 1'b0;
    longint      first_fab_ready [PORTS];
    longint      first_fab_take  [PORTS];
    longint      first_mgmt_ready;
    longint      first_mgmt_take;
    longint      first_ack_ready;
    longint      first_ack_take;

    // ------------------------------------------------------------------------
    // Construction
    // ------------------------------------------------------------------------
    function new(virtual mtp_tb_if bench_bus);
      bus = bench_bus;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      random = new(longint'(seed));
      model  = new();
      for (int p = 0; p < PORTS; p++) begin
        fab_queue[p]        = new();
        fab_taken[p]        = 1'b0;
        fab_hold[p]         = 1'b0;
        traffic_on[p]       = 1'b0;
        traffic_duty[p]     = 100;
        traffic_dests[p]    = '0;
        round_robin[p]      = 1'b0;
        round_robin_next[p]          = 0;
        malformed_pct[p]    = 0;
        pause_header[p]     = 1'b0;
        need_sop[p]         = 1'b0;
        mac_ready_pct[p]    = 100;
        mac_pending[p]      = 1'b0;
        mac_held[p]         = '0;
        last_eof[p]         = -10;
        seamless_replays[p] = 0;
        acker_on[p]         = 1'b1;
        measure_fab[p]      = 0;
        measure_mac[p]      = 0;
        measure_stalls[p]   = 0;
        stall_note[p]       = "";
        first_fab_ready[p]  = -1;
        first_fab_take[p]   = -1;
        fail_expected[p]    = '0;
        frame_header[p]     = '0;
        frame_slot[p]       = 0;
        far_last_eof[p]     = -1;
        for (int d = 0; d < DESTINATIONS; d++) begin
          acker_hold[p][d]      = 1'b0;
          far_missing[p][d]     = 1'b0;
          far_missing_seq[p][d] = '0;
          far_newest[p][d]      = '0;
          far_last_nak[p][d]    = -100;
        end
      end
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
    endfunction

    // ------------------------------------------------------------------------
    // Message generation
    // ------------------------------------------------------------------------
    function int pick_size();
      int roll;
      roll = random.below(size_weight[0] + size_weight[1] + size_weight[2]);
      if (roll < size_weight[0]) return 0;
      if (roll < size_weight[0] + size_weight[1]) return 1;
      return 2;
    endfunction

    function int pick_dest(int p);
      int choices [$];
      int dest;
      if (round_robin[p]) begin
        for (int k = 0; k < DESTINATIONS; k++) begin
          dest = (round_robin_next[p] + k) % DESTINATIONS;
          if (traffic_dests[p][dest] && model.port[p].enabled[dest]) begin
            round_robin_next[p] = dest + 1;
            return dest;
          end
        end
        return -1;
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (traffic_dests[p][d] && model.port[p].enabled[d]) choices.push_back(d);
      end
      if (choices.size() == 0) return -1;
      dest = random.below(choices.size());
      return choices[dest];
    endfunction

    function void push_message(int p, int dest, int size, bit hold_first, int words_sent);
      logic [127:0] granule [$];
      logic [127:0] header;
      fab_item_t    item;
      int           words;

      header = random.granule();
      header[HDR_DEST_LSB +: 8] = 8'(dest);
      header[HDR_SIZE_LSB +: 2] = 2'(size);
      granule.push_back(header);
      if (size == 1 || size == 2) begin
        repeat (2 * size) granule.push_back(random.granule());
      end
      words = (size == 1) ? 2 : (size == 2) ? 3 : 1;
      if (words_sent > 0 && words_sent < words) words = words_sent;

      for (int w = 0; w < words; w++) begin
        item.sop  = (w == 0);
        item.hold = hold_first && (w == 0);
        item.data[127:0]   = granule[2*w];
        item.data[255:128] = (2*w + 1 < granule.size()) ? granule[2*w + 1] : random.granule();
        fab_queue[p].push(item);
      end
      need_sop[p] = 1'b0;
    endfunction

    function void push_stray(int p, int count);
      fab_item_t item;
      for (int w = 0; w < count; w++) begin
        item.sop  = 1'b0;
        item.hold = 1'b0;
        item.data = {random.granule(), random.granule()};
        fab_queue[p].push(item);
      end
    endfunction

    // A connection whose CONN_START is still on its way may already be
    // enabled in the partition, so it is not used as a disabled one.
    function int disabled_dest(int p);
      int choices [$];
      int dest;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (!model.port[p].enabled[d] && !model.port[p].start_pending[d]) choices.push_back(d);
      end
      if (choices.size() == 0) return -1;
      dest = random.below(choices.size());
      return choices[dest];
    endfunction

    // A partial message must be followed by a marked word, since an unmarked
    // one would be taken as its continuation.
    function void push_malformed(int p);
      int kind;
      int dest;
      kind = random.below(need_sop[p] ? 4 : 5);
      case (kind)
        0: begin
          dest = pick_dest(p);
          if (dest >= 0) begin
            push_message(p, dest, 1 + random.below(2), 1'b0, 1);
            need_sop[p] = 1'b1;
          end
        end
        1: begin
          push_message(p, random.below(DESTINATIONS), 3, 1'b0, -1);
          push_stray(p, random.below(3));
        end
        2: push_message(p, random.between(DESTINATIONS, 255), random.below(3), 1'b0, -1);
        3: begin
          dest = disabled_dest(p);
          if (dest >= 0) push_message(p, dest, random.below(3), 1'b0, -1);
        end
        default: push_stray(p, 1 + random.below(2));
      endcase
    endfunction

    function void generate_traffic(int p);
      int dest;
      if (pause_header[p]) begin
        dest = pick_dest(p);
        pause_header[p] = 1'b0;
        traffic_on[p]   = 1'b0;
        if (dest >= 0) push_message(p, dest, 2, 1'b1, -1);
        return;
      end
      if (malformed_pct[p] > 0 && random.chance(malformed_pct[p])) begin
        push_malformed(p);
        return;
      end
      dest = pick_dest(p);
      if (dest >= 0) push_message(p, dest, pick_size(), 1'b0, -1);
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledge generation
    // ------------------------------------------------------------------------
    function logic [RECORD_BITS-1:0] make_record(bit nak, int p, int conn, logic [15:0] seq);
      logic [RECORD_BITS-1:0] record;
      record = random.next();
      record[REC_VALID]                = 1'b1;
      record[REC_NAK]                  = nak;
      record[REC_PORT_LSB +: 3]        = 3'(p);
      record[REC_CONN_LSB +: CONN_BITS] = CONN_BITS'(conn);
      record[REC_SEQ_LSB +: SEQ_BITS]  = seq;
      return record;
    endfunction

    function logic [RECORD_BITS-1:0] empty_record();
      logic [RECORD_BITS-1:0] record;
      record = random.next();
      record[REC_VALID] = 1'b0;
      return record;
    endfunction

    function logic [RECORD_BITS-1:0] stale_record(int p);
      mtp_ref_port target;
      int          conn;
      target = model.port[p];
      conn   = random.below(DESTINATIONS);
      case (random.below(3))
        0:       return make_record(1'b0, p, conn, target.unacked_seq[conn] - 16'(random.between(1, 400)));
        1:       return make_record(1'b1, p, conn, target.unacked_seq[conn] - 16'(random.between(1, 400)));
        default: return make_record(1'b1, p, conn, target.next_seq[conn] + 16'(random.between(1000, 30000)));
      endcase
    endfunction

    function bit random_nak(int p, output logic [RECORD_BITS-1:0] record);
      mtp_ref_port target;
      int          conn;
      target = model.port[p];
      for (int k = 0; k < 8; k++) begin
        conn = random.below(DESTINATIONS);
        if (acker_hold[p][conn]) continue;
        foreach (target.flight[conn].item[i]) begin
          if (target.flight[conn].item[i].complete && random.chance(50)) begin
            record = make_record(1'b1, p, conn, target.flight[conn].item[i].seq);
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function logic [ACK_BITS-1:0] acker_beat(output bit any);
      logic [RECORD_BITS-1:0] record [2];
      mtp_ref_port            target;
      mtp_ref_frame           frame;
      int                     count;
      int                     p;
      int                     conn;
      logic [15:0]            seq;

      count = 0;
      for (int k = 0; k < PORTS && count < 2; k++) begin
        p = (acker_port + k) % PORTS;
        if (!acker_on[p]) continue;
        target = model.port[p];

        if (random_nak_pct > 0 && random.chance(random_nak_pct) && count < 2) begin
          if (random_nak(p, record[count])) count++;
        end
        if (random_stale_pct > 0 && random.chance(random_stale_pct) && count < 2) begin
          record[count] = stale_record(p);
          count++;
        end

        while (target.acker.size() > 0 && count < 2) begin
          frame = target.acker[0];
          if (frame.freed || acker_hold[p][frame.conn]) begin
            void'(target.acker.pop_front());
            continue;
          end
          if (frame.eof_cycle > cycle - ack_delay) break;
          void'(target.acker.pop_front());
          conn = frame.conn;
          seq  = frame.seq;
          while (target.acker.size() > 0 && target.acker[0].conn == conn && !target.acker[0].freed &&
                 target.acker[0].eof_cycle <= cycle - ack_delay) begin
            frame = target.acker[0];
            void'(target.acker.pop_front());
            seq   = frame.seq;
          end
          record[count] = make_record(1'b0, p, conn, seq);
          count++;
        end
      end
      acker_port = (acker_port + 1) % PORTS;

      any = count > 0;
      if (count < 2) record[1] = empty_record();
      if (count < 1) record[0] = empty_record();
      if (count == 1 && random.chance(50)) begin
        record[1] = record[0];
        record[0] = empty_record();
      end
      return {record[1], record[0]};
    endfunction

    function logic [RECORD_BITS-1:0] ack_of(int p, int conn, logic [15:0] seq);
      return make_record(1'b0, p, conn, seq);
    endfunction

    function logic [RECORD_BITS-1:0] nak_of(int p, int conn, logic [15:0] seq);
      return make_record(1'b1, p, conn, seq);
    endfunction

    function void push_beat(logic [RECORD_BITS-1:0] record0, logic [RECORD_BITS-1:0] record1);
      ack_queue.push_back({record1, record0});
    endfunction

    // Records due in one cycle share a beat, two at most. A record that finds
    // the stream busy goes out later, and the model notes the real cycle.
    function void record_at(longint due, logic [RECORD_BITS-1:0] record);
      int place;
      place = timed_due.size();
      while (place > 0 && timed_due[place - 1] > due) place--;
      timed_due.insert(place, due);
      timed_record.insert(place, record);
    endfunction

    // ------------------------------------------------------------------------
    // Management generation
    // ------------------------------------------------------------------------
    function int mgmt_push(logic [7:0] opcode, int target, logic [11:0] address, logic [31:0] data,
                                     bit hold_first = 1'b0);
      mgmt_item_t first;
      mgmt_item_t second;
      int         id;
      id          = next_id;
      next_id++;
      first.sop   = 1'b1;
      first.data  = {opcode, next_tag, 4'(target), address, 32'h0};
      first.id    = -1;
      first.hold  = hold_first;
      second.sop  = 1'b0;
      second.data = {32'h0, data};
      second.id   = id;
      second.hold = 1'b0;
      next_tag++;
      mgmt_queue.push_back(first);
      mgmt_queue.push_back(second);
      return id;
    endfunction

    function void mgmt_raw(bit sop, logic [63:0] data);
      mgmt_item_t item;
      item.sop  = sop;
      item.data = data;
      item.id   = -1;
      item.hold = 1'b0;
      mgmt_queue.push_back(item);
    endfunction

    function void mgmt_noise();
      int p;
      p = random.below(PORTS);
      case (random.below(6))
        0:       void'(mgmt_push(OP_READ, p, REG_FRAMES_SENT + 12'(random.below(6)), '0));
        1:       void'(mgmt_push(OP_READ, p, REG_AGE_LIMIT + 12'(random.below(6)), '0));
        2:       void'(mgmt_push(OP_READ, p, REG_STATE_BASE + 12'(random.below(DESTINATIONS)), '0));
        3:       void'(mgmt_push(OP_READ, p, REG_CONN_ENABLE0 + 12'(random.below(2)), '0));
        4:       void'(mgmt_push(OP_READ, TOP_TARGET, REG_TOP_ID + 12'(random.below(5)), '0));
        default: void'(mgmt_push(OP_READ, p, REG_MAC_BASE + 12'(random.below(2 * TABLE_WRITABLE)), '0));
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------
    function void drive();
      drive_fabric();
      drive_mgmt();
      drive_ack();
      for (int p = 0; p < PORTS; p++) bus.mac_ready[p] = random.chance(mac_ready_pct[p]);
    endfunction

    function void drive_fabric();
      fab_item_t item;
      for (int p = 0; p < PORTS; p++) begin
        if (fab_taken[p]) begin
          item = fab_queue[p].item[0];
          fab_queue[p].drop();
          bus.fab_valid[p] = 1'b0;
          fab_taken[p] = 1'b0;
          if (item.hold) fab_hold[p] = 1'b1;
        end
        if (traffic_on[p] && fab_queue[p].item.size() < 3) generate_traffic(p);
        if (!bus.fab_valid[p] && !fab_hold[p] && fab_queue[p].item.size() > 0 && random.chance(traffic_duty[p])) begin
          item         = fab_queue[p].item[0];
          bus.fab_valid[p] = 1'b1;
          bus.fab_sop[p]   = item.sop;
          bus.fab_data[WORD_BITS*p +: WORD_BITS] = item.data;
        end else if (!bus.fab_valid[p]) begin
          bus.fab_sop[p] = random.chance(50);
          bus.fab_data[WORD_BITS*p +: WORD_BITS] = {random.granule(), random.granule()};
        end
      end
    endfunction

    function void drive_mgmt();
      mgmt_item_t item;
      if (mgmt_taken) begin
        item = mgmt_queue[0];
        void'(mgmt_queue.pop_front());
        bus.mgmt_in_valid = 1'b0;
        mgmt_taken    = 1'b0;
        if (item.hold) mgmt_hold = 1'b1;
      end
      if (mgmt_noise_pct > 0 && mgmt_queue.size() == 0 && random.chance(mgmt_noise_pct)) mgmt_noise();
      if (!bus.mgmt_in_valid && !mgmt_hold && mgmt_queue.size() > 0) begin
        item            = mgmt_queue[0];
        bus.mgmt_in_valid   = 1'b1;
        bus.mgmt_in_sop     = item.sop;
        bus.mgmt_in_data    = item.data;
        mgmt_current_id = item.id;
      end
      bus.mgmt_out_ready = random.chance(mgmt_out_ready_pct);
    endfunction

    function void drive_ack();
      bit any;
      logic [ACK_BITS-1:0]    beat;
      logic [RECORD_BITS-1:0] record [2];
      if (ack_taken) begin
        if (ack_from_queue) void'(ack_queue.pop_front());
        bus.ack_valid  = 1'b0;
        ack_taken      = 1'b0;
        ack_from_timed = 1'b0;
      end
      if (!bus.ack_valid) begin
        if (timed_due.size() > 0 && timed_due[0] <= cycle + 1) begin
          for (int r = 0; r < 2; r++) begin
            record[r] = empty_record();
            if (timed_due.size() > 0 && timed_due[0] <= cycle + 1) begin
              record[r] = timed_record[0];
              void'(timed_record.pop_front());
              void'(timed_due.pop_front());
            end
          end
          bus.ack_valid  = 1'b1;
          bus.ack_data   = {record[1], record[0]};
          ack_from_queue = 1'b0;
          ack_from_timed = 1'b1;
        end else if (ack_queue.size() > 0) begin
          bus.ack_valid      = 1'b1;
          bus.ack_data       = ack_queue[0];
          ack_from_queue = 1'b1;
        end else begin
          beat = acker_beat(any);
          ack_from_queue = 1'b0;
          if (any) begin
            bus.ack_valid = 1'b1;
            bus.ack_data  = beat;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    // The bench samples every port on the rising edge, before the design's
    // registers update, so valid and ready are the values of the cycle.
    function void tick();
      cycle = cycle + 1;
      now   = cycle;
      if (cycle > cycle_limit) fail_now("watchdog");
      sample();
    endfunction


    function void check_reset_rules();
      if (!bus.rst_n) begin
        reset_low_cycles++;
        after_reset = 0;
        if (reset_low_cycles >= RESET_QUIET) begin
          if (bus.mgmt_in_ready || bus.ack_ready || bus.mgmt_out_valid)
            mismatch($sformatf("ready or valid in cycle %0d of reset: mgmt_in_ready %b ack_ready %b mgmt_out_valid %b",
                               reset_low_cycles, bus.mgmt_in_ready, bus.ack_ready, bus.mgmt_out_valid));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (reset_low_cycles >= reset_quiet_cycle(p) && (bus.fab_ready[p] || bus.mac_valid[p]))
            mismatch($sformatf("port %0d: ready or valid in cycle %0d of reset: fab_ready %b mac_valid %b",
                               p, reset_low_cycles, bus.fab_ready[p], bus.mac_valid[p]));
        end
        return;
      end

      if (reset_low_cycles > 0) begin
        if (bus.fab_ready != '0 || bus.mgmt_in_ready || bus.ack_ready)
          mismatch($sformatf("ready in the first cycle after rst_n rose: fab_ready %02h mgmt_in_ready %b ack_ready %b",
                             bus.fab_ready, bus.mgmt_in_ready, bus.ack_ready));
        reset_low_cycles = 0;
        after_reset      = 1;
        seen_fab_ready   = '0;
        seen_mgmt_ready  = 1'b0;
        seen_ack_ready   = 1'b0;
        return;
      end

      if (after_reset > 0) begin
        after_reset++;
        seen_fab_ready  |= bus.fab_ready;
        seen_mgmt_ready |= bus.mgmt_in_ready;
        seen_ack_ready  |= bus.ack_ready;
        if (after_reset == READY_AFTER_RESET + 1) begin
          if (!seen_mgmt_ready || (!bus.test_bist && (seen_fab_ready != '1 || !seen_ack_ready)))
            mismatch($sformatf("ports not ready within %0d cycles of rst_n rising: fab %02h mgmt %b ack %b",
                               READY_AFTER_RESET, seen_fab_ready, seen_mgmt_ready, seen_ack_ready));
          after_reset = 0;
        end
      end
    endfunction

    function void check_bist_rules();
      if (!bus.test_bist || !bus.rst_n) begin
        bist_cycles = 0;
        return;
      end
      bist_cycles++;
      if (bist_cycles > 8 && (bus.fab_ready != '0 || bus.ack_ready || bus.mac_valid != '0))
        mismatch($sformatf("with test_bist high: fab_ready %02h ack_ready %b mac_valid %02h",
                           bus.fab_ready, bus.ack_ready, bus.mac_valid));
    endfunction

    function void sample();
      frame_word_t word;
      bit          live;
      bit          functional;

      live       = bus.rst_n;
      functional = bus.rst_n && !bus.test_bist;

      // A one-cycle reset pulse reaches the logic a few cycles after rst_n
      // has risen again, so that whole window counts as reset.
      if (pulse_window > 0) begin
        pulse_window--;
        live       = 1'b0;
        functional = 1'b0;
      end else if (checks_on) begin
        check_reset_rules();
        check_bist_rules();
      end

      // Frame output
      for (int p = 0; p < PORTS; p++) begin
        word = {bus.mac_half[p], bus.mac_eof[p], bus.mac_sof[p], bus.mac_data[WORD_BITS*p +: WORD_BITS]};
        if (checks_on && functional) begin
          if (mac_pending[p] && (!bus.mac_valid[p] || word !== mac_held[p]))
            mismatch($sformatf("port %0d: mac_ word dropped or changed before it was taken", p));
          if (bus.mac_valid[p] && bus.mac_ready[p]) begin
            model.port[p].egress(word, cycle);
            watch_word(p, word);
            if (word[256] && model.port[p].in_frame && !model.port[p].frame_new && last_eof[p] == cycle - 1)
              seamless_replays[p]++;
            if (word[257]) last_eof[p] = cycle;
            if (measuring) measure_mac[p]++;
          end
          model.port[p].idle_check(bus.mac_ready[p], bus.mac_valid[p], cycle);
        end
        if (checks_on) model.port[p].track_flow(functional && bus.mac_ready[p], bus.mac_valid[p], cycle);
        mac_pending[p] = functional && bus.mac_valid[p] && !bus.mac_ready[p];
        mac_held[p]    = word;
      end

      // Acknowledges
      if (checks_on && functional && bus.ack_valid) begin
        if (bus.ack_ready) begin
          ack_beat_cycle.push_back(cycle);
          if (ack_beat_cycle.size() > 64) void'(ack_beat_cycle.pop_front());
        end else begin
          ack_waits++;
        end
      end
      if (bus.ack_valid && bus.ack_ready) begin
        ack_taken = 1'b1;
        if (checks_on && functional) begin
          model.ack_beat(bus.ack_data, cycle);
          if (measuring) measure_acks += bus.ack_data[REC_VALID] + bus.ack_data[RECORD_BITS + REC_VALID];
        end
      end

      // First transfers after a reset
      if (watch_first && functional) begin
        for (int p = 0; p < PORTS; p++) begin
          if (first_fab_ready[p] < 0 && bus.fab_ready[p]) begin
            first_fab_ready[p] = cycle;
            if (bus.fab_valid[p]) first_fab_take[p] = cycle;
          end
        end
        if (first_mgmt_ready < 0 && bus.mgmt_in_ready) begin
          first_mgmt_ready = cycle;
          if (bus.mgmt_in_valid) first_mgmt_take = cycle;
        end
        if (first_ack_ready < 0 && bus.ack_ready) begin
          first_ack_ready = cycle;
          if (bus.ack_valid) first_ack_take = cycle;
        end
      end

      // Messages
      for (int p = 0; p < PORTS; p++) begin
        if (checks_on && functional && measuring && bus.fab_valid[p] && !bus.fab_ready[p]) begin
          measure_stalls[p]++;
          if (measure_stalls[p] <= 6) stall_note[p] = {stall_note[p], $sformatf(" %0d", cycle)};
        end
        if (bus.fab_valid[p] && bus.fab_ready[p]) begin
          fab_taken[p] = 1'b1;
          if (checks_on && functional) begin
            if (bus.fab_sop[p]) watch_taken(p, bus.fab_data[WORD_BITS*p +: 128]);
            model.port[p].ingress(bus.fab_sop[p], bus.fab_data[WORD_BITS*p +: WORD_BITS], cycle);
            if (measuring) measure_fab[p]++;
          end
        end
      end

      // Management
      if (bus.mgmt_in_valid && bus.mgmt_in_ready) begin
        mgmt_taken = 1'b1;
        if (checks_on && live) model.mgmt_word(bus.mgmt_in_sop, bus.mgmt_in_data, mgmt_current_id, cycle);
        else if (mgmt_current_id >= 0) model.lost[mgmt_current_id] = 1'b1;
      end
      if (checks_on && live) begin
        if (mgmt_pending && (!bus.mgmt_out_valid || bus.mgmt_out_data !== mgmt_held))
          mismatch("mgmt_out_ answer dropped or changed before it was taken");
        if (bus.mgmt_out_valid && bus.mgmt_out_ready) model.mgmt_answer(bus.mgmt_out_data, cycle);
        if (model.pending.size() > 0 && cycle - model.pending[0].last_cycle > 400)
          fail_now($sformatf("no answer to the request for target %0d address %03h taken at cycle %0d",
                             model.pending[0].target, model.pending[0].address, model.pending[0].last_cycle));
      end
      mgmt_pending = live && bus.mgmt_out_valid && !bus.mgmt_out_ready;
      mgmt_held    = bus.mgmt_out_data;

      if (checks_on) model.tick(cycle);
    endfunction

    // Watched headers are compared with both halves of every payload word
    function void watch_word(int p, frame_word_t word);
      if (word[256]) begin
        frame_header[p] = word[255:0];
        frame_slot[p]   = 0;
        return;
      end
      foreach (watch[i]) begin
        if (watch[i].port != p) continue;
        for (int half = 0; half < 2; half++) begin
          if (word[128*half +: 128] !== watch[i].header) continue;
          watch[i].seen++;
          watch[i].conn     = int'(byte_of(frame_header[p], 20));
          watch[i].messages = int'(byte_of(frame_header[p], 21));
          watch[i].seq      = field16(frame_header[p], 22);
          watch[i].slot     = frame_slot[p] + half;
          watch[i].cycle    = cycle;
        end
      end
      frame_slot[p] += 2;
    endfunction

    function void watch_taken(int p, logic [127:0] header);
      foreach (watch[i]) begin
        if (watch[i].port == p && watch[i].header === header) watch[i].taken = cycle;
      end
    endfunction

    function int watch_header(int p, logic [127:0] header, bit flushed, logic [15:0] restart_seq);
      watch_item_t entry;
      entry.header      = header;
      entry.port        = p;
      entry.flushed     = flushed;
      entry.restart_seq = restart_seq;
      entry.taken       = -1;
      entry.seen        = 0;
      entry.conn        = -1;
      entry.seq         = '0;
      entry.messages    = 0;
      entry.slot        = -1;
      entry.cycle       = -1;
      watch.push_back(entry);
      return watch.size() - 1;
    endfunction

    // Queues a message and watches its header
    function int watch_message(int p, int dest, int size);
      int words;
      words = (size == 1) ? 2 : (size == 2) ? 3 : 1;
      push_message(p, dest, size, 1'b0, -1);
      return watch_header(p, fab_queue[p].item[fab_queue[p].item.size() - words].data[127:0], 1'b0, '0);
    endfunction

    function string watch_place(int index);
      if (watch[index].seen == 0) return "never on mac_data";
      return $sformatf("granule %0d of connection %0d seq %04h (%0d messages) at cycle %0d, %0d times in all",
                       watch[index].slot, watch[index].conn, watch[index].seq, watch[index].messages,
                       watch[index].cycle, watch[index].seen);
    endfunction

    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------
    task step(int count = 1);
      repeat (count) @(negedge bus.clk);
    endtask

    task set_phase(string name);
      phase = name;
      $display("PHASE %s at cycle %0d", name, cycle);
    endtask

    task pulse_reset(int length);
      bus.rst_n = 1'b0;
      model.reset(cycle);
      step(length);
      bus.rst_n = 1'b1;
    endtask

    // One cycle of rst_n, below the minimum length of the interface.
    // The partitions then see a single clear cycle.
    task pulse_reset_short();
      pulse_window = 16;
      bus.rst_n    = 1'b0;
      model.reset(cycle);
      step(1);
      bus.rst_n = 1'b1;
      step(16);
    endtask

    task set_bist(bit value);
      bus.test_bist = value;
      model.set_test_bist(value, cycle);
    endtask

    task mgmt_wait(int id);
      longint limit;
      limit = cycle + 4000 + 64 * mgmt_queue.size();
      while (!model.finished.exists(id) && !model.lost.exists(id)) begin
        if (cycle > limit) fail_now($sformatf("request %0d never answered", id));
        step();
      end
    endtask

    task mgmt_sync();
      longint limit;
      limit = cycle + 4000 + 64 * mgmt_queue.size();
      while (mgmt_queue.size() > 0 || bus.mgmt_in_valid || model.pending.size() > 0) begin
        if (cycle > limit) fail_now("management stream did not drain");
        step();
      end
    endtask

    task mgmt_write(int target, logic [11:0] address, logic [31:0] data);
      void'(mgmt_push(OP_WRITE, target, address, data));
    endtask

    task mgmt_read(int target, logic [11:0] address, output logic [31:0] data);
      int id;
      id = mgmt_push(OP_READ, target, address, '0);
      mgmt_wait(id);
      data = model.finished.exists(id) ? model.finished[id].rdata : '0;
    endtask

    task mgmt_check(int target, logic [11:0] address);
      void'(mgmt_push(OP_READ, target, address, '0));
    endtask

    task ack_sync();
      longint limit;
      limit = cycle + 2000 + 16 * ack_queue.size();
      if (timed_due.size() > 0 && timed_due[timed_due.size() - 1] > cycle) limit += timed_due[timed_due.size() - 1] - cycle;
      while (ack_queue.size() > 0 || timed_due.size() > 0 || (bus.ack_valid && (ack_from_queue || ack_from_timed))) begin
        if (cycle > limit) fail_now("acknowledge stream did not drain");
        step();
      end
      step(16);
    endtask

    function logic [63:0] dest_mask(int count);
      logic [63:0] mask;
      mask = '0;
      for (int d = 0; d < count && d < DESTINATIONS; d++) mask[d] = 1'b1;
      return mask;
    endfunction

    function logic [63:0] random_mask(int count);
      logic [63:0] mask;
      int          dest;
      mask = '0;
      while ($countones(mask) < count) begin
        dest       = random.below(DESTINATIONS);
        mask[dest] = 1'b1;
      end
      return mask;
    endfunction

    task configure_headers(int p);
      mgmt_write(p, REG_SRC_MAC_LO, 32'(random.next()));
      mgmt_write(p, REG_SRC_MAC_HI, 32'(random.below(65536)));
      mgmt_write(p, REG_VLAN,       32'(random.below(128)));
      mgmt_write(p, REG_ETHERTYPE,  32'(random.below(65536)));
    endtask

    task load_entry(int p, int dest);
      mgmt_write(p, REG_MAC_BASE + 12'(2 * dest), 32'(random.next()));
      mgmt_write(p, REG_MAC_BASE + 12'(2 * dest + 1), {8'h00, 8'(random.below(256)), 16'(random.below(65536))});
    endtask

    task start_conn(int p, int dest, logic [15:0] seq);
      mgmt_write(p, REG_CONN_START, {10'h0, 6'(dest), seq});
    endtask

    // TABLE_SHARED writes MAC_LO once and then only MAC_HI of each entry, so
    // that every entry takes its low half from the one staging register.
    task bring_up(logic [PORTS-1:0] ports, logic [63:0] dests, bit headers, int tables, bit random_seq);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (headers) configure_headers(p);
        if (tables == TABLE_SHARED) mgmt_write(p, REG_MAC_BASE, 32'(random.next()));
        for (int d = 0; d < DESTINATIONS; d++) begin
          if (!dests[d]) continue;
          if (tables == TABLE_PAIRS) load_entry(p, d);
          if (tables == TABLE_SHARED)
            mgmt_write(p, REG_MAC_BASE + 12'(2 * d + 1), {8'h00, 8'(random.below(256)), 16'(random.below(65536))});
          start_conn(p, d, random_seq ? 16'(random.below(65536)) : 16'h0000);
        end
        traffic_dests[p] = dests;
      end
      mgmt_sync();
    endtask

    task set_age(logic [PORTS-1:0] ports, int age);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) mgmt_write(p, REG_AGE_LIMIT, 32'(age));
      end
      mgmt_sync();
    endtask

    task set_retx(logic [PORTS-1:0] ports, int limit);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) mgmt_write(p, REG_RETX_LIMIT, 32'(limit));
      end
      mgmt_sync();
    endtask

    task traffic(logic [PORTS-1:0] ports, bit on);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) traffic_on[p] = on;
      end
    endtask

    task wait_fabric_idle(int limit);
      longint deadline;
      bit     busy;
      deadline = cycle + limit;
      do begin
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (fab_hold[p]) continue;
          if (fab_queue[p].item.size() > 0 || bus.fab_valid[p]) busy = 1'b1;
        end
        if (busy) begin
          if (cycle > deadline) fail_now("fabric words not taken");
          step();
        end
      end while (busy);
    endtask

    // Whether a word of a message to dest waits at the fabric port, or the
    // port is still taking one
    function bit fabric_holds(int p, int dest);
      if (model.port[p].in_message && model.port[p].current != null) begin
        if (model.port[p].current.dest == dest) return 1'b1;
      end
      foreach (fab_queue[p].item[i]) begin
        if (fab_queue[p].item[i].sop && int'(fab_queue[p].item[i].data[HDR_DEST_LSB +: 8]) == dest) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Acknowledges the newest complete frame of every connection, so that
    // frames the acknowledge generator skipped are freed too.
    function void ack_everything();
      logic [RECORD_BITS-1:0] record [$];
      mtp_ref_frames          list;
      if (ack_queue.size() > 0 || bus.ack_valid) return;
      for (int p = 0; p < PORTS; p++) begin
        for (int d = 0; d < DESTINATIONS; d++) begin
          list = model.port[p].flight[d];
          if (list.item.size() == 0) continue;
          if (!list.item[list.item.size() - 1].complete) continue;
          if (list.item[list.item.size() - 1].eof_cycle > cycle - ack_delay) continue;
          record.push_back(ack_of(p, d, list.item[list.item.size() - 1].seq));
        end
      end
      while (record.size() > 0) begin
        if (record.size() == 1) begin
          push_beat(record[0], empty_record());
          void'(record.pop_front());
        end else begin
          push_beat(record[0], record[1]);
          void'(record.pop_front());
          void'(record.pop_front());
        end
      end
    endfunction

    // Stops all traffic and waits for every queued message to leave in a frame
    // and for every frame in flight to be acknowledged.
    task drain(int limit = 6000);
      longint deadline;
      bit     busy;
      int     p_busy;
      for (int p = 0; p < PORTS; p++) begin
        traffic_on[p]    = 1'b0;
        mac_ready_pct[p] = 100;
        acker_on[p]      = 1'b1;
        for (int d = 0; d < DESTINATIONS; d++) acker_hold[p][d] = 1'b0;
      end
      wait_fabric_idle(limit);
      deadline = cycle + limit;
      do begin
        busy   = 1'b0;
        p_busy = -1;
        for (int p = 0; p < PORTS; p++) begin
          if (!model.port[p].quiet()) begin
            busy   = 1'b1;
            p_busy = p;
          end
        end
        if (!busy) begin
          ack_everything();
          for (int p = 0; p < PORTS; p++) begin
            if (model.port[p].in_flight() > 0) begin
              busy   = 1'b1;
              p_busy = p;
            end
          end
        end
        if (busy && cycle > deadline) begin
          for (int p = 0; p < PORTS; p++) begin
            for (int d = 0; d < DESTINATIONS; d++) begin
              if (model.port[p].queue[d].item.size() > 0)
                mismatch($sformatf("port %0d destination %0d: %0d messages taken at cycle %0d and later never sent",
                                   p, d, model.port[p].queue[d].item.size(), model.port[p].queue[d].item[0].first_cycle));
              if (model.port[p].flight[d].item.size() > 0)
                mismatch($sformatf("port %0d connection %0d: %0d frames still in flight from seq %0d",
                                   p, d, model.port[p].flight[d].item.size(), model.port[p].flight[d].item[0].seq));
            end
            foreach (model.port[p].owed[i])
              mismatch($sformatf("port %0d connection %0d seq %0d: replay owed since cycle %0d never sent",
                                 p, model.port[p].owed[i].conn, model.port[p].owed[i].seq, model.port[p].owed[i].owed_cycle));
          end
          fail_now($sformatf("drain did not finish (port %0d)", p_busy));
        end
        if (busy) step();
      end while (busy);
      ack_sync();
      mgmt_sync();
    endtask

    task read_all_counters(logic [PORTS-1:0] ports);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int r = 0; r < 6; r++) mgmt_check(p, REG_FRAMES_SENT + 12'(r));
        mgmt_check(p, REG_CONN_ENABLE0);
        mgmt_check(p, REG_CONN_ENABLE1);
      end
      mgmt_check(TOP_TARGET, REG_MGMT_DROPPED);
      mgmt_sync();
    endtask

    task read_conn_states(int p, logic [63:0] conns = '1);
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (conns[d]) mgmt_check(p, REG_STATE_BASE + 12'(d));
      end
      mgmt_sync();
    endtask

    task finish_run();
      int framed;
      set_phase("final");
      mgmt_sync();
      step(COUNTER_WINDOW + 8);
      if (!model.settled()) mismatch("management checks still outstanding at the end of the run");
      for (int p = 0; p < PORTS; p++) model.port[p].judge_closing(cycle, 1'b1);
      for (int p = 0; p < PORTS; p++) begin
        $display("NOTE port %0d: %0d new frames, %0d replays (%0d by timer), %0d messages, %0d padded and %0d full frames",
                 p, model.port[p].new_frames, model.port[p].replay_frames, model.port[p].timer_replays,
                 model.port[p].messages_framed, model.port[p].padded_frames, model.port[p].full_frames);
      end
      framed = 0;
      for (int p = 0; p < PORTS; p++) framed += model.port[p].messages_framed;
      if (traffic_expected && framed < 100) mismatch($sformatf("only %0d messages reached a frame, so the run checked too little", framed));
      if (test_name == "workload") begin
        $display("FIGURE msg_words_per_kcycle %0d", figure_msg);
        $display("FIGURE frame_words_per_kcycle %0d", figure_frame);
        $display("FIGURE acks_per_kcycle %0d", figure_acks);
        $display("FIGURE replay_latency_cycles %0d", figure_latency);
        $display("FIGURE mbist_cycles %0d", figure_mbist);
      end
      $display("NOTE %0d cycles, seed %0d, test %s", cycle, seed, test_name);
      if (mismatches != 0) $display("BENCH FAIL: %0d mismatches", mismatches);
      else $display("BENCH PASS");
      $finish;
    endtask

    task start_measure();
      for (int p = 0; p < PORTS; p++) begin
        measure_fab[p]    = 0;
        measure_mac[p]    = 0;
        measure_stalls[p] = 0;
        stall_note[p]     = "";
      end
      measure_acks = 0;
      measuring    = 1'b1;
    endtask

    // Each port takes one message word a cycle while frames drain at the
    // MAC's full rate, so a port that falls short in a measured window fails.
    // The frame words sent in the window show how much of the MAC's rate the
    // traffic needed, replays included.
    function void check_input_rate(logic [PORTS-1:0] ports, string name);
      int low_port;
      low_port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        $display("NOTE %s: port %0d took %0d message words and sent %0d frame words in 1000 cycles",
                 name, p, measure_fab[p], measure_mac[p]);
        if (low_port < 0 || measure_fab[p] < measure_fab[low_port]) low_port = p;
        if (measure_fab[p] < 1000)
          mismatch($sformatf("%s: port %0d took %0d message words in 1000 cycles, not one a cycle, while it sent %0d frame words (fab_ready low under fab_valid in %0d cycles, the first at%s)",
                             name, p, measure_fab[p], measure_mac[p], measure_stalls[p], stall_note[p]));
      end
      if (low_port >= 0) $display("NOTE %s: lowest port %0d with %0d message words", name, low_port, measure_fab[low_port]);
    endfunction

    function int first_set(logic [63:0] mask, int skip);
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (!mask[d]) continue;
        if (skip == 0) return d;
        skip--;
      end
      return -1;
    endfunction

    function longint lowest(longint values [PORTS]);
      longint result;
      result = values[0];
      for (int p = 1; p < PORTS; p++) begin
        if (values[p] < result) result = values[p];
      end
      return result;
    endfunction

    task wait_new_frames(int p, int count, int limit = 3000);
      longint deadline;
      deadline = cycle + limit;
      while (model.port[p].new_frames < count || model.port[p].in_frame) begin
        if (cycle > deadline) fail_now($sformatf("port %0d sent %0d of %0d frames", p, model.port[p].new_frames, count));
        step();
      end
    endtask

    task wait_replays(int p, int count, int limit = 3000);
      longint deadline;
      deadline = cycle + limit;
      while (model.port[p].replay_frames < count || model.port[p].in_frame) begin
        if (cycle > deadline) fail_now($sformatf("port %0d sent %0d of %0d replays", p, model.port[p].replay_frames, count));
        step();
      end
    endtask

    // Sends one message per call and waits for its frame, so that the frame
    // can be named by the test.
    task single_frame(int p, int dest, int size, output mtp_ref_frame frame);
      int count_before;
      count_before = model.port[p].new_frames;
      push_message(p, dest, size, 1'b0, -1);
      wait_new_frames(p, count_before + 1);
      frame = model.port[p].flight[dest].item[model.port[p].flight[dest].item.size() - 1];
    endtask

    // ------------------------------------------------------------------------
    // MBIST
    // ------------------------------------------------------------------------
    function int macro_bit(string name);
      for (int i = 0; i < 8; i++) if (name == $sformatf("u_qram%0d", i)) return i;
      for (int i = 0; i < 4; i++) if (name == $sformatf("u_ring%0d", i)) return 8 + i;
      if (name == "u_link")  return 12;
      if (name == "u_desc")  return 13;
      if (name == "u_dtab0") return 14;
      if (name == "u_dtab1") return 15;
      return -1;
    endfunction

    task read_stuck_plusargs();
      int    port_number;
      string ram_name;
      bit    has_port;
      bit    has_ram;
      int    bit_number;
      if ($test$plusargs("stuck_all")) begin
        for (int p = 0; p < PORTS; p++) fail_expected[p] = 16'hFFFF;
      end else begin
        has_port = $value$plusargs("stuck_port=%d", port_number);
        has_ram  = $value$plusargs("stuck_ram=%s", ram_name);
        bit_number = has_ram ? macro_bit(ram_name) : -1;
        if (has_ram && bit_number < 0) fail_now($sformatf("unknown +stuck_ram=%s", ram_name));
        for (int p = 0; p < PORTS; p++) begin
          if (has_port && p != port_number) continue;
          if (!has_port && !has_ram) continue;
          fail_expected[p] = has_ram ? 16'(1) << bit_number : 16'hFFFF;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        model.fail_expected[p] = fail_expected[p];
        if (fail_expected[p] != 0) $display("NOTE port %0d: MBIST must report BIST_FAIL %04h", p, fail_expected[p]);
      end
    endtask

    task run_mbist();
      logic [31:0] status;
      logic [31:0] cycles_read;
      longint      start;
      longint      deadline;
      int          target;
      int          conn;

      set_phase("mbist");
      mgmt_write(TOP_TARGET, REG_MBIST_CTRL, 32'h1);
      mgmt_sync();

      set_bist(1'b1);
      step(16);
      for (int p = 0; p < PORTS; p++) begin
        mgmt_check(p, REG_AGE_LIMIT);
        mgmt_check(p, REG_FRAMES_SENT);
        mgmt_check(p, REG_CONN_ENABLE0);
        mgmt_check(p, REG_BIST_FAIL);
      end
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_write(random.below(PORTS), REG_ETHERTYPE, 32'(random.below(65536)));
      mgmt_sync();

      // Connection control is ignored and the MAC table is out of reach
      target = random.below(PORTS);
      conn   = random.below(DESTINATIONS);
      start_conn(target, conn, 16'(random.next()));
      mgmt_write(target, REG_CONN_FLUSH, 32'(conn));
      load_entry(target, conn);
      mgmt_check(target, REG_CONN_ENABLE0 + 12'(conn / 32));
      mgmt_check(target, REG_STATE_BASE + 12'(conn));
      mgmt_sync();

      start = cycle;
      mgmt_write(TOP_TARGET, REG_MBIST_CTRL, 32'h1);
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_write(TOP_TARGET, REG_MBIST_CTRL, 32'h1);
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_sync();

      deadline = cycle + 40000;
      do begin
        step(cycle - start > 9000 ? 96 : 1024);
        mgmt_read(TOP_TARGET, REG_MBIST_STATUS, status);
        if (cycle > deadline) fail_now("MBIST never reported done");
      end while (!status[1]);

      mgmt_read(TOP_TARGET, REG_MBIST_CYCLES, cycles_read);
      figure_mbist = longint'(cycles_read);
      $display("NOTE MBIST done, MBIST_STATUS %08h, MBIST_CYCLES %0d, about %0d cycles seen", status, cycles_read, cycle - start);
      for (int p = 0; p < PORTS; p++) mgmt_check(p, REG_BIST_FAIL);
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_sync();
      set_bist(1'b0);
      step(16);
      mgmt_check(target, REG_CONN_ENABLE0 + 12'(conn / 32));
      mgmt_check(target, REG_STATE_BASE + 12'(conn));
      mgmt_sync();
    endtask

    // ------------------------------------------------------------------------
    // Directed pieces
    // ------------------------------------------------------------------------
    task measure_replay_latency(logic [PORTS-1:0] ports);
      mtp_ref_frame frame [PORTS];
      int           replays [PORTS];
      int           size;
      int           conn;

      set_phase("replay latency");
      set_age(ports, 8);
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          acker_on[p] = 1'b0;
          size = (round == 0) ? 0 : 2;
          conn = (round == 0) ? p % DESTINATIONS : DESTINATIONS - 1 - p % DESTINATIONS;
          single_frame(p, conn, size, frame[p]);
        end
        step(24);
        for (int p = 0; p < PORTS; p += 2) begin
          replays[p]     = model.port[p].replay_frames;
          replays[p + 1] = model.port[p + 1].replay_frames;
          push_beat(ports[p] ? nak_of(p, frame[p].conn, frame[p].seq) : empty_record(),
                    ports[p + 1] ? nak_of(p + 1, frame[p + 1].conn, frame[p + 1].seq) : empty_record());
        end
        ack_sync();
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          wait_replays(p, replays[p] + 1);
          if (model.port[p].last_latency > figure_latency) figure_latency = model.port[p].last_latency;
          $display("NOTE port %0d: replay of connection %0d %0d cycles after its NAK", p, frame[p].conn, model.port[p].last_latency);
          if (model.port[p].last_latency > REPLAY_LIMIT)
            mismatch($sformatf("port %0d connection %0d seq %0d: first replayed word %0d cycles after the NAK on an idle port, more than %0d",
                               p, frame[p].conn, frame[p].seq, model.port[p].last_latency, REPLAY_LIMIT));
          else if (model.port[p].last_latency != replay_stages(p))
            mismatch($sformatf("port %0d connection %0d seq %0d: first replayed word %0d cycles after the NAK on an idle port, the stage table gives %0d",
                               p, frame[p].conn, frame[p].seq, model.port[p].last_latency, replay_stages(p)));
          acker_on[p] = 1'b1;
        end
      end
      drain();
    endtask

    // Keeps the acknowledge stream full of records for one port, so that its
    // eight-entry queue sets the pace.
    task ack_flood(int p, int cycles, bit with_frames);
      longint finish;
      longint window_start;
      logic [RECORD_BITS-1:0] record [2];

      finish       = cycle + cycles;
      window_start = cycle + 64;
      for (int q = 0; q < PORTS; q++) acker_on[q] = 1'b0;
      while (cycle < finish) begin
        if (cycle == window_start) start_measure();
        if (cycle == window_start + 1000) begin
          measuring = 1'b0;
          figure_acks = measure_acks;
        end
        while (ack_queue.size() < 4) begin
          for (int r = 0; r < 2; r++) begin
            if (with_frames && random.chance(3) && random_nak(p, record[r])) continue;
            record[r] = stale_record(p);
          end
          push_beat(record[0], record[1]);
        end
        step();
      end
      ack_sync();
      for (int q = 0; q < PORTS; q++) acker_on[q] = 1'b1;
      $display("NOTE %0d acknowledge records taken in 1000 cycles, all for port %0d", figure_acks, p);
    endtask

    task reset_mid_traffic();
      longint deadline;
      int     id;
      int     cut;
      bit     held [PORTS];

      set_phase("reset in mid-traffic");
      for (int p = 0; p < PORTS; p++) pause_header[p] = 1'b1;
      deadline = cycle + 600;
      while (cycle < deadline) begin
        bit waiting;
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (!fab_hold[p] && (pause_header[p] || fab_queue[p].item.size() > 0)) waiting = 1'b1;
        end
        if (!waiting) break;
        step();
      end
      mgmt_sync();
      id = mgmt_push(OP_WRITE, random.below(PORTS), REG_AGE_LIMIT, 32'(random.between(20, 90)), 1'b1);
      while (!mgmt_hold) step();
      step(random.below(3));

      cut = 0;
      for (int p = 0; p < PORTS; p++) begin
        held[p] = fab_hold[p];
        if (model.port[p].in_frame) cut++;
      end
      $display("NOTE reset cuts %0d frames on mac_, with %0d management requests unanswered", cut, model.pending.size());
      pulse_reset(RESET_MIN);

      for (int p = 0; p < PORTS; p++) begin
        fab_hold[p]     = 1'b0;
        pause_header[p] = 1'b0;
      end
      mgmt_hold = 1'b0;
      push_beat(ack_of(random.below(PORTS), random.below(DESTINATIONS), 16'(random.next())),
                nak_of(random.below(PORTS), random.below(DESTINATIONS), 16'(random.next())));
      mgmt_check(TOP_TARGET, REG_TOP_ID);
      mgmt_check(TOP_TARGET, REG_MGMT_DROPPED);
      for (int p = 0; p < PORTS; p++) begin
        mgmt_check(p, REG_AGE_LIMIT);
        mgmt_check(p, REG_ETHERTYPE);
      end
      wait_fabric_idle(400);
      ack_sync();
      for (int p = 0; p < PORTS; p++) begin
        if (held[p] && model.port[p].word_dropped.value < 2)
          mismatch($sformatf("port %0d: reset did not land inside a three-word message", p));
        if (!held[p]) $display("NOTE port %0d: no message was held open across this reset", p);
      end
      read_all_counters('1);
    endtask

    // A reset of the minimum length, alone or in mid-traffic. When rst_n
    // rises, a message word waits at the outer stream ports 0 and 7, a
    // request for an outer partition at the management port and a beat with
    // a record for each of ports 0 and 7 at the acknowledge port, so that
    // each is taken in the first cycle its port is ready again. After reset
    // every connection is disabled, so the message and the records are
    // counted as dropped.
    task reset_first_access(bit busy, int target, logic [63:0] dests);
      logic [PORTS-1:0] all;
      logic [31:0]      data;
      int               outer [2];
      int               id;
      int               conn;
      longint           rise;
      bit               waiting;

      all      = '1;
      outer[0] = 0;
      outer[1] = PORTS - 1;
      set_phase(busy ? $sformatf("reset in mid-traffic, first access to port %0d", target)
                     : $sformatf("reset alone, first access to port %0d", target));
      if (busy) begin
        bring_up(all, dests, 1'b1, TABLE_NONE, 1'b1);
        for (int p = 0; p < PORTS; p++) begin
          traffic_duty[p]  = 100;
          mac_ready_pct[p] = random.between(70, 100);
        end
        random_nak_pct = 3;
        traffic(all, 1'b1);
        step(random.between(200, 600));
        random_nak_pct = 0;
      end else begin
        drain();
        step(20);
      end
      mgmt_sync();

      bus.rst_n = 1'b0;
      model.reset(cycle);
      for (int k = 0; k < 2; k++) begin
        traffic_on[outer[k]] = 1'b0;
        fab_hold[outer[k]]   = 1'b1;
      end
      step(RESET_MIN);
      bus.rst_n = 1'b1;
      rise      = cycle;

      // Nothing else waits on the four streams
      for (int k = 0; k < 2; k++) begin
        fab_queue[outer[k]].item.delete();
        bus.fab_valid[outer[k]] = 1'b0;
        fab_taken[outer[k]]     = 1'b0;
        fab_hold[outer[k]]      = 1'b0;
        push_message(outer[k], random.below(DESTINATIONS), random.below(3), 1'b0, -1);
      end
      ack_queue.delete();
      timed_due.delete();
      timed_record.delete();
      bus.ack_valid = 1'b0;
      ack_taken     = 1'b0;
      for (int p = 0; p < PORTS; p++) acker_on[p] = 1'b0;
      conn = random.below(DESTINATIONS);
      push_beat(ack_of(outer[0], conn, 16'(random.next())), nak_of(outer[1], conn, 16'(random.next())));
      id = mgmt_push(OP_WRITE, target, REG_ETHERTYPE, 32'(random.below(65536)));
      mgmt_check(target, REG_ETHERTYPE);
      mgmt_check(target, REG_PORT_ID);
      watch_first      = 1'b1;
      first_mgmt_ready = -1;
      first_mgmt_take  = -1;
      first_ack_ready  = -1;
      first_ack_take   = -1;
      for (int p = 0; p < PORTS; p++) begin
        first_fab_ready[p] = -1;
        first_fab_take[p]  = -1;
      end

      do begin
        step();
        waiting = first_mgmt_ready < 0 || first_ack_ready < 0 || first_fab_ready[outer[0]] < 0 || first_fab_ready[outer[1]] < 0;
      end while (waiting && cycle < rise + 4 * READY_AFTER_RESET);
      watch_first = 1'b0;
      for (int k = 0; k < 2; k++) begin
        $display("NOTE port %0d: fab_ready rose in cycle %0d after rst_n, and the waiting word was taken in it: %s",
                 outer[k], first_fab_ready[outer[k]] - rise,
                 first_fab_take[outer[k]] == first_fab_ready[outer[k]] && first_fab_ready[outer[k]] >= 0 ? "yes" : "no");
        if (first_fab_ready[outer[k]] < 0 || first_fab_take[outer[k]] != first_fab_ready[outer[k]])
          mismatch($sformatf("port %0d: the waiting message word was not taken in the first cycle fab_ready rose after reset", outer[k]));
      end
      if (first_mgmt_ready < 0 || first_mgmt_take != first_mgmt_ready)
        mismatch("the waiting management request was not taken in the first cycle mgmt_in_ready rose after reset");
      if (first_ack_ready < 0 || first_ack_take != first_ack_ready)
        mismatch("the waiting acknowledge beat was not taken in the first cycle ack_ready rose after reset");
      $display("NOTE after reset: mgmt_in_ready rose in cycle %0d and ack_ready in cycle %0d after rst_n",
               first_mgmt_ready - rise, first_ack_ready - rise);

      mgmt_wait(id);
      wait_fabric_idle(400);
      ack_sync();
      step(COUNTER_WINDOW + 4);
      for (int k = 0; k < 2; k++) begin
        mgmt_check(outer[k], REG_MSG_DROPPED);
        mgmt_check(outer[k], REG_WORD_DROPPED);
      end
      mgmt_check(outer[0], REG_ACK_STALE);
      mgmt_check(outer[1], REG_NAK_DROPPED);
      mgmt_read(target, REG_ETHERTYPE, data);
      if (!model.finished.exists(id) || data !== {16'h0, model.finished[id].wdata[15:0]})
        mismatch($sformatf("port %0d: ETHERTYPE reads %08h after the write taken in the first cycle after reset", target, data));
      for (int p = 0; p < PORTS; p++) acker_on[p] = 1'b1;
      read_all_counters(all);
    endtask

    // Every port streams a backlog of frames when the pulse arrives, so a word
    // is being taken in the cycle before the partitions clear. Each port must
    // then work exactly as after a full reset.
    task short_reset_in_backlog(logic [PORTS-1:0] ports, logic [63:0] dests);
      int streaming;

      set_phase("one-cycle reset while frames leave");
      set_age(ports, 16);
      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 0;
      traffic(ports, 1'b1);
      step(150);
      traffic(ports, 1'b0);
      wait_fabric_idle(600);

      // Nothing but frame words may cross the pulse
      for (int p = 0; p < PORTS; p++) acker_on[p] = 1'b0;
      mgmt_sync();
      while (bus.ack_valid || ack_queue.size() > 0 || timed_due.size() > 0) step();
      step(40);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      step(6);
      streaming = 0;
      for (int p = 0; p < PORTS; p++) if (ports[p] && bus.mac_valid[p]) streaming++;
      $display("NOTE %0d ports stream frame words into the one-cycle reset", streaming);
      if (streaming == 0) mismatch("no port had a frame leaving when the one-cycle reset came");
      pulse_reset_short();

      for (int p = 0; p < PORTS; p++) acker_on[p] = 1'b1;
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      bring_up(ports, dests, 1'b1, TABLE_NONE, 1'b1);
      set_age(ports, 32);
      traffic(ports, 1'b1);
      step(400);
      drain();
    endtask

    // A flush that lands while a message of its connection is half taken.
    // The rest of that message is dropped, and the connection restarts clean.
    task flush_in_message(int p);
      mtp_ref_frame frame;
      longint       deadline;
      int           dest;

      set_phase($sformatf("flush inside a message, port %0d", p));
      dest = random.below(DESTINATIONS);
      push_message(p, dest, 2, 1'b1, -1);
      deadline = cycle + 200;
      while (!fab_hold[p]) begin
        if (cycle > deadline) fail_now($sformatf("port %0d never took the first word of the held message", p));
        step();
      end
      mgmt_write(p, REG_CONN_FLUSH, 32'(dest));
      mgmt_check(p, REG_CONN_ENABLE0 + 12'(dest / 32));
      mgmt_sync();
      fab_hold[p] = 1'b0;
      wait_fabric_idle(200);
      step(COUNTER_WINDOW + 4);
      mgmt_check(p, REG_MSG_DROPPED);
      mgmt_check(p, REG_WORD_DROPPED);
      mgmt_check(p, REG_STATE_BASE + 12'(dest));
      start_conn(p, dest, model.port[p].next_seq[dest]);
      mgmt_sync();
      single_frame(p, dest, 1, frame);
      drain();
    endtask

    // Sixteen frames in flight on every connection, two connections of each
    // port at a time, so that every window count passes 15 by new frames
    // alone. CONN_STATE and one ACK of the newest frame then check the count.
    // The six connections of a port wrap at DESTINATIONS.
    task window_sixteen();
      logic [PORTS-1:0] all;
      mtp_ref_frame     head [2];
      int               conn [PORTS][2];
      int               count_before [PORTS];
      int               dest;

      set_phase("sixteen frames in flight on every connection");
      all = '1;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 6; k++) begin
          dest = (6 * p + k) % DESTINATIONS;
          if (model.port[p].enabled[dest]) continue;
          mgmt_write(p, REG_MAC_BASE + 12'(2 * dest + 1), {8'h00, 8'(random.below(256)), 16'(random.below(65536))});
          start_conn(p, dest, 16'(random.next()));
        end
      end
      mgmt_sync();
      set_age(all, 2);

      for (int pair = 0; pair < 3; pair++) begin
        for (int p = 0; p < PORTS; p++) begin
          conn[p][0] = (6 * p + 2 * pair) % DESTINATIONS;
          conn[p][1] = (6 * p + 2 * pair + 1) % DESTINATIONS;
          acker_hold[p][conn[p][0]] = 1'b1;
          acker_hold[p][conn[p][1]] = 1'b1;
        end
        for (int round = 0; round < 16; round++) begin
          for (int p = 0; p < PORTS; p++) begin
            count_before[p] = model.port[p].new_frames;
            push_message(p, conn[p][0], 0, 1'b0, -1);
            push_message(p, conn[p][1], 0, 1'b0, -1);
          end
          for (int p = 0; p < PORTS; p++) wait_new_frames(p, count_before[p] + 2);
        end
        for (int p = 0; p < PORTS; p++) begin
          if (model.port[p].flight[conn[p][0]].item.size() != 16 || model.port[p].flight[conn[p][1]].item.size() != 16)
            mismatch($sformatf("port %0d: %0d and %0d frames in flight on connections %0d and %0d, expected 16 each", p,
                               model.port[p].flight[conn[p][0]].item.size(), model.port[p].flight[conn[p][1]].item.size(),
                               conn[p][0], conn[p][1]));
          mgmt_check(p, REG_STATE_BASE + 12'(conn[p][0]));
          mgmt_check(p, REG_STATE_BASE + 12'(conn[p][1]));
        end
        mgmt_sync();
        for (int p = 0; p < PORTS; p++) begin
          head[0] = newest(p, conn[p][0]);
          head[1] = newest(p, conn[p][1]);
          push_beat(head[0] != null ? ack_of(p, conn[p][0], head[0].seq) : empty_record(),
                    head[1] != null ? ack_of(p, conn[p][1], head[1].seq) : empty_record());
          acker_hold[p][conn[p][0]] = 1'b0;
          acker_hold[p][conn[p][1]] = 1'b0;
        end
        ack_sync();
        for (int p = 0; p < PORTS; p++) begin
          if (model.port[p].in_flight() != 0)
            mismatch($sformatf("port %0d: %0d frames still in flight after the ACKs of the newest", p, model.port[p].in_flight()));
        end
      end
      set_age(all, 4);
    endtask

    // ------------------------------------------------------------------------
    // Protocol-model cases
    // ------------------------------------------------------------------------
    function mtp_ref_frame newest(int p, int conn);
      mtp_ref_frames list;
      list = model.port[p].flight[conn];
      if (list.item.size() == 0) return null;
      return list.item[list.item.size() - 1];
    endfunction

    function logic [PORTS-1:0] one_port(int p);
      logic [PORTS-1:0] mask;
      mask    = '0;
      mask[p] = 1'b1;
      return mask;
    endfunction

    task wait_until(longint target);
      while (cycle < target) step();
    endtask

    // Six 80-byte and two 16-byte messages fill 512 bytes, so they close as
    // one 17-word frame once AGE_LIMIT is above their 20 cycles of input.
    task push_full(int p, int dest);
      for (int i = 0; i < 6; i++) push_message(p, dest, 2, 1'b0, -1);
      push_message(p, dest, 0, 1'b0, -1);
      push_message(p, dest, 0, 1'b0, -1);
    endtask

    task full_frame(int p, int dest, output mtp_ref_frame frame);
      int count_before;
      count_before = model.port[p].new_frames;
      push_full(p, dest);
      wait_new_frames(p, count_before + 1);
      frame = newest(p, dest);
    endtask

    // One message to the same destination on every marked port, and wait
    // until each has left as its own frame
    task frame_each(logic [PORTS-1:0] ports, int dest, bit full, output mtp_ref_frame frame [PORTS]);
      int count_before [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        frame[p] = null;
        if (!ports[p]) continue;
        count_before[p] = model.port[p].new_frames;
        if (full) push_full(p, dest);
        else push_message(p, dest, 0, 1'b0, -1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        wait_new_frames(p, count_before[p] + 1);
        frame[p] = newest(p, dest);
      end
    endtask

    task wait_stalled(logic [PORTS-1:0] ports, int length, int limit);
      int     stalled [PORTS];
      bit     waiting;
      longint deadline;
      deadline = cycle + limit;
      for (int p = 0; p < PORTS; p++) stalled[p] = 0;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          if (bus.fab_valid[p] && !bus.fab_ready[p]) stalled[p]++;
          else stalled[p] = 0;
          if (stalled[p] < length) waiting = 1'b1;
        end
        if (waiting && cycle > deadline) fail_now($sformatf("ports %02h never stopped taking messages", ports));
      end while (waiting);
    endtask

    function void expect_state(int p, int conn, logic [31:0] seen, logic [15:0] next, logic [15:0] unacked, string name);
      if (seen !== {next, unacked})
        mismatch($sformatf("%s: port %0d CONN_STATE(%0d) is %08h, expected next_seq %04h and unacked_seq %04h",
                           name, p, conn, seen, next, unacked));
    endfunction

    // B1: a full ring of lost frames. The timer replays the head every
    // RETX_LIMIT cycles on one port, and the other port, with the timer off,
    // stays stalled.
    task case_lost_ring(int timed, int still);
      logic [PORTS-1:0] pair;
      mtp_ref_frame     head;
      mtp_ref_frame     last;
      int               timer_before;
      int               replays_before;
      int               rose;
      longint           deadline;
      longint           gap;
      longint           stall_start;

      set_phase($sformatf("B1 lost frames with a full ring, ports %0d and %0d", timed, still));
      pair = one_port(timed) | one_port(still);
      mgmt_write(timed, REG_RETX_LIMIT, 32'd200);
      mgmt_write(still, REG_RETX_LIMIT, 32'd0);
      set_age(pair, 32);
      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        acker_hold[p][1] = 1'b1;
        acker_hold[p][2] = 1'b1;
        traffic_dests[p] = 64'h6;
        traffic_on[p]    = 1'b1;
      end
      wait_stalled(pair, 64, 3000);

      stall_start    = cycle - 64;
      if (model.port[timed].order.size() == 0) fail_now($sformatf("B1: port %0d stalled with no frame in flight", timed));
      head           = model.port[timed].order[0];
      timer_before   = model.port[timed].timer_replays;
      replays_before = model.port[still].replay_frames;
      deadline       = cycle + 700;
      while (cycle < deadline) begin
        if (bus.fab_ready[still] && replays_before >= 0) begin
          mismatch($sformatf("B1: port %0d took a message with RETX_LIMIT 0 and no acknowledge", still));
          replays_before = -1;
        end
        step();
      end
      traffic(pair, 1'b0);

      if (model.port[timed].timer_replays - timer_before < 3)
        mismatch($sformatf("B1: port %0d replayed %0d frames by timer in 700 stalled cycles with RETX_LIMIT 200, expected 3",
                           timed, model.port[timed].timer_replays - timer_before));
      for (int i = 1; i < head.replay_sof.size(); i++) begin
        if (head.replay_sof[i - 1] < stall_start) continue;
        gap = head.replay_sof[i] - head.replay_sof[i - 1];
        if (gap < 200 - NAK_REACH || gap > 200 + FRAME_WORDS_MAX + NAK_REACH)
          mismatch($sformatf("B1: port %0d head frame seq %0d replayed at cycles %0d and %0d, %0d cycles apart with RETX_LIMIT 200",
                             timed, head.seq, head.replay_sof[i - 1], head.replay_sof[i], gap));
      end
      if (replays_before >= 0 && model.port[still].replay_frames != replays_before)
        mismatch($sformatf("B1: port %0d replayed a frame with RETX_LIMIT 0 and no NAK", still));
      $display("NOTE B1 port %0d: head seq %0d replayed %0d times by timer while stalled", timed, head.seq,
               model.port[timed].timer_replays - timer_before);

      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        head = newest(p, 1);
        last = newest(p, 2);
        push_beat(head != null ? ack_of(p, 1, head.seq) : empty_record(),
                  last != null ? ack_of(p, 2, last.seq) : empty_record());
      end
      rose     = 0;
      deadline = cycle + 200;
      while (cycle < deadline && rose != 2) begin
        step();
        rose = (bus.fab_ready[timed] ? 1 : 0) + (bus.fab_ready[still] ? 1 : 0);
      end
      if (rose != 2)
        mismatch($sformatf("B1: fab_ready of ports %0d and %0d not both high within 200 cycles of the ACKs", timed, still));

      for (int p = 0; p < PORTS; p++) begin
        acker_hold[p][1] = 1'b0;
        acker_hold[p][2] = 1'b0;
      end
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      drain();
    endtask

    // B2: a far end that stops answering holds the ring until its connection
    // is flushed. The flush is released as a timer replay of its frame starts.
    task case_far_end(int p);
      mtp_ref_frame frame;
      logic [31:0]  data;
      int           frames_before;
      int           id;
      longint       deadline;

      set_phase($sformatf("B2 far end out of service, port %0d", p));
      mgmt_write(p, REG_RETX_LIMIT, 32'd200);
      set_age(one_port(p), 32);
      acker_hold[p][1] = 1'b1;
      full_frame(p, 1, frame);

      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;
      traffic_dests[p] = 64'h4;
      traffic_on[p]    = 1'b1;
      wait_stalled(one_port(p), 64, 3000);
      traffic_on[p] = 1'b0;

      id = mgmt_push(OP_WRITE, p, REG_CONN_FLUSH, 32'd1, 1'b1);
      while (!mgmt_hold) step();
      deadline = cycle + 600;
      while (!(model.port[p].in_frame && !model.port[p].frame_new && model.port[p].frame == frame)) begin
        if (cycle > deadline) fail_now($sformatf("B2: port %0d never replayed seq %0d by timer", p, frame.seq));
        step();
      end
      mgmt_hold = 1'b0;
      mgmt_wait(id);
      mgmt_check(p, REG_CONN_ENABLE0);
      mgmt_read(p, REG_STATE_BASE + 12'd1, data);
      expect_state(p, 1, data, model.port[p].next_seq[1], model.port[p].next_seq[1], "B2 after the flush");

      frames_before = model.port[p].new_frames;
      deadline      = cycle + 400;
      while (model.port[p].new_frames == frames_before || !bus.fab_ready[p]) begin
        if (cycle > deadline) begin
          mismatch($sformatf("B2: port %0d did not resume connection 2 within 400 cycles of the flush", p));
          break;
        end
        step();
      end
      for (int i = 0; i < 3; i++) push_message(p, 1, random.below(3), 1'b0, -1);
      step(300);
      mgmt_check(p, REG_MSG_DROPPED);
      mgmt_check(p, REG_REPLAYS);
      mgmt_sync();

      acker_hold[p][1] = 1'b0;
      start_conn(p, 1, model.port[p].next_seq[1]);
      mgmt_sync();
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      drain();
    endtask

    // B5: a flush swept over a replay of a 17-word frame, then a restart at
    // the next_seq that CONN_STATE reads
    task case_restart(int p, int conn);
      mtp_ref_frame frame;
      mtp_ref_frame later;
      logic [31:0]  data;
      logic [15:0]  base;
      int           id;
      int           met;
      longint       nak_cycle;

      set_phase($sformatf("B5 restart after a flush, port %0d connection %0d", p, conn));
      set_age(one_port(p), 32);
      acker_hold[p][conn] = 1'b1;
      met = 0;
      for (int offset = 0; offset <= 24; offset += 4) begin
        full_frame(p, conn, frame);
        base = frame.seq;
        id = mgmt_push(OP_WRITE, p, REG_CONN_FLUSH, 32'(conn), 1'b1);
        while (!mgmt_hold) step();
        nak_cycle = cycle + 2;
        record_at(nak_cycle, nak_of(p, conn, base));
        wait_until(nak_cycle + offset - 1);
        mgmt_hold = 1'b0;
        step();
        if (model.port[p].in_frame && model.port[p].frame == frame) met++;
        mgmt_wait(id);
        step(40);

        mgmt_read(p, REG_STATE_BASE + 12'(conn), data);
        expect_state(p, conn, data, base + 16'd1, base + 16'd1, $sformatf("B5 flush %0d cycles after the NAK", offset));
        start_conn(p, conn, base + 16'd1);
        mgmt_sync();
        single_frame(p, conn, 0, later);
        if (later.seq != base + 16'd1)
          mismatch($sformatf("B5: port %0d first frame after the restart has seq %04h, expected %04h", p, later.seq, base + 16'd1));
        push_beat(ack_of(p, conn, base), nak_of(p, conn, base));
        ack_sync();
        mgmt_check(p, REG_ACK_STALE);
        mgmt_check(p, REG_NAK_DROPPED);
        push_beat(ack_of(p, conn, later.seq), empty_record());
        ack_sync();
      end
      $display("NOTE B5 port %0d: %0d of 7 flush writes were taken while the replay was on mac_data", p, met);
      if (met == 0) mismatch($sformatf("B5: no flush write on port %0d met the replay on mac_data", p));
      acker_hold[p][conn] = 1'b0;
      mgmt_sync();
    endtask

    // A flush while closed frames of the connection wait for the MAC. Those
    // that already have their sequence number still leave, the rest do not.
    task case_flush_waiting(int p, int conn);
      mtp_ref_frame frame;
      logic [31:0]  data;
      int           frames_before;

      set_phase($sformatf("flush with frames waiting for the MAC, port %0d connection %0d", p, conn));
      set_age(one_port(p), 8);
      acker_hold[p][conn] = 1'b1;
      mac_ready_pct[p]    = 0;
      for (int i = 0; i < 4; i++) begin
        push_message(p, conn, 2, 1'b0, -1);
        step(40);
      end
      step(160);
      mgmt_write(p, REG_CONN_FLUSH, 32'(conn));
      mgmt_sync();
      mgmt_read(p, REG_STATE_BASE + 12'(conn), data);
      step(COUNTER_WINDOW + 4);
      frames_before    = model.port[p].new_frames;
      mac_ready_pct[p] = 100;
      step(200);
      $display("NOTE port %0d: %0d frames of connection %0d left after its flush, CONN_STATE %08h",
               p, model.port[p].new_frames - frames_before, conn, data);
      if (model.port[p].flush_seq[conn] != data[31:16])
        mismatch($sformatf("port %0d connection %0d: frames up to seq %04h were numbered before the flush, but only those below %04h left",
                           p, conn, data[31:16] - 16'd1, model.port[p].flush_seq[conn]));
      start_conn(p, conn, data[31:16]);
      mgmt_sync();
      single_frame(p, conn, 0, frame);
      if (frame.seq != data[31:16])
        mismatch($sformatf("port %0d connection %0d: first frame after the restart has seq %04h, CONN_STATE gave %04h",
                           p, conn, frame.seq, data[31:16]));
      push_beat(ack_of(p, conn, frame.seq), empty_record());
      ack_sync();
      acker_hold[p][conn] = 1'b0;
    endtask

    // B8: an ACK swept from 16 cycles before to 16 after the timer is due.
    // The timer is taken as due one NAK latency before its replay's first
    // word, both measured on each port first.
    task case_timer_and_ack();
      logic [PORTS-1:0] all;
      mtp_ref_frame     frame [PORTS];
      longint           latency [PORTS];
      longint           due [PORTS];
      int               offset [PORTS];
      longint           finish;
      int               with_replay;
      int               without_replay;
      string            outcome;

      set_phase("B8 timer and ACK in one cycle");
      all = '1;
      set_retx(all, 200);
      set_age(all, 4);
      for (int p = 0; p < PORTS; p++) acker_hold[p][1] = 1'b1;

      frame_each(all, 1, 1'b0, frame);
      for (int p = 0; p < PORTS; p++) record_at(cycle + 4 + p / 2, nak_of(p, 1, frame[p].seq));
      finish = cycle + 200;
      for (int p = 0; p < PORTS; p++) begin
        while (frame[p].replay_sof.size() == 0) begin
          if (cycle > finish) fail_now($sformatf("B8: port %0d never replayed seq %0d after its NAK", p, frame[p].seq));
          step();
        end
      end
      step(20);
      for (int p = 0; p < PORTS; p++) begin
        latency[p] = frame[p].replay_sof.size() > 0 && frame[p].nak_cycle.size() > 0 ?
                     frame[p].replay_sof[0] - frame[p].nak_cycle[0] : 10;
        push_beat(ack_of(p, 1, frame[p].seq), empty_record());
      end
      ack_sync();

      frame_each(all, 1, 1'b0, frame);
      finish = cycle + 400;
      for (int p = 0; p < PORTS; p++) begin
        while (frame[p].replay_sof.size() == 0) begin
          if (cycle > finish) fail_now($sformatf("B8: port %0d never replayed seq %0d by timer", p, frame[p].seq));
          step();
        end
        due[p] = frame[p].replay_sof[0] - latency[p] - frame[p].sof_cycle;
        push_beat(ack_of(p, 1, frame[p].seq), empty_record());
      end
      ack_sync();
      for (int p = 0; p < PORTS; p++)
        $display("NOTE B8 port %0d: NAK latency %0d, timer due %0d cycles after the frame's first word", p, latency[p], due[p]);

      with_replay    = 0;
      without_replay = 0;
      outcome        = "";
      for (int round = 0; round < 5; round++) begin
        logic [PORTS-1:0] active;
        active = '0;
        for (int p = 0; p < PORTS; p++) begin
          offset[p] = -16 + 8 * round + p;
          active[p] = offset[p] <= 16;
        end
        frame_each(active, 1, 1'b0, frame);
        finish = cycle;
        for (int p = 0; p < PORTS; p++) begin
          if (!active[p]) continue;
          record_at(frame[p].sof_cycle + due[p] + offset[p], ack_of(p, 1, frame[p].seq));
          if (frame[p].sof_cycle + due[p] + offset[p] > finish) finish = frame[p].sof_cycle + due[p] + offset[p];
        end
        wait_until(finish + 60);
        ack_sync();
        for (int p = 0; p < PORTS; p++) begin
          if (!active[p]) continue;
          if (!frame[p].freed)
            mismatch($sformatf("B8: port %0d seq %0d not freed by its ACK", p, frame[p].seq));
          if (frame[p].replay_count > 0) with_replay++;
          else without_replay++;
          outcome = {outcome, $sformatf(" %0d:%0d", frame[p].freed_cycle - frame[p].sof_cycle - due[p], frame[p].replay_count)};
        end
      end
      $display("NOTE B8 ACK offset from the timer : replays of the frame,%s", outcome);
      if (with_replay == 0 || without_replay == 0)
        mismatch($sformatf("B8: the ACK sweep did not cross the timer (%0d offsets with a replay, %0d without)",
                           with_replay, without_replay));

      set_phase("B8 forty frames after the sweep");
      for (int p = 0; p < PORTS; p++) begin
        acker_hold[p][1] = 1'b0;
        traffic_dests[p] = dest_mask(8);
        offset[p]        = model.port[p].new_frames + 40;
      end
      traffic(all, 1'b1);
      finish = cycle + 3000;
      for (int p = 0; p < PORTS; p++) begin
        while (model.port[p].new_frames < offset[p]) begin
          if (cycle > finish) fail_now($sformatf("B8: port %0d sent too few frames after the sweep", p));
          step();
        end
      end
      drain();
    endtask

    // B10: ACK and NAK of one connection in one beat
    task case_record_pairs(int p, int conn);
      mtp_ref_frame frame [4];
      logic [31:0]  data;
      int           replays;

      set_phase($sformatf("B10 back-to-back records, port %0d connection %0d", p, conn));
      acker_hold[p][conn] = 1'b1;
      for (int i = 0; i < 4; i++) single_frame(p, conn, 0, frame[i]);
      push_beat(ack_of(p, conn, frame[1].seq), nak_of(p, conn, frame[1].seq));
      ack_sync();
      replays = model.port[p].replay_frames;
      push_beat(ack_of(p, conn, frame[2].seq), nak_of(p, conn, frame[3].seq));
      ack_sync();
      wait_replays(p, replays + 1);
      step(20);
      mgmt_read(p, REG_STATE_BASE + 12'(conn), data);
      expect_state(p, conn, data, frame[3].seq + 16'd1, frame[3].seq, "B10");
      mgmt_check(p, REG_NAK_DROPPED);
      push_beat(ack_of(p, conn, frame[3].seq), empty_record());
      ack_sync();
      acker_hold[p][conn] = 1'b0;
    endtask

    // Records for an outer and an inner partition share every beat, back to
    // back on one connection of each, so that the two side-edge latencies
    // meet in one stream. Each ACK is followed in the next beat by a NAK of
    // the frame it freed, which only a partition that has applied the ACK
    // drops. Every port retires one record a cycle, so ack_ready never
    // falls and the beats are taken in consecutive cycles.
    task case_relay_pairs(int outer, int inner, int conn);
      mtp_ref_frame           frame [26][PORTS];
      mtp_ref_frame           last;
      logic [PORTS-1:0]       pair;
      logic [RECORD_BITS-1:0] record [2][28];
      logic [31:0]            data;
      int                     port [2];
      int                     replays [2];
      int                     waits;
      longint                 first_beat;
      longint                 span;

      set_phase($sformatf("records for ports %0d and %0d in the same beats, connection %0d", outer, inner, conn));
      port[0] = outer;
      port[1] = inner;
      pair    = one_port(outer) | one_port(inner);
      set_age(pair, 4);
      for (int k = 0; k < 2; k++) acker_hold[port[k]][conn] = 1'b1;
      for (int i = 0; i < 26; i++) frame_each(pair, conn, 1'b0, frame[i]);
      step(40);
      ack_sync();

      // Beat b carries ACK of frame b on even beats and NAK of frame b - 1
      // on odd beats. Then an ACK, the same ACK again, and two NAKs of the
      // next frame.
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < 24; b++) begin
          record[k][b] = b % 2 == 0 ? ack_of(port[k], conn, frame[b][port[k]].seq)
                                    : nak_of(port[k], conn, frame[b - 1][port[k]].seq);
        end
        record[k][24] = ack_of(port[k], conn, frame[23][port[k]].seq);
        record[k][25] = ack_of(port[k], conn, frame[23][port[k]].seq);
        record[k][26] = nak_of(port[k], conn, frame[24][port[k]].seq);
        record[k][27] = nak_of(port[k], conn, frame[24][port[k]].seq);
        replays[k]    = model.port[port[k]].replay_frames;
      end
      waits = ack_waits;
      ack_beat_cycle.delete();
      for (int b = 0; b < 28; b++) begin
        if (b % 4 < 2) push_beat(record[0][b], record[1][b]);
        else push_beat(record[1][b], record[0][b]);
      end
      ack_sync();

      if (ack_beat_cycle.size() < 28) begin
        mismatch($sformatf("relay pairs: %0d of 28 beats seen", ack_beat_cycle.size()));
      end else begin
        first_beat = ack_beat_cycle[ack_beat_cycle.size() - 28];
        span       = ack_beat_cycle[ack_beat_cycle.size() - 1] - first_beat + 1;
        $display("NOTE relay pairs: 28 beats in %0d cycles from cycle %0d, %0d cycles with ack_ready low",
                 span, first_beat, ack_waits - waits);
        if (span != 28 || ack_waits != waits)
          mismatch($sformatf("relay pairs: 28 beats with one record each for ports %0d and %0d took %0d cycles (%0d with ack_ready low), expected one a cycle",
                             outer, inner, span, ack_waits - waits));
      end

      for (int k = 0; k < 2; k++) begin
        wait_replays(port[k], replays[k] + 1, 400);
        if (model.port[port[k]].replay_frames != replays[k] + 1)
          mismatch($sformatf("relay pairs: port %0d sent %0d replays for two NAKs in consecutive beats, expected 1",
                             port[k], model.port[port[k]].replay_frames - replays[k]));
        $display("NOTE relay pairs: port %0d replayed seq %0d %0d cycles after its NAK", port[k],
                 frame[24][port[k]].seq, model.port[port[k]].last_latency);
        if (model.port[port[k]].last_latency != replay_stages(port[k]))
          mismatch($sformatf("relay pairs: port %0d first replayed word %0d cycles after the NAK on an idle port, the stage table gives %0d",
                             port[k], model.port[port[k]].last_latency, replay_stages(port[k])));
      end
      step(COUNTER_WINDOW + 4);
      for (int k = 0; k < 2; k++) begin
        mgmt_check(port[k], REG_ACK_STALE);
        mgmt_check(port[k], REG_NAK_DROPPED);
        mgmt_check(port[k], REG_REPLAYS);
        mgmt_read(port[k], REG_STATE_BASE + 12'(conn), data);
        expect_state(port[k], conn, data, frame[25][port[k]].seq + 16'd1, frame[24][port[k]].seq, "relay pairs");
      end
      mgmt_sync();
      for (int k = 0; k < 2; k++) begin
        last = frame[25][port[k]];
        push_beat(ack_of(port[k], conn, last.seq), empty_record());
      end
      ack_sync();
      for (int k = 0; k < 2; k++) begin
        acker_hold[port[k]][conn] = 1'b0;
        if (model.port[port[k]].flight[conn].item.size() != 0)
          mismatch($sformatf("relay pairs: port %0d has %0d frames of connection %0d in flight after the last ACK",
                             port[k], model.port[port[k]].flight[conn].item.size(), conn));
      end
    endtask

    // B4 and B3: NAKs ahead of and behind the window that share their low
    // sequence bits with the frame in flight
    task case_window_naks(int p, int conn, int other);
      mtp_ref_frame frame;
      mtp_ref_frame last;

      set_phase($sformatf("B4 NAK ahead of the window, port %0d connection %0d", p, conn));
      acker_hold[p][conn] = 1'b1;
      single_frame(p, conn, 0, frame);
      push_beat(nak_of(p, conn, frame.seq + 16'd32), empty_record());
      ack_sync();
      step(30);
      mgmt_check(p, REG_NAK_DROPPED);
      push_beat(ack_of(p, conn, frame.seq), empty_record());
      ack_sync();

      set_phase($sformatf("B3 stale NAK behind the window, port %0d connection %0d", p, conn));
      single_frame(p, conn, 0, frame);
      for (int i = 1; i < 32; i++) single_frame(p, conn, 0, last);
      push_beat(ack_of(p, conn, last.seq), empty_record());
      ack_sync();
      single_frame(p, conn, 0, last);
      if (last.seq != frame.seq + 16'd32)
        mismatch($sformatf("B3: port %0d frame after 32 has seq %04h, expected %04h", p, last.seq, frame.seq + 16'd32));
      push_beat(nak_of(p, conn, frame.seq), empty_record());
      ack_sync();
      step(30);
      mgmt_check(p, REG_NAK_DROPPED);
      push_beat(ack_of(p, conn, last.seq), empty_record());
      ack_sync();
      acker_hold[p][conn] = 1'b0;

      start_conn(p, other, 16'd330);
      mgmt_sync();
      acker_hold[p][other] = 1'b1;
      single_frame(p, other, 0, frame);
      push_beat(ack_of(p, other, 16'd330), empty_record());
      ack_sync();
      single_frame(p, other, 0, last);
      push_beat(nak_of(p, other, 16'd299), empty_record());
      ack_sync();
      step(30);
      mgmt_check(p, REG_NAK_DROPPED);
      push_beat(ack_of(p, other, 16'd331), empty_record());
      ack_sync();
      acker_hold[p][other] = 1'b0;
      mgmt_sync();
    endtask

    // B7: NAK and ACK of one frame in one beat, first while a 17-word frame
    // keeps the port busy, then on an idle port, then in the other order.
    // The busy frame itself is acknowledged while it is still leaving.
    task case_nak_then_ack(int p);
      mtp_ref_frame frame;
      mtp_ref_frame busy;
      logic [31:0]  data;
      longint       deadline;

      set_phase($sformatf("B7 NAK then ACK, port %0d", p));
      set_age(one_port(p), 32);
      acker_hold[p][1] = 1'b1;
      acker_hold[p][2] = 1'b1;
      single_frame(p, 1, 0, frame);
      push_full(p, 2);
      deadline = cycle + 400;
      while (!(model.port[p].in_frame && model.port[p].frame_new && model.port[p].frame != null && model.port[p].frame.conn == 2)) begin
        if (cycle > deadline) fail_now($sformatf("B7: port %0d never started the 17-word frame", p));
        step();
      end
      busy = model.port[p].frame;
      push_beat(nak_of(p, 1, frame.seq), ack_of(p, 1, frame.seq));
      push_beat(ack_of(p, 2, busy.seq), empty_record());
      ack_sync();
      step(40);
      if (frame.replay_count != 0)
        mismatch($sformatf("B7: port %0d replayed seq %0d after its ACK while the port was busy", p, frame.seq));
      mgmt_read(p, REG_STATE_BASE + 12'd2, data);
      expect_state(p, 2, data, busy.seq + 16'd1, busy.seq + 16'd1, "B7 ACK of a frame still leaving");

      single_frame(p, 1, 0, frame);
      step(10);
      push_beat(nak_of(p, 1, frame.seq), ack_of(p, 1, frame.seq));
      ack_sync();
      step(40);
      $display("NOTE B7 port %0d: NAK then ACK on an idle port gave %0d replays", p, frame.replay_count);

      single_frame(p, 1, 0, frame);
      push_beat(ack_of(p, 1, frame.seq), nak_of(p, 1, frame.seq));
      ack_sync();
      step(40);
      mgmt_check(p, REG_NAK_DROPPED);
      mgmt_check(p, REG_ACK_STALE);
      mgmt_sync();
      acker_hold[p][1] = 1'b0;
      acker_hold[p][2] = 1'b0;
    endtask

    // B6: duplicate NAKs. Two in one beat must give one replay. A second NAK
    // swept over the replay is free in its last 12 cycles and is absorbed
    // before them, which only a 17-word frame exposes.
    task case_duplicate_nak();
      logic [PORTS-1:0] all;
      logic [PORTS-1:0] full;
      mtp_ref_frame     frame [PORTS];
      int               offset [PORTS];
      int               replays [PORTS];
      longint           start;
      string            outcome;

      set_phase("B6 duplicate NAK in the pick cycle");
      all = '1;
      set_age(all, 4);
      for (int p = 0; p < PORTS; p++) acker_hold[p][1] = 1'b1;
      frame_each(all, 1, 1'b0, frame);
      start = cycle + 4;
      for (int p = 0; p < PORTS; p++) begin
        replays[p] = model.port[p].replay_frames;
        record_at(start + 2 * p, nak_of(p, 1, frame[p].seq));
        record_at(start + 2 * p, nak_of(p, 1, frame[p].seq));
      end
      for (int p = 0; p < PORTS; p++) wait_replays(p, replays[p] + 1);
      step(40);
      for (int p = 0; p < PORTS; p++) begin
        if (frame[p].replay_sof.size() == 0 || frame[p].nak_cycle.size() == 0) continue;
        if (frame[p].replay_sof[0] - frame[p].nak_cycle[0] > 12)
          mismatch($sformatf("B6: port %0d replay of seq %0d started %0d cycles after its NAK beat, more than 12",
                             p, frame[p].seq, frame[p].replay_sof[0] - frame[p].nak_cycle[0]));
        $display("NOTE B6 port %0d: two NAKs in one beat, %0d replay, first word %0d cycles after the beat",
                 p, frame[p].replay_count, frame[p].replay_sof[0] - frame[p].nak_cycle[0]);
        push_beat(ack_of(p, 1, frame[p].seq), empty_record());
      end
      ack_sync();

      set_phase("B6 second NAK swept over the replay");
      for (int round = 0; round < 2; round++) begin
        full = round == 0 ? '0 : 8'hF0;
        set_age(all, round == 0 ? 4 : 32);
        for (int p = 0; p < PORTS; p++) offset[p] = round == 0 ? 1 + p : (p < 4 ? 9 + p : 6 + 4 * (p - 4));
        frame_each(all & ~full, 1, 1'b0, frame);
        if (full != 0) begin
          mtp_ref_frame long_frame [PORTS];
          frame_each(full, 1, 1'b1, long_frame);
          for (int p = 4; p < PORTS; p++) frame[p] = long_frame[p];
        end
        start = cycle + 4;
        for (int p = 0; p < PORTS; p++) begin
          record_at(start + 3 * p, nak_of(p, 1, frame[p].seq));
          record_at(start + 3 * p + offset[p], nak_of(p, 1, frame[p].seq));
        end
        wait_until(start + 3 * PORTS + 24 + 2 * FRAME_WORDS_MAX + 40);
        ack_sync();
        outcome = "";
        for (int p = 0; p < PORTS; p++) begin
          if (frame[p].nak_cycle.size() >= 2)
            outcome = {outcome, $sformatf(" %0d-word frame, second NAK +%0d: %0d replays;",
                                          frame[p].ring_words, frame[p].nak_cycle[1] - frame[p].nak_cycle[0], frame[p].replay_count)};
          push_beat(ack_of(p, 1, frame[p].seq), empty_record());
        end
        $display("NOTE B6 round %0d:%s", round, outcome);
        ack_sync();
      end
      for (int p = 0; p < PORTS; p++) acker_hold[p][1] = 1'b0;
      set_age(all, 4);
    endtask

    // Fills every port with two-word frames and no acknowledge, then drains
    task fill_and_drain(logic [PORTS-1:0] ports);
      longint deadline;
      bit     waiting;
      string  counts;
      set_age(ports, 2);
      size_weight[0] = 1;
      size_weight[1] = 0;
      size_weight[2] = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        acker_on[p]      = 1'b0;
        traffic_dests[p] = dest_mask(8);
      end
      traffic(ports, 1'b1);
      deadline = cycle + 1500;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p] && model.port[p].in_flight() < DESCRIPTORS && (bus.fab_ready[p] || !bus.fab_valid[p])) waiting = 1'b1;
        end
      end while (waiting && cycle < deadline);
      step(64);
      counts = "";
      for (int p = 0; p < PORTS; p++) if (ports[p]) counts = {counts, $sformatf(" %0d", model.port[p].in_flight())};
      $display("NOTE frames in flight with the ring held, by port:%s", counts);
      traffic(ports, 1'b0);
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      drain();
    endtask

    // B9: ACK of the next frame swept over the replay of a NAKed one
    task case_ack_in_replay();
      logic [PORTS-1:0] all;
      logic [PORTS-1:0] full;
      mtp_ref_frame     first [PORTS];
      mtp_ref_frame     second [PORTS];
      int               offset [PORTS];
      longint           start;
      string            outcome;

      set_phase("B9 ACK during the replay of its frame");
      all = '1;
      for (int round = 0; round < 2; round++) begin
        full = round == 0 ? '0 : 8'hF0;
        set_age(all, round == 0 ? 4 : 32);
        for (int p = 0; p < PORTS; p++) begin
          acker_hold[p][1] = 1'b1;
          offset[p] = round == 0 ? 1 + p : (p < 4 ? 9 + p : 3 + 5 * (p - 4));
        end
        frame_each(all & ~full, 1, 1'b0, first);
        if (full != 0) begin
          mtp_ref_frame long_frame [PORTS];
          frame_each(full, 1, 1'b1, long_frame);
          for (int p = 4; p < PORTS; p++) first[p] = long_frame[p];
        end
        frame_each(all, 1, 1'b0, second);
        start = cycle + 4;
        for (int p = 0; p < PORTS; p++) begin
          record_at(start + 3 * p, nak_of(p, 1, first[p].seq));
          record_at(start + 3 * p + offset[p], ack_of(p, 1, second[p].seq));
        end
        wait_until(start + 3 * PORTS + 24 + 2 * FRAME_WORDS_MAX + 40);
        ack_sync();
        outcome = "";
        for (int p = 0; p < PORTS; p++) begin
          if (first[p].nak_cycle.size() > 0)
            outcome = {outcome, $sformatf(" %0d-word frame, ACK +%0d: %0d replays;", first[p].ring_words,
                                          second[p].freed_cycle - first[p].nak_cycle[0], first[p].replay_count)};
          if (second[p].replay_count != 0)
            mismatch($sformatf("B9: port %0d replayed seq %0d, which no NAK named", p, second[p].seq));
        end
        $display("NOTE B9 round %0d:%s", round, outcome);
        for (int p = 0; p < PORTS; p++) acker_hold[p][1] = 1'b0;
        fill_and_drain(all);
      end
      set_age(all, 4);
    endtask

    // B11: two replays picked behind a new frame leave with no idle cycle
    task case_replay_pair(logic [PORTS-1:0] ports);
      mtp_ref_frame first [PORTS];
      mtp_ref_frame second [PORTS];
      mtp_ref_frame busy [PORTS];
      longint       nak_cycle [PORTS];
      bit           waiting;
      int           checked;
      int           place;
      longint       deadline;
      mtp_ref_port  target;

      set_phase("B11 two replays back to back");
      set_age(ports, 32);
      for (int p = 0; p < PORTS; p++) begin
        busy[p]      = null;
        nak_cycle[p] = -1;
        if (!ports[p]) continue;
        acker_hold[p][1] = 1'b1;
        acker_hold[p][2] = 1'b1;
      end
      frame_each(ports, 1, 1'b0, first);
      frame_each(ports, 1, 1'b0, second);
      for (int p = 0; p < PORTS; p++) if (ports[p]) push_full(p, 2);

      deadline = cycle + 600;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p] || busy[p] != null) continue;
          target = model.port[p];
          if (target.in_frame && target.frame_new && target.frame != null && target.frame.conn == 2) begin
            busy[p] = target.frame;
            record_at(cycle + 1, nak_of(p, 1, first[p].seq));
            record_at(cycle + 1, nak_of(p, 1, second[p].seq));
          end else begin
            waiting = 1'b1;
          end
        end
        if (waiting && cycle > deadline) fail_now("B11: 17-word frames never started");
      end while (waiting);
      step(2 * FRAME_WORDS_MAX + 60);
      ack_sync();

      checked = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        target = model.port[p];
        if (first[p].nak_cycle.size() == 0 || first[p].nak_cycle[0] > busy[p].sof_cycle + 6) begin
          $display("NOTE B11 port %0d: NAKs taken too late in the new frame, not checked", p);
          continue;
        end
        place = -1;
        foreach (target.sent_sof[i]) begin
          if (target.sent_new[i] && target.sent_conn[i] == 2 && target.sent_seq[i] == busy[p].seq) place = i;
        end
        if (place < 0 || place + 2 >= target.sent_sof.size()) begin
          mismatch($sformatf("B11: port %0d did not send the new frame and two replays", p));
          continue;
        end
        for (int i = place + 1; i <= place + 2; i++) begin
          if (target.sent_new[i] || target.sent_conn[i] != 1 ||
              (target.sent_seq[i] != first[p].seq && target.sent_seq[i] != second[p].seq) ||
              target.sent_sof[i] != target.sent_eof[i - 1] + 1)
            mismatch($sformatf("B11: port %0d frame %0d after the new one is %s connection %0d seq %0d at cycle %0d, previous frame ended at %0d",
                               p, i - place, target.sent_new[i] ? "new" : "a replay of", target.sent_conn[i],
                               target.sent_seq[i], target.sent_sof[i], target.sent_eof[i - 1]));
        end
        checked++;
        push_beat(ack_of(p, 1, second[p].seq), ack_of(p, 2, busy[p].seq));
      end
      ack_sync();
      $display("NOTE B11: %0d ports checked for a new frame and two replays with no idle cycle", checked);
      if (checked == 0) mismatch("B11: no port took both NAKs early in its new frame");
      for (int p = 0; p < PORTS; p++) begin
        acker_hold[p][1] = 1'b0;
        acker_hold[p][2] = 1'b0;
      end
      set_age(ports, 4);
    endtask

    // A replay may take REPLAY_LIMIT cycles from its NAK, so one whose NAK is
    // taken at least REPLAY_LIMIT - 1 cycles before the last word of a new
    // frame must follow that frame with no idle cycle. Each port takes its
    // NAK one cycle later into a 17-word frame, from 15 down to 8 cycles
    // before its end, on connections at the top of the range.
    task case_tight_nak(logic [PORTS-1:0] ports);
      mtp_ref_frame first [PORTS];
      mtp_ref_frame busy [PORTS];
      mtp_ref_port  target;
      longint       deadline;
      longint       lead;
      bit           waiting;
      int           place;
      int           checked;
      int           conn;

      set_phase("NAK just in time to follow a new frame");
      conn = WRAP_CONN;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        start_conn(p, conn, 16'(random.next()));
        start_conn(p, conn - 1, 16'(random.next()));
      end
      set_age(ports, 32);
      for (int p = 0; p < PORTS; p++) begin
        busy[p] = null;
        if (!ports[p]) continue;
        acker_hold[p][conn]     = 1'b1;
        acker_hold[p][conn - 1] = 1'b1;
      end
      frame_each(ports, conn, 1'b0, first);
      for (int p = 0; p < PORTS; p++) if (ports[p]) push_full(p, conn - 1);

      deadline = cycle + 600;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p] || busy[p] != null) continue;
          target = model.port[p];
          if (target.in_frame && target.frame_new && target.frame != null && target.frame.conn == conn - 1) begin
            busy[p] = target.frame;
            record_at(target.sof_cycle + p, nak_of(p, conn, first[p].seq));
          end else begin
            waiting = 1'b1;
          end
        end
        if (waiting && cycle > deadline) fail_now("tight NAK: 17-word frames never started");
      end while (waiting);
      step(2 * FRAME_WORDS_MAX + 60);
      ack_sync();

      checked = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        target = model.port[p];
        if (first[p].nak_cycle.size() == 0) continue;
        lead  = busy[p].eof_cycle - first[p].nak_cycle[0];
        place = -1;
        foreach (target.sent_sof[i]) begin
          if (target.sent_new[i] && target.sent_conn[i] == conn - 1 && target.sent_seq[i] == busy[p].seq) place = i;
        end
        $display("NOTE port %0d: NAK %0d cycles before the last word of the new frame, replay at cycle %0d after its end at %0d",
                 p, lead, first[p].replay_sof.size() > 0 ? first[p].replay_sof[0] : -1, busy[p].eof_cycle);
        if (lead < REPLAY_LIMIT - 1 || place < 0) continue;
        checked++;
        if (place + 1 >= target.sent_sof.size() || target.sent_new[place + 1] || target.sent_conn[place + 1] != conn ||
            target.sent_seq[place + 1] != first[p].seq || target.sent_sof[place + 1] != target.sent_eof[place] + 1)
          mismatch($sformatf("port %0d: NAK of seq %0d taken %0d cycles before the last word of the new frame, but its replay did not follow that frame without an idle cycle",
                             p, first[p].seq, lead));
      end
      if (checked == 0) mismatch("tight NAK: no NAK was taken early enough to be checked");
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_beat(ack_of(p, conn, first[p].seq), ack_of(p, conn - 1, busy[p].seq));
      end
      ack_sync();
      for (int p = 0; p < PORTS; p++) begin
        acker_hold[p][conn]     = 1'b0;
        acker_hold[p][conn - 1] = 1'b0;
      end
      set_age(ports, 4);
    endtask

    // A NAK of one frame on an idle port, once for every tag, on a connection
    // at the top of the range. Every replay must keep to the stage table,
    // since a tag that misses the early descriptor read still meets the
    // looser bound of the interface.
    task case_nak_every_tag(logic [PORTS-1:0] ports);
      mtp_ref_frame frame [PORTS];
      int           replays [PORTS];
      longint       worst [PORTS];

      set_phase("replay latency on every tag");
      for (int p = 0; p < PORTS; p++) begin
        worst[p] = 0;
        if (ports[p]) acker_hold[p][WRAP_CONN] = 1'b1;
      end
      set_age(ports, 2);
      for (int round = 0; round < DESCRIPTORS; round++) begin
        frame_each(ports, WRAP_CONN, 1'b0, frame);
        step(24);
        for (int p = 0; p < PORTS; p++) begin
          replays[p] = model.port[p].replay_frames;
          if (ports[p]) record_at(cycle + 2 + p / 2, nak_of(p, WRAP_CONN, frame[p].seq));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          wait_replays(p, replays[p] + 1, 400);
          if (model.port[p].last_latency > worst[p]) worst[p] = model.port[p].last_latency;
          if (model.port[p].last_latency > replay_stages(p))
            mismatch($sformatf("port %0d connection %0d seq %0d: first replayed word %0d cycles after the NAK on an idle port, the stage table gives %0d",
                               p, WRAP_CONN, frame[p].seq, model.port[p].last_latency, replay_stages(p)));
          push_beat(ack_of(p, WRAP_CONN, frame[p].seq), empty_record());
        end
        ack_sync();
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        acker_hold[p][WRAP_CONN] = 1'b0;
        $display("NOTE port %0d: longest replay latency over every tag %0d cycles", p, worst[p]);
      end
      set_age(ports, 4);
    endtask

    // Records one cycle apart on one connection, where the second is an ACK or
    // NAK 17 past the first and so outside the window, which an offset
    // compare on its low four bits would miss. Then ACKs that leave newer
    // frames in flight, swept over all 32 tags, each followed by NAKs of the
    // frames left.
    task case_ack_reach(logic [PORTS-1:0] ports);
      mtp_ref_frame frame [5][PORTS];
      mtp_ref_frame newer [3][PORTS];
      int           replays [PORTS];
      int           conn;

      set_phase("second record of a pair 17 past the first");
      conn = 3;
      for (int p = 0; p < PORTS; p++) if (ports[p]) acker_hold[p][conn] = 1'b1;
      set_age(ports, 4);
      for (int i = 0; i < 5; i++) frame_each(ports, conn, 1'b0, frame[i]);
      step(30);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_beat(ack_of(p, conn, frame[0][p].seq), ack_of(p, conn, frame[0][p].seq + 16'd17));
        push_beat(ack_of(p, conn, frame[1][p].seq), nak_of(p, conn, frame[1][p].seq + 16'd17));
      end
      ack_sync();
      step(30);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        mgmt_check(p, REG_STATE_BASE + 12'(conn));
        mgmt_check(p, REG_ACK_STALE);
        mgmt_check(p, REG_NAK_DROPPED);
        push_beat(ack_of(p, conn, frame[4][p].seq), empty_record());
      end
      mgmt_sync();
      ack_sync();

      set_phase("ACK with newer frames in flight, over every tag");
      for (int round = 0; round < DESCRIPTORS; round++) begin
        for (int i = 0; i < 3; i++) frame_each(ports, conn, 1'b0, newer[i]);
        step(20);
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          replays[p] = model.port[p].replay_frames;
          push_beat(ack_of(p, conn, newer[0][p].seq), nak_of(p, conn, newer[1][p].seq));
          push_beat(nak_of(p, conn, newer[2][p].seq), empty_record());
        end
        ack_sync();
        for (int p = 0; p < PORTS; p++) if (ports[p]) wait_replays(p, replays[p] + 2, 400);
        for (int p = 0; p < PORTS; p++) if (ports[p]) push_beat(ack_of(p, conn, newer[2][p].seq), empty_record());
        ack_sync();
      end
      for (int p = 0; p < PORTS; p++) if (ports[p]) acker_hold[p][conn] = 1'b0;
      mgmt_sync();
    endtask

    // Twenty frames in flight on one connection of every port, so that its
    // window count passes 16 by new frames alone
    task case_deep_window(logic [PORTS-1:0] ports);
      mtp_ref_frame frame [PORTS];
      mtp_ref_frame first [PORTS];

      set_phase("twenty frames in flight on one connection");
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        load_entry(p, DEEP_CONN);
        start_conn(p, DEEP_CONN, 16'(random.next()));
        acker_hold[p][DEEP_CONN] = 1'b1;
      end
      mgmt_sync();
      set_age(ports, 2);
      frame_each(ports, DEEP_CONN, 1'b0, first);
      for (int i = 1; i < 20; i++) frame_each(ports, DEEP_CONN, 1'b0, frame);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (frame[p].seq != first[p].seq + 16'd19)
          mismatch($sformatf("port %0d: twentieth frame on connection %0d has seq %04h, expected %04h", p, DEEP_CONN,
                             frame[p].seq, first[p].seq + 16'd19));
        mgmt_check(p, REG_STATE_BASE + 12'(DEEP_CONN));
      end
      mgmt_sync();
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_beat(ack_of(p, DEEP_CONN, frame[p].seq), empty_record());
        acker_hold[p][DEEP_CONN] = 1'b0;
      end
      ack_sync();
      set_age(ports, 4);
    endtask

    // ------------------------------------------------------------------------
    // Storage-pressure order
    // ------------------------------------------------------------------------
    // Queues exactly this many granules for one destination, largest
    // messages first
    function void push_granules(int p, int dest, int granules);
      while (granules >= 5) begin
        push_message(p, dest, 2, 1'b0, -1);
        granules -= 5;
      end
      if (granules >= 3) begin
        push_message(p, dest, 1, 1'b0, -1);
        granules -= 3;
      end
      repeat (granules) push_message(p, dest, 0, 1'b0, -1);
    endfunction

    // Each round opens a 25-granule frame on the target, 24 granules on the
    // destination below it and 21 on seventeen others, 115 blocks in all.
    // The last filler takes the queue past the pressure threshold, and only
    // the target may close. Targets 1 to 31 put the largest frame on every
    // side of every compare in the largest-frame search, and the runner-up
    // one granule behind it catches a compare that loses the low bit.
    task case_pressure_order(logic [PORTS-1:0] ports);
      int     fillers [$];
      int     frames_before [PORTS];
      int     runner;
      int     dest;
      int     wrong;
      longint deadline;
      bit     waiting;

      set_phase("storage pressure closes the largest open frame");
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      wrong = 0;
      for (int target = 1; target < DESTINATIONS; target++) begin
        set_age(ports, 65535);
        runner = target - 1;
        fillers.delete();
        while (fillers.size() < 17) begin
          dest = random.below(DESTINATIONS);
          if (dest == target || dest == runner || dest inside {fillers}) continue;
          fillers.push_back(dest);
        end
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          frames_before[p] = model.port[p].new_frames;
          push_granules(p, target, 25);
          push_granules(p, runner, 24);
          foreach (fillers[i]) push_granules(p, fillers[i], 21);
        end
        wait_fabric_idle(2000);

        deadline = cycle + 400;
        do begin
          step();
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if (ports[p] && (model.port[p].new_frames == frames_before[p] || model.port[p].in_frame)) waiting = 1'b1;
          end
        end while (waiting && cycle < deadline);
        step(40);

        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          if (model.port[p].new_frames != frames_before[p] + 1 || model.port[p].sent_conn[$] != target ||
              !model.port[p].sent_new[$]) begin
            mismatch($sformatf("port %0d: %0d new frames under storage pressure, the last on connection %0d, expected one on connection %0d with the most granules (25, next 24 on %0d)",
                               p, model.port[p].new_frames - frames_before[p],
                               model.port[p].sent_conn.size() > 0 ? model.port[p].sent_conn[$] : -1, target, runner));
            wrong++;
          end
        end
        set_age(ports, 2);
        drain();
        if (wrong > 4) break;
      end
      set_age(ports, 32);
    endtask

    // ------------------------------------------------------------------------
    // Link write bursts
    // ------------------------------------------------------------------------
    // Link reads have priority over the buffered link writes, and the frame
    // builder reads discarded frames at one word a cycle whatever the MAC
    // does. Each round fills all 32 descriptors with unacknowledged frames,
    // queues seven 29-granule frames on one connection behind them and
    // leaves every other destination with a full tail block. The flush of
    // that connection then starts the discard reads, and one 16-byte message
    // to each of the 31 other destinations makes a link write in every cycle
    // while they last. The burst moves against the flush by a cycle a round.
    task case_link_burst(logic [PORTS-1:0] ports, int rounds);
      logic [31:0] data;
      int          flushed;
      longint      deadline;
      bit          waiting;

      set_phase("link write bursts over discarded frames");
      for (int round = 0; round < rounds; round++) begin
        flushed = (5 + 7 * round) % DESTINATIONS;
        set_age(ports, 2);
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          acker_on[p]      = 1'b0;
          mac_ready_pct[p] = 100;
        end
        deadline = cycle + 2000;
        do begin
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if (!ports[p] || model.port[p].in_flight() >= DESCRIPTORS) continue;
            waiting = 1'b1;
            if (fab_queue[p].item.size() > 0 || model.port[p].queued_messages() > 0) continue;
            for (int i = model.port[p].in_flight(); i < DESCRIPTORS && i < model.port[p].in_flight() + DESTINATIONS - 1; i++)
              push_message(p, (flushed + 1 + i % (DESTINATIONS - 1)) % DESTINATIONS, 0, 1'b0, -1);
          end
          if (waiting && cycle > deadline) fail_now("link burst: descriptors never filled");
          step();
        end while (waiting);

        set_age(ports, 65535);
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          for (int k = 0; k < 7; k++) push_granules(p, flushed, 29);
          push_message(p, flushed, 2, 1'b0, -1);
          for (int m = 0; m < 4; m++) begin
            for (int d = 1; d < DESTINATIONS; d++) push_message(p, (flushed + d) % DESTINATIONS, 0, 1'b0, -1);
          end
        end
        wait_fabric_idle(1000);
        step(8);

        for (int p = 0; p < PORTS; p++) if (ports[p]) mgmt_write(p, REG_CONN_FLUSH, 32'(flushed));
        step(round % 32);
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          for (int d = 1; d < DESTINATIONS; d++) push_message(p, (flushed + d) % DESTINATIONS, 0, 1'b0, -1);
        end
        mgmt_sync();
        wait_fabric_idle(1000);
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p]) continue;
          mgmt_read(p, REG_STATE_BASE + 12'(flushed), data);
          start_conn(p, flushed, data[31:16]);
        end
        mgmt_sync();
        set_age(ports, 2);
        drain();
      end
      set_age(ports, 32);
    endtask

    // One link burst over discarded frames, as in case_link_burst, while the
    // frame builder's link reads keep the buffer full. The frames of the
    // first destinations of the burst are then filled and sent, so their
    // blocks return to the free map, and the last destinations keep their
    // frames open, with links written late in the burst and not yet read. A
    // backlog of full frames then takes nearly every free block, so that
    // the blocks freed after the burst are linked again before the frames
    // are read and checked against the model. Destinations 1 to filled are
    // sent and the others stay open.
    task case_link_reuse(logic [PORTS-1:0] ports, int filled);
      localparam int FLUSHED = 0;
      logic [31:0] data;
      longint      deadline;
      bit          waiting;

      set_phase("blocks linked again while late links wait in the buffer");
      set_age(ports, 2);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        acker_on[p]      = 1'b0;
        mac_ready_pct[p] = 100;
      end
      deadline = cycle + 2000;
      do begin
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p] || model.port[p].in_flight() >= DESCRIPTORS) continue;
          waiting = 1'b1;
          if (fab_queue[p].item.size() > 0 || model.port[p].queued_messages() > 0) continue;
          for (int i = model.port[p].in_flight(); i < DESCRIPTORS && i < model.port[p].in_flight() + DESTINATIONS - 1; i++)
            push_message(p, 1 + i % (DESTINATIONS - 1), 0, 1'b0, -1);
        end
        if (waiting && cycle > deadline) fail_now("link reuse: descriptors never filled");
        step();
      end while (waiting);

      set_age(ports, 65535);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int k = 0; k < 7; k++) push_granules(p, FLUSHED, 29);
        push_message(p, FLUSHED, 2, 1'b0, -1);
        for (int m = 0; m < GRANULES_PER_BLOCK; m++) begin
          for (int d = 1; d < DESTINATIONS; d++) push_message(p, d, 0, 1'b0, -1);
        end
      end
      wait_fabric_idle(1000);
      step(8);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mgmt_write(p, REG_CONN_FLUSH, 32'(FLUSHED));
      step(4);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int d = 1; d < DESTINATIONS; d++) push_message(p, d, 0, 1'b0, -1);
      end
      mgmt_sync();
      wait_fabric_idle(1000);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        mgmt_read(p, REG_STATE_BASE + 12'(FLUSHED), data);
        start_conn(p, FLUSHED, data[31:16]);
        acker_on[p] = 1'b1;
      end
      mgmt_sync();

      // First destinations filled and sent
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int d = 1; d <= filled; d++) push_granules(p, d, FRAME_GRANULES - 1 - GRANULES_PER_BLOCK);
      end
      wait_fabric_idle(2000);
      step(200);

      // Backlog of full frames
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        mac_ready_pct[p] = 0;
        for (int d = 1; d <= 11; d++) push_granules(p, d, FRAME_GRANULES);
      end
      wait_fabric_idle(2000);
      step(100);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      step(400);
      set_age(ports, 2);
      drain();
      set_age(ports, 32);
    endtask

    // Round-robin 16-byte loads over all destinations on every port, behind
    // a backlog of 80-byte messages that streams out, so that link writes
    // come in bursts of one a cycle while the frame builder reads
    task round_robin_all(logic [PORTS-1:0] ports);
      set_phase("round robin on every port");
      size_weight[0] = 0;
      size_weight[1] = 1;
      size_weight[2] = 3;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        traffic_dests[p] = dest_mask(DESTINATIONS);
        mac_ready_pct[p] = 0;
      end
      traffic(ports, 1'b1);
      step(300);
      size_weight[0] = 1;
      size_weight[1] = 0;
      size_weight[2] = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        round_robin[p]   = 1'b1;
        mac_ready_pct[p] = 100;
      end
      step(100);
      start_measure();
      step(1000);
      measuring = 1'b0;
      check_input_rate(ports, "round robin on every port");
      for (int p = 0; p < PORTS; p++) round_robin[p] = 1'b0;
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      drain();
    endtask

    // ------------------------------------------------------------------------
    // Back-pressure at the partition input
    // ------------------------------------------------------------------------
    // With acknowledges held, fifteen 17-word frames of one connection fill
    // the ring to one word short of the next frame. Single-word messages to
    // a second connection then fill all 128 queue blocks as sixteen waiting
    // 512-byte frames, and the port stops taking words. The cycle in which
    // the ingress first stalls is not seen at the pins, so the two words
    // that follow it cannot be counted there. The words taken are held
    // between the queue's capacity and that capacity plus the stage register
    // and the two skid entries, and the model checks each of them for loss,
    // duplication and order once the frames leave.
    task skid_fill(logic [PORTS-1:0] ports, int ring_conn, int queue_conn);
      localparam int STORED = BLOCKS * GRANULES_PER_BLOCK;
      localparam int SKID   = 2;
      int     frames_before [PORTS];
      longint taken [PORTS];
      longint deadline;
      bit     waiting;

      set_phase($sformatf("skid buffer filled by a full queue, connections %0d and %0d", ring_conn, queue_conn));
      set_age(ports, 65535);
      set_retx(ports, 0);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        acker_on[p]      = 1'b0;
        mac_ready_pct[p] = 100;
        traffic_duty[p]  = 100;
        frames_before[p] = model.port[p].new_frames;
        for (int i = 0; i < 15 * FRAME_GRANULES; i++) push_message(p, ring_conn, 0, 1'b0, -1);
      end
      deadline = cycle + 2000;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p] && (model.port[p].new_frames < frames_before[p] + 15 || model.port[p].in_frame)) waiting = 1'b1;
        end
        if (waiting && cycle > deadline) fail_now("skid fill: the ring did not take fifteen full frames");
      end while (waiting);

      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int i = 0; i < STORED + 64; i++) push_message(p, queue_conn, 0, 1'b0, -1);
      end
      start_measure();
      wait_stalled(ports, 64, 2000);
      measuring = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        taken[p] = measure_fab[p];
        $display("NOTE port %0d: %0d single-word messages taken before fab_ready stayed low, %0d past the queue's %0d granules",
                 p, taken[p], taken[p] - STORED, STORED);
        if (taken[p] - STORED > figure_skid) figure_skid = taken[p] - STORED;
        if (taken[p] < STORED || taken[p] > STORED + 1 + SKID)
          mismatch($sformatf("port %0d took %0d single-word messages with the ring full, expected at least the %0d the queue holds and at most %0d more for the stage register and the skid buffer",
                             p, taken[p], STORED, 1 + SKID));
      end
      step(200);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && bus.fab_ready[p]) mismatch($sformatf("port %0d: fab_ready rose again with the ring and the queue full", p));
      end

      set_age(ports, 16);
      drain();
      set_retx(ports, 32'h10000);
      set_age(ports, 32);
    endtask

    // ------------------------------------------------------------------------
    // Full closed-frame queue
    // ------------------------------------------------------------------------
    // With mac_ready low, age closes at AGE_LIMIT 2 fill the 16 closed-frame
    // slots of the port and the frame builder ahead of them. Twelve
    // destinations take one message each, too few to fill them, and then one
    // destination takes a message every 40 cycles. Once nothing more can
    // close, its frame is the only one due, and it stays open taking the
    // rest. AGE_LIMIT then goes to 500, which leaves that frame due.
    task fill_closed(logic [PORTS-1:0] ports, int early [$], int due_dest);
      set_age(ports, 2);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        mac_ready_pct[p] = 0;
        traffic_duty[p]  = 100;
      end
      foreach (early[i]) begin
        for (int p = 0; p < PORTS; p++) if (ports[p]) push_message(p, early[i], 0, 1'b0, -1);
        step(4);
      end
      for (int i = 0; i < 20; i++) begin
        for (int p = 0; p < PORTS; p++) if (ports[p]) push_message(p, due_dest, 0, 1'b0, -1);
        step(40);
      end
      step(60);
      set_age(ports, 500);
    endtask

    // 80-byte messages fill the due frame, which closes into the last free
    // slot. The next frame of that destination starts with the rest of them
    // and must not close for 500 cycles. A one-word message waits for a free
    // slot, so the next one stops the input, and the header behind it, which
    // opens a frame of its own, waits about 300 cycles in the skid buffer.
    // That frame is due 500 cycles after its header was taken at the pins,
    // whatever the wait, so messages sent to its destination from then on
    // must start a new frame within the age bound.
    task case_closed_full_skid(logic [PORTS-1:0] ports, int early [$], int due_dest, int stall_dest,
                               int late_dest, int spare_dest);
      longint taken;
      longint start;

      set_phase("header in the skid buffer behind a full closed-frame queue");
      fill_closed(ports, early, due_dest);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int i = 0; i < 7; i++) push_message(p, due_dest, 2, 1'b0, -1);
        push_message(p, stall_dest, 0, 1'b0, -1);
        push_message(p, late_dest, 0, 1'b0, -1);
        push_message(p, spare_dest, 0, 1'b0, -1);
      end
      step(340);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      wait_fabric_idle(600);

      taken = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (model.port[p].queue[late_dest].item.size() == 0) begin
          mismatch($sformatf("port %0d: frame of destination %0d left before its AGE_LIMIT of 500", p, late_dest));
          continue;
        end
        if (model.port[p].queue[late_dest].item[0].first_cycle > taken) taken = model.port[p].queue[late_dest].item[0].first_cycle;
      end
      start = taken + 480;
      wait_until(start);
      while (cycle < start + 360) begin
        for (int p = 0; p < PORTS; p++) if (ports[p]) push_message(p, late_dest, 0, 1'b0, -1);
        step(10);
      end
      step(100);
      set_age(ports, 2);
      drain();
    endtask

    // 16-byte messages fill the due frame, which closes into the last free
    // slot. The rest start its next frame, and the first of them must wait
    // for a free slot, since a one-word message may close its frame. Behind
    // them a 16-byte message fills a 31-granule frame of another destination,
    // which must wait too, or a closed frame is lost.
    task case_closed_full_fill(logic [PORTS-1:0] ports, int early [$], int due_dest, int fill_dest);
      set_phase("fill closes behind a full closed-frame queue");
      fill_closed(ports, early, due_dest);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_granules(p, fill_dest, FRAME_GRANULES - 1);
        for (int i = 0; i < FRAME_GRANULES; i++) push_message(p, due_dest, 0, 1'b0, -1);
        push_message(p, fill_dest, 0, 1'b0, -1);
      end
      step(160);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      wait_fabric_idle(600);
      step(200);
      set_age(ports, 2);
      drain();
    endtask

    // With mac_ready low, twenty one-granule frames close on age. Six go to
    // the frame builder, whose reads free their blocks, one to its offer
    // register and thirteen to the closed-frame queue, one block each.
    // Fourteen open frames of 29 and 30 granules then hold 112 blocks, and
    // two are free. A 48-byte message that does not fit the 30-granule frame
    // of the second destination takes the last block but one, and the close
    // of that frame and the fill of the next destination behind it take the
    // queue to 15 entries before the block count sees them. The pressure
    // close of the first destination, chosen in that cycle, is held, since
    // a pressure close takes an entry only while fewer than 15 wait, and
    // those two frames end the pressure meanwhile. A 16-byte message then
    // joins its frame, and once frames leave that frame must stay open,
    // since it is not due, is short of 512 bytes and no pressure is left.
    // The close audit judges every frame of the case.
    // The counts follow the depth of the frame builder. At another depth the
    // case still passes, but no held close outlasts the pressure. Note that a
    // 21st one-block frame does not raise the queue to 16 entries. It leaves
    // one free block, which the 48-byte message takes, so the close of the
    // second destination waits for frames to leave and the pressure close
    // goes ahead at 14 entries.
    task case_pressure_hold(logic [PORTS-1:0] ports);
      localparam int ONE_BLOCK_FRAMES = 20;
      localparam int HELD_DEST        = 1;
      localparam int OVER_DEST        = 2;
      localparam int FILL_DEST        = 3;
      localparam int LAST_DEST        = 14;

      set_phase("pressure close held behind a full closed-frame queue");
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        model.port[p].audit_start();
        mac_ready_pct[p] = 0;
        traffic_duty[p]  = 100;
      end

      // One-block frames closed on age
      set_age(ports, 2);
      for (int i = 0; i < ONE_BLOCK_FRAMES; i++) begin
        for (int p = 0; p < PORTS; p++) if (ports[p]) push_message(p, HELD_DEST + i % LAST_DEST, 0, 1'b0, -1);
        step(4);
      end
      step(150);

      // Open frames two blocks short of pressure
      set_age(ports, 65535);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_granules(p, HELD_DEST, 30);
        push_granules(p, OVER_DEST, 30);
        for (int d = FILL_DEST; d <= LAST_DEST; d++) push_granules(p, d, 29);
      end
      wait_fabric_idle(2000);
      step(20);

      // Pressure for one cycle
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        push_message(p, OVER_DEST, 1, 1'b0, -1);
        push_message(p, FILL_DEST, 1, 1'b0, -1);
      end
      step(100);
      for (int p = 0; p < PORTS; p++) if (ports[p]) push_message(p, HELD_DEST, 0, 1'b0, -1);
      step(100);

      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      step(300);
      set_age(ports, 2);
      drain();
      for (int p = 0; p < PORTS; p++) if (ports[p]) model.port[p].audit_closing();
      set_age(ports, 32);
    endtask

    // ------------------------------------------------------------------------
    // Restart cases
    // ------------------------------------------------------------------------
    // Connections 0 to last_dest started, age limit and timer at 0, and the
    // dropped count and the connection's next_seq read before the case
    task prepare_restart(int p, int last_dest, int conn, output logic [31:0] dropped_before,
                         output logic [15:0] next_before);
      drain();
      for (int d = 0; d <= last_dest; d++) begin
        if (model.port[p].enabled[d]) continue;
        load_entry(p, d);
        start_conn(p, d, 16'(random.next()));
      end
      mgmt_sync();
      set_age(one_port(p), 0);
      set_retx(one_port(p), 0);
      step(COUNTER_WINDOW + 4);
      mgmt_read(p, REG_MSG_DROPPED, dropped_before);
      watch.delete();
      next_before = model.port[p].next_seq[conn];
    endtask

    // Cycles from the last word of a request to its answer, on an idle
    // stream
    task access_at_rest(int target, logic [7:0] opcode, logic [11:0] address, output longint took);
      int id;
      mgmt_sync();
      id = mgmt_push(opcode, target, address, '0);
      mgmt_wait(id);
      took = model.finished.exists(id) ? model.finished[id].answer_cycle - model.finished[id].last_cycle : -1;
    endtask

    // Longest time from the last word of a request to port p to its answer.
    // A write to port 2 at rest spends at least one of its 16 cycles at the
    // partition pins, so its time plus 15 covers the top's own cycles and
    // the slowest answer of the partition. The relay adds its cycles at the
    // outer ports.
    task access_limit(int p, output longint limit);
      longint rest;
      access_at_rest(2, OP_WRITE, REG_PORT_ID, rest);
      limit = rest + 15 + access_extra(p);
    endtask

    // Cycle in which the last word of a request was taken, or -1
    function longint request_taken(int id);
      if (model.finished.exists(id)) return model.finished[id].last_cycle;
      foreach (model.pending[i]) begin
        if (model.pending[i].id == id) return model.pending[i].last_cycle;
      end
      return -1;
    endfunction

    // With mac_ready low, 24 single-granule messages, one a cycle, close on
    // age at AGE_LIMIT 0 until the closed-frame queue is full, and the rest
    // stay open as due frames. A message to connection 0, 127 cycles after
    // mac_ready fell, opens one more due frame that cannot close. The
    // connection is then flushed and restarted at the next_seq that
    // CONN_STATE gives, a new message follows in the cycle after the
    // CONN_START answer, and mac_ready rises about 20 cycles later. The
    // flushed message must never leave, and the first frame of the restart
    // must carry the new message alone.
    task case_restart_full_queue(int p);
      localparam int CONN    = 0;
      localparam int WAITING = 24;
      int          waiting_message [WAITING + 1];
      int          flushed_message;
      int          restart_message;
      int          frames_before;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [31:0] data;
      logic [15:0] next_before;
      longint      fall;
      longint      flush_answer;
      longint      start_answer;

      set_phase($sformatf("restart behind a full closed-frame queue, port %0d", p));
      prepare_restart(p, DESTINATIONS - 1, CONN, dropped_before, next_before);
      frames_before = model.port[p].new_frames;

      // Backlog with mac_ready low
      mac_ready_pct[p] = 0;
      fall = cycle + 1;
      for (int d = 1; d <= WAITING; d++) waiting_message[d] = watch_message(p, d, 0);
      wait_until(fall + 126);
      flushed_message = watch_message(p, CONN, 0);

      wait_until(fall + 226);
      mgmt_write(p, REG_CONN_FLUSH, 32'(CONN));
      mgmt_sync();
      flush_answer = cycle;
      mgmt_read(p, REG_STATE_BASE + 12'(CONN), data);
      expect_state(p, CONN, data, next_before, next_before, "restart behind a full closed-frame queue");
      start_conn(p, CONN, data[31:16]);
      mgmt_sync();
      start_answer    = cycle;
      restart_message = watch_message(p, CONN, 0);
      step(20);
      mgmt_read(p, REG_MSG_DROPPED, dropped_after);
      mac_ready_pct[p] = 100;
      drain();

      $display("NOTE port %0d: mac_ready fell at cycle %0d, then message to connection %0d taken at +%0d, flush answered at +%0d, CONN_START %04h answered at +%0d, next message taken at +%0d",
               p, fall, CONN, watch[flushed_message].taken - fall, flush_answer - fall, data[31:16],
               start_answer - fall, watch[restart_message].taken - fall);
      for (int d = 1; d <= WAITING; d++) begin
        if (watch[waiting_message[d]].seen != 1 || watch[waiting_message[d]].conn != d)
          mismatch($sformatf("restart behind a full closed-frame queue: port %0d message to connection %0d taken at cycle %0d left as %s, expected once",
                             p, d, watch[waiting_message[d]].taken, watch_place(waiting_message[d])));
      end
      if (watch[flushed_message].seen != 0)
        mismatch($sformatf("restart behind a full closed-frame queue: port %0d message to connection %0d taken at cycle %0d and discarded by the flush answered at cycle %0d left as %s",
                           p, CONN, watch[flushed_message].taken, flush_answer, watch_place(flushed_message)));
      if (watch[restart_message].seen != 1 || watch[restart_message].conn != CONN ||
          watch[restart_message].seq != data[31:16] || watch[restart_message].messages != 1)
        mismatch($sformatf("restart behind a full closed-frame queue: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer left as %s, expected alone in seq %04h",
                           p, CONN, watch[restart_message].taken, watch_place(restart_message), data[31:16]));
      if (dropped_after != dropped_before)
        mismatch($sformatf("restart behind a full closed-frame queue: port %0d MSG_DROPPED read %0d after the restart and %0d before, though no message was dropped",
                           p, dropped_after, dropped_before));
      if (model.port[p].new_frames - frames_before != WAITING + 1)
        mismatch($sformatf("restart behind a full closed-frame queue: port %0d sent %0d new frames for %0d messages to different connections",
                           p, model.port[p].new_frames - frames_before, WAITING + 1));
      watch.delete();
    endtask

    // The same restart under load. The MAC is ready in about 30% of cycles
    // and random messages go to every connection, so closed frames wait and
    // due frames stay open. Each round stops the messages to the connection
    // and flushes it once the fabric has sent them all, in even rounds right
    // after a last few and in odd rounds after all of them have left. One
    // message to the connection follows 20, 35 or 50 cycles after the
    // CONN_START answer. It must leave before the next flush, first in the
    // frame numbered with the restart sequence, no message queued before the
    // flush may leave in a frame numbered from that sequence on, and
    // MSG_DROPPED must not move.
    task case_restart_slow_mac(int p, int conn);
      localparam int ROUNDS = 8;
      int              offset [4];
      int              restart_message [ROUNDS];
      int              unsent [ROUNDS];
      logic [31:0]     dropped_before;
      logic [31:0]     dropped;
      logic [31:0]     data;
      logic [15:0]     restart_seq;
      logic [15:0]     behind;
      logic [63:0]     dests_before;
      int              index;
      int              unsent_rounds;
      int              duty_before;
      longint          answer;
      longint          deadline;
      mtp_ref_messages flushed;

      set_phase($sformatf("restart under a slow MAC, port %0d connection %0d", p, conn));
      offset = '{20, 35, 35, 50};
      step(COUNTER_WINDOW + 4);
      mgmt_read(p, REG_MSG_DROPPED, dropped_before);
      watch.delete();
      dests_before     = traffic_dests[p];
      duty_before      = traffic_duty[p];
      traffic_dests[p] = dest_mask(DESTINATIONS);
      mac_ready_pct[p] = 30;
      for (int round = 0; round < ROUNDS; round++) begin
        traffic_dests[p][conn] = 1'b1;
        traffic_duty[p]        = 30;
        traffic_on[p]          = 1'b1;
        step(random.between(150, 250));

        // A flush takes effect in some cycle before its answer, so records
        // of the connection are held back around it.
        traffic_dests[p][conn] = 1'b0;
        acker_hold[p][conn]    = 1'b1;
        if (round % 2 == 0) begin
          repeat (1 + random.below(3)) push_message(p, conn, pick_size(), 1'b0, -1);
        end
        deadline = cycle + 3000;
        while (fabric_holds(p, conn) || (round % 2 == 1 && model.port[p].queue[conn].item.size() > 0)) begin
          if (cycle > deadline) fail_now($sformatf("restart under a slow MAC: port %0d connection %0d kept messages for 3000 cycles", p, conn));
          step();
        end
        step(random.between(16, 32));

        mgmt_write(p, REG_CONN_FLUSH, 32'(conn));
        mgmt_sync();
        flushed       = model.port[p].flushed[conn];
        unsent[round] = flushed.item.size();
        mgmt_read(p, REG_STATE_BASE + 12'(conn), data);
        restart_seq = data[31:16];
        foreach (flushed.item[i]) begin
          index = watch_header(p, flushed.item[i].granule[0], 1'b1, restart_seq);
          watch[index].taken = flushed.item[i].first_cycle;
        end
        start_conn(p, conn, restart_seq);
        mgmt_sync();
        answer = cycle;
        acker_hold[p][conn] = 1'b0;

        // Other messages stop first, so that this one reaches the pins in
        // the planned cycle unless the port stalls.
        wait_until(answer + offset[round / 2] - 12);
        traffic_on[p]   = 1'b0;
        traffic_duty[p] = 100;
        wait_until(answer + offset[round / 2] - 1);
        restart_message[round] = watch_message(p, conn, random.below(3));
        watch[restart_message[round]].restart_seq = restart_seq;
        deadline = cycle + 400;
        while (watch[restart_message[round]].taken < 0) begin
          if (cycle > deadline) fail_now($sformatf("restart under a slow MAC: port %0d never took the message after the restart", p));
          step();
        end
        traffic_duty[p] = 30;
        traffic_on[p]   = 1'b1;

        // The message must leave before the next flush, which would discard
        // it.
        deadline = cycle + 3000;
        while (watch[restart_message[round]].seen == 0 && cycle < deadline) step();
        mgmt_read(p, REG_MSG_DROPPED, dropped);
        $display("NOTE restart under a slow MAC, round %0d: %0d messages unsent at the flush, restart at seq %04h, message taken %0d cycles after the CONN_START answer, %s, MSG_DROPPED %0d",
                 round, unsent[round], restart_seq, watch[restart_message[round]].taken - answer,
                 watch[restart_message[round]].seen == 0 ? "never sent" :
                 $sformatf("sent %0d cycles later", watch[restart_message[round]].cycle - watch[restart_message[round]].taken), dropped);
        if (dropped != dropped_before)
          mismatch($sformatf("restart under a slow MAC, round %0d: port %0d MSG_DROPPED read %0d, %0d before, though no message was dropped",
                             round, p, dropped, dropped_before));
        dropped_before = dropped;
      end
      traffic_on[p] = 1'b0;
      drain();

      foreach (watch[i]) begin
        behind = watch[i].restart_seq - watch[i].seq;
        if (watch[i].flushed) begin
          if (watch[i].seen > 1 || (watch[i].seen == 1 && (behind == 16'd0 || behind > 16'(FRAMES_AHEAD))))
            mismatch($sformatf("restart under a slow MAC: port %0d message taken at cycle %0d before the flush of connection %0d left as %s, after the restart at seq %04h",
                               p, watch[i].taken, conn, watch_place(i), watch[i].restart_seq));
        end else if (watch[i].seen != 1 || watch[i].conn != conn || watch[i].seq != watch[i].restart_seq || watch[i].slot != 0) begin
          mismatch($sformatf("restart under a slow MAC: port %0d message taken at cycle %0d after the restart of connection %0d left as %s, expected first in seq %04h",
                             p, watch[i].taken, conn, watch_place(i), watch[i].restart_seq));
        end
      end
      unsent_rounds = 0;
      foreach (unsent[round]) unsent_rounds += int'(unsent[round] > 0);
      $display("NOTE restart under a slow MAC: %0d of %0d flushes found messages of the connection unsent", unsent_rounds, ROUNDS);
      if (unsent_rounds == 0)
        mismatch($sformatf("restart under a slow MAC: no flush on port %0d found messages of connection %0d unsent", p, conn));
      watch.delete();
      traffic_dests[p] = dests_before;
      traffic_duty[p]  = duty_before;
    endtask

    // With mac_ready low, single-granule messages close on age at
    // AGE_LIMIT 0 until 15 closed frames wait, and a 512-byte frame of
    // another connection then closes on fill into the last entry. The fill
    // close of a second one waits for frames to leave. Sixteen 512-byte
    // frames would need all 128 queue blocks, so the first entries hold
    // one-granule frames. The open frame of connection 0 takes three
    // messages before the fill closes, since the port takes no message while
    // all 16 entries are in use. The connection is then flushed and
    // restarted, and mac_ready stays low until 200 cycles after the
    // CONN_START request. The CONN_START must be answered within the access
    // time, although no closed frame can leave in that time. A message in
    // the cycle after the answer must leave alone in the frame numbered by
    // the CONN_START once mac_ready rises, and the flushed messages must
    // never leave.
    task case_restart_fill_queue(int p);
      localparam int CONN    = 0;
      localparam int WAITING = 24;
      localparam int STALL   = 200;
      int          flushed_message [3];
      int          restart_message;
      int          id;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [31:0] data;
      logic [15:0] next_before;
      longint      limit;
      longint      fall;
      longint      rise;
      longint      taken;
      longint      answer;
      longint      deadline;

      set_phase($sformatf("restart behind fill closes in a full closed-frame queue, port %0d", p));
      prepare_restart(p, WAITING + 2, CONN, dropped_before, next_before);
      access_limit(p, limit);

      // Age closes, the open frame, then fill closes
      mac_ready_pct[p] = 0;
      fall = cycle + 1;
      for (int d = 1; d <= WAITING; d++) push_message(p, d, 0, 1'b0, -1);
      wait_until(fall + 100);
      for (int size = 0; size < 3; size++) flushed_message[size] = watch_message(p, CONN, size);
      push_full(p, WAITING + 1);
      push_full(p, WAITING + 2);
      wait_fabric_idle(200);
      step(20);

      // Flush and restart with the MAC stalled. A late answer may wait for
      // frames to leave, so mac_ready rises at the planned cycle in any case.
      mgmt_write(p, REG_CONN_FLUSH, 32'(CONN));
      mgmt_read(p, REG_STATE_BASE + 12'(CONN), data);
      expect_state(p, CONN, data, next_before, next_before, "restart behind fill closes");
      id   = mgmt_push(OP_WRITE, p, REG_CONN_START, {10'h0, 6'(CONN), data[31:16]});
      rise = cycle + STALL;
      while (!model.finished.exists(id)) begin
        if (cycle >= rise) mac_ready_pct[p] = 100;
        if (cycle > rise + 4000) fail_now($sformatf("restart behind fill closes: port %0d never answered CONN_START(%0d)", p, CONN));
        step();
      end
      restart_message = watch_message(p, CONN, 0);
      taken           = model.finished[id].last_cycle;
      answer          = model.finished[id].answer_cycle;
      if (answer - taken > limit)
        mismatch($sformatf("restart behind fill closes: port %0d CONN_START(%0d) taken at cycle %0d answered %0d cycles later, beyond the access time of %0d cycles%s",
                           p, CONN, taken, answer - taken, limit, answer > rise ? ", after mac_ready rose" : ""));
      wait_until(rise);
      mac_ready_pct[p] = 100;
      deadline = cycle + 400;
      while (watch[restart_message].seen == 0 && cycle < deadline) step();
      if (watch[restart_message].seen != 1 || watch[restart_message].conn != CONN ||
          watch[restart_message].seq != data[31:16] || watch[restart_message].messages != 1)
        mismatch($sformatf("restart behind fill closes: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer left as %s, expected alone in seq %04h",
                           p, CONN, watch[restart_message].taken, watch_place(restart_message), data[31:16]));
      drain();
      mgmt_read(p, REG_MSG_DROPPED, dropped_after);

      $display("NOTE port %0d: mac_ready fell at cycle %0d, then flushed messages taken at +%0d, mac_ready rose at +%0d, CONN_START %04h answered at +%0d, next message taken at +%0d",
               p, fall, watch[flushed_message[0]].taken - fall, rise - fall, data[31:16], answer - fall,
               watch[restart_message].taken - fall);
      foreach (flushed_message[size]) begin
        if (watch[flushed_message[size]].seen != 0)
          mismatch($sformatf("restart behind fill closes: port %0d message to connection %0d taken at cycle %0d and discarded by the flush left as %s",
                             p, CONN, watch[flushed_message[size]].taken, watch_place(flushed_message[size])));
      end
      if (dropped_after != dropped_before)
        mismatch($sformatf("restart behind fill closes: port %0d MSG_DROPPED read %0d after the restart and %0d before, though no message was dropped",
                           p, dropped_after, dropped_before));
      watch.delete();
    endtask

    // Thirty-two single-granule frames of connection 31, each sent once the
    // one before it has left, take every descriptor while the far end
    // acknowledges nothing. At AGE_LIMIT 65535, sixteen 28-granule frames of
    // connection 1 then close on fill and wait for a descriptor, and one
    // message to connection 0 opens a frame behind them. The connection is
    // flushed and restarted at the next_seq that CONN_STATE gives, with a
    // TOP_ID read right behind the CONN_START. Both must be answered within
    // the access time although no frame can leave. A message sent once they
    // are answered must leave alone in the frame numbered by the CONN_START
    // after the far end acknowledges again, and the flushed message must
    // never leave.
    task case_restart_flight_full(int p);
      localparam int CONN   = 0;
      localparam int FILLED = 1;
      localparam int HOLDER = DESTINATIONS - 1;
      localparam int CLOSED = 16;
      localparam int SHORT  = 23;
      int           first_message [CLOSED + 1];
      int           flushed_message;
      int           restart_message;
      int           start_id;
      int           read_id;
      int           frames_before;
      int           replays_before;
      bit           late;
      logic [31:0]  dropped_before;
      logic [31:0]  dropped_after;
      logic [31:0]  data;
      logic [15:0]  next_before;
      logic [15:0]  holder_seq;
      logic [15:0]  filled_seq;
      longint       start_limit;
      longint       read_limit;
      longint       start_taken;
      longint       start_answer;
      longint       read_taken;
      longint       read_answer;
      longint       read_from;
      longint       deadline;
      mtp_ref_frame frame;

      set_phase($sformatf("restart with every descriptor in flight, port %0d", p));
      prepare_restart(p, DESTINATIONS - 1, CONN, dropped_before, next_before);
      access_limit(p, start_limit);
      access_at_rest(TOP_TARGET, OP_READ, REG_TOP_ID, read_limit);
      frames_before  = model.port[p].new_frames;
      replays_before = model.port[p].replay_frames;

      // Every descriptor in flight
      acker_on[p] = 1'b0;
      holder_seq  = model.port[p].next_seq[HOLDER];
      for (int k = 0; k < FLIGHT_MAX; k++) begin
        single_frame(p, HOLDER, 0, frame);
        if (frame.seq != holder_seq + 16'(k))
          mismatch($sformatf("restart with every descriptor in flight: port %0d frame %0d of connection %0d has seq %04h, expected %04h",
                             p, k, HOLDER, frame.seq, holder_seq + 16'(k)));
      end
      if (model.port[p].in_flight() != FLIGHT_MAX)
        mismatch($sformatf("restart with every descriptor in flight: port %0d has %0d frames in flight, expected %0d",
                           p, model.port[p].in_flight(), FLIGHT_MAX));

      // Fill closes waiting for a descriptor
      set_age(one_port(p), 65535);
      filled_seq       = model.port[p].next_seq[FILLED];
      first_message[0] = watch_message(p, FILLED, 2);
      for (int k = 1; k <= CLOSED; k++) begin
        repeat (SHORT) push_message(p, FILLED, 0, 1'b0, -1);
        first_message[k] = watch_message(p, FILLED, 2);
      end
      wait_fabric_idle(2000);

      // Open frame of connection 0
      flushed_message = watch_message(p, CONN, 0);
      deadline = cycle + 400;
      while (watch[flushed_message].taken < 0) begin
        if (cycle > deadline) fail_now($sformatf("restart with every descriptor in flight: port %0d never took the message to connection %0d", p, CONN));
        step();
      end
      step(20);
      if (model.port[p].new_frames - frames_before != FLIGHT_MAX || model.port[p].in_flight() != FLIGHT_MAX)
        mismatch($sformatf("restart with every descriptor in flight: port %0d sent %0d new frames and has %0d in flight before the flush, expected %0d of connection %0d only",
                           p, model.port[p].new_frames - frames_before, model.port[p].in_flight(), FLIGHT_MAX, HOLDER));

      // Flush and restart
      mgmt_write(p, REG_CONN_FLUSH, 32'(CONN));
      mgmt_sync();
      mgmt_read(p, REG_STATE_BASE + 12'(CONN), data);
      expect_state(p, CONN, data, next_before, next_before, "restart with every descriptor in flight");
      start_id = mgmt_push(OP_WRITE, p, REG_CONN_START, {10'h0, 6'(CONN), data[31:16]});
      read_id  = mgmt_push(OP_READ, TOP_TARGET, REG_TOP_ID, '0);

      // A design that holds the answer until frames leave would hold it
      // for good here, so the far end acknowledges again once the access
      // time has passed and the rest of the case still runs.
      late     = 1'b0;
      deadline = cycle + 20000;
      while (!model.finished.exists(read_id)) begin
        start_taken = request_taken(start_id);
        if (!late && !model.finished.exists(start_id) && start_taken >= 0 && cycle > start_taken + start_limit) begin
          mismatch($sformatf("restart with every descriptor in flight: port %0d CONN_START(%0d) taken at cycle %0d not answered within the access time of %0d cycles, with %0d frames in flight and no descriptor free",
                             p, CONN, start_taken, start_limit, model.port[p].in_flight()));
          late        = 1'b1;
          acker_on[p] = 1'b1;
        end
        if (cycle > deadline)
          fail_now($sformatf("restart with every descriptor in flight: port %0d CONN_START(%0d) or the TOP_ID read behind it not answered in 20000 cycles", p, CONN));
        step();
      end
      restart_message = watch_message(p, CONN, 0);
      start_taken     = model.finished[start_id].last_cycle;
      start_answer    = model.finished[start_id].answer_cycle;
      read_taken      = model.finished[read_id].last_cycle;
      read_answer     = model.finished[read_id].answer_cycle;
      read_from       = (read_taken > start_answer) ? read_taken : start_answer;
      $display("NOTE port %0d: CONN_START %04h taken at cycle %0d and answered %0d cycles later (access time %0d), TOP_ID read taken at cycle %0d and answered %0d cycles after the CONN_START answer (%0d at rest)",
               p, data[31:16], start_taken, start_answer - start_taken, start_limit, read_taken,
               read_answer - start_answer, read_limit);
      if (!late && start_answer - start_taken > start_limit)
        mismatch($sformatf("restart with every descriptor in flight: port %0d CONN_START(%0d) taken at cycle %0d answered %0d cycles later, beyond the access time of %0d cycles",
                           p, CONN, start_taken, start_answer - start_taken, start_limit));
      if (read_answer - read_from > read_limit)
        mismatch($sformatf("restart with every descriptor in flight: TOP_ID read taken at cycle %0d answered at cycle %0d, %0d cycles after the CONN_START answer at cycle %0d, where a read at rest takes %0d",
                           read_taken, read_answer, read_answer - start_answer, start_answer, read_limit));

      // Far end acknowledges again
      acker_on[p] = 1'b1;
      set_age(one_port(p), 0);
      drain();
      mgmt_read(p, REG_MSG_DROPPED, dropped_after);

      if (watch[flushed_message].seen != 0)
        mismatch($sformatf("restart with every descriptor in flight: port %0d message to connection %0d taken at cycle %0d and discarded by the flush left as %s",
                           p, CONN, watch[flushed_message].taken, watch_place(flushed_message)));
      if (watch[restart_message].seen != 1 || watch[restart_message].conn != CONN ||
          watch[restart_message].seq != data[31:16] || watch[restart_message].messages != 1)
        mismatch($sformatf("restart with every descriptor in flight: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer left as %s, expected alone in seq %04h",
                           p, CONN, watch[restart_message].taken, watch_place(restart_message), data[31:16]));
      for (int k = 0; k <= CLOSED; k++) begin
        if (watch[first_message[k]].seen != 1 || watch[first_message[k]].conn != FILLED || watch[first_message[k]].slot != 0 ||
            watch[first_message[k]].seq != filled_seq + 16'(k) || watch[first_message[k]].messages != (k < CLOSED ? SHORT + 1 : 1))
          mismatch($sformatf("restart with every descriptor in flight: port %0d first message of frame %0d of connection %0d left as %s, expected first of %0d messages in seq %04h",
                             p, k, FILLED, watch_place(first_message[k]), k < CLOSED ? SHORT + 1 : 1, filled_seq + 16'(k)));
      end
      if (model.port[p].new_frames - frames_before != FLIGHT_MAX + CLOSED + 2)
        mismatch($sformatf("restart with every descriptor in flight: port %0d sent %0d new frames, expected %0d",
                           p, model.port[p].new_frames - frames_before, FLIGHT_MAX + CLOSED + 2));
      if (model.port[p].replay_frames != replays_before)
        mismatch($sformatf("restart with every descriptor in flight: port %0d replayed %0d frames with RETX_LIMIT 0 and no NAK",
                           p, model.port[p].replay_frames - replays_before));
      if (dropped_after != dropped_before)
        mismatch($sformatf("restart with every descriptor in flight: port %0d MSG_DROPPED read %0d after the restart and %0d before, though no message was dropped",
                           p, dropped_after, dropped_before));
      watch.delete();
    endtask

    // Writes a register of port p and waits for its answer, which must come
    // within limit cycles of the request's last word. A missing answer stops
    // the run after 300 cycles, before the answer watchdog of sample() fires,
    // so that the late answer is reported first.
    task write_in_time(int p, logic [11:0] address, logic [31:0] data, longint limit, string name,
                       output longint took);
      int     id;
      bit     late;
      longint taken;
      longint deadline;

      mgmt_sync();
      id       = mgmt_push(OP_WRITE, p, address, data);
      late     = 1'b0;
      deadline = cycle + 1000;
      while (!model.finished.exists(id)) begin
        taken = request_taken(id);
        if (!late && taken >= 0 && cycle > taken + limit) begin
          mismatch($sformatf("%s on port %0d, taken at cycle %0d, not answered within the access time of %0d cycles",
                             name, p, taken, limit));
          late = 1'b1;
        end
        if ((taken >= 0 && cycle > taken + 300) || cycle > deadline)
          fail_now($sformatf("%s on port %0d, taken at cycle %0d, never answered", name, p, taken));
        step();
      end
      taken = model.finished[id].last_cycle;
      took  = model.finished[id].answer_cycle - taken;
      if (!late && took > limit)
        mismatch($sformatf("%s on port %0d, taken at cycle %0d, answered %0d cycles later, beyond the access time of %0d cycles",
                           name, p, taken, took, limit));
    endtask

    // At AGE_LIMIT 65535, each of six connections in turn takes five 80-byte
    // messages, an open frame of 25 granules in seven blocks, and is then
    // flushed and restarted at the next_seq that CONN_STATE gives. One
    // message follows each CONN_START answer. The discard list holds four
    // flushed frames, so the later flushes can take their open frames only
    // if the earlier frames were freed by walking their links. Every flush
    // and CONN_START must be answered within the access time, the flushed
    // messages must never leave, and each later message must leave alone in
    // the frame numbered by its CONN_START. A full queue behind a full ring
    // then shows that all 128 blocks were freed.
    task case_restart_discard(int p);
      localparam int FIRST    = 1;
      localparam int FLUSHES  = 6;
      localparam int MESSAGES = 5;
      int          flushed_message [FLUSHES][MESSAGES];
      int          restart_message [FLUSHES];
      int          conn;
      int          frames_before;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [31:0] data;
      logic [15:0] next_before;
      longint      limit;
      longint      took;
      longint      deadline;
      longint      flush_longest;
      longint      start_longest;
      string       name;

      set_phase($sformatf("restart after flushes of open frames of seven blocks, port %0d", p));
      prepare_restart(p, FIRST + FLUSHES - 1, FIRST, dropped_before, next_before);
      access_limit(p, limit);
      set_age(one_port(p), 65535);
      mac_ready_pct[p] = 100;
      frames_before    = model.port[p].new_frames;
      flush_longest    = 0;
      start_longest    = 0;

      for (int k = 0; k < FLUSHES; k++) begin
        conn        = FIRST + k;
        name        = $sformatf("restart after flushes of open frames, flush %0d of %0d", k + 1, FLUSHES);
        next_before = model.port[p].next_seq[conn];

        // Open frame of seven blocks, taken one word a cycle
        start_measure();
        for (int m = 0; m < MESSAGES; m++) flushed_message[k][m] = watch_message(p, conn, 2);
        deadline = cycle + 200;
        while ((fab_queue[p].item.size() > 0 || bus.fab_valid[p]) && cycle < deadline) step();
        measuring = 1'b0;
        if (measure_stalls[p] != 0)
          mismatch($sformatf("%s: port %0d held fab_ready low under fab_valid in %0d cycles (the first at%s) while taking %0d messages of connection %0d, with mac_ready high and every frame open",
                             name, p, measure_stalls[p], stall_note[p], MESSAGES, conn));
        if (fab_queue[p].item.size() > 0 || bus.fab_valid[p])
          fail_now($sformatf("%s: port %0d did not take the messages of connection %0d in 200 cycles", name, p, conn));
        step(8);

        // Flush and restart
        write_in_time(p, REG_CONN_FLUSH, 32'(conn), limit, $sformatf("%s: CONN_FLUSH(%0d)", name, conn), took);
        if (took > flush_longest) flush_longest = took;
        mgmt_read(p, REG_STATE_BASE + 12'(conn), data);
        expect_state(p, conn, data, next_before, next_before, name);
        write_in_time(p, REG_CONN_START, {10'h0, 6'(conn), data[31:16]}, limit,
                      $sformatf("%s: CONN_START(%0d) at seq %04h", name, conn, data[31:16]), took);
        if (took > start_longest) start_longest = took;
        restart_message[k] = watch_message(p, conn, 0);
        watch[restart_message[k]].restart_seq = data[31:16];
      end

      $display("NOTE port %0d: %0d flushes of seven-block open frames answered in at most %0d cycles and their CONN_STARTs in at most %0d (access time %0d)",
               p, FLUSHES, flush_longest, start_longest, limit);

      // Restart frames close and leave
      set_age(one_port(p), 0);
      drain();
      mgmt_read(p, REG_MSG_DROPPED, dropped_after);

      for (int k = 0; k < FLUSHES; k++) begin
        conn = FIRST + k;
        for (int m = 0; m < MESSAGES; m++) begin
          if (watch[flushed_message[k][m]].seen != 0)
            mismatch($sformatf("restart after flushes of open frames: port %0d message %0d to connection %0d taken at cycle %0d and discarded by the flush left as %s",
                               p, m, conn, watch[flushed_message[k][m]].taken, watch_place(flushed_message[k][m])));
        end
        if (watch[restart_message[k]].seen != 1 || watch[restart_message[k]].conn != conn ||
            watch[restart_message[k]].seq != watch[restart_message[k]].restart_seq || watch[restart_message[k]].messages != 1)
          mismatch($sformatf("restart after flushes of open frames: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer left as %s, expected alone in seq %04h",
                             p, conn, watch[restart_message[k]].taken, watch_place(restart_message[k]),
                             watch[restart_message[k]].restart_seq));
      end
      if (model.port[p].new_frames - frames_before != FLUSHES)
        mismatch($sformatf("restart after flushes of open frames: port %0d sent %0d new frames, expected %0d",
                           p, model.port[p].new_frames - frames_before, FLUSHES));
      if (dropped_after != dropped_before)
        mismatch($sformatf("restart after flushes of open frames: port %0d MSG_DROPPED read %0d after the flushes and %0d before, though no message was dropped",
                           p, dropped_after, dropped_before));
      watch.delete();

      // Every block free again
      skid_fill(one_port(p), FIRST, FIRST + 1);
    endtask

    // Link writes queue behind the frame builder's link reads while a
    // backlog of full frames streams out and one 16-byte message to each
    // of the 31 other destinations crosses a block boundary in its own
    // cycle. Six 80-byte messages among them build an open frame of eight
    // blocks on connection 0, and its flush follows the last of them, so
    // that some of its links are still buffered when the discard walk reads
    // them. The flushed messages must never leave, every other message must
    // leave as the model expects, and all 128 blocks must be free again
    // afterwards.
    task case_discard_buffered(int p);
      localparam int CONN    = 0;
      localparam int BACKLOG = 6;
      localparam int ROUNDS  = 6;
      localparam int GROUP   = 5;
      int          flushed_message [$];
      int          restart_message;
      int          others [$];
      int          id;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [31:0] data;
      logic [15:0] next_before;
      longint      limit;
      longint      last_taken;
      longint      flush_taken;
      longint      deadline;

      set_phase($sformatf("flush of an open frame whose links wait in the link buffer, port %0d", p));
      prepare_restart(p, DESTINATIONS - 1, CONN, dropped_before, next_before);
      access_limit(p, limit);
      set_age(one_port(p), 65535);

      // Backlog and full tail blocks
      mac_ready_pct[p] = 0;
      for (int d = 1; d <= BACKLOG; d++) push_granules(p, d, FRAME_GRANULES);
      for (int d = 1; d < DESTINATIONS; d++) begin
        others.push_back(d);
        push_granules(p, d, GRANULES_PER_BLOCK);
      end
      wait_fabric_idle(2000);
      step(8);

      // Burst of block crossings while the backlog streams
      mac_ready_pct[p] = 100;
      for (int r = 0; r < ROUNDS; r++) begin
        flushed_message.push_back(watch_message(p, CONN, 2));
        for (int i = 0; i < GROUP && others.size() > 0; i++) push_message(p, others.pop_front(), 0, 1'b0, -1);
      end
      deadline = cycle + 400;
      while (watch[flushed_message[$]].taken < 0) begin
        if (cycle > deadline) fail_now($sformatf("buffered links: port %0d never took the last message to connection %0d", p, CONN));
        step();
      end
      last_taken = watch[flushed_message[$]].taken;
      id = mgmt_push(OP_WRITE, p, REG_CONN_FLUSH, 32'(CONN));
      while (others.size() > 0) push_message(p, others.pop_front(), 0, 1'b0, -1);
      mgmt_wait(id);
      flush_taken = model.finished.exists(id) ? model.finished[id].last_cycle : -1;
      if (!model.finished.exists(id) || model.finished[id].answer_cycle - flush_taken > limit)
        mismatch($sformatf("buffered links: port %0d CONN_FLUSH(%0d) taken at cycle %0d not answered within the access time of %0d cycles",
                           p, CONN, flush_taken, limit));

      // Restart and one message
      mgmt_read(p, REG_STATE_BASE + 12'(CONN), data);
      expect_state(p, CONN, data, next_before, next_before, "buffered links");
      start_conn(p, CONN, data[31:16]);
      mgmt_sync();
      restart_message = watch_message(p, CONN, 0);
      $display("NOTE port %0d: last message to connection %0d taken at cycle %0d, flush taken %0d cycles later",
               p, CONN, last_taken, flush_taken - last_taken);

      set_age(one_port(p), 0);
      drain();
      mgmt_read(p, REG_MSG_DROPPED, dropped_after);
      foreach (flushed_message[i]) begin
        if (watch[flushed_message[i]].seen != 0)
          mismatch($sformatf("buffered links: port %0d message %0d to connection %0d taken at cycle %0d and discarded by the flush left as %s",
                             p, i, CONN, watch[flushed_message[i]].taken, watch_place(flushed_message[i])));
      end
      if (watch[restart_message].seen != 1 || watch[restart_message].conn != CONN ||
          watch[restart_message].seq != data[31:16] || watch[restart_message].messages != 1)
        mismatch($sformatf("buffered links: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer left as %s, expected alone in seq %04h",
                           p, CONN, watch[restart_message].taken, watch_place(restart_message), data[31:16]));
      if (dropped_after != dropped_before)
        mismatch($sformatf("buffered links: port %0d MSG_DROPPED read %0d after the flush and %0d before, though no message was dropped",
                           p, dropped_after, dropped_before));
      watch.delete();

      // Every block free again
      skid_fill(one_port(p), CONN, CONN + 1);
    endtask

    // Flushes of K connections with open frames of eight blocks, back to
    // back with a CONN_START of the last and a TOP_ID read, for K of 4 to
    // 12. Every answer must come within the access time, whatever the
    // flushes discard, and one message after the CONN_START answer must
    // leave alone in the frame that the CONN_START numbered.
    task case_flush_burst_start(int p);
      localparam int FIRST    = 1;
      localparam int FEWEST   = 4;
      localparam int MOST     = 12;
      localparam int MESSAGES = 6;
      localparam int IDLE     = 50;
      localparam int ENABLED  = DESTINATIONS - 1;
      int          flushed_message [MOST][MESSAGES];
      int          flush_id [MOST];
      int          restart_message;
      int          conn;
      int          start_id;
      int          read_id;
      int          frames_before;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      logic [15:0] restart_seq;
      logic [15:0] enabled_seq;
      longint      start_limit;
      longint      read_limit;
      longint      took;
      longint      flush_longest;
      longint      start_taken;
      longint      start_answer;
      longint      read_taken;
      longint      read_answer;
      longint      read_from;
      string       name;

      set_phase($sformatf("CONN_START behind back-to-back flushes of eight-block open frames, port %0d", p));
      configure_headers(p);
      for (int flushes = FEWEST; flushes <= MOST; flushes += 2) begin
        conn = FIRST + flushes - 1;
        name = $sformatf("CONN_START behind %0d flushes", flushes);
        prepare_restart(p, DESTINATIONS - 1, conn, dropped_before, restart_seq);
        access_limit(p, start_limit);
        access_at_rest(TOP_TARGET, OP_READ, REG_TOP_ID, read_limit);
        set_age(one_port(p), 65535);
        mac_ready_pct[p] = 100;
        acker_on[p]      = 1'b1;

        // A CONN_START of an enabled connection, which changes nothing
        enabled_seq = model.port[p].next_seq[ENABLED] + 16'h8000;
        write_in_time(p, REG_CONN_START, {10'h0, 6'(ENABLED), enabled_seq}, start_limit,
                      $sformatf("%s: CONN_START(%0d) of an enabled connection", name, ENABLED), took);
        mgmt_check(p, REG_STATE_BASE + 12'(ENABLED));
        mgmt_sync();

        // Open frames of 30 granules, then an idle port
        for (int k = 0; k < flushes; k++) begin
          for (int m = 0; m < MESSAGES; m++) flushed_message[k][m] = watch_message(p, FIRST + k, 2);
        end
        wait_fabric_idle(2000);
        step(IDLE);
        frames_before = model.port[p].new_frames;

        // Flushes, the CONN_START and the read, back to back
        for (int k = 0; k < flushes; k++) flush_id[k] = mgmt_push(OP_WRITE, p, REG_CONN_FLUSH, 32'(FIRST + k));
        start_id = mgmt_push(OP_WRITE, p, REG_CONN_START, {10'h0, 6'(conn), restart_seq});
        read_id  = mgmt_push(OP_READ, TOP_TARGET, REG_TOP_ID, '0);
        mgmt_wait(start_id);
        restart_message = watch_message(p, conn, 0);
        mgmt_wait(read_id);
        start_taken  = model.finished.exists(start_id) ? model.finished[start_id].last_cycle : -1;
        start_answer = model.finished.exists(start_id) ? model.finished[start_id].answer_cycle : -1;
        read_taken   = model.finished.exists(read_id) ? model.finished[read_id].last_cycle : -1;
        read_answer  = model.finished.exists(read_id) ? model.finished[read_id].answer_cycle : -1;
        read_from    = (read_taken > start_answer) ? read_taken : start_answer;
        flush_longest = 0;
        for (int k = 0; k < flushes; k++) begin
          took = model.finished.exists(flush_id[k]) ? model.finished[flush_id[k]].answer_cycle - model.finished[flush_id[k]].last_cycle : -1;
          if (took > flush_longest) flush_longest = took;
          if (took < 0 || took > start_limit)
            mismatch($sformatf("%s: port %0d CONN_FLUSH(%0d) answered %0d cycles after its last word, beyond the access time of %0d cycles",
                               name, p, FIRST + k, took, start_limit));
        end
        $display("NOTE port %0d: %0d flushes answered in at most %0d cycles, CONN_START(%0d) %04h taken at cycle %0d and answered %0d cycles later (access time %0d), TOP_ID read taken at cycle %0d and answered %0d cycles later, %0d after the CONN_START answer (%0d at rest)",
                 p, flushes, flush_longest, conn, restart_seq, start_taken, start_answer - start_taken, start_limit,
                 read_taken, read_answer - read_taken, read_answer - start_answer, read_limit);
        if (start_answer < 0 || start_answer - start_taken > start_limit)
          mismatch($sformatf("%s: port %0d CONN_START(%0d) taken at cycle %0d answered %0d cycles later, beyond the access time of %0d cycles",
                             name, p, conn, start_taken, start_answer - start_taken, start_limit));
        if (read_answer < 0 || read_answer - read_from > read_limit)
          mismatch($sformatf("%s: TOP_ID read taken at cycle %0d answered at cycle %0d, %0d cycles after the CONN_START answer at cycle %0d, where a read at rest takes %0d",
                             name, read_taken, read_answer, read_answer - start_answer, start_answer, read_limit));

        // The restart frame closes and leaves
        set_age(one_port(p), 0);
        drain();
        mgmt_read(p, REG_MSG_DROPPED, dropped_after);
        for (int k = 0; k < flushes; k++) begin
          for (int m = 0; m < MESSAGES; m++) begin
            if (watch[flushed_message[k][m]].seen != 0)
              mismatch($sformatf("%s: port %0d message %0d to connection %0d taken at cycle %0d and discarded by the flush left as %s",
                                 name, p, m, FIRST + k, watch[flushed_message[k][m]].taken, watch_place(flushed_message[k][m])));
          end
        end
        if (watch[restart_message].seen != 1 || watch[restart_message].conn != conn ||
            watch[restart_message].seq != restart_seq || watch[restart_message].messages != 1)
          mismatch($sformatf("%s: port %0d message to connection %0d taken at cycle %0d after the CONN_START answer at cycle %0d left as %s, expected alone in seq %04h",
                             name, p, conn, watch[restart_message].taken, start_answer, watch_place(restart_message), restart_seq));
        if (model.port[p].new_frames - frames_before != 1)
          mismatch($sformatf("%s: port %0d sent %0d new frames after the flushes, expected the restart frame alone",
                             name, p, model.port[p].new_frames - frames_before));
        if (dropped_after != dropped_before)
          mismatch($sformatf("%s: port %0d MSG_DROPPED read %0d after the restart and %0d before, though no message was dropped",
                             name, p, dropped_after, dropped_before));
        watch.delete();

        // Flushed connections back in service
        for (int k = 0; k < flushes - 1; k++) start_conn(p, FIRST + k, model.port[p].next_seq[FIRST + k]);
        mgmt_sync();
      end
    endtask

    // ------------------------------------------------------------------------
    // Configuration across the relay
    // ------------------------------------------------------------------------
    // Time from the second word of a request to its answer, on an idle
    // stream. An outer partition takes the relay's cycle each way, so its
    // accesses take exactly two cycles more than an inner one's.
    task access_time_per_port();
      longint took [PORTS + 1][2];
      int     id;

      set_phase("access time of every partition");
      mgmt_sync();
      mgmt_out_ready_pct = 100;
      for (int t = 0; t <= PORTS; t++) begin
        for (int k = 0; k < 2; k++) begin
          if (k == 0) id = mgmt_push(OP_READ, t, t == TOP_TARGET ? REG_TOP_ID : REG_PORT_ID, '0);
          else if (t == TOP_TARGET) id = mgmt_push(OP_WRITE, t, 12'h040, 32'(random.next()));
          else id = mgmt_push(OP_WRITE, t, REG_ETHERTYPE, 32'(random.below(65536)));
          mgmt_wait(id);
          took[t][k] = model.finished.exists(id) ? model.finished[id].answer_cycle - model.finished[id].last_cycle : -1;
        end
        $display("NOTE target %0d: read answered %0d cycles and write %0d cycles after the request's last word",
                 t, took[t][0], took[t][1]);
      end
      for (int t = 0; t < PORTS; t++) begin
        for (int k = 0; k < 2; k++) begin
          if (took[t][k] != took[2][k] + access_extra(t))
            mismatch($sformatf("port %0d %s answered %0d cycles after the request, port 2 in %0d, the interface gives %0d cycles more",
                               t, k == 0 ? "read" : "write", took[t][k], took[2][k], access_extra(t)));
        end
      end
      for (int t = 0; t < PORTS; t++) mgmt_check(t, REG_ETHERTYPE);
      mgmt_sync();
    endtask

    // Every register of every partition written and read back in one
    // stream while all eight carry traffic, so that accesses to the outer
    // partitions cross the relay under load
    task config_every_port(logic [63:0] dests);
      logic [PORTS-1:0] all;
      int               order [PORTS];
      int               swap;
      int               pick;
      int               dest;

      set_phase("configuration of every partition during traffic");
      all = '1;
      bring_up(all, dests, 1'b1, TABLE_SHARED, 1'b1);
      set_age(all, random.between(40, 200));
      for (int p = 0; p < PORTS; p++) begin
        order[p]         = p;
        mac_ready_pct[p] = random.between(80, 100);
      end
      for (int p = PORTS - 1; p > 0; p--) begin
        pick        = random.below(p + 1);
        swap        = order[p];
        order[p]    = order[pick];
        order[pick] = swap;
      end
      traffic(all, 1'b1);
      step(200);
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < PORTS; i++) begin
          int p;
          p = order[i];
          mgmt_write(p, REG_VLAN, 32'(random.below(128)));
          mgmt_write(p, REG_ETHERTYPE, 32'(random.below(65536)));
          mgmt_write(p, REG_SRC_MAC_LO, 32'(random.next()));
          mgmt_write(p, REG_SRC_MAC_HI, 32'(random.below(65536)));
          mgmt_write(p, REG_RETX_LIMIT, 32'(random.between(20'h08000, 20'hFFFFF)));
          do dest = random.below(DESTINATIONS); while (!dests[dest]);
          load_entry(p, dest);
          for (int a = 2; a <= 6; a++) mgmt_check(p, 12'(a));
          mgmt_check(p, REG_MAC_BASE + 12'(2 * dest));
          mgmt_check(p, REG_MAC_BASE + 12'(2 * dest + 1));
          mgmt_check(p, REG_STATE_BASE + 12'(dest));
          mgmt_check(p, REG_FRAMES_SENT);
        end
        mgmt_sync();
        step(random.below(60));
      end
      step(200);
      drain();
      set_retx(all, 32'h10000);
    endtask

    // Single-granule messages to destinations whose tail blocks are full,
    // one a cycle, while a backlog of 17-word frames streams to the MAC.
    // Every word takes a new block and a link write, and the frame builder's
    // link reads have priority, so link writes wait in their buffer. Frames
    // drain at the MAC's full rate, so every port must still take one word a
    // cycle.
    task link_burst_behind_backlog(logic [PORTS-1:0] ports, int burst);
      longint deadline;
      bit     waiting;

      set_phase($sformatf("link write burst over %0d destinations behind a backlog", burst));
      set_age(ports, 65535);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        mac_ready_pct[p] = 0;
        traffic_duty[p]  = 100;
        for (int f = 0; f < 6; f++) push_full(p, 0);
        for (int d = 1; d <= burst; d++) begin
          repeat (GRANULES_PER_BLOCK) push_message(p, d, 0, 1'b0, -1);
        end
      end
      wait_fabric_idle(1000);
      step(20);
      for (int p = 0; p < PORTS; p++) if (ports[p]) mac_ready_pct[p] = 100;
      step(6);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        for (int d = 1; d <= burst; d++) push_message(p, d, 0, 1'b0, -1);
      end
      start_measure();
      deadline = cycle + 400;
      do begin
        step();
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) if (ports[p] && (fab_queue[p].item.size() > 0 || bus.fab_valid[p])) waiting = 1'b1;
      end while (waiting && cycle < deadline);
      measuring = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (measure_stalls[p] != 0 || measure_fab[p] != burst)
          mismatch($sformatf("port %0d took %0d of %0d single-word messages with fab_ready low in %0d cycles (the first at%s) while a backlog streamed out",
                             p, measure_fab[p], burst, measure_stalls[p], stall_note[p]));
      end
      $display("NOTE link write burst: every port took its %0d words in consecutive cycles", burst);
      set_age(ports, 2);
      drain();
    endtask

    // ------------------------------------------------------------------------
    // Input rate under replays
    // ------------------------------------------------------------------------
    // Closes a measured window on the marked ports. A window is judged only
    // when fab_valid was high in all of its cycles, taken or stalled.
    function void close_window(logic [PORTS-1:0] ports, string name, int window);
      longint offered;
      measuring = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        offered = measure_fab[p] + measure_stalls[p];
        $display("NOTE %s port %0d window %0d words %0d offered %0d frame_words %0d", name, p, window,
                 measure_fab[p], offered, measure_mac[p]);
        if (offered != RATE_WINDOW) continue;
        if (rate_low < 0 || measure_fab[p] < rate_low) begin
          rate_low        = measure_fab[p];
          rate_low_port   = p;
          rate_low_window = window;
        end
        if (measure_fab[p] < RATE_WINDOW) begin
          rate_misses++;
          mismatch($sformatf("%s: port %0d took %0d message words in window %0d of %0d cycles with fab_valid high in every one, not one a cycle (fab_ready low in %0d cycles, the first at%s)",
                             name, p, measure_fab[p], window, RATE_WINDOW, measure_stalls[p], stall_note[p]));
        end
      end
    endfunction

    function void report_rate(string name);
      if (rate_low < 0) mismatch($sformatf("%s: no window had fab_valid high in every cycle", name));
      else $display("NOTE %s minimum words %0d at port %0d window %0d, %0d windows short, seed %0d",
                    name, rate_low, rate_low_port, rate_low_window, rate_misses, seed);
    endfunction

    // The far end answers each frame 2 to 30 cycles after its last word. It
    // misses far_nak_pct of new frames and NAKs them, and while it misses a
    // frame it answers a later frame of that connection with a NAK of the
    // missing one, at most once in 4 cycles, and with nothing otherwise. The
    // replay's answer is a cumulative ACK of the newest frame seen.
    function void far_end();
      mtp_ref_port target;
      int          conn;
      bit          fresh;
      logic [15:0] seq;
      longint      due;
      for (int p = 0; p < PORTS; p++) begin
        target = model.port[p];
        if (target.sent_eof.size() == 0 || target.sent_eof[$] <= far_last_eof[p]) continue;
        far_last_eof[p] = target.sent_eof[$];
        conn  = target.sent_conn[$];
        seq   = target.sent_seq[$];
        fresh = target.sent_new[$];
        due   = cycle + random.between(2, 30);
        if (fresh) far_newest[p][conn] = seq;

        if (far_missing[p][conn]) begin
          if (!fresh && seq == far_missing_seq[p][conn]) begin
            far_missing[p][conn] = 1'b0;
            record_at(due, ack_of(p, conn, far_newest[p][conn]));
          end else if (due >= far_last_nak[p][conn] + 4) begin
            far_last_nak[p][conn] = due;
            record_at(due, nak_of(p, conn, far_missing_seq[p][conn]));
          end
        end else if (fresh && random.chance(far_nak_pct)) begin
          far_missing[p][conn]     = 1'b1;
          far_missing_seq[p][conn] = seq;
          far_last_nak[p][conn]    = due;
          record_at(due, nak_of(p, conn, seq));
        end else begin
          record_at(due, ack_of(p, conn, far_newest[p][conn]));
        end
      end
    endfunction

    task far_end_step(int count);
      repeat (count) begin
        step();
        far_end();
      end
    endtask

    function mtp_ref_frame unacked_frame(int p, int conn, logic [15:0] seq);
      foreach (model.port[p].flight[conn].item[i]) begin
        if (model.port[p].flight[conn].item[i].seq == seq && !model.port[p].flight[conn].item[i].freed)
          return model.port[p].flight[conn].item[i];
      end
      return null;
    endfunction

    // The two new frames that left last, back to back and each at least
    // RATE_FRAME_WORDS long, while both are still unacknowledged
    function bit last_pair(int p, output mtp_ref_frame first, output mtp_ref_frame second);
      mtp_ref_port target;
      int          last;
      target = model.port[p];
      first  = null;
      second = null;
      last   = target.sent_sof.size() - 1;
      if (last < 1) return 1'b0;
      if (!target.sent_new[last - 1] || !target.sent_new[last]) return 1'b0;
      if (target.sent_sof[last] != target.sent_eof[last - 1] + 1) return 1'b0;
      if (target.sent_eof[last - 1] - target.sent_sof[last - 1] < RATE_FRAME_WORDS - 1) return 1'b0;
      if (target.sent_eof[last] - target.sent_sof[last] < RATE_FRAME_WORDS - 1) return 1'b0;
      first  = unacked_frame(p, target.sent_conn[last - 1], target.sent_seq[last - 1]);
      second = unacked_frame(p, target.sent_conn[last], target.sent_seq[last]);
      return first != null && second != null;
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    task run_workload();
      logic [PORTS-1:0] all;
      all = '1;

      set_phase("bring-up");
      bring_up(all, dest_mask(DESTINATIONS), 1'b1, TABLE_SHARED, 1'b1);
      set_age(all, 512);

      set_phase("sustained traffic");
      random_nak_pct = 1;
      traffic(all, 1'b1);
      step(600);
      start_measure();
      step(1000);
      measuring  = 1'b0;
      figure_msg = lowest(measure_fab);
      check_input_rate(all, "sustained traffic");

      set_phase("backlog");
      random_nak_pct = 0;
      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;
      for (int p = 0; p < PORTS; p++) begin
        traffic_dests[p]  = random_mask(4);
        mac_ready_pct[p]  = 0;
      end
      step(400);
      for (int p = 0; p < PORTS; p++) mac_ready_pct[p] = 100;
      step(20);
      start_measure();
      step(1000);
      measuring    = 1'b0;
      figure_frame = lowest(measure_mac);
      for (int p = 0; p < PORTS; p++) $display("NOTE port %0d: %0d frame words in 1000 cycles", p, measure_mac[p]);
      drain();

      round_robin_all(all);
      link_burst_behind_backlog(all, 27);
      measure_replay_latency(all);

      set_phase("acknowledge flood");
      ack_flood(seed % PORTS, 1080, 1'b0);
      read_all_counters(all);

      set_phase("traffic before MBIST");
      size_weight[0] = 34;
      size_weight[1] = 33;
      size_weight[2] = 33;
      for (int p = 0; p < PORTS; p++) traffic_dests[p] = dest_mask(DESTINATIONS);
      traffic(all, 1'b1);
      step(200);
      run_mbist();

      set_phase("reset after MBIST");
      pulse_reset(RESET_MIN);
      step(12);
      wait_fabric_idle(400);
      bring_up(all, random_mask(4), 1'b1, TABLE_PAIRS, 1'b1);
      traffic(all, 1'b1);
      mgmt_noise_pct = 5;
      step(800);
      mgmt_noise_pct = 0;
      drain();
      read_all_counters(all);
      finish_run();
    endtask

    task run_reset();
      logic [PORTS-1:0] all;
      logic [63:0]      dests;
      all   = '1;
      dests = random_mask(8);
      for (int round = 0; round < 2; round++) begin
        set_phase($sformatf("random traffic %0d", round));
        bring_up(all, dests, 1'b1, round == 0 ? TABLE_PAIRS : TABLE_NONE, 1'b1);
        set_age(all, random.between(16, 300));
        for (int p = 0; p < PORTS; p++) begin
          traffic_duty[p]  = random.between(50, 100);
          mac_ready_pct[p] = random.between(60, 100);
        end
        random_nak_pct   = 3;
        random_stale_pct = 3;
        mgmt_noise_pct   = 10;
        traffic(all, 1'b1);
        step(random.between(300, 1000));
        mgmt_noise_pct = 0;
        reset_mid_traffic();
      end

      random_nak_pct   = 0;
      random_stale_pct = 0;
      reset_first_access(1'b0, seed % 2 == 0 ? 0 : PORTS - 1, dests);
      reset_first_access(1'b1, seed % 2 == 0 ? PORTS - 1 : 0, dests);

      set_phase("traffic after reset");
      bring_up(all, dests, 1'b1, TABLE_NONE, 1'b1);
      traffic(all, 1'b1);
      step(600);
      drain();
      short_reset_in_backlog(all, dests);
      read_all_counters(all);
      finish_run();
    endtask

    task run_mbist_test();
      logic [PORTS-1:0] usable;
      usable = '0;
      for (int p = 0; p < PORTS; p++) usable[p] = fail_expected[p] == 0;
      traffic_expected = usable != 0;

      // A stuck bit also corrupts functional reads, so traffic stays off the
      // partitions that hold one.
      set_phase("traffic before MBIST");
      if (usable != 0) begin
        bring_up(usable, random_mask(4), 1'b1, TABLE_SHARED, 1'b1);
        for (int p = 0; p < PORTS; p++) mac_ready_pct[p] = random.between(70, 100);
        traffic(usable, 1'b1);
        step(300);
      end
      run_mbist();

      set_phase("reset clears the fail flags");
      pulse_reset(RESET_MIN);
      step(12);
      set_bist(1'b1);
      step(16);
      for (int p = 0; p < PORTS; p++) mgmt_check(p, REG_BIST_FAIL);
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_check(TOP_TARGET, REG_MBIST_CYCLES);
      mgmt_sync();
      set_bist(1'b0);
      pulse_reset(RESET_MIN);
      step(12);
      wait_fabric_idle(400);

      set_phase("traffic after MBIST");
      if (usable != 0) begin
        bring_up(usable, random_mask(4), 1'b1, TABLE_PAIRS, 1'b1);
        traffic(usable, 1'b1);
        step(500);
      end
      drain();
      read_all_counters('1);
      finish_run();
    endtask

    task run_config();
      logic [PORTS-1:0] pair;
      logic [31:0]      data;
      int               first;
      int               second;
      int               dest;
      int               other;

      set_phase("register map");
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a <= 6; a++) mgmt_check(p, 12'(a));
        mgmt_check(p, REG_CONN_ENABLE0);
        mgmt_check(p, REG_CONN_ENABLE1);
      end
      mgmt_check(TOP_TARGET, REG_TOP_ID);
      mgmt_check(TOP_TARGET, REG_MBIST_STATUS);
      mgmt_check(TOP_TARGET, REG_MBIST_CYCLES);
      mgmt_check(TOP_TARGET, REG_MGMT_DROPPED);
      mgmt_check(3, 12'h007);
      mgmt_check(3, 12'h00C);
      mgmt_check(3, 12'h011);
      mgmt_check(3, 12'h026);
      mgmt_check(3, 12'h0FF);
      mgmt_check(3, 12'h300);
      mgmt_check(3, 12'hFFF);
      mgmt_check(TOP_TARGET, 12'h005);
      mgmt_check(TOP_TARGET, 12'h100);
      mgmt_check(TOP_TARGET, 12'hFFF);
      mgmt_write(TOP_TARGET, 12'h040, 32'hFFFF_FFFF);
      mgmt_check(TOP_TARGET, 12'h040);
      mgmt_write(5, 12'h030, 32'hFFFF_FFFF);
      mgmt_check(5, 12'h030);
      mgmt_write(TOP_TARGET, REG_MBIST_CTRL, 32'h1);
      void'(mgmt_push(8'h00, 0, REG_PORT_ID, '0));
      void'(mgmt_push(8'h03, TOP_TARGET, REG_TOP_ID, '0));
      void'(mgmt_push(8'hFF, 2, REG_AGE_LIMIT, 32'h55));
      for (int t = 9; t < 16; t++) void'(mgmt_push(t[0] ? OP_READ : OP_WRITE, t, REG_PORT_ID, 32'h1234));
      mgmt_check(2, REG_AGE_LIMIT);
      mgmt_sync();

      for (int p = 0; p < PORTS; p++) begin
        mgmt_write(p, REG_AGE_LIMIT,  32'(random.below(65536)));
        mgmt_write(p, REG_RETX_LIMIT, 32'(random.below(1 << 20)));
        configure_headers(p);
        for (int a = 1; a <= 6; a++) mgmt_check(p, 12'(a));
      end
      mgmt_sync();

      set_phase("full MAC table");
      first  = random.below(PORTS);
      second = (first + 1 + random.below(PORTS - 1)) % PORTS;
      pair   = '0;
      pair[first]  = 1'b1;
      pair[second] = 1'b1;
      mgmt_write(first, REG_VLAN, {25'h0, 3'(random.below(8)), 4'(1 + random.below(15))});
      for (int d = 0; d < TABLE_WRITABLE; d++) load_entry(first, d);
      for (int a = 0; a < 2 * TABLE_WRITABLE; a++) mgmt_check(first, REG_MAC_BASE + 12'(a));
      mgmt_write(second, REG_VLAN, {25'h0, 3'(random.below(8)), 4'(1 + random.below(15))});
      mgmt_write(second, REG_MAC_BASE, 32'(random.next()));
      for (int d = 0; d < DESTINATIONS; d++)
        mgmt_write(second, REG_MAC_BASE + 12'(2 * d + 1), {8'h00, 8'(random.below(256)), 16'(random.below(65536))});
      mgmt_write(first, REG_MAC_BASE + 12'(2 * 50), 32'hA5A5_0F0F);
      mgmt_write(first, REG_MAC_BASE + 12'(2 * 50 + 1), 32'h00C3_1234);
      mgmt_write(first, REG_MAC_BASE + 12'(2 * 53 + 1), 32'h003C_4321);
      mgmt_check(first, REG_MAC_BASE + 12'(2 * 53));
      mgmt_check(first, REG_MAC_BASE + 12'(2 * 53 + 1));
      mgmt_sync();

      set_phase("connections");
      set_age(pair, random.between(40, 200));
      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        for (int d = 0; d < DESTINATIONS; d++) begin
          start_conn(p, d, (d % 4 == 0) ? 16'hFFFF - 16'(random.below(6)) : 16'(random.below(65536)));
        end
        mgmt_check(p, REG_CONN_ENABLE0);
        mgmt_check(p, REG_CONN_ENABLE1);
        start_conn(p, 7, 16'h1234);
        mgmt_check(p, REG_STATE_BASE + 12'd7);
        traffic_dests[p] = dest_mask(DESTINATIONS);
        malformed_pct[p] = 3;
      end
      mgmt_sync();

      set_phase("configuration during traffic");
      random_stale_pct = 4;
      random_nak_pct   = 1;
      traffic(pair, 1'b1);
      step(300);
      for (int k = 0; k < 30; k++) begin
        int p;
        p = random.chance(50) ? first : second;
        case (random.below(5))
          0, 1: load_entry(p, random.below(DESTINATIONS));
          2: begin
            mgmt_write(p, REG_VLAN, 32'(random.below(128)));
            mgmt_write(p, REG_ETHERTYPE, 32'(random.below(65536)));
          end
          3: begin
            mgmt_write(p, REG_SRC_MAC_LO, 32'(random.next()));
            mgmt_write(p, REG_SRC_MAC_HI, 32'(random.below(65536)));
          end
          default: begin
            for (int r = 0; r < 6; r++) mgmt_check(p, REG_FRAMES_SENT + 12'(r));
            mgmt_check(p, REG_STATE_BASE + 12'(random.below(DESTINATIONS)));
          end
        endcase
        mgmt_sync();
        step(random.below(40));
      end

      // Records and messages for a connection are kept away from its flush,
      // which may take effect in any cycle between its request and answer.
      set_phase("flush and restart");
      dest  = random.below(DESTINATIONS);
      other = (dest + 1) % DESTINATIONS;
      traffic_dests[first][dest] = 1'b0;
      acker_hold[first][dest]    = 1'b1;
      step(60);
      mgmt_write(first, REG_CONN_FLUSH, 32'(dest));
      mgmt_check(first, REG_CONN_ENABLE0 + 12'(dest / 32));
      mgmt_check(first, REG_STATE_BASE + 12'(dest));
      mgmt_sync();
      push_message(first, dest, 1, 1'b0, -1);
      push_message(first, dest, 0, 1'b0, -1);
      step(80);
      push_beat(ack_of(first, dest, model.port[first].next_seq[dest] - 16'd1),
                nak_of(first, dest, model.port[first].next_seq[dest] - 16'd1));
      ack_sync();
      start_conn(first, dest, 16'hFFF0);
      mgmt_check(first, REG_STATE_BASE + 12'(dest));
      mgmt_sync();
      acker_hold[first][dest]    = 1'b0;
      traffic_dests[first][dest] = 1'b1;
      step(600);

      traffic_dests[second][other] = 1'b0;
      acker_hold[second][other]    = 1'b1;
      step(60);
      mgmt_write(second, REG_CONN_FLUSH, 32'(other));
      mgmt_sync();
      acker_hold[second][other] = 1'b0;
      start_conn(second, other, 16'h0100);
      mgmt_sync();
      traffic_dests[second][other] = 1'b1;
      step(400);

      random_stale_pct = 0;
      random_nak_pct   = 0;
      for (int p = 0; p < PORTS; p++) malformed_pct[p] = 0;
      drain();
      flush_in_message(first);
      config_every_port(random_mask(6));
      access_time_per_port();

      // Answers are taken in one cycle of four, so requests queue behind them
      set_phase("final reads with a slow answer stream");
      mgmt_out_ready_pct = 25;
      read_conn_states(first);
      read_conn_states(second);
      read_all_counters('1);
      mgmt_out_ready_pct = 100;
      finish_run();
    endtask

    task run_acks();
      logic [PORTS-1:0] all;
      mtp_ref_frame     frame [6];
      mtp_ref_frame     alias_frame;
      int               p;
      int               conn;
      int               replays;
      logic [15:0]      base;

      all = '1;
      set_phase("bring-up");
      bring_up(all, dest_mask(8), 1'b1, TABLE_SHARED, 1'b1);
      for (int q = 0; q < PORTS; q++) begin
        load_entry(q, ALIAS_CONN);
        load_entry(q, WRAP_CONN);
        load_entry(q, SPLICE_CONN);
        load_entry(q, WINDOW_CONN);
      end
      mgmt_sync();
      set_age(all, 4);
      ack_delay = 40;

      for (int round = 0; round < 2; round++) begin
        p    = (seed + 3 * round) % PORTS;
        conn = 1 + random.below(6);
        set_phase($sformatf("record pairs on port %0d connection %0d", p, conn));
        acker_hold[p][conn] = 1'b1;
        for (int i = 0; i < 6; i++) single_frame(p, conn, random.below(3), frame[i]);
        step(20);

        push_beat(ack_of(p, conn, frame[0].seq), ack_of(p, conn, frame[1].seq));
        push_beat(ack_of(p, conn, frame[3].seq), ack_of(p, conn, frame[2].seq));
        ack_sync();

        replays = model.port[p].replay_frames;
        push_beat(nak_of(p, conn, frame[4].seq), nak_of(p, conn, frame[4].seq));
        push_beat(nak_of(p, conn, frame[4].seq), empty_record());
        ack_sync();
        wait_replays(p, replays + 1);
        step(60);

        push_beat(nak_of(p, conn, frame[4].seq), ack_of(p, conn, frame[4].seq));
        ack_sync();
        step(40);
        push_beat(ack_of(p, conn, frame[5].seq), nak_of(p, conn, frame[5].seq));
        ack_sync();

        single_frame(p, conn, 1, frame[0]);
        single_frame(p, conn, 0, frame[1]);
        push_beat(nak_of(p, conn, frame[0].seq), empty_record());
        push_beat(ack_of(p, conn, frame[1].seq), empty_record());
        ack_sync();
        step(40);
        acker_hold[p][conn] = 1'b0;

        set_phase($sformatf("stale NAK aliasing on port %0d", p));
        start_conn(p, ALIAS_CONN, 16'd330);
        mgmt_sync();
        acker_hold[p][ALIAS_CONN] = 1'b1;
        single_frame(p, ALIAS_CONN, 1, frame[0]);
        single_frame(p, ALIAS_CONN, 0, frame[1]);
        push_beat(nak_of(p, ALIAS_CONN, 16'd299), nak_of(p, ALIAS_CONN, 16'd331 + 16'd32));
        push_beat(ack_of(p, ALIAS_CONN, 16'd299), ack_of(p, ALIAS_CONN, 16'd300));
        ack_sync();
        step(40);
        push_beat(ack_of(p, ALIAS_CONN, 16'd331), nak_of(p, ALIAS_CONN, 16'd331));
        ack_sync();
        acker_hold[p][ALIAS_CONN] = 1'b0;

        set_phase($sformatf("sequence wrap on port %0d", p));
        start_conn(p, WRAP_CONN, 16'hFFFD);
        mgmt_sync();
        acker_hold[p][WRAP_CONN] = 1'b1;
        for (int i = 0; i < 5; i++) single_frame(p, WRAP_CONN, random.below(3), frame[i]);
        push_beat(ack_of(p, WRAP_CONN, 16'hFFFF), nak_of(p, WRAP_CONN, 16'h0000));
        ack_sync();
        step(40);
        push_beat(ack_of(p, WRAP_CONN, 16'h0001), empty_record());
        ack_sync();
        acker_hold[p][WRAP_CONN] = 1'b0;

        set_phase($sformatf("NAK during a new frame on port %0d", p));
        set_age(all, 400);
        start_conn(p, SPLICE_CONN, 16'(random.next()));
        mgmt_sync();
        acker_hold[p][SPLICE_CONN] = 1'b1;
        for (int i = 0; i < 6; i++) push_message(p, SPLICE_CONN, 2, 1'b0, -1);
        push_message(p, SPLICE_CONN, 0, 1'b0, -1);
        push_message(p, SPLICE_CONN, 0, 1'b0, -1);
        wait_new_frames(p, model.port[p].new_frames + 1);
        alias_frame = model.port[p].flight[SPLICE_CONN].item[model.port[p].flight[SPLICE_CONN].item.size() - 1];
        for (int i = 0; i < 6; i++) push_message(p, SPLICE_CONN, 2, 1'b0, -1);
        while (!(model.port[p].in_frame && model.port[p].frame_new)) step();
        replays = seamless_replays[p];
        push_beat(nak_of(p, SPLICE_CONN, alias_frame.seq), empty_record());
        ack_sync();
        wait_new_frames(p, model.port[p].new_frames);
        wait_replays(p, model.port[p].replay_frames);
        step(40);
        if (seamless_replays[p] == replays)
          mismatch($sformatf("port %0d: replay of seq %0d did not follow the new frame without an idle cycle", p, alias_frame.seq));
        acker_hold[p][SPLICE_CONN] = 1'b0;
        set_age(all, 4);
        drain();
      end

      case_relay_pairs(0, 3, 4);
      set_retx(all, 200);
      case_record_pairs(seed % PORTS, 1);
      case_window_naks((seed + 1) % PORTS, 2, WINDOW_CONN);
      case_nak_then_ack((seed + 2) % PORTS);
      case_duplicate_nak();
      case_ack_in_replay();
      case_replay_pair(8'h55);
      case_tight_nak('1);
      case_nak_every_tag('1);
      case_ack_reach('1);
      case_deep_window('1);
      set_retx(all, 32'h10000);

      set_phase("records to every port in one beat stream");
      for (int q = 0; q < PORTS; q++) traffic_dests[q] = dest_mask(8);
      random_stale_pct = 10;
      random_nak_pct   = 4;
      traffic(all, 1'b1);
      step(800);
      random_stale_pct = 0;
      random_nak_pct   = 0;
      drain();

      set_phase("every record to one port");
      p = seed % PORTS;
      for (int c = 1; c < 8; c++) acker_hold[p][c] = 1'b1;
      for (int c = 1; c < 8; c++) push_message(p, c, random.below(3), 1'b0, -1);
      wait_new_frames(p, model.port[p].new_frames + 7);
      ack_flood(p, 1200, 1'b1);
      for (int c = 1; c < 8; c++) acker_hold[p][c] = 1'b0;
      drain();
      window_sixteen();
      read_all_counters(all);
      for (int q = 0; q < PORTS; q++) read_conn_states(q, dest_mask(8) | (64'h7 << ALIAS_CONN));
      finish_run();
    endtask

    task run_queueing();
      logic [PORTS-1:0] pair;
      int               first;
      int               second;
      int               count_before;

      first  = seed % PORTS;
      second = (first + 4) % PORTS;
      pair   = '0;
      pair[first]  = 1'b1;
      pair[second] = 1'b1;

      set_phase("bring-up");
      bring_up(pair, dest_mask(DESTINATIONS), 1'b1, TABLE_SHARED, 1'b1);

      set_phase("round robin over all destinations");
      size_weight[0] = 0;
      size_weight[1] = 1;
      size_weight[2] = 3;
      for (int p = 0; p < PORTS; p++) if (pair[p]) mac_ready_pct[p] = 0;
      traffic(pair, 1'b1);
      step(300);
      size_weight[0] = 1;
      size_weight[1] = 0;
      size_weight[2] = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        round_robin[p]   = 1'b1;
        mac_ready_pct[p] = 100;
      end
      step(100);
      start_measure();
      step(1000);
      measuring = 1'b0;
      $display("NOTE round robin: %0d and %0d message words in 1000 cycles on ports %0d and %0d",
               measure_fab[first], measure_fab[second], first, second);
      check_input_rate(pair, "round robin");
      for (int p = 0; p < PORTS; p++) round_robin[p] = 1'b0;
      drain();

      // Every destination falls due once a cycle, while frames leave freely
      set_phase("age bound over all destinations");
      set_age(pair, 40);
      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        round_robin[p]   = 1'b1;
        mac_ready_pct[p] = 100;
      end
      traffic(pair, 1'b1);
      step(800);
      for (int p = 0; p < PORTS; p++) round_robin[p] = 1'b0;
      drain();

      set_phase("storage pressure");
      set_age(pair, 65535);
      size_weight[0] = 30;
      size_weight[1] = 30;
      size_weight[2] = 40;
      for (int p = 0; p < PORTS; p++) if (pair[p]) mac_ready_pct[p] = 85;
      traffic(pair, 1'b1);
      start_measure();
      step(2500);
      measuring = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (!pair[p]) continue;
        $display("NOTE storage pressure: port %0d took %0d message words and sent %0d frame words in 2500 cycles",
                 p, measure_fab[p], measure_mac[p]);
        if (measure_mac[p] < 500) mismatch($sformatf("port %0d: only %0d frame words under storage pressure", p, measure_mac[p]));
      end
      traffic(pair, 1'b0);
      wait_fabric_idle(2000);
      set_age(pair, 32);
      drain();
      case_pressure_order(pair);
      case_link_burst(pair, 24);
      case_link_reuse(pair, 28);

      for (int age = 0; age < 2; age++) begin
        set_phase($sformatf("AGE_LIMIT %0d", age));
        set_age(pair, age);
        size_weight[0] = 10;
        size_weight[1] = 40;
        size_weight[2] = 50;
        for (int p = 0; p < PORTS; p++) begin
          if (!pair[p]) continue;
          traffic_dests[p] = random_mask(3);
          traffic_duty[p]  = 100;
          mac_ready_pct[p] = 90;
        end
        traffic(pair, 1'b1);
        step(900);
        drain();
      end

      case_pressure_hold(pair);

      set_phase("single 16-byte message");
      set_age(pair, 20);
      count_before = model.port[first].padded_frames;
      push_message(first, 5, 0, 1'b0, -1);
      step(200);
      push_message(first, 6, 0, 1'b0, -1);
      push_message(second, 7, 0, 1'b0, -1);
      drain();
      if (model.port[first].padded_frames < count_before + 2)
        mismatch($sformatf("port %0d: %0d padded single-granule frames, expected %0d", first,
                           model.port[first].padded_frames, count_before + 2));
      read_all_counters('1);
      finish_run();
    endtask

    task run_lost();
      logic [PORTS-1:0] all;
      mtp_ref_frame     lost_frame;
      mtp_ref_frame     spare;
      int               p;
      int               conn;
      int               timer_before;
      int               frames_before;
      logic [31:0]      data;

      all  = '1;
      p    = seed % PORTS;
      conn = 3;
      set_phase("bring-up");
      bring_up(all, dest_mask(8), 1'b1, TABLE_SHARED, 1'b1);
      set_age(all, 16);
      // An odd limit, so that a count-down with a wrong high bit cannot hit
      // its expiry value on the way down
      set_retx('1, 401);

      set_phase($sformatf("lost frame on port %0d", p));
      acker_hold[p][conn] = 1'b1;
      single_frame(p, conn, 2, lost_frame);
      timer_before = model.port[p].timer_replays;
      for (int i = 0; i < 6; i++) push_message(p, 1 + i % 2, random.below(3), 1'b0, -1);
      traffic(all, 1'b1);
      traffic_on[p] = 1'b0;
      step(1000);
      traffic(all, 1'b0);
      wait_fabric_idle(3000);
      step(200);
      if (model.port[p].timer_replays < timer_before + 2)
        mismatch($sformatf("port %0d: %0d timer replays of the unacknowledged frame, expected at least 2",
                           p, model.port[p].timer_replays - timer_before));
      push_beat(ack_of(p, conn, lost_frame.seq), empty_record());
      ack_sync();
      acker_hold[p][conn] = 1'b0;
      drain();

      set_phase("timer off");
      set_retx('1, 0);
      acker_hold[p][conn] = 1'b1;
      single_frame(p, conn, 1, lost_frame);
      timer_before = model.port[p].timer_replays;
      step(900);
      if (model.port[p].timer_replays != timer_before)
        mismatch($sformatf("port %0d: timer replays with RETX_LIMIT 0", p));
      push_beat(ack_of(p, conn, lost_frame.seq), empty_record());
      ack_sync();
      acker_hold[p][conn] = 1'b0;
      set_retx('1, 600);

      set_phase("flush with frames in flight");
      conn = 5;
      acker_hold[p][conn] = 1'b1;
      set_age(all, 2000);
      for (int i = 0; i < 3; i++) single_frame(p, conn, 2, spare);
      push_beat(nak_of(p, conn, spare.seq), empty_record());
      push_message(p, conn, 1, 1'b0, -1);
      wait_fabric_idle(200);
      ack_sync();
      mgmt_write(p, REG_CONN_FLUSH, 32'(conn));
      mgmt_check(p, REG_CONN_ENABLE0);
      mgmt_check(p, REG_STATE_BASE + 12'(conn));
      mgmt_sync();
      ack_sync();
      frames_before = model.port[p].new_frames;
      push_message(p, conn, 2, 1'b0, -1);
      push_message(p, conn, 0, 1'b0, -1);
      push_beat(ack_of(p, conn, spare.seq), nak_of(p, conn, spare.seq));
      ack_sync();
      step(900);
      acker_hold[p][conn] = 1'b0;
      mgmt_check(p, REG_MSG_DROPPED);
      mgmt_check(p, REG_STATE_BASE + 12'(conn));
      start_conn(p, conn, 16'h8000);
      mgmt_sync();
      set_age(all, 16);
      single_frame(p, conn, 0, spare);
      if (spare.seq != 16'h8000) mismatch($sformatf("port %0d: first frame after CONN_START has seq %04h", p, spare.seq));

      set_phase("ring held by a lost frame");
      set_retx('1, 0);
      conn = 6;
      acker_hold[p][conn] = 1'b1;
      single_frame(p, conn, 2, lost_frame);
      traffic_dests[p] = dest_mask(8);
      traffic_dests[p][conn] = 1'b0;
      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;
      traffic_on[p] = 1'b1;
      step(1000);
      frames_before = model.port[p].new_frames;
      step(200);
      $display("NOTE port %0d: %0d new frames in 200 cycles behind the lost frame", p, model.port[p].new_frames - frames_before);
      mgmt_write(p, REG_CONN_FLUSH, 32'(conn));
      mgmt_sync();
      frames_before = model.port[p].new_frames;
      step(400);
      if (model.port[p].new_frames == frames_before)
        mismatch($sformatf("port %0d: no new frames after the flush freed the ring head", p));
      traffic_on[p] = 1'b0;
      acker_hold[p][conn] = 1'b0;
      drain();
      start_conn(p, conn, 16'h0042);
      mgmt_sync();

      case_lost_ring(p, (p + 1) % PORTS);
      case_far_end((p + 2) % PORTS);
      mgmt_write((p + 3) % PORTS, REG_RETX_LIMIT, 32'd200);
      case_restart((p + 3) % PORTS, 2);
      case_flush_waiting((p + 4) % PORTS, 3);
      case_timer_and_ack();
      case_restart_full_queue(RESTART_PORT);
      case_restart_slow_mac(RESTART_PORT, 0);
      case_restart_fill_queue(RESTART_PORT);
      case_restart_flight_full(RESTART_PORT);
      case_restart_discard(DISCARD_PORT);
      case_flush_burst_start(BURST_PORT);
      case_flush_burst_start(DISCARD_PORT);
      case_discard_buffered(DISCARD_PORT);
      read_conn_states(p);
      read_all_counters(all);
      finish_run();
    endtask

    task run_restart();
      set_phase("bring-up");
      bring_up(one_port(RESTART_PORT), dest_mask(DESTINATIONS), 1'b1, TABLE_PAIRS, 1'b1);
      case_restart_full_queue(RESTART_PORT);
      case_restart_slow_mac(RESTART_PORT, 0);
      case_restart_fill_queue(RESTART_PORT);
      case_restart_flight_full(RESTART_PORT);
      case_restart_discard(DISCARD_PORT);
      case_flush_burst_start(BURST_PORT);
      case_flush_burst_start(DISCARD_PORT);
      case_discard_buffered(DISCARD_PORT);
      read_all_counters(one_port(RESTART_PORT) | one_port(BURST_PORT) | one_port(DISCARD_PORT));
      finish_run();
    endtask

    task run_malformed();
      logic [PORTS-1:0] all;
      logic [63:0]      dests;
      int               early [$];
      all   = '1;
      dests = random_mask(16);
      set_phase("bring-up");
      bring_up(all, dests, 1'b1, TABLE_SHARED, 1'b1);
      set_age(all, random.between(8, 120));

      set_phase("malformed messages");
      for (int p = 0; p < PORTS; p++) begin
        malformed_pct[p] = 15;
        mac_ready_pct[p] = random.between(70, 100);
        traffic_duty[p]  = random.between(70, 100);
      end
      traffic(all, 1'b1);
      for (int k = 0; k < 40; k++) begin
        case (random.below(5))
          0: mgmt_raw(1'b0, random.next());
          1: begin
            mgmt_raw(1'b1, {OP_WRITE, 8'hEE, 4'(random.below(PORTS)), REG_CONN_FLUSH, 32'h0});
            mgmt_check(random.below(PORTS), REG_MSG_DROPPED);
          end
          2: begin
            mgmt_raw(1'b1, {OP_READ, 8'hDD, 4'(TOP_TARGET), REG_TOP_ID, 32'h0});
            mgmt_raw(1'b1, {OP_WRITE, 8'hDC, 4'(random.below(PORTS)), REG_CONN_FLUSH, 32'h0});
            mgmt_check(TOP_TARGET, REG_MGMT_DROPPED);
          end
          3: mgmt_check(random.below(PORTS), REG_WORD_DROPPED);
          default: mgmt_check(TOP_TARGET, REG_MGMT_DROPPED);
        endcase
        mgmt_sync();
        step(random.below(60));
      end
      for (int p = 0; p < PORTS; p++) malformed_pct[p] = 0;
      step(100);
      drain();
      skid_fill(all, first_set(dests, 0), first_set(dests, 1));
      $display("FIGURE stall_words_past_storage %0d", figure_skid);
      for (int i = 0; i < 12; i++) early.push_back(first_set(dests, 4 + i));
      case_closed_full_skid(all, early, first_set(dests, 0), first_set(dests, 1), first_set(dests, 2), first_set(dests, 3));
      case_closed_full_fill(all, early, first_set(dests, 1), first_set(dests, 2));
      read_all_counters(all);
      finish_run();
    endtask

    // A port whose queue is mostly open frames takes a message word in every
    // cycle, and two frames that left back to back are NAKed as the next new
    // frame starts, so their replays follow it one after the other. The first
    // window has no replay. A short window fails.
    // 80-byte messages to all destinations with AGE_LIMIT 4000 hold the queue
    // at the pressure threshold, with open frames in most blocks. Frames are
    // ACKed 60 cycles after they leave, so that no ACK reaches a NAKed frame
    // before its replay is picked.
    task run_replay_rate();
      logic [PORTS-1:0] port;
      mtp_ref_port      target;
      mtp_ref_frame     first;
      mtp_ref_frame     second;
      longint           window_end;
      longint           next_pair;
      longint           nak_cycle;
      longint           last_word;
      longint           words_before;
      int               replays_before;
      int               pairs;
      int               stage;
      int               p;
      bit               adjoining;

      p      = RATE_PORT;
      port   = one_port(p);
      target = model.port[p];
      set_phase("bring-up");
      bring_up(port, dest_mask(DESTINATIONS), 1'b1, TABLE_SHARED, 1'b1);
      set_age(port, 4000);
      ack_delay      = 60;
      size_weight[0] = 0;
      size_weight[1] = 0;
      size_weight[2] = 1;

      set_phase("open frames fill the queue");
      traffic(port, 1'b1);
      step(1500);

      set_phase("window without replays");
      start_measure();
      step(RATE_WINDOW);
      close_window(port, "replay_rate", 0);

      pairs = 0;
      for (int w = 1; w <= RATE_PAIR_WINDOWS; w++) begin
        set_phase($sformatf("replay pairs in window %0d", w));
        start_measure();
        window_end = cycle + RATE_WINDOW;
        next_pair  = cycle + 100;
        stage      = 0;
        while (cycle < window_end) begin
          step();
          case (stage)

            // NAKs as a new frame starts
            0: if (cycle >= next_pair && cycle < window_end - 150 && target.in_frame && target.frame_new &&
                   target.sof_cycle == cycle && last_pair(p, first, second)) begin
              nak_cycle      = cycle + 1;
              words_before   = measure_fab[p];
              replays_before = target.replay_frames;
              record_at(nak_cycle, nak_of(p, first.conn, first.seq));
              record_at(nak_cycle, nak_of(p, second.conn, second.seq));
              stage = 1;
            end

            // Both replays sent
            1: begin
              if (target.replay_frames >= replays_before + 2 && !target.in_frame) begin
                adjoining = !target.sent_new[$ - 1] && !target.sent_new[$] &&
                            target.sent_sof[$] == target.sent_eof[$ - 1] + 1;
                last_word = cycle;
                stage     = 2;
              end else if (cycle > nak_cycle + 200) begin
                fail_now($sformatf("replay_rate: port %0d sent %0d of the 2 replays NAKed at cycle %0d",
                                   p, target.replay_frames - replays_before, nak_cycle));
              end
            end

            // Words taken over the pair
            default: if (cycle == last_word + 16) begin
              $display("NOTE replay_rate port %0d pair %0d: seq %0d and %0d NAKed at cycle %0d, replayed %s, %0d words taken in the %0d cycles to 16 after the last replayed word",
                       p, pairs, first.seq, second.seq, nak_cycle, adjoining ? "back to back" : "apart",
                       measure_fab[p] - words_before, cycle - nak_cycle);
              pairs++;
              next_pair = cycle + RATE_PAIR_GAP;
              stage     = 0;
            end
          endcase
        end
        close_window(port, "replay_rate", w);
      end
      report_rate("replay_rate");
      if (pairs < RATE_PAIR_WINDOWS)
        mismatch($sformatf("replay_rate: only %0d replay pairs in %0d windows", pairs, RATE_PAIR_WINDOWS));

      set_phase("drain");
      traffic(port, 1'b0);
      wait_fabric_idle(400);
      set_age(port, 2);
      drain();
      read_all_counters(port);
      finish_run();
    endtask

    // Every port takes a message word in every cycle, to all connections
    // with sizes equally likely, and the far end NAKs 3% of new frames. Six
    // windows follow a warm-up of 2000 cycles.
    task run_replay_rate_random();
      logic [PORTS-1:0] all;
      int               age;

      all = '1;
      set_phase("bring-up");
      bring_up(all, dest_mask(DESTINATIONS), 1'b1, TABLE_PAIRS, 1'b1);

      // Age limits, and the far end in place of the acknowledge generator
      for (int p = 0; p < PORTS; p++) begin
        age = (p < PORTS / 2) ? 256 : random.between(32, 4000);
        mgmt_write(p, REG_AGE_LIMIT, 32'(age));
        $display("NOTE replay_rate_random port %0d AGE_LIMIT %0d", p, age);
        acker_on[p] = 1'b0;
      end
      mgmt_sync();
      size_weight[0] = 1;
      size_weight[1] = 1;
      size_weight[2] = 1;

      set_phase("warm-up");
      traffic(all, 1'b1);
      far_end_step(2000);

      set_phase("measured windows");
      for (int w = 0; w < RATE_WINDOWS; w++) begin
        start_measure();
        far_end_step(RATE_WINDOW);
        close_window(all, "replay_rate_random", w);
      end
      report_rate("replay_rate_random");

      // The bench's own acknowledge generator takes over for the drain, so
      // its backlog of frames that the far end answered is dropped first.
      set_phase("drain");
      traffic(all, 1'b0);
      far_end_step(200);
      wait_fabric_idle(400);
      for (int p = 0; p < PORTS; p++) model.port[p].acker.delete();
      drain();
      read_all_counters(all);
      finish_run();
    endtask

    task run();
      $display("NOTE test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
      read_stuck_plusargs();

      bus.rst_n = 1'b0;
      step(1);
      checks_on = 1'b1;
      step(RESET_MIN - 1);
      bus.rst_n = 1'b1;
      step(12);

      case (test_name)
        "workload":  begin cycle_limit = 90000;  run_workload();   end
        "reset":     begin cycle_limit = 60000;  run_reset();      end
        "mbist":     begin cycle_limit = 60000;  run_mbist_test(); end
        "config":    begin cycle_limit = 60000;  run_config();     end
        "acks":      begin cycle_limit = 60000;  run_acks();       end
        "queueing":  begin cycle_limit = 60000;  run_queueing();   end
        "lost":      begin cycle_limit = 60000;  run_lost();       end
        "restart":   begin cycle_limit = 60000;  run_restart();    end
        "malformed": begin cycle_limit = 60000;  run_malformed();  end
        "replay_rate":        begin cycle_limit = 30000;  run_replay_rate();        end
        "replay_rate_random": begin cycle_limit = 60000;  run_replay_rate_random(); end
        default:     fail_now($sformatf("unknown +test=%s", test_name));
      endcase
    endtask
  endclass

endpackage
