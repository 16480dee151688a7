// Scoreboard, request backlogs and response schedule of the hake_sf testbench
package hake_tb_check;

  import hake_pkg::*;
  import hake_ref_pkg::*;

  // Time and verdict
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  bit checking = 1'b0;
  bit finished = 1'b0;

  // Set while the block has no work left (traffic drained, no BIST, no sweep).
  // A way macro enabled then spends read power for nothing, and its model
  // fails the run (tb/macros/fakeram_256x64.sv).
  bit macros_idle = 1'b0;

  function automatic void fail(string message);
    if (finished) return;
    if (errors < 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  // Bench random numbers, seeded by +seed
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(bound));
  endfunction

  // Requests waiting to be sent, per channel (0 host, 1 device)
  typedef struct {
    logic [3:0] opcode;
    logic [CACHE_ID_BITS-1:0] cache_id;
    logic [LINE_BITS-1:0] line;
  } request_t;

  request_t host_backlog [$];
  request_t device_backlog [$];

  // Requests on their way, keyed by src and rtag
  typedef struct {
    logic [63:0] word;
    logic src;
    longint sent;
    longint order;
  } sent_t;

  sent_t outstanding [int];
  int free_tags_host [$];
  int free_tags_device [$];
  longint send_order [2] = '{0, 0};
  longint last_order [8];

  // Responses owed by the port logic, in the order they were named
  typedef struct {
    longint due;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [CACHE_ID_BITS-1:0] cache_id;
    bit kind;
    logic [LINE_BITS-1:0] line;
    bit stray;
  } response_t;

  response_t responses [$];
  int response_latency = 16;
  int line_pending [longint];
  longint line_released [longint];
  longint line_result [longint];
  int mid_pending [MATCH_ENTRIES];
  longint mid_released [MATCH_ENTRIES];
  int waiting_mids = 0;
  int waiting_peak = 0;

  // Snoops expected from victims
  typedef struct {
    logic [LINE_BITS-1:0] line;
    logic [DEVICES-1:0] holders;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic excl;
    longint made;
    bit stalled;
    bit late;
  } snoop_t;

  snoop_t expected_snoops [$];

  // Latest departure of a victim snoop while both east channels can send
  // (Hake-SF interface, Snoops)
  localparam int SNOOP_AFTER_RESULT = 6;
  localparam int SNOOP_AFTER_SNOOP = 3;
  longint last_snoop = -1;
  longint snoops_timed = 0;
  longint snoops_paced = 0;

  // Victim lines that later requests chase, and the match index of each line's last result
  bit keep_victims = 1'b0;
  logic [LINE_BITS-1:0] victim_lines [$];
  int line_mid [longint];

  // Result times, kept while a test follows the ECC counters
  bit record_results = 1'b0;
  realtime result_times [$];
  realtime error_times [$];

  // Results and responses kept while a directed case follows them
  typedef struct {
    logic src;
    logic [63:0] word;
    logic [39:0] data;
    longint seen;
  } logged_result_t;

  typedef struct {
    logic [15:0] word;
    longint sent;
  } logged_response_t;

  bit keep_log = 1'b0;
  logged_result_t result_log [$];
  logged_response_t response_log [$];

  // Counts
  longint results_seen = 0;
  longint results_by_src [2] = '{0, 0};
  longint snoops_seen = 0;
  longint victims_made = 0;
  longint responses_sent = 0;
  longint rsp_due_results = 0;
  longint ecc_results = 0;
  int last_latency = 0;
  int latency_peak = 0;
  int last_slice = 0;

  function automatic void init_tags();
    free_tags_host.delete();
    free_tags_device.delete();
    for (int tag = 0; tag < (1 << RTAG_BITS); tag++) begin
      free_tags_host.push_back(tag);
      free_tags_device.push_back(tag);
    end
  endfunction

  function automatic int key_of(logic src, logic [RTAG_BITS-1:0] rtag);
    return int'(src) * (1 << RTAG_BITS) + int'(rtag);
  endfunction

  function automatic void clear_waits();
    responses.delete();
    line_pending.delete();
    line_released.delete();
    expected_snoops.delete();
    last_snoop = -1;
    for (int mid = 0; mid < MATCH_ENTRIES; mid++) begin
      mid_pending[mid] = 0;
      mid_released[mid] = -1;
    end
    waiting_mids = 0;
  endfunction

  // Core reset: the block, its neighbours and the filter start again
  function automatic void core_reset();
    int key;
    // Tags of lost requests go to the back, so a stale result shows as unknown
    if (outstanding.first(key) != 0) begin
      do begin
        if (key >= (1 << RTAG_BITS)) free_tags_device.push_back(key - (1 << RTAG_BITS));
        else free_tags_host.push_back(key);
      end while (outstanding.next(key) != 0);
    end
    outstanding.delete();
    host_backlog.delete();
    device_backlog.delete();
    line_result.delete();
    line_mid.delete();
    victim_lines.delete();
    clear_waits();
    clear();
  endfunction

  function automatic bit drained();
    return outstanding.num() == 0 && responses.size() == 0 && expected_snoops.size() == 0 && host_backlog.size() == 0 && device_backlog.size() == 0;
  endfunction

  function automatic string op_name(logic [3:0] opcode);
    case (opcode)
      OP_RD_SHARED: return "RD_SHARED";
      OP_RD_OWN: return "RD_OWN";
      OP_EVICT_CLEAN: return "EVICT_CLEAN";
      OP_EVICT_DIRTY: return "EVICT_DIRTY";
      OP_LOOKUP: return "LOOKUP";
      OP_LOOKUP_INV: return "LOOKUP_INV";
      default: return $sformatf("reserved %0d", opcode);
    endcase
  endfunction

  function automatic string request_text(logic src, logic [63:0] word);
    return $sformatf("%s %s id %0d rtag %0d line %h (slice %0d set %0d)", src ? "dreq" : "hreq", op_name(word[63:60]), word[59:56], word[55:46], word[45:0], slice_of(word[45:0]), set_of(word[45:0]));
  endfunction

  function automatic string result_text(logic [39:0] data);
    return $sformatf("rtag %0d src %0d id %0d holders %h hit %0d inv %0d rsp_due %0d ecc_err %0d mid %0d", data[9:0], data[10], data[14:11], data[30:15], data[31], data[32], data[33], data[34], data[39:35]);
  endfunction

  // Next request of a channel, stamped with a free rtag
  function automatic bit next_request(logic src, output logic [63:0] word);
    request_t request;
    int rtag;
    sent_t entry;
    word = '0;
    if (src ? device_backlog.size() == 0 : host_backlog.size() == 0) return 1'b0;
    request = src ? device_backlog.pop_front() : host_backlog.pop_front();
    rtag = src ? free_tags_device.pop_front() : free_tags_host.pop_front();
    word = {request.opcode, request.cache_id, rtag[RTAG_BITS-1:0], request.line};
    send_order[src]++;
    entry.word = word;
    entry.src = src;
    entry.sent = cycle + 1;
    entry.order = send_order[src];
    outstanding[key_of(src, rtag[RTAG_BITS-1:0])] = entry;
    return 1'b1;
  endfunction

  function automatic void add_wait(logic [LINE_BITS-1:0] line, logic [MATCH_INDEX_BITS-1:0] mid, int count);
    if (!line_pending.exists(longint'(line))) line_pending[longint'(line)] = 0;
    line_pending[longint'(line)] += count;
    if (mid_pending[mid] == 0) waiting_mids++;
    mid_pending[mid] += count;
    if (waiting_mids > waiting_peak) waiting_peak = waiting_mids;
  endfunction

  function automatic void owe_responses(logic [DEVICES-1:0] holders, logic [MATCH_INDEX_BITS-1:0] mid, bit kind, logic [LINE_BITS-1:0] line, longint seen);
    response_t response;
    for (int device = 0; device < DEVICES; device++) begin
      if (holders[device]) begin
        response.due = seen + longint'(response_latency);
        response.mid = mid;
        response.cache_id = device[CACHE_ID_BITS-1:0];
        response.kind = kind;
        response.line = line;
        response.stray = 1'b0;
        responses.push_back(response);
      end
    end
  endfunction

  // One result taken by the port logic in cycle seen
  function automatic void check_result(logic [39:0] data, longint seen);
    int key;
    sent_t entry;
    outcome_t expected;
    logic [39:0] expected_data;
    logic [LINE_BITS-1:0] line;
    logic [MATCH_INDEX_BITS-1:0] mid;
    int stream;
    string request;

    key = key_of(data[10], data[9:0]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("result with no request outstanding: %s", result_text(data)));
      return;
    end
    entry = outstanding[key];
    outstanding.delete(key);
    if (entry.src) free_tags_device.push_back(int'(data[9:0]));
    else free_tags_host.push_back(int'(data[9:0]));
    line = entry.word[LINE_BITS-1:0];
    mid = data[39:35];
    request = request_text(entry.src, entry.word);
    results_seen++;
    results_by_src[entry.src]++;
    last_latency = int'(seen - entry.sent);
    if (last_latency > latency_peak) latency_peak = last_latency;

    // One queue and one slice: results in issue order
    stream = int'(entry.src) * SLICES + slice_of(line);
    if (entry.order <= last_order[stream]) fail($sformatf("result out of queue order within slice %0d: %s", slice_of(line), request));
    last_order[stream] = entry.order;

    // A blocked line is not granted before its responses were sent
    if (line_pending.exists(longint'(line)) && line_pending[longint'(line)] > 0) begin
      fail($sformatf("result while %0d snoop responses for its line are still unsent: %s", line_pending[longint'(line)], request));
    end else if (line_released.exists(longint'(line)) && line_released[longint'(line)] >= seen) begin
      fail($sformatf("result in the cycle of the last response for its line: %s", request));
    end
    line_result[longint'(line)] = seen;
    if (keep_log) result_log.push_back('{entry.src, entry.word, data, seen});

    expected = apply(entry.src, entry.word);
    last_slice = expected.slice;
    expected_data = {mid, expected.ecc_err, expected.rsp_due, expected.inv, expected.hit, expected.holders, expected.cache_id, expected.src, expected.rtag};
    if (data !== expected_data) begin
      fail($sformatf("result mismatch for %s: expected %s, got %s", request, result_text(expected_data), result_text(data)));
    end
    if (expected.rsp_due) rsp_due_results++;
    if (expected.ecc_err) ecc_results++;
    line_mid[longint'(line)] = int'(mid);
    if (record_results) begin
      result_times.push_back($realtime);
      if (expected.ecc_err) error_times.push_back($realtime);
    end

    // A match index that is waiting cannot be handed out again
    if (expected.rsp_due || expected.victim) begin
      if (mid_pending[mid] > 0 || mid_released[mid] >= seen) begin
        fail($sformatf("mid %0d given to %s while its earlier responses are due", mid, request));
      end
    end

    if (expected.rsp_due) begin
      add_wait(line, mid, $countones(expected.holders));
      owe_responses(expected.holders, mid, 1'b0, line, seen);
    end

    if (expected.victim) begin
      snoop_t snoop;
      snoop.line = expected.victim_line;
      snoop.holders = expected.victim_holders;
      snoop.mid = mid;
      snoop.excl = expected.victim_excl;
      snoop.made = seen;
      snoop.stalled = 1'b0;
      snoop.late = 1'b0;
      expected_snoops.push_back(snoop);
      victims_made++;
      add_wait(expected.victim_line, mid, $countones(expected.victim_holders));
      if (keep_victims && victim_lines.size() < 64) victim_lines.push_back(expected.victim_line);
    end
  endfunction

  // One snoop taken by the port logic in cycle seen
  function automatic void check_snoop(logic [67:0] data, longint seen);
    int found;
    snoop_t snoop;
    found = -1;
    snoops_seen++;
    for (int i = 0; i < expected_snoops.size(); i++) begin
      if (found < 0 && expected_snoops[i].line == data[45:0]) found = i;
    end
    if (found < 0) begin
      fail($sformatf("snoop for line %h (holders %h mid %0d excl %0d) with no victim expected, or ahead of the result that made it", data[45:0], data[61:46], data[66:62], data[67]));
      return;
    end
    snoop = expected_snoops[found];
    expected_snoops.delete(found);
    if (!snoop.stalled) begin
      snoops_timed++;
      if (last_snoop >= 0 && last_snoop + SNOOP_AFTER_SNOOP > snoop.made + SNOOP_AFTER_RESULT) snoops_paced++;
    end
    last_snoop = seen;
    if (snoop.made >= seen) begin
      fail($sformatf("snoop for line %h left in the cycle of the result that made its victim", snoop.line));
    end
    if (data[61:46] !== snoop.holders || data[66:62] !== snoop.mid || data[67] !== snoop.excl) begin
      fail($sformatf("snoop mismatch for line %h: expected holders %h mid %0d excl %0d, got holders %h mid %0d excl %0d", snoop.line, snoop.holders, snoop.mid, snoop.excl, data[61:46], data[66:62], data[67]));
    end
    owe_responses(snoop.holders, snoop.mid, 1'b1, snoop.line, seen);
  endfunction

  // Snoops still waiting at the end of cycle now. A cycle in which either east channel
  // cannot send excuses every snoop then waiting from the bound.
  function automatic void check_snoop_deadlines(longint now, bit east_free);
    longint deadline;
    foreach (expected_snoops[i]) begin
      if (!east_free) expected_snoops[i].stalled = 1'b1;
      deadline = expected_snoops[i].made + SNOOP_AFTER_RESULT;
      if (last_snoop >= 0 && last_snoop + SNOOP_AFTER_SNOOP > deadline) deadline = last_snoop + SNOOP_AFTER_SNOOP;
      snoop_in_time : assert (expected_snoops[i].stalled || expected_snoops[i].late || now < deadline)
        else begin
          expected_snoops[i].late = 1'b1;
          fail($sformatf("victim snoop for line %h (mid %0d) not sent by cycle %0d: its result left in cycle %0d, %s, and both east channels could send",
                         expected_snoops[i].line, expected_snoops[i].mid, deadline, expected_snoops[i].made,
                         last_snoop < 0 ? "no snoop before it" : $sformatf("the snoop before it in cycle %0d", last_snoop)));
        end
    end
  endfunction

  // Response due by cycle send, if any
  function automatic bit next_response(longint send, output logic [15:0] word);
    response_t response;
    word = '0;
    if (responses.size() == 0) return 1'b0;
    if (responses[0].due > send) return 1'b0;
    response = responses.pop_front();
    word = {6'd0, response.kind, response.cache_id, response.mid};
    responses_sent++;
    if (keep_log) response_log.push_back('{word, send});
    if (response.stray) return 1'b1;
    if (line_pending.exists(longint'(response.line))) line_pending[longint'(response.line)]--;
    line_released[longint'(response.line)] = send;
    mid_pending[response.mid]--;
    if (mid_pending[response.mid] == 0) waiting_mids--;
    mid_released[response.mid] = send;
    return 1'b1;
  endfunction

  // A response that no snoop or result asked for, sent ahead of those not yet due
  function automatic void send_stray_response(logic [MATCH_INDEX_BITS-1:0] mid, logic [CACHE_ID_BITS-1:0] cache_id, bit kind);
    response_t response;
    response.due = cycle;
    response.mid = mid;
    response.cache_id = cache_id;
    response.kind = kind;
    response.line = '0;
    response.stray = 1'b1;
    responses.push_front(response);
  endfunction

  function automatic void report_leftovers();
    int key;
    int shown;
    if (outstanding.num() != 0) begin
      fail($sformatf("%0d requests never got a result", outstanding.num()));
      shown = 0;
      if (outstanding.first(key) != 0) begin
        do begin
          if (shown < 4) $display("  no result for %s, sent in cycle %0d", request_text(outstanding[key].src, outstanding[key].word), outstanding[key].sent);
          shown++;
        end while (outstanding.next(key) != 0);
      end
    end
    if (expected_snoops.size() != 0) begin
      fail($sformatf("%0d victim snoops never left", expected_snoops.size()));
      foreach (expected_snoops[i]) begin
        if (i < 4) $display("  no snoop for victim line %h (slice %0d set %0d) holders %h mid %0d excl %0d, made by the result of cycle %0d",
                            expected_snoops[i].line, slice_of(expected_snoops[i].line), set_of(expected_snoops[i].line), expected_snoops[i].holders, expected_snoops[i].mid, expected_snoops[i].excl, expected_snoops[i].made);
      end
    end
    if (responses.size() != 0) fail($sformatf("%0d snoop responses still unsent", responses.size()));
  endfunction

  // Initial state
  function automatic void start();
    init_tags();
    clear_waits();
    clear();
    for (int stream = 0; stream < 8; stream++) last_order[stream] = 0;
  endfunction

endpackage
