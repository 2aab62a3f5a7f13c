module gau_gap_arbiter #(
  parameter int NUM_CHANNELS = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] ticks,
  input  logic [NUM_CHANNELS-1:0] head_hole,
  input  logic [NUM_CHANNELS*16-1:0] hole_start,
  input  logic [NUM_CHANNELS-1:0] hole_half,
  input  logic [NUM_CHANNELS-1:0] hole_wrap,
  input  logic restart_valid,
  input  logic [5:0] restart_channel,
  input  logic [NUM_CHANNELS*16-1:0] timeout,
  input  logic gap_clear,
  input  logic [5:0] gap_clear_channel,
  output logic [NUM_CHANNELS-1:0] gap_flag,
  output logic age_valid,
  output logic [5:0] age_channel,
  output logic age_half,
  output logic age_wrap
);

  logic [5:0] scan_channel;
  logic [NUM_CHANNELS-1:0] scan_select;
  logic scan_hole;
  logic [15:0] scan_start;
  logic [15:0] scan_timeout;
  logic scan_half;
  logic scan_wrap;

  logic [5:0] probe_channel;
  logic probe_hole;
  logic [15:0] probe_start;
  logic [15:0] probe_timeout;
  logic [15:0] probe_elapsed;
  logic probe_half;
  logic probe_wrap;
  logic probe_expired;
  logic probe_stale;

  logic raise;
  logic [5:0] raise_channel;

  // scan
  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_channel <= 6'd0;
    else if (scan_channel == 6'(NUM_CHANNELS - 1))
      scan_channel <= 6'd0;
    else
      scan_channel <= scan_channel + 6'd1;
  end

  always_comb begin
    scan_hole = 1'b0;
    scan_start = 16'd0;
    scan_timeout = 16'd0;
    scan_half = 1'b0;
    scan_wrap = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      scan_select[c] = scan_channel == 6'(c);
      scan_hole |= head_hole[c] & scan_select[c];
      scan_start |= hole_start[c*16 +: 16] & {16{scan_select[c]}};
      scan_timeout |= timeout[c*16 +: 16] & {16{scan_select[c]}};
      scan_half |= hole_half[c] & scan_select[c];
      scan_wrap |= hole_wrap[c] & scan_select[c];
    end
  end

  // probe
  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_hole <= 1'b0;
    else
      probe_hole <= scan_hole;
  end

  always_ff @(posedge clk) begin
    probe_channel <= scan_channel;
    probe_start <= scan_start;
    probe_timeout <= scan_timeout;
    probe_half <= scan_half;
    probe_wrap <= scan_wrap;
    probe_stale <= restart_valid & restart_channel == scan_channel;
  end

  // The age in ticks wraps at 2^16. Two sticky bits per hole, kept with the
  // channel state, say that the age has passed 2^15 and 2^16, so an old hole
  // stays expired. The scan visits each channel far more often than once per
  // 2^15 ticks, so each bit is set within its half period.
  assign probe_elapsed = ticks - probe_start;
  assign probe_expired = probe_wrap | probe_half & ~probe_elapsed[15] | probe_elapsed >= probe_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n)
      raise <= 1'b0;
    else
      raise <= probe_hole & probe_timeout != 16'd0 & probe_expired;
  end

  always_ff @(posedge clk) begin
    raise_channel <= probe_channel;
  end

  // The age update lands two edges after the scan read the start, so it is
  // dropped when the hole restarted in between.
  always_ff @(posedge clk) begin
    if (!rst_n)
      age_valid <= 1'b0;
    else
      age_valid <= probe_hole & ~probe_stale & ~(restart_valid & restart_channel == probe_channel);
  end

  always_ff @(posedge clk) begin
    age_half <= probe_elapsed[15];
    age_wrap <= probe_half & ~probe_elapsed[15];
  end

  assign age_channel = raise_channel;

  // A raise wins over a clear in the same cycle. The gap operation checks
  // the channel again in P1, so a raise from an older view costs a bubble.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n)
        gap_flag[c] <= 1'b0;
      else if (raise && raise_channel == 6'(c))
        gap_flag[c] <= 1'b1;
      else if (gap_clear && gap_clear_channel == 6'(c))
        gap_flag[c] <= 1'b0;
    end
  end

endmodule
