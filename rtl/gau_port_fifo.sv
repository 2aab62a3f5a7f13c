module gau_port_fifo #(
  parameter int NUM_CHANNELS = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  output logic head_valid,
  output logic [63:0] head_data,
  output logic [3:0] head_index,
  output logic head_enabled,
  output logic head_behind,
  input  logic [NUM_CHANNELS*32-1:0] expected,
  input  logic wrote_valid,
  input  logic [5:0] wrote_channel,
  input  logic [31:0] wrote_expected,
  input  logic [NUM_CHANNELS-1:0] enable,
  input  logic retire,
  input  logic drop,
  input  logic commit,
  input  logic [3:0] commit_index,
  input  logic in_flight,
  input  logic replay,
  output logic [3:0] tail_index,
  output logic [3:0] oldest_index
);

  logic [63:0] entry [8];
  logic [3:0] write_ptr;
  logic [3:0] issue_ptr;
  logic [3:0] commit_ptr;
  logic [3:0] issue_step;
  logic [3:0] write_next;
  logic [3:0] issue_next;
  logic [3:0] replay_next;
  logic [3:0] commit_next;
  logic [3:0] used_next;
  logic ready_q;
  logic push;

  logic [63:0] head_q;
  logic head_ready;
  logic [63:0] head_stay;
  logic [63:0] head_step;
  logic stay_from_port;
  logic step_from_port;
  logic [63:0] stay_word;
  logic [63:0] step_word;
  logic retired_q;
  logic stay_fresh_q;
  logic step_fresh_q;
  logic head_fresh;
  logic stay_enabled_q;
  logic step_enabled_q;
  logic stay_behind_q;
  logic step_behind_q;
  logic stay_enabled;
  logic step_enabled;
  logic stay_lookup;
  logic [37:0] lookup_key;
  logic [31:0] lookup_expected;
  logic lookup_behind;
  logic renew_hit;
  logic renew_behind;
  logic stay_behind;
  logic step_behind;

  // The ready register is cleared by the synchronous reset, and the gate
  // after it drops ready as soon as the synchronized reset asserts.
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;

  // The slot at the write pointer is free whenever ready is high, so it is
  // loaded without waiting for valid. This keeps the input pins off the
  // enable of the storage flops.
  always_ff @(posedge clk) begin
    if (ready_q)
      entry[write_ptr[2:0]] <= in_data;
  end

  // pointers
  assign issue_step = issue_ptr + 4'd1;
  assign write_next = write_ptr + 4'(push);

  always_comb begin
    if (commit)
      commit_next = commit_index + 4'd1;
    else if (!in_flight)
      commit_next = issue_ptr;
    else
      commit_next = commit_ptr;
  end

  // A replay reads the FIFO again from its oldest uncommitted entry. With
  // nothing of this port in flight, an entry dropped in the replay cycle
  // has left and is not read again.
  assign replay_next = !in_flight && !commit ? issue_ptr + 4'(drop) : commit_next;
  assign issue_next = replay ? replay_next : retire ? issue_step : issue_ptr;
  assign used_next = write_next - commit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      issue_ptr <= 4'd0;
      commit_ptr <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      write_ptr <= write_next;
      issue_ptr <= issue_next;
      commit_ptr <= commit_next;
      ready_q <= init_done & (used_next < 4'd8);
    end
  end

  // The head is kept in its own register so that the merge starts from a
  // flop. Both candidates are read from early pointers and the retire picks
  // one. After a replay the head is reloaded, which costs one cycle.
  assign stay_from_port = ready_q && write_ptr[2:0] == issue_ptr[2:0];
  assign step_from_port = ready_q && write_ptr[2:0] == issue_step[2:0];
  assign stay_word = head_ready ? head_q : entry[issue_ptr[2:0]];
  assign step_word = entry[issue_step[2:0]];
  assign head_stay = stay_from_port ? in_data : stay_word;
  assign head_step = step_from_port ? in_data : step_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_ready <= 1'b1;
    else
      head_ready <= ~replay;
  end

  // The merge judges a head by flags taken here, one cycle ahead, against
  // this cycle's channel state. This keeps the channel lookup and the
  // sequence compare out of the loop through the retire. The flags come from
  // stored words only: the port arrives 450 ps into the cycle, too late for
  // the lookup, so a head loaded straight from the port waits one cycle for
  // its flags.
  always_comb begin
    stay_enabled = 1'b0;
    step_enabled = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      stay_enabled |= enable[c] & stay_word[63:58] == 6'(c);
      step_enabled |= enable[c] & step_word[63:58] == 6'(c);
    end
  end

  // One expected-sequence lookup serves both candidates. A waiting head
  // renews its behind flag from the state write of the last edge, the only
  // change of the channel state since its flag was taken. A head reloaded
  // after a replay, or loaded from the port, is looked up instead; it is
  // not valid in that cycle, so it does not retire and the step candidate
  // needs no flag.
  assign stay_lookup = ~head_ready | head_fresh;
  assign lookup_key = stay_lookup ? stay_word[63:26] : step_word[63:26];

  always_comb begin
    lookup_expected = 32'd0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      lookup_expected |= expected[c*32 +: 32] & {32{lookup_key[37:32] == 6'(c)}};
  end

  assign lookup_behind = signed'(lookup_key[31:0] - lookup_expected) < 0;
  assign renew_hit = wrote_valid & wrote_channel == head_q[63:58];
  assign renew_behind = renew_hit ? signed'(head_q[57:26] - wrote_expected) < 0 : head_behind;
  assign stay_behind = stay_lookup ? lookup_behind : renew_behind;
  assign step_behind = lookup_behind;

  // Both candidates keep their flags and the registered retire picks one.
  always_ff @(posedge clk) begin
    head_q <= retire ? head_step : head_stay;
    retired_q <= retire;
    stay_enabled_q <= stay_enabled;
    step_enabled_q <= step_enabled;
    stay_behind_q <= stay_behind;
    step_behind_q <= step_behind;
    stay_fresh_q <= stay_from_port;
    step_fresh_q <= step_from_port;
  end

  assign head_fresh = retired_q ? step_fresh_q : stay_fresh_q;
  assign head_valid = head_ready & ~head_fresh & issue_ptr != write_ptr;
  assign head_data = head_q;
  assign head_index = issue_ptr;
  assign tail_index = write_ptr;
  assign oldest_index = commit_ptr;
  assign head_enabled = retired_q ? step_enabled_q : stay_enabled_q;
  assign head_behind = retired_q ? step_behind_q : stay_behind_q;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (4'(write_ptr - commit_ptr) <= 4'd8);
      assert (4'(issue_ptr - commit_ptr) <= 4'(write_ptr - commit_ptr));
      assert (!retire || head_valid);
      assert (!head_valid || head_q == entry[issue_ptr[2:0]]);
    end
  end

endmodule
