module gau
  import gau_pkg::*;
#(
  parameter int NUM_CHANNELS = 48
) (
  input  logic clk_core,
  input  logic clk_ref,
  input  logic core_rst_n,
  input  logic ref_rst_n,

  input  logic feed_a_valid,
  output logic feed_a_ready,
  input  logic [63:0] feed_a_desc,
  input  logic feed_b_valid,
  output logic feed_b_ready,
  input  logic [63:0] feed_b_desc,

  output logic [65:0] egr_desc,
  output logic [52:0] egr_inv,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_sync_n;
  logic ref_rst_sync_n;
  logic [15:0] ticks;
  logic init_done;

  // ports
  logic a_head_valid;
  logic [63:0] a_head_item;
  logic [3:0] a_head_index;
  logic a_head_enabled;
  logic a_head_behind;
  logic a_retire;
  logic a_drop;
  logic a_commit;
  logic a_in_flight;
  logic b_head_valid;
  logic [63:0] b_head_item;
  logic [3:0] b_head_index;
  logic b_head_enabled;
  logic b_head_behind;
  logic b_retire;
  logic b_drop;
  logic b_commit;
  logic b_in_flight;
  logic [3:0] b_tail;
  logic [3:0] b_oldest;

  // pipeline
  logic p0_valid;
  op_t p0_op;
  logic [NUM_CHANNELS-1:0] p0_select;
  logic p1_desc;
  logic p1_port;
  logic p1_write;
  logic [37:0] p1_key;
  logic p2_desc;
  logic p2_write;
  logic [37:0] p2_key;
  logic p3_desc;
  logic p3_write;
  logic [37:0] p3_key;
  logic replay;
  logic commit;
  logic commit_port;
  logic [3:0] commit_index;
  item_kind_t p2_kind;
  logic [63:0] p2_body;
  logic p2_gapped;

  // channel state and configuration
  logic [NUM_CHANNELS*32-1:0] expected;
  logic wrote_valid;
  logic [5:0] wrote_channel;
  logic [31:0] wrote_expected;
  logic [NUM_CHANNELS-1:0] head_held;
  logic [NUM_CHANNELS-1:0] drain_stop;
  logic [NUM_CHANNELS-1:0] head_hole;
  logic [NUM_CHANNELS*16-1:0] hole_start;
  logic [NUM_CHANNELS-1:0] hole_half;
  logic [NUM_CHANNELS-1:0] hole_wrap;
  logic restart_valid;
  logic [5:0] restart_channel;
  logic age_valid;
  logic [5:0] age_channel;
  logic age_half;
  logic age_wrap;
  logic [NUM_CHANNELS-1:0] gap_flag;
  logic gap_clear;
  logic [5:0] gap_clear_channel;
  logic [NUM_CHANNELS-1:0] enable;
  logic [NUM_CHANNELS*16-1:0] timeout;
  logic [NUM_CHANNELS*10-1:0] member_base;
  logic [NUM_CHANNELS*11-1:0] member_len;
  logic config_write;
  logic [5:0] config_channel;
  logic [3:0] config_register;
  logic [26:0] config_value;
  logic [2:0] global_index;
  logic [31:0] global_value;

  // counters
  logic [1:0] merge_duplicates;
  logic [1:0] disabled_drops;
  logic feed_b_config_drop;
  logic bad_config_drop;
  logic window_duplicate;
  logic gap;
  logic snapshot_ignored;

  // walker
  logic [NUM_CHANNELS-1:0] set_raise;
  logic [NUM_CHANNELS-1:0] set_cancel;
  logic [NUM_CHANNELS-1:0] clear_raise;
  logic [NUM_CHANNELS-1:0] set_pending;
  logic [NUM_CHANNELS-1:0] clear_pending;
  logic mw_valid;
  logic [9:0] mw_word;
  logic [43:0] mw_data;
  logic mw_ready;
  logic lookup_valid;
  logic [11:0] lookup_instrument;
  logic lookup_stale;
  logic lookup_busy;

  // reorder
  logic reorder_access;
  logic reorder_write;
  logic [2:0] reorder_bank;
  logic [6:0] reorder_word;
  logic [63:0] reorder_data;
  logic [63:0] reorder_rdata;

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // resets
  gau_reset_sync core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  gau_reset_sync ref_reset (
    .clk(clk_ref),
    .rst_n_in(ref_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_sync_n)
  );

  gau_timebase timebase (
    .clk_core(clk_core),
    .core_rst_n(core_rst_sync_n),
    .clk_ref(clk_ref),
    .ref_rst_n(ref_rst_sync_n),
    .ticks(ticks)
  );

  // I0: port FIFOs
  assign a_commit = commit & ~commit_port;
  assign b_commit = commit & commit_port;

  gau_port_fifo #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) fifo_a (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .init_done(init_done),
    .in_valid(feed_a_valid),
    .in_ready(feed_a_ready),
    .in_data(feed_a_desc),
    .head_valid(a_head_valid),
    .head_data(a_head_item),
    .head_index(a_head_index),
    .head_enabled(a_head_enabled),
    .head_behind(a_head_behind),
    .expected(expected),
    .wrote_valid(wrote_valid),
    .wrote_channel(wrote_channel),
    .wrote_expected(wrote_expected),
    .enable(enable),
    .retire(a_retire),
    .drop(a_drop),
    .commit(a_commit),
    .commit_index(commit_index),
    .in_flight(a_in_flight),
    .replay(replay),
    .tail_index(),
    .oldest_index()
  );

  gau_port_fifo #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) fifo_b (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .init_done(init_done),
    .in_valid(feed_b_valid),
    .in_ready(feed_b_ready),
    .in_data(feed_b_desc),
    .head_valid(b_head_valid),
    .head_data(b_head_item),
    .head_index(b_head_index),
    .head_enabled(b_head_enabled),
    .head_behind(b_head_behind),
    .expected(expected),
    .wrote_valid(wrote_valid),
    .wrote_channel(wrote_channel),
    .wrote_expected(wrote_expected),
    .enable(enable),
    .retire(b_retire),
    .drop(b_drop),
    .commit(b_commit),
    .commit_index(commit_index),
    .in_flight(b_in_flight),
    .replay(replay),
    .tail_index(b_tail),
    .oldest_index(b_oldest)
  );

  // I1: merge
  gau_merge #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) merge (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .a_valid(a_head_valid),
    .a_item(a_head_item),
    .a_index(a_head_index),
    .a_enabled(a_head_enabled),
    .a_behind(a_head_behind),
    .a_retire(a_retire),
    .a_drop(a_drop),
    .b_valid(b_head_valid),
    .b_item(b_head_item),
    .b_index(b_head_index),
    .b_enabled(b_head_enabled),
    .b_behind(b_head_behind),
    .b_retire(b_retire),
    .b_drop(b_drop),
    .b_tail(b_tail),
    .b_oldest(b_oldest),
    .expected(expected),
    .enable(enable),
    .gap_flag(gap_flag),
    .drain_flag(head_held),
    .drain_stop(drain_stop),
    .p1_desc(p1_desc),
    .p1_port(p1_port),
    .p1_write(p1_write),
    .p1_key(p1_key),
    .p2_desc(p2_desc),
    .p2_write(p2_write),
    .p2_key(p2_key),
    .p3_desc(p3_desc),
    .p3_write(p3_write),
    .p3_key(p3_key),
    .replay(replay),
    .p0_valid(p0_valid),
    .p0_op(p0_op),
    .p0_select(p0_select),
    .mw_valid(mw_valid),
    .mw_word(mw_word),
    .mw_data(mw_data),
    .mw_ready(mw_ready),
    .count_duplicate(merge_duplicates),
    .count_disabled(disabled_drops),
    .count_feed_b_config(feed_b_config_drop),
    .count_bad_config(bad_config_drop)
  );

  // P0 and P1: sequence window
  gau_seqwin #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) seqwin (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .ticks(ticks),
    .p0_valid(p0_valid),
    .p0_op(p0_op),
    .p0_select(p0_select),
    .p1_desc(p1_desc),
    .p1_port(p1_port),
    .p1_write(p1_write),
    .p1_key(p1_key),
    .p2_desc(p2_desc),
    .p2_write(p2_write),
    .p2_key(p2_key),
    .p3_desc(p3_desc),
    .p3_write(p3_write),
    .p3_key(p3_key),
    .replay(replay),
    .commit(commit),
    .commit_port(commit_port),
    .commit_index(commit_index),
    .a_in_flight(a_in_flight),
    .b_in_flight(b_in_flight),
    .expected(expected),
    .wrote_valid(wrote_valid),
    .wrote_channel(wrote_channel),
    .wrote_expected(wrote_expected),
    .head_held(head_held),
    .drain_stop(drain_stop),
    .head_hole(head_hole),
    .hole_start(hole_start),
    .hole_half(hole_half),
    .hole_wrap(hole_wrap),
    .restart_valid(restart_valid),
    .restart_channel(restart_channel),
    .age_valid(age_valid),
    .age_channel(age_channel),
    .age_half(age_half),
    .age_wrap(age_wrap),
    .enable(enable),
    .timeout(timeout),
    .member_base(member_base),
    .member_len(member_len),
    .set_pending(set_pending),
    .clear_pending(clear_pending),
    .global_index(global_index),
    .global_value(global_value),
    .config_write(config_write),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_value(config_value),
    .gap_clear(gap_clear),
    .gap_clear_channel(gap_clear_channel),
    .set_raise(set_raise),
    .set_cancel(set_cancel),
    .clear_raise(clear_raise),
    .count_duplicate(window_duplicate),
    .count_gap(gap),
    .count_snapshot_ignored(snapshot_ignored),
    .reorder_access(reorder_access),
    .reorder_write(reorder_write),
    .reorder_bank(reorder_bank),
    .reorder_word(reorder_word),
    .reorder_data(reorder_data),
    .p2_kind(p2_kind),
    .p2_body(p2_body),
    .p2_gapped(p2_gapped)
  );

  gau_config #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) registers (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .ticks(ticks),
    .write_valid(config_write),
    .write_channel(config_channel),
    .write_register(config_register),
    .write_value(config_value),
    .enable(enable),
    .timeout(timeout),
    .member_base(member_base),
    .member_len(member_len),
    .merge_duplicates(merge_duplicates),
    .window_duplicate(window_duplicate),
    .disabled_drops(disabled_drops),
    .feed_b_config_drop(feed_b_config_drop),
    .bad_config_drop(bad_config_drop),
    .gap(gap),
    .snapshot_ignored(snapshot_ignored),
    .global_index(global_index),
    .global_value(global_value)
  );

  gau_gap_arbiter #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) gap_arbiter (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .ticks(ticks),
    .head_hole(head_hole),
    .hole_start(hole_start),
    .hole_half(hole_half),
    .hole_wrap(hole_wrap),
    .restart_valid(restart_valid),
    .restart_channel(restart_channel),
    .timeout(timeout),
    .gap_clear(gap_clear),
    .gap_clear_channel(gap_clear_channel),
    .gap_flag(gap_flag),
    .age_valid(age_valid),
    .age_channel(age_channel),
    .age_half(age_half),
    .age_wrap(age_wrap)
  );

  // P1 and P2: reorder banks
  gau_reorder #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) reorder (
    .clk(clk_core),
    .access(reorder_access),
    .write(reorder_write),
    .bank(reorder_bank),
    .word(reorder_word),
    .wdata(reorder_data),
    .rdata(reorder_rdata)
  );

  // P2 to P4: tagger and egress
  gau_tagger tagger (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .p2_kind(p2_kind),
    .p2_body(p2_body),
    .p2_gapped(p2_gapped),
    .reorder_rdata(reorder_rdata),
    .lookup_valid(lookup_valid),
    .lookup_instrument(lookup_instrument),
    .lookup_stale(lookup_stale),
    .lookup_busy(lookup_busy),
    .egr_desc(egr_desc)
  );

  // walker, membership and stale bitmap
  gau_walker #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) walker (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .set_raise(set_raise),
    .set_cancel(set_cancel),
    .clear_raise(clear_raise),
    .member_base(member_base),
    .member_len(member_len),
    .mw_valid(mw_valid),
    .mw_word(mw_word),
    .mw_data(mw_data),
    .mw_ready(mw_ready),
    .lookup_valid(lookup_valid),
    .lookup_instrument(lookup_instrument),
    .lookup_stale(lookup_stale),
    .lookup_busy(lookup_busy),
    .set_pending(set_pending),
    .clear_pending(clear_pending),
    .init_done(init_done),
    .egr_inv(egr_inv)
  );

endmodule
