// Directory constants and flit formats

package dir_pkg;

  // Sizing
  localparam int TRACK_ENTRIES = 12;
  localparam int RWD_ENTRIES = 2;
  localparam int ENTRY_W = 5;
  localparam int CQ_ENTRIES = 16;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int HEAD_QUEUE_DEPTH = 32;
  localparam int RWD_QUEUE_DEPTH = 4;

  // Geometry
  localparam int HEADS = 4;
  localparam int HOSTS = 16;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int SET_W = 7;
  localparam int TAG_W = 34;
  localparam int LINE_W = 45;
  localparam int SLICE_LINE_W = 43;
  localparam int BI_TAG_W = 12;
  localparam int LIFE_W = 5;
  localparam int REQ_TAG_W = 12;

  // Head request and RwD opcodes
  localparam logic [3:0] OP_MEMRDS = 4'h1;
  localparam logic [3:0] OP_MEMRDA = 4'h2;
  localparam logic [3:0] OP_MEMRDI = 4'h3;
  localparam logic [3:0] OP_MEMINV = 4'h4;
  localparam logic [3:0] OP_MEMCLNEVCT = 4'h5;
  localparam logic [3:0] OP_MEMWR = 4'h1;
  localparam logic [3:0] OP_BICONFLICT = 4'h2;

  // Response, BISnp and BIRsp opcodes
  localparam logic [3:0] RSP_CMP = 4'h1;
  localparam logic [3:0] RSP_CMP_S = 4'h2;
  localparam logic [3:0] RSP_CMP_E = 4'h3;
  localparam logic [3:0] RSP_BICONFLICTACK = 4'h4;
  localparam logic [3:0] RSP_ERR = 4'h5;
  localparam logic [3:0] BISNP_INV = 4'h1;
  localparam logic [3:0] BIRSP_I = 4'h1;

  // Memory command state field
  localparam logic [1:0] GRANT_UNTRACKED = 2'd0;
  localparam logic [1:0] GRANT_I = 2'd1;
  localparam logic [1:0] GRANT_S = 2'd2;
  localparam logic [1:0] GRANT_E = 2'd3;

  // Directory states
  localparam logic [2:0] DIR_I = 3'd0;
  localparam logic [2:0] DIR_S = 3'd1;
  localparam logic [2:0] DIR_E = 3'd2;
  localparam logic [2:0] DIR_POISON = 3'd3;

  // Head flits, request and RwD (64 bits)
  typedef struct packed {
    logic reserved;
    logic [LINE_W-1:0] line;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0] host;
    logic [3:0] opcode;
  } head_req_t;

  // Head flit, NDR response (64 bits)
  typedef struct packed {
    logic [43:0] reserved;
    logic [1:0] slice;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0] host;
    logic [3:0] opcode;
  } head_rsp_t;

  // Head flit, BISnp (64 bits)
  typedef struct packed {
    logic reserved;
    logic [LINE_W-1:0] line;
    logic [BI_TAG_W-1:0] bi_tag;
    logic [1:0] host;
    logic [3:0] opcode;
  } head_bisnp_t;

  // Head flit, BIRsp (32 bits)
  typedef struct packed {
    logic [13:0] reserved;
    logic [BI_TAG_W-1:0] bi_tag;
    logic [1:0] host;
    logic [3:0] opcode;
  } head_birsp_t;

  // Memory command (64 bits), at the slice and at the channel port
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [REQ_TAG_W-1:0] tag;
    logic [3:0] host;
    logic [1:0] grant;
    logic write;
  } mem_cmd_t;

  // Slice request and RwD (63 bits); the slice bits of the line are implied by slice_id
  typedef struct packed {
    logic [SLICE_LINE_W-1:0] line;
    logic [REQ_TAG_W-1:0] tag;
    logic [3:0] host;
    logic [3:0] opcode;
  } slice_req_t;

  // Slice response (20 bits)
  typedef struct packed {
    logic [REQ_TAG_W-1:0] tag;
    logic [3:0] host;
    logic [3:0] opcode;
  } slice_rsp_t;

  // Slice BISnp (54 bits)
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [ENTRY_W-1:0] entry;
    logic [3:0] host;
  } slice_bisnp_t;

  // Slice BIRsp (9 bits)
  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [3:0] host;
  } slice_birsp_t;

  // Directory word (64 bits)
  typedef struct packed {
    logic [6:0] check;
    logic [3:0] owner;
    logic [HOSTS-1:0] sharers;
    logic [2:0] state;
    logic [TAG_W-1:0] tag;
  } dir_word_t;

  // Address hashes
  function automatic logic [1:0] slice_of(input logic [LINE_W-1:0] line);
    return line[1:0] ^ line[12:11] ^ line[24:23];
  endfunction

  function automatic logic [1:0] bank_of(input logic [LINE_W-1:0] line);
    return line[3:2] ^ line[14:13] ^ line[26:25];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [LINE_W-1:0] line);
    return line[10:4] ^ line[21:15] ^ line[33:27];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [LINE_W-1:0] line);
    return line[44:11];
  endfunction

  // Rebuild the slice bits of a line from its slice number
  function automatic logic [LINE_W-1:0] full_line(input logic [SLICE_LINE_W-1:0] slice_line, input logic [1:0] slice_id);
    logic [LINE_W-1:0] line;
    line = {slice_line, 2'b00};
    line[1:0] = slice_id ^ line[12:11] ^ line[24:23];
    return line;
  endfunction

  // Rebuild a line from the tag and the place it is stored
  function automatic logic [LINE_W-1:0] line_at(input logic [TAG_W-1:0] tag, input logic [1:0] slice_id,
                                                input logic [1:0] bank, input logic [SET_W-1:0] set);
    logic [LINE_W-1:0] line;
    line = {tag, 11'd0};
    line[10:4] = set ^ line[21:15] ^ line[33:27];
    line[3:2] = bank ^ line[14:13] ^ line[26:25];
    line[1:0] = slice_id ^ line[12:11] ^ line[24:23];
    return line;
  endfunction

endpackage
