package ila_ref_pkg;

  localparam int ENGINES = 8;
  localparam int CHANNELS = 16;
  localparam int COUNTERS = 5;

  localparam logic [23:0] CRC24_POLYNOMIAL = 24'h328B63;
  localparam logic [23:0] CRC24_START = 24'hFFFFFF;
  localparam logic [23:0] CRC24_FINAL_XOR = 24'hFFFFFF;
  localparam logic [23:0] CRC24_CHECK = 24'hB4F3E6;

  localparam logic [7:0] OPCODE_CONFIG = 8'hFF;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  localparam logic [3:0] STATUS_GOOD = 4'h0;
  localparam logic [3:0] STATUS_CONFIG_ERROR = 4'hE;
  localparam logic [3:0] STATUS_TIMEOUT = 4'hF;

  localparam logic [7:0] REG_LIMIT = 8'h00;
  localparam logic [7:0] REG_BURST_SIZE = 8'h10;
  localparam logic [7:0] REG_TIMEOUT = 8'h11;
  localparam logic [7:0] REG_DRAIN = 8'h12;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h20;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h21;
  localparam logic [7:0] REG_STALE_DROPS = 8'h22;
  localparam logic [7:0] REG_DUPLICATE_DROPS = 8'h23;
  localparam logic [7:0] REG_TIMEOUTS = 8'h24;
  localparam logic [7:0] REG_OUTSTANDING = 8'h30;

  // counter index is the address minus 8'h20
  localparam int CRC_ERRORS = 0;
  localparam int FRAMING_ERRORS = 1;
  localparam int STALE_DROPS = 2;
  localparam int DUPLICATE_DROPS = 3;
  localparam int TIMEOUTS = 4;

  typedef struct packed {
    logic [7:0]   opcode;
    logic [3:0]   channel;
    logic [51:0]  user_context;
    logic [127:0] key;
  } request_t;

  typedef struct packed {
    logic [3:0]   status;
    logic [51:0]  user_context;
    logic [127:0] result;
  } response_t;

  // what the coprocessor model does with a lookup once it sees it on the link
  typedef enum int {
    PLAN_NORMAL,
    PLAN_HOLD,
    PLAN_DROP,
    PLAN_LATE,
    PLAN_DUPLICATE,
    PLAN_CRC_FAIL,
    PLAN_ALONE,
    PLAN_RESEND,
    PLAN_RACE,
    PLAN_BLOCKED,
    PLAN_ANCHORED
  } plan_t;

  typedef enum int {
    KIND_ANSWER,
    KIND_DUPLICATE,
    KIND_STALE,
    KIND_UNKNOWN_ENGINE,
    KIND_OLD
  } kind_t;

  // crc

  // the low bits of data enter the register, most significant first
  function automatic logic [23:0] crc24_bits(logic [23:0] crc, logic [63:0] data, int bits);
    logic feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[23] ^ data[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC24_POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);
    return crc24_bits(crc, word, 64);
  endfunction

  // CRC24 field of a control word: the data words since the previous control word, then the control word with
  // its own field as zero
  function automatic logic [23:0] crc24_field(logic [63:0] words[$], logic [63:0] control);
    logic [23:0] crc;
    crc = CRC24_START;
    foreach (words[i]) begin
      crc = crc24_word(crc, words[i]);
    end
    crc = crc24_word(crc, {control[63:24], 24'h0});
    return crc ^ CRC24_FINAL_XOR;
  endfunction

  // catalogue check over an ASCII string, byte by byte
  function automatic logic [23:0] crc24_text(string text);
    logic [23:0] crc;
    crc = CRC24_START;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc24_bits(crc, 64'(text[i]), 8);
    end
    return crc ^ CRC24_FINAL_XOR;
  endfunction

  // link words

  function automatic logic [63:0] control_word(bit burst, bit start, bit close, logic [23:0] crc);
    return {1'b1, burst, start, close ? 4'b1000 : 4'b0000, 33'h0, crc};
  endfunction

  function automatic logic [63:0] idle_word();
    logic [63:0] words[$];
    logic [63:0] word = control_word(0, 0, 0, 24'h0);
    word[23:0] = crc24_field(words, word);
    return word;
  endfunction

  function automatic logic [63:0] request_word0(logic [7:0] opcode, logic [3:0] channel, logic [3:0] engine,
                                                logic [15:0] tag);
    return {opcode, channel, engine, tag, 32'h0};
  endfunction

  function automatic logic [63:0] response_word0(logic [3:0] status, logic [3:0] channel, logic [3:0] engine,
                                                 logic [15:0] tag);
    return {status, 4'h0, channel, engine, tag, 32'h0};
  endfunction

  function automatic logic [127:0] config_key(logic [7:0] command, logic [7:0] address, logic [31:0] data);
    return {command, address, 80'h0, data};
  endfunction

  class transaction;
    int           engine;
    logic [15:0]  tag;
    int unsigned  pointer;
    request_t     request;
    bit           is_config;
    plan_t        plan;
    int           plan_argument;
    longint       accept_cycle;
    bit           check_result;
    bit           may_time_out;

    // gate-level runs fill unset variables at random, so progress starts from explicit values
    bit           on_link = 0;
    longint       link_cycle = 0;
    bit           answered = 0;
    response_t    expected = '0;
    longint       word0_cycle = 0;
    bit           released = 0;
    longint       release_cycle = 0;
  endclass

  class response_item;
    int           engine;
    logic [15:0]  tag;
    logic [3:0]   channel;
    logic [3:0]   status;
    logic [127:0] result;
    longint       ready_cycle;
    kind_t        kind;
    transaction   owner;
    bit           alone;
    int           alignment;
    longint       after_alloc;
  endclass

  class ila_model;
    int unsigned alloc_pointer[ENGINES];
    transaction  pending[ENGINES][$];
    transaction  awaiting_link[ENGINES][$];

    int          limit[CHANNELS];
    int          burst_size;
    int          timeout;
    int          drain;
    int          counter[COUNTERS];
    int          outstanding[CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < ENGINES; e++) begin
        alloc_pointer[e] = 0;
        pending[e].delete();
        awaiting_link[e].delete();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        limit[c] = 1;
        outstanding[c] = 0;
      end
      burst_size = 2;
      timeout = 16'hFFFF;
      drain = 16'hFFFF;
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] = 0;
      end
    endfunction

    function void count(int index);
      if (counter[index] < 16'hFFFF) begin
        counter[index]++;
      end
    endfunction

    function int total_pending();
      int total = 0;
      for (int e = 0; e < ENGINES; e++) begin
        total += pending[e].size();
      end
      return total;
    endfunction

    // register file as seen by a configuration packet
    function void execute(logic [127:0] key, output logic [3:0] status, output logic [31:0] value,
                          output bit value_defined);
      logic [7:0]  command = key[127:120];
      logic [7:0]  address = key[119:112];
      logic [31:0] data = key[31:0];
      bit          known = 1;
      bit          writable = 1;
      bit          accepted = 1;
      int          current = 0;

      if (address < 8'h10) begin
        current = limit[address];
        accepted = data >= 1 && data <= 255;
      end
      else if (address == REG_BURST_SIZE) begin
        current = burst_size;
        accepted = data == 1 || data == 2;
      end
      else if (address == REG_TIMEOUT) begin
        current = timeout;
        accepted = data >= 1 && data <= 16'hFFFF;
      end
      else if (address == REG_DRAIN) begin
        current = drain;
        accepted = data <= 16'hFFFF;
      end
      else if (address >= REG_CRC_ERRORS && address <= REG_TIMEOUTS) begin
        current = counter[address - REG_CRC_ERRORS];
      end
      else if (address >= REG_OUTSTANDING && address < REG_OUTSTANDING + CHANNELS) begin
        current = outstanding[address - REG_OUTSTANDING];
        writable = 0;
      end
      else begin
        known = 0;
      end

      value_defined = 1;
      status = STATUS_GOOD;
      value = current;
      if (!known || (command != COMMAND_READ && command != COMMAND_WRITE)) begin
        status = STATUS_CONFIG_ERROR;
      end
      else if (command == COMMAND_WRITE && (!writable || !accepted)) begin
        status = STATUS_CONFIG_ERROR;
      end
      else if (command == COMMAND_WRITE) begin
        if (address < 8'h10) begin
          limit[address] = data;
        end
        else if (address == REG_BURST_SIZE) begin
          burst_size = data;
        end
        else if (address == REG_TIMEOUT) begin
          timeout = data;
        end
        else if (address == REG_DRAIN) begin
          drain = data;
        end
        else begin
          counter[address - REG_CRC_ERRORS] = 0;
        end
        value = (address >= REG_CRC_ERRORS) ? 0 : data;
      end
      if (status == STATUS_CONFIG_ERROR) begin
        value = 0;
      end
    endfunction

    // a request taken at a cluster port
    function transaction accept(int engine, request_t request, plan_t plan, int plan_argument, longint cycle);
      transaction t = new();
      logic [3:0]  status;
      logic [31:0] value;
      bit          value_defined;

      t.engine = engine;
      t.tag = alloc_pointer[engine][15:0];
      t.pointer = alloc_pointer[engine];
      alloc_pointer[engine]++;
      t.request = request;
      t.is_config = request.opcode == OPCODE_CONFIG;
      t.plan = plan;
      t.plan_argument = plan_argument;
      t.accept_cycle = cycle;
      t.may_time_out = plan == PLAN_DROP || plan == PLAN_LATE || plan == PLAN_CRC_FAIL || plan == PLAN_RACE;
      t.check_result = 1;

      if (t.is_config) begin
        if (engine == 0) begin
          execute(request.key, status, value, value_defined);
          t.expected = '{status: status, user_context: request.user_context, result: {96'h0, value}};
          t.check_result = value_defined;
        end
        else begin
          t.expected = '{status: STATUS_CONFIG_ERROR, user_context: request.user_context, result: 128'h0};
        end
        t.answered = 1;
      end
      else begin
        awaiting_link[engine].push_back(t);
      end
      pending[engine].push_back(t);
      return t;
    endfunction
  endclass

endpackage
