module gau_seqwin
  import gau_pkg::*;
#(
  parameter int NUM_CHANNELS = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] ticks,

  input  logic p0_valid,
  input  op_t p0_op,
  input  logic [NUM_CHANNELS-1:0] p0_select,
  output logic p1_desc,
  output logic p1_port,
  output logic p1_write,
  output logic [37:0] p1_key,
  output logic p2_desc,
  output logic p2_write,
  output logic [37:0] p2_key,
  output logic p3_desc,
  output logic p3_write,
  output logic [37:0] p3_key,
  output logic replay,
  output logic commit,
  output logic commit_port,
  output logic [3:0] commit_index,
  output logic a_in_flight,
  output logic b_in_flight,

  output logic [NUM_CHANNELS*32-1:0] expected,
  output logic wrote_valid,
  output logic [5:0] wrote_channel,
  output logic [31:0] wrote_expected,
  output logic [NUM_CHANNELS-1:0] head_held,
  output logic [NUM_CHANNELS-1:0] drain_stop,
  output logic [NUM_CHANNELS-1:0] head_hole,
  output logic [NUM_CHANNELS*16-1:0] hole_start,
  output logic [NUM_CHANNELS-1:0] hole_half,
  output logic [NUM_CHANNELS-1:0] hole_wrap,
  output logic restart_valid,
  output logic [5:0] restart_channel,
  input  logic age_valid,
  input  logic [5:0] age_channel,
  input  logic age_half,
  input  logic age_wrap,

  input  logic [NUM_CHANNELS-1:0] enable,
  input  logic [NUM_CHANNELS*16-1:0] timeout,
  input  logic [NUM_CHANNELS*10-1:0] member_base,
  input  logic [NUM_CHANNELS*11-1:0] member_len,
  input  logic [NUM_CHANNELS-1:0] set_pending,
  input  logic [NUM_CHANNELS-1:0] clear_pending,
  output logic [2:0] global_index,
  input  logic [31:0] global_value,

  output logic config_write,
  output logic [5:0] config_channel,
  output logic [3:0] config_register,
  output logic [26:0] config_value,

  output logic gap_clear,
  output logic [5:0] gap_clear_channel,

  output logic [NUM_CHANNELS-1:0] set_raise,
  output logic [NUM_CHANNELS-1:0] set_cancel,
  output logic [NUM_CHANNELS-1:0] clear_raise,

  output logic count_duplicate,
  output logic count_gap,
  output logic count_snapshot_ignored,

  output logic reorder_access,
  output logic reorder_write,
  output logic [2:0] reorder_bank,
  output logic [6:0] reorder_word,
  output logic [63:0] reorder_data,

  output item_kind_t p2_kind,
  output logic [63:0] p2_body,
  output logic p2_gapped
);

  // channel state
  logic [31:0] state_expected [NUM_CHANNELS];
  logic [15:0] state_occupancy [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] state_held;
  logic [NUM_CHANNELS-1:0] state_gapped;
  logic [7:0] state_gap_number [NUM_CHANNELS];
  logic [15:0] state_hole_start [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] state_hole_half;
  logic [NUM_CHANNELS-1:0] state_hole_wrap;

  // skip mode
  logic skip_valid;
  logic [5:0] skip_channel;
  logic [31:0] skip_target;

  // P0
  logic [31:0] read_expected;
  logic [15:0] read_occupancy;
  logic read_held;
  logic read_gapped;
  logic [7:0] read_gap_number;
  logic [15:0] read_hole_start;
  logic read_hole_half;
  logic read_hole_wrap;
  logic read_enable;
  logic [15:0] read_timeout;
  logic [9:0] read_member_base;
  logic [10:0] read_member_len;
  logic [31:0] p0_sequence;
  logic [2:0][31:0] ahead;
  logic [1:0][27:0] upper_up;
  logic [31:0] distance;
  logic distance_small;
  logic [4:0] distance_low;
  logic [1:0] behind;
  logic [1:0] zero;
  logic [1:0] near;
  logic [1:0] sixteen;
  logic [1:0] beyond;
  logic [31:0] target_distance;
  logic [15:0] elapsed;
  logic expired;
  logic same_ahead;
  logic p0_from_fifo;

  // P1 register
  logic p1_valid;
  op_t p1_op;
  logic [NUM_CHANNELS-1:0] p1_select;
  logic p1_same_ahead;
  logic [15:0] p1_occupancy;
  logic p1_held;
  logic p1_gapped;
  logic [7:0] p1_gap_number;
  logic [15:0] p1_hole_start;
  logic p1_enable;
  logic [15:0] p1_timeout;
  logic [9:0] p1_member_base;
  logic [10:0] p1_member_len;
  logic [2:0][31:0] p1_ahead;
  logic [1:0][27:0] p1_upper_up;
  logic [1:0] p1_behind;
  logic [1:0] p1_zero;
  logic [1:0] p1_near;
  logic [1:0] p1_sixteen;
  logic [1:0] p1_beyond;
  logic p1_target_near;
  logic [3:0] p1_target_offset;
  logic p1_expired;

  // write-back and bypass
  logic forward_wrote;
  logic [5:0] forward_channel;
  logic forward_delta;
  logic [31:0] forward_expected;
  logic [15:0] forward_occupancy;
  logic forward_held;
  logic forward_gapped;
  logic [7:0] forward_gap_number;
  logic [15:0] forward_hole_start;
  logic forward_restart;
  logic [37:0] forward_key;
  logic forward_desc;
  logic forward_write;
  logic write_back_hit;
  logic [NUM_CHANNELS-1:0] held_now;
  logic [NUM_CHANNELS-1:0] gapped_now;
  logic [31:0] array_expected;
  logic [15:0] array_occupancy;
  logic array_held;
  logic array_gapped;
  logic [7:0] array_gap_number;
  logic [15:0] array_hole_start;
  logic array_hole_half;
  logic array_hole_wrap;

  // P1
  logic use_forward;
  logic delta;
  logic [15:0] occupancy;
  logic held;
  logic gapped;
  logic [7:0] gap_number;
  logic [15:0] hole_begin;
  logic holding;
  logic [31:0] current;
  logic [31:0] advanced;
  logic [27:0] upper;
  logic [27:0] upper_next;
  logic [31:0] arrival;
  logic [3:0] slot;
  logic [15:0] rotated;
  logic near_any;
  logic [3:0] near_offset;
  logic [4:0] near_sum;
  logic [31:0] lowest;
  logic in_range;
  logic skip_here;
  logic skip_other;
  logic p1_from_fifo;

  logic is_desc;
  logic is_drain;
  logic is_gap;
  logic is_write;
  logic is_read;
  logic is_snapshot;
  logic d_behind;
  logic d_zero;
  logic d_near;
  logic d_sixteen;
  logic d_beyond;
  logic in_order;
  logic early;
  logic hold;
  logic duplicate;
  logic wait_turn;
  logic out_of_window;
  logic drain;
  logic skip_drain;
  logic normal_drain;
  logic skip_continue;
  logic gap_due;
  logic write_expected;
  logic snapshot_match;
  logic declare;
  logic self_replay;
  logic squash_internal;
  logic jump;

  logic state_write;
  logic take_advanced;
  logic take_lowest;
  logic take_target;
  logic take_arrival;
  logic take_written;
  logic keep_expected;
  logic skip_held;
  logic [31:0] next_expected;
  logic [15:0] next_occupancy;
  logic next_held;
  logic next_gapped;
  logic [7:0] next_gap_number;
  logic hole_restart;
  logic [15:0] next_hole_start;

  logic global_read;
  logic p2_global;
  logic [2:0] p2_global_index;
  logic [63:0] p2_response;
  logic set_here;
  logic clear_here;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [63:0] gap_event;
  logic [63:0] response;

  // exported state
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : export_state
    assign expected[c*32 +: 32] = state_expected[c];
    assign hole_start[c*16 +: 16] = state_hole_start[c];
    assign head_hole[c] = (|state_occupancy[c]) & ~state_held[c];
    assign hole_half[c] = state_hole_half[c];
    assign hole_wrap[c] = state_hole_wrap[c];
  end

  // The last update waits in the write-back registers for one cycle, so the
  // flags that the merge and the walk logic use are taken through it.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : merged_flags
    assign held_now[c] = forward_wrote & forward_channel == 6'(c) ? forward_held : state_held[c];
    assign gapped_now[c] = forward_wrote & forward_channel == 6'(c) ? forward_gapped : state_gapped[c];
  end

  assign head_held = held_now;

  // P0 state read
  always_comb begin
    array_expected = 32'd0;
    array_occupancy = 16'd0;
    array_held = 1'b0;
    array_gapped = 1'b0;
    array_gap_number = 8'd0;
    array_hole_start = 16'd0;
    array_hole_half = 1'b0;
    array_hole_wrap = 1'b0;
    read_enable = 1'b0;
    read_timeout = 16'd0;
    read_member_base = 10'd0;
    read_member_len = 11'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      array_expected |= state_expected[c] & {32{p0_select[c]}};
      array_occupancy |= state_occupancy[c] & {16{p0_select[c]}};
      array_held |= state_held[c] & p0_select[c];
      array_gapped |= state_gapped[c] & p0_select[c];
      array_gap_number |= state_gap_number[c] & {8{p0_select[c]}};
      array_hole_start |= state_hole_start[c] & {16{p0_select[c]}};
      array_hole_half |= state_hole_half[c] & p0_select[c];
      array_hole_wrap |= state_hole_wrap[c] & p0_select[c];
      read_enable |= enable[c] & p0_select[c];
      read_timeout |= timeout[c*16 +: 16] & {16{p0_select[c]}};
      read_member_base |= member_base[c*10 +: 10] & {10{p0_select[c]}};
      read_member_len |= member_len[c*11 +: 11] & {11{p0_select[c]}};
    end
  end

  // bypass from the write-back registers
  assign write_back_hit = forward_wrote & forward_channel == p0_op.channel;
  assign read_expected = write_back_hit ? forward_expected : array_expected;
  assign read_occupancy = write_back_hit ? forward_occupancy : array_occupancy;
  assign read_held = write_back_hit ? forward_held : array_held;
  assign read_gapped = write_back_hit ? forward_gapped : array_gapped;
  assign read_gap_number = write_back_hit ? forward_gap_number : array_gap_number;
  assign read_hole_start = write_back_hit ? forward_hole_start : array_hole_start;
  assign read_hole_half = array_hole_half & ~(write_back_hit & forward_restart);
  assign read_hole_wrap = array_hole_wrap & ~(write_back_hit & forward_restart);

  // Both bypass cases are worked out here: the operation ahead leaves the
  // expected sequence where it was (index 0) or moves it by one (index 1).
  assign p0_sequence = p0_op.item[57:26];
  assign ahead[0] = read_expected;
  assign ahead[1] = read_expected + 32'd1;
  assign ahead[2] = read_expected + 32'd2;
  assign upper_up[0] = read_expected[31:4] + 28'd1;
  assign upper_up[1] = read_expected[31:4] + (read_expected[3:0] == 4'hf ? 28'd2 : 28'd1);

  // One subtraction serves both cases, since d with a move of one is d - 1.
  // It is done for the array and the write-back value in parallel, so the
  // bypass select does not lead the carry chain.
  assign distance = write_back_hit ? p0_sequence - forward_expected : p0_sequence - array_expected;
  assign distance_small = distance[31:5] == 27'd0;
  assign distance_low = distance[4:0];

  assign behind[0] = distance[31];
  assign zero[0] = distance_small & distance_low == 5'd0;
  assign near[0] = distance_small & distance_low >= 5'd1 & distance_low <= 5'd15;
  assign sixteen[0] = distance_small & distance_low == 5'd16;
  assign beyond[0] = ~distance[31] & ~(distance_small & distance_low <= 5'd16);

  assign behind[1] = distance[31] & |distance[30:0] | zero[0];
  assign zero[1] = distance_small & distance_low == 5'd1;
  assign near[1] = distance_small & distance_low >= 5'd2 & distance_low <= 5'd16;
  assign sixteen[1] = distance_small & distance_low == 5'd17;
  assign beyond[1] = ~behind[1] & ~(distance_small & distance_low <= 5'd17);

  assign target_distance = write_back_hit ? skip_target - forward_expected : skip_target - array_expected;
  assign elapsed = ticks - read_hole_start;
  assign expired = read_timeout != 16'd0 & (read_hole_wrap | read_hole_half & ~elapsed[15] | elapsed >= read_timeout);

  assign same_ahead = p1_valid & p1_op.channel == p0_op.channel;
  assign p0_from_fifo = p0_op.kind != OP_DRAIN & p0_op.kind != OP_GAP;

  // P1 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      p1_valid <= 1'b0;
    else
      p1_valid <= p0_valid & ~replay & ~squash_internal;
  end

  always_ff @(posedge clk) begin
    p1_op <= p0_op;
    p1_select <= p0_select;
    p1_same_ahead <= same_ahead;
    p1_occupancy <= read_occupancy;
    p1_held <= read_held;
    p1_gapped <= read_gapped;
    p1_gap_number <= read_gap_number;
    p1_hole_start <= read_hole_start;
    p1_enable <= read_enable;
    p1_timeout <= read_timeout;
    p1_member_base <= read_member_base;
    p1_member_len <= read_member_len;
    p1_ahead <= ahead;
    p1_upper_up <= upper_up;
    p1_behind <= behind;
    p1_zero <= zero;
    p1_near <= near;
    p1_sixteen <= sixteen;
    p1_beyond <= beyond;
    p1_target_near <= target_distance[31:4] == 28'd0;
    p1_target_offset <= target_distance[3:0];
    p1_expired <= expired;
  end

  // bypass select
  assign use_forward = p1_same_ahead & forward_wrote;
  assign delta = use_forward & forward_delta;
  assign occupancy = use_forward ? forward_occupancy : p1_occupancy;
  assign held = use_forward ? forward_held : p1_held;
  assign gapped = use_forward ? forward_gapped : p1_gapped;
  assign gap_number = use_forward ? forward_gap_number : p1_gap_number;
  assign hole_begin = use_forward ? forward_hole_start : p1_hole_start;
  assign holding = |occupancy;
  assign current = delta ? p1_ahead[1] : p1_ahead[0];
  assign advanced = delta ? p1_ahead[2] : p1_ahead[1];
  assign upper = current[31:4];
  assign upper_next = delta ? p1_upper_up[1] : p1_upper_up[0];

  assign d_behind = p1_behind[delta];
  assign d_zero = p1_zero[delta];
  assign d_near = p1_near[delta];
  assign d_sixteen = p1_sixteen[delta];
  assign d_beyond = p1_beyond[delta];

  assign arrival = p1_op.item[57:26];
  assign slot = arrival[3:0];

  assign in_range = p1_op.channel < 6'(NUM_CHANNELS);
  assign skip_here = skip_valid & skip_channel == p1_op.channel;
  assign skip_other = skip_valid & ~skip_here;

  // lowest held slot above the expected sequence
  assign rotated = 16'({occupancy, occupancy} >> current[3:0]);
  assign near_any = |rotated[15:1];

  always_comb begin
    near_offset = 4'd0;
    for (int k = 15; k >= 1; k--) begin
      if (rotated[k])
        near_offset = 4'(k);
    end
  end

  assign near_sum = {1'b0, current[3:0]} + {1'b0, near_offset};
  assign lowest = near_any ? {near_sum[4] ? upper_next : upper, near_sum[3:0]} : {upper_next, current[3:0]};

  // classify
  assign is_desc = p1_valid & p1_op.kind == OP_DESC;
  assign is_drain = p1_valid & p1_op.kind == OP_DRAIN;
  assign is_gap = p1_valid & p1_op.kind == OP_GAP;
  assign is_write = p1_valid & p1_op.kind == OP_WRITE;
  assign is_read = p1_valid & p1_op.kind == OP_READ;
  assign is_snapshot = p1_valid & p1_op.kind == OP_SNAPSHOT;

  assign p1_desc = is_desc;
  assign p1_port = p1_op.port;
  assign p1_write = is_write;
  assign p1_key = p1_op.item[63:26];

  assign in_order = is_desc & d_zero & ~held;
  assign early = is_desc & (d_near | d_sixteen & ~held);
  assign hold = early & ~occupancy[slot];
  assign duplicate = is_desc & (d_behind | d_zero & held | early & occupancy[slot]);
  assign wait_turn = is_desc & ((d_sixteen | d_beyond) & held | d_beyond & ~held & skip_other);
  assign out_of_window = is_desc & d_beyond & ~held & ~skip_other;

  assign drain = is_drain & held;
  assign skip_drain = drain & skip_here;
  assign normal_drain = drain & ~skip_here;
  assign skip_continue = near_any & (~p1_target_near | near_offset < p1_target_offset);

  // The merge holds back a drain of a channel whose run ends in P1, since
  // its flag is still raised for one more cycle.
  assign drain_stop = is_drain & ~(normal_drain & rotated[1] | skip_drain) ? p1_select : '0;

  // A timeout gap behind a same-channel update waits for the next issue,
  // because its expiry was judged on the state before that update.
  assign gap_due = is_gap & ~use_forward & holding & ~held & p1_expired;
  assign gap_clear = is_gap & ~use_forward;
  assign gap_clear_channel = p1_op.channel;

  assign write_expected = is_write & in_range & p1_op.item[54:51] == REG_EXPECTED;
  assign snapshot_match = is_snapshot & gapped & gap_number == p1_op.item[26:19];
  assign declare = gap_due | out_of_window;

  // replay
  assign self_replay = wait_turn | out_of_window;
  assign jump = declare | skip_drain | is_write;

  // An internal operation behind a jump of its channel is dropped alone,
  // since its flag brings it back. A packet there is replayed with the rest.
  assign replay = self_replay | jump & p0_valid & same_ahead & p0_from_fifo;
  assign squash_internal = jump & same_ahead & ~p0_from_fifo;

  assign p1_from_fifo = p1_op.kind != OP_DRAIN & p1_op.kind != OP_GAP;
  assign commit = p1_valid & p1_from_fifo & ~self_replay;
  assign commit_port = p1_op.port;
  assign commit_index = p1_op.index;

  assign a_in_flight = (p0_valid & p0_from_fifo & ~p0_op.port) | (p1_valid & p1_from_fifo & ~p1_op.port);
  assign b_in_flight = (p0_valid & p0_from_fifo & p0_op.port) | (p1_valid & p1_from_fifo & p1_op.port);

  // next channel state
  assign state_write = in_order | hold | drain | declare | write_expected | snapshot_match;

  // The cases are exclusive, so the next state is an AND-OR of them rather
  // than a priority chain.
  assign take_advanced = in_order | normal_drain;
  assign take_lowest = skip_drain & skip_continue | gap_due | out_of_window & holding;
  assign take_target = skip_drain & ~skip_continue;
  assign take_arrival = out_of_window & ~holding;
  assign take_written = write_expected;
  assign keep_expected = ~(take_advanced | take_lowest | take_target | take_arrival | take_written);

  assign next_expected = {32{take_advanced}} & advanced
                       | {32{take_lowest}} & lowest
                       | {32{take_target}} & skip_target
                       | {32{take_arrival}} & arrival
                       | {32{take_written}} & p1_op.item[50:19]
                       | {32{keep_expected}} & current;

  assign next_occupancy = (occupancy | {16{hold}} & 16'(1) << slot)
                        & ~({16{drain}} & 16'(1) << current[3:0])
                        & ~{16{write_expected}};

  assign skip_held = skip_continue | p1_target_near & rotated[p1_target_offset];

  assign next_held = (in_order | normal_drain) & rotated[1]
                   | skip_drain & skip_held
                   | gap_due
                   | out_of_window & holding
                   | held & ~(in_order | drain | declare | write_expected);

  assign next_gapped = declare | gapped & ~snapshot_match;
  assign next_gap_number = declare ? gap_number + 8'd1 : gap_number;

  // The head hole restarts when a hole is left at the head after the
  // expected sequence moved, or when a first early descriptor opens one.
  assign hole_restart = in_order & holding & ~rotated[1]
                      | normal_drain & near_any & ~rotated[1]
                      | skip_drain & near_any & ~skip_held
                      | hold & ~holding;

  assign next_hole_start = hole_restart ? ticks : hole_begin;

  // write-back registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_wrote <= 1'b0;
    else
      forward_wrote <= state_write;
  end

  always_ff @(posedge clk) begin
    forward_channel <= p1_op.channel;
    forward_delta <= in_order | normal_drain;
    forward_expected <= next_expected;
    forward_occupancy <= next_occupancy;
    forward_held <= next_held;
    forward_gapped <= next_gapped;
    forward_gap_number <= next_gap_number;
    forward_hole_start <= next_hole_start;
    forward_restart <= hole_restart;
    forward_key <= p1_op.item[63:26];
  end

  // Only committed descriptors go on as keys for the merge's filter. A
  // replayed one is back at its FIFO head while it is in P3 and would be
  // dropped as a copy of itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_desc <= 1'b0;
      forward_write <= 1'b0;
      p3_desc <= 1'b0;
      p3_write <= 1'b0;
    end else begin
      forward_desc <= is_desc & ~self_replay;
      forward_write <= is_write;
      p3_desc <= forward_desc;
      p3_write <= forward_write;
    end
  end

  always_ff @(posedge clk) begin
    p3_key <= forward_key;
  end

  assign p2_desc = forward_desc;
  assign p2_write = forward_write;
  assign p2_key = forward_key;

  // channel state registers, written from the write-back registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n) begin
        state_expected[c] <= 32'd0;
        state_occupancy[c] <= 16'd0;
        state_held[c] <= 1'b0;
        state_gapped[c] <= 1'b0;
        state_gap_number[c] <= 8'd0;
        state_hole_start[c] <= 16'd0;
      end else if (forward_wrote && forward_channel == 6'(c)) begin
        state_expected[c] <= forward_expected;
        state_occupancy[c] <= forward_occupancy;
        state_held[c] <= forward_held;
        state_gapped[c] <= forward_gapped;
        state_gap_number[c] <= forward_gap_number;
        state_hole_start[c] <= forward_hole_start;
      end
    end
  end

  // The port FIFOs renew a waiting head's behind flag from the write of
  // the last edge, which is the only change of the expected sequences
  // between two cycles.
  always_ff @(posedge clk) begin
    wrote_valid <= rst_n & forward_wrote;
    wrote_channel <= forward_channel;
    wrote_expected <= forward_expected;
  end

  // hole age bits
  assign restart_valid = forward_wrote & forward_restart;
  assign restart_channel = forward_channel;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n) begin
        state_hole_half[c] <= 1'b0;
        state_hole_wrap[c] <= 1'b0;
      end else if (restart_valid && forward_channel == 6'(c)) begin
        state_hole_half[c] <= 1'b0;
        state_hole_wrap[c] <= 1'b0;
      end else if (age_valid && age_channel == 6'(c)) begin
        state_hole_half[c] <= state_hole_half[c] | age_half;
        state_hole_wrap[c] <= state_hole_wrap[c] | age_wrap;
      end
    end
  end

  // skip register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
    end else if (out_of_window && holding) begin
      skip_valid <= 1'b1;
    end else if ((skip_drain && !skip_continue) || (write_expected && skip_here)) begin
      skip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_of_window && holding) begin
      skip_channel <= p1_op.channel;
      skip_target <= arrival;
    end
  end

  // walk flags
  assign set_raise = (declare ? p1_select : '0) | (snapshot_match ? gapped_now & ~p1_select : '0);
  assign set_cancel = snapshot_match ? p1_select : '0;
  assign clear_raise = snapshot_match ? p1_select : '0;

  // configuration
  assign config_write = is_write & in_range;
  assign config_channel = p1_op.channel;
  assign config_register = p1_op.item[54:51];
  assign config_value = p1_op.item[45:19];

  // counters
  assign count_duplicate = duplicate;
  assign count_gap = declare;
  assign count_snapshot_ignored = is_snapshot & ~snapshot_match;

  // register read
  always_comb begin
    set_here = 1'b0;
    clear_here = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      set_here |= set_pending[c] & p1_select[c];
      clear_here |= clear_pending[c] & p1_select[c];
    end
  end

  assign status = {occupancy, gap_number, 2'b00, clear_here, set_here, held, held, gapped, holding};

  // Global registers are read in P2, after the counters have taken the
  // events of the operations ahead.
  assign global_read = is_read & p1_op.channel == GLOBAL_CHANNEL & ~p1_op.item[54];

  always_comb begin
    read_value = 32'd0;
    if (in_range) begin
      case (p1_op.item[54:51])
        REG_CONTROL: read_value = {31'd0, p1_enable};
        REG_EXPECTED: read_value = current;
        REG_TIMEOUT: read_value = {16'd0, p1_timeout};
        REG_MEMBERSHIP: read_value = {5'd0, p1_member_len, 6'd0, p1_member_base};
        REG_STATUS: read_value = status;
        default: read_value = 32'd0;
      endcase
    end
  end

  // lane bodies
  assign gap_event = {p1_op.channel, current, next_gap_number, gap_due ? CAUSE_TIMEOUT : CAUSE_WINDOW, 2'b00, TYPE_GAP, 10'd0};
  assign response = {
    p1_op.item[63:55],
    is_read ? p1_op.item[54:51] : 4'd0,
    is_read ? read_value : 32'd0,
    4'd0,
    is_read | snapshot_match,
    TYPE_CONFIG,
    p1_op.item[9:0]
  };

  // reorder access
  assign reorder_access = hold | drain;
  assign reorder_write = hold;
  assign reorder_bank = p1_op.channel[5:3];
  assign reorder_word = {p1_op.channel[2:0], hold ? slot : current[3:0]};
  assign reorder_data = p1_op.item;

  // P2 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      p2_kind <= ITEM_IDLE;
    else if (in_order)
      p2_kind <= ITEM_DESC;
    else if (drain)
      p2_kind <= ITEM_DRAIN;
    else if (declare || is_read || is_snapshot)
      p2_kind <= ITEM_EVENT;
    else
      p2_kind <= ITEM_IDLE;
  end

  always_ff @(posedge clk) begin
    p2_response <= declare ? gap_event : (is_read | is_snapshot) ? response : p1_op.item;
    p2_global <= global_read;
    p2_global_index <= p1_op.item[53:51];
    p2_gapped <= gapped;
  end

  assign global_index = p2_global_index;
  assign p2_body = p2_global ? p2_response | {13'd0, global_value, 19'd0} : p2_response;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(skip_valid && !held_now[skip_channel]));
      assert (!(skip_drain && delta));
      assert (!(out_of_window && holding && skip_valid));
      assert (3'(in_order) + 3'(hold) + 3'(duplicate) + 3'(wait_turn) + 3'(out_of_window) == 3'(is_desc));
      assert (!(in_order && drain));
    end
  end

endmodule
