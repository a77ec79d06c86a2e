`timescale 1ns / 1ps

package tlb_ref_pkg;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [1:0] ACCESS_READ = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_READ_WRITE = 2'd2;
  localparam logic [1:0] ACCESS_RESERVED = 2'd3;

  localparam logic [1:0] INVAL_ADDRESS = 2'd0;
  localparam logic [1:0] INVAL_ASID = 2'd1;
  localparam logic [1:0] INVAL_ALL = 2'd2;

  // one page-table entry as the walker returns it
  typedef struct packed {
    logic        fault;
    logic        size;
    logic [1:0]  perm;
    logic [27:0] ppn;
  } translation_t;

  typedef struct packed {
    logic        fault;
    logic [27:0] ppn;
  } response_t;

  // a translation that has left the page table but may still be cached
  typedef struct {
    translation_t value;
    logic [7:0]   asid;
    logic [31:0]  vpn;
    longint       replaced;
    longint       expire;
    int           invalidation;
  } stale_t;

  function automatic logic [39:0] key_4k(logic [7:0] asid, logic [31:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic logic [30:0] key_2m(logic [7:0] asid, logic [31:0] vpn);
    return {asid, vpn[31:9]};
  endfunction

  function automatic bit permitted(logic [1:0] perm, logic [1:0] access);
    case (access)
      ACCESS_READ: return perm[0];
      ACCESS_WRITE: return perm[1];
      ACCESS_READ_WRITE: return perm[0] && perm[1];
      default: return 1'b0;
    endcase
  endfunction

  // response a lookup of vpn gets from a translation
  function automatic response_t respond(translation_t value, logic [31:0] vpn, logic [1:0] access);
    response_t result;
    if (value.fault || !permitted(value.perm, access)) begin
      result.fault = 1'b1;
      result.ppn = '0;
    end else begin
      result.fault = 1'b0;
      result.ppn = value.size ? {value.ppn[27:9], vpn[8:0]} : value.ppn;
    end
    return result;
  endfunction

  class tlb_ref_model;

    // page table: 2 MB pages take precedence over 4 KB pages of the same region
    translation_t small_pages[logic [39:0]];
    translation_t large_pages[logic [30:0]];
    stale_t stale[$];

    // invalidations accepted and not yet completed, in order
    int open_invalidations[$];
    int next_invalidation;

    function new();
      next_invalidation = 1;
    endfunction

    function translation_t current(logic [7:0] asid, logic [31:0] vpn);
      translation_t value;
      if (large_pages.exists(key_2m(asid, vpn))) begin
        value = large_pages[key_2m(asid, vpn)];
        value.ppn = {value.ppn[27:9], vpn[8:0]};
        return value;
      end
      if (small_pages.exists(key_4k(asid, vpn)))
        return small_pages[key_4k(asid, vpn)];
      value = '0;
      value.fault = 1'b1;
      return value;
    endfunction

    // the walker's answer for one 4 KB page, taken when the walk is accepted
    function translation_t walk(logic [7:0] asid, logic [31:0] vpn);
      return current(asid, vpn);
    endfunction

    function void retire(logic [7:0] asid, logic [31:0] vpn, translation_t value, longint now);
      stale_t entry;
      entry.value = value;
      entry.asid = asid;
      entry.vpn = vpn;
      entry.replaced = now;
      entry.expire = NEVER;
      entry.invalidation = 0;
      stale.push_back(entry);
    endfunction

    // page-table updates: the previous translation stays allowed until an invalidation covers it
    function void map_4k(logic [7:0] asid, logic [31:0] vpn, logic [27:0] ppn, logic [1:0] perm, longint now);
      translation_t value;
      retire(asid, vpn, current(asid, vpn), now);
      if (large_pages.exists(key_2m(asid, vpn))) begin
        retire(asid, {vpn[31:9], 9'd0}, large_pages[key_2m(asid, vpn)], now);
        large_pages.delete(key_2m(asid, vpn));
      end
      value.fault = 1'b0;
      value.size = 1'b0;
      value.perm = perm;
      value.ppn = ppn;
      small_pages[key_4k(asid, vpn)] = value;
    endfunction

    function void map_2m(logic [7:0] asid, logic [31:0] vpn, logic [27:0] ppn, logic [1:0] perm, longint now);
      translation_t value;
      logic [39:0] key;
      logic [39:0] covered[$];
      if (large_pages.exists(key_2m(asid, vpn)))
        retire(asid, {vpn[31:9], 9'd0}, large_pages[key_2m(asid, vpn)], now);
      // keys are gathered first, because deleting while stepping with next() skips the key after the deleted one
      if (small_pages.first(key)) begin
        do begin
          if (key[39:32] == asid && key[31:9] == vpn[31:9])
            covered.push_back(key);
        end while (small_pages.next(key));
      end
      foreach (covered[i]) begin
        retire(asid, covered[i][31:0], small_pages[covered[i]], now);
        small_pages.delete(covered[i]);
      end
      value.fault = 1'b0;
      value.size = 1'b1;
      value.perm = perm;
      value.ppn = {ppn[27:9], 9'd0};
      large_pages[key_2m(asid, vpn)] = value;
    endfunction

    function void unmap(logic [7:0] asid, logic [31:0] vpn, longint now);
      if (large_pages.exists(key_2m(asid, vpn))) begin
        retire(asid, {vpn[31:9], 9'd0}, large_pages[key_2m(asid, vpn)], now);
        large_pages.delete(key_2m(asid, vpn));
      end
      if (small_pages.exists(key_4k(asid, vpn))) begin
        retire(asid, vpn, small_pages[key_4k(asid, vpn)], now);
        small_pages.delete(key_4k(asid, vpn));
      end
    endfunction

    function bit covers(stale_t entry, logic [1:0] kind, logic [31:0] vpn, logic [7:0] asid);
      case (kind)
        INVAL_ADDRESS:
          if (entry.value.size)
            return entry.asid == asid && entry.vpn[31:9] == vpn[31:9];
          else
            return entry.asid == asid && entry.vpn == vpn;
        INVAL_ASID: return entry.asid == asid;
        default: return 1'b1;
      endcase
    endfunction

    // an invalidation covers the stale translations replaced before it was accepted
    function int invalidation_accepted(logic [1:0] kind, logic [43:0] va, logic [7:0] asid, longint now);
      int id;
      id = next_invalidation;
      next_invalidation++;
      foreach (stale[i])
        if (stale[i].invalidation == 0 && stale[i].replaced <= now && covers(stale[i], kind, va[43:12], asid))
          stale[i].invalidation = id;
      open_invalidations.push_back(id);
      return id;
    endfunction

    // lookups accepted from cycle now on must not see what the invalidation covered
    function void invalidation_completed(longint now);
      int id;
      if (open_invalidations.size() == 0)
        return;
      id = open_invalidations.pop_front();
      foreach (stale[i])
        if (stale[i].invalidation == id && stale[i].expire == NEVER)
          stale[i].expire = now;
    endfunction

    // a fabric reset empties every cache, and abandons invalidations in flight
    function void fabric_reset(longint now);
      foreach (stale[i])
        if (stale[i].expire == NEVER)
          stale[i].expire = now;
      open_invalidations.delete();
    endfunction

    // nothing cached holds the page's earlier translations, as after a fabric reset
    function void drop_stale(logic [7:0] asid, logic [31:0] vpn);
      for (int i = stale.size() - 1; i >= 0; i--)
        if (stale[i].asid == asid && stale[i].vpn == vpn)
          stale.delete(i);
    endfunction

    function void prune(longint oldest_accept);
      for (int i = stale.size() - 1; i >= 0; i--)
        if (stale[i].expire <= oldest_accept)
          stale.delete(i);
    endfunction

    // either the current translation or one not yet expired when the lookup was accepted
    function bit allowed(logic [7:0] asid, logic [31:0] vpn, logic [1:0] access, longint accepted, response_t seen);
      if (respond(current(asid, vpn), vpn, access) == seen)
        return 1'b1;
      foreach (stale[i]) begin
        if (stale[i].asid != asid || accepted >= stale[i].expire)
          continue;
        if (stale[i].value.size ? stale[i].vpn[31:9] != vpn[31:9] : stale[i].vpn != vpn)
          continue;
        if (respond(stale[i].value, vpn, access) == seen)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function response_t expected(logic [7:0] asid, logic [31:0] vpn, logic [1:0] access);
      return respond(current(asid, vpn), vpn, access);
    endfunction

  endclass

  // What the pins show of the shared cache, in the bench's edge numbers. A fill is taken at its transfer edge, a walk
  // request is presented at the first edge at which it is seen valid, a lookup is answered at the edge that sets its
  // response, and an invalidation completes at the first edge that shows inv_rsp_valid.
  typedef struct {
    longint       taken;
    logic [31:0]  vpn;
    logic [7:0]   asid;
    translation_t value;
    bit           foreign;
    longint       presented;
  } fill_record_t;

  typedef struct {
    logic [31:0] vpn;
    logic [7:0]  asid;
    longint      presented;
  } walk_record_t;

  typedef struct {
    int          port;
    logic [31:0] vpn;
    logic [7:0]  asid;
    longint      accepted;
    longint      answered;
  } lookup_record_t;

  typedef struct {
    logic [1:0]  kind;
    logic [43:0] va;
    logic [7:0]  asid;
    longint      accepted;
    longint      completed;
  } inval_record_t;

  typedef enum int {FILL_WRITTEN, FILL_DROPPED, FILL_UNKNOWN} fill_status_t;

  typedef enum int {ERROR_PRESENT, ERROR_MAYBE_GONE, ERROR_GONE} error_state_t;

  typedef struct {
    bit          valid;
    bit          bad;
    logic [31:0] vpn;
    logic [7:0]  asid;
    bit          large_page;
  } bank_entry_t;

  // a fill is written within six edges of the edge at which it is taken
  localparam int FILL_WRITE_EDGES = 6;

  // The count of one armed parity error, as a range. A bank lookup of the corrupted set counts while the way is bad.
  // Which lookups read the set, and when, the pins show only within bounds, so lookups that must read the bad way give
  // the least count and lookups that may read it the most.
  //
  // Built by Verilator 5.046, a variable set before a loop and changed in it, past a continue or break or through a
  // called function, was read after the loop with its old value. The loops here hold no jump, and the members that
  // called functions change are set up in start_bank.
  class tlb_parity_model;

    tlb_ref_model translations;
    fill_record_t fills[$];
    walk_record_t walk_requests[$];
    lookup_record_t lookups[$];
    inval_record_t invalidations[$];

    // one bank as its fills and sweeps leave it, with what is not known
    bank_entry_t sets [256][4];
    bit set_known [256];
    int victim;
    bit victim_known;

    // how the bad way ends, with the edges up to which a read certainly and possibly sees it
    error_state_t state;
    longint certain_until;
    longint possible_until;
    string ends[$];
    int unknown_fills;

    // result of expect_count, with each lookup of the set shown when verbose is set
    bit verbose;
    int least;
    int most;
    int traffic_least;
    int traffic_most;
    int way;
    string outcome;
    string detail;

    function new(tlb_ref_model model);
      translations = model;
    endfunction

    function bit clears(inval_record_t inval, logic [31:0] vpn, logic [7:0] asid, bit large_page);
      case (inval.kind)
        INVAL_ADDRESS: clears = asid == inval.asid && (large_page ? vpn[31:9] == inval.va[43:21] : vpn == inval.va[43:12]);
        INVAL_ASID: clears = asid == inval.asid;
        default: clears = 1'b1;
      endcase
    endfunction

    // walks in flight match an address on VA[43:21], because their page size is not known yet
    function bit replays(inval_record_t inval, logic [31:0] vpn, logic [7:0] asid);
      case (inval.kind)
        INVAL_ADDRESS: replays = asid == inval.asid && vpn[31:9] == inval.va[43:21];
        INVAL_ASID: replays = asid == inval.asid;
        default: replays = 1'b1;
      endcase
    endfunction

    // A walk is marked for replay at some edge between the accept and the completion of a matching invalidation, and
    // its response, taken after the completion, is then discarded. A request first shown inside that window may or may
    // not have been marked.
    function fill_status_t fill_status(int index);
      bit dropped;
      bit unknown;
      dropped = fills[index].foreign || fills[index].value.fault;
      unknown = 1'b0;
      foreach (invalidations[i])
        if (invalidations[i].completed < fills[index].taken && invalidations[i].accepted + 1 < fills[index].taken &&
            replays(invalidations[i], fills[index].vpn, fills[index].asid)) begin
          if (fills[index].presented <= invalidations[i].accepted)
            dropped = 1'b1;
          else if (fills[index].presented < invalidations[i].completed)
            unknown = 1'b1;
        end
      fill_status = dropped ? FILL_DROPPED : (unknown ? FILL_UNKNOWN : FILL_WRITTEN);
    endfunction

    // the way holding the page, else the first invalid or bad-parity way, else the victim (replaces set)
    function int fill_way(int index, output bit replaces);
      int set;
      int own;
      int free;
      set = int'(fills[index].vpn[9:2]);
      own = -1;
      free = -1;
      for (int w = 3; w >= 0; w--) begin
        if (sets[set][w].valid && !sets[set][w].bad && sets[set][w].vpn == fills[index].vpn && sets[set][w].asid == fills[index].asid)
          own = w;
        if (!sets[set][w].valid || sets[set][w].bad)
          free = w;
      end
      replaces = own < 0 && free < 0;
      fill_way = (own >= 0) ? own : ((free >= 0) ? free : victim);
    endfunction

    // A fill of unknown status is left out, and its set is no longer known. A fill into a set that is not known may
    // replace a valid page, so the victim is no longer known either.
    function void write_fill(int index, fill_status_t status, int chosen, bit replaces);
      int set;
      set = int'(fills[index].vpn[9:2]);
      if (!set_known[set] || (status == FILL_UNKNOWN && replaces))
        victim_known = 1'b0;
      if (status == FILL_UNKNOWN)
        set_known[set] = 1'b0;
      else begin
        if (replaces)
          victim = (victim + 1) % 4;
        sets[set][chosen].valid = 1'b1;
        sets[set][chosen].bad = 1'b0;
        sets[set][chosen].vpn = fills[index].vpn;
        sets[set][chosen].asid = fills[index].asid;
        sets[set][chosen].large_page = fills[index].value.size;
      end
    endfunction

    function void sweep(int index);
      foreach (sets[s, w])
        if (sets[s][w].valid && clears(invalidations[index], sets[s][w].vpn, sets[s][w].asid, sets[s][w].large_page)) begin
          sets[s][w].valid = 1'b0;
          sets[s][w].bad = 1'b0;
        end
    endfunction

    function void end_error(error_state_t next, longint certain, longint possible, string cause);
      if (state == ERROR_PRESENT)
        certain_until = certain;
      possible_until = possible;
      state = next;
      if (ends.size() == 0 || ends[ends.size() - 1] != cause)
        ends.push_back(cause);
    endfunction

    // an invalidation after the corrupted fill that covers its page clears the bad way
    function void take_sweep(int index, int corrupted, bit after);
      if (after && state != ERROR_GONE && clears(invalidations[index], fills[corrupted].vpn, fills[corrupted].asid, fills[corrupted].value.size))
        end_error(ERROR_GONE, invalidations[index].completed - 1, invalidations[index].completed - 1, "cleared first");
      sweep(index);
    endfunction

    // A later fill into the corrupted set ends the error when it takes the bad way. Where the set, the victim or the
    // fill's status is not known, it may end it.
    function void take_fill(int index, int corrupted);
      fill_status_t status;
      bit replaces;
      bit exact;
      int chosen;
      int set;
      set = int'(fills[corrupted].vpn[9:2]);
      status = (index == corrupted) ? FILL_WRITTEN : fill_status(index);
      if (fills[index].vpn[1:0] == fills[corrupted].vpn[1:0] && status != FILL_DROPPED) begin
        if (status == FILL_UNKNOWN)
          unknown_fills++;
        chosen = fill_way(index, replaces);
        exact = set_known[int'(fills[index].vpn[9:2])] && (!replaces || victim_known);
        if (index > corrupted && int'(fills[index].vpn[9:2]) == set && state != ERROR_GONE) begin
          if (way >= 0 && exact && status == FILL_WRITTEN) begin
            if (chosen == way)
              end_error(ERROR_GONE, fills[index].taken, fills[index].taken + FILL_WRITE_EDGES - 1, "overwritten first");
          end else if (!(way >= 0 && exact && chosen != way))
            end_error(ERROR_MAYBE_GONE, fills[index].taken, NEVER, "overwritten first");
        end
        if (index == corrupted && exact)
          way = chosen;
        write_fill(index, status, chosen, replaces);
        if (index == corrupted)
          sets[set][chosen].bad = 1'b1;
        if (state == ERROR_MAYBE_GONE)
          set_known[set] = 1'b0;
      end
    endfunction

    function bit mapped_large(logic [7:0] asid, logic [31:0] vpn);
      mapped_large = translations.large_pages.exists(key_2m(asid, vpn));
    endfunction

    // No earlier lookup of the port could have left the page in its micro-cache, or an invalidation that covers the
    // page completed after every such lookup was answered and before this one was accepted.
    function bit certain_miss(int index);
      bit large_page;
      bit cleared;
      large_page = mapped_large(lookups[index].asid, lookups[index].vpn);
      certain_miss = 1'b1;
      foreach (lookups[m])
        if (m != index && lookups[m].port == lookups[index].port && lookups[m].accepted < lookups[index].accepted &&
            lookups[m].asid == lookups[index].asid &&
            (lookups[m].vpn == lookups[index].vpn || (large_page && lookups[m].vpn[31:9] == lookups[index].vpn[31:9]))) begin
          cleared = 1'b0;
          foreach (invalidations[i])
            if (invalidations[i].accepted > lookups[m].answered && invalidations[i].completed <= lookups[index].accepted &&
                clears(invalidations[i], lookups[index].vpn, lookups[index].asid, large_page))
              cleared = 1'b1;
          if (!cleared)
            certain_miss = 1'b0;
        end
    endfunction

    // A lookup that alone waits for its page when a walk of the page is requested sent that walk, so it read the
    // set before the request was shown and not after.
    function longint last_read(int index);
      longint shown;
      bit alone;
      shown = NEVER;
      foreach (walk_requests[k])
        if (walk_requests[k].vpn == lookups[index].vpn && walk_requests[k].asid == lookups[index].asid &&
            walk_requests[k].presented > lookups[index].accepted && walk_requests[k].presented <= lookups[index].answered &&
            walk_requests[k].presented < shown)
          shown = walk_requests[k].presented;
      alone = shown != NEVER;
      foreach (lookups[m])
        if (m != index && lookups[m].vpn == lookups[index].vpn && lookups[m].asid == lookups[index].asid &&
            lookups[m].accepted < shown && lookups[m].answered >= shown - 1)
          alone = 1'b0;
      last_read = alone ? shown - 1 : lookups[index].answered - 1;
    endfunction

    // A walk of a page of the set requested after the corrupted fill was sent by a miss that read the set after the
    // write: for the corrupted page because a lookup that read the set before the write is tried again without a
    // walk, and for another page when every lookup waiting for it was accepted after the write.
    function bit walk_shows_read(int corrupted, longint cutoff);
      int waiting;
      bit late;
      walk_shows_read = 1'b0;
      foreach (walk_requests[k])
        if (walk_requests[k].vpn[9:0] == fills[corrupted].vpn[9:0] && walk_requests[k].presented < cutoff &&
            walk_requests[k].presented > fills[corrupted].taken + 1 && walk_requests[k].presented - 1 <= certain_until) begin
          waiting = 0;
          late = 1'b1;
          foreach (lookups[m])
            if (lookups[m].vpn == walk_requests[k].vpn && lookups[m].asid == walk_requests[k].asid &&
                lookups[m].accepted < walk_requests[k].presented && lookups[m].answered >= walk_requests[k].presented - 1) begin
              waiting++;
              if (lookups[m].accepted < fills[corrupted].taken + FILL_WRITE_EDGES)
                late = 1'b0;
            end
          if ((walk_requests[k].vpn == fills[corrupted].vpn && walk_requests[k].asid == fills[corrupted].asid) || (waiting > 0 && late))
            walk_shows_read = 1'b1;
        end
    endfunction

    function string join_outcomes(string names[$]);
      join_outcomes = "";
      foreach (names[i])
        join_outcomes = (i == 0) ? names[i] : {join_outcomes, " and ", names[i]};
    endfunction

    // empty bank, victims at way 0, as after the sweep that follows rst_n
    function void start_bank();
      foreach (sets[s, w]) begin
        sets[s][w].valid = 1'b0;
        sets[s][w].bad = 1'b0;
      end
      foreach (set_known[s])
        set_known[s] = 1'b1;
      victim = 0;
      victim_known = 1'b1;
      way = -1;
      state = ERROR_PRESENT;
      certain_until = NEVER;
      possible_until = NEVER;
      unknown_fills = 0;
      ends.delete();
    endfunction

    // The range of the parity error count for the fill at index corrupted, from the events before cutoff and a lookup
    // of a fresh page of the same set after cutoff. A retried lookup reads its set again, so the most is bounded by the
    // lookups that may read the bad way plus retries (the misses tried again over the same time), and by the edges at
    // which they may read it, because a bank serves one lookup a cycle.
    function void expect_count(int corrupted, longint cutoff, longint retries);
      int next_fill;
      int next_inval;
      longint fill_key;
      longint inval_key;
      longint next_response;
      longint first;
      longint last;
      int must;
      int may;
      bit read_edges[longint];
      string last_state;

      start_bank();

      // fills in the order taken, and each sweep after the fills taken up to the edge after its invalidation's accept
      next_fill = 0;
      next_inval = 0;
      for (int step = 0; step < fills.size() + invalidations.size(); step++) begin
        fill_key = (next_fill < fills.size() && fills[next_fill].taken < cutoff) ? 2 * fills[next_fill].taken : NEVER;
        inval_key = (next_inval < invalidations.size() && invalidations[next_inval].accepted < cutoff)
                    ? 2 * invalidations[next_inval].accepted + 3 : NEVER;
        if (inval_key < fill_key) begin
          take_sweep(next_inval, corrupted, inval_key > 2 * fills[corrupted].taken);
          next_inval++;
        end else if (fill_key < NEVER) begin
          take_fill(next_fill, corrupted);
          next_fill++;
        end
      end
      if (state != ERROR_GONE)
        ends.push_back("never touched");

      // A lookup of the corrupted page that read the bad way missed and was answered from a later walk, so one
      // answered by the page's next response never read it.
      next_response = NEVER;
      for (int f = fills.size() - 1; f > corrupted; f--)
        if (!fills[f].foreign && fills[f].vpn == fills[corrupted].vpn && fills[f].asid == fills[corrupted].asid)
          next_response = fills[f].taken;

      // Lookups of the set read it between the edge after the accept and the edge before the response, and a miss
      // accepted during an invalidation reads it only after the completion.
      must = 0;
      may = 0;
      foreach (lookups[l])
        if (lookups[l].accepted < cutoff && lookups[l].vpn[9:0] == fills[corrupted].vpn[9:0] &&
            !(lookups[l].vpn == fills[corrupted].vpn && lookups[l].asid == fills[corrupted].asid && lookups[l].answered <= next_response)) begin
          first = lookups[l].accepted + 1;
          foreach (invalidations[i])
            if (invalidations[i].accepted < lookups[l].accepted && lookups[l].accepted < invalidations[i].completed &&
                first < invalidations[i].completed)
              first = invalidations[i].completed;
          last = last_read(l);
          if (first <= last && last >= fills[corrupted].taken + 2 && first <= possible_until) begin
            may++;
            for (longint e = (first > fills[corrupted].taken + 2) ? first : fills[corrupted].taken + 2;
                 e <= last && e <= possible_until && e < cutoff; e++)
              read_edges[e] = 1'b1;
          end
          if (first <= last && first > fills[corrupted].taken + FILL_WRITE_EDGES && last <= certain_until && certain_miss(l))
            must++;
          if (verbose)
            $display("parity model: port %0d lookup of vpn %h asid %h accepted at %0d, answered at %0d, reads from %0d to %0d, certain miss %0d",
                     lookups[l].port, lookups[l].vpn, lookups[l].asid, lookups[l].accepted, lookups[l].answered, first, last,
                     certain_miss(l));
        end
      traffic_least = (must == 0 && walk_shows_read(corrupted, cutoff)) ? 1 : must;
      if (verbose)
        $display("parity model: bad way certainly read up to %0d, possibly up to %0d, next response for the page at %0d",
                 certain_until, possible_until, next_response);
      traffic_most = (may > 0) ? may + int'(retries) : 0;
      if (traffic_most > read_edges.num())
        traffic_most = read_edges.num();

      // the fresh lookup after cutoff
      least = traffic_least + ((state == ERROR_PRESENT) ? 1 : 0);
      most = traffic_most + ((state != ERROR_GONE) ? 1 : 0);

      if (traffic_least > 0)
        outcome = "read first";
      else if (traffic_most == 0 && ends.size() == 1)
        outcome = ends[0];
      else if (traffic_most == 0)
        outcome = {"undecided between ", join_outcomes(ends)};
      else
        outcome = {"undecided between read first and ", join_outcomes(ends)};
      case (state)
        ERROR_PRESENT: last_state = "still bad";
        ERROR_GONE: last_state = "gone";
        default: last_state = "maybe gone";
      endcase
      detail = $sformatf("fill of vpn %h asid %h taken at %0d into bank %0d set %0d way %0d, %0d lookups must and %0d may read it, %0d retries, %s at the end, %0d fills of unknown status",
                         fills[corrupted].vpn, fills[corrupted].asid, fills[corrupted].taken, fills[corrupted].vpn[1:0],
                         fills[corrupted].vpn[9:2], way, must, may, retries, last_state, unknown_fills);
    endfunction

  endclass

endpackage
