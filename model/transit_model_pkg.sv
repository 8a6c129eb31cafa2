// Transit engine reference model

package transit_model_pkg;

  // Sizes
  localparam int SLICES = 8;
  localparam int BUCKETS = 256;
  localparam int SETS = 128;
  localparam int TRANSIT_WAYS = 4;
  localparam int SPILL_WAYS = 2;
  localparam int QUEUE_DEPTH = 32;
  localparam int STAT_COUNT = 12;
  localparam int VERSIONS = 64;
  localparam int unsigned COUNT_MAX = 32'h00FF_FFFF;

  // Tier codes
  localparam bit [3:0] TIER_NONE = 4'd0;
  localparam bit [3:0] TIER_ERROR = 4'd1;
  localparam bit [3:0] TIER_PENDING = 4'd2;
  localparam bit [3:0] TIER_TRANSIT = 4'd3;
  localparam bit [3:0] TIER_SPILL = 4'd4;
  localparam bit [3:0] TIER_TRACKED = 4'd5;
  localparam bit [3:0] TIER_DROPPED = 4'd6;
  localparam bit [3:0] TIER_NEW = 4'd7;
  localparam bit [3:0] TIER_PREVIOUS = 4'd8;
  localparam bit [3:0] TIER_BUCKET = 4'd9;

  // Statistics counters
  localparam int STAT_LOOKUPS = 0;
  localparam int STAT_PENDING = 1;
  localparam int STAT_TRANSIT = 2;
  localparam int STAT_SPILL = 3;
  localparam int STAT_PREVIOUS = 4;
  localparam int STAT_BUCKET = 5;
  localparam int STAT_NEW = 6;
  localparam int STAT_TRACKED = 7;
  localparam int STAT_DROPS = 8;
  localparam int STAT_INSERT_DROPS = 9;
  localparam int STAT_SCRUB_FREES = 10;
  localparam int STAT_PARITY = 11;

  // Sticky error bits
  localparam int ERROR_NOT_LIVE = 0;
  localparam int ERROR_UNDERFLOW = 1;
  localparam int ERROR_SATURATED = 2;
  localparam int ERROR_PARITY = 3;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_VERSION = 12'h00C;
  localparam bit [11:0] REG_PUBLISH = 12'h010;
  localparam bit [11:0] REG_BUCKET = 12'h014;
  localparam bit [11:0] REG_ERRORS = 12'h018;
  localparam bit [11:0] REG_INJECT = 12'h01C;
  localparam bit [11:0] REG_COUNT = 12'h100;
  localparam bit [11:0] REG_STAT = 12'h400;
  localparam bit [31:0] ID_VALUE = 32'h5445_0100;

  // Request flags
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_ACK = 4;

  // Macro numbers used by the injection control
  localparam int MACRO_SPILL0 = 4;
  localparam int MACRO_BUCKET = 6;

  typedef struct packed {
    bit [39:0] tag;
    bit [6:0]  spill_set;
    bit [6:0]  transit_set;
    bit [7:0]  bucket;
  } key_hash_t;

  typedef struct {
    bit [127:0] data;
    key_hash_t  hash;
  } request_t;

  typedef struct packed {
    bit        counted;
    bit        transition;
    bit [7:0]  bucket;
    bit [3:0]  tier;
    bit [5:0]  version;
    bit [11:0] backend;
  } result_t;

  typedef struct {
    bit [11:0] current;
    bit [11:0] previous;
    bit [5:0]  stamp;
    bit        valid;
    bit        parity_bad;
    bit        retired;
  } bucket_t;

  typedef struct {
    bit [39:0] tag;
    bit [11:0] backend;
    bit [5:0]  version;
    bit        valid;
    bit        parity_bad;
    bit        retired;
  } entry_t;

  typedef struct {
    bit [39:0] tag;
    bit [6:0]  transit_set;
    bit [6:0]  spill_set;
    bit [11:0] backend;
    bit [5:0]  version;
  } queued_t;

  typedef struct {
    bit [5:0] stamp;
    bit       differs;
    bit       valid;
  } shadow_t;

  // Scrub pass start state {no pass, V, O}
  localparam bit [12:0] NO_PASS = 13'h1000;

  // Version ring
  function automatic bit newer(bit [5:0] stamp, bit [5:0] current, bit [5:0] oldest);
    bit [5:0] distance;
    bit [6:0] limit;
    distance = stamp - oldest;
    limit = {1'b0, 6'(current - oldest)} + 7'd1;
    return distance != 6'd0 && {1'b0, distance} <= limit;
  endfunction

  function automatic bit live(bit [5:0] stamp, bit [5:0] current, bit [5:0] oldest);
    return 6'(stamp - oldest) <= 6'(current - oldest);
  endfunction

  // A pass that started at (pass_version, pass_oldest) covers target when target was not newer then
  function automatic bit pass_covers(bit [5:0] target, bit [5:0] pass_version, bit [5:0] pass_oldest);
    bit [5:0] distance;
    bit [6:0] limit;
    distance = target - pass_oldest;
    limit = {1'b0, 6'(pass_version - pass_oldest)} + 7'd1;
    return distance == 6'd0 || {1'b0, distance} > limit;
  endfunction

  // Hash {pool, signature}, MSB first. Keep these as class methods, because a simulator that
  // inlines functions would otherwise copy the hash loop into every caller.
  class key_search;
    static function key_hash_t hash(bit [119:0] key);
      key_hash_t hash_value;
      bit        feedback;
      hash_value = '0;
      for (int i = 119; i >= 0; i--) begin
        feedback = hash_value.bucket[7] ^ key[i];
        hash_value.bucket = {hash_value.bucket[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        feedback = hash_value.transit_set[6] ^ key[i];
        hash_value.transit_set = {hash_value.transit_set[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
        feedback = hash_value.spill_set[6] ^ key[i];
        hash_value.spill_set = {hash_value.spill_set[5:0], 1'b0} ^ (feedback ? 7'h65 : 7'h00);
        feedback = hash_value.tag[39] ^ key[i];
        hash_value.tag = {hash_value.tag[38:0], 1'b0} ^ (feedback ? 40'h00_0482_0009 : 40'h0);
      end
      return hash_value;
    endfunction

    static function request_t make(bit [119:0] key, bit [7:0] flags);
      request_t request;
      request.data = {flags, key};
      request.hash = hash(key);
      return request;
    endfunction

    // Random key whose hashes meet the given values (-1 for any)
    static function request_t find(int bucket, int transit_set, int spill_set, bit [7:0] flags,
                                   int low_bucket = 0, int high_bucket = 255);
      request_t request;
      forever begin
        request = make({$urandom, $urandom, $urandom, $urandom}, flags);
        if ((bucket < 0 || request.hash.bucket == bucket) &&
            (transit_set < 0 || request.hash.transit_set == transit_set) &&
            (spill_set < 0 || request.hash.spill_set == spill_set) &&
            int'(request.hash.bucket) >= low_bucket && int'(request.hash.bucket) <= high_bucket) return request;
      end
    endfunction
  endclass

  function automatic key_hash_t hash_key(bit [119:0] key);
    return key_search::hash(key);
  endfunction

  function automatic request_t make_request(bit [119:0] key, bit [7:0] flags);
    return key_search::make(key, flags);
  endfunction

  function automatic request_t with_flags(request_t request, bit [7:0] flags);
    request_t changed;
    changed = request;
    changed.data[127:120] = flags;
    return changed;
  endfunction

  function automatic bit is_new_connection(request_t request);
    return request.data[120 + FLAG_SYN] && !request.data[120 + FLAG_ACK];
  endfunction

  function automatic string tier_name(bit [3:0] tier);
    case (tier)
      TIER_NONE: return "none";
      TIER_ERROR: return "error";
      TIER_PENDING: return "pending";
      TIER_TRANSIT: return "transit";
      TIER_SPILL: return "spill";
      TIER_TRACKED: return "tracked";
      TIER_DROPPED: return "dropped";
      TIER_NEW: return "new";
      TIER_PREVIOUS: return "previous";
      TIER_BUCKET: return "bucket";
      default: return "reserved";
    endcase
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("backend %03h version %0d tier %s bucket %0d transition %0b counted %0b",
                     result.backend, result.version, tier_name(result.tier), result.bucket,
                     result.transition, result.counted);
  endfunction

  // Range of a statistics counter that the scrubber or the init pass leaves open
  typedef struct {
    longint low;
    longint high;
  } range_t;

  class slice_model;
    bucket_t bucket [BUCKETS];
    entry_t  transit [TRANSIT_WAYS][SETS];
    entry_t  spill [SPILL_WAYS][SETS];
    queued_t queue [$];
    longint  stat [STAT_COUNT];
    longint  lookups_maybe_init;
    longint  frees_maybe;
    longint  parity_maybe;
    bit      parity_unbounded;
    bit [12:0] pass_candidates [$];
    bit        auto_drain;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (bucket[b]) bucket[b] = '{default: '0};
      foreach (transit[w, i]) transit[w][i] = '{default: '0};
      foreach (spill[w, i]) spill[w][i] = '{default: '0};
      queue.delete();
      foreach (stat[k]) stat[k] = 0;
      lookups_maybe_init = 0;
      frees_maybe = 0;
      parity_maybe = 0;
      parity_unbounded = 0;
      pass_candidates.delete();
      pass_candidates.push_back(NO_PASS);
      auto_drain = 0;
    endfunction

    // The scrubber may already have freed any stale entry that is still in the model's tables
    function range_t stat_range(int k, bit [5:0] current, bit [5:0] oldest);
      range_t range;
      int     stale;
      int     bad;
      bit     bad_bucket;
      stale = 0;
      bad = 0;
      bad_bucket = 0;
      foreach (transit[w, i]) begin
        if (transit[w][i].valid && (transit[w][i].parity_bad || transit[w][i].retired || !newer(transit[w][i].version, current, oldest))) stale++;
        if (transit[w][i].valid && transit[w][i].parity_bad) bad++;
      end
      foreach (spill[w, i]) begin
        if (spill[w][i].valid && (spill[w][i].parity_bad || spill[w][i].retired || !newer(spill[w][i].version, current, oldest))) stale++;
        if (spill[w][i].valid && spill[w][i].parity_bad) bad++;
      end
      foreach (bucket[b]) bad_bucket |= bucket[b].valid && bucket[b].parity_bad;
      range.low = stat[k];
      range.high = stat[k];
      if (k == STAT_LOOKUPS) range.low = stat[k] - lookups_maybe_init;
      if (k == STAT_SCRUB_FREES) range.high = stat[k] + frees_maybe + stale;
      if (k == STAT_PARITY) range.high = (parity_unbounded || bad_bucket) ? 64'h7fff_ffff_ffff_ffff : stat[k] + parity_maybe + bad;
      return range;
    endfunction
  endclass

  class transit_model;
    slice_model slice [SLICES];
    bit [5:0]    version;
    bit [5:0]    oldest;
    bit          wrapped;
    int unsigned count [VERSIONS];
    bit          saturated [VERSIONS];
    bit [3:0]    errors;
    bit          scrub_enable;
    bit [31:0]   inject;
    shadow_t     shadow [BUCKETS];

    function new();
      foreach (slice[s]) slice[s] = new();
      reset_core();
    endfunction

    // Core reset
    function void reset_core();
      foreach (slice[s]) slice[s].clear();
      version = 0;
      oldest = 0;
      wrapped = 0;
      foreach (count[v]) count[v] = 0;
      foreach (saturated[v]) saturated[v] = 0;
      errors = 0;
      scrub_enable = 1;
      inject = 0;
      foreach (shadow[b]) shadow[b] = '{default: '0};
      note_pass_state();
    endfunction

    function bit is_newer(bit [5:0] stamp);
      return newer(stamp, version, oldest);
    endfunction

    function bit injecting(int s, int macro_number);
      return inject[16] && inject[s] && int'(inject[10:8]) == macro_number;
    endfunction

    function bit shadow_transition(bit [7:0] index);
      return shadow[index].valid && shadow[index].differs && is_newer(shadow[index].stamp);
    endfunction

    // Version free for the next publish: 1 free, 0 not free, -1 decided by scrub passes the model cannot see
    // A publish brings V+2 into the newer range as the new V+1, so V+2 is the number tested.
    function int version_free();
      bit [5:0] target;
      int       answer;
      target = version + 6'd2;
      if (target == oldest) return 0;
      if (!wrapped && version != 6'd63) return 1;
      answer = 1;
      foreach (slice[s]) begin
        int covered;
        int uncovered;
        covered = 0;
        uncovered = 0;
        foreach (slice[s].pass_candidates[i]) begin
          bit [12:0] start;
          start = slice[s].pass_candidates[i];
          if (!start[12] && pass_covers(target, start[11:6], start[5:0])) covered++;
          else uncovered++;
        end
        if (covered == 0) answer = 0;
        else if (uncovered != 0 && answer == 1) answer = -1;
      end
      return answer;
    endfunction

    // Note a state in which a scrub pass may start
    function void note_pass_state();
      bit [12:0] start;
      start = {1'b0, version, oldest};
      if (!scrub_enable) return;
      foreach (slice[s]) begin
        bit seen;
        seen = 0;
        foreach (slice[s].pass_candidates[i]) begin
          if (slice[s].pass_candidates[i] == start) seen = 1;
        end
        if (!seen) slice[s].pass_candidates.push_back(start);
      end
    endfunction

    // No slice has had an idle read since the last core reset
    function void forget_pass_states();
      foreach (slice[s]) begin
        slice[s].pass_candidates.delete();
        slice[s].pass_candidates.push_back(NO_PASS);
      end
    endfunction

    function void set_scrub_enable(bit enable);
      scrub_enable = enable;
      note_pass_state();
    endfunction

    // Lookup decision, with side effects when commit is set
    function result_t lookup(int s, request_t request, bit commit);
      slice_model model;
      bucket_t    entry_bucket;
      key_hash_t  hash;
      result_t    result;
      bit         is_new;
      bit         hit;
      bit [11:0]  hit_backend;
      bit [5:0]   hit_version;
      if (commit && slice[s].auto_drain) drain(s);
      model = slice[s];
      hash = request.hash;
      entry_bucket = model.bucket[hash.bucket];
      is_new = is_new_connection(request);
      result = '0;
      result.bucket = hash.bucket;
      hit = 0;
      hit_backend = 0;
      hit_version = 0;

      // Check the bucket word
      if (!entry_bucket.valid) begin
        result.tier = TIER_NONE;
      end
      else if (entry_bucket.parity_bad) begin
        result.tier = TIER_ERROR;
      end
      else begin
        if (entry_bucket.retired && entry_bucket.current != entry_bucket.previous && is_newer(entry_bucket.stamp))
          $error("model: bucket %0d of slice %0d is back in the ring without a known scrub pass", hash.bucket, s);
        result.transition = entry_bucket.current != entry_bucket.previous && is_newer(entry_bucket.stamp);

        // Search the pending queue
        foreach (model.queue[i]) begin
          if (!hit && model.queue[i].tag == hash.tag && model.queue[i].transit_set == hash.transit_set &&
              model.queue[i].spill_set == hash.spill_set && is_newer(model.queue[i].version)) begin
            hit = 1;
            result.tier = TIER_PENDING;
            hit_backend = model.queue[i].backend;
            hit_version = model.queue[i].version;
          end
        end

        // Match the transit ways, then the spill ways
        for (int w = 0; w < TRANSIT_WAYS && !hit; w++) begin
          if (entry_matches(model.transit[w][hash.transit_set], hash.tag, s)) begin
            hit = 1;
            result.tier = TIER_TRANSIT;
            hit_backend = model.transit[w][hash.transit_set].backend;
            hit_version = model.transit[w][hash.transit_set].version;
          end
        end
        for (int w = 0; w < SPILL_WAYS && !hit; w++) begin
          if (entry_matches(model.spill[w][hash.spill_set], hash.tag, s)) begin
            hit = 1;
            result.tier = TIER_SPILL;
            hit_backend = model.spill[w][hash.spill_set].backend;
            hit_version = model.spill[w][hash.spill_set].version;
          end
        end

        // Decide
        if (hit) begin
          result.backend = hit_backend;
          result.version = is_new ? version : hit_version;
          result.counted = is_new;
        end
        else if (is_new) begin
          result.backend = entry_bucket.current;
          result.version = version;
          result.counted = 1;
          if (!result.transition) result.tier = TIER_NEW;
          else if (model.queue.size() < QUEUE_DEPTH) result.tier = TIER_TRACKED;
          else result.tier = TIER_DROPPED;
        end
        else if (result.transition) begin
          result.tier = TIER_PREVIOUS;
          result.backend = entry_bucket.previous;
          result.version = entry_bucket.stamp;
        end
        else begin
          result.tier = TIER_BUCKET;
          result.backend = entry_bucket.current;
          result.version = entry_bucket.stamp;
        end
      end

      if (commit) commit_lookup(s, request, result, entry_bucket);
      return result;
    endfunction

    function bit entry_matches(entry_t entry, bit [39:0] tag, int s);
      if (!(entry.valid && !entry.parity_bad && entry.tag == tag)) return 0;
      if (!is_newer(entry.version)) return 0;
      if (entry.retired) $error("model: a retired entry of slice %0d is back in the ring without a known scrub pass", s);
      return 1;
    endfunction

    function void commit_lookup(int s, request_t request, result_t result, bucket_t entry_bucket);
      slice_model model;
      queued_t    queued;
      model = slice[s];
      model.stat[STAT_LOOKUPS]++;
      case (result.tier)
        TIER_ERROR: begin
          model.stat[STAT_PARITY]++;
          errors[ERROR_PARITY] = 1;
        end
        TIER_PENDING: model.stat[STAT_PENDING]++;
        TIER_TRANSIT: model.stat[STAT_TRANSIT]++;
        TIER_SPILL: model.stat[STAT_SPILL]++;
        TIER_TRACKED: model.stat[STAT_TRACKED]++;
        TIER_DROPPED: model.stat[STAT_DROPS]++;
        TIER_PREVIOUS: model.stat[STAT_PREVIOUS]++;
        TIER_BUCKET: model.stat[STAT_BUCKET]++;
        default: ;
      endcase
      if (result.counted) begin
        model.stat[STAT_NEW]++;
        count_event(result.version);
      end
      if (result.tier == TIER_TRACKED) begin
        queued.tag = request.hash.tag;
        queued.transit_set = request.hash.transit_set;
        queued.spill_set = request.hash.spill_set;
        queued.backend = entry_bucket.current;
        queued.version = entry_bucket.stamp;
        model.queue.push_back(queued);
      end
    endfunction

    // Move a lookup's statistics to the tier the engine chose among the allowed ones
    function void retally(int s, bit [3:0] predicted, bit [3:0] chosen);
      int from;
      int to;
      from = tier_stat(predicted);
      to = tier_stat(chosen);
      if (from >= 0) slice[s].stat[from]--;
      if (to >= 0) slice[s].stat[to]++;
    endfunction

    function int tier_stat(bit [3:0] tier);
      case (tier)
        TIER_PENDING: return STAT_PENDING;
        TIER_TRANSIT: return STAT_TRANSIT;
        TIER_SPILL: return STAT_SPILL;
        TIER_TRACKED: return STAT_TRACKED;
        TIER_DROPPED: return STAT_DROPS;
        TIER_PREVIOUS: return STAT_PREVIOUS;
        TIER_BUCKET: return STAT_BUCKET;
        default: return -1;
      endcase
    endfunction

    // Connection counters
    function void count_event(bit [5:0] stamp);
      if (count[stamp] == COUNT_MAX) begin
        saturated[stamp] = 1;
        errors[ERROR_SATURATED] = 1;
      end
      else begin
        count[stamp]++;
      end
    endfunction

    function void close_lane(bit [5:0] stamp);
      if (!live(stamp, version, oldest)) errors[ERROR_NOT_LIVE] = 1;
      else if (saturated[stamp]) ;
      else if (count[stamp] == 0) errors[ERROR_UNDERFLOW] = 1;
      else count[stamp]--;
    endfunction

    function void close_transfer(bit [31:0] data);
      for (int lane = 0; lane < 4; lane++) begin
        if (data[8 * lane + 7]) close_lane(data[8 * lane +: 6]);
      end
    endfunction

    // Oldest version the drain logic settles on
    function bit [5:0] settled_oldest();
      bit [5:0] target;
      target = oldest;
      while (target != version && count[target] == 0 && !saturated[target]) target++;
      return target;
    endfunction

    function void settle_oldest();
      bit [5:0] target;
      target = settled_oldest();
      while (oldest != target) begin
        oldest++;
        mark_retired();
        note_pass_state();
      end
    endfunction

    // The top's walk clears a retired stamp's difference bit within 256 cycles, and a stamp
    // cannot return to the newer range that soon, so the model clears it at once.
    function void mark_retired();
      foreach (shadow[b]) begin
        if (shadow[b].valid && !is_newer(shadow[b].stamp)) shadow[b].differs = 0;
      end
      foreach (slice[s]) begin
        foreach (slice[s].bucket[b]) begin
          if (slice[s].bucket[b].valid && !is_newer(slice[s].bucket[b].stamp)) slice[s].bucket[b].retired = 1;
        end
        foreach (slice[s].transit[w, i]) begin
          if (slice[s].transit[w][i].valid && !is_newer(slice[s].transit[w][i].version)) slice[s].transit[w][i].retired = 1;
        end
        foreach (slice[s].spill[w, i]) begin
          if (slice[s].spill[w][i].valid && !is_newer(slice[s].spill[w][i].version)) slice[s].spill[w][i].retired = 1;
        end
      end
    endfunction

    // Publish and remap, as the register file decides them
    function void publish();
      if (version == 6'd63) wrapped = 1;
      version++;
      note_pass_state();
    endfunction

    // A remap is refused for a bucket in transition alone, whatever the ring state
    function bit remap_refused(bit [7:0] index);
      return shadow_transition(index);
    endfunction

    function void remap(bit [7:0] index, bit [11:0] current, bit [11:0] previous);
      bit [5:0] stamp;
      stamp = version + 6'd1;
      shadow[index].stamp = stamp;
      shadow[index].differs = current != previous;
      shadow[index].valid = 1;
      foreach (slice[s]) begin
        slice[s].bucket[index].current = current;
        slice[s].bucket[index].previous = previous;
        slice[s].bucket[index].stamp = stamp;
        slice[s].bucket[index].valid = 1;
        slice[s].bucket[index].parity_bad = injecting(s, MACRO_BUCKET);
        slice[s].bucket[index].retired = 0;
      end
    endfunction

    // An insert for this transit set would still find a free transit way
    function bit transit_room(int s, bit [6:0] transit_set);
      int taken;
      taken = 0;
      for (int w = 0; w < TRANSIT_WAYS; w++) taken += !way_free(slice[s].transit[w][transit_set]);
      foreach (slice[s].queue[i]) taken += slice[s].queue[i].transit_set == transit_set;
      return taken < TRANSIT_WAYS;
    endfunction

    // Land every queued entry in order
    function void drain(int s);
      while (slice[s].queue.size() > 0) insert_head(s);
    endfunction

    function void drain_all();
      foreach (slice[s]) drain(s);
    endfunction

    function bit way_free(entry_t entry);
      return !entry.valid || entry.parity_bad || !is_newer(entry.version);
    endfunction

    function void insert_head(int s);
      slice_model model;
      queued_t    queued;
      entry_t     written;
      bit         placed;
      model = slice[s];
      queued = model.queue.pop_front();

      // Drop a head whose version retired while it waited
      if (!is_newer(queued.version)) return;

      written.tag = queued.tag;
      written.backend = queued.backend;
      written.version = queued.version;
      written.valid = 1;
      written.retired = 0;
      placed = 0;
      for (int w = 0; w < TRANSIT_WAYS && !placed; w++) begin
        if (way_free(model.transit[w][queued.transit_set])) begin
          note_overwrite(s, model.transit[w][queued.transit_set]);
          written.parity_bad = injecting(s, w);
          model.transit[w][queued.transit_set] = written;
          placed = 1;
        end
      end
      for (int w = 0; w < SPILL_WAYS && !placed; w++) begin
        if (way_free(model.spill[w][queued.spill_set])) begin
          note_overwrite(s, model.spill[w][queued.spill_set]);
          written.parity_bad = injecting(s, MACRO_SPILL0 + w);
          model.spill[w][queued.spill_set] = written;
          placed = 1;
        end
      end
      if (!placed) model.stat[STAT_INSERT_DROPS]++;
    endfunction

    // An insert over a stale entry leaves open whether the scrubber freed it first
    function void note_overwrite(int s, entry_t entry);
      if (!entry.valid) return;
      if (!(entry.parity_bad || entry.retired || !is_newer(entry.version))) return;
      slice[s].frees_maybe++;
      if (entry.parity_bad) slice[s].parity_maybe++;
    endfunction

    // Every slice has finished a full scrub pass that started in the present state
    function void scrub_settled();
      foreach (slice[s]) begin
        slice_model model;
        model = slice[s];
        model.pass_candidates.delete();
        model.pass_candidates.push_back({1'b0, version, oldest});
        foreach (model.bucket[b]) begin
          if (model.bucket[b].valid && model.bucket[b].parity_bad) begin
            model.stat[STAT_PARITY]++;
            model.parity_unbounded = 1;
            errors[ERROR_PARITY] = 1;
          end
          else if (model.bucket[b].valid && !is_newer(model.bucket[b].stamp)) begin
            if (model.bucket[b].previous != model.bucket[b].current && injecting(s, MACRO_BUCKET)) begin
              model.bucket[b].parity_bad = 1;
              model.parity_unbounded = 1;
              errors[ERROR_PARITY] = 1;
            end
            model.bucket[b].previous = model.bucket[b].current;
            model.bucket[b].retired = 0;
          end
        end
        foreach (model.transit[w, i]) model.transit[w][i] = scrub_entry(s, model.transit[w][i]);
        foreach (model.spill[w, i]) model.spill[w][i] = scrub_entry(s, model.spill[w][i]);
      end
    endfunction

    function entry_t scrub_entry(int s, entry_t entry);
      entry_t cleared;
      cleared = '{default: '0};
      if (!entry.valid) return entry;
      if (entry.parity_bad) begin
        slice[s].stat[STAT_PARITY]++;
        errors[ERROR_PARITY] = 1;
        slice[s].frees_maybe++;
        return cleared;
      end
      if (!is_newer(entry.version)) begin
        slice[s].stat[STAT_SCRUB_FREES]++;
        return cleared;
      end
      return entry;
    endfunction

    // Register reads whose value the model fixes exactly
    function bit [31:0] status_word(bit ready);
      int free;
      free = version_free();
      return {29'd0, wrapped, free == 1, ready};
    endfunction

    function bit [31:0] version_word();
      return {18'd0, oldest, 2'd0, version};
    endfunction

    function bit [31:0] control_word();
      return {31'd0, scrub_enable};
    endfunction

    function bit [31:0] inject_word();
      return inject & 32'h0001_07FF;
    endfunction

    function bit [31:0] count_word(int v);
      return count[v];
    endfunction
  endclass

endpackage
