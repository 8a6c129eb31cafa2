// Transit-table engine package

package transit_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Sizes
  localparam int QUEUE_DEPTH = 32;
  localparam int SLICE_COUNT = 8;
  localparam int TRANSIT_WAYS = 4;
  localparam int SPILL_WAYS = 2;
  localparam int TABLE_WORDS = 128;
  localparam int WORD_WIDTH = 64;
  localparam int ADDRESS_WIDTH = 7;
  localparam int VERSION_WIDTH = 6;
  localparam int BACKEND_WIDTH = 12;
  localparam int STAT_COUNT = 12;

  // Request word
  localparam int REQUEST_WIDTH = 128;
  localparam int KEY_WIDTH = 120;
  localparam int SIGNATURE_OFFSET = 0;
  localparam int SIGNATURE_WIDTH = 112;
  localparam int POOL_OFFSET = 112;
  localparam int POOL_WIDTH = 8;
  localparam int FLAGS_OFFSET = 120;
  localparam int FLAGS_WIDTH = 8;
  localparam int FIN_BIT = 120;
  localparam int SYN_BIT = 121;
  localparam int ACK_BIT = 124;

  // Hash widths
  localparam int BUCKET_INDEX_WIDTH = 8;
  localparam int SET_WIDTH = 7;
  localparam int TAG_WIDTH = 40;

  // Result word
  localparam int RESULT_WIDTH = 32;
  localparam int RESULT_BACKEND_OFFSET = 0;
  localparam int RESULT_VERSION_OFFSET = 12;
  localparam int RESULT_TIER_OFFSET = 18;
  localparam int RESULT_TIER_WIDTH = 4;
  localparam int RESULT_BUCKET_OFFSET = 22;
  localparam int RESULT_TRANSITION_BIT = 30;
  localparam int RESULT_COUNTED_BIT = 31;

  // Tier entry word
  localparam int ENTRY_TAG_OFFSET = 0;
  localparam int ENTRY_BACKEND_OFFSET = 40;
  localparam int ENTRY_VERSION_OFFSET = 52;
  localparam int ENTRY_VALID_BIT = 58;
  localparam int ENTRY_PARITY_BIT = 59;

  // Bucket half word
  localparam int BUCKET_WIDTH = 32;
  localparam int BUCKET_CURRENT_OFFSET = 0;
  localparam int BUCKET_PREVIOUS_OFFSET = 12;
  localparam int BUCKET_STAMP_OFFSET = 24;
  localparam int BUCKET_VALID_BIT = 30;
  localparam int BUCKET_PARITY_BIT = 31;

  // Injection targets
  localparam logic [2:0] TARGET_TRANSIT0 = 3'd0;
  localparam logic [2:0] TARGET_SPILL0 = 3'd4;
  localparam logic [2:0] TARGET_BUCKET = 3'd6;

  // Tier codes
  localparam logic [3:0] TIER_NONE = 4'd0;
  localparam logic [3:0] TIER_ERROR = 4'd1;
  localparam logic [3:0] TIER_PENDING = 4'd2;
  localparam logic [3:0] TIER_TRANSIT = 4'd3;
  localparam logic [3:0] TIER_SPILL = 4'd4;
  localparam logic [3:0] TIER_TRACKED = 4'd5;
  localparam logic [3:0] TIER_DROPPED = 4'd6;
  localparam logic [3:0] TIER_NEW = 4'd7;
  localparam logic [3:0] TIER_PREVIOUS = 4'd8;
  localparam logic [3:0] TIER_BUCKET = 4'd9;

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
  localparam int STAT_PARITY_ERRORS = 11;

  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [3:0]  zero;
    logic        parity;
    logic        valid;
    logic [5:0]  version;
    logic [11:0] backend;
    logic [39:0] tag;
  } entry_t;

  typedef struct packed {
    logic        parity;
    logic        valid;
    logic [5:0]  stamp;
    logic [11:0] previous;
    logic [11:0] current;
  } bucket_t;

  typedef struct packed {
    logic        counted;
    logic        transition;
    logic [7:0]  bucket;
    logic [3:0]  tier;
    logic [5:0]  version;
    logic [11:0] backend;
  } result_t;

  // Run a CRC of the key bit by bit
  // The register shifts left, the key enters from its top bit, and only the low width bits are kept.
  function automatic logic [39:0] serial_crc(input logic [119:0] key, input logic [39:0] polynomial, input int width);
    logic [39:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 119; i >= 0; i--) begin
      feedback = crc[width-1] ^ key[i];
      crc = (crc << 1) ^ ({40{feedback}} & polynomial);
      crc = crc & ((40'd1 << width) - 40'd1);
    end
    return crc;
  endfunction

  // Tabulate which key bits feed each CRC bit
  // The CRC is linear with a zero start, so the serial form is run once per key bit at elaboration and the hash becomes one balanced XOR tree per bit.
  function automatic logic [4799:0] crc_matrix(input logic [39:0] polynomial, input int width);
    logic [4799:0] matrix;
    logic [39:0] column;
    matrix = '0;
    for (int i = 0; i < 120; i++) begin
      column = serial_crc(120'd1 << i, polynomial, width);
      for (int j = 0; j < 40; j++) begin
        matrix[120*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [4799:0] BUCKET_MATRIX = crc_matrix(40'h07, 8);
  localparam logic [4799:0] TRANSIT_MATRIX = crc_matrix(40'h09, 7);
  localparam logic [4799:0] SPILL_MATRIX = crc_matrix(40'h65, 7);
  localparam logic [4799:0] TAG_MATRIX = crc_matrix(40'h0004820009, 40);

  // Bucket index, CRC-8 polynomial 0x07
  function automatic logic [7:0] bucket_hash(input logic [119:0] key);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(key & BUCKET_MATRIX[120*j +: 120]);
    end
    return crc;
  endfunction

  // Transit set, CRC-7 polynomial 0x09
  function automatic logic [6:0] transit_hash(input logic [119:0] key);
    logic [6:0] crc;
    for (int j = 0; j < 7; j++) begin
      crc[j] = ^(key & TRANSIT_MATRIX[120*j +: 120]);
    end
    return crc;
  endfunction

  // Spill set, CRC-7 polynomial 0x65
  function automatic logic [6:0] spill_hash(input logic [119:0] key);
    logic [6:0] crc;
    for (int j = 0; j < 7; j++) begin
      crc[j] = ^(key & SPILL_MATRIX[120*j +: 120]);
    end
    return crc;
  endfunction

  // Tag, CRC-40 polynomial 0x0004820009
  function automatic logic [39:0] tag_hash(input logic [119:0] key);
    logic [39:0] crc;
    for (int j = 0; j < 40; j++) begin
      crc[j] = ^(key & TAG_MATRIX[120*j +: 120]);
    end
    return crc;
  endfunction

  // Check a stamp is newer than the oldest live version
  // The limit is kept in seven bits so that it reaches 64 when all versions are live.
  function automatic logic newer(input logic [5:0] stamp, input logic [5:0] version, input logic [5:0] oldest);
    logic [5:0] distance;
    logic [5:0] span;
    logic [6:0] limit;
    distance = stamp - oldest;
    span = version - oldest;
    limit = {1'b0, span} + 7'd1;
    return (distance != 6'd0) && ({1'b0, distance} <= limit);
  endfunction

  // Check a version is live
  function automatic logic live(input logic [5:0] stamp, input logic [5:0] version, input logic [5:0] oldest);
    logic [5:0] distance;
    logic [5:0] span;
    distance = stamp - oldest;
    span = version - oldest;
    return distance <= span;
  endfunction

  // Even parity over an entry, bits 58:0
  function automatic logic entry_parity(input logic [58:0] bits);
    return ^bits;
  endfunction

  // Even parity over a bucket, bits 30:0
  function automatic logic bucket_parity(input logic [30:0] bits);
    return ^bits;
  endfunction

  // Build an entry word
  function automatic logic [63:0] make_entry(input logic [39:0] tag, input logic [11:0] backend, input logic [5:0] version);
    logic [58:0] body;
    body = {1'b1, version, backend, tag};
    return {4'b0000, entry_parity(body), body};
  endfunction

  // Build a bucket half word
  function automatic logic [31:0] make_bucket(input logic [11:0] current, input logic [11:0] previous, input logic [5:0] stamp);
    logic [30:0] body;
    body = {1'b1, stamp, previous, current};
    return {bucket_parity(body), body};
  endfunction

endpackage
