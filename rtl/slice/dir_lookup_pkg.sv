// Slice pipeline types

package dir_lookup_pkg;

  import dir_pkg::*;

  localparam int SLOT_W = 4;
  localparam int DATA_W = 57;
  localparam int CHECK_W = 7;

  // The compare stage writes rsp and mem_req grants straight into their FIFOs, whose entries therefore
  // hold the S3 place as well: with S3 and four queued grants, five places cover the admission loop.
  localparam int OUTPUT_PLACES = OUT_FIFO_DEPTH + 1;

  // Lookup kinds
  typedef enum logic [2:0] {
    KIND_REQ = 3'd0,
    KIND_REPLAY = 3'd1,
    KIND_RESUME = 3'd2,
    KIND_WRITE = 3'd3,
    KIND_CONFLICT = 3'd4,
    KIND_ERROR = 3'd5
  } lookup_kind_t;

  // Tracker entry states
  typedef enum logic [2:0] {
    ENTRY_FREE = 3'd0,
    ENTRY_PIPE = 3'd1,
    ENTRY_BACKINV = 3'd2,
    ENTRY_WAIT_SET = 3'd3,
    ENTRY_READY = 3'd4,
    ENTRY_PICKED = 3'd5,
    ENTRY_WRITE = 3'd6,
    ENTRY_RETIRE = 3'd7
  } entry_state_t;

  // Directory word without its check bits
  typedef struct packed {
    logic [3:0] owner;
    logic [HOSTS-1:0] sharers;
    logic [2:0] state;
    logic [TAG_W-1:0] tag;
  } dir_data_t;

  // One lookup as it moves through S0 to S3
  typedef struct packed {
    lookup_kind_t kind;
    logic [3:0] opcode;
    logic [3:0] host;
    logic [REQ_TAG_W-1:0] tag;
    logic [SLICE_LINE_W-1:0] line;
    logic [1:0] bank;
    logic [SET_W-1:0] set;
    logic has_entry;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0] slot;
    logic [HOSTS-1:0] invalidated;
    logic held_valid;
    logic [1:0] held_way;
    logic held_victim;
  } lookup_t;

  // Tracker entry update from the compare stage
  typedef struct packed {
    logic valid;
    logic [ENTRY_W-1:0] entry;
    logic [1:0] bank;
    logic [SET_W-1:0] set;
    entry_state_t state;
    logic [HOSTS-1:0] snoop_hosts;
    logic snoop_victim;
    logic victim_valid;
    logic [TAG_W-1:0] victim_tag;
    logic held_valid;
    logic [1:0] held_way;
    logic held_victim;
  } entry_update_t;

  // Directory word write into a bank's queue
  typedef struct packed {
    logic valid;
    logic [1:0] bank;
    logic [SET_W-1:0] set;
    logic [1:0] way;
    dir_data_t data;
    logic retire;
    logic [ENTRY_W-1:0] entry;
  } word_write_t;

  // Lowest tag bit of a slice line, and the tag bits that the victim choice compares
  localparam int TAG_LOW = SLICE_LINE_W - TAG_W;
  localparam int NEAR_W = 10;

  // Bank and set of a slice line
  function automatic logic [1:0] line_bank(input logic [SLICE_LINE_W-1:0] line);
    return bank_of({line, 2'b00});
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [SLICE_LINE_W-1:0] line);
    return set_of({line, 2'b00});
  endfunction

  // Host vector of a directory word
  function automatic logic [HOSTS-1:0] word_hosts(input logic [2:0] state, input logic [HOSTS-1:0] sharers,
                                                  input logic [3:0] owner);
    logic [HOSTS-1:0] hosts;
    hosts = '0;
    if (state == DIR_S)
      hosts = sharers;
    if (state == DIR_E)
      hosts[owner] = 1'b1;
    return hosts;
  endfunction

endpackage
