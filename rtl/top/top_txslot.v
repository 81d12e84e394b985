module top_txslot (
  input  wire [1:0]   phase,
  input  wire [1:0]   word_index,
  input  wire         first_request,
  input  wire         second_request,
  input  wire         queued_one,
  input  wire         queued_two,
  input  wire         burst_two,
  input  wire [158:0] head,
  output reg  [63:0]  word,
  output reg  [1:0]   kind,
  output reg          pop,
  output reg  [1:0]   next_phase,
  output reg  [1:0]   next_word_index,
  output reg          next_first_request,
  output reg          next_second_request
);

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] PHASE_DATA = 2'd1;
  localparam [1:0] PHASE_CLOSE = 2'd2;

  localparam [1:0] KIND_OTHER = 2'd0;
  localparam [1:0] KIND_DATA = 2'd1;
  localparam [1:0] KIND_CLOSE = 2'd2;

  localparam [63:0] WORD_IDLE = 64'h8000_0000_0000_0000;
  localparam [63:0] WORD_OPEN = 64'hE000_0000_0000_0000;
  localparam [63:0] WORD_CLOSE = 64'h9000_0000_0000_0000;
  localparam [63:0] WORD_CLOSE_OPEN = 64'hF000_0000_0000_0000;

  reg [63:0] data_word;
  reg        second;

  // head is {engine, opcode, channel, tag, key}
  always @(*) begin
    case (word_index)
      2'd0: data_word = {head[155:148], head[147:144], 1'b0, head[158:156], head[143:128], 32'd0};
      2'd1: data_word = head[127:64];
      default: data_word = head[63:0];
    endcase
  end

  always @(*) begin
    word = WORD_IDLE;
    kind = KIND_OTHER;
    pop = 1'b0;
    next_phase = phase;
    next_word_index = word_index;
    next_first_request = first_request;
    next_second_request = second_request;
    second = second_request;
    case (phase)
      PHASE_DATA: begin
        word = data_word;
        kind = KIND_DATA;

        // a burst takes a second request only if it is already queued when its data begins
        if (first_request && word_index == 2'd0) begin
          second = burst_two & queued_two;
          next_second_request = second;
          next_first_request = 1'b0;
        end

        if (word_index == 2'd2) begin
          pop = 1'b1;
          next_word_index = 2'd0;
          next_second_request = 1'b0;
          if (!second) begin
            next_phase = PHASE_CLOSE;
          end
        end
        else begin
          next_word_index = word_index + 2'd1;
        end
      end
      PHASE_CLOSE: begin
        kind = KIND_CLOSE;
        if (queued_one) begin
          word = WORD_CLOSE_OPEN;
          next_phase = PHASE_DATA;
          next_word_index = 2'd0;
          next_first_request = 1'b1;
        end
        else begin
          word = WORD_CLOSE;
          next_phase = PHASE_IDLE;
        end
      end
      default: begin
        if (queued_one) begin
          word = WORD_OPEN;
          next_phase = PHASE_DATA;
          next_word_index = 2'd0;
          next_first_request = 1'b1;
        end
      end
    endcase
  end

endmodule
