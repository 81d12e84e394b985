module top_txpack #(
  parameter DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [2:0]   push_engine,
  input  wire [155:0] push_data,
  input  wire [1:0]   burst_size,
  input  wire         pcs_tx_ready,
  output reg  [127:0] pcs_tx_data,
  output reg  [1:0]   pcs_tx_ctl,
  output reg          fifo_pop
);

  localparam POINTER_BITS = $clog2(DEPTH);
  localparam COUNT_BITS = $clog2(DEPTH + 1);

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] KIND_OTHER = 2'd0;
  localparam [1:0] KIND_DATA = 2'd1;
  localparam [1:0] KIND_CLOSE = 2'd2;

  localparam [23:0] CRC_START = 24'hFFFFFF;
  localparam [63:0] WORD_IDLE = 64'h8000_0000_0000_0000;
  // sent field of an idle word that follows a control word: the inverted crc24 of the word alone
  localparam [23:0] IDLE_CRC = 24'hD63DBA;

  // request fifo
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [COUNT_BITS-1:0]   count;
  wire [158:0]            stored [0:DEPTH-1];
  wire [POINTER_BITS-1:0] next_pointer;
  wire [POINTER_BITS-1:0] write_pointer_next;
  wire [158:0]            head;
  wire [158:128]          head_next;

  // word sequencer
  reg  [1:0] phase;
  reg  [1:0] word_index;
  reg        first_request;
  reg        second_request;
  wire [63:0] slot0_word;
  wire [1:0]  slot0_kind;
  wire        slot0_pop;
  wire [1:0]  slot0_phase;
  wire [1:0]  slot0_word_index;
  wire        slot0_first_request;
  wire        slot0_second_request;
  wire [63:0] slot1_word;
  wire [1:0]  slot1_kind;
  wire        slot1_pop;
  wire [1:0]  slot1_phase;
  wire [1:0]  slot1_word_index;
  wire        slot1_first_request;
  wire        slot1_second_request;
  wire        queued_one;
  wire        queued_two;
  wire        queued_three;
  wire        pop;

  // word stage ahead of the output
  reg [63:0] stage_word0;
  reg [63:0] stage_word1;
  reg [1:0]  stage_kind0;
  reg [1:0]  stage_kind1;

  // crc stage
  reg  [23:0] crc_run;
  wire [23:0] crc_first;
  wire [23:0] crc_both;
  wire [23:0] crc_fresh;

  function automatic [POINTER_BITS-1:0] advance;
    input [POINTER_BITS-1:0] pointer;
    begin
      if (pointer == DEPTH[POINTER_BITS-1:0] - 1'b1) begin
        advance = {POINTER_BITS{1'b0}};
      end
      else begin
        advance = pointer + 1'b1;
      end
    end
  endfunction

  // entries load once per request, so each has its own clock gate
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg [158:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_pointer == e),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= {push_engine, push_data};
      end

      assign stored[e] = value;
    end
  endgenerate

  assign next_pointer = advance(read_pointer);
  assign write_pointer_next = advance(write_pointer);
  assign head = stored[read_pointer];
  assign head_next = stored[next_pointer][158:128];
  assign queued_one = count != 0;
  assign queued_two = count > 1;
  assign queued_three = count > 2;
  assign pop = slot0_pop | slot1_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
      fifo_pop <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pcs_tx_ready && pop) begin
        read_pointer <= next_pointer;
      end
      count <= count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pcs_tx_ready & pop};
      fifo_pop <= pcs_tx_ready & pop;
    end
  end

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && count == DEPTH[COUNT_BITS-1:0]));

  // two words a cycle, and only word 0 of the following request can share a cycle with a pop
  top_txslot u_slot0 (
    .phase               (phase),
    .word_index          (word_index),
    .first_request       (first_request),
    .second_request      (second_request),
    .queued_one          (queued_one),
    .queued_two          (queued_two),
    .burst_two           (burst_size == 2'd2),
    .head                (head),
    .word                (slot0_word),
    .kind                (slot0_kind),
    .pop                 (slot0_pop),
    .next_phase          (slot0_phase),
    .next_word_index     (slot0_word_index),
    .next_first_request  (slot0_first_request),
    .next_second_request (slot0_second_request)
  );

  top_txslot u_slot1 (
    .phase               (slot0_phase),
    .word_index          (slot0_word_index),
    .first_request       (slot0_first_request),
    .second_request      (slot0_second_request),
    .queued_one          (slot0_pop ? queued_two : queued_one),
    .queued_two          (slot0_pop ? queued_three : queued_two),
    .burst_two           (burst_size == 2'd2),
    .head                (slot0_pop ? {head_next[158:128], head[127:0]} : head),
    .word                (slot1_word),
    .kind                (slot1_kind),
    .pop                 (slot1_pop),
    .next_phase          (slot1_phase),
    .next_word_index     (slot1_word_index),
    .next_first_request  (slot1_first_request),
    .next_second_request (slot1_second_request)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      word_index <= 2'd0;
      first_request <= 1'b0;
      second_request <= 1'b0;
      stage_word0 <= WORD_IDLE;
      stage_word1 <= WORD_IDLE;
      stage_kind0 <= KIND_OTHER;
      stage_kind1 <= KIND_OTHER;
    end
    else if (pcs_tx_ready) begin
      phase <= slot1_phase;
      word_index <= slot1_word_index;
      first_request <= slot1_first_request;
      second_request <= slot1_second_request;
      stage_word0 <= slot0_word;
      stage_word1 <= slot1_word;
      stage_kind0 <= slot0_kind;
      stage_kind1 <= slot1_kind;
    end
  end

  // crc of the words since the last control word and of a control word, whose own crc field is still zero here
  crc24_update #(
    .WIDTH (64)
  ) u_crc_first (
    .crc_in  (crc_run),
    .data    (stage_word0),
    .crc_out (crc_first)
  );

  crc24_update #(
    .WIDTH (128)
  ) u_crc_both (
    .crc_in  (crc_run),
    .data    ({stage_word0, stage_word1}),
    .crc_out (crc_both)
  );

  crc24_update #(
    .WIDTH (64)
  ) u_crc_fresh (
    .crc_in  (CRC_START),
    .data    (stage_word1),
    .crc_out (crc_fresh)
  );

  // output register, held while the pcs is not ready
  always @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_data <= {WORD_IDLE[63:24], IDLE_CRC, WORD_IDLE[63:24], IDLE_CRC};
      pcs_tx_ctl <= 2'b11;
      crc_run <= CRC_START;
    end
    else if (pcs_tx_ready) begin
      pcs_tx_data[63:0] <= stage_kind0 != KIND_DATA ? {stage_word0[63:24], ~crc_first} : stage_word0;
      pcs_tx_data[127:64] <= stage_kind1 == KIND_DATA ? stage_word1
                             : {stage_word1[63:24], stage_kind0 == KIND_DATA ? ~crc_both : ~crc_fresh};
      pcs_tx_ctl <= {stage_kind1 != KIND_DATA, stage_kind0 != KIND_DATA};
      if (stage_kind1 != KIND_DATA) begin
        crc_run <= CRC_START;
      end
      else if (stage_kind0 == KIND_DATA) begin
        crc_run <= crc_both;
      end
      else begin
        crc_run <= crc_fresh;
      end
    end
  end

endmodule
