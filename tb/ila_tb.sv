import ila_ref_pkg::*;

class ila_bench;

  // port values, sampled and driven by the module at every rising edge

  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [191:0] req_data [ENGINES];
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_ready;
  logic [183:0] rsp_data [ENGINES];
  logic [127:0] pcs_tx_data;
  logic [1:0]   pcs_tx_ctl;
  logic         pcs_tx_ready;
  logic [127:0] pcs_rx_data;
  logic [1:0]   pcs_rx_ctl;
  logic         pcs_rx_valid;
  logic [511:0] pt_in_data;
  logic [511:0] pt_out_data;
  logic         reset_level;
  logic         reset_pin;
  bit           power_up;
  longint       cycle;
  real          period_ns;
  event         falling;

  // run settings

  string  test_name;
  int     seed;
  longint max_cycles;
  longint minimum_delivered;
  int     failures;

  bit [7:0]  auto_busy;
  bit [15:0] auto_channels [ENGINES];
  int        request_gap_percent;
  int        response_ready_percent [ENGINES];
  int        tx_ready_percent;
  bit        tx_stall;
  int        rx_gap_percent;
  int        rx_single_percent;
  int        latency_min;
  int        latency_max;
  int        reorder_window;
  bit        pt_half_toggle;

  ila_model model;

  function void fail(string message);
    failures++;
    if (failures <= 60) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // cluster side state

  typedef struct packed {
    request_t request;
    plan_t    plan;
    int       plan_argument;
  } send_item_t;

  send_item_t send_queue [ENGINES][$];
  bit         presenting [ENGINES];
  send_item_t presented [ENGINES];
  longint     accepted_at [int];
  bit [7:0]   first_access_due;
  bit [7:0]   hold_check;
  logic [183:0] held_data [ENGINES];
  bit [7:0]   response_taken;
  int         ready_low_run [ENGINES];

  longint accepted_count [ENGINES];
  longint delivered_count [ENGINES];
  longint link_count [ENGINES];
  longint link_total;
  longint delivered_total;
  longint answered_total;
  int     worst_latency;
  int     latency_samples;

  // longest stretch without a link request while accepted lookups wait to be sent
  bit     grant_watch;
  longint grant_wait;
  longint grant_wait_worst;
  longint grant_wait_end;
  longint watch_link_total;

  // activity of the workload's window
  bit     measuring;
  longint pt_toggles;
  int     pt_toggle_min;
  int     pt_toggle_max;
  longint presented_cycles [ENGINES];

  // reset and drain tracking

  // a rise not yet seen is far off but leaves room for the offsets added to it, which would wrap at the
  // largest longint and close every window that it ends
  longint reset_fall;
  longint reset_rise;
  longint drain_floor;

  // coprocessor model state

  bit          tx_open;
  logic [63:0] tx_burst [$];
  logic [63:0] tx_since_control [$];
  bit          tx_crc_good;
  bit          tx_ready_last;
  logic [127:0] tx_data_last;
  logic [1:0]  tx_ctl_last;
  int          link_engine_log [$];
  longint      link_cycle_log [$];

  response_item pool [$];
  response_item held [$];
  response_item crc_fail_list [$];
  response_item old_items [$];
  longint       drop_link_cycle [ENGINES];
  int           timeout_offset [ENGINES];
  int           offset_timeout [ENGINES];
  int           races_answered;
  int           races_timed_out;
  transaction   timeout_log [$];
  bit           config_may_time_out;
  int           config_timeouts;

  typedef enum int {
    FORM_GOOD,
    FORM_CRC_FAIL,
    FORM_STRAY_WORD,
    FORM_BAD_COUNT,
    FORM_NO_EOP
  } form_t;

  typedef enum int {
    CONTROL_RESET_IDLE,
    CONTROL_IDLE,
    CONTROL_OPEN,
    CONTROL_CLOSE
  } control_kind_t;

  // transmit control words whose CRC24 was judged, and those found wrong, by kind
  longint control_checked [4];
  longint control_wrong [4];

  form_t        special_form [$];
  response_item special_items [$][$];

  bit           rx_control [$];
  logic [63:0]  rx_word [$];
  transaction   rx_marker [$];
  bit           rx_open;
  bit           rx_open_corrupt;
  bit           rx_open_framing;
  logic [63:0]  rx_since_control [$];
  response_item rx_open_items [$];
  longint       rx_quiet_until;

  logic [511:0] pt_history [2];

  // windows around a reset, counted in cycles from the edge of rst_n

  // rst_n is low from time zero, so the power-up reset counts as a fall before the first edge. Flops start
  // at random in gate-level runs, and no output is judged before this reset has acted.
  function bit outputs_defined();
    return cycle >= 5;
  endfunction

  function bit in_reset_window();
    return cycle >= reset_fall + 5 && cycle <= reset_rise + 1;
  endfunction

  // only a reset in mid-run can cut a burst
  function bit tx_lenient();
    return cycle >= reset_fall + 1 && cycle <= reset_rise + 6 && reset_fall > 0;
  endfunction

  // request helpers

  function request_t lookup(int channel);
    request_t request;
    request.opcode = 8'($urandom_range(254));
    request.channel = 4'(channel);
    request.user_context = {$urandom, $urandom};
    request.key = {$urandom, $urandom, $urandom, $urandom};
    return request;
  endfunction

  function request_t config_request(logic [7:0] command, logic [7:0] address, logic [31:0] data,
                                              int channel = -1);
    request_t request;
    request.opcode = OPCODE_CONFIG;
    request.channel = channel < 0 ? 4'($urandom_range(15)) : 4'(channel);
    request.user_context = {$urandom, $urandom};
    request.key = config_key(command, address, data);
    request.key[111:32] = {$urandom, $urandom, $urandom};
    return request;
  endfunction

  function int random_channel(bit [15:0] allowed);
    int channel;
    do begin
      channel = $urandom_range(15);
    end while (!allowed[channel]);
    return channel;
  endfunction

  function void send(int cluster, request_t request, plan_t plan = PLAN_NORMAL, int argument = 0);
    send_item_t item;
    item.request = request;
    item.plan = plan;
    item.plan_argument = argument;
    send_queue[cluster].push_back(item);
  endfunction

  function void write_register(logic [7:0] address, logic [31:0] data, int marker = 0, int channel = -1);
    send(0, config_request(COMMAND_WRITE, address, data, channel), PLAN_NORMAL, marker);
  endfunction

  function void read_register(logic [7:0] address, int channel = -1);
    send(0, config_request(COMMAND_READ, address, 0, channel));
  endfunction

  // coprocessor answers

  function response_item make_item(transaction owner, kind_t kind, longint ready);
    response_item item = new();
    item.engine = owner.engine;
    item.tag = owner.tag;
    item.channel = owner.request.channel;
    item.status = 4'($urandom_range(13));
    item.result = {$urandom, $urandom, $urandom, $urandom};
    item.ready_cycle = ready;
    item.kind = kind;
    item.owner = kind == KIND_ANSWER || kind == KIND_DUPLICATE ? owner : null;
    item.alone = 0;
    item.alignment = 0;
    item.after_alloc = 0;
    return item;
  endfunction

  function response_item fake_item(int engine, logic [15:0] tag, kind_t kind);
    response_item item = new();
    item.engine = engine;
    item.tag = tag;
    item.channel = 4'($urandom_range(15));
    item.status = 4'($urandom_range(13));
    item.result = {$urandom, $urandom, $urandom, $urandom};
    item.ready_cycle = 0;
    item.kind = kind;
    item.owner = null;
    item.alone = 0;
    item.alignment = 0;
    item.after_alloc = 0;
    return item;
  endfunction

  function longint response_delay();
    return longint'($urandom_range(latency_max - latency_min)) + latency_min;
  endfunction

  function void coprocessor_take(transaction t);
    response_item item;
    case (t.plan)
      PLAN_NORMAL, PLAN_RESEND: begin
        pool.push_back(make_item(t, KIND_ANSWER, cycle + response_delay()));
      end
      PLAN_HOLD: begin
        held.push_back(make_item(t, KIND_ANSWER, 0));
      end
      PLAN_DROP: begin
        drop_link_cycle[t.engine] = cycle;
      end
      PLAN_RACE, PLAN_BLOCKED: begin
        pool.push_back(make_item(t, KIND_ANSWER, cycle + t.plan_argument));
      end
      PLAN_ANCHORED: begin
        pool.push_back(make_item(t, KIND_ANSWER, drop_link_cycle[t.engine] + t.plan_argument));
      end
      PLAN_DUPLICATE: begin
        item = make_item(t, KIND_ANSWER, cycle + response_delay());
        pool.push_back(item);
        pool.push_back(make_item(t, KIND_DUPLICATE, item.ready_cycle + t.plan_argument));
      end
      PLAN_CRC_FAIL: begin
        crc_fail_list.push_back(make_item(t, KIND_ANSWER, 0));
      end
      PLAN_ALONE: begin
        item = make_item(t, KIND_ANSWER, cycle + 40);
        item.alone = 1;
        item.alignment = t.plan_argument;
        pool.push_back(item);
      end
      default: begin
      end
    endcase
  endfunction

  // effect of a burst that the block will see closed
  function void settle(response_item items[$], bit corrupt, bit framing);
    transaction t;
    if (cycle < rx_quiet_until) begin
      return;
    end
    if (framing) begin
      model.count(FRAMING_ERRORS);
      return;
    end
    if (corrupt) begin
      model.count(CRC_ERRORS);
      return;
    end
    foreach (items[i]) begin
      case (items[i].kind)
        KIND_ANSWER: begin
          t = items[i].owner;
          // a racing answer that comes after its tag timed out is stale
          if (t.released && t.plan == PLAN_RACE) begin
            model.count(STALE_DROPS);
            continue;
          end
          if (t.answered || t.released) begin
            fail($sformatf("bench: answer for engine %0d tag %04h settled twice", t.engine, t.tag));
          end
          t.answered = 1;
          answered_total++;
          t.expected = '{status: items[i].status, user_context: t.request.user_context, result: items[i].result};
          model.outstanding[t.request.channel]--;
        end
        KIND_DUPLICATE: model.count(DUPLICATE_DROPS);
        KIND_STALE: model.count(STALE_DROPS);
        KIND_UNKNOWN_ENGINE: model.count(FRAMING_ERRORS);
        default: begin
        end
      endcase
    end
  endfunction

  // every control word carries the CRC24 of the data words since the previous one, and a corrupt one a wrong bit
  function void rx_push(bit control, logic [63:0] word, transaction marker = null, bit corrupt = 0);
    if (control) begin
      word[23:0] = crc24_field(rx_since_control, word) ^ (corrupt ? 24'h000100 : 24'h0);
      rx_since_control.delete();
    end
    else begin
      rx_since_control.push_back(word);
    end
    rx_control.push_back(control);
    rx_word.push_back(word);
    rx_marker.push_back(marker);
  endfunction

  // control word that closes the open burst, if any, and opens the next one when asked
  function void rx_close(bit open_next);
    if (rx_open) begin
      rx_push(1, control_word(open_next, open_next, 1, 24'h0), null, rx_open_corrupt);
      settle(rx_open_items, rx_open_corrupt, rx_open_framing);
    end
    else begin
      rx_push(1, control_word(open_next, open_next, 0, 24'h0));
    end
    rx_open = open_next;
    rx_open_corrupt = 0;
    rx_open_framing = 0;
    rx_open_items.delete();
  endfunction

  function void rx_emit(response_item items[$], bit corrupt);
    rx_close(1);
    rx_open_corrupt = corrupt;
    foreach (items[i]) begin
      rx_push(0, response_word0(items[i].status, items[i].channel, 4'(items[i].engine), items[i].tag),
              items[i].owner);
      rx_push(0, items[i].result[127:64]);
      rx_push(0, items[i].result[63:0]);
      rx_open_items.push_back(items[i]);
    end
  endfunction

  function void rx_emit_special();
    form_t        form = special_form.pop_front();
    response_item items[$] = special_items.pop_front();
    case (form)
      FORM_GOOD: begin
        rx_emit(items, 0);
      end
      FORM_CRC_FAIL: begin
        rx_emit(items, 1);
        rx_close(0);
      end
      FORM_STRAY_WORD: begin
        rx_close(0);
        rx_push(0, {$urandom, $urandom});
        if (cycle >= rx_quiet_until) begin
          model.count(FRAMING_ERRORS);
        end
      end
      FORM_BAD_COUNT: begin
        rx_emit(items, 0);
        rx_push(0, {$urandom, $urandom});
        rx_open_items.delete();
        rx_open_framing = 1;
        rx_close(0);
      end
      FORM_NO_EOP: begin
        rx_emit(items, 0);
        rx_push(1, control_word(0, 0, 0, 24'h0));
        rx_open = 0;
        rx_open_items.delete();
        if (cycle >= rx_quiet_until) begin
          model.count(FRAMING_ERRORS);
        end
      end
      default: begin
      end
    endcase
  endfunction

  function void rx_fill();
    int           eligible [$];
    int           first;
    int           second;
    response_item items[$];

    if (cycle < rx_quiet_until) begin
      rx_push(1, control_word(0, 0, 0, 24'h0));
      return;
    end
    if (special_form.size() > 0) begin
      rx_emit_special();
      return;
    end

    // pick among the oldest ready answers
    for (int i = 0; i < pool.size() && eligible.size() < reorder_window; i++) begin
      if (pool[i].ready_cycle <= cycle
          && (pool[i].kind != KIND_DUPLICATE || pool[i].owner.answered)
          && (pool[i].engine >= ENGINES || model.alloc_pointer[pool[i].engine] >= pool[i].after_alloc)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      rx_close(0);
      return;
    end

    first = eligible[$urandom_range(eligible.size() - 1)];
    if (pool[first].alone) begin
      if ((rx_word.size() + 1) % 2 != pool[first].alignment) begin
        rx_close(0);
      end
      items.push_back(pool[first]);
      pool.delete(first);
      rx_emit(items, 0);
      rx_close(0);
      return;
    end

    items.push_back(pool[first]);
    second = -1;
    if (eligible.size() > 1 && $urandom_range(99) >= rx_single_percent) begin
      do begin
        second = eligible[$urandom_range(eligible.size() - 1)];
      end while (second == first);
      if (pool[second].alone) begin
        second = -1;
      end
    end
    if (second >= 0) begin
      items.push_back(pool[second]);
      pool.delete(first > second ? first : second);
      pool.delete(first > second ? second : first);
    end
    else begin
      pool.delete(first);
    end
    rx_emit(items, 0);
  endfunction

  // scoreboard

  function void check_link_request(logic [63:0] words[$]);
    logic [7:0]  opcode = words[0][63:56];
    logic [3:0]  channel = words[0][55:52];
    logic [3:0]  engine = words[0][51:48];
    logic [15:0] tag = words[0][47:32];
    transaction  t;
    int          found;

    if (words[0][31:0] != 0) begin
      fail($sformatf("request word 0 %016h has nonzero bits 31:0", words[0]));
    end
    if (engine >= ENGINES) begin
      fail($sformatf("request with engine field %0d", engine));
      return;
    end
    if (opcode == OPCODE_CONFIG) begin
      fail($sformatf("configuration packet of engine %0d tag %04h sent on the link", engine, tag));
      return;
    end
    found = -1;
    foreach (model.awaiting_link[engine][i]) begin
      if (found < 0 && model.awaiting_link[engine][i].tag == tag) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("request of engine %0d tag %04h matches no accepted lookup (merged, repeated or lost)",
                     engine, tag));
      return;
    end
    if (found > 0) begin
      fail($sformatf("request of engine %0d tag %04h sent before older tag %04h", engine, tag,
                     model.awaiting_link[engine][0].tag));
    end
    t = model.awaiting_link[engine][found];
    model.awaiting_link[engine].delete(found);
    if (opcode != t.request.opcode || channel != t.request.channel || {words[1], words[2]} != t.request.key) begin
      fail($sformatf("request of engine %0d tag %04h: opcode %02h channel %0d key %032h, expected %02h %0d %032h",
                     engine, tag, opcode, channel, {words[1], words[2]}, t.request.opcode, t.request.channel,
                     t.request.key));
    end
    if (cycle < drain_floor) begin
      fail($sformatf("lookup of engine %0d tag %04h sent during the drain (drain ends at cycle %0d or later)",
                     engine, tag, drain_floor));
    end
    t.on_link = 1;
    t.link_cycle = cycle;
    model.outstanding[t.request.channel]++;
    if (model.outstanding[t.request.channel] > model.limit[t.request.channel]) begin
      fail($sformatf("channel %0d has %0d lookups outstanding, limit %0d", t.request.channel,
                     model.outstanding[t.request.channel], model.limit[t.request.channel]));
    end
    link_count[engine]++;
    link_total++;
    link_engine_log.push_back(engine);
    link_cycle_log.push_back(cycle);
    coprocessor_take(t);
  endfunction

  function string control_name(control_kind_t kind);
    case (kind)
      CONTROL_RESET_IDLE: return "idle control word in reset";
      CONTROL_IDLE: return "idle control word";
      CONTROL_OPEN: return "burst control word that closes nothing";
      default: return "closing control word";
    endcase
  endfunction

  // a control word cut from its burst by a reset is judged only when no data words came before it
  function bit check_control_crc(logic [63:0] word, control_kind_t kind, bit strict);
    logic [23:0] expected = crc24_field(tx_since_control, word);
    bit          judged = strict || tx_since_control.size() == 0;
    bit          good = word[23:0] == expected;

    if (judged) begin
      control_checked[kind]++;
      if (!good) begin
        control_wrong[kind]++;
        if (control_wrong[kind] <= 3) begin
          fail($sformatf("%s %016h after %0d data words carries CRC24 %06h, expected %06h", control_name(kind),
                         word, tx_since_control.size(), word[23:0], expected));
        end
      end
    end
    tx_since_control.delete();
    return good;
  endfunction

  function void close_tx_burst(logic [63:0] word);
    logic [63:0] request_words[$];
    // a strict failure is already counted, and its requests are still answered so that the receive side and the
    // scoreboard keep being judged; a burst cut by a reset is lost as the coprocessor would lose it
    if (!tx_crc_good && tx_lenient()) begin
      return;
    end
    if (tx_burst.size() != 3 && tx_burst.size() != 6) begin
      fail($sformatf("transmit burst with %0d data words", tx_burst.size()));
      return;
    end
    if (tx_burst.size() > 3 * model.burst_size) begin
      fail($sformatf("transmit burst of %0d requests with burst_size %0d", tx_burst.size() / 3, model.burst_size));
    end
    for (int r = 0; r < tx_burst.size(); r += 3) begin
      request_words = '{tx_burst[r], tx_burst[r + 1], tx_burst[r + 2]};
      check_link_request(request_words);
    end
  endfunction

  function void parse_tx_word(bit control, logic [63:0] word);
    bit strict = !tx_lenient();
    if (!control) begin
      tx_since_control.push_back(word);
      if (!tx_open) begin
        if (strict) begin
          fail($sformatf("transmit data word %016h outside a burst", word));
        end
      end
      else if (tx_burst.size() >= 6) begin
        fail("transmit burst longer than six data words");
      end
      else begin
        tx_burst.push_back(word);
      end
      return;
    end

    if (strict && (!word[63] || word[56:24] != 0)) begin
      fail($sformatf("malformed transmit control word %016h", word));
    end
    tx_crc_good = check_control_crc(word, word[60:57] == 4'b1000 ? CONTROL_CLOSE
                                          : (word[62] ? CONTROL_OPEN : CONTROL_IDLE), strict);
    if (tx_open) begin
      if (word[60:57] == 4'b1000) begin
        close_tx_burst(word);
      end
      else if (strict) begin
        fail($sformatf("transmit burst closed by %016h without EOP", word));
      end
    end
    else if (strict && word[60:57] != 4'b0000) begin
      fail($sformatf("control word %016h with EOP while no burst is open", word));
    end
    if (word[62]) begin
      if (strict && !word[61]) begin
        fail($sformatf("burst control word %016h without SOP", word));
      end
      tx_open = 1;
    end
    else begin
      if (strict && word[61]) begin
        fail($sformatf("idle control word %016h with SOP", word));
      end
      tx_open = 0;
    end
    tx_burst.delete();
  endfunction

  function void measure_latency(int cluster);
    transaction t = model.pending[cluster][0];
    int         latency;
    if (t.plan == PLAN_ALONE) begin
      latency = int'(cycle - 1 - t.word0_cycle);
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      $display("latency cluster %0d tag %04h: %0d cycles", cluster, t.tag, latency);
      // the bypass path of the specification: 8 cycles with word 0 in bits 63:0 of pcs_rx_data, 9 in bits 127:64
      if (latency != 8 + t.plan_argument) begin
        fail($sformatf("cluster %0d tag %04h idle latency %0d cycles with word 0 in the %s half, expected %0d",
                       cluster, t.tag, latency, t.plan_argument ? "upper" : "lower", 8 + t.plan_argument));
      end
    end
  endfunction

  function void deliver(int cluster, logic [183:0] data);
    response_t  seen = data;
    transaction t;
    string      name;

    if (model.pending[cluster].size() == 0) begin
      fail($sformatf("cluster %0d response %046h with no transaction outstanding", cluster, data));
      return;
    end
    t = model.pending[cluster].pop_front();
    t.released = 1;
    t.release_cycle = cycle;
    delivered_count[cluster]++;
    delivered_total++;
    name = $sformatf("cluster %0d tag %04h", cluster, t.tag);

    if (t.is_config && t.may_time_out && seen.status == STATUS_TIMEOUT) begin
      if (seen.user_context != t.request.user_context || seen.result != 0) begin
        fail($sformatf("%s configuration timeout with context %013h result %032h, expected %013h and zero", name,
                       seen.user_context, seen.result, t.request.user_context));
      end
      // the answer reaches the engine after the release and is dropped there
      model.count(TIMEOUTS);
      model.count(STALE_DROPS);
      config_timeouts++;
      return;
    end

    if (t.is_config) begin
      if (seen.status != t.expected.status || seen.user_context != t.expected.user_context
          || (t.check_result && seen.result != t.expected.result)) begin
        fail($sformatf("%s configuration answer status %h context %013h result %032h, expected %h %013h %032h (key %032h)",
                       name, seen.status, seen.user_context, seen.result, t.expected.status,
                       t.expected.user_context, t.expected.result, t.request.key));
      end
      return;
    end

    if (seen.status == STATUS_TIMEOUT) begin
      if (!t.may_time_out) begin
        fail($sformatf("%s released with timeout status, %s", name,
                       t.answered ? $sformatf("answered by the coprocessor at cycle %0d", t.link_cycle)
                                  : (t.on_link ? "response still on its way" : "never sent on the link")));
      end
      else if (!t.on_link) begin
        fail($sformatf("%s timed out before it was sent on the link", name));
      end
      else if (cycle - t.accept_cycle < model.timeout) begin
        fail($sformatf("%s timed out %0d cycles after it was accepted, timeout %0d", name, cycle - t.accept_cycle,
                       model.timeout));
      end
      if (seen.user_context != t.request.user_context || seen.result != 0) begin
        fail($sformatf("%s timeout with context %013h result %032h, expected %013h and zero", name,
                       seen.user_context, seen.result, t.request.user_context));
      end
      model.count(TIMEOUTS);
      timeout_log.push_back(t);
      races_timed_out += t.plan == PLAN_RACE;
      // a racing answer settled before the release lost to the timeout: stale, and its credit is the timeout's
      if (t.answered) begin
        model.count(STALE_DROPS);
      end
      else if (t.on_link) begin
        model.outstanding[t.request.channel]--;
      end
      if (t.plan == PLAN_LATE) begin
        response_item item = make_item(t, KIND_STALE, cycle + 20);
        item.after_alloc = t.plan_argument > 0 ? longint'(t.pointer) + 256 + t.plan_argument : 0;
        pool.push_back(item);
      end
      return;
    end

    if (!t.answered) begin
      fail($sformatf("%s released with status %h result %032h before the coprocessor answered it", name,
                     seen.status, seen.result));
      return;
    end
    if (seen != t.expected) begin
      fail($sformatf("%s response status %h context %013h result %032h, expected %h %013h %032h", name,
                     seen.status, seen.user_context, seen.result, t.expected.status, t.expected.user_context,
                     t.expected.result));
    end
    races_answered += t.plan == PLAN_RACE;
    if (t.plan == PLAN_RESEND) begin
      pool.push_back(fake_item(t.engine, t.tag, KIND_STALE));
      pool[$].ready_cycle = cycle + 10;
    end
  endfunction

  function void clear_bench_state();
    foreach (pool[i]) begin
      old_items.push_back(pool[i]);
    end
    foreach (held[i]) begin
      old_items.push_back(held[i]);
    end
    foreach (crc_fail_list[i]) begin
      old_items.push_back(crc_fail_list[i]);
    end
    foreach (old_items[i]) begin
      old_items[i].kind = KIND_OLD;
      old_items[i].owner = null;
      old_items[i].alone = 0;
    end
    pool.delete();
    held.delete();
    crc_fail_list.delete();
    special_form.delete();
    special_items.delete();
    model.reset();
    tx_open = 0;
    tx_burst.delete();
    rx_control.delete();
    rx_word.delete();
    rx_marker.delete();
    rx_open = 0;
    rx_since_control.delete();
    rx_open_items.delete();
    rx_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    drain_floor = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // every cycle

  function void clock_edge();
    logic [511:0] pt_next;
    int           toggled;
    logic [63:0]  word;
    logic [127:0] rx_data;
    logic [1:0]   rx_ctl;
    transaction   t;

    cycle = cycle + 1;

    // rst_n follows reset_level from this cycle on
    if (reset_level != reset_pin) begin
      reset_pin = reset_level;
      if (!reset_level) begin
        reset_fall = cycle;
        reset_rise = 64'h3FFF_FFFF_FFFF_FFFF;
      end
      else begin
        reset_rise = cycle;
        rx_quiet_until = cycle + 8;
        drain_floor = cycle + 16'hFFFF;
        for (int i = 0; i < ENGINES; i++) begin
          first_access_due[i] = presenting[i] && !power_up;
        end
      end
    end

    // pass-through bus, driven from time zero and not reset, so its two stages hold bench data from edge 3
    if (cycle >= 3 && pt_out_data !== pt_history[1]) begin
      fail($sformatf("pt_out_data differs from pt_in_data two cycles earlier in bits %0h",
                     pt_out_data ^ pt_history[1]));
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in_data;
    if (pt_half_toggle) begin
      pt_next = pt_in_data ^ {256{2'b01}};
    end
    else begin
      for (int i = 0; i < 16; i++) begin
        pt_next[32 * i +: 32] = $urandom;
      end
    end
    if (measuring) begin
      toggled = $countones(pt_next ^ pt_in_data);
      pt_toggles += toggled;
      pt_toggle_min = toggled < pt_toggle_min ? toggled : pt_toggle_min;
      pt_toggle_max = toggled > pt_toggle_max ? toggled : pt_toggle_max;
    end
    pt_in_data = pt_next;

    // cluster requests
    for (int i = 0; i < ENGINES; i++) begin
      if (in_reset_window() && req_ready[i]) begin
        fail($sformatf("clu%0d_req_ready high in reset", i));
      end
      ready_low_run[i] = req_ready[i] || !outputs_defined() ? 0 : ready_low_run[i] + 1;
      if (presenting[i] && req_ready[i] && outputs_defined()) begin
        t = model.accept(i, presented[i].request, presented[i].plan, presented[i].plan_argument, cycle);
        if (t.is_config && config_may_time_out) begin
          t.may_time_out = 1;
        end
        if (presented[i].plan_argument >= 1000) begin
          accepted_at[presented[i].plan_argument] = cycle;
        end
        // a write of drain moves the end of a drain still running, and changes nothing once it has ended
        if (i == 0 && t.is_config && t.request.key[127:112] == {COMMAND_WRITE, REG_DRAIN}
            && t.expected.status == STATUS_GOOD && cycle < drain_floor) begin
          drain_floor = reset_rise + t.request.key[15:0] > cycle ? reset_rise + t.request.key[15:0] : cycle;
        end
        accepted_count[i]++;
        presenting[i] = 0;
        first_access_due[i] = 0;
      end
      if (first_access_due[i] && cycle >= reset_rise + 5) begin
        fail($sformatf("cluster %0d request not accepted in the first cycle after reset", i));
        first_access_due[i] = 0;
      end
      if (!presenting[i]) begin
        if (send_queue[i].size() == 0 && auto_busy[i]) begin
          send(i, lookup(random_channel(auto_channels[i])));
        end
        if (send_queue[i].size() > 0 && $urandom_range(99) >= request_gap_percent) begin
          presented[i] = send_queue[i].pop_front();
          presenting[i] = 1;
        end
      end
      req_valid[i] = presenting[i];
      req_data[i] = presenting[i] ? presented[i].request : {$urandom, 160'h0};
      presented_cycles[i] += measuring && presenting[i];
    end

    // cluster responses
    for (int i = 0; i < ENGINES; i++) begin
      if (!outputs_defined()) begin
        hold_check[i] = 0;
        response_taken[i] = 0;
        rsp_ready[i] = $urandom_range(99) < response_ready_percent[i];
        continue;
      end
      if (hold_check[i] && (!rsp_valid[i] || rsp_data[i] != held_data[i])) begin
        fail($sformatf("clu%0d_rsp_valid or data changed while clu%0d_rsp_ready was low", i, i));
      end
      if (in_reset_window() && rsp_valid[i]) begin
        fail($sformatf("clu%0d_rsp_valid high in reset", i));
      end
      if (rsp_valid[i] && !hold_check[i] && !response_taken[i] && model.pending[i].size() > 0) begin
        measure_latency(i);
      end
      response_taken[i] = rsp_valid[i] && rsp_ready[i];
      if (response_taken[i]) begin
        deliver(i, rsp_data[i]);
      end
      hold_check[i] = rsp_valid[i] && !rsp_ready[i];
      held_data[i] = rsp_data[i];
      rsp_ready[i] = $urandom_range(99) < response_ready_percent[i];
    end

    // transmit link
    if (tx_ready_last == 0 && cycle > 8 && (pcs_tx_data != tx_data_last || pcs_tx_ctl != tx_ctl_last)) begin
      fail("pcs_tx_data or pcs_tx_ctl changed while pcs_tx_ready was low");
    end
    if (in_reset_window()) begin
      for (int k = 0; k < 2; k++) begin
        word = pcs_tx_data[64 * k +: 64];
        if (!pcs_tx_ctl[k] || !word[63] || word[62] || word[61]) begin
          fail($sformatf("transmit word %0d is %016h (control %0d) in reset, expected an idle control word",
                         k, word, pcs_tx_ctl[k]));
        end
        else begin
          void'(check_control_crc(word, CONTROL_RESET_IDLE, 0));
        end
      end
    end
    else if (pcs_tx_ready && outputs_defined()) begin
      for (int k = 0; k < 2; k++) begin
        parse_tx_word(pcs_tx_ctl[k], pcs_tx_data[64 * k +: 64]);
      end
    end
    if (grant_watch) begin
      if (link_total != watch_link_total || !lookups_unsent()) begin
        grant_wait = 0;
      end
      else begin
        grant_wait++;
        if (grant_wait > grant_wait_worst) begin
          grant_wait_worst = grant_wait;
          grant_wait_end = cycle;
        end
      end
      watch_link_total = link_total;
    end
    tx_ready_last = pcs_tx_ready;
    tx_data_last = pcs_tx_data;
    tx_ctl_last = pcs_tx_ctl;
    pcs_tx_ready = !tx_stall && $urandom_range(99) < tx_ready_percent;

    // receive link
    if (rx_gap_percent > 0 && $urandom_range(99) < rx_gap_percent) begin
      pcs_rx_valid = 1'b0;
      pcs_rx_data = {$urandom, $urandom, $urandom, $urandom};
      pcs_rx_ctl = 2'($urandom);
    end
    else begin
      while (rx_word.size() < 2) begin
        rx_fill();
      end
      for (int k = 0; k < 2; k++) begin
        rx_ctl[k] = rx_control.pop_front();
        rx_data[64 * k +: 64] = rx_word.pop_front();
        t = rx_marker.pop_front();
        if (t != null && t.plan == PLAN_ALONE) begin
          t.word0_cycle = cycle;
        end
      end
      pcs_rx_valid = 1'b1;
      pcs_rx_data = rx_data;
      pcs_rx_ctl = rx_ctl;
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      report_and_finish();
    end
  endfunction

  function bit lookups_unsent();
    for (int i = 0; i < ENGINES; i++) begin
      if (model.awaiting_link[i].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // sequencing helpers, run at the falling edge

  task step(int cycles = 1);
    repeat (cycles) @(falling);
  endtask

  function bit idle();
    for (int i = 0; i < ENGINES; i++) begin
      if (!auto_busy[i] && (send_queue[i].size() > 0 || presenting[i] || model.pending[i].size() > 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function bit all_sent();
    for (int i = 0; i < ENGINES; i++) begin
      if (!auto_busy[i] && (send_queue[i].size() > 0 || presenting[i] || model.awaiting_link[i].size() > 0)) begin
        return 0;
      end
    end
    foreach (pool[i]) begin
      if (pool[i].ready_cycle < cycle + 1000) begin
        return 0;
      end
    end
    return rx_word.size() < 4;
  endfunction

  task wait_idle(int limit, string what);
    int waited = 0;
    while (!idle()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles (%0d transactions pending)", what, limit,
                       model.total_pending()));
        report_and_finish();
      end
    end
  endtask

  task wait_sent(int limit, string what);
    int waited = 0;
    while (!all_sent()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: requests not all sent after %0d cycles", what, limit));
        report_and_finish();
      end
    end
    step(80);
  endtask

  task wait_cluster(int cluster, int limit, string what);
    int waited = 0;
    while (model.pending[cluster].size() > 0 || send_queue[cluster].size() > 0 || presenting[cluster]) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: cluster %0d traffic not finished after %0d cycles", what, cluster, limit));
        break;
      end
    end
  endtask

  function void release_held(int count);
    for (int i = 0; i < count && held.size() > 0; i++) begin
      response_item item = held.pop_front();
      item.ready_cycle = cycle;
      pool.push_back(item);
    end
  endfunction

  // the model forgets the outstanding transactions once the block is certainly in reset, and the coprocessor
  // keeps their answers to send later
  task reset_assert();
    reset_level = 0;
    step(5);
    clear_bench_state();
  endtask

  task reset_release();
    reset_level = 1;
    step(1);
  endtask

  task pulse_reset(int low_cycles);
    reset_assert();
    step(low_cycles - 5);
    reset_release();
  endtask

  // common start: reset, shorten the drain, set timeout and limits
  task start_run(int timeout, int limit, int drain = 40);
    power_up = 1;
    pulse_reset(10);
    power_up = 0;
    write_register(REG_DRAIN, drain);
    if (timeout > 0) begin
      write_register(REG_TIMEOUT, timeout);
    end
    if (limit > 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_register(REG_LIMIT + 8'(c), limit);
      end
    end
    wait_idle(2000, "configuration at start");
  endtask

  task check_counters(string what);
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(REG_CRC_ERRORS + 8'(k));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(REG_OUTSTANDING + 8'(c));
    end
    wait_idle(2000, what);
  endtask

  function void report_and_finish();
    for (int i = 0; i < ENGINES; i++) begin
      $display("cluster %0d: %0d accepted, %0d sent on the link, %0d delivered", i, accepted_count[i],
               link_count[i], delivered_count[i]);
    end
    for (int k = 0; k < 4; k++) begin
      $display("transmit CRC24 wrong in %0d of %0d: %s", control_wrong[k], control_checked[k],
               control_name(control_kind_t'(k)));
    end
    $display("counters: crc %0d framing %0d stale %0d duplicate %0d timeouts %0d", model.counter[CRC_ERRORS],
             model.counter[FRAMING_ERRORS], model.counter[STALE_DROPS], model.counter[DUPLICATE_DROPS],
             model.counter[TIMEOUTS]);
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures in %0d cycles", test_name, failures, cycle);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // sustained workload

  task run_workload();
    longint start_link;
    longint start_delivered;
    longint start_answered;
    longint start_accepted [ENGINES];
    longint start_engine_delivered [ENGINES];
    longint window;
    longint accepted;
    longint delivered;
    longint slowest;
    longint fastest;
    realtime start_time;

    max_cycles = 50000;
    minimum_delivered = 16000;
    latency_min = 20;
    latency_max = 80;
    reorder_window = 24;
    rx_single_percent = 0;
    start_run(4000, 255);

    pt_half_toggle = 1;
    auto_busy = 8'hFF;
    step(2000);

    // the window is a whole number of seven-cycle periods
    window = 7 * 4000;
    start_link = link_total;
    start_delivered = delivered_total;
    start_answered = answered_total;
    for (int i = 0; i < ENGINES; i++) begin
      start_accepted[i] = accepted_count[i];
      start_engine_delivered[i] = delivered_count[i];
      presented_cycles[i] = 0;
    end
    pt_toggles = 0;
    pt_toggle_min = 512;
    pt_toggle_max = 0;
    start_time = $realtime;
    measuring = 1;
    step(int'(window));
    measuring = 0;
    $display("coprocessor answered %0d in the window", answered_total - start_answered);
    $display("FIGURE req_per_kcycle %0d", (link_total - start_link) * 1000 / window);
    $display("FIGURE rsp_per_kcycle %0d", (delivered_total - start_delivered) * 1000 / window);

    // activity of the window, which is the peak that power is judged at
    $display("window from %0.1f ns to %0.1f ns, %0d cycles", start_time, $realtime, window);
    $display("FIGURE peak_from_ns %0d", longint'(start_time));
    $display("FIGURE peak_to_ns %0d", longint'($realtime));
    $display("pt_in_data toggles %0d to %0d bits per cycle, %0d in all", pt_toggle_min, pt_toggle_max, pt_toggles);
    $display("FIGURE pt_toggle_bits_per_cycle %0d", pt_toggles / window);
    if (pt_toggle_min != 256 || pt_toggle_max != 256) begin
      fail($sformatf("pt_in_data toggled %0d to %0d bits per cycle in the window, expected 256", pt_toggle_min,
                     pt_toggle_max));
    end
    slowest = window;
    fastest = 0;
    for (int i = 0; i < ENGINES; i++) begin
      accepted = accepted_count[i] - start_accepted[i];
      delivered = delivered_count[i] - start_engine_delivered[i];
      $display("cluster %0d: presenting in %0d of %0d cycles, %0d accepted and %0d delivered per 1,000 cycles", i,
               presented_cycles[i], window, accepted * 1000 / window, delivered * 1000 / window);
      slowest = delivered < slowest ? delivered : slowest;
      fastest = delivered > fastest ? delivered : fastest;
      if (presented_cycles[i] != window) begin
        fail($sformatf("cluster %0d presented a request in %0d of the window's %0d cycles", i, presented_cycles[i],
                       window));
      end
    end
    $display("FIGURE engine_min_rsp_per_kcycle %0d", slowest * 1000 / window);
    $display("FIGURE engine_max_rsp_per_kcycle %0d", fastest * 1000 / window);
    if (slowest * ENGINES * 10 < (delivered_total - start_delivered) * 9) begin
      fail($sformatf("an engine delivered %0d responses in the window, below 90%% of an even share of %0d", slowest,
                     delivered_total - start_delivered));
    end

    auto_busy = 0;
    wait_idle(6000, "workload");
    check_counters("workload counters");
  endtask

  // idle response latency

  task run_latency();
    max_cycles = 8000;
    minimum_delivered = 16;
    start_run(0, 0);

    for (int e = 0; e < ENGINES; e++) begin
      for (int alignment = 0; alignment < 2; alignment++) begin
        send(e, lookup($urandom_range(15)), PLAN_ALONE, alignment);
        wait_idle(400, "latency");
        step(30);
      end
    end

    $display("FIGURE idle_latency_cycles %0d", worst_latency);
    if (latency_samples != 2 * ENGINES) begin
      fail($sformatf("%0d latency samples, expected %0d", latency_samples, 2 * ENGINES));
    end
    if (worst_latency > 12) begin
      fail($sformatf("idle response latency %0d cycles, limit 12", worst_latency));
    end
  endtask

  // request-path slots and round robin

  task run_issue();
    bit [7:0] busy_sets [] = '{8'b0111_0000, 8'b0100_0011, 8'b0110_0000, 8'b0101_0000, 8'b0100_0001,
                               8'b0100_0010, 8'b0111_0011, 8'b0100_0110, 8'b1100_0000, 8'b0001_0001,
                               8'b0111_0001, 8'b0111_0010, 8'b0110_0011};
    bit [7:0] mask;
    int       share;
    int       gap;
    int       worst_gap;
    int       shares [ENGINES];
    int       backlog_cycles [ENGINES];

    max_cycles = 30000;
    minimum_delivered = 2500;
    start_run(0, 64);

    // arrivals in one cycle make consecutive grants meet in the request path
    for (int round = 0; round < 24; round++) begin
      mask = round < 8 ? 8'hFF : 8'($urandom) | 8'(1 << (round % 8));
      for (int i = 0; i < ENGINES; i++) begin
        if (mask[i]) begin
          repeat (1 + $urandom_range(2)) begin
            send(i, lookup($urandom_range(15)));
          end
        end
      end
      wait_idle(800, "simultaneous requests");
      step($urandom_range(7));
    end

    // engines 0 and 4 share column 0, so without the kept turn they would take every slot that engine 2 needs
    auto_busy = 8'b0001_0101;
    step(400);
    link_engine_log.delete();
    link_cycle_log.delete();
    backlog_cycles = '{0, 0, 0, 0, 0, 0, 0, 0};
    repeat (1500) begin
      step();
      for (int i = 0; i < ENGINES; i++) begin
        backlog_cycles[i] += presenting[i] && !req_ready[i];
      end
    end
    $display("cycles with a request waiting at clusters 0, 2 and 4: %0d, %0d, %0d of 1500", backlog_cycles[0],
             backlog_cycles[2], backlog_cycles[4]);
    repeat (3) begin
      tx_stall = 1;
      step(120);
      tx_stall = 0;
      step(300);
    end
    share = 0;
    gap = 0;
    worst_gap = 0;
    shares = '{0, 0, 0, 0, 0, 0, 0, 0};
    foreach (link_engine_log[k]) begin
      shares[link_engine_log[k]]++;
      if (link_engine_log[k] == 2) begin
        gap = 0;
      end
      else begin
        gap++;
        worst_gap = gap > worst_gap ? gap : worst_gap;
      end
    end
    share = shares[2];
    $display("requests of engines 0, 2 and 4: %0d, %0d, %0d; longest run without engine 2: %0d", shares[0],
             shares[2], shares[4], worst_gap);
    for (int k = 0; k < 16 && k < link_engine_log.size(); k++) begin
      $write("%0d@%0d ", link_engine_log[k], link_cycle_log[k]);
    end
    $display("");
    // round robin over three engines that stay eligible gives each a third
    foreach (shares[e]) begin
      if ((e == 0 || e == 2 || e == 4) && shares[e] * 10 < link_engine_log.size() * 3) begin
        fail($sformatf("engine %0d got %0d of %0d requests beside the other two of engines 0, 2 and 4", e,
                       shares[e], link_engine_log.size()));
      end
    end
    if (worst_gap > 4) begin
      fail($sformatf("engine 2 passed over by %0d requests in a row", worst_gap));
    end
    auto_busy = 0;
    wait_idle(3000, "starvation pattern");

    // any two or more busy clusters carry the block rate, whatever their columns
    foreach (busy_sets[k]) begin
      longint sent;
      string line;
      auto_busy = busy_sets[k];
      step(300);
      sent = link_total;
      link_engine_log.delete();
      link_cycle_log.delete();
      step(700);
      sent = link_total - sent;
      shares = '{0, 0, 0, 0, 0, 0, 0, 0};
      foreach (link_engine_log[n]) begin
        shares[link_engine_log[n]]++;
      end
      line = "";
      foreach (shares[e]) begin
        line = {line, $sformatf(" %0d", shares[e])};
      end
      $display("clusters %08b: %0d requests in 700 cycles, per engine%s", busy_sets[k], sent, line);
      // round robin over engines that stay eligible: the slot rule may skew the shares, but not by half
      foreach (shares[e]) begin
        foreach (shares[f]) begin
          if (busy_sets[k][e] && busy_sets[k][f] && shares[e] * 2 > shares[f] * 3) begin
            fail($sformatf("clusters %08b busy: engine %0d got %0d requests and engine %0d only %0d", busy_sets[k],
                           e, shares[e], f, shares[f]));
          end
        end
      end
      if (sent < 398) begin
        fail($sformatf("clusters %08b busy: %0d requests sent in 700 cycles, expected 400", busy_sets[k], sent));
      end
    end
    auto_busy = 0;
    wait_idle(3000, "busy sets");

    // every engine on one channel
    for (int i = 0; i < ENGINES; i++) begin
      auto_channels[i] = 16'h0001;
    end
    auto_busy = 8'hFF;
    step(1500);
    auto_busy = 0;
    wait_idle(3000, "one channel");
    check_counters("issue counters");
  endtask

  // transmit stalls, receive gaps and response backpressure

  task run_stall();
    max_cycles = 30000;
    minimum_delivered = 1500;
    latency_min = 20;
    latency_max = 200;
    reorder_window = 32;
    start_run(600, 32);

    request_gap_percent = 20;
    rx_gap_percent = 3;
    for (int i = 0; i < ENGINES; i++) begin
      response_ready_percent[i] = 50 + 6 * i;
    end
    auto_busy = 8'hFF;

    // stalls longer than the timeout, which must not count while pcs_tx_ready is low
    tx_ready_percent = 95;
    step(1500);
    tx_stall = 1;
    step(1500);
    tx_stall = 0;
    tx_ready_percent = 70;
    step(1200);
    tx_stall = 1;
    step(900);
    tx_stall = 0;
    tx_ready_percent = 99;
    step(800);

    auto_busy = 0;
    wait_idle(6000, "stall");
    tx_ready_percent = 100;
    for (int i = 0; i < ENGINES; i++) begin
      response_ready_percent[i] = 100;
    end
    rx_gap_percent = 0;
    check_counters("stall counters");
  endtask

  // configuration registers

  task run_config();
    max_cycles = 20000;
    minimum_delivered = 300;
    power_up = 1;
    pulse_reset(10);
    power_up = 0;

    // reset values
    read_register(REG_DRAIN);
    write_register(REG_DRAIN, 30);
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(REG_LIMIT + 8'(c));
    end
    read_register(REG_BURST_SIZE);
    read_register(REG_TIMEOUT);
    check_counters("reset values");

    // writes, read back and refusals
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(REG_LIMIT + 8'(c), 3 + 5 * c);
      read_register(REG_LIMIT + 8'(c));
    end
    write_register(REG_LIMIT + 4, 0);
    read_register(REG_LIMIT + 4);
    write_register(REG_BURST_SIZE, 3);
    write_register(REG_BURST_SIZE, 0);
    read_register(REG_BURST_SIZE);
    write_register(REG_TIMEOUT, 0);
    write_register(REG_TIMEOUT, 3000);
    read_register(REG_TIMEOUT);
    write_register(REG_DRAIN, 200);
    read_register(REG_DRAIN);
    read_register(8'h13);
    read_register(8'h1F);
    read_register(8'h25);
    read_register(8'h2F);
    read_register(8'h40);
    read_register(8'h7F);
    read_register(8'hFF);
    write_register(8'h13, 5);
    send(0, config_request(8'h00, REG_TIMEOUT, 5));
    send(0, config_request(8'h03, REG_TIMEOUT, 5));
    send(0, config_request(8'h81, REG_LIMIT, 5));
    read_register(REG_TIMEOUT);
    read_register(REG_LIMIT);
    write_register(REG_OUTSTANDING + 5, 7);
    read_register(REG_OUTSTANDING + 5);
    for (int k = 0; k < COUNTERS; k++) begin
      write_register(REG_CRC_ERRORS + 8'(k), $urandom);
    end
    wait_idle(2000, "register writes");

    // the reserved opcode on other clusters changes nothing
    for (int i = 1; i < ENGINES; i++) begin
      send(i, config_request(COMMAND_WRITE, REG_LIMIT + 2, 99));
      send(i, lookup(i));
      send(i, config_request(COMMAND_READ, REG_TIMEOUT, 0));
    end
    wait_idle(2000, "reserved opcode");
    read_register(REG_LIMIT + 2);
    read_register(REG_TIMEOUT);

    // answers keep tag order among lookups
    for (int k = 0; k < 24; k++) begin
      send(0, lookup(k % 16));
      if (k % 3 == 0) begin
        read_register(REG_LIMIT + 8'(k % 16));
      end
    end
    wait_idle(3000, "lookups and configuration on cluster 0");

    // one request per burst
    write_register(REG_BURST_SIZE, 1);
    wait_idle(500, "burst size");
    step(20);
    auto_busy = 8'hFE;
    step(800);
    auto_busy = 0;
    wait_idle(3000, "single-request bursts");
    write_register(REG_BURST_SIZE, 2);
    wait_idle(500, "burst size");

    // a counter counts, reads and clears
    send(3, lookup(5), PLAN_RESEND);
    wait_idle(1000, "resend");
    step(100);
    read_register(REG_STALE_DROPS);
    write_register(REG_STALE_DROPS, 0);
    read_register(REG_STALE_DROPS);
    check_counters("config counters");

    config_beside_bursts();
    config_timeouts_on_busy_bus();
    check_counters("config counters after timeouts");
  endtask

  // configuration on cluster 0 while engine 0's answers arrive back to back in bursts of two: configuration
  // answers share the reorder-buffer port with them, and releases must keep going in tag order
  task config_beside_bursts();
    int waited;
    int stalled;
    int worst_stall;
    longint delivered;

    rx_single_percent = 0;
    for (int k = 0; k < 40; k++) begin
      send(0, lookup(12 + k % 4), PLAN_HOLD);
    end
    waited = 0;
    while (held.size() < 40 && waited < 2000) begin
      step();
      waited++;
    end
    if (held.size() < 40) begin
      fail($sformatf("bench: only %0d of 40 lookups of cluster 0 sent", held.size()));
    end
    for (int k = 0; k < 30; k++) begin
      if (k % 3 == 2) begin
        write_register(REG_LIMIT + 8'(k % 12), 3 + 5 * (k % 12));
      end
      else begin
        read_register(REG_LIMIT + 8'(k % 16));
      end
    end
    step(6);
    release_held(40);

    // the oldest transaction, once answered, leaves within a bounded time
    waited = 0;
    stalled = 0;
    worst_stall = 0;
    delivered = delivered_count[0];
    while (model.pending[0].size() > 0 || send_queue[0].size() > 0 || presenting[0]) begin
      step();
      waited++;
      if (delivered_count[0] != delivered) begin
        stalled = 0;
        delivered = delivered_count[0];
      end
      else if (model.pending[0].size() > 0 && model.pending[0][0].answered) begin
        stalled++;
        worst_stall = stalled > worst_stall ? stalled : worst_stall;
      end
      if (waited > 1500) begin
        fail("configuration beside bursts: cluster 0 traffic not finished after 1500 cycles");
        break;
      end
    end
    $display("configuration beside bursts: done in %0d cycles, longest wait of an answered oldest tag %0d cycles",
             waited, worst_stall);
    if (worst_stall > 24) begin
      fail($sformatf("cluster 0 released nothing for %0d cycles with its oldest tag answered", worst_stall));
    end
    rx_single_percent = 10;
  endtask

  // short timeouts while answers to other engines keep the response bus busy, so that configuration answers
  // wait in top_cfg and some of their tags time out; the register read-back shows the writes took effect
  task config_timeouts_on_busy_bus();
    int waited;

    config_may_time_out = 1;
    config_timeouts = 0;
    for (int trial = 0; trial < 40; trial++) begin
      if (trial % 5 == 0) begin
        write_register(REG_TIMEOUT, 3 + trial / 5);
      end
      write_register(REG_LIMIT + 8'(trial % 16), 1 + $urandom_range(200));
      waited = 0;
      while (model.pending[0].size() > 0 || send_queue[0].size() > 0 || presenting[0]) begin
        while (special_form.size() < 4) begin
          special_form.push_back(FORM_GOOD);
          special_items.push_back('{fake_item(1 + $urandom_range(6), 16'($urandom), KIND_STALE),
                                    fake_item(1 + $urandom_range(6), 16'($urandom), KIND_STALE)});
        end
        step();
        waited++;
        if (waited > 500) begin
          fail("configuration packets with short timeouts not answered");
          break;
        end
      end
      step($urandom_range(3));
    end
    write_register(REG_TIMEOUT, 3000);
    wait_idle(500, "timeout restored");
    config_may_time_out = 0;
    step(40);
    $display("configuration packets timed out on the busy response bus: %0d", config_timeouts);
    if (config_timeouts == 0) begin
      fail("bench: no configuration packet timed out");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(REG_LIMIT + 8'(c));
    end
    read_register(REG_TIMEOUT);
    wait_idle(500, "read-back after configuration timeouts");
  endtask

  // configuration behind a starved lookup

  task run_starve();
    int releases;
    int waited;

    max_cycles = 20000;
    minimum_delivered = 200;
    start_run(0, 8);
    write_register(REG_LIMIT + 5, 1);
    wait_idle(500, "limit of channel 5");

    request_gap_percent = 60;
    for (int i = 1; i < ENGINES; i++) begin
      auto_channels[i] = 16'hFFDF;
    end
    auto_busy = 8'hFE;

    // fill cluster 0's queue with lookups on channel 5 while its one credit is held
    for (int k = 0; k < 24; k++) begin
      send(0, lookup(5), PLAN_HOLD);
    end
    waited = 0;
    while (ready_low_run[0] < 40 && waited < 600) begin
      step();
      waited++;
    end
    if (ready_low_run[0] < 40) begin
      fail("cluster 0 queue never filled behind channel 5");
    end
    if (model.outstanding[5] != 1) begin
      fail($sformatf("channel 5 has %0d lookups outstanding with limit 1", model.outstanding[5]));
    end

    // a refused write of zero, then the write that restores the channel
    write_register(REG_LIMIT + 5, 0, 1001, 5);
    write_register(REG_LIMIT + 5, 16, 1002, 5);
    releases = 0;
    while (!accepted_at.exists(1001) && releases < 40) begin
      release_held(1);
      step(40);
      releases++;
    end
    if (!accepted_at.exists(1001)) begin
      fail("configuration write never entered cluster 0 behind the starved lookups");
    end
    else begin
      waited = 0;
      while (!accepted_at.exists(1002) && waited < 60) begin
        step();
        waited++;
      end
      if (!accepted_at.exists(1002)) begin
        fail("second configuration write not accepted within 60 cycles of the first");
      end
      else begin
        waited = 0;
        while (model.outstanding[5] < 4 && waited < 100) begin
          step();
          waited++;
        end
        if (model.outstanding[5] < 4) begin
          fail($sformatf("limit write of 16 not executed ahead of the queued lookups: channel 5 has %0d outstanding",
                         model.outstanding[5]));
        end
        else begin
          $display("limit of channel 5 raised %0d cycles after the write was accepted", cycle - accepted_at[1002]);
        end
      end
    end

    auto_busy = 0;
    waited = 0;
    while (!all_sent() || held.size() > 0) begin
      release_held(held.size());
      step(20);
      waited += 20;
      if (waited > 4000) begin
        fail("held lookups on channel 5 never all sent");
        break;
      end
    end
    auto_busy = 0;
    wait_idle(5000, "starve");
    read_register(REG_LIMIT + 5);
    check_counters("starve counters");
    limit_below_count();
    check_counters("counters after the lowered limit");
  endtask

  // a limit written below the outstanding count stops the channel's grants until the count falls under it
  task limit_below_count();
    int waited;

    request_gap_percent = 0;
    write_register(REG_LIMIT + 11, 8);
    wait_idle(500, "limit of channel 11");
    for (int e = 1; e < 7; e++) begin
      send(e, lookup(11), PLAN_HOLD);
    end
    waited = 0;
    while (held.size() < 6 && waited < 500) begin
      step();
      waited++;
    end
    write_register(REG_LIMIT + 11, 3);
    read_register(REG_OUTSTANDING + 11);
    read_register(REG_LIMIT + 11);
    wait_cluster(0, 500, "limit of channel 11 lowered");

    repeat (3) send(7, lookup(11));
    repeat (2) send(0, lookup(11));
    step(300);
    if (model.awaiting_link[7].size() + model.awaiting_link[0].size() != 5) begin
      fail($sformatf("channel 11 granted with 6 lookups outstanding and limit 3: %0d of 5 lookups still queued",
                     model.awaiting_link[7].size() + model.awaiting_link[0].size()));
    end
    read_register(REG_OUTSTANDING + 11, 11);

    // each return below the limit lets one queued lookup go
    for (int k = 0; k < 6; k++) begin
      release_held(1);
      step(80);
      if (k < 3 && model.awaiting_link[7].size() + model.awaiting_link[0].size() != 5) begin
        fail($sformatf("channel 11 granted with %0d lookups outstanding and limit 3", 5 - k));
      end
    end
    wait_idle(2000, "lowered limit");
  endtask

  // dropped answers, framing and CRC errors, credit accounting

  task run_errors();
    response_item item;
    response_item items[$];
    int           waited;

    max_cycles = 25000;
    minimum_delivered = 300;
    latency_min = 20;
    latency_max = 100;
    start_run(800, 16);
    write_register(REG_LIMIT + 8, 1);
    wait_idle(500, "limit of channel 8");
    request_gap_percent = 70;
    auto_channels[7] = 16'h00F0;
    auto_busy = 8'h80;

    // duplicate while the tag is still outstanding behind a held older tag
    send(2, lookup(1), PLAN_HOLD);
    send(2, lookup(2), PLAN_DUPLICATE, 20);
    send(2, lookup(3));
    step(400);
    release_held(1);

    // stale: an answer after release, a tag not yet allocated, a wrong generation
    send(4, lookup(4), PLAN_RESEND);
    wait_idle(1500, "duplicate and resend");
    special_form.push_back(FORM_GOOD);
    special_items.push_back('{fake_item(5, 16'(model.alloc_pointer[5] + 10), KIND_STALE)});
    send(6, lookup(6), PLAN_HOLD);
    waited = 0;
    while (held.size() == 0 && waited < 500) begin
      step();
      waited++;
    end
    special_form.push_back(FORM_GOOD);
    special_items.push_back('{fake_item(6, held[0].tag ^ 16'h0300, KIND_STALE)});
    step(60);
    release_held(1);

    // unknown engine beside a good answer in one burst
    send(3, lookup(7), PLAN_HOLD);
    waited = 0;
    while (held.size() == 0 && waited < 500) begin
      step();
      waited++;
    end
    item = held.pop_front();
    special_form.push_back(FORM_GOOD);
    special_items.push_back('{fake_item(9, 16'h0001, KIND_UNKNOWN_ENGINE), item});
    wait_idle(1500, "stale and unknown engine");

    // failed CRC: both lookups time out and return their credits, so the next lookup on channel 8 goes out
    send(1, lookup(8), PLAN_CRC_FAIL);
    send(1, lookup(9), PLAN_CRC_FAIL);
    send(1, lookup(8));
    waited = 0;
    while (crc_fail_list.size() < 2 && waited < 500) begin
      step();
      waited++;
    end
    special_form.push_back(FORM_CRC_FAIL);
    special_items.push_back(crc_fail_list);
    crc_fail_list.delete();

    // framing errors, each carrying an answer that would be stale if it got through
    special_form.push_back(FORM_STRAY_WORD);
    special_items.push_back('{});
    special_form.push_back(FORM_BAD_COUNT);
    special_items.push_back('{fake_item(5, 16'h4000, KIND_STALE)});
    special_form.push_back(FORM_NO_EOP);
    special_items.push_back('{fake_item(5, 16'h4001, KIND_STALE)});
    wait_idle(4000, "CRC failure and timeouts");
    auto_busy = 0;
    wait_idle(2000, "background traffic");

    // outstanding counts with answers held; configuration answers carry the held channels and must return nothing
    repeat (3) send(1, lookup(7), PLAN_HOLD);
    repeat (2) send(3, lookup(9), PLAN_HOLD);
    send(6, lookup(7), PLAN_HOLD);
    send(5, lookup(9));
    wait_sent(3000, "held lookups");
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(REG_OUTSTANDING + 8'(c), c % 2 == 0 ? 7 : 9);
    end
    repeat (8) read_register(REG_TIMEOUT, 7);
    repeat (8) read_register(REG_TIMEOUT, 9);
    read_register(REG_OUTSTANDING + 7, 7);
    read_register(REG_OUTSTANDING + 9, 9);
    waited = 0;
    while ((model.pending[0].size() > 0 || send_queue[0].size() > 0 || presenting[0]) && waited < 2000) begin
      step();
      waited++;
    end
    release_held(held.size());
    wait_idle(2000, "held answers");
    step(50);
    check_counters("error counters");
  endtask

  // reset in mid-traffic with the coprocessor still answering

  task run_reset();
    int old_count;

    max_cycles = 20000;
    minimum_delivered = 800;
    latency_min = 100;
    latency_max = 300;
    reorder_window = 32;
    start_run(4000, 32);

    auto_busy = 8'hFE;
    step(700);

    reset_assert();
    read_register(REG_DRAIN);
    write_register(REG_DRAIN, 900);
    read_register(REG_DRAIN);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(REG_LIMIT + 8'(c), 32);
    end
    step(7);
    reset_release();
    if (first_access_due != 8'hFF) begin
      fail($sformatf("bench: clusters %08b not presenting at the end of reset", first_access_due));
    end

    // answers to tags of before the reset, some twice, all within the drain
    old_count = old_items.size();
    foreach (old_items[i]) begin
      old_items[i].ready_cycle = cycle + 10 + i / 2;
      pool.push_back(old_items[i]);
      if (i % 5 == 0) begin
        response_item copy = fake_item(old_items[i].engine, old_items[i].tag, KIND_OLD);
        copy.ready_cycle = cycle + 20 + i / 2;
        pool.push_back(copy);
      end
    end
    old_items.delete();
    $display("%0d answers to tags issued before the reset", old_count);
    if (old_count < 50) begin
      fail($sformatf("bench: only %0d transactions outstanding at the reset", old_count));
    end

    step(800);
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_OLD) begin
        fail("bench: answers of before the reset still unsent near the end of the drain");
        break;
      end
    end
    step(1200);
    auto_busy = 0;
    wait_idle(6000, "after reset");
    check_counters("reset counters");
  endtask

  // timeouts

  task run_timeout();
    max_cycles = 60000;
    minimum_delivered = 60;
    latency_min = 100;
    latency_max = 150;
    start_run(300, 8);
    write_register(REG_LIMIT + 3, 1);
    write_register(REG_LIMIT + 4, 4);
    wait_idle(500, "limits");

    // queued lookups wait far longer than the timeout and must not time out
    for (int i = 1; i < ENGINES; i += 2) begin
      repeat (5) send(i, lookup(3));
    end
    wait_idle(6000, "starved channel");

    // back-to-back grants on one channel from different engines
    for (int i = 0; i < ENGINES; i++) begin
      repeat (3) send(i, lookup(4));
    end
    wait_idle(3000, "shared channel");

    // issued lookups that get no answer, and one answer that comes after the timeout
    send(6, lookup(3), PLAN_DROP);
    send(6, lookup(3));
    send(6, lookup(3), PLAN_LATE);
    send(6, lookup(3));
    send(2, lookup(3));
    wait_idle(5000, "timeouts");
    step(100);
    check_counters("timeout counters");
    if (model.counter[TIMEOUTS] != 2 || model.counter[STALE_DROPS] != 1) begin
      fail("bench: timeout run did not produce two timeouts and one stale answer");
    end

    // the count of the oldest tag, in cycles
    latency_min = 20;
    latency_max = 30;
    for (int timeout = 20; timeout <= 52; timeout++) begin
      timeout_trial(timeout);
    end
    timeout_trial(300);
    timeout_trial(530);

    // an answer meeting the timeout of its own tag, then of the tag ahead of it
    for (int delta = -14; delta <= 2; delta++) begin
      race_trial(PLAN_RACE, 40, delta);
    end
    $display("answers racing their timeout: %0d delivered, %0d timed out", races_answered, races_timed_out);
    if (races_answered == 0 || races_timed_out == 0) begin
      fail("bench: the race sweep did not cross the timeout");
    end
    for (int delta = -14; delta <= 2; delta++) begin
      race_trial(PLAN_ANCHORED, 40, delta);
    end
    check_counters("race counters");

    // timeouts held back by clu_rsp_ready, then leaving together
    write_register(REG_TIMEOUT, 60);
    write_register(REG_LIMIT + 0, 8);
    write_register(REG_LIMIT + 15, 8);
    write_register(REG_LIMIT + 5, 16);
    wait_idle(500, "limits");
    blocked_timeouts(60, 0, 3, 0);
    blocked_timeouts(60, 15, 7, 1);
    blocked_timeouts(60, 0, 7, 2);
    blocked_timeouts(60, 15, 3, 3);
    check_counters("blocked timeout counters");
  endtask

  // one dropped lookup per engine, each alone on the link; its release follows its request by the timeout plus
  // a delay of the engine that must not depend on the timeout
  task timeout_trial(int timeout);
    int channel;
    int offset;
    write_register(REG_TIMEOUT, timeout);
    wait_idle(500, "timeout write");
    timeout_log.delete();
    for (int e = 0; e < ENGINES; e++) begin
      channel = timeout % 2 == 0 ? e : 15 - e;
      send(e, lookup(channel), PLAN_DROP);
      step(16);
    end
    wait_idle(timeout + 600, "timeout count");
    if (timeout_log.size() != ENGINES) begin
      fail($sformatf("%0d of %0d dropped lookups timed out with timeout %0d", timeout_log.size(), ENGINES, timeout));
    end
    foreach (timeout_log[k]) begin
      transaction t = timeout_log[k];
      offset = int'(t.release_cycle - t.link_cycle) - timeout;
      if (offset_timeout[t.engine] == 0) begin
        timeout_offset[t.engine] = offset;
        offset_timeout[t.engine] = timeout;
      end
      else if (offset != timeout_offset[t.engine]) begin
        fail($sformatf("engine %0d tag %04h released %0d cycles after its request with timeout %0d, but %0d + %0d with timeout %0d",
                       t.engine, t.tag, offset + timeout, timeout, offset_timeout[t.engine],
                       timeout_offset[t.engine], offset_timeout[t.engine]));
      end
    end
  endtask

  // the answer's word 0 comes delta cycles before or after the point where the timeout releases the tag
  task race_trial(plan_t plan, int timeout, int delta);
    write_register(REG_TIMEOUT, timeout);
    wait_idle(500, "timeout write");
    for (int e = 0; e < ENGINES; e++) begin
      if (plan == PLAN_RACE) begin
        send(e, lookup(e), PLAN_RACE, timeout + timeout_offset[e] + delta);
      end
      else begin
        send(e, lookup(e), PLAN_DROP);
        send(e, lookup(15 - e), PLAN_ANCHORED, timeout + timeout_offset[e] + delta);
      end
      step(16);
    end
    wait_idle(timeout * 3 + 600, "race of an answer and a timeout");
  endtask

  // with clu_rsp_ready low and two answers waiting, the third tag cannot leave, so its timeout waits, and an
  // answer that comes meanwhile is delivered; then every engine releases its timed-out tag in the same cycle,
  // with new requests arriving around it
  task blocked_timeouts(int timeout, int channel, int answered_engine, int lead);
    int waited;
    for (int e = 1; e < ENGINES; e++) begin
      response_ready_percent[e] = 0;
    end
    step(2);
    for (int e = 1; e < ENGINES; e++) begin
      send(e, lookup(5));
      send(e, lookup(5));
      if (e == answered_engine) begin
        send(e, lookup(channel), PLAN_BLOCKED, timeout + 150);
      end
      else begin
        send(e, lookup(channel), PLAN_DROP);
      end
    end
    waited = 0;
    while (!all_sent() && waited < 1000) begin
      step();
      waited++;
    end
    step(timeout + 300);
    for (int e = 1; e < ENGINES; e++) begin
      if (model.pending[e].size() != 3 || delivered_count[e] != accepted_count[e] - 3) begin
        fail($sformatf("cluster %0d: %0d transactions pending while clu%0d_rsp_ready is low, expected 3", e,
                       model.pending[e].size(), e));
      end
    end

    // the expired tags still hold their credits
    read_register(REG_OUTSTANDING + 8'(channel));
    read_register(REG_OUTSTANDING + 5);
    read_register(REG_TIMEOUTS);
    wait_cluster(0, 500, "register reads during blocked timeouts");
    for (int e = 1; e < ENGINES; e++) begin
      repeat (3) send(e, lookup(5));
    end
    step(lead);
    for (int e = 1; e < ENGINES; e++) begin
      response_ready_percent[e] = 100;
    end
    wait_idle(1000, "blocked timeouts");
    read_register(REG_OUTSTANDING + 8'(channel));
    wait_idle(500, "outstanding after blocked timeouts");
  endtask

  // one busy cluster (auto_busy) over 4,000 cycles after a warm-up: at least `floor` requests accepted and
  // responses delivered; the shortfall against the 2,000 of 500 per 1,000 is printed
  task one_busy_cluster(string what, int warm_up, int floor);
    longint accepted;
    longint delivered;
    longint answered;
    step(warm_up);
    accepted = accepted_count[3];
    delivered = delivered_count[3];
    answered = answered_total;
    step(4000);
    accepted = accepted_count[3] - accepted;
    delivered = delivered_count[3] - delivered;
    $display("one busy cluster, %s: coprocessor answered %0d, %0d accepted and %0d delivered in 4000 cycles (%0d and %0d short of 2000)",
             what, answered_total - answered, accepted, delivered, 2000 - accepted, 2000 - delivered);
    if (accepted < floor || delivered < floor) begin
      fail($sformatf("one busy cluster, %s: %0d accepted and %0d delivered in 4000 cycles, expected at least %0d each",
                     what, accepted, delivered, floor));
    end
  endtask

  // one busy cluster, and an answer more than one lap of the tag ring late

  task run_single();
    longint accepted;
    longint delivered;
    int     window_before;

    max_cycles = 26000;
    minimum_delivered = 1200;
    latency_min = 30;
    latency_max = 200;
    rx_single_percent = 0;
    window_before = reorder_window;
    start_run(300, 255);

    // each window is 4,000 cycles after 800 of warm-up, because over 1,000 the release lag at the window's ends
    // moves the count by about 10. In request order the Specification gives 500 per 1,000 (Throughput), and the
    // floor is 495 (1,980). Out of order it gives 418 per 1,000 for responses, and the floor is 410 (1,640) for
    // requests and responses alike, below the spread over seeds in runs/pass12.rst.
    auto_busy = 8'b0000_1000;
    latency_min = 100;
    latency_max = 100;
    reorder_window = 1;
    one_busy_cluster("responses in request order, 100 cycles late", 800, 1980);
    latency_min = 30;
    latency_max = 200;
    reorder_window = window_before;
    one_busy_cluster("responses out of order, 30 to 200 cycles late", 800, 1640);

    // two busy clusters carry the block rate
    // the pair windows allow 2% and were set for answers at most 120 cycles late
    latency_max = 120;
    auto_busy = 8'b0100_1000;
    step(600);
    accepted = link_total;
    delivered = delivered_total;
    step(3500);
    accepted = link_total - accepted;
    delivered = delivered_total - delivered;
    $display("two busy clusters: %0d sent and %0d delivered in 3500 cycles", accepted, delivered);
    if (accepted < 1990 || delivered < 1960) begin
      fail($sformatf("two busy clusters: %0d sent and %0d delivered in 3500 cycles, expected 2000", accepted,
                     delivered));
    end

    // every engine in a pair that carries the block rate
    for (int pair = 0; pair < 3; pair++) begin
      bit [7:0] mask = pair == 0 ? 8'b1000_0001 : (pair == 1 ? 8'b0001_0010 : 8'b0010_0100);
      auto_busy = mask;
      step(400);
      accepted = link_total;
      delivered = delivered_total;
      step(1400);
      accepted = link_total - accepted;
      delivered = delivered_total - delivered;
      $display("clusters %08b: %0d sent and %0d delivered in 1400 cycles", mask, accepted, delivered);
      if (accepted < 795 || delivered < 760) begin
        fail($sformatf("clusters %08b: %0d sent and %0d delivered in 1400 cycles, expected 800", mask, accepted,
                       delivered));
      end
    end
    auto_busy = 8'b0000_1000;

    send(3, lookup(2), PLAN_LATE, 40);
    step(1800);
    response_ready_percent[3] = 30;
    step(600);
    response_ready_percent[3] = 100;
    auto_busy = 0;
    wait_idle(4000, "single");
    step(100);
    check_counters("single counters");
    if (model.counter[STALE_DROPS] != 1) begin
      fail("bench: the late answer was not sent");
    end
  endtask

  // standard CRC24 on both link sides, the first part of the errors run

  task run_crc();
    max_cycles = 20000;
    minimum_delivered = 4 * ENGINES;
    start_run(2000, 8, 8);
    write_register(REG_BURST_SIZE, 2);
    wait_idle(500, "burst size");

    for (int i = 0; i < ENGINES; i++) begin
      repeat (4) send(i, lookup($urandom_range(15)));
    end
    wait_idle(10000, "lookups under the standard CRC24");
    step(20);
    check_counters("crc counters");

    for (int k = 0; k < 4; k++) begin
      if (control_checked[k] == 0) begin
        fail($sformatf("bench: no %s was seen", control_name(control_kind_t'(k))));
      end
    end
  endtask

  // writes of drain after the drain has ended

  task watch_link(int cycles, string after);
    longint sent = link_total;
    longint start = cycle;
    step(cycles);
    $display("%0d lookups sent in the %0d cycles from cycle %0d, after %s", link_total - sent, cycles, start, after);
  endtask

  function void judge_grant_wait(string when);
    $display("%s: longest wait with lookups unsent and none sent %0d cycles, ending at cycle %0d", when,
             grant_wait_worst, grant_wait_end);
    if (grant_wait_worst > 64) begin
      fail($sformatf("%s: no lookup sent for %0d cycles up to cycle %0d while lookups waited", when,
                     grant_wait_worst, grant_wait_end));
    end
  endfunction

  task run_redrain();
    max_cycles = 15000;
    minimum_delivered = 500;
    latency_min = 20;
    latency_max = 200;
    start_run(3000, 32, 50);
    write_register(REG_BURST_SIZE, 2);
    wait_idle(500, "burst size");
    if (cycle < drain_floor) begin
      fail("bench: the drain has not ended before the traffic");
    end

    grant_watch = 1;
    watch_link_total = link_total;
    auto_busy = 8'hFF;
    watch_link(300, "the traffic started");
    write_register(REG_DRAIN, 16'hFFFF);
    watch_link(400, "the write of drain = 16'hFFFF");
    write_register(REG_DRAIN, cycle - reset_rise + 2000);
    watch_link(300, $sformatf("the write of drain = %0d", cycle - reset_rise + 2000));
    judge_grant_wait("busy clusters");
    grant_wait_worst = 0;
    auto_busy = 0;
    wait_idle(8000, "traffic after the writes of drain");
    grant_watch = 0;
    judge_grant_wait("queues emptying");
    read_register(REG_DRAIN);
    check_counters("redrain counters");
  endtask

  // round-robin shares behind a full packer FIFO

  task run_fairness();
    bit [7:0] busy_sets [] = '{8'b0011_1011, 8'b0101_1000, 8'b1101_0101, 8'b0101_1110, 8'b0101_1111};
    int       shares [ENGINES];
    int       largest;
    int       smallest;
    string    line;

    max_cycles = 20000;
    minimum_delivered = 3000;
    latency_min = 20;
    latency_max = 200;
    start_run(4000, 255);

    foreach (busy_sets[k]) begin
      auto_busy = busy_sets[k];
      step(300);
      link_engine_log.delete();
      link_cycle_log.delete();
      step(1400);
      shares = '{0, 0, 0, 0, 0, 0, 0, 0};
      foreach (link_engine_log[n]) begin
        shares[link_engine_log[n]]++;
      end
      largest = 0;
      smallest = link_engine_log.size();
      line = "";
      foreach (shares[e]) begin
        if (busy_sets[k][e]) begin
          line = {line, $sformatf(" u_eng%0d %0d", e, shares[e])};
          largest = shares[e] > largest ? shares[e] : largest;
          smallest = shares[e] < smallest ? shares[e] : smallest;
        end
      end
      $display("clusters %08b: %0d grants in 1400 cycles:%s", busy_sets[k], link_engine_log.size(), line);
      line = "";
      for (int n = 0; n < 14 && n < link_engine_log.size(); n++) begin
        line = {line, $sformatf(" %0d@%0d", link_engine_log[n], link_cycle_log[n])};
      end
      $display("  first grants by engine and link cycle:%s", line);
      if (largest * 3 > smallest * 4) begin
        fail($sformatf("clusters %08b busy: largest share %0d against smallest %0d, beyond 4:3", busy_sets[k],
                       largest, smallest));
      end
      // behind a full packer FIFO the link takes a request in four of seven cycles, 800 in 1,400, and a grant
      // withheld while the turn holder's slot is free loses one of them
      if (link_engine_log.size() < 795) begin
        fail($sformatf("clusters %08b busy: %0d grants in 1400 cycles, expected 800 behind a full packer FIFO",
                       busy_sets[k], link_engine_log.size()));
      end
    end
    auto_busy = 0;
    wait_idle(3000, "fairness");
    check_counters("fairness counters");
  endtask

  // run selection

  task main();
    cycle = 0;
    failures = 0;
    reset_level = 0;
    reset_pin = 0;
    power_up = 0;
    reset_fall = 0;
    reset_rise = 64'h3FFF_FFFF_FFFF_FFFF;
    drain_floor = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_quiet_until = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = 60000;
    auto_busy = 0;
    request_gap_percent = 0;
    tx_ready_percent = 100;
    tx_stall = 0;
    rx_gap_percent = 0;
    rx_single_percent = 10;
    latency_min = 20;
    latency_max = 80;
    reorder_window = 24;
    pt_half_toggle = 0;
    worst_latency = 0;
    latency_samples = 0;
    link_total = 0;
    delivered_total = 0;
    answered_total = 0;
    tx_open = 0;
    tx_ready_last = 1;
    tx_data_last = 0;
    tx_ctl_last = 0;
    rx_open = 0;
    rx_open_corrupt = 0;
    rx_open_framing = 0;
    first_access_due = 0;
    config_may_time_out = 0;
    config_timeouts = 0;
    races_answered = 0;
    races_timed_out = 0;
    hold_check = 0;
    response_taken = 0;
    pt_history[0] = 0;
    pt_history[1] = 0;
    for (int i = 0; i < ENGINES; i++) begin
      auto_channels[i] = 16'hFFFF;
      response_ready_percent[i] = 100;
      presenting[i] = 0;
      accepted_count[i] = 0;
      delivered_count[i] = 0;
      link_count[i] = 0;
      ready_low_run[i] = 0;
      drop_link_cycle[i] = 0;
      timeout_offset[i] = 0;
      offset_timeout[i] = 0;
      held_data[i] = 0;
      req_data[i] = 0;
      rsp_data[i] = 0;
    end
    req_valid = 0;
    rsp_ready = 8'hFF;
    req_ready = 0;
    rsp_valid = 0;
    pcs_tx_ready = 1'b1;
    pcs_rx_valid = 1'b1;
    pcs_rx_ctl = 2'b11;
    pcs_rx_data = {idle_word(), idle_word()};
    pt_in_data = 0;
    tx_crc_good = 1;
    grant_watch = 0;
    grant_wait = 0;
    grant_wait_worst = 0;
    for (int k = 0; k < 4; k++) begin
      control_checked[k] = 0;
      control_wrong[k] = 0;
    end
    model = new();
    $display("run %s seed %0d period %f ns", test_name, seed, period_ns);

    // the bench's own CRC24 against the catalogue's check value
    if (crc24_text("123456789") != CRC24_CHECK) begin
      fail($sformatf("bench CRC24 over \"123456789\" is %06h, catalogue check value %06h", crc24_text("123456789"),
                     CRC24_CHECK));
    end

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "issue": run_issue();
      "stall": run_stall();
      "config": run_config();
      "starve": run_starve();
      "errors": begin
        run_crc();
        run_errors();
      end
      "reset": run_reset();
      "timeout": run_timeout();
      "single": run_single();
      "redrain": run_redrain();
      "fairness": run_fairness();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (!idle() || held.size() > 0 || crc_fail_list.size() > 0) begin
      fail($sformatf("%0d transactions and %0d held answers left at the end", model.total_pending(),
                     held.size() + crc_fail_list.size()));
    end
    if (delivered_total < minimum_delivered) begin
      fail($sformatf("%0d responses delivered, expected at least %0d", delivered_total, minimum_delivered));
    end
    report_and_finish();
  endtask

endclass

module ila_tb;

  // clock

  real    period_ns;
  ila_bench bench;
  logic   clk;
  logic   rst_n;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports

  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [191:0] req_data [ENGINES];
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_ready;
  logic [183:0] rsp_data [ENGINES];
  logic [127:0] pcs_tx_data;
  logic [1:0]   pcs_tx_ctl;
  logic         pcs_tx_ready;
  logic [127:0] pcs_rx_data;
  logic [1:0]   pcs_rx_ctl;
  logic         pcs_rx_valid;
  logic [511:0] pt_in_data;
  logic [511:0] pt_out_data;
  logic         scan_en;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  ila_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clu0_req_valid (req_valid[0]),
    .clu0_req_ready (req_ready[0]),
    .clu0_req_data  (req_data[0]),
    .clu0_rsp_valid (rsp_valid[0]),
    .clu0_rsp_ready (rsp_ready[0]),
    .clu0_rsp_data  (rsp_data[0]),
    .clu1_req_valid (req_valid[1]),
    .clu1_req_ready (req_ready[1]),
    .clu1_req_data  (req_data[1]),
    .clu1_rsp_valid (rsp_valid[1]),
    .clu1_rsp_ready (rsp_ready[1]),
    .clu1_rsp_data  (rsp_data[1]),
    .clu2_req_valid (req_valid[2]),
    .clu2_req_ready (req_ready[2]),
    .clu2_req_data  (req_data[2]),
    .clu2_rsp_valid (rsp_valid[2]),
    .clu2_rsp_ready (rsp_ready[2]),
    .clu2_rsp_data  (rsp_data[2]),
    .clu3_req_valid (req_valid[3]),
    .clu3_req_ready (req_ready[3]),
    .clu3_req_data  (req_data[3]),
    .clu3_rsp_valid (rsp_valid[3]),
    .clu3_rsp_ready (rsp_ready[3]),
    .clu3_rsp_data  (rsp_data[3]),
    .clu4_req_valid (req_valid[4]),
    .clu4_req_ready (req_ready[4]),
    .clu4_req_data  (req_data[4]),
    .clu4_rsp_valid (rsp_valid[4]),
    .clu4_rsp_ready (rsp_ready[4]),
    .clu4_rsp_data  (rsp_data[4]),
    .clu5_req_valid (req_valid[5]),
    .clu5_req_ready (req_ready[5]),
    .clu5_req_data  (req_data[5]),
    .clu5_rsp_valid (rsp_valid[5]),
    .clu5_rsp_ready (rsp_ready[5]),
    .clu5_rsp_data  (rsp_data[5]),
    .clu6_req_valid (req_valid[6]),
    .clu6_req_ready (req_ready[6]),
    .clu6_req_data  (req_data[6]),
    .clu6_rsp_valid (rsp_valid[6]),
    .clu6_rsp_ready (rsp_ready[6]),
    .clu6_rsp_data  (rsp_data[6]),
    .clu7_req_valid (req_valid[7]),
    .clu7_req_ready (req_ready[7]),
    .clu7_req_data  (req_data[7]),
    .clu7_rsp_valid (rsp_valid[7]),
    .clu7_rsp_ready (rsp_ready[7]),
    .clu7_rsp_data  (rsp_data[7]),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ctl   (pcs_tx_ctl),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_ctl   (pcs_rx_ctl),
    .pcs_rx_valid (pcs_rx_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_data  (pt_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always @(negedge clk) begin
    -> bench.falling;
  end

  always @(posedge clk) begin
    bench.req_ready = req_ready;
    bench.rsp_valid = rsp_valid;
    for (int i = 0; i < ENGINES; i++) begin
      bench.rsp_data[i] = rsp_data[i];
    end
    bench.pcs_tx_data = pcs_tx_data;
    bench.pcs_tx_ctl = pcs_tx_ctl;
    bench.pt_out_data = pt_out_data;
    bench.clock_edge();
    rst_n <= bench.reset_pin;
    req_valid <= bench.req_valid;
    for (int i = 0; i < ENGINES; i++) begin
      req_data[i] <= bench.req_data[i];
    end
    rsp_ready <= bench.rsp_ready;
    pcs_tx_ready <= bench.pcs_tx_ready;
    pcs_rx_valid <= bench.pcs_rx_valid;
    pcs_rx_data <= bench.pcs_rx_data;
    pcs_rx_ctl <= bench.pcs_rx_ctl;
    pt_in_data <= bench.pt_in_data;
  end

  initial begin
    rst_n = 1'b0;
    req_valid = 0;
    rsp_ready = 8'hFF;
    pcs_tx_ready = 1'b1;
    pcs_rx_valid = 1'b1;
    pcs_rx_ctl = 2'b11;
    pcs_rx_data = {2{idle_word()}};
    pt_in_data = 0;
    scan_en = 1'b0;
    scan_in = 0;
    for (int i = 0; i < ENGINES; i++) begin
      req_data[i] = 0;
    end
    bench = new();
    bench.period_ns = period_ns;
    bench.main();
  end

endmodule
