`timescale 1ns / 1ps

package tlb_bench_pkg;

  import tlb_ref_pkg::*;

  localparam int NUM_PORTS = 8;
  localparam int TRACKER_ENTRIES = 16;

  typedef struct {
    logic [43:0] va;
    logic [7:0]  asid;
    logic [1:0]  access;
    longint      not_before;
    longint      accepted;
    longint      completions_at_accept;
    int          tag;
  } lookup_t;

  typedef struct {
    logic [7:0]   id;
    logic [31:0]  vpn;
    logic [7:0]   asid;
    translation_t value;
    longint       requested;
    longint       due;
    bit           foreign;
    int           serial;
    longint       presented;
  } walk_t;

  typedef struct {
    logic [1:0]  kind;
    logic [43:0] va;
    logic [7:0]  asid;
    longint      not_before;
  } inval_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } reg_op_t;

  // time and checks
  longint now;
  bit trace;
  int errors;
  int checks;
  int fatal;
  tlb_ref_model model;

  // engine ports
  lookup_t to_send[NUM_PORTS][$];
  lookup_t in_flight[NUM_PORTS][$];
  int rsp_ready_percent[NUM_PORTS];
  bit presenting[NUM_PORTS];
  bit rsp_ready_toggle;
  longint lookup_timeout;
  longint last_accept[NUM_PORTS];
  int last_latency[NUM_PORTS];
  int last_tag[NUM_PORTS];
  longint responses_checked;
  longint responses_in_window;
  longint window_start;
  longint window_end;
  int next_tag;
  int latency_of[int];
  longint accepted_of[int];
  response_t response_of[int];
  longint completions_of[int];

  // walker
  walk_t walks[$];
  walk_t forged[$];
  walk_t walk_answer;
  bit walk_answering;
  int walk_latency_min;
  int walk_latency_max;
  int walk_spacing;
  bit walk_hold;
  int walk_req_ready_percent;
  logic [2:0] cluster;
  logic epoch;
  bit epoch_known;
  longint walk_ids_checked;
  int walks_outstanding_peak;
  int walk_serial;
  longint walk_rsp_taken_at;
  logic [31:0] walk_rsp_taken_vpn;
  longint walk_responses;
  longint foreign_responses;
  bit [TRACKER_ENTRIES-1:0] entries_seen;
  longint walk_completions;

  // cluster numbers that CLUSTER and its working copy for walk IDs can hold, one bit a value
  logic [7:0] cluster_register_allowed;
  logic [7:0] cluster_copy_allowed;

  // walk requests kept for the directed tests while walk_log_enable is set
  bit walk_log_enable;
  walk_t walk_log[$];

  // while walk_paused is set the walker shows only walk_release_count more responses
  bit walk_paused;
  int walk_release_count;

  // fills, walk requests, lookups and invalidations kept for the parity model while parity_log_enable is set
  bit parity_log_enable;
  tlb_parity_model parity;

  // unanswered walk IDs sent before the last joint reset, kept by the walk checker
  int walk_ids_before_joint_reset[256];

  // invalidation host
  inval_t inval_to_send[$];
  bit inval_presenting;
  int inval_open;
  longint inval_accepted_at;
  bit inval_completion_seen;
  longint inval_completed;
  longint last_inval_done;
  int inv_rsp_ready_percent;

  // register host
  reg_op_t reg_ops[$];
  bit reg_done;
  logic [31:0] reg_result;
  longint reg_transfers;
  longint reg_reads_checked;
  bit reg_busy;
  bit reg_hold_request;
  bit reg_acked;

  // bus
  longint bus_beats_checked;

  // shared-cache contents as the walk responses taken since rst_n leave them
  localparam int BANKS = 4;
  localparam int BANK_SETS = 256;
  localparam int BANK_WAYS = 4;

  typedef struct {
    bit          valid;
    logic [31:0] vpn;
    logic [7:0]  asid;
    bit          large_page;
  } bank_way_t;

  bank_way_t bank_ways [BANKS][BANK_SETS][BANK_WAYS];
  int bank_victim [BANKS];
  longint bank_evictions [BANKS];
  bit banks_known;
  string banks_unknown_cause;
  bit fill_enable;
  longint last_walk_response;
  longint enable_change_from;
  longint enable_change_to;

  // reset state seen by the agents
  bit fabric_in_reset;
  bit register_in_reset;

  // own counts, cleared where the block clears its counters
  longint count_lookups;
  longint count_reserved;
  longint count_walks;
  longint count_invalidations;
  longint count_dropped;
  bit counts_exact;
  longint fabric_quiet_from;

  // One random stream for each process that draws, so that no process takes another's numbers in whatever order
  // the simulator runs them within a time step. Each stream is seeded from the run's seed and its own index.
  localparam int STREAM_SEQUENCE = 0;
  localparam int STREAM_RELEASE = 1;
  localparam int STREAM_WALKER = 2;
  localparam int STREAM_INVALIDATION = 3;
  localparam int STREAM_BUS = 4;
  localparam int STREAM_PORT = 8;
  localparam int STREAMS = STREAM_PORT + NUM_PORTS;

  longint random_state [STREAMS];

  // splitmix64, so that neighbouring seeds and indices give unrelated streams
  function automatic longint mix64(longint value);
    value += 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_random(longint seed);
    for (int s = 0; s < STREAMS; s++) begin
      random_state[s] = mix64(mix64(seed) ^ longint'(s));
      if (random_state[s] == 0)
        random_state[s] = 1;
    end
  endfunction

  // xorshift64*, so runs repeat whatever the simulator seeds
  function automatic logic [31:0] random32(int stream);
    longint state;
    state = random_state[stream];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    random_state[stream] = state;
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // A word is drawn even for an empty range. The number of draws then does not depend on limits that another
  // process may change in the same time step.
  function automatic int random_range(int stream, int low, int high);
    logic [31:0] word;
    word = random32(stream);
    if (high <= low)
      return low;
    return low + int'(word % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30)
        $display("BENCH ERROR at cycle %0d: %s", now, message);
    end
  endfunction

  function automatic void stop(string message);
    errors++;
    fatal++;
    $display("BENCH ERROR at cycle %0d: %s", now, message);
  endfunction

  function automatic void clear_counts();
    count_lookups = 0;
    count_reserved = 0;
    count_walks = 0;
    count_invalidations = 0;
    count_dropped = 0;
  endfunction

  function automatic int lookups_pending();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      total += to_send[p].size() + in_flight[p].size() + int'(presenting[p]);
    return total;
  endfunction

  function automatic bit page_waiting(logic [31:0] vpn, logic [7:0] asid);
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (in_flight[p][i])
        if (in_flight[p][i].va[43:12] == vpn && in_flight[p][i].asid == asid)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int walks_open(bit current_epoch_only);
    int total;
    total = (walk_answering && (!current_epoch_only || !walk_answer.foreign)) ? 1 : 0;
    foreach (walks[i])
      if (!current_epoch_only || !walks[i].foreign)
        total++;
    return total;
  endfunction

  function automatic bit responded(int tag);
    return latency_of.exists(tag);
  endfunction

  // bank record

  function automatic void banks_reset();
    foreach (bank_ways[b, s, w])
      bank_ways[b][s][w].valid = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_victim[b] = 0;
      bank_evictions[b] = 0;
    end
    banks_known = 1'b1;
    banks_unknown_cause = "";
  endfunction

  function automatic void banks_forget(string cause);
    if (banks_known && trace)
      $display("%0d bank contents no longer followed: %s", now, cause);
    if (banks_known)
      banks_unknown_cause = cause;
    banks_known = 1'b0;
  endfunction

  function automatic bit bank_holds(logic [31:0] vpn, logic [7:0] asid);
    bank_way_t entry;
    for (int w = 0; w < BANK_WAYS; w++) begin
      entry = bank_ways[vpn[1:0]][vpn[9:2]][w];
      if (entry.valid && entry.vpn == vpn && entry.asid == asid)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a written response takes the way holding its page, else the first invalid way, else the bank's victim,
  // and only the last moves the victim pointer
  function automatic void bank_walk_response(logic [31:0] vpn, logic [7:0] asid, translation_t value);
    int bank;
    int set;
    int way;
    last_walk_response = now;
    if (now >= enable_change_from && now <= enable_change_to)
      banks_forget("walk response taken while the shared-cache enable changed");
    if (value.fault || !fill_enable)
      return;
    bank = int'(vpn[1:0]);
    set = int'(vpn[9:2]);
    way = -1;
    for (int w = BANK_WAYS - 1; w >= 0; w--)
      if (bank_ways[bank][set][w].valid && bank_ways[bank][set][w].vpn == vpn && bank_ways[bank][set][w].asid == asid)
        way = w;
    if (way < 0)
      for (int w = BANK_WAYS - 1; w >= 0; w--)
        if (!bank_ways[bank][set][w].valid)
          way = w;
    if (way < 0) begin
      way = bank_victim[bank];
      bank_evictions[bank]++;
      bank_victim[bank] = (way + 1) % BANK_WAYS;
    end
    bank_ways[bank][set][way].valid = 1'b1;
    bank_ways[bank][set][way].vpn = vpn;
    bank_ways[bank][set][way].asid = asid;
    bank_ways[bank][set][way].large_page = value.size;
  endfunction

  // an invalidation with a walk or a fill in flight can replay it, which the pins do not show
  function automatic void bank_invalidate(logic [1:0] kind, logic [43:0] va, logic [7:0] asid);
    bit covered;
    if (walks_open(1) > 0 || lookups_pending() > 0 || now - last_walk_response < 16)
      banks_forget("invalidation with walks in flight");
    foreach (bank_ways[b, s, w]) begin
      case (kind)
        INVAL_ADDRESS:
          covered = bank_ways[b][s][w].asid == asid && (bank_ways[b][s][w].large_page ? bank_ways[b][s][w].vpn[31:9] == va[43:21]
                                                                                       : bank_ways[b][s][w].vpn == va[43:12]);
        INVAL_ASID: covered = bank_ways[b][s][w].asid == asid;
        default: covered = 1'b1;
      endcase
      if (covered)
        bank_ways[b][s][w].valid = 1'b0;
    end
  endfunction

  function automatic int find_walk(logic [31:0] vpn, logic [7:0] asid);
    foreach (walks[i])
      if (walks[i].vpn == vpn && walks[i].asid == asid && !walks[i].foreign)
        return i;
    return -1;
  endfunction

endpackage
