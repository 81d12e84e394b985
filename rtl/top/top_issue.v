module top_issue #(
  parameter FIFO_DEPTH = 8,
  parameter ANSWER_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         drain,
  input  wire [7:0]   lookup_valid,
  input  wire [31:0]  lookup_channel,
  input  wire [7:0]   cfg_valid,
  output reg  [7:0]   grant_lookup,
  output reg  [7:0]   grant_cfg,
  input  wire [127:0] limit,
  input  wire [7:0]   crd_rsp_valid,
  input  wire [31:0]  crd_rsp_channel,
  input  wire [7:0]   crd_tmo_valid,
  input  wire [31:0]  crd_tmo_channel,
  input  wire         fifo_pop,
  input  wire         answer_pop,
  output wire [143:0] outstanding
);

  localparam FIFO_BITS = $clog2(FIFO_DEPTH + 1);
  localparam ANSWER_BITS = $clog2(ANSWER_DEPTH + 1);

  integer c;
  integer i;
  integer j;
  integer p;
  integer q;
  integer r;
  integer n;

  // credit state
  reg [8:0]  count [0:15];
  reg [15:0] room;
  reg [15:0] room_after;
  reg [15:0] pending;
  reg [4:0]  returned [0:15];
  reg [7:0]  return_rsp_valid;
  reg [31:0] return_rsp_channel;
  reg [7:0]  return_tmo_valid;
  reg [31:0] return_tmo_channel;

  // grant state
  reg                   lookup_granted;
  reg                   cfg_granted;
  reg [7:0]             turn;
  reg [7:0]             skipped;
  reg [3:1]             slot_taken;
  reg [FIFO_BITS-1:0]   fifo_tokens;
  reg                   fifo_room;
  reg                   fifo_room_two;
  reg [ANSWER_BITS-1:0] answer_tokens;
  reg                   answer_room;
  reg                   answer_room_two;

  // decision
  reg [15:0] credit_ok;
  reg        fifo_ok;
  reg        answer_ok;
  reg [7:0]  previous;
  reg [7:0]  candidate;
  reg [7:0]  ready;
  reg [3:0]  slot_free;
  reg [7:0]  holder;
  reg [7:0]  holder_seen;
  reg [7:0]  holder_after;
  reg [7:0]  scanned;
  reg [7:0]  eligible_turn;
  reg [7:0]  eligible;
  reg [3:0]  blocked;
  reg [7:0]  winner_all;
  reg [7:0]  winner_from1;
  reg [7:0]  winner_from2;
  reg [7:0]  winner_from3;
  reg [7:0]  winner;
  reg        any_candidate;
  reg        holder_blocked;

  // first set bit of early, else first set bit of late
  function automatic [7:0] first_of;
    input [7:0]  early;
    input [7:0]  late;
    reg   [15:0] both;
    reg   [15:0] first;
    integer      k;
    begin
      both = {late, early};
      for (k = 0; k < 16; k = k + 1) begin
        first[k] = both[k] & !(|(both & ((16'd1 << k) - 16'd1)));
      end
      first_of = first[7:0] | first[15:8];
    end
  endfunction

  // eligibility
  always @(*) begin
    for (c = 0; c < 16; c = c + 1) begin
      credit_ok[c] = pending[c] ? room_after[c] : room[c];
    end
    fifo_ok = lookup_granted ? fifo_room_two : fifo_room;
    answer_ok = cfg_granted ? answer_room_two : answer_room;
    previous = grant_lookup | grant_cfg;
    slot_free = {!slot_taken[3], !slot_taken[2], !slot_taken[1], 1'b1};
    for (i = 0; i < 8; i = i + 1) begin
      if (cfg_valid[i]) begin
        candidate[i] = !previous[i] & answer_ok;
      end
      else begin
        candidate[i] = !previous[i] & lookup_valid[i] & credit_ok[lookup_channel[4*i +: 4]] & !drain & fifo_ok;
      end
      ready[i] = candidate[i] & slot_free[i % 4];
    end
  end

  // Round robin from the turn, wrapping round. An engine in skipped was granted out of turn while a holder waited,
  // so the scan passes over it once, at its own next turn, and it is not granted out of turn again before that.
  always @(*) begin
    eligible_turn = turn & ~skipped;
    eligible = ~skipped;
  end

  // turn holder and the slot it waits for
  always @(*) begin
    holder = first_of(candidate & eligible_turn, candidate & eligible);
    any_candidate = |candidate;
    blocked = (holder[3:0] | holder[7:4]) & ~slot_free;
    holder_blocked = |blocked;
  end

  // while the holder waits for its slot, no column west of it is granted, because only those can take its slots
  always @(*) begin
    winner_all = first_of(ready & eligible_turn, ready & eligible);
    winner_from1 = first_of(ready & eligible_turn & 8'b1110_1110, ready & eligible & 8'b1110_1110);
    winner_from2 = first_of(ready & eligible_turn & 8'b1100_1100, ready & eligible & 8'b1100_1100);
    winner_from3 = first_of(ready & eligible_turn & 8'b1000_1000, ready & eligible & 8'b1000_1000);
    case (blocked[3:1])
      3'b001: winner = winner_from1;
      3'b010: winner = winner_from2;
      3'b100: winner = winner_from3;
      default: winner = winner_all;
    endcase
  end

  // the holder keeps its turn until it is granted, and the scan consumes the skips from the turn up to the holder
  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      holder_seen[j] = |(holder & ((8'd2 << j) - 8'd1));
      holder_after[j] = |(holder & ((8'd1 << j) - 8'd1));
    end
    scanned = |(holder & turn) ? turn & ~holder_after : turn | ~holder_after;
  end

  // grant registers
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_lookup <= 8'd0;
      grant_cfg <= 8'd0;
      lookup_granted <= 1'b0;
      cfg_granted <= 1'b0;
      pending <= 16'd0;
      slot_taken <= 3'd0;
      turn <= 8'hFF;
      skipped <= 8'd0;
    end
    else begin
      grant_lookup <= winner & ~cfg_valid;
      grant_cfg <= winner & cfg_valid;
      lookup_granted <= |(winner & ~cfg_valid);
      cfg_granted <= |(winner & cfg_valid);
      for (p = 0; p < 16; p = p + 1) begin
        pending[p] <= 1'b0;
        for (q = 0; q < 8; q = q + 1) begin
          if (winner[q] && !cfg_valid[q] && lookup_channel[4*q +: 4] == p[3:0]) begin
            pending[p] <= 1'b1;
          end
        end
      end
      slot_taken[1] <= winner[0] | winner[4];
      slot_taken[2] <= slot_taken[1] | winner[1] | winner[5];
      slot_taken[3] <= slot_taken[2] | winner[2] | winner[6];
      // When every candidate is in skipped, nothing is granted for a cycle and the skips are cleared, because the
      // scan has passed over all of them. This keeps a third, unmasked pick off the grant path.
      if (any_candidate && holder_blocked) begin
        turn <= holder_seen;
        skipped <= skipped & ~scanned | winner;
      end
      else if (any_candidate && |holder) begin
        turn <= holder_after;
        skipped <= skipped & ~scanned;
      end
      else if (any_candidate) begin
        skipped <= 8'd0;
      end
    end
  end

  // credit returns
  always @(posedge clk) begin
    if (!rst_n) begin
      return_rsp_valid <= 8'd0;
      return_tmo_valid <= 8'd0;
    end
    else begin
      return_rsp_valid <= crd_rsp_valid;
      return_tmo_valid <= crd_tmo_valid;
    end
  end

  always @(posedge clk) begin
    return_rsp_channel <= crd_rsp_channel;
    return_tmo_channel <= crd_tmo_channel;
  end

  always @(posedge clk) begin
    for (r = 0; r < 16; r = r + 1) begin
      if (!rst_n) begin
        returned[r] <= 5'd0;
      end
      else begin
        returned[r] <= return_count(r[3:0]);
      end
    end
  end

  function automatic [4:0] return_count;
    input [3:0] channel;
    reg   [4:0] total;
    integer     k;
    begin
      total = 5'd0;
      for (k = 0; k < 8; k = k + 1) begin
        total = total + {4'd0, return_rsp_valid[k] && return_rsp_channel[4*k +: 4] == channel};
        total = total + {4'd0, return_tmo_valid[k] && return_tmo_channel[4*k +: 4] == channel};
      end
      return_count = total;
    end
  endfunction

  // outstanding counts, with the compare done one cycle ahead
  always @(posedge clk) begin
    for (n = 0; n < 16; n = n + 1) begin
      if (!rst_n) begin
        count[n] <= 9'd0;
        room[n] <= 1'b1;
        room_after[n] <= 1'b0;
      end
      else begin
        count[n] <= count_next(n[3:0]);
        room[n] <= count_next(n[3:0]) < {1'b0, limit[8*n +: 8]};
        room_after[n] <= count_next(n[3:0]) + 9'd1 < {1'b0, limit[8*n +: 8]};
      end
    end
  end

  // a return that finds the count at zero leaves it there, so a faulty coprocessor cannot wrap it
  function automatic [8:0] count_next;
    input [3:0] channel;
    reg   [8:0] raised;
    begin
      raised = count[channel] + {8'd0, pending[channel]};
      if ({4'd0, returned[channel]} > raised) begin
        count_next = 9'd0;
      end
      else begin
        count_next = raised - {4'd0, returned[channel]};
      end
    end
  endfunction

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_outstanding
      assign outstanding[9*g +: 9] = count[g];
    end
  endgenerate

  // request fifo and answer queue tokens
  wire [FIFO_BITS-1:0]   fifo_next = fifo_tokens - {{(FIFO_BITS-1){1'b0}}, lookup_granted} + {{(FIFO_BITS-1){1'b0}}, fifo_pop};
  wire [ANSWER_BITS-1:0] answer_next = answer_tokens - {{(ANSWER_BITS-1){1'b0}}, cfg_granted} + {{(ANSWER_BITS-1){1'b0}}, answer_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_tokens <= FIFO_DEPTH[FIFO_BITS-1:0];
      fifo_room <= 1'b1;
      fifo_room_two <= 1'b1;
      answer_tokens <= ANSWER_DEPTH[ANSWER_BITS-1:0];
      answer_room <= 1'b1;
      answer_room_two <= 1'b1;
    end
    else begin
      fifo_tokens <= fifo_next;
      fifo_room <= fifo_next != 0;
      fifo_room_two <= fifo_next > 1;
      answer_tokens <= answer_next;
      answer_room <= answer_next != 0;
      answer_room_two <= answer_next > 1;
    end
  end

endmodule
