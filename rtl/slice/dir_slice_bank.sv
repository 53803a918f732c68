// Directory bank of four ways

module dir_slice_bank
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic [SET_W-1:0] read_set,
  input logic clear,
  input logic [SET_W-1:0] clear_set,
  input logic push,
  input word_write_t push_write,
  output logic [WRITE_QUEUE_DEPTH-1:0] queue_valid,
  output word_write_t [WRITE_QUEUE_DEPTH-1:0] queue_slots,
  output logic [2:0] queue_count,
  output logic drain,
  output logic [WAYS-1:0][63:0] read_data
);

  dir_data_t head_data;
  logic [1:0] head_way;
  logic [SET_W-1:0] head_set;
  logic [CHECK_W-1:0] head_check;

  // Write the head word in a cycle without a read or a clear
  assign head_data = queue_slots[0].data;
  assign head_way = queue_slots[0].way;
  assign head_set = queue_slots[0].set;
  assign drain = queue_valid[0] && !read && !clear;

  dir_slice_write_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_write(push_write),
    .pop(drain),
    .valid(queue_valid),
    .slots(queue_slots),
    .count(queue_count)
  );

  dir_secded_encode u_encode (
    .data(head_data),
    .check(head_check)
  );

  // Four macros, one per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic enable;
    logic write;
    logic [SET_W-1:0] address;
    logic [63:0] write_data;

    assign enable = read || clear || (drain && head_way == 2'(way));
    assign write = !read;
    assign address = read ? read_set : (clear ? clear_set : head_set);
    assign write_data = clear ? 64'd0 : {head_check, head_data};

    dir_sram_128x64 u_way (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[way])
    );
  end

endmodule
