`timescale 1ns / 1ps

module gau_tb;

  // register indices
  localparam int REG_CONTROL = 0;
  localparam int REG_EXPECTED = 1;
  localparam int REG_TIMEOUT = 2;
  localparam int REG_MEMBERSHIP = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_ID = 0;
  localparam int REG_DUPLICATES = 1;
  localparam int REG_DISABLED_DROPS = 2;
  localparam int REG_FEED_B_CONFIG_DROPS = 3;
  localparam int REG_BAD_CONFIG_DROPS = 4;
  localparam int REG_GAPS = 5;
  localparam int REG_SNAPSHOTS_IGNORED = 6;
  localparam int REG_TICKS = 7;
  localparam int GLOBAL_CHANNEL = 63;

  // opcodes
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_MEMBER = 3;
  localparam int OP_REPORT = 4;

  // tagging and walk slack, in cycles
  localparam int STALE_SETTLE = 6;
  localparam int QUIET_WINDOW = 24;
  localparam int FLAG_SLACK = 8;
  localparam int SUSPECT_DELAY = 8;
  localparam int CLEAR_FIRST_SLACK = 16;

  // edges from transfer to lane for an in-order descriptor, and from core_rst_n rising to the first transfer
  localparam int IN_ORDER_LATENCY = 8;
  localparam int READY_EDGE = 36;
  localparam int SYNC_EDGES = 2;

  // channels that set the round-robin pointer ahead of a merge case
  localparam int PROBE_A = 38;
  localparam int PROBE_B = 39;

  localparam real REF_PERIOD_NS = 6.4;

  typedef struct {
    logic [63:0] data;
    int idle;
    longint due;
    int id;
  } feed_item_t;

  typedef struct {
    logic [63:0] body;
    longint first_cycle;
    longint delivered_cycle;
    bit delivered;
  } record_t;

  typedef struct {
    int id;
    int opcode;
    int channel;
    int register_index;
    bit [9:0] tag;
    bit [7:0] gap_number;
  } request_t;

  typedef struct {
    longint cycle;
    int channel;
    bit [31:0] first_missing;
    bit [7:0] number;
    int cause;
  } gap_event_t;

  typedef struct {
    longint cycle;
    int channel;
    bit [31:0] number;
    int kind;
    bit [11:0] instrument;
  } delivery_t;

  typedef struct {
    int channel;
    bit op;
    longint start;
    longint finish;
    int words;
  } walk_t;

  typedef struct {
    int channel;
    bit op;
    longint cycle;
  } take_t;

  typedef struct {
    int channel;
    bit [31:0] number;
    longint cycle;
    bit [11:0] instrument;
  } suspect_t;

  // ports
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic core_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic feed_a_valid = 1'b0;
  logic feed_a_ready;
  logic [63:0] feed_a_desc = '0;
  logic feed_b_valid = 1'b0;
  logic feed_b_ready;
  logic [63:0] feed_b_desc = '0;
  logic [65:0] egr_desc;
  logic [52:0] egr_inv;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gau dut (
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .core_rst_n(core_rst_n),
    .ref_rst_n(ref_rst_n),
    .feed_a_valid(feed_a_valid),
    .feed_a_ready(feed_a_ready),
    .feed_a_desc(feed_a_desc),
    .feed_b_valid(feed_b_valid),
    .feed_b_ready(feed_b_ready),
    .feed_b_desc(feed_b_desc),
    .egr_desc(egr_desc),
    .egr_inv(egr_inv),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  real period_ns = 1.0;
  string test_name = "workload";
  bit print_lanes = 1'b0;
  bit checking = 1'b1;
  bit failed = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  // A fill loses to a gap operation issued no later than the fill's first merge cycle, and that gap's
  // event is sampled IN_ORDER_LATENCY edges after the fill was taken, so only older fills count as skipped.
  int skip_guard = IN_ORDER_LATENCY + 1;
  event sampled;
  event pulse_request;
  int num_channels = 0;
  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  bit [63:0] idle_state = 64'h2545_f491_4f6c_dd1d;
  bit hold_writes = 1'b0;
  logic [63:0] held_writes [$];
  bit ref_running = 1'b1;

  // feed sources
  feed_item_t test_queue [2][$];
  feed_item_t bulk_queue [2][$];
  feed_item_t current [2];
  bit presenting [2] = '{1'b0, 1'b0};
  longint reference_cycle [2] = '{0, 0};
  longint transfer_cycle [int];
  longint transfers_total = 0;
  int next_id = 0;
  bit [9:0] next_tag = 10'd1;

  // reset observation
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  bit release_pending = 1'b0;
  int release_edges = 0;
  bit ready_risen [2] = '{1'b0, 1'b0};
  longint ready_rise_cycle [2] = '{0, 0};
  longint first_transfer_after_release [2] = '{0, 0};
  longint release_cycle = 0;
  longint ref_release_cycle = 0;
  int lanes_idle_cycles = 0;
  int quiet_cycles = 0;
  bit lanes_held_idle = 1'b0;

  // configuration beliefs
  bit enabled [64];
  bit [15:0] timeout [64];
  bit [9:0] member_base [64];
  bit [10:0] member_length [64];
  bit [43:0] membership [1024];
  bit membership_written [1024];

  // sequence beliefs
  record_t records [bit [37:0]];
  bit exp_known [64];
  bit [31:0] exp_seq [64];
  int region_cause [64];
  bit [31:0] region_first [64];
  bit [31:0] region_last [64];
  int region_count [64];
  longint region_cycle [64];
  bit latest_valid [64];
  bit [31:0] latest_received [64];
  int expected_cause [64];
  delivery_t delivered_log [$];

  // gap and walk beliefs
  bit gapped [64];
  bit [7:0] gap_number [64];
  bit set_pending [64];
  bit clear_pending [64];
  longint clear_raise_cycle [64];
  longint set_cancel_cycle [64];
  longint walk_start_cycle [64][2];
  take_t takes [$];
  suspect_t suspects [$];
  gap_event_t gap_log [$];
  walk_t walk_log [$];
  bit walk_active = 1'b0;
  int walk_channel = 0;
  bit walk_op = 1'b0;
  int walk_position = 0;
  longint walk_first_cycle = 0;
  bit [52:0] walk_words [$];
  int walk_offsets [$];
  longint last_walk_activity = -1000;

  // tagging beliefs
  bit stale [4096];
  longint stale_cycle [4096];
  bit protect [64];
  int protect_phase [64];
  bit [63:0] wait_sets [64];
  longint clear_end [64];
  int protect_members [64][$];
  int protect_count [4096];

  // counters as the bench sees them
  request_t requests [$];
  bit [31:0] response_value [int];
  bit response_accepted [int];
  longint response_cycle [int];
  int gaps_total = 0;
  longint last_gap_cycle = -1000;
  longint last_ignored_cycle = -1000;
  int snapshots_ignored = 0;
  int bad_config_drops = 0;
  int feed_b_config_drops = 0;
  int disabled_drops = 0;
  longint descriptor_transfers = 0;
  longint delivered_count = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // a stopped clk_ref rests low
  initial begin
    #(1.37);
    forever begin
      #(REF_PERIOD_NS / 2.0);
      if (ref_running || clk_ref) clk_ref = ~clk_ref;
    end
  end

  class bench;

    static bit drive_valid [2];
    static logic [63:0] drive_data [2];

    static function automatic void fail(string message);
      if (!failed) $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
      failed = 1'b1;
      $finish;
    endfunction

    static function automatic bit [31:0] random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[31:0];
    endfunction

    static function automatic int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    // idle bus contents come from their own generator so that they do not move the stimulus
    static function automatic bit [63:0] idle_pattern();
      idle_state = idle_state ^ (idle_state << 13);
      idle_state = idle_state ^ (idle_state >> 7);
      idle_state = idle_state ^ (idle_state << 17);
      return idle_state;
    endfunction

    static function automatic longint ticks_to_cycles(real ticks);
      return longint'($ceil(ticks * REF_PERIOD_NS / period_ns));
    endfunction

    // packet builders
    static function automatic logic [63:0] make_descriptor(int channel, bit [31:0] number, bit [11:0] instrument,
                                                           bit [3:0] message_type = 4'd1, bit [9:0] handle = 10'd0);
      return {channel[5:0], number, instrument, message_type, handle};
    endfunction

    static function automatic logic [63:0] make_config(int opcode, int channel, int register_index, bit [31:0] value,
                                                       bit [9:0] tag);
      return {opcode[2:0], channel[5:0], register_index[3:0], value, 5'd0, 4'd15, tag};
    endfunction

    static function automatic logic [63:0] make_member_write(int word, bit [43:0] slots);
      return {3'd3, 3'd0, slots, 4'd15, word[9:0]};
    endfunction

    static function automatic bit [10:0] member_slot(int instrument);
      if (instrument < 0) return 11'd0;
      return {1'b1, instrument[11:2]};
    endfunction

    static function automatic bit [43:0] member_word(int slot3, int slot2, int slot1, int slot0);
      return {member_slot(slot3), member_slot(slot2), member_slot(slot1), member_slot(slot0)};
    endfunction

    // instruments of the short lists: channel, word and slot
    static function automatic int list_instrument(int channel, int word, int slot);
      return (channel << 4) | (word << 2) | slot;
    endfunction

    static function automatic int list_base(int channel);
      return 200 + 4 * channel;
    endfunction

    // feed drivers

    static function automatic bit eligible(int feed, feed_item_t item, longint edge_next);
      return edge_next >= item.due && edge_next - reference_cycle[feed] - 1 >= item.idle;
    endfunction

    static function automatic void drive_feed(int feed);
      longint edge_next = cycle + 1;
      if (!presenting[feed]) begin
        if (test_queue[feed].size() > 0 && eligible(feed, test_queue[feed][0], edge_next)) begin
          current[feed] = test_queue[feed].pop_front();
          presenting[feed] = 1'b1;
        end else if (test_queue[feed].size() == 0 && bulk_queue[feed].size() > 0 &&
                     eligible(feed, bulk_queue[feed][0], edge_next)) begin
          current[feed] = bulk_queue[feed].pop_front();
          presenting[feed] = 1'b1;
        end
      end
      drive_valid[feed] = presenting[feed];
      drive_data[feed] = presenting[feed] ? current[feed].data : idle_pattern();
    endfunction

    // scoreboard state

    static function automatic void scoreboard_reset();
      records.delete();
      requests.delete();
      takes.delete();
      suspects.delete();
      walk_words.delete();
      walk_offsets.delete();
      for (int channel = 0; channel < 64; channel++) begin
        enabled[channel] = 1'b0;
        timeout[channel] = '0;
        member_base[channel] = '0;
        member_length[channel] = '0;
        exp_known[channel] = 1'b1;
        exp_seq[channel] = '0;
        region_cause[channel] = 0;
        region_count[channel] = 0;
        latest_valid[channel] = 1'b0;
        gapped[channel] = 1'b0;
        gap_number[channel] = '0;
        set_pending[channel] = 1'b0;
        clear_pending[channel] = 1'b0;
        clear_raise_cycle[channel] = -1000000;
        set_cancel_cycle[channel] = -1000000;
        walk_start_cycle[channel][0] = -1000000;
        walk_start_cycle[channel][1] = -1000000;
        protect[channel] = 1'b0;
        protect_phase[channel] = 0;
        wait_sets[channel] = '0;
        protect_members[channel].delete();
      end
      for (int instrument = 0; instrument < 4096; instrument++) begin
        stale[instrument] = 1'b0;
        stale_cycle[instrument] = -1000000;
        protect_count[instrument] = 0;
      end
      walk_active = 1'b0;
      gaps_total = 0;
      snapshots_ignored = 0;
      bad_config_drops = 0;
      feed_b_config_drops = 0;
      disabled_drops = 0;
      descriptor_transfers = 0;
      delivered_count = 0;
      last_walk_activity = cycle;
    endfunction

    // membership lists

    static function automatic bit [52:0] lane_word(bit op, bit [43:0] word);
      bit [52:0] result = '0;
      result[52] = op;
      for (int slot = 0; slot < 4; slot++) begin
        bit [10:0] entry = word[11 * slot +: 11];
        if (entry[10]) result[13 * slot +: 13] = {1'b1, entry[9:0], slot[1:0]};
      end
      return result;
    endfunction

    static function automatic bit lane_match(bit [52:0] seen, bit [52:0] expected);
      if (seen[52] != expected[52]) return 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        bit [12:0] a = seen[13 * slot +: 13];
        bit [12:0] b = expected[13 * slot +: 13];
        if (a[12] != b[12]) return 1'b0;
        if (a[12] && a != b) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function automatic int list_word_address(int channel, int index);
      return (int'(member_base[channel]) + index) % 1024;
    endfunction

    static function automatic bit list_visible(int channel);
      for (int index = 0; index < int'(member_length[channel]); index++) begin
        int address = list_word_address(channel, index);
        if (!membership_written[address]) return 1'b0;
        if ({membership[address][43], membership[address][32], membership[address][21], membership[address][10]} != 0)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    static function automatic bit first_list_word(int channel, bit op, output bit [52:0] word);
      word = '0;
      for (int index = 0; index < int'(member_length[channel]); index++) begin
        int address = list_word_address(channel, index);
        if (!membership_written[address]) return 1'b0;
        if ({membership[address][43], membership[address][32], membership[address][21], membership[address][10]} != 0) begin
          word = lane_word(op, membership[address]);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // walk flags and protection

    // a walk can show its first word before the lane item that raised its flag; it is then matched here
    static function automatic bit raise_flag(int channel, bit op);
      last_walk_activity = cycle;
      if (!list_visible(channel)) return 1'b0;
      foreach (takes[index]) begin
        if (takes[index].channel == channel && takes[index].op == op) begin
          takes.delete(index);
          return 1'b1;
        end
      end
      if (cycle - walk_start_cycle[channel][op] <= FLAG_SLACK) return 1'b1;
      if (op) begin
        set_pending[channel] = 1'b1;
      end else begin
        clear_pending[channel] = 1'b1;
        clear_raise_cycle[channel] = cycle;
      end
      return 1'b0;
    endfunction

    static function automatic bit flags_pending();
      for (int channel = 0; channel < 64; channel++)
        if (set_pending[channel] || clear_pending[channel]) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic void start_protection(int channel);
      if (!protect[channel]) begin
        protect[channel] = 1'b1;
        protect_members[channel].delete();
        for (int index = 0; index < int'(member_length[channel]); index++) begin
          int address = list_word_address(channel, index);
          if (!membership_written[address]) continue;
          for (int slot = 0; slot < 4; slot++) begin
            bit [10:0] entry = membership[address][11 * slot +: 11];
            if (entry[10]) begin
              int instrument = {entry[9:0], slot[1:0]};
              protect_members[channel].push_back(instrument);
              protect_count[instrument]++;
            end
          end
        end
      end
      protect_phase[channel] = 1;
      wait_sets[channel] = '0;
    endfunction

    static function automatic void try_end_protection(int channel);
      if (protect_phase[channel] != 3 || wait_sets[channel] != 0) return;
      foreach (protect_members[channel][index]) protect_count[protect_members[channel][index]]--;
      protect_members[channel].delete();
      protect[channel] = 1'b0;
      protect_phase[channel] = 0;
    endfunction

    static function automatic void apply_snapshot(int channel);
      bit [63:0] raised = '0;
      bit clear_started;
      gapped[channel] = 1'b0;
      clear_started = raise_flag(channel, 1'b0);
      set_pending[channel] = 1'b0;
      set_cancel_cycle[channel] = cycle;
      for (int other = 0; other < num_channels; other++) begin
        if (other != channel && gapped[other]) begin
          void'(raise_flag(other, 1'b1));
          if (list_visible(other)) raised[other] = 1'b1;
        end
      end
      if (protect[channel]) begin
        protect_phase[channel] = list_visible(channel) ? 2 : 3;
        clear_end[channel] = cycle;
        wait_sets[channel] = raised;
        if (clear_started && !(walk_active && walk_channel == channel && !walk_op)) begin
          protect_phase[channel] = 3;
          clear_end[channel] = walk_log[walk_log.size() - 1].finish;
        end
      end
      for (int other = 0; other < 64; other++) wait_sets[other][channel] = 1'b0;
      for (int other = 0; other < 64; other++) try_end_protection(other);
    endfunction

    // invalidate lane

    static function automatic void finish_walk();
      walk_t entry;
      entry.channel = walk_channel;
      entry.op = walk_op;
      entry.start = walk_first_cycle;
      entry.finish = cycle;
      entry.words = walk_offsets[walk_offsets.size() - 1] - walk_offsets[0] + 1;
      walk_log.push_back(entry);
      walk_active = 1'b0;
      if (!walk_op && protect_phase[walk_channel] == 2) begin
        protect_phase[walk_channel] = 3;
        clear_end[walk_channel] = cycle;
      end
      if (walk_op) begin
        for (int channel = 0; channel < 64; channel++) begin
          if (protect_phase[channel] == 3 && wait_sets[channel][walk_channel] && walk_first_cycle > clear_end[channel])
            wait_sets[channel][walk_channel] = 1'b0;
        end
      end
      for (int channel = 0; channel < 64; channel++) try_end_protection(channel);
    endfunction

    static function automatic void start_walk(bit [52:0] word);
      bit op = word[52];
      int candidate = -1;
      bit [52:0] first;
      for (int channel = 0; channel < num_channels; channel++) begin
        if (member_length[channel] == 0) continue;
        if (!first_list_word(channel, op, first)) continue;
        if (!lane_match(word, first)) continue;
        if (candidate < 0) candidate = channel;
        if ((op && set_pending[channel]) || (!op && clear_pending[channel])) begin
          candidate = channel;
          break;
        end
      end
      if (candidate < 0) fail($sformatf("egr_inv word %014h starts no configured membership list", word));
      walk_words.delete();
      walk_offsets.delete();
      for (int index = 0; index < int'(member_length[candidate]); index++) begin
        int address = list_word_address(candidate, index);
        bit [52:0] expected = lane_word(op, membership[address]);
        if (!membership_written[address]) fail($sformatf("bench error: list of channel %0d covers unwritten word %0d", candidate, address));
        if (expected[51] || expected[38] || expected[25] || expected[12]) begin
          walk_words.push_back(expected);
          walk_offsets.push_back(index);
        end
      end
      walk_active = 1'b1;
      walk_channel = candidate;
      walk_op = op;
      walk_position = 1;
      walk_first_cycle = cycle;
      walk_start_cycle[candidate][op] = cycle;
      // raises that met a running walk of the same channel leave one more walk, which the bench cannot count
      if (op) begin
        if (set_pending[candidate]) set_pending[candidate] = 1'b0;
        else if (!gapped[candidate] && cycle - set_cancel_cycle[candidate] > FLAG_SLACK)
          takes.push_back('{candidate, op, cycle});
        for (int channel = 0; channel < 64; channel++) begin
          if (clear_pending[channel] && cycle - clear_raise_cycle[channel] > CLEAR_FIRST_SLACK)
            fail($sformatf("set walk of channel %0d started while the clear walk of channel %0d was pending", candidate, channel));
        end
      end else begin
        if (clear_pending[candidate]) clear_pending[candidate] = 1'b0;
        else takes.push_back('{candidate, op, cycle});
      end
      if (walk_words.size() == 1) finish_walk();
    endfunction

    static function automatic void observe_invalidate_lane();
      bit [3:0] valid = {egr_inv[51], egr_inv[38], egr_inv[25], egr_inv[12]};
      if (egr_inv == '0) return;
      if (print_lanes && valid != 0)
        $display("INV %0d %0d %04h %04h %04h %04h", cycle - release_cycle, egr_inv[52],
                 egr_inv[51:39], egr_inv[38:26], egr_inv[25:13], egr_inv[12:0]);
      if (valid == 0) fail($sformatf("egr_inv is %014h with no valid slot; an idle lane must be zero", egr_inv));
      for (int slot = 0; slot < 4; slot++) begin
        bit [12:0] entry = egr_inv[13 * slot +: 13];
        if (entry[12] && entry[1:0] != slot[1:0])
          fail($sformatf("egr_inv slot %0d carries instrument %03h", slot, entry[11:0]));
      end
      if (!checking) return;
      last_walk_activity = cycle;
      for (int slot = 0; slot < 4; slot++) begin
        bit [12:0] entry = egr_inv[13 * slot +: 13];
        if (entry[12]) begin
          stale[entry[11:0]] = egr_inv[52];
          stale_cycle[entry[11:0]] = cycle;
        end
      end
      if (!walk_active) begin
        start_walk(egr_inv);
      end else begin
        if (!lane_match(egr_inv, walk_words[walk_position]))
          fail($sformatf("%s walk of channel %0d: word %0d is %014h, expected %014h", walk_name(walk_op),
                         walk_channel, walk_offsets[walk_position], egr_inv, walk_words[walk_position]));
        if (cycle - walk_first_cycle != longint'(walk_offsets[walk_position] - walk_offsets[0]))
          fail($sformatf("walk of channel %0d: word %0d left %0d cycles after the first, not one word per cycle",
                         walk_channel, walk_offsets[walk_position], cycle - walk_first_cycle));
        walk_position++;
        if (walk_position == walk_words.size()) finish_walk();
      end
    endfunction

    static function automatic string walk_name(bit op);
      string name = "clear";
      if (op) name = "set";
      return name;
    endfunction

    static function automatic void check_flag_takes();
      foreach (takes[index]) begin
        if (cycle - takes[index].cycle > FLAG_SLACK)
          fail($sformatf("%s walk of channel %0d started at cycle %0d with no flag raised for it",
                         walk_name(takes[index].op), takes[index].channel, takes[index].cycle));
      end
    endfunction

    // descriptor lane

    static function automatic bit tag_quiet(bit [11:0] instrument);
      if (walk_active || takes.size() != 0 || flags_pending()) return 1'b0;
      if (cycle - last_walk_activity <= QUIET_WINDOW) return 1'b0;
      if (cycle - stale_cycle[instrument] <= QUIET_WINDOW) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void check_tag(int kind, int channel, bit [11:0] instrument, bit [31:0] number);
      bit must = gapped[channel] || protect_count[instrument] > 0 ||
                 (stale[instrument] && cycle - stale_cycle[instrument] >= STALE_SETTLE);
      if (must && kind != 2)
        fail($sformatf("channel %0d sequence %08h instrument %03h left untagged (gapped %0d, protecting lists %0d, stale %0d)",
                       channel, number, instrument, gapped[channel], protect_count[instrument], stale[instrument]));
      if (!must && kind == 2 && !stale[instrument] && tag_quiet(instrument))
        suspects.push_back('{channel, number, cycle, instrument});
    endfunction

    // a descriptor just ahead of a gap event in the lane is looked up after that gap commits, so an
    // unexplained tag is judged only once the next few lane items have been seen
    static function automatic void check_suspects();
      while (suspects.size() > 0 && cycle - suspects[0].cycle >= SUSPECT_DELAY) begin
        suspect_t entry = suspects.pop_front();
        if (last_walk_activity <= entry.cycle && stale_cycle[entry.instrument] <= entry.cycle)
          fail($sformatf("channel %0d sequence %08h instrument %03h tagged with no gap, walk or stale bit behind it",
                         entry.channel, entry.number, entry.instrument));
      end
    endfunction

    static function automatic void check_skipped(int channel, bit [31:0] low, bit [31:0] high);
      bit [31:0] number = low;
      for (int count = 0; count < 65536 && number != high; count++) begin
        bit [37:0] key = {channel[5:0], number};
        if (records.exists(key)) begin
          record_t record = records[key];
          if (!record.delivered && region_cycle[channel] - record.first_cycle >= skip_guard)
            fail($sformatf("channel %0d sequence %08h arrived %0d cycles before its gap event and was skipped",
                           channel, number, region_cycle[channel] - record.first_cycle));
        end
        number++;
      end
    endfunction

    static function automatic void check_order(int channel, bit [31:0] number);
      int distance;
      if (exp_known[channel]) begin
        if (number != exp_seq[channel])
          fail($sformatf("channel %0d delivered sequence %08h, expected %08h", channel, number, exp_seq[channel]));
      end else if (region_cause[channel] == 1) begin
        distance = $signed(number - region_first[channel]);
        if (distance < 1 || distance > 16)
          fail($sformatf("channel %0d delivered %08h after a timeout gap at %08h; the lowest held descriptor lies 1 to 16 above",
                         channel, number, region_first[channel]));
        check_skipped(channel, region_first[channel], number);
        exp_known[channel] = 1'b1;
      end else begin
        distance = $signed(number - region_first[channel]);
        if (distance < 1)
          fail($sformatf("channel %0d delivered %08h behind its gap at %08h", channel, number, region_first[channel]));
        if (region_count[channel] > 0 && $signed(number - region_last[channel]) <= 0)
          fail($sformatf("channel %0d delivered %08h after %08h in skip mode", channel, number, region_last[channel]));
        check_skipped(channel, region_count[channel] > 0 ? region_last[channel] + 1 : region_first[channel], number);
        if (distance >= 17) begin
          exp_known[channel] = 1'b1;
        end else begin
          region_last[channel] = number;
          region_count[channel]++;
        end
      end
      exp_seq[channel] = number + 1;
    endfunction

    static function automatic void delivery(int kind, logic [63:0] body);
      int channel = int'(body[63:58]);
      bit [31:0] number = body[57:26];
      bit [11:0] instrument = body[25:14];
      bit [37:0] key = body[63:26];
      delivery_t entry;
      if (body[13:10] == 4'd15) fail($sformatf("descriptor of type 15 left on egr_desc: %016h", body));
      if (!checking) return;
      if (channel >= num_channels) fail($sformatf("descriptor of channel %0d left on egr_desc", channel));
      if (!records.exists(key))
        fail($sformatf("channel %0d sequence %08h left on egr_desc but was never received since the last reset or write of EXPECTED",
                       channel, number));
      if (records[key].delivered)
        fail($sformatf("channel %0d sequence %08h left twice (cycles %0d and %0d)", channel, number,
                       records[key].delivered_cycle, cycle));
      if (records[key].body != body)
        fail($sformatf("channel %0d sequence %08h left as %016h, received as %016h", channel, number, body, records[key].body));
      check_order(channel, number);
      check_tag(kind, channel, instrument, number);
      records[key].delivered = 1'b1;
      records[key].delivered_cycle = cycle;
      delivered_count++;
      entry.cycle = cycle;
      entry.channel = channel;
      entry.number = number;
      entry.kind = kind;
      entry.instrument = instrument;
      delivered_log.push_back(entry);
    endfunction

    static function automatic void gap_event(logic [63:0] body);
      int channel = int'(body[63:58]);
      bit [31:0] first = body[57:26];
      bit [7:0] number = body[25:18];
      int cause = int'(body[17:16]);
      gap_event_t entry;
      if (body[15:14] != 0 || body[9:0] != 0) fail($sformatf("gap event %016h has non-zero reserved bits", body));
      if (cause != 1 && cause != 2) fail($sformatf("gap event %016h has cause %0d", body, cause));
      if (!checking) return;
      if (channel >= num_channels) fail($sformatf("gap event for channel %0d", channel));
      if (expected_cause[channel] < 0) fail($sformatf("channel %0d declared a gap at %08h (cause %0d) where none may be declared", channel, first, cause));
      if (expected_cause[channel] > 0 && cause != expected_cause[channel])
        fail($sformatf("channel %0d gap at %08h has cause %0d, expected %0d", channel, first, cause, expected_cause[channel]));
      if (number != gap_number[channel] + 8'd1)
        fail($sformatf("channel %0d gap event carries gap number %0d, expected %0d", channel, number, gap_number[channel] + 8'd1));
      if (cause == 1 && timeout[channel] == 0) fail($sformatf("channel %0d timed out with TIMEOUT 0", channel));
      if (!exp_known[channel])
        fail($sformatf("channel %0d gapped again at %08h before the previous gap at %08h was drained", channel, first, region_first[channel]));
      if (first != exp_seq[channel])
        fail($sformatf("channel %0d gap event first missing %08h, expected %08h", channel, first, exp_seq[channel]));
      if (cause == 2 && (!latest_valid[channel] || $signed(latest_received[channel] - first) <= 16))
        fail($sformatf("channel %0d out-of-window gap at %08h with no descriptor more than 16 ahead received", channel, first));
      exp_known[channel] = 1'b0;
      region_cause[channel] = cause;
      region_first[channel] = first;
      region_count[channel] = 0;
      region_cycle[channel] = cycle;
      gapped[channel] = 1'b1;
      gap_number[channel] = number;
      gaps_total++;
      last_gap_cycle = cycle;
      start_protection(channel);
      void'(raise_flag(channel, 1'b1));
      entry.cycle = cycle;
      entry.channel = channel;
      entry.first_missing = first;
      entry.number = number;
      entry.cause = cause;
      gap_log.push_back(entry);
    endfunction

    static function automatic void expected_register(int channel, int register_index, output bit [31:0] value,
                                                     output bit [31:0] mask);
      value = '0;
      mask = '1;
      if (channel == GLOBAL_CHANNEL) begin
        case (register_index)
          REG_ID: begin
            value = {20'd0, 4'(num_channels / 8), 8'(num_channels)};
            if (num_channels == 0) mask = '0;
          end
          REG_DUPLICATES, REG_DISABLED_DROPS, REG_FEED_B_CONFIG_DROPS, REG_TICKS: mask = '0;
          REG_BAD_CONFIG_DROPS: value = bad_config_drops;
          REG_GAPS: value = gaps_total;
          REG_SNAPSHOTS_IGNORED: value = snapshots_ignored;
          default: value = '0;
        endcase
      end else if (channel < num_channels) begin
        case (register_index)
          REG_CONTROL: begin
            value = {31'd0, enabled[channel]};
            mask = 32'h0000_0001;
          end
          REG_EXPECTED: begin
            value = exp_seq[channel];
            if (!exp_known[channel]) mask = '0;
          end
          REG_TIMEOUT: begin
            value = {16'd0, timeout[channel]};
            mask = 32'h0000_ffff;
          end
          REG_MEMBERSHIP: begin
            value = {5'd0, member_length[channel], 6'd0, member_base[channel]};
            mask = 32'h07ff_03ff;
          end
          REG_STATUS: begin
            value = {16'd0, gap_number[channel], 6'd0, gapped[channel], 1'b0};
            mask = 32'h0000_ff02;
          end
          default: value = '0;
        endcase
      end
    endfunction

    static function automatic void config_response(logic [63:0] body);
      request_t request;
      int opcode = int'(body[63:61]);
      int channel = int'(body[60:55]);
      int register_index = int'(body[54:51]);
      bit [31:0] value = body[50:19];
      bit accepted = body[14];
      bit [9:0] tag = body[9:0];
      bit [31:0] expected;
      bit [31:0] mask;
      if (body[18:15] != 0) fail($sformatf("configuration response %016h has non-zero reserved bits", body));
      if (!checking) return;
      if (requests.size() == 0) fail($sformatf("configuration response %016h with no request outstanding", body));
      request = requests.pop_front();
      if (opcode != request.opcode || channel != request.channel || tag != request.tag)
        fail($sformatf("configuration response %016h answers opcode %0d channel %0d tag %0d, the next request was opcode %0d channel %0d tag %0d",
                       body, opcode, channel, tag, request.opcode, request.channel, request.tag));
      if (request.opcode == OP_READ) begin
        if (register_index != request.register_index)
          fail($sformatf("read response carries register %0d, requested %0d", register_index, request.register_index));
        if (!accepted) fail($sformatf("read response %016h has accepted 0", body));
        expected_register(channel, register_index, expected, mask);
        // a gap or an ignored report just ahead in the lane may commit while the read is in P0
        if (channel == GLOBAL_CHANNEL && ((register_index == REG_GAPS && cycle - last_gap_cycle <= 4) ||
                                          (register_index == REG_SNAPSHOTS_IGNORED && cycle - last_ignored_cycle <= 4)) &&
            value == expected - 1)
          expected = value;
        if (((value ^ expected) & mask) != 0)
          fail($sformatf("read of channel %0d register %0d returned %08h, expected %08h under mask %08h",
                         channel, register_index, value, expected, mask));
      end else begin
        bit expect_accept = channel < num_channels && gapped[channel] && gap_number[channel] == request.gap_number;
        if (register_index != 0 || value != 0)
          fail($sformatf("snapshot response %016h carries a register or value", body));
        if (accepted != expect_accept)
          fail($sformatf("snapshot report of channel %0d gap %0d answered accepted %0d (gapped %0d, latest gap %0d)",
                         channel, request.gap_number, accepted, gapped[channel], gap_number[channel]));
        if (accepted) begin
          apply_snapshot(channel);
        end else begin
          snapshots_ignored++;
          last_ignored_cycle = cycle;
        end
      end
      if (request.id >= 0) begin
        response_value[request.id] = value;
        response_accepted[request.id] = accepted;
        response_cycle[request.id] = cycle;
      end
    endfunction

    static function automatic void observe_descriptor_lane();
      logic [1:0] kind = egr_desc[65:64];
      logic [63:0] body = egr_desc[63:0];
      if (kind == 0) begin
        if (body != 0) fail($sformatf("idle egr_desc carries %016h", body));
        return;
      end
      if (print_lanes) $display("LANE %0d %0d %016h", cycle - release_cycle, kind, body);
      if (kind == 3) begin
        if (body[13:10] == 4'd14) gap_event(body);
        else if (body[13:10] == 4'd15) config_response(body);
        else fail($sformatf("event %016h has type %0d", body, body[13:10]));
      end else begin
        delivery(int'(kind), body);
      end
    endfunction

    // feed transfers

    static function automatic void apply_write(int channel, int register_index, bit [31:0] value);
      case (register_index)
        REG_CONTROL: enabled[channel] = value[0];
        REG_EXPECTED: begin
          bit [37:0] stale_keys [$];
          foreach (records[key]) if (key[37:32] == channel[5:0]) stale_keys.push_back(key);
          foreach (stale_keys[index]) records.delete(stale_keys[index]);
          exp_known[channel] = 1'b1;
          exp_seq[channel] = value;
          region_cause[channel] = 0;
          latest_valid[channel] = 1'b0;
        end
        REG_TIMEOUT: timeout[channel] = value[15:0];
        REG_MEMBERSHIP: begin
          member_base[channel] = value[9:0];
          member_length[channel] = value[26:16];
        end
        default: ;
      endcase
    endfunction

    static function automatic void accept_config(logic [63:0] data, int id);
      int opcode = int'(data[63:61]);
      int channel = int'(data[60:55]);
      int register_index = int'(data[54:51]);
      bit [31:0] value = data[50:19];
      case (opcode)
        OP_WRITE: if (hold_writes) held_writes.push_back(data);
                  else if (channel < num_channels) apply_write(channel, register_index, value);
        OP_READ: requests.push_back('{id, opcode, channel, register_index, data[9:0], 8'd0});
        OP_MEMBER: begin
          membership[data[9:0]] = data[57:14];
          membership_written[data[9:0]] = 1'b1;
        end
        OP_REPORT: requests.push_back('{id, opcode, channel, 0, data[9:0], value[7:0]});
        default: bad_config_drops++;
      endcase
    endfunction

    static function automatic void accept_item(int feed, logic [63:0] data, int id);
      int channel = int'(data[63:58]);
      bit [31:0] number = data[57:26];
      bit [37:0] key = data[63:26];
      if (data[13:10] == 4'd15) begin
        if (feed == 1) feed_b_config_drops++;
        else accept_config(data, id);
        return;
      end
      if (channel >= num_channels || !enabled[channel]) begin
        disabled_drops++;
        return;
      end
      descriptor_transfers++;
      if (!records.exists(key)) begin
        records[key] = '{data, cycle, 0, 1'b0};
      end else if (checking && !records[key].delivered && records[key].body != data) begin
        fail($sformatf("bench error: two different descriptors %016h and %016h share a sequence", data, records[key].body));
      end
      if (!latest_valid[channel] || $signed(number - latest_received[channel]) > 0) begin
        latest_valid[channel] = 1'b1;
        latest_received[channel] = number;
      end
    endfunction

    static function automatic void observe_transfer(int feed);
      logic valid = feed == 0 ? feed_a_valid : feed_b_valid;
      logic ready = feed == 0 ? feed_a_ready : feed_b_ready;
      if (!(valid && ready)) return;
      if (!presenting[feed]) fail("bench error: valid without an item");
      presenting[feed] = 1'b0;
      reference_cycle[feed] = cycle;
      transfers_total++;
      lanes_held_idle = 1'b0;
      if (first_transfer_after_release[feed] == 0) first_transfer_after_release[feed] = cycle;
      if (current[feed].id >= 0) transfer_cycle[current[feed].id] = cycle;
      accept_item(feed, current[feed].data, current[feed].id);
    endfunction

    // test_mode bypasses the synchronizer, so ready comes SYNC_EDGES edges sooner
    static function automatic int ready_edge();
      return test_mode ? READY_EDGE - SYNC_EDGES : READY_EDGE;
    endfunction

    static function automatic void observe_release();
      if (!release_pending) return;
      release_edges++;
      if (release_edges == 1) release_cycle = cycle;
      for (int feed = 0; feed < 2; feed++) begin
        logic ready = feed == 0 ? feed_a_ready : feed_b_ready;
        if (!ready_risen[feed] && ready) begin
          if (release_edges != ready_edge())
            fail($sformatf("feed %s ready was first high at edge %0d after core_rst_n rose, not at edge %0d",
                           feed == 0 ? "A" : "B", release_edges, ready_edge()));
          ready_risen[feed] = 1'b1;
          ready_rise_cycle[feed] = cycle;
        end
      end
      if (ready_risen[0] && ready_risen[1]) release_pending = 1'b0;
      else if (release_edges >= ready_edge()) fail($sformatf("ready still low at edge %0d after core_rst_n rose", release_edges));
    endfunction

    static function automatic void observe_core_release();
      release_pending = 1'b1;
      release_edges = 0;
      ready_risen[0] = 1'b0;
      ready_risen[1] = 1'b0;
      first_transfer_after_release[0] = 0;
      first_transfer_after_release[1] = 0;
    endfunction

    static function automatic void observe_ref_release();
      ref_release_cycle = cycle;
    endfunction

    static function automatic void check_ready_low();
      if (feed_a_ready !== 1'b0 || feed_b_ready !== 1'b0) fail("feed ready still high 50 ps after core_rst_n fell");
    endfunction

    static function automatic void observe_edge();
      cycle = cycle + 1;
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: no result after %0d cycles", watchdog_cycles));
      if (reset_seen && (core_rst_n || reset_edges > 0) &&
          ($isunknown(feed_a_ready) || $isunknown(feed_b_ready) || $isunknown(egr_desc) || $isunknown(egr_inv)))
        fail("a lane or ready output is unknown after reset");
      if (lanes_held_idle && (egr_desc != '0 || egr_inv != '0))
        fail($sformatf("a lane is not idle after core reset and before the first transfer (egr_desc %017h, egr_inv %014h)",
                       egr_desc, egr_inv));
      if (!core_rst_n) begin
        if (feed_a_ready || feed_b_ready) fail("feed ready high at an edge while core_rst_n is low");
        if (reset_edges == 0) scoreboard_reset();
        lanes_held_idle = 1'b1;
        reset_edges++;
        reset_seen = 1'b1;
        lanes_idle_cycles = 0;
        quiet_cycles = 0;
        return;
      end
      reset_edges = 0;
      observe_release();
      observe_transfer(0);
      observe_transfer(1);
      observe_invalidate_lane();
      observe_descriptor_lane();
      if (checking) begin
        check_flag_takes();
        check_suspects();
      end
      if (egr_desc[65:64] == 0 && egr_inv == '0) lanes_idle_cycles++;
      else lanes_idle_cycles = 0;
      if (egr_desc[65:64] == 0 && egr_inv == '0 && !(feed_a_valid && feed_a_ready) && !(feed_b_valid && feed_b_ready))
        quiet_cycles++;
      else
        quiet_cycles = 0;
    endfunction

    // test helpers

    static task automatic wait_cycles(int count);
      repeat (count) @(sampled);
    endtask

    static function automatic void case_ok(string name);
      if (!failed) $display("CASE %s ok", name);
    endfunction

    static function automatic void push(int feed, logic [63:0] data, int idle = 0, longint due = 0, int id = -1);
      feed_item_t item;
      item.data = data;
      item.idle = idle;
      item.due = due;
      item.id = id;
      test_queue[feed].push_back(item);
    endfunction

    static function automatic void push_bulk(int feed, logic [63:0] data, longint due);
      feed_item_t item;
      item.data = data;
      item.idle = 0;
      item.due = due;
      item.id = -1;
      bulk_queue[feed].push_back(item);
    endfunction

    static function automatic bit feeds_empty();
      return test_queue[0].size() == 0 && test_queue[1].size() == 0 && bulk_queue[0].size() == 0 &&
             bulk_queue[1].size() == 0 && !presenting[0] && !presenting[1];
    endfunction

    static function automatic string settle_state();
      string pending = "";
      for (int channel = 0; channel < 64; channel++) begin
        if (set_pending[channel]) pending = {pending, $sformatf(" set %0d", channel)};
        if (clear_pending[channel]) pending = {pending, $sformatf(" clear %0d", channel)};
      end
      return $sformatf("feeds empty %0d, quiet %0d cycles, walk active %0d (channel %0d), flags pending:%s, requests %0d",
                       feeds_empty(), quiet_cycles, walk_active, walk_channel, pending == "" ? " none" : pending,
                       requests.size());
    endfunction

    static task automatic settle(int quiet = 40, int limit = 6000);
      longint start = cycle;
      forever begin
        @(sampled);
        if (feeds_empty() && quiet_cycles >= quiet && !walk_active && !flags_pending() && takes.size() == 0 &&
            requests.size() == 0)
          break;
        if (cycle - start > limit) fail($sformatf("not settled after %0d cycles: %s", limit, settle_state()));
      end
    endtask

    static task automatic wait_feeds_empty(int limit = 60000);
      longint start = cycle;
      while (!feeds_empty()) begin
        @(sampled);
        if (cycle - start > limit) fail("feeds did not drain");
      end
    endtask

    static task automatic wait_transfer(int id, int limit = 2000);
      longint start = cycle;
      while (!transfer_cycle.exists(id)) begin
        @(sampled);
        if (cycle - start > limit) fail($sformatf("item %0d was not accepted within %0d cycles", id, limit));
      end
    endtask

    static task automatic wait_response(int id, int limit = 3000);
      longint start = cycle;
      while (!response_cycle.exists(id)) begin
        @(sampled);
        if (cycle - start > limit) fail($sformatf("no configuration response within %0d cycles", limit));
      end
    endtask

    static function automatic bit delivered(bit [37:0] key);
      if (!records.exists(key)) return 1'b0;
      return records[key].delivered;
    endfunction

    static task automatic wait_delivered(int channel, bit [31:0] number, int limit = 3000);
      bit [37:0] key = {channel[5:0], number};
      longint start = cycle;
      while (!delivered(key)) begin
        @(sampled);
        if (cycle - start > limit) fail($sformatf("channel %0d sequence %08h not delivered within %0d cycles", channel, number, limit));
      end
    endtask

    static task automatic wait_gap(int channel, int from, output gap_event_t found, input int limit = 3000);
      longint start = cycle;
      forever begin
        for (int index = from; index < gap_log.size(); index++) begin
          if (gap_log[index].channel == channel) begin
            found = gap_log[index];
            return;
          end
        end
        @(sampled);
        if (cycle - start > limit) fail($sformatf("no gap event on channel %0d within %0d cycles", channel, limit));
      end
    endtask

    static function automatic int gaps_since(int channel, int from);
      int count = 0;
      for (int index = from; index < gap_log.size(); index++) if (gap_log[index].channel == channel) count++;
      return count;
    endfunction

    static function automatic delivery_t last_delivery(int channel);
      for (int index = delivered_log.size() - 1; index >= 0; index--)
        if (delivered_log[index].channel == channel) return delivered_log[index];
      fail($sformatf("no delivery on channel %0d", channel));
      return delivered_log[0];
    endfunction

    static function automatic void expect_deliveries(int channel, int from, bit [31:0] numbers [$]);
      int position = 0;
      for (int index = from; index < delivered_log.size(); index++) begin
        if (delivered_log[index].channel != channel) continue;
        if (position >= numbers.size() || delivered_log[index].number != numbers[position])
          fail($sformatf("channel %0d delivery %0d is %08h, expected %08h", channel, position, delivered_log[index].number,
                         position < numbers.size() ? numbers[position] : 32'hffff_ffff));
        position++;
      end
      if (position != numbers.size()) fail($sformatf("channel %0d delivered %0d descriptors, expected %0d", channel, position, numbers.size()));
    endfunction

    // every channel but one must stay free of gaps
    static function automatic void isolate(int channel, int cause);
      for (int other = 0; other < 64; other++) expected_cause[other] = other == channel ? cause : -1;
    endfunction

    static function automatic void release_isolation();
      for (int other = 0; other < 64; other++) expected_cause[other] = 0;
    endfunction

    static function automatic void expect_latency(int channel, bit [31:0] first, int count);
      for (int index = 0; index < count; index++) begin
        bit [37:0] key = {channel[5:0], first + 32'(index)};
        if (!delivered(key)) fail($sformatf("channel %0d sequence %08h was not delivered", channel, key[31:0]));
        if (records[key].delivered_cycle - records[key].first_cycle != IN_ORDER_LATENCY)
          fail($sformatf("channel %0d sequence %08h left %0d cycles after its transfer, not %0d", channel, key[31:0],
                         records[key].delivered_cycle - records[key].first_cycle, IN_ORDER_LATENCY));
      end
    endfunction

    static function automatic bit [31:0] holding_status(bit [31:0] numbers [$]);
      bit [31:0] status = 32'h0000_0001;
      foreach (numbers[index]) status[16 + int'(numbers[index][3:0])] = 1'b1;
      return status;
    endfunction

    // TICKS must advance one count per clk_ref cycle
    static task automatic check_tick_rate(string when);
      bit [31:0] first;
      bit [31:0] second;
      longint elapsed;
      int moved;
      read_register(GLOBAL_CHANNEL, REG_TICKS, first);
      wait_cycles(640);
      read_register(GLOBAL_CHANNEL, REG_TICKS, second);
      elapsed = (response_cycle[next_id - 1] - response_cycle[next_id - 2]) * longint'(period_ns * 1000.0) / 6400;
      moved = int'(second[15:0] - first[15:0]);
      if (moved > elapsed + 2 || moved + 2 < elapsed)
        fail($sformatf("TICKS moved by %0d over %0d ticks %s", moved, elapsed, when));
    endtask

    static task automatic stop_ref();
      ref_running = 1'b0;
      wait (clk_ref == 1'b0);
    endtask

    static task automatic ref_edges(int count);
      ref_running = 1'b1;
      repeat (count) @(posedge clk_ref);
      stop_ref();
    endtask

    static function automatic bit [9:0] take_tag();
      bit [9:0] tag = next_tag;
      next_tag = next_tag + 10'd37;
      return tag;
    endfunction

    static task automatic write_register(int channel, int register_index, bit [31:0] value);
      push(0, make_config(OP_WRITE, channel, register_index, value, take_tag()));
    endtask

    static task automatic read_register(int channel, int register_index, output bit [31:0] value);
      int id = next_id++;
      push(0, make_config(OP_READ, channel, register_index, 32'd0, take_tag()), 0, 0, id);
      wait_response(id);
      value = response_value[id];
    endtask

    // the responses are checked against the bench's view of every register
    static task automatic read_every_channel(int register_index);
      int first_id = next_id;
      next_id += num_channels;
      for (int channel = 0; channel < num_channels; channel++)
        push(0, make_config(OP_READ, channel, register_index, 32'd0, take_tag()), 0, 0, first_id + channel);
      wait_response(first_id + num_channels - 1);
    endtask

    static task automatic expect_register(int channel, int register_index, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] value;
      read_register(channel, register_index, value);
      if (((value ^ expected) & mask) != 0)
        fail($sformatf("channel %0d register %0d reads %08h, expected %08h under mask %08h", channel, register_index,
                       value, expected, mask));
    endtask

    static function automatic int send_report(int channel, bit [7:0] number, bit [23:0] ignored = '0);
      int id = next_id++;
      push(0, make_config(OP_REPORT, channel, 0, {ignored, number}, take_tag()), 0, 0, id);
      return id;
    endfunction

    static task automatic report(int channel, bit [7:0] number, output bit accepted, input bit [23:0] ignored = '0);
      int id = send_report(channel, number, ignored);
      wait_response(id);
      accepted = response_accepted[id];
    endtask

    static task automatic recover(int channel);
      bit accepted;
      report(channel, gap_number[channel], accepted);
      if (!accepted) fail($sformatf("snapshot report of channel %0d was not applied", channel));
      settle();
    endtask

    static task automatic write_member(int word, bit [43:0] slots);
      push(0, make_member_write(word, slots));
    endtask

    // two full words of its own, and an optional third word with one shared instrument
    static task automatic write_short_list(int channel, int shared = -1);
      int base = list_base(channel);
      for (int word = 0; word < 2; word++)
        write_member(base + word, member_word(list_instrument(channel, word, 3), list_instrument(channel, word, 2),
                                               list_instrument(channel, word, 1), list_instrument(channel, word, 0)));
      if (shared >= 0)
        write_member(base + 2, member_word(shared % 4 == 3 ? shared : -1, shared % 4 == 2 ? shared : -1,
                                            shared % 4 == 1 ? shared : -1, shared % 4 == 0 ? shared : -1));
    endtask

    static task automatic configure_channel(int channel, bit [31:0] expected, int timeout_ticks, int base, int length);
      write_register(channel, REG_EXPECTED, expected);
      write_register(channel, REG_TIMEOUT, timeout_ticks);
      write_register(channel, REG_MEMBERSHIP, {5'd0, length[10:0], 6'd0, base[9:0]});
      write_register(channel, REG_CONTROL, 32'd1);
    endtask

    static task automatic short_channel(int channel, bit [31:0] expected, int timeout_ticks = 0, int shared = -1);
      write_short_list(channel, shared);
      configure_channel(channel, expected, timeout_ticks, list_base(channel), shared >= 0 ? 3 : 2);
    endtask

    static function automatic logic [63:0] channel_descriptor(int channel, bit [31:0] number, int instrument = -1);
      int chosen = instrument >= 0 ? instrument : list_instrument(channel, 0, int'(number[1:0]));
      return make_descriptor(channel, number, chosen[11:0], 4'(number % 14), number[9:0] ^ 10'(channel));
    endfunction

    // an out-of-window arrival on feed A declares the gap
    static task automatic force_gap(int channel, int instrument = -1);
      gap_event_t found;
      int from = gap_log.size();
      bit [31:0] target = exp_seq[channel] + 40;
      int saved = expected_cause[channel];
      expected_cause[channel] = 2;
      push(0, channel_descriptor(channel, target, instrument));
      wait_gap(channel, from, found);
      wait_delivered(channel, target);
      expected_cause[channel] = saved;
    endtask

    static function automatic void check_drained();
      foreach (records[key]) begin
        int channel = int'(key[37:32]);
        if (records[key].delivered) continue;
        if (exp_known[channel] && $signed(key[31:0] - exp_seq[channel]) >= 0)
          fail($sformatf("channel %0d sequence %08h was received but never delivered (expected %08h)", channel, key[31:0],
                         exp_seq[channel]));
      end
      for (int channel = 0; channel < 64; channel++)
        if (!exp_known[channel]) fail($sformatf("channel %0d still skipping after its gap at %08h", channel, region_first[channel]));
    endfunction

    static task automatic finish_case(string name, int quiet = 40, int limit = 6000);
      settle(quiet, limit);
      check_drained();
      records.delete();
      delivered_log.delete();
      case_ok(name);
    endtask

    // queue the same message stream on both lines, B behind A by skew messages
    static task automatic queue_traffic(int channels [$], int messages, int skew, int loss_period, longint start);
      bit [31:0] next_number [64];
      int slot_a = 0;
      int slot_b = 0;
      foreach (channels[index]) next_number[channels[index]] = exp_seq[channels[index]];
      for (int message = 0; message < messages; message++) begin
        int channel = channels[random_below(channels.size())];
        int instrument = list_instrument(channel, random_below(2), random_below(4));
        logic [63:0] data = make_descriptor(channel, next_number[channel], instrument[11:0], 4'(random_below(15)),
                                            10'(random_below(1024)));
        next_number[channel]++;
        if (loss_period == 0 || message % loss_period != 1) begin
          push_bulk(0, data, start + 2 * slot_a);
          slot_a++;
        end
        if (loss_period == 0 || message % loss_period != loss_period / 2 + 1) begin
          push_bulk(1, data, start + 2 * skew + 2 * slot_b);
          slot_b++;
        end
      end
    endtask

    // power-up

    static function automatic void read_options();
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      print_lanes = $test$plusargs("lanes");
      for (int channel = 0; channel < 64; channel++) expected_cause[channel] = 0;
      for (int word = 0; word < 1024; word++) membership_written[word] = 1'b0;
      case (test_name)
        "workload": watchdog_cycles = 60000;
        "timeouts": watchdog_cycles = 120000;
        "stale": watchdog_cycles = 100000;
        "stim": watchdog_cycles = 1000000;
        "hole_age": watchdog_cycles = 720000;
        default: watchdog_cycles = 40000;
      endcase
    endfunction

    static task automatic power_up(bit read_id);
      bit [31:0] value;
      scoreboard_reset();
      core_rst_n = 1'b0;
      ref_rst_n = 1'b0;
      wait_cycles(6);
      #(period_ns * 0.37);
      ref_rst_n = 1'b1;
      wait_cycles(3);
      #(period_ns * 0.61);
      core_rst_n = 1'b1;
      while (!(ready_risen[0] && ready_risen[1])) @(sampled);
      if (!read_id) return;
      read_register(GLOBAL_CHANNEL, REG_ID, value);
      num_channels = int'(value[7:0]);
      if (num_channels != 40 && num_channels != 48 && num_channels != 56)
        fail($sformatf("ID reports %0d channels", num_channels));
      if (value[11:8] != num_channels / 8 || value[31:12] != 0) fail($sformatf("ID reads %08h", value));
    endtask

    // workload

    static task automatic run_workload();
      localparam int WALK_CHANNEL = 7;
      localparam int MESSAGES = 12500;
      localparam int LOST_MESSAGE = 11200;
      localparam int SKEW = 9;
      bit [31:0] next_number [64];
      longint start;
      longint window_start;
      longint count_start;
      longint rate;
      longint walk_cycles;
      longint latency;
      int slot_a = 0;
      int slot_b = 0;
      gap_event_t found;
      bit [31:0] value;
      bit accepted;
      bit [31:0] number;

      // lists and channels
      for (int channel = 0; channel < num_channels; channel++)
        if (channel != WALK_CHANNEL) write_short_list(channel);
      for (int word = 0; word < 256; word++)
        write_member(512 + word, member_word(((512 + word) << 2) | 3, ((512 + word) << 2) | 2, ((512 + word) << 2) | 1,
                                             (512 + word) << 2));
      for (int channel = 0; channel < num_channels; channel++) begin
        bit [31:0] base = channel == 2 ? 32'hffff_fe00 : 32'(channel) << 26 | random32() & 32'h00ff_ffff;
        next_number[channel] = base;
        if (channel == WALK_CHANNEL) configure_channel(channel, base, 16, 512, 256);
        else configure_channel(channel, base, 400, list_base(channel), 2);
      end
      settle();

      // one message stream on both lines; losses alternate between the lines
      start = cycle + 20;
      for (int message = 0; message < MESSAGES; message++) begin
        int channel = message == LOST_MESSAGE ? WALK_CHANNEL
                      : random_below(10) < 4 ? random_below(4) : 4 + random_below(num_channels - 4);
        int instrument = random_below(8) == 0 ? 2048 + random_below(1024) : random_below(4096);
        logic [63:0] data = make_descriptor(channel, next_number[channel], instrument[11:0], 4'(random_below(15)),
                                            10'(random_below(1024)));
        next_number[channel]++;
        if (message % 46 != 5 && message != LOST_MESSAGE) begin
          push_bulk(0, data, start + 2 * slot_a);
          slot_a++;
        end
        if (message % 46 != 28 && message != LOST_MESSAGE) begin
          push_bulk(1, data, start + 2 * SKEW + 2 * slot_b);
          slot_b++;
        end
      end

      // descriptors_per_kcycle: transfers on both feeds per 1,000 cycles over the 20,000 cycles after a
      // 2,000-cycle warm-up, each feed offered one descriptor every other cycle, rounded to the nearest integer
      window_start = start + 2000;
      while (cycle < window_start) @(sampled);
      count_start = transfers_total;
      while (cycle < window_start + 20000) @(sampled);
      rate = ((transfers_total - count_start) * 1000 + 10000) / 20000;
      $display("FIGURE descriptors_per_kcycle %0d", rate);
      if (rate < 1000) fail($sformatf("throughput %0d descriptors per 1,000 cycles, below 1,000", rate));
      case_ok("throughput");

      // walk_1024_cycles: cycles from the edge at which the gap event is sampled on egr_desc to the edge at
      // which the last egr_inv word of the channel's 256-word set walk is sampled
      wait_gap(WALK_CHANNEL, 0, found, 10000);
      while (!(walk_log.size() > 0 && walk_log[walk_log.size() - 1].channel == WALK_CHANNEL &&
               walk_log[walk_log.size() - 1].op && walk_log[walk_log.size() - 1].start >= found.cycle - FLAG_SLACK)) begin
        @(sampled);
        if (cycle - found.cycle > 2000) fail("set walk of the lost message's channel did not finish");
      end
      walk_cycles = walk_log[walk_log.size() - 1].finish - found.cycle;
      if (walk_log[walk_log.size() - 1].words != 256) fail("packed list did not walk 256 words");
      $display("FIGURE walk_1024_cycles %0d", walk_cycles);
      if (walk_cycles > 300) fail($sformatf("walk of 256 words ended %0d cycles after its gap event", walk_cycles));
      report(WALK_CHANNEL, found.number, accepted);
      if (!accepted) fail("snapshot report of the gapped channel was not applied");
      wait_feeds_empty();
      settle(60, 20000);
      check_drained();
      case_ok("lines_with_losses");

      // counters after the run
      expect_register(GLOBAL_CHANNEL, REG_GAPS, 1);
      expect_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, 0);
      expect_register(GLOBAL_CHANNEL, REG_FEED_B_CONFIG_DROPS, 0);
      expect_register(GLOBAL_CHANNEL, REG_SNAPSHOTS_IGNORED, 0);
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, value);
      if (longint'(value) < descriptor_transfers - delivered_count)
        fail($sformatf("DUPLICATES reads %0d, fewer than the %0d copies dropped", value, descriptor_transfers - delivered_count));
      expect_register(WALK_CHANNEL, REG_STATUS, 32'h0000_0100);
      case_ok("counters");

      // in_order_latency_cycles: from the input cycle, counted as cycle 1, to the cycle in which the lane
      // register that carries the descriptor is loaded; this equals the number of clk_core edges from the
      // transfer edge to the first edge at which the bench samples the descriptor on egr_desc
      settle(60);
      number = exp_seq[0];
      push(0, channel_descriptor(0, number));
      wait_delivered(0, number);
      latency = records[{6'd0, number}].delivered_cycle - records[{6'd0, number}].first_cycle;
      $display("FIGURE in_order_latency_cycles %0d", latency);
      if (latency != IN_ORDER_LATENCY) fail($sformatf("in-order latency %0d cycles, not %0d", latency, IN_ORDER_LATENCY));
      finish_case("latency");
    endtask

    // resets

    static task automatic run_resets();
      int channels [$] = '{0, 2, 3};
      int x_id;
      int y_id;
      bit [31:0] ticks_before;
      bit [31:0] ticks_held;
      longint before_cycle;
      longint reset_cycle;
      longint elapsed;
      int from;
      int tick_id;
      gap_event_t found;
      bit [31:0] hole;
      bit [31:0] value;
      bit accepted;
      int ref_bursts [$] = '{1, 1, 1, 3};
      int ref_edges_seen;

      for (int channel = 0; channel < 6; channel++) short_channel(channel, 32'h1000 * channel, channel == 5 ? 20 : 0);
      settle();
      force_gap(1);
      settle();

      // counters that the core reset must clear
      report(3, 0, accepted);
      push(0, make_config(6, 0, REG_CONTROL, 0, take_tag()));
      expect_register(GLOBAL_CHANNEL, REG_SNAPSHOTS_IGNORED, 1);
      expect_register(GLOBAL_CHANNEL, REG_BAD_CONFIG_DROPS, 1);

      // core reset with valid held high on both feeds across the reset edge
      queue_traffic(channels, 400, 4, 17, cycle + 4);
      wait_cycles(200);
      bulk_queue[0].delete();
      bulk_queue[1].delete();
      x_id = next_id++;
      y_id = next_id++;
      push(0, make_config(OP_READ, 0, REG_CONTROL, 0, take_tag()), 0, 0, x_id);
      push(0, make_config(OP_READ, 0, REG_CONTROL, 0, take_tag()), 0, 0, y_id);
      for (int index = 0; index < 6; index++) push(1, channel_descriptor(4, exp_seq[4] + index));
      wait_transfer(x_id);
      #(0.3);
      core_rst_n = 1'b0;
      wait_cycles(12);
      #(period_ns * 0.2);
      core_rst_n = 1'b1;
      wait_response(y_id);
      if (transfer_cycle[y_id] != release_cycle + READY_EDGE - 1)
        fail($sformatf("feed A item held across core reset was taken at edge %0d after release, not at edge %0d",
                       transfer_cycle[y_id] - release_cycle + 1, READY_EDGE));
      if (first_transfer_after_release[1] != release_cycle + READY_EDGE - 1)
        fail($sformatf("feed B item held across core reset was taken at edge %0d after release, not at edge %0d",
                       first_transfer_after_release[1] - release_cycle + 1, READY_EDGE));
      settle();
      expect_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_drops);
      expect_register(GLOBAL_CHANNEL, REG_DUPLICATES, 0);
      expect_register(GLOBAL_CHANNEL, REG_FEED_B_CONFIG_DROPS, 0);
      expect_register(GLOBAL_CHANNEL, REG_GAPS, 0);
      expect_register(GLOBAL_CHANNEL, REG_SNAPSHOTS_IGNORED, 0);
      expect_register(GLOBAL_CHANNEL, REG_BAD_CONFIG_DROPS, 0);
      for (int channel = 0; channel < 6; channel++) begin
        expect_register(channel, REG_CONTROL, 0);
        expect_register(channel, REG_EXPECTED, 0);
        expect_register(channel, REG_TIMEOUT, 0);
        expect_register(channel, REG_MEMBERSHIP, 0);
        expect_register(channel, REG_STATUS, 0);
      end
      if (disabled_drops < 1) fail("no feed B descriptor was dropped after core reset");
      check_tick_rate("after the core reset");

      // the membership words survive; the stale bitmap does not
      for (int channel = 0; channel < 6; channel++)
        configure_channel(channel, 32'h2000 * channel, channel == 5 ? 20 : 0, list_base(channel), 2);
      settle();
      from = delivered_log.size();
      for (int index = 0; index < 8; index++)
        push(0, channel_descriptor(0, exp_seq[0] + index, list_instrument(1, index / 4, index % 4)));
      settle();
      for (int index = from; index < delivered_log.size(); index++)
        if (delivered_log[index].kind != 1) fail("descriptor tagged from a stale bit that core reset should have cleared");
      force_gap(1);
      settle();
      recover(1);
      queue_traffic(channels, 200, 3, 13, cycle + 4);
      finish_case("core_reset");

      // reference reset in mid-traffic
      queue_traffic(channels, 300, 5, 11, cycle + 4);
      read_register(GLOBAL_CHANNEL, REG_TICKS, ticks_before);
      before_cycle = response_cycle[next_id - 1];
      wait_cycles(100);
      #(period_ns * 0.43);
      ref_rst_n = 1'b0;
      reset_cycle = cycle;
      wait_cycles(20);
      read_register(GLOBAL_CHANNEL, REG_TICKS, ticks_held);
      elapsed = (reset_cycle - before_cycle) * longint'(period_ns * 1000.0) / 6400;
      if (int'(ticks_held[15:0] - ticks_before[15:0]) > elapsed + 3 || int'(ticks_held[15:0] - ticks_before[15:0]) + 3 < elapsed)
        fail($sformatf("TICKS moved by %0d over about %0d ticks", ticks_held[15:0] - ticks_before[15:0], elapsed));
      hole = exp_seq[5];
      from = gap_log.size();
      push(0, channel_descriptor(5, hole + 1));
      push(0, channel_descriptor(5, hole + 2));
      wait_cycles(400);
      wait_feeds_empty();
      wait_cycles(20);
      if (gaps_since(5, from) != 0) fail("timeout gap declared while ref_rst_n is low");
      expect_register(GLOBAL_CHANNEL, REG_TICKS, ticks_held, 32'h0000_ffff);
      tick_id = next_id++;
      #(period_ns * 0.4);
      ref_rst_n = 1'b1;
      push(0, make_config(OP_READ, GLOBAL_CHANNEL, REG_TICKS, 0, take_tag()), 0, 0, tick_id);
      wait_response(tick_id);
      if (transfer_cycle[tick_id] != ref_release_cycle + 1) fail("register read after ref_rst_n rose was not taken in the first cycle");
      if (response_value[tick_id][15:0] - ticks_held[15:0] > 1) fail("TICKS moved while ref_rst_n was low");
      expected_cause[5] = 1;
      wait_gap(5, from, found, 2000);
      if (found.first_missing != hole) fail("timeout gap after reference reset names the wrong sequence");
      if (found.cycle - ref_release_cycle < ticks_to_cycles(18.0) ||
          found.cycle - ref_release_cycle > ticks_to_cycles(23.0) + num_channels + 24)
        fail($sformatf("timeout gap came %0d cycles after ref_rst_n rose, TIMEOUT is 20 ticks", found.cycle - ref_release_cycle));
      expected_cause[5] = 0;
      check_tick_rate("after the reference reset");
      push(1, channel_descriptor(5, hole));
      wait_feeds_empty();
      recover(5);
      finish_case("ref_reset");

      // reference release edge by edge
      #(period_ns * 0.43);
      ref_rst_n = 1'b0;
      wait_cycles(40);
      stop_ref();
      wait_cycles(8);
      read_register(GLOBAL_CHANNEL, REG_TICKS, ticks_held);
      #(period_ns * 0.4);
      ref_rst_n = 1'b1;
      ref_edges_seen = 0;
      foreach (ref_bursts[index]) begin
        ref_edges(ref_bursts[index]);
        ref_edges_seen += ref_bursts[index];
        wait_cycles(8);
        read_register(GLOBAL_CHANNEL, REG_TICKS, value);
        if (value[15:0] - ticks_held[15:0] != 16'(ref_edges_seen > 2 ? ref_edges_seen - 2 : 0))
          fail($sformatf("TICKS moved by %0d over the first %0d clk_ref edges after ref_rst_n rose, the first two release the reset",
                         value[15:0] - ticks_held[15:0], ref_edges_seen));
      end
      ref_running = 1'b1;
      check_tick_rate("after the reference reset left in single edges");
      finish_case("ref_release_edges");
    endtask

    // A/B fill

    static task automatic run_fill();
      int channels [$] = '{4, 5, 6, 7};
      int lags [$] = '{4, 5, 6, 7, 8, 9, 10, 11};
      int periods [$] = '{4, 5, 6};
      bit [31:0] base;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] numbers [$];
      longint start;
      int from;

      for (int channel = 4; channel < 8; channel++) short_channel(channel, 32'h0100_0000 * channel + 1000, 200);
      settle();

      // A loses, B behind fills
      for (int direction = 0; direction < 2; direction++) begin
        int lossy = direction;
        int other = 1 - direction;
        base = exp_seq[4];
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        for (int index = 0; index < 12; index++) begin
          if (index != 3 && index != 7) push(lossy, channel_descriptor(4, base + index), 1, start);
          push(other, channel_descriptor(4, base + index), 1, start + 6);
        end
        wait_feeds_empty();
        settle();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        if (count_after - count_before != 10) fail($sformatf("DUPLICATES moved by %0d for 10 second copies", count_after - count_before));
        finish_case(direction == 0 ? "a_loss_b_fills" : "b_loss_a_fills");
      end

      // the held copies drain from the window once the hole is filled
      base = exp_seq[5];
      from = delivered_log.size();
      numbers.delete();
      for (int index = 1; index <= 8; index++) begin
        push(0, channel_descriptor(5, base + index), 1);
        numbers.push_back(base + index);
      end
      wait_cycles(40);
      expect_register(5, REG_STATUS, holding_status(numbers));
      for (int index = 0; index <= 8; index++) push(1, channel_descriptor(5, base + index), 1);
      settle();
      numbers.delete();
      for (int index = 0; index <= 8; index++) numbers.push_back(base + index);
      expect_deliveries(5, from, numbers);
      expect_register(5, REG_STATUS, 0);
      finish_case("fill_from_window");

      // B loses, A runs two to five descriptors behind and fills each hole as the expected sequence reaches it
      foreach (lags[trial]) begin
        int copies = 0;
        base = exp_seq[6];
        from = delivered_log.size();
        isolate(6, -1);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        numbers.delete();
        for (int index = 0; index < 16; index++) begin
          bit lost = index == 2 || index == 5 || index == 6 || index == 11 || index == 14;
          if (!lost) begin
            push(1, channel_descriptor(6, base + index), 0, start + 2 * index);
            copies++;
          end
          push(0, channel_descriptor(6, base + index), 0, start + lags[trial] + 2 * index);
          numbers.push_back(base + index);
        end
        wait_feeds_empty();
        settle();
        expect_deliveries(6, from, numbers);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        if (count_after - count_before != copies)
          fail($sformatf("DUPLICATES moved by %0d for %0d second copies", count_after - count_before, copies));
        release_isolation();
        finish_case($sformatf("a_lags_%0d_fills", lags[trial]));
      end

      // a copy that arrives one behind, together with the next message on the other line, is dropped without a slot
      foreach (periods[trial]) begin
        base = exp_seq[7];
        isolate(7, -1);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        for (int index = 0; index < 12; index++) begin
          push(1, channel_descriptor(7, base + index), 0, start + periods[trial] * index);
          push(0, channel_descriptor(7, base + index), 0, start + periods[trial] * (index + 1));
        end
        wait_feeds_empty();
        settle();
        expect_latency(7, base, 12);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        if (count_after - count_before != 12)
          fail($sformatf("DUPLICATES moved by %0d for 12 second copies", count_after - count_before));
        release_isolation();
        finish_case($sformatf("late_copy_takes_no_slot_%0d", periods[trial]));
      end

      // several channels, A ahead, then B ahead
      queue_traffic(channels, 600, 7, 9, cycle + 4);
      wait_feeds_empty();
      finish_case("interleaved_a_ahead");
      start = cycle + 4;
      begin
        bit [31:0] next_number [64];
        int slot_a = 0;
        int slot_b = 0;
        foreach (channels[index]) next_number[channels[index]] = exp_seq[channels[index]];
        for (int message = 0; message < 600; message++) begin
          int channel = channels[random_below(4)];
          logic [63:0] data = channel_descriptor(channel, next_number[channel]);
          next_number[channel]++;
          if (message % 7 != 2) begin
            push_bulk(0, data, start + 14 + 2 * slot_a);
            slot_a++;
          end
          if (message % 7 != 5) begin
            push_bulk(1, data, start + 2 * slot_b);
            slot_b++;
          end
        end
      end
      wait_feeds_empty();
      finish_case("interleaved_b_ahead");
    endtask

    // timeouts

    static task automatic run_timeouts();
      localparam int LONG_TIMEOUT = 1000;
      localparam int SHORT_TIMEOUT = 20;
      bit [31:0] base;
      longint start;
      longint hole_open;
      longint lower;
      longint upper;
      longint calibration;
      int from;
      int id;
      gap_event_t first;
      gap_event_t second;
      bit [31:0] numbers [$];
      int offsets [$] = '{-100, -30, -12, -8, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 8, 12, 30, 100};
      int spread [$] = '{3, 19, 35, num_channels - 1};
      int with_gap = 0;
      int without_gap = 0;

      short_channel(8, 3000, 50);
      short_channel(9, 100, 20);
      short_channel(10, 5000, 10);
      short_channel(11, 7000, 0);
      settle();

      // two holes and a lagging line: the second hole gets its own time
      base = exp_seq[8];
      expected_cause[8] = -1;
      start = cycle + 4;
      for (int index = 1; index <= 4; index++) push(0, channel_descriptor(8, base + index), 0, start);
      push(0, channel_descriptor(8, base + 6), 0, start + ticks_to_cycles(25.0));
      for (int index = 0; index <= 4; index++) push(1, channel_descriptor(8, base + index), 0, start + ticks_to_cycles(40.0));
      push(1, channel_descriptor(8, base + 5), 0, start + ticks_to_cycles(65.0));
      push(1, channel_descriptor(8, base + 6), 0, start + ticks_to_cycles(65.0));
      wait_feeds_empty();
      finish_case("second_hole_restarts_time");
      expected_cause[8] = 0;

      // both holes lost on both lines: two timeout gaps, each timed from its own hole
      base = exp_seq[9];
      from = gap_log.size();
      expected_cause[9] = 1;
      id = next_id++;
      push(0, channel_descriptor(9, base + 1), 0, 0, id);
      push(0, channel_descriptor(9, base + 2));
      push(0, channel_descriptor(9, base + 4));
      wait_transfer(id);
      hole_open = transfer_cycle[id];
      wait_gap(9, from, first);
      lower = ticks_to_cycles(19.0);
      upper = ticks_to_cycles(22.0) + num_channels + 8 + 20;
      if (first.first_missing != base || first.cycle - hole_open < lower || first.cycle - hole_open > upper)
        fail($sformatf("first timeout gap at %08h came %0d cycles after its hole opened (%0d to %0d allowed)",
                       first.first_missing, first.cycle - hole_open, lower, upper));
      wait_gap(9, from + 1, second);
      if (second.first_missing != base + 3 || second.cycle - first.cycle < lower - 4 || second.cycle - first.cycle > upper)
        fail($sformatf("second timeout gap at %08h came %0d cycles after the first", second.first_missing,
                       second.cycle - first.cycle));
      for (int index = 0; index <= 4; index++) push(1, channel_descriptor(9, base + index));
      settle();
      expected_cause[9] = 0;
      expect_register(9, REG_STATUS, 32'h0000_0202);
      recover(9);
      finish_case("two_timeouts");

      // TIMEOUT 0 never declares a gap
      base = exp_seq[11];
      expected_cause[11] = -1;
      push(0, channel_descriptor(11, base + 1));
      wait_cycles(500);
      push(1, channel_descriptor(11, base));
      push(1, channel_descriptor(11, base + 1));
      expected_cause[11] = 0;
      finish_case("timeout_disabled");

      // calibrate the timeout of channel 10, then fill the hole at points around it
      base = exp_seq[10];
      from = gap_log.size();
      id = next_id++;
      push(0, channel_descriptor(10, base + 1), 0, 0, id);
      wait_transfer(id);
      wait_gap(10, from, first);
      calibration = first.cycle - transfer_cycle[id];
      push(1, channel_descriptor(10, base));
      push(1, channel_descriptor(10, base + 1));
      wait_feeds_empty();
      recover(10);
      foreach (offsets[index]) begin
        longint fill_at;
        base = exp_seq[10];
        from = gap_log.size();
        id = next_id++;
        push(0, channel_descriptor(10, base + 1), 0, 0, id);
        wait_transfer(id);
        fill_at = transfer_cycle[id] + calibration - IN_ORDER_LATENCY + offsets[index];
        if (fill_at <= transfer_cycle[id]) fill_at = transfer_cycle[id] + 1;
        push(1, channel_descriptor(10, base), 0, fill_at);
        wait_feeds_empty();
        wait_delivered(10, base + 1);
        settle();
        if (gaps_since(10, from) != 0) begin
          with_gap++;
          if (offsets[index] == -100) fail("a hole filled long before its timeout was declared a gap");
          recover(10);
        end else begin
          without_gap++;
          if (offsets[index] == 100) fail("a hole filled long after its timeout was not declared a gap");
        end
        check_drained();
      end
      $display("timeout race: %0d trials gapped, %0d filled in time", with_gap, without_gap);
      finish_case("fill_as_timeout_fires");

      // a long timeout on channels across the range: a 300-cycle hole passes, the next hole is timed from its own start
      for (int channel = 0; channel < num_channels; channel++)
        configure_channel(channel, 32'h0100_0000 * channel + 77, LONG_TIMEOUT, 0, 0);
      settle();
      lower = ticks_to_cycles(LONG_TIMEOUT - 1);
      upper = ticks_to_cycles(LONG_TIMEOUT + 2) + num_channels + 8 + 20;
      // The second hole opens when the drain behind the fill stops. The trial is placed so that this happens
      // at a tick count whose bits 4 to 9 are clear, and a start bit read as set in the timeout's re-check
      // then makes the gap late.
      foreach (spread[index]) begin
        int channel = spread[index];
        int fill_id = next_id++;
        int delivered_from = delivered_log.size();
        bit [31:0] ticks;
        longint opening;
        base = exp_seq[channel];
        from = gap_log.size();
        isolate(channel, -1);
        read_register(GLOBAL_CHANNEL, REG_TICKS, ticks);
        opening = response_cycle[next_id - 1] + ticks_to_cycles(real'((1024 + 8 - int'(ticks[9:0])) % 1024));
        while (opening < cycle + 320) opening += ticks_to_cycles(1024.0);
        id = next_id++;
        push(0, channel_descriptor(channel, base + 1), 0, opening - 300, id);
        push(0, channel_descriptor(channel, base + 3), 10);
        wait_transfer(id, 7000);
        push(1, channel_descriptor(channel, base), 0, transfer_cycle[id] + 300, fill_id);
        wait_transfer(fill_id, 400);
        wait_delivered(channel, base + 1);
        isolate(channel, 1);
        wait_gap(channel, from, first, int'(upper) + 100);
        if (first.first_missing != base + 2 || first.cycle - transfer_cycle[fill_id] < lower ||
            first.cycle - transfer_cycle[fill_id] > upper)
          fail($sformatf("timeout gap at %08h came %0d cycles after the hole at %08h opened (%0d to %0d allowed)",
                         first.first_missing, first.cycle - transfer_cycle[fill_id], base + 2, lower, upper));
        wait_delivered(channel, base + 3);
        settle();
        expect_deliveries(channel, delivered_from, '{base, base + 1, base + 3});
        recover(channel);
        release_isolation();
        finish_case($sformatf("long_timeout_channel_%0d", channel));
      end

      // every channel times out alone, twice, while the others are idle with timeouts enabled; until the first
      // hole expires no gap operation may take a slot from a back-to-back stream of another channel
      for (int channel = 0; channel < num_channels; channel++) write_register(channel, REG_TIMEOUT, SHORT_TIMEOUT);
      settle();
      lower = ticks_to_cycles(SHORT_TIMEOUT - 1);
      upper = ticks_to_cycles(SHORT_TIMEOUT + 2) + num_channels + 8 + 20;
      for (int channel = 0; channel < num_channels; channel++) begin
        int stream = (channel + num_channels / 2) % num_channels;
        bit [31:0] stream_base = exp_seq[stream];
        base = exp_seq[channel];
        from = gap_log.size();
        isolate(channel, 1);
        id = next_id++;
        push(0, channel_descriptor(channel, base + 1), 0, 0, id);
        push(0, channel_descriptor(channel, base + 3), 10);
        wait_transfer(id);
        for (int index = 0; index < 64; index++)
          push(1, channel_descriptor(stream, stream_base + index), 0, transfer_cycle[id] + 12);
        wait_gap(channel, from, first);
        if (first.first_missing != base || first.cycle - transfer_cycle[id] < lower || first.cycle - transfer_cycle[id] > upper)
          fail($sformatf("channel %0d timeout gap at %08h came %0d cycles after its hole opened (%0d to %0d allowed)",
                         channel, first.first_missing, first.cycle - transfer_cycle[id], lower, upper));
        expect_latency(stream, stream_base, 64);
        from = gap_log.size();
        wait_gap(channel, from, second);
        if (second.first_missing != base + 2 || second.cycle - first.cycle < lower - 4 || second.cycle - first.cycle > upper)
          fail($sformatf("channel %0d second timeout gap at %08h came %0d cycles after the first", channel,
                         second.first_missing, second.cycle - first.cycle));
        wait_delivered(channel, base + 3);
        recover(channel);
        release_isolation();
      end
      finish_case("timeout_every_channel");
    endtask

    // reorder window

    static task automatic run_window();
      bit [31:0] base;
      bit [31:0] base_other;
      bit [31:0] numbers [$];
      longint start;
      int from;
      int gap_from;
      gap_event_t found;
      int bank_channels [$];
      bit [31:0] bank_base [64];

      for (int channel = 12; channel < 20; channel++) short_channel(channel, 32'h0100_0000 * channel + 1000, 0);
      settle();

      // out of window with an empty window
      base = exp_seq[12];
      from = delivered_log.size();
      force_gap(12);
      if (gap_log[gap_log.size() - 1].cause != 2 || gap_log[gap_log.size() - 1].first_missing != base) fail("wrong gap event");
      push(1, channel_descriptor(12, base + 40));
      push(0, channel_descriptor(12, base + 41));
      push(1, channel_descriptor(12, base + 41));
      settle();
      push(1, channel_descriptor(12, base + 42, 12'hfff));
      settle();
      if (last_delivery(12).kind != 2) fail("descriptor of a gapped channel left untagged");
      expect_deliveries(12, from, '{base + 40, base + 41, base + 42});
      expect_register(12, REG_STATUS, 32'h0000_0102);
      recover(12);
      finish_case("out_of_window_empty");

      // out of window with held descriptors: they drain first, skipping holes
      base = exp_seq[13];
      from = delivered_log.size();
      expected_cause[13] = 2;
      start = cycle + 2;
      push(0, channel_descriptor(13, base + 5), 0, start);
      push(0, channel_descriptor(13, base + 6));
      push(0, channel_descriptor(13, base + 40), 10);
      push(0, channel_descriptor(13, base + 41), 30);
      for (int index = 5; index <= 6; index++) push(1, channel_descriptor(13, base + index), 0, start + 40);
      push(1, channel_descriptor(13, base + 40));
      push(1, channel_descriptor(13, base + 41));
      settle();
      expect_deliveries(13, from, '{base + 5, base + 6, base + 40, base + 41});
      if (gaps_since(13, 0) != 1) fail("out-of-window arrival declared more than one gap");
      recover(13);
      expected_cause[13] = 0;
      finish_case("out_of_window_held");

      // several holes between held descriptors
      base = exp_seq[14];
      from = delivered_log.size();
      expected_cause[14] = 2;
      numbers = '{base + 3, base + 7, base + 9, base + 15, base + 30};
      foreach (numbers[index]) push(0, channel_descriptor(14, numbers[index]), index == 4 ? 8 : 0);
      settle();
      expect_deliveries(14, from, numbers);
      recover(14);
      expected_cause[14] = 0;
      finish_case("skip_over_holes");

      // two channels out of window together: the second waits for the first's skip mode
      base = exp_seq[15];
      base_other = exp_seq[16];
      from = delivered_log.size();
      expected_cause[15] = 2;
      expected_cause[16] = 2;
      push(0, channel_descriptor(15, base + 5));
      push(0, channel_descriptor(15, base + 6));
      push(0, channel_descriptor(16, base_other + 2));
      push(0, channel_descriptor(15, base + 50), 8);
      push(0, channel_descriptor(16, base_other + 60));
      settle();
      expect_deliveries(15, from, '{base + 5, base + 6, base + 50});
      expect_deliveries(16, from, '{base_other + 2, base_other + 60});
      if (gap_log[gap_log.size() - 1].channel != 16) fail("second out-of-window channel did not declare its gap last");
      if (gap_log[gap_log.size() - 1].cycle < records[{6'd15, base + 6}].delivered_cycle)
        fail("second channel declared its gap while the first was in skip mode");
      recover(15);
      recover(16);
      expected_cause[15] = 0;
      expected_cause[16] = 0;
      finish_case("two_channels_out_of_window");

      // A sixteen ahead with one loss
      base = exp_seq[17];
      from = delivered_log.size();
      expected_cause[17] = -1;
      for (int index = 1; index <= 16; index++) push(0, channel_descriptor(17, base + index));
      wait_cycles(40);
      expect_register(17, REG_STATUS, 32'hffff_0001);
      for (int index = 0; index <= 16; index++) push(1, channel_descriptor(17, base + index));
      settle();
      numbers.delete();
      for (int index = 0; index <= 16; index++) numbers.push_back(base + index);
      expect_deliveries(17, from, numbers);
      expect_register(17, REG_STATUS, 32'h0000_0000);
      expected_cause[17] = 0;
      finish_case("a_sixteen_ahead");

      // a full window that starts to drain must not declare a gap; the next arrivals meet it at several points
      for (int offset = 1; offset <= 3; offset++) begin
        base = exp_seq[18];
        from = delivered_log.size();
        expected_cause[18] = -1;
        for (int index = 1; index <= 16; index++) push(0, channel_descriptor(18, base + index));
        wait_cycles(40);
        start = cycle + 2;
        push(1, channel_descriptor(18, base), 0, start);
        push(0, channel_descriptor(18, base + 17), 0, start + offset);
        push(0, channel_descriptor(18, base + 18), 0, start + offset + 1);
        for (int index = 1; index <= 18; index++) push(1, channel_descriptor(18, base + index), 0, start + 40);
        settle();
        numbers.delete();
        for (int index = 0; index <= 18; index++) numbers.push_back(base + index);
        expect_deliveries(18, from, numbers);
        expected_cause[18] = 0;
        finish_case($sformatf("full_window_drains_%0d", offset));
      end

      // window edge: 16 ahead is held, 17 ahead is out of window
      base = exp_seq[19];
      from = delivered_log.size();
      expected_cause[19] = -1;
      push(0, channel_descriptor(19, base + 16));
      wait_cycles(20);
      for (int index = 0; index < 16; index++) push(1, channel_descriptor(19, base + index));
      settle();
      numbers.delete();
      for (int index = 0; index <= 16; index++) numbers.push_back(base + index);
      expect_deliveries(19, from, numbers);
      expected_cause[19] = 2;
      base = exp_seq[19];
      gap_from = gap_log.size();
      push(0, channel_descriptor(19, base + 17));
      wait_gap(19, gap_from, found);
      if (found.first_missing != base) fail("descriptor 17 ahead declared a gap at the wrong sequence");
      settle();
      recover(19);
      expected_cause[19] = 0;
      finish_case("window_edge");

      // 17 and 24 ahead with head held clear are out of window, with the window empty and with one descriptor held
      for (int trial = 0; trial < 4; trial++) begin
        int distance = trial % 2 == 0 ? 17 : 24;
        bit with_held = trial >= 2;
        base = exp_seq[18];
        from = delivered_log.size();
        gap_from = gap_log.size();
        expected_cause[18] = 2;
        if (with_held) begin
          push(0, channel_descriptor(18, base + 3));
          wait_cycles(20);
          expect_register(18, REG_STATUS, holding_status('{base + 3}), 32'hffff_000f);
        end
        push(0, channel_descriptor(18, base + distance));
        wait_gap(18, gap_from, found);
        if (found.first_missing != base)
          fail($sformatf("descriptor %0d ahead declared a gap at %08h, expected %08h", distance, found.first_missing, base));
        settle();
        expect_register(18, REG_STATUS, 32'h0000_0002, 32'hffff_000f);
        if (with_held) expect_deliveries(18, from, '{base + 3, base + distance});
        else expect_deliveries(18, from, '{base + distance});
        if (gaps_since(18, gap_from) != 1)
          fail($sformatf("descriptor %0d ahead declared %0d gaps", distance, gaps_since(18, gap_from)));
        recover(18);
        expected_cause[18] = 0;
        finish_case($sformatf("out_of_window_%0d_%s", distance, with_held ? "held" : "empty"));
      end

      // same words in every reorder bank
      for (int bank = 0; bank < num_channels / 8; bank++) bank_channels.push_back(8 * bank + 3);
      foreach (bank_channels[index]) short_channel(bank_channels[index], 32'h0100_0000 * bank_channels[index] + 32'h200, 0);
      settle();
      from = delivered_log.size();
      foreach (bank_channels[index]) begin
        bank_base[bank_channels[index]] = exp_seq[bank_channels[index]];
        expected_cause[bank_channels[index]] = -1;
      end

      // each slot takes the banks in another order, so that every bank has words that another bank writes after it
      for (int slot = 1; slot < 16; slot++)
        for (int turn = 0; turn < bank_channels.size(); turn++) begin
          int channel = bank_channels[(slot + turn) % bank_channels.size()];
          push(0, channel_descriptor(channel, bank_base[channel] + slot));
        end
      wait_feeds_empty();
      wait_cycles(20);
      foreach (bank_channels[index]) expect_register(bank_channels[index], REG_STATUS, 32'hfffe_0001, 32'hffff_00ff);

      foreach (bank_channels[index]) push(1, channel_descriptor(bank_channels[index], bank_base[bank_channels[index]]));
      settle();
      foreach (bank_channels[index]) begin
        int channel = bank_channels[index];
        numbers.delete();
        for (int number = 0; number < 16; number++) numbers.push_back(bank_base[channel] + number);
        expect_deliveries(channel, from, numbers);
        expected_cause[channel] = 0;
      end
      finish_case("every_bank_same_words");
    endtask

    // stale bitmap and snapshot reports

    static task automatic run_stale();
      localparam int SHARED = 12'h123;
      bit [31:0] base;
      bit accepted;
      int report_points [$] = '{100, 200, 260};
      int walks_from;
      int first_id;
      int second_id;
      delivery_t seen;

      short_channel(1, 500, 0, SHARED);
      short_channel(2, 500, 0, SHARED);
      short_channel(5, 9000, 0);
      short_channel(20, 2000, 0, SHARED);
      for (int channel = 21; channel < 26; channel++) short_channel(channel, 32'h0010_0000 * channel, 0);
      for (int word = 0; word < 200; word++)
        write_member(600 + word, member_word(((600 + word) << 2) | 3, ((600 + word) << 2) | 2, ((600 + word) << 2) | 1,
                                             (600 + word) << 2));
      configure_channel(30, 30000, 0, 600, 200);
      settle();

      // a drained descriptor is looked up like any other
      force_gap(1);
      settle();
      base = exp_seq[2];
      push(0, channel_descriptor(2, base + 1, SHARED));
      wait_cycles(20);
      push(1, channel_descriptor(2, base, list_instrument(2, 1, 1)));
      push(1, channel_descriptor(2, base + 1, SHARED));
      settle();
      seen = last_delivery(2);
      if (seen.number != base + 1 || seen.kind != 2) fail("drained descriptor of a stale instrument left untagged");
      finish_case("drain_of_stale_instrument");

      // a long set walk runs, another set waits, and a report of channel 1 arrives
      push(0, channel_descriptor(30, exp_seq[30] + 40));
      wait_cycles(30);
      push(0, channel_descriptor(20, exp_seq[20] + 40));
      wait_cycles(20);
      walks_from = walk_log.size();
      first_id = send_report(1, gap_number[1]);
      wait_response(first_id);
      if (!response_accepted[first_id]) fail("report of channel 1 was not applied");
      settle(40, 3000);
      begin
        int order [$];
        for (int index = walks_from; index < walk_log.size(); index++)
          if (walk_log[index].start >= response_cycle[first_id] - FLAG_SLACK)
            order.push_back(walk_log[index].channel * 2 + walk_log[index].op);
        if (order.size() != 3 || order[0] != 2) fail($sformatf("walks after the report: %p (clear 1, then sets of 20 and 30)", order));
        if (!((order[1] == 41 && order[2] == 61) || (order[1] == 61 && order[2] == 41)))
          fail($sformatf("walks after the report: %p", order));
      end
      push(0, channel_descriptor(5, exp_seq[5], SHARED));
      settle();
      if (last_delivery(5).kind != 2) fail("instrument shared with a still-gapped channel left untagged after a clear");
      recover(20);
      recover(30);
      push(0, channel_descriptor(5, exp_seq[5], SHARED));
      settle();
      if (last_delivery(5).kind != 1) fail("instrument tagged after every gap holding it was cleared");
      finish_case("clear_between_sets");

      // two close reports leave both channels clear
      force_gap(21);
      force_gap(22);
      settle();
      walks_from = walk_log.size();
      first_id = send_report(21, gap_number[21]);
      second_id = send_report(22, gap_number[22]);
      wait_response(second_id);
      if (!response_accepted[first_id] || !response_accepted[second_id]) fail("close reports were not both applied");
      settle();
      if (walk_log.size() - walks_from != 2 || walk_log[walks_from].op || walk_log[walks_from + 1].op)
        fail("two close reports must give exactly two clear walks");
      for (int index = 0; index < 8; index++) begin
        if (stale[list_instrument(21, index / 4, index % 4)] || stale[list_instrument(22, index / 4, index % 4)])
          fail("instrument of a recovered channel is still stale");
        push(0, channel_descriptor(5, exp_seq[5] + index, list_instrument(22, index / 4, index % 4)));
      end
      settle();
      finish_case("two_close_reports");

      // a report for an older gap number is ignored
      force_gap(23);
      settle();
      force_gap(23);
      settle();
      walks_from = walk_log.size();
      report(23, gap_number[23] - 8'd1, accepted);
      if (accepted) fail("report of an older gap was applied");
      expect_register(GLOBAL_CHANNEL, REG_SNAPSHOTS_IGNORED, snapshots_ignored);
      expect_register(23, REG_STATUS, {16'd0, gap_number[23], 8'h02});
      settle();
      if (walk_log.size() != walks_from) fail("ignored report started a walk");
      report(24, 0, accepted);
      report(23, gap_number[23], accepted);
      if (!accepted) fail("report of the latest gap was not applied");
      report(23, gap_number[23], accepted);
      settle();
      expect_register(23, REG_STATUS, {16'd0, gap_number[23], 8'h00});
      expect_register(GLOBAL_CHANNEL, REG_SNAPSHOTS_IGNORED, 3);
      finish_case("old_gap_number");

      // the gap number wraps at 256; a report is applied only with the latest number
      foreach (report_points[index]) begin
        declare_gaps(25, report_points[index] - gaps_since(25, 0));
        expect_register(25, REG_STATUS, {16'd0, gap_number[25], 8'h02}, 32'h0000_ff02);
        report(25, gap_number[25] - 8'd1, accepted);
        if (accepted) fail($sformatf("report of gap %0d was applied after gap %0d", gap_number[25] - 8'd1, gap_number[25]));
        report(25, gap_number[25] ^ 8'h80, accepted);
        if (accepted) fail($sformatf("report of gap %0d was applied after gap %0d", gap_number[25] ^ 8'h80, gap_number[25]));
        report(25, gap_number[25], accepted, 24'ha5c3e1);
        if (!accepted) fail($sformatf("report of the latest gap %0d was not applied", gap_number[25]));
        report(25, gap_number[25], accepted);
        if (accepted) fail("a second report of the same gap was applied");
        settle();
        expect_register(25, REG_STATUS, {16'd0, gap_number[25], 8'h00}, 32'h0000_ff02);
      end
      if (gap_number[25] != 8'(report_points[report_points.size() - 1])) fail("gap number did not wrap at 256");
      expect_register(GLOBAL_CHANNEL, REG_GAPS, gaps_total);
      finish_case("gap_number_wraps");

      // every channel's gap raises its own set walk and its report its own clear walk
      for (int channel = 0; channel < num_channels; channel++) begin
        write_member(list_base(channel) + 3, member_word(-1, -1, list_instrument(channel, 3, 1), -1));
        configure_channel(channel, exp_seq[channel], 0, list_base(channel) + 3, 1);
      end
      settle();
      for (int channel = 0; channel < num_channels; channel++) begin
        int sets = 0;
        int clears = 0;
        walks_from = walk_log.size();
        force_gap(channel);
        settle();
        recover(channel);
        for (int index = walks_from; index < walk_log.size(); index++) begin
          if (walk_log[index].channel != channel) fail($sformatf("gap of channel %0d walked channel %0d", channel, walk_log[index].channel));
          if (walk_log[index].op) sets++;
          else clears++;
        end
        if (sets != 1 || clears != 1)
          fail($sformatf("channel %0d gave %0d set walks and %0d clear walks for one gap and its report", channel, sets, clears));
      end
      finish_case("walks_of_every_channel");

      // every channel's own gap count passes 128
      for (int channel = 0; channel < num_channels; channel++) configure_channel(channel, exp_seq[channel], 0, 0, 0);
      settle();
      for (int round = 0; round < 130; round++) begin
        for (int channel = 0; channel < num_channels; channel++) begin
          if (channel == 25) continue;
          expected_cause[channel] = 2;
          push(0, channel_descriptor(channel, exp_seq[channel] + 20 * (round + 1)));
        end
      end
      wait_feeds_empty(120000);
      settle(40, 20000);
      for (int channel = 0; channel < num_channels; channel++) begin
        if (channel == 25) continue;
        if (gaps_since(channel, 0) < 130)
          fail($sformatf("channel %0d declared %0d gaps for 130 out-of-window arrivals", channel, gaps_since(channel, 0)));
        expected_cause[channel] = 0;
        report(channel, gap_number[channel] - 8'd1, accepted);
        if (accepted) fail($sformatf("report of channel %0d gap %0d was applied after gap %0d", channel,
                                     gap_number[channel] - 8'd1, gap_number[channel]));
        report(channel, gap_number[channel], accepted);
        if (!accepted) fail($sformatf("report of channel %0d gap %0d was not applied", channel, gap_number[channel]));
      end
      settle();
      expect_register(GLOBAL_CHANNEL, REG_GAPS, gaps_total);
      finish_case("gap_numbers_every_channel");
    endtask

    // out-of-window arrivals on an empty window, one gap each
    static task automatic declare_gaps(int channel, int count);
      bit [31:0] base = exp_seq[channel];
      int saved = expected_cause[channel];
      expected_cause[channel] = 2;
      for (int index = 1; index <= count; index++) push(0, channel_descriptor(channel, base + 20 * index));
      wait_feeds_empty();
      wait_delivered(channel, base + 20 * count, 20 * count + 2000);
      settle();
      expected_cause[channel] = saved;
    endtask

    // replays and sequence wrap

    static task automatic run_replay();
      bit [31:0] held;
      bit [31:0] skip;
      bit [31:0] waiting;
      bit [31:0] numbers [$];
      longint start;
      int from;
      int delivered_from;
      int fill_delays [$] = '{1, 3, 6, 10};

      short_channel(3, 500, 30);
      short_channel(9, 900, 0);
      short_channel(10, 1000, 0);
      short_channel(11, 32'hffff_fff8, 0);
      settle();

      // drains of channel 3 while channel 10 is replayed behind the skip mode of channel 9
      foreach (fill_delays[trial]) begin
        held = exp_seq[3];
        skip = exp_seq[9];
        waiting = exp_seq[10];
        from = gap_log.size();
        delivered_from = delivered_log.size();
        expected_cause[3] = -1;
        expected_cause[9] = 2;
        expected_cause[10] = 2;
        for (int index = 1; index <= 3; index++) push(0, channel_descriptor(3, held + index));
        for (int index = 5; index <= 15; index++) push(0, channel_descriptor(9, skip + index));
        wait_cycles(30);
        start = cycle + 2;
        push(0, channel_descriptor(9, skip + 40), 0, start);
        push(0, channel_descriptor(10, waiting + 40));
        push(0, channel_descriptor(10, waiting + 41));
        push(0, channel_descriptor(3, held + 4));
        push(1, channel_descriptor(3, held), 0, start + fill_delays[trial]);
        push(1, channel_descriptor(3, held + 1));
        settle();
        expect_deliveries(3, delivered_from, '{held, held + 1, held + 2, held + 3, held + 4});
        numbers.delete();
        for (int index = 5; index <= 15; index++) numbers.push_back(skip + index);
        numbers.push_back(skip + 40);
        expect_deliveries(9, delivered_from, numbers);
        expect_deliveries(10, delivered_from, '{waiting + 40, waiting + 41});
        if (gaps_since(9, from) != 1 || gaps_since(10, from) != 1) fail("replayed channels declared the wrong number of gaps");
        if (gap_log[gap_log.size() - 1].channel != 10 ||
            gap_log[gap_log.size() - 1].cycle < records[{6'd9, skip + 15}].delivered_cycle)
          fail("waiting channel declared its gap during another channel's skip mode");
        recover(9);
        recover(10);
        expected_cause[3] = 0;
        expected_cause[9] = 0;
        expected_cause[10] = 0;
        finish_case($sformatf("replay_during_drain_%0d", trial));
      end

      // an out-of-window arrival replays while both feeds have descriptors of other channels in flight behind it
      for (int channel = 33; channel < 38; channel++) configure_channel(channel, 32'h0200_0000 * channel, 0, 0, 0);
      settle();
      for (int trial = 0; trial < 8; trial++) begin
        int feed = trial / 4;
        int shift = trial % 4;
        bit [31:0] target = exp_seq[33] + 40;
        bit [31:0] first [38];
        for (int channel = 34; channel < 38; channel++) first[channel] = exp_seq[channel];

        from = gap_log.size();
        delivered_from = delivered_log.size();
        isolate(33, 2);
        start = cycle + 4;
        push(feed, channel_descriptor(33, target), 0, start);
        for (int index = 0; index < 8; index++) begin
          push(feed, channel_descriptor(34 + index % 2, first[34 + index % 2] + index / 2));
          push(1 - feed, channel_descriptor(36 + index % 2, first[36 + index % 2] + index / 2), 0, start + shift);
        end
        settle();
        expect_deliveries(33, delivered_from, '{target});
        for (int channel = 34; channel < 38; channel++)
          expect_deliveries(channel, delivered_from, '{first[channel], first[channel] + 1, first[channel] + 2, first[channel] + 3});
        if (gaps_since(33, from) != 1) fail($sformatf("out-of-window arrival declared %0d gaps", gaps_since(33, from)));
        recover(33);
        release_isolation();
        finish_case($sformatf("replay_with_both_feeds_%s_%0d", feed == 0 ? "a" : "b", shift));
      end

      // in order, fills and holds across 2^32
      start = cycle + 4;
      for (int index = 0; index < 17; index++) begin
        bit [31:0] number = 32'hffff_fff8 + index;
        if (number != 32'hffff_fffe && number != 32'h0000_0001) push(0, channel_descriptor(11, number), 1, start);
        push(1, channel_descriptor(11, number), 1, start + 10);
      end
      settle();
      expect_register(11, REG_EXPECTED, 32'h0000_0009);
      write_register(11, REG_EXPECTED, 32'hffff_fffc);
      numbers.delete();
      for (int index = 1; index <= 9; index++) begin
        push(0, channel_descriptor(11, 32'hffff_fffc + index));
        numbers.push_back(32'hffff_fffc + index);
      end
      wait_cycles(30);
      expect_register(11, REG_STATUS, holding_status(numbers));
      push(1, channel_descriptor(11, 32'hffff_fffc));
      push(1, channel_descriptor(11, 32'hffff_ffff));
      settle();
      expect_register(11, REG_EXPECTED, 32'h0000_0006);
      write_register(11, REG_EXPECTED, 32'hffff_fff0);
      expected_cause[11] = 2;
      push(0, channel_descriptor(11, 32'h0000_0020));
      settle();
      if (gap_log[gap_log.size() - 1].first_missing != 32'hffff_fff0) fail("gap across the wrap names the wrong sequence");
      expect_register(11, REG_EXPECTED, 32'h0000_0021);
      expected_cause[11] = 0;
      recover(11);
      finish_case("sequence_wrap");
    endtask

    // configuration

    static task automatic run_config();
      localparam int ISOLATED = 29;
      bit [31:0] saved [8];
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] base;
      int channels [$];
      int ids [$];
      int from;
      int write_id;

      channels = '{0, 19, num_channels - 1};

      // every channel register reads back what was written
      foreach (channels[index]) begin
        int channel = channels[index];
        write_register(channel, REG_CONTROL, 32'hffff_ffff);
        expect_register(channel, REG_CONTROL, 1);
        write_register(channel, REG_CONTROL, 32'hffff_fffe);
        expect_register(channel, REG_CONTROL, 0);
        write_register(channel, REG_EXPECTED, 32'ha5a5_5a5a);
        expect_register(channel, REG_EXPECTED, 32'ha5a5_5a5a);
        write_register(channel, REG_EXPECTED, 32'h5a5a_a5a5 + channel);
        expect_register(channel, REG_EXPECTED, 32'h5a5a_a5a5 + channel);
        write_register(channel, REG_TIMEOUT, 32'hffff_1234);
        expect_register(channel, REG_TIMEOUT, 32'h1234, 32'h0000_ffff);
        write_register(channel, REG_TIMEOUT, 32'h0000_edcb);
        expect_register(channel, REG_TIMEOUT, 32'hedcb, 32'h0000_ffff);
        write_register(channel, REG_MEMBERSHIP, 32'h0400_03ff);
        expect_register(channel, REG_MEMBERSHIP, 32'h0400_03ff, 32'h07ff_03ff);
        write_register(channel, REG_MEMBERSHIP, 32'h0155_02aa);
        expect_register(channel, REG_MEMBERSHIP, 32'h0155_02aa, 32'h07ff_03ff);
        write_register(channel, REG_STATUS, 32'hffff_ffff);
        expect_register(channel, REG_STATUS, 0);
        for (int register_index = 5; register_index < 16; register_index++) begin
          write_register(channel, register_index, 32'hffff_ffff);
          expect_register(channel, register_index, 0);
        end
      end
      finish_case("channel_registers");

      // channels that do not exist read zero and ignore writes
      channels = '{num_channels, 62};
      foreach (channels[index]) begin
        for (int register_index = 0; register_index < 16; register_index++) begin
          write_register(channels[index], register_index, 32'hffff_ffff);
          expect_register(channels[index], register_index, 0);
        end
      end
      for (int channel = 0; channel < num_channels; channel++) begin
        expect_register(channel, REG_CONTROL, 0);
        expect_register(channel, REG_EXPECTED, channel == 0 || channel == 19 || channel == num_channels - 1 ?
                                               32'h5a5a_a5a5 + channel : 0);
      end
      finish_case("missing_channels");

      // global registers are read-only
      for (int register_index = 0; register_index < 8; register_index++) read_register(GLOBAL_CHANNEL, register_index, saved[register_index]);
      for (int register_index = 0; register_index < 16; register_index++) write_register(GLOBAL_CHANNEL, register_index, 32'hffff_ffff);
      for (int register_index = 0; register_index < 7; register_index++) expect_register(GLOBAL_CHANNEL, register_index, saved[register_index]);
      for (int register_index = 8; register_index < 16; register_index++) expect_register(GLOBAL_CHANNEL, register_index, 0);
      finish_case("global_registers");

      // a register write reaches its own channel alone
      for (int channel = 0; channel < num_channels; channel++) begin
        write_register(channel, REG_TIMEOUT, 16'(channel * 16'h0a53 + 16'h1c01));
        write_register(channel, REG_MEMBERSHIP, {5'd0, 11'(channel * 19 + 5), 6'd0, 10'(channel * 21 + 7)});
        write_register(channel, REG_EXPECTED, 32'h1357_9bdf ^ (32'(channel) * 32'h0101_0101));
      end
      read_every_channel(REG_TIMEOUT);
      read_every_channel(REG_MEMBERSHIP);
      read_every_channel(REG_EXPECTED);
      for (int pass = 0; pass < 2; pass++) begin
        write_register(ISOLATED, REG_CONTROL, pass);
        for (int channel = 0; channel < num_channels; channel++)
          if (channel != ISOLATED) write_register(channel, REG_CONTROL, 1 - pass);
        read_every_channel(REG_CONTROL);
        expect_register(ISOLATED, REG_CONTROL, pass);
      end
      for (int channel = 0; channel < num_channels; channel++) begin
        write_register(channel, REG_CONTROL, 0);
        write_register(channel, REG_TIMEOUT, 0);
        write_register(channel, REG_MEMBERSHIP, 0);
      end
      read_every_channel(REG_CONTROL);
      finish_case("writes_reach_one_channel");

      // responses keep feed A order and carry their tags
      short_channel(0, 100, 0);
      short_channel(1, 200, 0);
      settle();
      for (int index = 0; index < 12; index++) begin
        int id = next_id++;
        bit [9:0] tag = index == 0 ? 10'h3ff : index == 1 ? 10'h000 : take_tag();
        if (index % 4 == 3) push(0, make_config(OP_REPORT, index % 2, 4'hf, 32'hffff_ff00, tag), 0, 0, id);
        else push(0, make_config(OP_READ, index % 3 == 0 ? GLOBAL_CHANNEL : index % 2, index % 8, 32'hffff_ffff, tag), 0, 0, id);
        ids.push_back(id);
      end
      wait_response(ids[11]);
      finish_case("response_order");

      // undefined opcodes do nothing but count
      read_register(GLOBAL_CHANNEL, REG_BAD_CONFIG_DROPS, count_before);
      push(0, make_config(0, 0, REG_CONTROL, 0, take_tag()));
      push(0, make_config(5, 0, REG_CONTROL, 0, take_tag()));
      push(0, make_config(6, 0, REG_CONTROL, 0, take_tag()));
      push(0, make_config(7, 1, REG_EXPECTED, 0, take_tag()));
      expect_register(GLOBAL_CHANNEL, REG_BAD_CONFIG_DROPS, count_before + 4);
      expect_register(0, REG_CONTROL, 1);
      expect_register(1, REG_EXPECTED, 200);
      finish_case("undefined_opcodes");

      // type 15 on feed B is dropped
      push(1, make_config(OP_WRITE, 0, REG_CONTROL, 0, take_tag()));
      push(1, make_config(OP_READ, 0, REG_CONTROL, 0, take_tag()));
      push(1, make_config(OP_REPORT, 0, 0, 0, take_tag()));
      push(1, make_member_write(list_base(0), '0));
      settle();
      expect_register(GLOBAL_CHANNEL, REG_FEED_B_CONFIG_DROPS, 4);
      expect_register(0, REG_CONTROL, 1);
      force_gap(0);
      settle();
      recover(0);
      finish_case("config_on_feed_b");

      // disabled and missing channels drop their descriptors
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, count_before);
      push(0, make_descriptor(30, 0, 12'h001));
      push(1, make_descriptor(30, 0, 12'h001));
      push(0, make_descriptor(num_channels, 0, 12'h002));
      push(1, make_descriptor(62, 0, 12'h003));
      push(0, make_descriptor(63, 0, 12'h004, 4'd3));
      write_register(1, REG_CONTROL, 0);
      push(0, channel_descriptor(1, exp_seq[1]));
      settle();
      push(1, channel_descriptor(1, exp_seq[1]));
      settle();
      expect_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, count_before + 7);
      write_register(1, REG_CONTROL, 1);
      push(0, channel_descriptor(1, exp_seq[1]));
      settle();
      push(1, channel_descriptor(1, exp_seq[1] - 1));
      finish_case("disabled_channels");

      // type 14 is an ordinary descriptor on both feeds
      base = exp_seq[0];
      push(0, make_descriptor(0, base, 12'h010, 4'd14, 10'h155));
      push(1, make_descriptor(0, base + 1, 12'h011, 4'd14, 10'h2aa));
      settle();
      push(1, make_descriptor(0, base, 12'h010, 4'd14, 10'h155));
      push(0, make_descriptor(0, base + 1, 12'h011, 4'd14, 10'h2aa));
      finish_case("type_14");

      // a write of EXPECTED followed at once by descriptors of its channel on both feeds
      short_channel(2, 100, 0);
      settle();
      for (int index = 0; index < 6; index++) begin
        push(0, channel_descriptor(2, 100 + index));
        push(1, channel_descriptor(2, 100 + index), 0, cycle + 3);
      end
      settle();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      expected_cause[2] = -1;
      from = delivered_log.size();
      write_id = next_id++;
      push(0, make_config(OP_WRITE, 2, REG_EXPECTED, 5000, take_tag()), 0, 0, write_id);
      for (int index = 0; index < 8; index++) push(0, channel_descriptor(2, 5000 + index));
      wait_transfer(write_id);
      for (int index = 0; index < 8; index++) push(1, channel_descriptor(2, 5000 + index));
      settle();
      expect_deliveries(2, from, '{5000, 5001, 5002, 5003, 5004, 5005, 5006, 5007});
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      if (count_after - count_before != 8) fail($sformatf("DUPLICATES moved by %0d after the EXPECTED write, 8 copies were second", count_after - count_before));
      expected_cause[2] = 0;
      finish_case("expected_write_then_traffic");

      // a write of EXPECTED discards held descriptors but keeps the gap state
      short_channel(3, 200, 0);
      settle();
      push(0, channel_descriptor(3, 202));
      push(0, channel_descriptor(3, 203));
      wait_cycles(20);
      expect_register(3, REG_STATUS, holding_status('{202, 203}));
      write_register(3, REG_EXPECTED, 300);
      expect_register(3, REG_STATUS, 0);
      push(1, channel_descriptor(3, 200));
      push(0, channel_descriptor(3, 300));
      push(1, channel_descriptor(3, 301));
      settle();
      force_gap(3);
      settle();
      write_register(3, REG_EXPECTED, 900);
      expect_register(3, REG_STATUS, {16'd0, gap_number[3], 8'h02});
      push(0, channel_descriptor(3, 900));
      settle();
      recover(3);
      finish_case("expected_write_state");
    endtask

    // walks

    static task automatic run_walk();
      localparam int PACKED = 26;
      localparam int UNEVEN = 28;
      localparam int OTHER = 27;
      longint walk_cycles;
      gap_event_t found;
      int from;
      int walks_from;
      int id;
      int first_write;
      int second_write;
      int first_read;
      int second_read;
      bit saw_ready_low;
      walk_t walk;

      for (int word = 0; word < 256; word++)
        write_member(512 + word, member_word(((512 + word) << 2) | 3, ((512 + word) << 2) | 2, ((512 + word) << 2) | 1,
                                             (512 + word) << 2));
      // slot 0 only, with an empty word now and then, wrapping from word 1023 to word 0
      for (int index = 0; index < 400; index++) begin
        int word = (800 + index) % 1024;
        int entry = index < 256 ? 768 + index : 1024 + index;
        if (index % 50 == 49) write_member(word, '0);
        else write_member(word, member_word(-1, -1, -1, (entry % 1024) << 2));
      end
      configure_channel(PACKED, 32'h0001_0000, 0, 512, 256);
      configure_channel(UNEVEN, 32'h0002_0000, 0, 800, 400);
      short_channel(OTHER, 32'h0003_0000, 0);
      settle();

      // packed list of 1,024 instruments
      from = gap_log.size();
      walks_from = walk_log.size();
      force_gap(PACKED);
      wait_gap(PACKED, from, found);
      settle();
      walk = walk_log[walks_from];
      if (walk_log.size() != walks_from + 1 || walk.channel != PACKED || !walk.op || walk.words != 256)
        fail("packed list did not give one set walk of 256 words");
      walk_cycles = walk.finish - found.cycle;
      $display("FIGURE walk_1024_cycles %0d", walk_cycles);
      if (walk_cycles > 300) fail($sformatf("walk of 256 words ended %0d cycles after its gap event", walk_cycles));
      for (int instrument = 2048; instrument < 3072; instrument++)
        if (!stale[instrument]) fail($sformatf("instrument %03h of the packed list is not stale", instrument));

      // tags follow the bitmap bit by bit once the walk is over
      for (int index = 0; index < 24; index++) begin
        int instrument = index % 2 == 0 ? 2048 + random_below(1024) : 3072 + random_below(1024);
        push(0, channel_descriptor(OTHER, exp_seq[OTHER] + index, instrument));
      end
      settle();
      recover(PACKED);
      for (int instrument = 2048; instrument < 3072; instrument++)
        if (stale[instrument]) fail($sformatf("instrument %03h still stale after the clear walk", instrument));
      for (int index = 0; index < 8; index++)
        push(0, channel_descriptor(OTHER, exp_seq[OTHER] + index, 2048 + random_below(1024)));
      finish_case("packed_walk");

      // under a walk of bank 2, two membership writes to the bank wait in the buffer and a third holds up feed A
      walks_from = walk_log.size();
      force_gap(PACKED);
      while (!(walk_active && walk_channel == PACKED)) begin
        @(sampled);
        if (walk_log.size() != walks_from) fail("set walk of the packed list ended before the membership writes");
      end
      first_write = next_id++;
      push(0, make_member_write(600, membership[600]), 0, 0, first_write);
      second_write = next_id++;
      push(0, make_member_write(601, membership[601]), 0, 0, second_write);
      first_read = next_id++;
      push(0, make_config(OP_READ, PACKED, REG_MEMBERSHIP, 0, take_tag()), 0, 0, first_read);
      push(0, make_member_write(602, membership[602]));
      second_read = next_id++;
      push(0, make_config(OP_READ, PACKED, REG_MEMBERSHIP, 0, take_tag()), 0, 0, second_read);
      wait_response(first_read);
      if (transfer_cycle[second_write] != transfer_cycle[first_write] + 1 ||
          transfer_cycle[first_read] != transfer_cycle[second_write] + 1)
        fail("two membership writes and a read were not taken back to back under a walk");
      if (!walk_active || walk_log.size() != walks_from)
        fail("read behind two buffered membership writes was answered only after the walk");
      wait_response(second_read);
      if (walk_log.size() != walks_from + 1 || walk_log[walks_from].channel != PACKED)
        fail("the set walk of the packed list did not end before the read behind a third membership write");
      walk = walk_log[walks_from];
      if (response_cycle[second_read] < walk.finish)
        fail($sformatf("read behind a third membership write was answered at cycle %0d, while the walk of its bank ran to cycle %0d",
                       response_cycle[second_read], walk.finish));
      settle();
      recover(PACKED);
      finish_case("member_buffer_two_entries");

      // uneven list walks one word per cycle, empty words included
      walks_from = walk_log.size();
      force_gap(UNEVEN);
      settle(40, 3000);
      walk = walk_log[walks_from];
      if (walk.channel != UNEVEN || walk.words != 399 || walk.finish - walk.start != 398)
        fail($sformatf("uneven walk took %0d cycles for %0d words", walk.finish - walk.start, walk.words));
      recover(UNEVEN);
      finish_case("uneven_walk");

      // a report during a running set walk: its clear follows ahead of every pending set
      walks_from = walk_log.size();
      force_gap(UNEVEN);
      wait_cycles(20);
      force_gap(PACKED);
      id = send_report(UNEVEN, gap_number[UNEVEN]);
      // membership writes to the bank being walked wait in the buffer and hold feed A while it is full
      saw_ready_low = 1'b0;
      for (int word = 0; word < 40; word++)
        write_member(900 + word, membership[900 + word]);
      while (test_queue[0].size() != 0 || presenting[0]) begin
        @(sampled);
        if (!feed_a_ready && presenting[0]) saw_ready_low = 1'b1;
      end
      wait_response(id);
      settle(40, 4000);
      if (walk_log.size() - walks_from != 3 || walk_log[walks_from].channel != UNEVEN || !walk_log[walks_from].op ||
          walk_log[walks_from + 1].channel != UNEVEN || walk_log[walks_from + 1].op ||
          walk_log[walks_from + 2].channel != PACKED || !walk_log[walks_from + 2].op)
        fail("report during a walk: expected the running set walk, its clear walk, then the pending set walk");
      if (!saw_ready_low) fail("feed A was never held while membership writes waited behind a walk of their bank");
      recover(PACKED);
      finish_case("clear_ahead_of_sets");
    endtask

    // merge cases

    static function automatic int send_at(int feed, logic [63:0] data, longint when);
      int id = next_id++;
      push(feed, data, 0, when, id);
      return id;
    endfunction

    // the timing of a case holds only if its items were taken at the planned edges
    static function automatic void expect_taken(int id, longint when, string what);
      if (!transfer_cycle.exists(id)) fail($sformatf("%s was never taken", what));
      if (transfer_cycle[id] != when)
        fail($sformatf("%s was taken at edge %0d, not at edge %0d", what, transfer_cycle[id], when));
    endfunction

    // the edge at which egr_desc was loaded with the descriptor
    static function automatic longint load_edge(int channel, bit [31:0] number);
      bit [37:0] key = {channel[5:0], number};
      if (!delivered(key)) fail($sformatf("channel %0d sequence %08h was not delivered", channel, number));
      return records[key].delivered_cycle - 1;
    endfunction

    static function automatic void expect_moved(string name, bit [31:0] count_before, bit [31:0] count_after, int low, int high);
      int moved = int'(count_after - count_before);
      if (moved < low || moved > high) begin
        if (low == high) fail($sformatf("%s moved by %0d, expected %0d", name, moved, low));
        else fail($sformatf("%s moved by %0d, expected %0d to %0d", name, moved, low, high));
      end
    endfunction

    static function automatic void apply_held_writes();
      hold_writes = 1'b0;
      while (held_writes.size() > 0) begin
        logic [63:0] data = held_writes.pop_front();
        if (int'(data[60:55]) < num_channels) apply_write(int'(data[60:55]), int'(data[54:51]), data[50:19]);
      end
    endfunction

    static function automatic void push_range(int feed, int channel, bit [31:0] first, bit [31:0] last);
      for (bit [31:0] number = first; number != last + 1; number++) push(feed, channel_descriptor(channel, number));
    endfunction

    static function automatic void expect_range(int channel, int from, bit [31:0] first, bit [31:0] last);
      bit [31:0] numbers [$];
      for (bit [31:0] number = first; number != last + 1; number++) numbers.push_back(number);
      expect_deliveries(channel, from, numbers);
    endfunction

    static function automatic void expect_load(int channel, bit [31:0] number, longint start, int offset, string what);
      if (load_edge(channel, number) - start != offset)
        fail($sformatf("%s loaded %0d cycles after the first item was taken, not %0d", what, load_edge(channel, number) - start,
                       offset));
    endfunction

    // The specification leaves open whether the merge issues one more surplus drain in the cycle in which the
    // drain that ends a run commits. Feed items behind a drain run can therefore go a cycle earlier than with
    // a drain issued in every cycle of a raised flag. A case measures this on its first such item, given with
    // the later offset, and holds its other edges to the same choice.
    static function automatic int drain_end(int channel, bit [31:0] number, longint start, int offset, string what);
      int early = offset - int'(load_edge(channel, number) - start);
      if (early < 0 || early > 1)
        fail($sformatf("%s loaded %0d cycles after the first item was taken, not %0d or %0d", what,
                       load_edge(channel, number) - start, offset - 1, offset));
      return early;
    endfunction

    // Leave the round-robin pointer favouring feed. Of a pair taken at one edge the favoured feed is issued
    // first, and once the other has been issued the pointer is back on it; one more item from that feed
    // alone passes the pointer on. No other feed item may be issued between this and the case.
    static task automatic steer(int feed);
      longint when;
      int ids [2];
      int probe [2] = '{PROBE_A, PROBE_B};
      bit [31:0] numbers [2];
      int first;
      for (int side = 0; side < 2; side++)
        if (!enabled[probe[side]]) configure_channel(probe[side], 32'h0700_0000 * side, 0, 0, 0);
      settle(20);
      when = cycle + 4;
      for (int side = 0; side < 2; side++) begin
        numbers[side] = exp_seq[probe[side]];
        ids[side] = send_at(side, channel_descriptor(probe[side], numbers[side]), when);
      end
      for (int side = 0; side < 2; side++) wait_delivered(probe[side], numbers[side]);
      for (int side = 0; side < 2; side++) expect_taken(ids[side], when, "probe of the round-robin pointer");
      first = load_edge(PROBE_A, numbers[0]) < load_edge(PROBE_B, numbers[1]) ? 0 : 1;
      expect_load(probe[first], numbers[first], when, IN_ORDER_LATENCY - 1, "first probe");
      expect_load(probe[1 - first], numbers[1 - first], when, IN_ORDER_LATENCY, "second probe");
      if (first != feed) begin
        when = cycle + 4;
        ids[0] = send_at(first, channel_descriptor(probe[first], numbers[first] + 1), when);
        wait_delivered(probe[first], numbers[first] + 1);
        expect_taken(ids[0], when, "item that passes the pointer on");
      end
    endtask

    // duplicate filter

    static task automatic run_filter();
      localparam int STREAM = 8;
      localparam int TRIPLE = 9;
      localparam int EARLY = 10;
      localparam int DRAINED = 11;
      localparam int SKIPPED = 12;
      bit [31:0] base;
      bit [31:0] count_before;
      bit [31:0] count_after;
      longint start;
      longint when;
      int from;
      int gap_from;
      int id;
      gap_event_t found;

      for (int channel = STREAM; channel <= SKIPPED; channel++) configure_channel(channel, 32'h0300_0000 * channel, 0, 0, 0);
      settle();

      // second copy 0 to 8 cycles behind, one per cycle
      for (int lag = 0; lag <= 8; lag++) begin
        for (int lead = 0; lead < 2; lead++) begin
          if (lag == 0 && lead == 1) continue;
          base = exp_seq[STREAM];
          isolate(STREAM, -1);
          read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
          start = cycle + 4;
          for (int index = 0; index < 24; index++) begin
            push(lead, channel_descriptor(STREAM, base + index), 0, start + index);
            push(1 - lead, channel_descriptor(STREAM, base + index), 0, start + lag + index);
          end
          wait_feeds_empty();
          settle();
          for (int index = 0; index < 24; index++)
            if (records[{6'(STREAM), base + 32'(index)}].first_cycle != start + index)
              fail($sformatf("feed %s did not take one descriptor per cycle", lead == 0 ? "A" : "B"));
          expect_latency(STREAM, base, 24);
          read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
          expect_moved("DUPLICATES", count_before, count_after, 24, 24);
          release_isolation();
          finish_case($sformatf("copy_%0d_behind_on_%s", lag, lead == 0 ? "b" : "a"));
        end
      end

      // three in a row, copies meeting the third in P2, P3 and later
      // 102 must be judged against the commit of 101, or it is held in the slot of 118.
      for (int lag = 3; lag <= 7; lag++) begin
        write_register(TRIPLE, REG_EXPECTED, 100);
        settle();
        isolate(TRIPLE, -1);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        for (int index = 0; index < 3; index++) begin
          push(0, channel_descriptor(TRIPLE, 100 + index), 0, start + index);
          push(1, channel_descriptor(TRIPLE, 100 + index), 0, start + lag + index);
        end
        wait_feeds_empty();
        settle();
        expect_latency(TRIPLE, 100, 3);
        expect_register(TRIPLE, REG_STATUS, 0, 32'hffff_000f);
        start = cycle + 4;
        for (int index = 3; index <= 18; index++) begin
          push(0, channel_descriptor(TRIPLE, 100 + index), 0, start + index);
          push(1, channel_descriptor(TRIPLE, 100 + index), 0, start + 2 + index);
        end
        wait_feeds_empty();
        settle();
        expect_latency(TRIPLE, 103, 16);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 19, 19);
        release_isolation();
        finish_case($sformatf("three_in_a_row_copies_%0d_behind", lag));
      end

      // second copy of an early descriptor
      for (int late = 1; late <= 8; late++) begin
        write_register(EARLY, REG_EXPECTED, 200);
        settle();
        isolate(EARLY, -1);
        from = delivered_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        push(0, channel_descriptor(EARLY, 201), 0, start);
        push(1, channel_descriptor(EARLY, 201), 0, start + late);
        wait_cycles(late + 12);
        expect_register(EARLY, REG_STATUS, holding_status('{201}), 32'hffff_000f);
        push(0, channel_descriptor(EARLY, 200));
        push(1, channel_descriptor(EARLY, 200), 1);
        settle();
        expect_deliveries(EARLY, from, '{200, 201});
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 2, 2);
        release_isolation();
        finish_case($sformatf("held_copy_%0d_later", late));
      end

      // drain moving past a copy
      for (int late = 5; late <= 12; late++) begin
        write_register(DRAINED, REG_EXPECTED, 200);
        settle();
        isolate(DRAINED, -1);
        from = delivered_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        push(0, channel_descriptor(DRAINED, 201), 0, start);
        push(1, channel_descriptor(DRAINED, 200), 0, start + 1);
        push(0, channel_descriptor(DRAINED, 200), 0, start + 2);
        push(1, channel_descriptor(DRAINED, 201), 0, start + late);
        settle();
        if (records[{6'(DRAINED), 32'd201}].first_cycle != start || records[{6'(DRAINED), 32'd200}].first_cycle != start + 1)
          fail("201 and 200 were not taken at their planned edges");
        expect_deliveries(DRAINED, from, '{200, 201});
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 2, 2);
        release_isolation();
        finish_case($sformatf("drain_past_copy_%0d_later", late));
      end

      // gap moving past a copy
      // The replayed 530 must not be dropped against its own first pass in P3. With the pointer on A, a 510
      // taken at edges 2 to 4 meets the replayed 530 at the heads and goes first, because issuing 530 passed
      // the pointer to B. An earlier 510 is issued before the replay and squashed, and a later one is behind.
      for (int late = 1; late <= 8; late++) begin
        write_register(SKIPPED, REG_EXPECTED, 500);
        settle();
        isolate(SKIPPED, 2);
        from = delivered_log.size();
        gap_from = gap_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        steer(0);
        start = cycle + 4;
        id = send_at(0, channel_descriptor(SKIPPED, 530), start);
        push(1, channel_descriptor(SKIPPED, 510), 0, start + late);
        wait_gap(SKIPPED, gap_from, found);
        settle();
        expect_taken(id, start, "out-of-window 530");
        if (found.first_missing != 500 || found.cause != 2)
          fail($sformatf("gap event at %08h with cause %0d, expected 500 and cause 2", found.first_missing, found.cause));
        if (found.cycle - 1 != start + IN_ORDER_LATENCY - 1)
          fail($sformatf("gap event loaded %0d cycles after 530 was taken, not %0d", found.cycle - 1 - start, IN_ORDER_LATENCY - 1));
        if (gaps_since(SKIPPED, gap_from) != 1) fail($sformatf("%0d gaps declared, expected one", gaps_since(SKIPPED, gap_from)));
        expect_deliveries(SKIPPED, from, '{530});
        expect_load(SKIPPED, 530, start, late >= 2 && late <= 4 ? 12 : 11, "replayed 530");
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 1, 1);
        recover(SKIPPED);
        release_isolation();
        finish_case($sformatf("gap_past_copy_%0d_later", late));
      end
    endtask

    // round-robin between full feeds

    static task automatic run_fairness();
      localparam int ON_A = 13;
      localparam int ON_B = 14;
      localparam int HELD = 15;
      localparam int SPLIT = 16;
      bit [31:0] base_a;
      bit [31:0] base_b;
      bit [31:0] base;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] first [64];
      int count [64];
      int planned_ids [$];
      longint planned_edges [$];
      delivery_t stream [$];
      longint start;
      int from;
      int early;

      for (int channel = ON_A; channel <= SPLIT; channel++) configure_channel(channel, 32'h0200_0000 * channel, 0, 0, 0);
      settle();

      // one channel per feed, both always valid
      base_a = exp_seq[ON_A];
      base_b = exp_seq[ON_B];
      isolate(-1, -1);
      from = delivered_log.size();
      start = cycle + 4;
      for (int index = 0; index < 200; index++) begin
        push(0, channel_descriptor(ON_A, base_a + index), 0, start);
        push(1, channel_descriptor(ON_B, base_b + index), 0, start);
      end
      wait_feeds_empty();
      settle();
      expect_range(ON_A, from, base_a, base_a + 199);
      expect_range(ON_B, from, base_b, base_b + 199);
      for (int index = from + 1; index < delivered_log.size(); index++) begin
        if (delivered_log[index].cycle != delivered_log[index - 1].cycle + 1 ||
            delivered_log[index].channel == delivered_log[index - 1].channel)
          fail($sformatf("lane items %0d and %0d of the full feeds: channel %0d at cycle %0d, then channel %0d at cycle %0d",
                         index - from - 1, index - from, delivered_log[index - 1].channel, delivered_log[index - 1].cycle,
                         delivered_log[index].channel, delivered_log[index].cycle));
      end
      release_isolation();
      finish_case("full_feeds_alternate");

      // drain burst between full feeds
      base = exp_seq[HELD];
      for (int index = 1; index <= 3; index++) push(0, channel_descriptor(HELD, base + index));
      settle();
      expect_register(HELD, REG_STATUS, holding_status('{base + 1, base + 2, base + 3}), 32'hffff_000f);
      base_a = exp_seq[ON_A];
      base_b = exp_seq[ON_B];
      isolate(-1, -1);
      from = delivered_log.size();
      start = cycle + 4;
      for (int index = 0; index < 100; index++) begin
        push(0, channel_descriptor(ON_A, base_a + index), 0, start);
        push(1, channel_descriptor(ON_B, base_b + index), 0, start);
        if (index == 40) push(1, channel_descriptor(HELD, base), 0, start);
      end
      wait_feeds_empty();
      settle();
      expect_range(HELD, from, base, base + 3);
      expect_range(ON_A, from, base_a, base_a + 99);
      expect_range(ON_B, from, base_b, base_b + 99);
      for (int index = 2; index <= 3; index++)
        if (load_edge(HELD, base + index) != load_edge(HELD, base + index - 1) + 1)
          fail($sformatf("drained %08h left %0d cycles after %08h, not back to back", base + index,
                         load_edge(HELD, base + index) - load_edge(HELD, base + index - 1), base + index - 1));
      release_isolation();
      finish_case("drains_between_full_feeds");

      // both lines at full rate, B up to 5 cycles behind
      for (int lag = 0; lag <= 5; lag++) begin
        planned_ids.delete();
        planned_edges.delete();
        for (int channel = ON_A; channel <= HELD; channel++) begin
          first[channel] = exp_seq[channel];
          count[channel] = 0;
        end
        isolate(-1, -1);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        for (int message = 0; message < 200; message++) begin
          int channel = ON_A + random_below(3);
          logic [63:0] data = channel_descriptor(channel, first[channel] + count[channel]);
          count[channel]++;
          planned_ids.push_back(send_at(0, data, start + 2 * message));
          planned_edges.push_back(start + 2 * message);
          planned_ids.push_back(send_at(1, data, start + 2 * message + lag));
          planned_edges.push_back(start + 2 * message + lag);
        end
        wait_feeds_empty();
        settle();
        foreach (planned_ids[index]) expect_taken(planned_ids[index], planned_edges[index], "descriptor at full rate");
        for (int channel = ON_A; channel <= HELD; channel++) expect_latency(channel, first[channel], count[channel]);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 200, 200);
        release_isolation();
        finish_case($sformatf("full_rate_b_%0d_behind", lag));
      end

      // odd sequences on A, even on B
      // With the pointer on A, 101 goes first and is held, and 100 starts a drain burst, so every four
      // descriptors take eight or nine cycles. With the pointer on B they leave in order, one per cycle.
      for (int trial = 0; trial < 2; trial++) begin
        write_register(SPLIT, REG_EXPECTED, 100);
        settle();
        isolate(SPLIT, -1);
        from = delivered_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        steer(trial);
        start = cycle + 4;
        for (int index = 0; index < 16; index++) begin
          push(0, channel_descriptor(SPLIT, 101 + 2 * index), 0, start);
          push(1, channel_descriptor(SPLIT, 100 + 2 * index), 0, start);
        end
        wait_feeds_empty();
        settle();
        expect_range(SPLIT, from, 100, 131);
        early = trial == 0 ? drain_end(SPLIT, 104, start, IN_ORDER_LATENCY + 9, "split sequence 104") : 0;
        for (int offset = 0; offset < 32; offset++)
          expect_load(SPLIT, 100 + offset, start,
                      trial == 1 ? IN_ORDER_LATENCY - 1 + offset
                                 : IN_ORDER_LATENCY + (9 - early) * (offset / 4) + (offset % 4 == 0 ? 0 : 2 + offset % 4),
                      $sformatf("split sequence %0d", 100 + offset));
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 0, 0);
        release_isolation();
        finish_case($sformatf("split_sequences_pointer_on_%s", trial == 0 ? "a" : "b"));
      end
    endtask

    // register writes stall the merge

    static task automatic run_stall();
      localparam int WRITTEN = 20;
      localparam int OTHER = 21;
      localparam int REPLAYED = 22;
      localparam int SHUT = 30;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] disabled_before;
      bit [31:0] disabled_after;
      bit [31:0] feed_b_before;
      bit [31:0] feed_b_after;
      bit [31:0] base;
      bit [31:0] number;
      longint start;
      longint when;
      int from;
      int gap_from;
      int write_id;
      int early;
      int ids [$];
      gap_event_t found;

      for (int channel = WRITTEN; channel <= REPLAYED; channel++) configure_channel(channel, 100, 0, 0, 0);
      configure_channel(16, 0, 0, 0, 0);
      configure_channel(32, 0, 0, 0, 0);
      settle();

      // descriptor behind an EXPECTED write that moves back
      for (int distance = 1; distance <= 4; distance++) begin
        write_register(WRITTEN, REG_EXPECTED, 100);
        settle();
        isolate(WRITTEN, -1);
        from = delivered_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        ids.delete();
        ids.push_back(send_at(0, make_config(OP_WRITE, WRITTEN, REG_EXPECTED, 50, take_tag()), start));
        for (int index = 1; index < distance; index++)
          ids.push_back(send_at(0, make_config(OP_READ, OTHER, REG_TIMEOUT, 0, take_tag()), start + index));
        ids.push_back(send_at(0, channel_descriptor(WRITTEN, 60), start + distance));
        wait_cycles(distance + 16);
        foreach (ids[index]) expect_taken(ids[index], start + index, "item behind the EXPECTED write");
        expect_register(WRITTEN, REG_STATUS, holding_status('{60}), 32'hffff_000f);
        push_range(1, WRITTEN, 50, 59);
        settle();
        expect_range(WRITTEN, from, 50, 60);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 0, 0);
        release_isolation();
        finish_case($sformatf("behind_expected_write_a_%0d", distance));
      end

      // the same on B, with flags first taken in the write's P2 cycle and renewed in its P3 cycle, and later
      for (int late = 4; late <= 8; late++) begin
        write_register(WRITTEN, REG_EXPECTED, 100);
        settle();
        isolate(WRITTEN, -1);
        from = delivered_log.size();
        start = cycle + 4;
        write_id = send_at(0, make_config(OP_WRITE, WRITTEN, REG_EXPECTED, 50, take_tag()), start);
        ids.delete();
        ids.push_back(send_at(1, channel_descriptor(WRITTEN, 60), start + late));
        wait_cycles(late + 16);
        expect_taken(write_id, start, "EXPECTED write");
        expect_taken(ids[0], start + late, "60 on feed B");
        expect_register(WRITTEN, REG_STATUS, holding_status('{60}), 32'hffff_000f);
        push_range(0, WRITTEN, 50, 59);
        settle();
        expect_range(WRITTEN, from, 50, 60);
        release_isolation();
        finish_case($sformatf("after_expected_write_b_%0d", late));
      end

      // EXPECTED write with descriptors at both heads
      write_register(WRITTEN, REG_EXPECTED, 100);
      settle();
      isolate(WRITTEN, -1);
      from = delivered_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      number = exp_seq[OTHER];
      start = cycle + 4;
      ids.delete();
      ids.push_back(send_at(0, make_config(OP_WRITE, WRITTEN, REG_EXPECTED, 90, take_tag()), start));
      ids.push_back(send_at(0, channel_descriptor(WRITTEN, 95), start + 1));
      ids.push_back(send_at(1, channel_descriptor(WRITTEN, 100), start + 1));
      ids.push_back(send_at(1, channel_descriptor(OTHER, number), start + 2));
      wait_cycles(20);
      expect_taken(ids[0], start, "EXPECTED write");
      expect_taken(ids[1], start + 1, "95 on feed A");
      expect_taken(ids[2], start + 1, "100 on feed B");
      expect_taken(ids[3], start + 2, "descriptor of the other channel on feed B");
      expect_load(OTHER, number, start, 14, "descriptor behind the stalled heads");
      expect_register(WRITTEN, REG_STATUS, holding_status('{95, 100}), 32'hffff_000f);
      for (int index = 90; index < 100; index++) if (index != 95) push(1, channel_descriptor(WRITTEN, index));
      settle();
      expect_range(WRITTEN, from, 90, 100);
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      expect_moved("DUPLICATES", count_before, count_after, 0, 0);
      release_isolation();
      finish_case("expected_write_both_heads");

      // CONTROL write with descriptors at both heads, both dropped in the first cycle after the stall
      isolate(WRITTEN, -1);
      from = delivered_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_before);
      number = exp_seq[OTHER];
      start = cycle + 4;
      ids.delete();
      ids.push_back(send_at(0, make_config(OP_WRITE, WRITTEN, REG_CONTROL, 0, take_tag()), start));
      ids.push_back(send_at(0, channel_descriptor(WRITTEN, exp_seq[WRITTEN] + 1), start + 1));
      ids.push_back(send_at(1, channel_descriptor(WRITTEN, exp_seq[WRITTEN]), start + 1));
      ids.push_back(send_at(1, channel_descriptor(OTHER, number), start + 2));
      settle();
      expect_taken(ids[0], start, "CONTROL write");
      expect_taken(ids[1], start + 1, "descriptor on feed A");
      expect_taken(ids[2], start + 1, "descriptor on feed B");
      expect_taken(ids[3], start + 2, "descriptor of the other channel on feed B");
      expect_load(OTHER, number, start, 13, "descriptor behind the disabled heads");
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_after);
      expect_moved("DUPLICATES", count_before, count_after, 0, 0);
      expect_moved("DISABLED_DROPS", disabled_before, disabled_after, 2, 2);
      write_register(WRITTEN, REG_CONTROL, 1);
      release_isolation();
      finish_case("control_write_both_heads");

      // drains during the stall
      // The write empties the window before the drain behind it commits, so the held 100 is discarded. The
      // bench applies the write only once 99 has left, because 99 is ahead of it in the pipeline.
      for (int distance = 1; distance <= 2; distance++) begin
        write_register(REPLAYED, REG_EXPECTED, 99);
        push(0, channel_descriptor(REPLAYED, 100));
        settle();
        expect_register(REPLAYED, REG_STATUS, holding_status('{100}), 32'hffff_000f);
        isolate(REPLAYED, -1);
        from = delivered_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        hold_writes = 1'b1;
        ids.delete();
        ids.push_back(send_at(1, channel_descriptor(REPLAYED, 99), start));
        ids.push_back(send_at(0, make_config(OP_WRITE, REPLAYED, REG_EXPECTED, 300, take_tag()), start + distance));
        wait_delivered(REPLAYED, 99);
        apply_held_writes();
        expect_taken(ids[0], start, "99 on feed B");
        expect_taken(ids[1], start + distance, "EXPECTED write");
        settle();
        expect_register(REPLAYED, REG_STATUS, 0, 32'hffff_000f);
        push(0, channel_descriptor(REPLAYED, 300));
        push(1, channel_descriptor(REPLAYED, 300), 2);
        settle();
        expect_deliveries(REPLAYED, from, '{99, 300});
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 1, 1);
        release_isolation();
        finish_case($sformatf("drain_behind_expected_write_%0d", distance));
      end

      // write squashed in P0 by a replay, twice
      // 60 is at the head, flagged behind, in both replay cycles, and the write in P0 stops the filter there.
      write_register(REPLAYED, REG_EXPECTED, 99);
      push(0, channel_descriptor(REPLAYED, 100));
      write_register(WRITTEN, REG_EXPECTED, 100);
      settle();
      isolate(WRITTEN, -1);
      expected_cause[REPLAYED] = 2;
      from = delivered_log.size();
      gap_from = gap_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      start = cycle + 4;
      ids.delete();
      ids.push_back(send_at(1, channel_descriptor(REPLAYED, 99), start));
      ids.push_back(send_at(0, channel_descriptor(REPLAYED, 120), start + 1));
      ids.push_back(send_at(0, make_config(OP_WRITE, WRITTEN, REG_EXPECTED, 50, take_tag()), start + 2));
      ids.push_back(send_at(0, channel_descriptor(WRITTEN, 60), start + 3));
      settle();
      foreach (ids[index]) expect_taken(ids[index], start + index, "item of the squashed write");
      expect_deliveries(REPLAYED, from, '{99, 100, 120});
      wait_gap(REPLAYED, gap_from, found);
      if (gaps_since(REPLAYED, gap_from) != 1 || found.first_missing != 101 || found.cause != 2)
        fail($sformatf("%0d gaps, the first at %08h with cause %0d; expected one at 101 with cause 2",
                       gaps_since(REPLAYED, gap_from), found.first_missing, found.cause));
      expect_load(REPLAYED, 99, start, IN_ORDER_LATENCY - 1, "99");
      expect_load(REPLAYED, 100, start, 11, "drained 100");
      early = drain_end(REPLAYED, 120, start, 18, "replayed 120");
      if (found.cycle - 1 - start != 14 - early)
        fail($sformatf("gap event loaded %0d cycles after 99 was taken, not %0d", found.cycle - 1 - start, 14 - early));
      expect_register(WRITTEN, REG_STATUS, holding_status('{60}), 32'hffff_000f);
      push_range(1, WRITTEN, 50, 59);
      settle();
      expect_range(WRITTEN, from, 50, 60);
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      expect_moved("DUPLICATES", count_before, count_after, 0, 0);
      recover(REPLAYED);
      release_isolation();
      finish_case("write_squashed_by_replay");

      // type 15 on feed B naming an enabled channel
      base = exp_seq[WRITTEN];
      isolate(WRITTEN, -1);
      from = delivered_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_before);
      read_register(GLOBAL_CHANNEL, REG_FEED_B_CONFIG_DROPS, feed_b_before);
      push(1, make_descriptor(WRITTEN, base - 5, 12'h001, 4'd15));
      push(1, make_descriptor(WRITTEN, base, 12'h002, 4'd15));
      push(1, make_descriptor(num_channels, 0, 12'h003, 4'd15));
      push(1, make_descriptor(SHUT, 0, 12'h004, 4'd15));
      settle();
      push(0, channel_descriptor(WRITTEN, base));
      settle();
      expect_deliveries(WRITTEN, from, '{base});
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_after);
      read_register(GLOBAL_CHANNEL, REG_FEED_B_CONFIG_DROPS, feed_b_after);
      expect_moved("DUPLICATES", count_before, count_after, 0, 0);
      expect_moved("DISABLED_DROPS", disabled_before, disabled_after, 0, 0);
      expect_moved("FEED_B_CONFIG_DROPS", feed_b_before, feed_b_after, 4, 4);
      release_isolation();
      finish_case("type_15_on_b_names_a_channel");

      // packet beside a descriptor with equal bits [63:26]
      for (int kind = 0; kind < 2; kind++) begin
        for (int late = 0; late <= 4; late++) begin
          int shadow = kind == 0 ? 32 : 16;
          int packet_id = next_id++;
          logic [63:0] packet = kind == 0 ? make_config(OP_REPORT, 2, 0, 32'd7, take_tag())
                                          : make_config(OP_READ, 2, REG_CONTROL, 32'd0, take_tag());
          if (packet[63:26] != {6'(shadow), 32'h4000_0000}) fail("bench error: packet does not read as the shadow descriptor");
          write_register(shadow, REG_EXPECTED, 32'h4000_0000);
          settle();
          isolate(-1, -1);
          from = delivered_log.size();
          start = cycle + 4;
          push(0, packet, 0, start, packet_id);
          ids.delete();
          ids.push_back(send_at(1, channel_descriptor(shadow, 32'h4000_0000), start + late));
          wait_response(packet_id);
          settle();
          expect_taken(packet_id, start, "configuration packet");
          expect_taken(ids[0], start + late, "descriptor on feed B");
          expect_deliveries(shadow, from, '{32'h4000_0000});
          release_isolation();
          finish_case($sformatf("%s_beside_descriptor_%0d", kind == 0 ? "report" : "read", late));
        end
      end

      // disabled and missing channels right behind enabled ones, every other channel enabled
      for (int channel = 0; channel < num_channels; channel++) write_register(channel, REG_CONTROL, channel != SHUT);
      settle();
      isolate(-1, -1);
      from = delivered_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_before);
      for (int index = 0; index < 16; index++) begin
        int open_a = index % 2 == 0 ? WRITTEN : 16;
        int open_b = index % 2 == 0 ? OTHER : 32;
        int shut = index % 4 == 3 ? num_channels + index % 2 : SHUT;
        push(0, channel_descriptor(open_a, exp_seq[open_a] + index / 2), index % 3);
        push(0, channel_descriptor(shut, exp_seq[SHUT] + index));
        push(1, channel_descriptor(open_b, exp_seq[open_b] + index / 2), index % 3);
        push(1, channel_descriptor(shut, exp_seq[SHUT] + index));
      end
      settle();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_after);
      expect_moved("DUPLICATES", count_before, count_after, 0, 0);
      expect_moved("DISABLED_DROPS", disabled_before, disabled_after, 32, 32);
      release_isolation();
      finish_case("disabled_behind_enabled");

      // disabled descriptors on one feed beside a stream at one per cycle on the other
      for (int stream_feed = 0; stream_feed < 2; stream_feed++) begin
        base = exp_seq[16];
        isolate(-1, -1);
        read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_before);
        start = cycle + 4;
        for (int index = 0; index < 24; index++) begin
          push(stream_feed, channel_descriptor(16, base + index), 0, start + index);
          push(1 - stream_feed, channel_descriptor(index % 3 == 2 ? num_channels : SHUT, exp_seq[SHUT] + index), 0, start + index);
        end
        wait_feeds_empty();
        settle();
        for (int index = 0; index < 24; index++)
          if (records[{6'd16, base + 32'(index)}].first_cycle != start + index)
            fail($sformatf("feed %s did not take one descriptor per cycle", stream_feed == 0 ? "A" : "B"));
        expect_latency(16, base, 24);
        read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_after);
        expect_moved("DISABLED_DROPS", disabled_before, disabled_after, 24, 24);
        release_isolation();
        finish_case($sformatf("disabled_beside_stream_on_%s", stream_feed == 0 ? "a" : "b"));
      end

      // disabled descriptors in step on both feeds are dropped two per cycle, so the enabled pair behind
      // them is judged as soon as it reaches the heads
      base = exp_seq[16];
      number = exp_seq[32];
      isolate(-1, -1);
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_before);
      start = cycle + 4;
      for (int index = 0; index < 6; index++)
        for (int feed = 0; feed < 2; feed++)
          push(feed, channel_descriptor(index % 2 == 0 ? SHUT : num_channels + feed, exp_seq[SHUT] + index), 0, start + index);
      ids.delete();
      ids.push_back(send_at(0, channel_descriptor(16, base), start + 6));
      ids.push_back(send_at(1, channel_descriptor(32, number), start + 6));
      wait_feeds_empty();
      settle();
      foreach (ids[index]) expect_taken(ids[index], start + 6, "enabled descriptor behind the disabled ones");
      when = load_edge(16, base) < load_edge(32, number) ? load_edge(16, base) : load_edge(32, number);
      if (when - start != 6 + IN_ORDER_LATENCY - 1 || load_edge(16, base) + load_edge(32, number) != 2 * when + 1)
        fail($sformatf("enabled pair behind six disabled pairs loaded %0d and %0d cycles after the first pair was taken, not %0d and %0d",
                       load_edge(16, base) - start, load_edge(32, number) - start, 6 + IN_ORDER_LATENCY - 1, 6 + IN_ORDER_LATENCY));
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, disabled_after);
      expect_moved("DISABLED_DROPS", disabled_before, disabled_after, 12, 12);
      release_isolation();
      finish_case("disabled_pairs_drop_together");

      // one descriptor of every channel, disabled and then behind, beside a stream on the other feed
      // Two cycles apart each arrives into an empty FIFO and is judged by the flags of the waiting head;
      // one cycle apart it follows one that retires and is judged by the flags of the next entry. Any that
      // the merge does not drop takes a slot from the stream.
      for (int behind = 0; behind < 2; behind++) begin
        for (int channel = 0; channel < num_channels; channel++) write_register(channel, REG_CONTROL, behind || channel == 16 || channel == 32);
        settle();
        for (int trial = 0; trial < 4; trial++) begin
          int stream_feed = trial % 2;
          int spacing = 1 + trial / 2;
          int stream = stream_feed == 0 ? 16 : 32;
          int count = 0;
          string counter = "DISABLED_DROPS";
          string state = "disabled";
          if (behind) begin
            counter = "DUPLICATES";
            state = "behind";
          end
          base = exp_seq[stream];
          isolate(-1, -1);
          read_register(GLOBAL_CHANNEL, behind ? REG_DUPLICATES : REG_DISABLED_DROPS, count_before);
          start = cycle + 4;
          for (int channel = 0; channel < num_channels; channel++) begin
            if (channel == 16 || channel == 32) continue;
            push(1 - stream_feed, channel_descriptor(channel, exp_seq[channel] - behind), 0, start + spacing * count);
            count++;
          end
          for (int index = 0; index < spacing * count; index++)
            push(stream_feed, channel_descriptor(stream, base + index), 0, start + index);
          wait_feeds_empty();
          settle();
          for (int index = 0; index < spacing * count; index++)
            if (records[{6'(stream), base + 32'(index)}].first_cycle != start + index)
              fail($sformatf("feed %s did not take one descriptor per cycle", stream_feed == 0 ? "A" : "B"));
          expect_latency(stream, base, spacing * count);
          read_register(GLOBAL_CHANNEL, behind ? REG_DUPLICATES : REG_DISABLED_DROPS, count_after);
          expect_moved(counter, count_before, count_after, count, count);
          release_isolation();
          finish_case($sformatf("every_channel_%s_%0d_apart_beside_stream_on_%s", state, spacing, stream_feed == 0 ? "a" : "b"));
        end
      end
    endtask

    // core resets and the head flags

    static task automatic core_reset_begin();
      #(0.3);
      core_rst_n = 1'b0;
      wait_cycles(2);
    endtask

    static task automatic core_reset_end();
      wait_cycles(6);
      #(period_ns * 0.2);
      core_rst_n = 1'b1;
      @(sampled);
      while (!(ready_risen[0] && ready_risen[1])) @(sampled);
    endtask

    static task automatic run_reset_heads();
      bit [31:0] value;
      longint first_edge;
      int write_id;
      int a_id;
      int b_id;
      int from;

      // core reset with both feeds valid
      for (int channel = 0; channel < 4; channel++) configure_channel(channel, 32'h0400_0000 * channel, 0, 0, 0);
      settle();
      queue_traffic('{0, 1, 2, 3}, 400, 0, 0, cycle + 4);
      wait_cycles(150);
      forever begin
        @(sampled);
        #(period_ns * 0.6);
        if (feed_a_valid && feed_b_valid) break;
      end
      core_rst_n = 1'b0;
      wait_cycles(2);
      bulk_queue[0].delete();
      bulk_queue[1].delete();
      if (!(presenting[0] && presenting[1])) fail("bench error: both feeds must stay valid through the reset");
      core_reset_end();
      first_edge = release_cycle + READY_EDGE - 1;
      wait_cycles(2);
      for (int feed = 0; feed < 2; feed++)
        if (first_transfer_after_release[feed] != first_edge)
          fail($sformatf("feed %s item held across the core reset was taken at cycle %0d, not at the first edge %0d",
                         feed == 0 ? "A" : "B", first_transfer_after_release[feed], first_edge));
      settle();
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, value);
      if (value != 2 || disabled_drops != 2) fail($sformatf("DISABLED_DROPS reads %0d after two held descriptors, expected 2", value));
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, value);
      if (value != 0) fail($sformatf("DUPLICATES reads %0d after the core reset", value));
      finish_case("reset_with_full_feeds");

      // CONTROL write beside a descriptor at the first edge
      // Bits [63:58] of the write read as channel 8, which is disabled.
      core_reset_begin();
      write_id = next_id++;
      b_id = next_id++;
      push(0, make_config(OP_WRITE, 0, REG_CONTROL, 1, take_tag()), 0, 0, write_id);
      push(1, channel_descriptor(0, 0), 0, 0, b_id);
      core_reset_end();
      first_edge = release_cycle + READY_EDGE - 1;
      from = delivered_log.size();
      wait_transfer(b_id);
      settle();
      expect_taken(write_id, first_edge, "CONTROL write after reset");
      expect_taken(b_id, first_edge, "descriptor on feed B after reset");
      expect_deliveries(0, from, '{0});
      expect_load(0, 0, first_edge, 12, "descriptor beside the first write");
      if (last_delivery(0).kind != 1) fail("descriptor after a core reset left tagged");
      expect_register(0, REG_CONTROL, 1);
      finish_case("write_beside_descriptor_after_reset");

      // descriptor right behind the first write
      core_reset_begin();
      write_id = next_id++;
      a_id = next_id++;
      push(0, make_config(OP_WRITE, 0, REG_CONTROL, 1, take_tag()), 0, 0, write_id);
      push(0, channel_descriptor(0, 0), 0, 0, a_id);
      core_reset_end();
      first_edge = release_cycle + READY_EDGE - 1;
      from = delivered_log.size();
      wait_transfer(a_id);
      settle();
      expect_taken(write_id, first_edge, "CONTROL write after reset");
      expect_taken(a_id, first_edge + 1, "descriptor behind it");
      expect_deliveries(0, from, '{0});
      expect_load(0, 0, first_edge, 12, "descriptor behind the first write");
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, value);
      if (value != 0) fail($sformatf("DISABLED_DROPS reads %0d, the descriptor behind the enable was dropped", value));
      finish_case("descriptor_behind_write_after_reset");

      // round-robin pointer after reset
      // The pointer starts on A and the write passes it to B, so B's 0 is issued first and 1 follows in
      // order. Had A's 1 gone first it would have been held and drained after 0.
      core_reset_begin();
      write_id = next_id++;
      a_id = next_id++;
      b_id = next_id++;
      push(0, make_config(OP_WRITE, 0, REG_CONTROL, 1, take_tag()), 0, 0, write_id);
      push(0, channel_descriptor(0, 1), 0, 0, a_id);
      push(1, channel_descriptor(0, 0), 0, 0, b_id);
      core_reset_end();
      first_edge = release_cycle + READY_EDGE - 1;
      from = delivered_log.size();
      wait_transfer(a_id);
      settle();
      expect_taken(write_id, first_edge, "CONTROL write after reset");
      expect_taken(b_id, first_edge, "descriptor on feed B after reset");
      expect_taken(a_id, first_edge + 1, "descriptor on feed A behind the write");
      expect_deliveries(0, from, '{0, 1});
      expect_load(0, 0, first_edge, 12, "B's 0 beside the first write");
      expect_load(0, 1, first_edge, 13, "A's 1 behind the first write");
      finish_case("pointer_after_reset");

      // disabled descriptors on both feeds
      core_reset_begin();
      push(0, channel_descriptor(0, 0));
      push(1, channel_descriptor(0, 0));
      for (int index = 1; index <= 6; index++) begin
        push(0, channel_descriptor(1, index));
        push(1, channel_descriptor(2, index));
      end
      core_reset_end();
      wait_feeds_empty();
      settle();
      read_register(GLOBAL_CHANNEL, REG_DISABLED_DROPS, value);
      if (value != 14 || disabled_drops != 14) fail($sformatf("DISABLED_DROPS reads %0d after 14 disabled descriptors", value));
      finish_case("both_heads_disabled_after_reset");

      // core reset in the middle of a walk
      // observe_edge holds both lanes idle from the reset edge to the first transfer after it
      for (int word = 0; word < 64; word++)
        write_member(320 + word, member_word(((320 + word) << 2) | 3, ((320 + word) << 2) | 2, ((320 + word) << 2) | 1,
                                             (320 + word) << 2));
      configure_channel(6, 32'h0600_0000, 0, 320, 64);
      settle();
      force_gap(6);
      while (!(walk_active && walk_channel == 6)) @(sampled);
      wait_cycles(8);
      if (!walk_active || egr_inv == '0) fail("bench error: the walk of channel 6 is not on the lane at the core reset");
      core_reset_begin();
      core_reset_end();
      wait_cycles(4);
      expect_register(6, REG_CONTROL, 0);
      finish_case("reset_during_walk");
    endtask

    // core reset over a single edge with the synchronizer bypassed

    static task automatic run_reset_bypass();
      int first_id;
      longint reset_edge;
      bit [31:0] value;

      if (!test_mode) fail("bench error: the reset_bypass run needs test_mode high from time zero");

      // global reads only, because test_mode opens every clock gate and the channel registers then load at every edge
      first_id = next_id;
      for (int index = 0; index < 40; index++)
        push(0, make_config(OP_READ, GLOBAL_CHANNEL, index % 8, 32'd0, take_tag()), 0, 0, next_id++);
      wait_response(first_id + 10);

      // core_rst_n low over exactly one clk_core edge
      -> pulse_request;
      @(sampled);
      reset_edge = cycle;
      if (core_rst_n) fail("bench error: core_rst_n is not low at the edge after the pulse request");
      test_queue[0].delete();
      @(sampled);
      if (!core_rst_n) fail("bench error: core_rst_n is still low at the second edge of the pulse");
      while (release_pending) @(sampled);
      if (release_cycle != reset_edge + 1) fail("bench error: the release was not seen at the edge after the reset edge");
      settle();

      // reads after the release
      expect_register(GLOBAL_CHANNEL, REG_ID, {20'd0, 4'(num_channels / 8), 8'(num_channels)});
      for (int register_index = REG_DUPLICATES; register_index <= REG_SNAPSHOTS_IGNORED; register_index++)
        expect_register(GLOBAL_CHANNEL, register_index, 32'd0);
      read_register(GLOBAL_CHANNEL, REG_TICKS, value);
      if (value > (cycle - release_cycle) * period_ns / REF_PERIOD_NS + 1)
        fail($sformatf("TICKS reads %0d, %0d cycles after the release", value, cycle - release_cycle));
      finish_case("single_edge_reset_in_test_mode");
    endtask

    // replay with its twin on the other feed

    static task automatic run_twin();
      localparam int WAITING = 40;
      localparam int BESIDE = 41;
      int lates [$] = '{2, 3, 4, 5, 6, 7, 8, 9, 10};
      int early;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] number;
      longint start;
      int from;
      int gap_from;
      int ids [$];
      longint planned [$];
      gap_event_t found;

      configure_channel(WAITING, 99, 0, 0, 0);
      configure_channel(BESIDE, 20, 0, 0, 0);
      settle();

      // 120 waits behind the drain of 100, twin 2 to 10 cycles later
      // Counting from the edge that takes 99, 99 commits in cycle 4 and 120 waits in P1 in cycle 5. After the
      // drains 120 is issued again in cycle 9, or 8 with the last surplus drain held back, and declares the
      // gap from 101 two cycles later. Whichever copy of 120 goes on from there, the other is dropped once.
      // With the pointer on the twin's feed, the descriptor beside the twin goes first and 120 a cycle later.
      for (int mirror = 0; mirror < 2; mirror++) begin
        foreach (lates[trial]) begin
          int late = lates[trial];
          int first_feed = mirror;
          int twin_feed = 1 - mirror;
          bit beside = late == 3;
          if (mirror == 1 && late != 3 && late != 5) continue;
          write_register(WAITING, REG_EXPECTED, 99);
          push(0, channel_descriptor(WAITING, 100));
          settle();
          expect_register(WAITING, REG_STATUS, holding_status('{100}), 32'hffff_000f);
          isolate(WAITING, 2);
          from = delivered_log.size();
          gap_from = gap_log.size();
          read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
          steer(twin_feed);
          number = exp_seq[BESIDE];
          start = cycle + 4;
          ids.delete();
          planned.delete();
          ids.push_back(send_at(twin_feed, channel_descriptor(WAITING, 99), start));
          planned.push_back(start);
          ids.push_back(send_at(first_feed, channel_descriptor(WAITING, 120), start + 1));
          planned.push_back(start + 1);
          ids.push_back(send_at(twin_feed, channel_descriptor(WAITING, 120), start + late));
          planned.push_back(start + late);
          if (beside) begin
            ids.push_back(send_at(twin_feed, channel_descriptor(BESIDE, number), start + 4));
            planned.push_back(start + 4);
          end
          settle();
          foreach (ids[index]) expect_taken(ids[index], planned[index], "item of the replay case");
          expect_deliveries(WAITING, from, '{99, 100, 120});
          wait_gap(WAITING, gap_from, found);
          if (gaps_since(WAITING, gap_from) != 1 || found.first_missing != 101 || found.cause != 2)
            fail($sformatf("%0d gaps, the first at %08h with cause %0d; expected one at 101 with cause 2",
                           gaps_since(WAITING, gap_from), found.first_missing, found.cause));
          if (last_delivery(WAITING).kind != 2) fail("120 of the gapped channel left untagged");
          expect_load(WAITING, 99, start, IN_ORDER_LATENCY - 1, "99");
          expect_load(WAITING, 100, start, 11, "drained 100");
          early = drain_end(WAITING, 120, start, beside ? 19 : 18, "120");
          if (found.cycle - 1 - start != (beside ? 15 : 14) - early)
            fail($sformatf("gap event loaded %0d cycles after 99 was taken, not %0d", found.cycle - 1 - start,
                           (beside ? 15 : 14) - early));
          if (beside) begin
            expect_deliveries(BESIDE, from, '{number});
            expect_load(BESIDE, number, start, 14 - early, "descriptor beside the twin");
          end
          read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
          expect_moved("DUPLICATES", count_before, count_after, 1, 1);
          recover(WAITING);
          release_isolation();
          finish_case($sformatf("twin_%0d_later_on_%s", late, twin_feed == 0 ? "a" : "b"));
        end
      end

      // a late copy of 99 right behind 120 on A
      // Each time it reaches the head 120 is in P0, so it stays in the FIFO, is read again after both replays
      // and is counted three times. It leaves when 120 commits.
      write_register(WAITING, REG_EXPECTED, 99);
      push(0, channel_descriptor(WAITING, 100));
      settle();
      isolate(WAITING, 2);
      from = delivered_log.size();
      gap_from = gap_log.size();
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
      start = cycle + 4;
      ids.delete();
      ids.push_back(send_at(1, channel_descriptor(WAITING, 99), start));
      ids.push_back(send_at(0, channel_descriptor(WAITING, 120), start + 1));
      ids.push_back(send_at(0, channel_descriptor(WAITING, 99), start + 2));
      settle();
      foreach (ids[index]) expect_taken(ids[index], start + index, "item of the copy behind 120");
      expect_deliveries(WAITING, from, '{99, 100, 120});
      wait_gap(WAITING, gap_from, found);
      expect_load(WAITING, 100, start, 11, "drained 100");
      early = drain_end(WAITING, 120, start, 18, "120");
      if (found.cycle - 1 - start != 14 - early)
        fail($sformatf("gap event loaded %0d cycles after 99 was taken, not %0d", found.cycle - 1 - start, 14 - early));
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
      expect_moved("DUPLICATES", count_before, count_after, 3, 3);
      recover(WAITING);
      release_isolation();
      finish_case("copy_behind_waiting_counted_per_drop");
    endtask

    // head holes older than the tick counter's range

    static task automatic run_hole_age();
      localparam int LONGEST = 29;
      localparam int RAISED = 30;
      localparam int FULL_TIMEOUT = 65535;
      localparam int RAISED_TIMEOUT = 40;
      localparam int RAISE_AGE = 65542;
      localparam int OLDEST_TIMEOUT = 40000;
      localparam int OLDEST_AGE = 100000;
      localparam int OLDEST_SPACING = 100;
      int seed = 0;
      bit [31:0] base;
      bit [31:0] raised_base;
      bit [31:0] oldest_base [64];
      longint lower;
      longint upper;
      int id;
      int raised_id;
      int write_id;
      int oldest [$];
      int oldest_id [64];
      int oldest_write_id [64];
      int from;
      gap_event_t found;

      void'($value$plusargs("seed=%d", seed));
      configure_channel(LONGEST, 32'h0900_0000, FULL_TIMEOUT, 0, 0);
      configure_channel(RAISED, 32'h0a00_0000, 0, 0, 0);
      for (int channel = 0; channel < num_channels; channel++)
        if (channel != LONGEST && channel != RAISED) oldest.push_back(channel);
      foreach (oldest[index]) configure_channel(oldest[index], {8'h0b, 8'(oldest[index]), 16'h0000}, 0, 0, 0);
      settle();
      base = exp_seq[LONGEST];
      raised_base = exp_seq[RAISED];
      foreach (oldest[index]) oldest_base[index] = exp_seq[oldest[index]];
      from = gap_log.size();
      isolate(LONGEST, 1);
      expected_cause[RAISED] = -1;

      // one early descriptor opens each hole; all age side by side, so the run waits out 100,000 ticks once
      id = send_at(0, channel_descriptor(LONGEST, base + 1), cycle + 4 + seed);
      raised_id = send_at(1, channel_descriptor(RAISED, raised_base + 1), cycle + 204 + seed);
      foreach (oldest[index])
        oldest_id[index] = send_at(oldest[index] % 2, channel_descriptor(oldest[index], oldest_base[index] + 1),
                                   cycle + 404 + seed + index * OLDEST_SPACING);
      wait_transfer(id);
      wait_transfer(raised_id, 400);
      foreach (oldest[index]) wait_transfer(oldest_id[index], 400);
      write_id = send_at(0, make_config(OP_WRITE, RAISED, REG_TIMEOUT, RAISED_TIMEOUT, take_tag()),
                         transfer_cycle[raised_id] + ticks_to_cycles(real'(RAISE_AGE)));
      foreach (oldest[index])
        oldest_write_id[index] = send_at(0, make_config(OP_WRITE, oldest[index], REG_TIMEOUT, OLDEST_TIMEOUT, take_tag()),
                                         transfer_cycle[oldest_id[index]] + ticks_to_cycles(real'(OLDEST_AGE)));

      // TIMEOUT 0xffff
      // Ages are core cycles from the transfer that opens the hole, turned into ticks of the free-running
      // clk_ref. The slack is that of the timeouts run: a tick of phase, and the pipeline to egr_desc.
      lower = ticks_to_cycles(real'(FULL_TIMEOUT - 1));
      upper = ticks_to_cycles(real'(FULL_TIMEOUT + 2)) + num_channels + 8 + 20;
      wait_gap(LONGEST, from, found, int'(transfer_cycle[id] + upper - cycle));
      if (found.first_missing != base || found.cycle - transfer_cycle[id] < lower)
        fail($sformatf("timeout gap at %08h came %0d cycles after its hole opened (%0d to %0d allowed)",
                       found.first_missing, found.cycle - transfer_cycle[id], lower, upper));
      wait_delivered(LONGEST, base + 1);
      case_ok("timeout_ffff");

      // TIMEOUT raised from 0 on a hole 65,542 ticks old, timed from the write's transfer
      wait_transfer(write_id, int'(ticks_to_cycles(real'(RAISE_AGE))) + 400);
      expected_cause[RAISED] = 1;
      upper = num_channels + 8 + 20;
      from = gap_log.size();
      wait_gap(RAISED, from, found, int'(transfer_cycle[write_id] + upper - cycle));
      if (found.first_missing != raised_base)
        fail($sformatf("timeout gap at %08h, expected %08h", found.first_missing, raised_base));
      wait_delivered(RAISED, raised_base + 1);
      case_ok("timeout_raised_on_old_hole");

      // TIMEOUT set from 0 to 40,000 on holes 100,000 ticks old, on each remaining channel
      // The age is past 2^16 + 2^15 ticks, and modulo 2^16 it is 34,464, below the new TIMEOUT. The writes
      // come OLDEST_SPACING cycles apart, so each gap is judged alone.
      foreach (oldest[index]) begin
        wait_transfer(oldest_write_id[index], int'(ticks_to_cycles(real'(OLDEST_AGE))) + 400);
        expected_cause[oldest[index]] = 1;
        from = gap_log.size();
        wait_gap(oldest[index], from, found, int'(transfer_cycle[oldest_write_id[index]] + upper - cycle));
        if (found.first_missing != oldest_base[index])
          fail($sformatf("channel %0d timeout gap at %08h, expected %08h", oldest[index], found.first_missing,
                         oldest_base[index]));
      end
      foreach (oldest[index]) wait_delivered(oldest[index], oldest_base[index] + 1);
      recover(LONGEST);
      recover(RAISED);
      foreach (oldest[index]) recover(oldest[index]);
      release_isolation();
      finish_case("timeout_set_on_older_hole");
    endtask

    // register writes on A behind a descriptor that B also carries

    static task automatic run_filter_write();
      localparam int SHARED = 24;
      localparam bit [31:0] FIRST = 32'h0c00_0000;
      bit [31:0] copied = FIRST + 34;
      bit [31:0] status;
      longint start;
      int from;
      int gap_from;
      int read_id;
      int ids [$];
      longint planned [$];
      gap_event_t found;

      configure_channel(SHARED, FIRST, 0, 0, 0);
      settle();

      // B's 33 and 34, then A's 34 and CONTROL = 0 at edge 3, 4 or 5
      // The order between the feeds is free, so B's 33 may be judged after the disable and leave A's 34 held.
      for (int late = 3; late <= 5; late++) begin
        write_register(SHARED, REG_EXPECTED, FIRST);
        settle();
        isolate(SHARED, 2);
        from = delivered_log.size();
        gap_from = gap_log.size();
        start = cycle + 4;
        planned = '{start, start + 1, start + 2, start + late};
        ids.delete();
        ids.push_back(send_at(1, channel_descriptor(SHARED, FIRST + 33), planned[0]));
        ids.push_back(send_at(1, channel_descriptor(SHARED, copied), planned[1]));
        ids.push_back(send_at(0, channel_descriptor(SHARED, copied), planned[2]));
        ids.push_back(send_at(0, make_config(OP_WRITE, SHARED, REG_CONTROL, 0, take_tag()), planned[3]));
        settle();
        foreach (ids[index]) expect_taken(ids[index], planned[index], "item of the disable case");
        wait_gap(SHARED, gap_from, found);
        if (gaps_since(SHARED, gap_from) != 1 || found.first_missing != FIRST || found.cause != 2)
          fail($sformatf("%0d gaps, the first at %08h with cause %0d; expected one at %08h with cause 2",
                         gaps_since(SHARED, gap_from), found.first_missing, found.cause, FIRST));
        if (!delivered({6'(SHARED), copied})) begin
          read_register(SHARED, REG_STATUS, status);
          if (!status[0] || !status[16 + int'(copied[3:0])])
            fail($sformatf("%08h was neither delivered nor held after CONTROL = 0 at edge %0d (STATUS %08h)", copied,
                           late, status));
        end

        // enable and fill: 34 leaves once in all
        write_register(SHARED, REG_CONTROL, 1);
        push(0, channel_descriptor(SHARED, FIRST + 33));
        settle();
        expect_range(SHARED, from, FIRST + 33, copied);
        recover(SHARED);
        release_isolation();
        finish_case($sformatf("control_write_at_edge_%0d", late));
      end

      // the same with an EXPECTED write, behind a read of STATUS
      // The write empties the window, so only the read ahead of it shows that A's 34 was judged first.
      write_register(SHARED, REG_EXPECTED, FIRST);
      settle();
      isolate(SHARED, 2);
      gap_from = gap_log.size();
      hold_writes = 1'b1;
      start = cycle + 4;
      planned = '{start, start + 1, start + 2, start + 3, start + 4};
      ids.delete();
      ids.push_back(send_at(1, channel_descriptor(SHARED, FIRST + 33), planned[0]));
      ids.push_back(send_at(1, channel_descriptor(SHARED, copied), planned[1]));
      ids.push_back(send_at(0, channel_descriptor(SHARED, copied), planned[2]));
      read_id = send_at(0, make_config(OP_READ, SHARED, REG_STATUS, 0, take_tag()), planned[3]);
      ids.push_back(read_id);
      ids.push_back(send_at(0, make_config(OP_WRITE, SHARED, REG_EXPECTED, FIRST + 35, take_tag()), planned[4]));
      wait_response(read_id);
      settle();
      foreach (ids[index]) expect_taken(ids[index], planned[index], "item of the EXPECTED write case");
      status = response_value[read_id];
      if (!(delivered({6'(SHARED), copied}) && records[{6'(SHARED), copied}].delivered_cycle < response_cycle[read_id]) &&
          !(status[0] && status[16 + int'(copied[3:0])]))
        fail($sformatf("%08h was neither delivered nor held when the STATUS read behind it was answered (STATUS %08h)",
                       copied, status));
      apply_held_writes();
      if (gaps_since(SHARED, gap_from) != 1 || gap_log[gap_from].first_missing != FIRST)
        fail($sformatf("%0d gaps, expected one at %08h", gaps_since(SHARED, gap_from), FIRST));
      expect_register(SHARED, REG_EXPECTED, FIRST + 35);
      recover(SHARED);
      release_isolation();
      finish_case("expected_write_behind_read");
    endtask

    // an arrival 2^31 - 1 ahead beside late copies

    static task automatic run_far_jump();
      localparam int JUMPED = 26;
      localparam bit [31:0] FIRST = 32'h0d00_0040;
      localparam bit [31:0] REACH = 32'h7fff_ffff;
      bit [31:0] count_before;
      bit [31:0] count_after;
      longint start;
      int from;
      int gap_from;
      int ids [$];
      longint planned [$];
      gap_event_t found;

      configure_channel(JUMPED, FIRST, 0, 0, 0);
      settle();

      // 1 to 6 behind on one feed, one per cycle, and the jump at edge 2 on the other: on B, then on A
      for (int jump_feed = 1; jump_feed >= 0; jump_feed--) begin
        isolate(JUMPED, 2);
        from = delivered_log.size();
        gap_from = gap_log.size();
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_before);
        start = cycle + 4;
        ids.delete();
        planned.delete();
        ids.push_back(send_at(jump_feed, channel_descriptor(JUMPED, FIRST + REACH), start + 2));
        planned.push_back(start + 2);
        for (int index = 1; index <= 6; index++) begin
          ids.push_back(send_at(1 - jump_feed, channel_descriptor(JUMPED, FIRST - index), start + index - 1));
          planned.push_back(start + index - 1);
        end

        // The late copies lie 2^31 from the jump, which the bench's compare of arrivals cannot order, so the
        // jump is made the latest arrival once all are in and before its gap event can leave.
        wait_transfer(ids[ids.size() - 1]);
        latest_received[JUMPED] = FIRST + REACH;
        settle();
        foreach (ids[index]) expect_taken(ids[index], planned[index], "item of the jump case");
        wait_gap(JUMPED, gap_from, found);
        if (gaps_since(JUMPED, gap_from) != 1 || found.first_missing != FIRST || found.cause != 2)
          fail($sformatf("%0d gaps, the first at %08h with cause %0d; expected one at %08h with cause 2",
                         gaps_since(JUMPED, gap_from), found.first_missing, found.cause, FIRST));
        expect_deliveries(JUMPED, from, '{FIRST + REACH});
        expect_register(JUMPED, REG_EXPECTED, FIRST + REACH + 1);
        read_register(GLOBAL_CHANNEL, REG_DUPLICATES, count_after);
        expect_moved("DUPLICATES", count_before, count_after, 6, 6);
        recover(JUMPED);

        // back to the first sequence, which also forgets the late copies
        write_register(JUMPED, REG_EXPECTED, FIRST);
        release_isolation();
        finish_case($sformatf("jump_on_%s", jump_feed == 0 ? "a" : "b"));
      end
    endtask

    // stimulus file

    // seeded random traffic: losses on one line or both, random skews, timeouts, reports and reads
    static task automatic run_random();
      localparam int CHANNELS = 16;
      int seed = 1;
      bit [31:0] next_number [64];
      longint due_a;
      longint due_b;
      int skew;
      bit [31:0] value;

      void'($value$plusargs("seed=%d", seed));
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17);
      void'(random32());
      // under contention a late copy can legally lose to a timeout gap issued ahead of it
      skip_guard = 1 << 30;
      for (int channel = 0; channel < CHANNELS; channel++) short_channel(channel, random32(), 16 + random_below(32));
      settle();
      for (int channel = 0; channel < CHANNELS; channel++) next_number[channel] = exp_seq[channel];

      due_a = cycle + 4;
      due_b = cycle + 4;
      for (int phase = 0; phase < 8; phase++) begin
        skew = random_below(21) - 10;
        for (int message = 0; message < 400; message++) begin
          int channel = random_below(8) == 0 ? random_below(2) : random_below(CHANNELS);
          int loss = random_below(200);
          logic [63:0] data = channel_descriptor(channel, next_number[channel], random_below(4) == 0 ?
                                                 list_instrument(random_below(CHANNELS), random_below(2), random_below(4)) :
                                                 random_below(4096));
          next_number[channel]++;
          due_a += 1 + random_below(3);
          due_b += 1 + random_below(3);
          // 0 lost on both lines, 1 to 10 lost on A, 11 to 20 lost on B
          if (loss > 10) push_bulk(0, data, due_a + (skew < 0 ? -2 * skew : 0));
          if (loss != 0 && (loss <= 10 || loss > 20)) push_bulk(1, data, due_b + (skew > 0 ? 2 * skew : 0));
          if (loss == 21 || loss == 22) begin
            if (random_below(2) == 0) push(0, make_config(OP_READ, random_below(2) == 0 ? GLOBAL_CHANNEL : channel,
                                                          random_below(8), 32'd0, take_tag()));
            else for (int other = 0; other < CHANNELS; other++)
              if (gapped[other]) void'(send_report(other, gap_number[other]));
          end
        end
        wait_feeds_empty();
        due_a = cycle + 4;
        due_b = cycle + 4;
      end

      // every hole times out in the end; then every gap is reported
      settle(ticks_to_cycles(45.0) + num_channels + 40, 20000);
      for (int channel = 0; channel < CHANNELS; channel++) if (gapped[channel]) recover(channel);
      read_register(GLOBAL_CHANNEL, REG_DUPLICATES, value);
      if (longint'(value) < descriptor_transfers - delivered_count)
        fail($sformatf("DUPLICATES reads %0d, fewer than the %0d copies dropped", value, descriptor_transfers - delivered_count));
      $display("random run: %0d descriptors delivered, %0d gaps, %0d reports ignored", delivered_count, gaps_total,
               snapshots_ignored);
      finish_case($sformatf("random_%0d", seed));
    endtask

    static task automatic run_stim();
      string path;
      string line;
      string word;
      int file;
      int idle;
      int count;
      int position;
      logic [63:0] data;
      longint budget = 20000;

      if (!$value$plusargs("stim=%s", path)) fail("+stim=PATH is missing");
      file = $fopen(path, "r");
      if (file == 0) fail($sformatf("cannot open %s", path));
      checking = 1'b0;
      while (!$feof(file)) begin
        if ($fgets(line, file) == 0) break;
        position = 0;
        while (position < line.len() && line[position] != "#") position++;
        line = line.substr(0, position - 1);
        count = $sscanf(line, "%s", word);
        if (count <= 0) continue;
        if (word == "A" || word == "B") begin
          if ($sscanf(line, "%s %d %h", word, idle, data) != 3) fail($sformatf("bad stimulus line: %s", line));
          push(word == "A" ? 0 : 1, data, idle);
          budget += idle + 20;
        end else if (word == "W") begin
          if ($sscanf(line, "%s %d", word, idle) != 2) fail($sformatf("bad stimulus line: %s", line));
          watchdog_cycles = cycle + budget + 100000;
          wait_feeds_empty();
          wait_cycles(idle);
          reference_cycle[0] = cycle;
          reference_cycle[1] = cycle;
          budget = 20000;
        end else begin
          fail($sformatf("bad stimulus line: %s", line));
        end
      end
      $fclose(file);
      watchdog_cycles = cycle + budget + 100000;
      wait_feeds_empty();
      while (lanes_idle_cycles < 500) @(sampled);
    endtask

  endclass

  // A port written inside a class method is not seen as a change by the
  // simulator, so the pins are driven here from what the class decided.
  always @(negedge clk_core) begin
    bench::drive_feed(0);
    bench::drive_feed(1);
    feed_a_valid = bench::drive_valid[0];
    feed_a_desc = bench::drive_data[0];
    feed_b_valid = bench::drive_valid[1];
    feed_b_desc = bench::drive_data[1];
  end

  // test_mode is static, high for the whole reset_bypass run
  initial test_mode = $test$plusargs("test=reset_bypass");

  // the class asks for a one-edge reset pulse and the pin is driven here, a quarter period clear of each edge
  always @(pulse_request) begin
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    @(posedge clk_core);
    #(period_ns * 0.25);
    core_rst_n = 1'b1;
  end

  // bench state is written only inside the class, so that every process sees an update at once

  always @(posedge core_rst_n) bench::observe_core_release();

  always @(posedge ref_rst_n) bench::observe_ref_release();

  // ready must follow the pin at once, not the next edge
  always @(negedge core_rst_n) begin
    #(0.05);
    bench::check_ready_low();
  end

  always @(posedge clk_core) begin
    bench::observe_edge();
    -> sampled;
  end

  initial begin
    bench::read_options();
    bench::power_up(test_name != "stim");
    case (test_name)
      "workload": bench::run_workload();
      "resets": begin
        bench::run_resets();
        bench::run_reset_heads();
      end
      "fill": begin
        bench::run_fill();
        bench::run_filter();
        bench::run_fairness();
      end
      "timeouts": bench::run_timeouts();
      "window": bench::run_window();
      "stale": bench::run_stale();
      "replay": begin
        bench::run_replay();
        bench::run_twin();
      end
      "config": begin
        bench::run_config();
        bench::run_stall();
      end
      "walk": bench::run_walk();
      "random": bench::run_random();
      "stim": bench::run_stim();
      "filter": bench::run_filter();
      "fairness": bench::run_fairness();
      "stall": bench::run_stall();
      "reset_heads": bench::run_reset_heads();
      "reset_bypass": bench::run_reset_bypass();
      "twin": bench::run_twin();
      "hole_age": bench::run_hole_age();
      "filter_write": bench::run_filter_write();
      "far_jump": bench::run_far_jump();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
