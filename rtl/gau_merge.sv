module gau_merge
  import gau_pkg::*;
#(
  parameter int NUM_CHANNELS = 48
) (
  input  logic clk,
  input  logic rst_n,

  input  logic a_valid,
  input  logic [63:0] a_item,
  input  logic [3:0] a_index,
  input  logic a_enabled,
  input  logic a_behind,
  output logic a_retire,
  output logic a_drop,
  input  logic b_valid,
  input  logic [63:0] b_item,
  input  logic [3:0] b_index,
  input  logic b_enabled,
  input  logic b_behind,
  output logic b_retire,
  output logic b_drop,
  input  logic [3:0] b_tail,
  input  logic [3:0] b_oldest,

  input  logic [NUM_CHANNELS*32-1:0] expected,
  input  logic [NUM_CHANNELS-1:0] enable,
  input  logic [NUM_CHANNELS-1:0] gap_flag,
  input  logic [NUM_CHANNELS-1:0] drain_flag,
  input  logic [NUM_CHANNELS-1:0] drain_stop,

  input  logic p1_desc,
  input  logic p1_port,
  input  logic p1_write,
  input  logic [37:0] p1_key,
  input  logic p2_desc,
  input  logic p2_write,
  input  logic [37:0] p2_key,
  input  logic p3_desc,
  input  logic p3_write,
  input  logic [37:0] p3_key,
  input  logic replay,

  output logic p0_valid,
  output op_t p0_op,
  output logic [NUM_CHANNELS-1:0] p0_select,

  output logic mw_valid,
  output logic [9:0] mw_word,
  output logic [43:0] mw_data,
  input  logic mw_ready,

  output logic [1:0] count_duplicate,
  output logic [1:0] count_disabled,
  output logic count_feed_b_config,
  output logic count_bad_config
);

  logic [5:0] a_channel;
  logic [31:0] a_sequence;
  logic [2:0] a_opcode;
  logic a_config;
  logic a_desc;
  logic a_request;
  logic a_member;
  logic a_bad;
  logic [NUM_CHANNELS-1:0] a_select;
  logic [NUM_CHANNELS-1:0] a_request_select;
  logic a_seen_p0;
  logic a_seen_p1;
  logic a_seen_late;
  logic a_seen;
  logic a_seen_own;
  logic a_seen_p0_b;
  logic a_seen_p1_b;
  logic a_clear;
  logic a_enabled_now;
  logic [31:0] a_expected_last;

  logic [5:0] b_channel;
  logic [31:0] b_sequence;
  logic b_config;
  logic b_desc;
  logic [NUM_CHANNELS-1:0] b_select;
  logic b_seen;
  logic b_clear;
  logic b_enabled_now;
  logic [31:0] b_expected_last;
  logic [NUM_CHANNELS*32-1:0] expected_last;

  logic twins;
  logic write_ahead;
  logic a_can;
  logic b_can;
  logic prefer_b;
  logic internal;
  logic take_a;
  logic take_b;
  logic a_twin;
  logic b_twin;
  logic a_drop_duplicate;
  logic a_drop_disabled;
  logic b_drop_duplicate;
  logic b_drop_disabled;
  logic b_drop_config;
  logic a_pop;
  logic a_rely;
  logic rely_in_p0;
  logic rely_in_p1;
  logic rely_p0;
  logic rely_p1;
  logic rely_lost;
  logic rely_any;
  logic owed;
  logic [3:0] owed_until;
  logic [3:0] owed_left;
  logic owed_done;
  logic a_request_open;

  logic gap_any;
  logic [NUM_CHANNELS-1:0] internal_flag;
  logic [NUM_CHANNELS-1:0] internal_lower;
  logic [NUM_CHANNELS-1:0] internal_pick;
  logic [5:0] internal_channel;

  logic issue_valid;
  op_t issue_op;
  logic [NUM_CHANNELS-1:0] issue_select;

  // head decode
  assign a_channel = a_item[63:58];
  assign a_sequence = a_item[57:26];
  assign a_opcode = a_item[63:61];
  assign a_config = a_item[13:10] == TYPE_CONFIG;
  assign a_desc = a_valid & ~a_config;
  assign a_request = a_valid & a_config & (a_opcode == CFG_WRITE | a_opcode == CFG_READ | a_opcode == CFG_SNAPSHOT);
  assign a_member = a_valid & a_config & a_opcode == CFG_MEMBER;
  assign a_bad = a_valid & a_config & ~(a_opcode == CFG_WRITE | a_opcode == CFG_READ | a_opcode == CFG_SNAPSHOT | a_opcode == CFG_MEMBER);

  assign b_channel = b_item[63:58];
  assign b_sequence = b_item[57:26];
  assign b_config = b_item[13:10] == TYPE_CONFIG;
  assign b_desc = b_valid & ~b_config;

  // channel decode for the P0 state read
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      a_select[c] = a_channel == 6'(c);
      a_request_select[c] = a_item[60:55] == 6'(c);
      b_select[c] = b_channel == 6'(c);
    end
  end

  // The head flags lack the commits now in P2 and P3, so the descriptors
  // committed there are compared as well.
  assign a_seen_p0 = p0_valid & p0_op.kind == OP_DESC & p0_op.item[63:26] == a_item[63:26];
  assign a_seen_p1 = p1_desc & p1_key == a_item[63:26];
  assign a_seen_late = (p2_desc & p2_key == a_item[63:26]) | (p3_desc & p3_key == a_item[63:26]);
  assign a_seen = a_seen_p0 | a_seen_p1 | a_seen_late;
  assign a_seen_p0_b = a_seen_p0 & p0_op.port;
  assign a_seen_p1_b = a_seen_p1 & p1_port;
  assign a_seen_own = a_seen_p0 & ~p0_op.port | a_seen_p1 & ~p1_port;
  assign b_seen = (p0_valid & p0_op.kind == OP_DESC & p0_op.item[63:26] == b_item[63:26])
                | (p1_desc & p1_key == b_item[63:26])
                | (p2_desc & p2_key == b_item[63:26])
                | (p3_desc & p3_key == b_item[63:26]);
  assign twins = a_item[63:26] == b_item[63:26];

  assign a_clear = a_enabled & ~a_behind & ~a_seen;
  assign b_clear = b_enabled & ~b_behind & ~b_seen;

  // A register write may move an expected sequence backwards or change an
  // enable, so no descriptor is filtered or issued from I1 until the head
  // flags have been taken from the written state, which is once the write
  // has left P3.
  assign write_ahead = (a_valid & a_config & a_opcode == CFG_WRITE & ~owed)
                     | (p0_valid & p0_op.kind == OP_WRITE)
                     | p1_write
                     | p2_write
                     | p3_write;

  // internal operations
  assign gap_any = |gap_flag;
  assign internal_flag = gap_any ? gap_flag : drain_flag & ~drain_stop;
  assign internal = |internal_flag;

  assign internal_lower[0] = 1'b0;

  for (genvar c = 1; c < NUM_CHANNELS; c++) begin : lower
    assign internal_lower[c] = internal_lower[c-1] | internal_flag[c-1];
  end

  assign internal_pick = internal_flag & ~internal_lower;

  always_comb begin
    internal_channel = 6'd0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      internal_channel |= 6'(c) & {6{internal_pick[c]}};
  end

  // feed arbitration
  assign a_can = (a_desc & ~write_ahead & a_clear) | a_request_open;
  assign b_can = b_desc & ~write_ahead & b_clear;
  assign take_a = ~internal & a_can & (~b_can | ~prefer_b);
  assign take_b = ~internal & b_can & (~a_can | prefer_b);

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_b <= 1'b0;
    else if ((take_a | take_b) & ~replay)
      prefer_b <= take_a;
  end

  // drops
  assign a_twin = take_b & a_desc & twins;
  assign b_twin = take_a & a_desc & b_desc & twins;
  assign a_drop_disabled = a_desc & ~write_ahead & ~a_enabled;
  assign a_drop_duplicate = a_desc & ~write_ahead & a_enabled & (~a_clear | a_twin);
  assign b_drop_config = b_valid & b_config & ~write_ahead;
  assign b_drop_disabled = b_desc & ~write_ahead & ~b_enabled;
  assign b_drop_duplicate = b_desc & ~write_ahead & b_enabled & (~b_clear | b_twin);

  assign count_duplicate = 2'(a_drop_duplicate) + 2'(b_drop_duplicate);
  assign count_disabled = 2'(a_drop_disabled) + 2'(b_drop_disabled);
  assign count_feed_b_config = b_drop_config;
  assign count_bad_config = a_bad;

  // membership writes bypass the pipeline
  assign mw_valid = a_member;
  assign mw_word = a_item[9:0];
  assign mw_data = a_item[57:14];
  assign a_pop = a_member & mw_ready;

  assign a_drop = a_drop_disabled | a_drop_duplicate | a_bad | a_pop;
  assign b_drop = b_drop_config | b_drop_disabled | b_drop_duplicate;
  assign a_retire = take_a | a_drop;
  assign b_retire = take_b | b_drop;

  // A feed A head dropped against a feed B copy that has not committed
  // relies on that copy. If a replay sends the copy back to its FIFO, feed A
  // issues no configuration packet until feed B has judged every entry it
  // held then, so the message is judged ahead of any packet behind it on
  // feed A. Feed B descriptors go on meanwhile.
  assign a_rely = a_drop_duplicate & ~a_behind & ~a_seen_late & ~a_seen_own & (a_twin | a_seen_p0_b | a_seen_p1_b);
  assign rely_in_p1 = a_rely & ~a_seen_p1_b & a_seen_p0_b;
  assign rely_in_p0 = a_rely & ~a_seen_p1_b & ~a_seen_p0_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rely_p0 <= 1'b0;
      rely_p1 <= 1'b0;
    end else begin
      rely_p0 <= rely_in_p0 & ~replay;
      rely_p1 <= p0_valid & ~replay & (rely_p0 | rely_in_p1);
    end
  end

  // Every loss comes with a replay, and after a replay neither FIFO has a
  // head for a cycle, so the loss can take effect one edge later.
  assign rely_any = a_rely | rely_p0 | rely_p1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rely_lost <= 1'b0;
    else
      rely_lost <= replay & rely_any;
  end

  assign owed_left = owed_until - b_oldest;
  assign owed_done = owed_left == 4'd0 | owed_left > 4'(b_tail - b_oldest);

  always_ff @(posedge clk) begin
    if (!rst_n)
      owed <= 1'b0;
    else if (rely_lost)
      owed <= 1'b1;
    else if (owed_done)
      owed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rely_lost)
      owed_until <= b_tail;
  end

  assign a_request_open = a_request & ~owed;

  // issue
  assign issue_valid = internal | take_a | take_b;

  always_comb begin
    issue_op.item = take_b ? b_item : a_item;
    issue_op.port = take_b;
    issue_op.index = take_b ? b_index : a_index;
    if (internal) begin
      issue_op.kind = OP_DRAIN;
      if (gap_any)
        issue_op.kind = OP_GAP;
      issue_op.channel = internal_channel;
    end else if (take_a & a_config) begin
      issue_op.channel = a_item[60:55];
      case (a_opcode)
        CFG_WRITE: issue_op.kind = OP_WRITE;
        CFG_READ: issue_op.kind = OP_READ;
        default: issue_op.kind = OP_SNAPSHOT;
      endcase
    end else begin
      issue_op.kind = OP_DESC;
      issue_op.channel = take_b ? b_channel : a_channel;
    end
  end

  // The channel goes to P0 decoded as well, for the state read.
  always_comb begin
    if (internal)
      issue_select = internal_pick;
    else if (take_b)
      issue_select = b_select;
    else if (a_config)
      issue_select = a_request_select;
    else
      issue_select = a_select;
  end

  // P0 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      p0_valid <= 1'b0;
    else
      p0_valid <= issue_valid & ~replay;
  end

  always_ff @(posedge clk) begin
    p0_op <= issue_op;
    p0_select <= issue_select;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_a && take_b));
      assert (!(internal && (take_a || take_b)));
      assert (3'(take_a) + 3'(a_drop_disabled) + 3'(a_drop_duplicate) + 3'(a_bad) + 3'(a_pop) <= 3'd1);
      assert (3'(take_b) + 3'(b_drop_config) + 3'(b_drop_disabled) + 3'(b_drop_duplicate) <= 3'd1);
    end
  end

  // The head flags are taken from the channel state of the cycle before,
  // and with no register write in flight the enable bit is unchanged. The
  // behind flag is checked against that older state, because a move of
  // about 2^31 in P2 or P3 can put a head that was behind ahead of the
  // current one. These lookups serve the check alone.
  always @(posedge clk) begin
    expected_last <= expected;
  end

  always_comb begin
    a_enabled_now = 1'b0;
    b_enabled_now = 1'b0;
    a_expected_last = 32'd0;
    b_expected_last = 32'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      a_enabled_now |= enable[c] & a_select[c];
      b_enabled_now |= enable[c] & b_select[c];
      a_expected_last |= expected_last[c*32 +: 32] & {32{a_select[c]}};
      b_expected_last |= expected_last[c*32 +: 32] & {32{b_select[c]}};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!a_desc || a_behind == (signed'(a_sequence - a_expected_last) < 0));
      assert (!b_desc || b_behind == (signed'(b_sequence - b_expected_last) < 0));
      assert (write_ahead || !a_desc || a_enabled == a_enabled_now);
      assert (write_ahead || !b_desc || b_enabled == b_enabled_now);
    end
  end

endmodule
