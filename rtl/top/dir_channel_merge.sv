// Memory channel merge of slice and pooled commands

module dir_channel_merge #(
  parameter int POOLED_DEPTH = 3
) (
  input logic clk,
  input logic reset,

  input logic launch_valid,
  input logic [63:0] launch_data,
  output logic credit_return,

  input logic slice_valid,
  output logic slice_ready,
  input logic [63:0] slice_data,

  output logic mem_valid,
  input logic mem_ready,
  output logic [63:0] mem_data
);

  localparam int POOLED_COUNT_W = $clog2(POOLED_DEPTH + 1);

  logic [POOLED_COUNT_W-1:0] pooled_count;
  logic [63:0] pooled_head;
  logic pooled_valid;
  logic skid_valid;
  logic [63:0] skid_data;
  logic slice_live;
  logic slice_stream_valid;
  logic [63:0] slice_stream_data;
  logic accept;
  logic [1:0] grant;
  logic take_slice;
  logic take_pooled;
  logic skid_valid_next;

  // Queue pooled commands that crossed the slice row
  dir_fifo #(
    .WIDTH(64),
    .DEPTH(POOLED_DEPTH)
  ) u_pooled_queue (
    .clk(clk),
    .reset(reset),
    .push(launch_valid),
    .push_data(launch_data),
    .pop(take_pooled),
    .head(pooled_head),
    .count(pooled_count)
  );

  assign pooled_valid = pooled_count != '0;

  // Present the slice command, from the skid register if one waits there
  assign slice_live = slice_valid && slice_ready;
  assign slice_stream_valid = skid_valid || slice_live;
  assign slice_stream_data = skid_valid ? skid_data : slice_data;

  // Merge both streams round robin into the port register
  assign accept = !mem_valid || mem_ready;

  dir_round_robin #(
    .COUNT(2)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request({pooled_valid && accept, slice_stream_valid && accept}),
    .grant(grant)
  );

  assign take_slice = grant[0];
  assign take_pooled = grant[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_valid <= 1'b0;
      mem_data <= '0;
    end else if (accept) begin
      mem_valid <= take_slice || take_pooled;
      if (take_slice)
        mem_data <= slice_stream_data;
      else if (take_pooled)
        mem_data <= pooled_head;
    end
  end

  // Park a slice command that lost the merge or met a full port
  assign skid_valid_next = skid_valid ? !take_slice : slice_live && !take_slice;

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && slice_live)
      skid_data <= slice_data;
  end

  // Accept from the slice only while the skid register is free
  always_ff @(posedge clk) begin
    if (reset)
      slice_ready <= 1'b0;
    else
      slice_ready <= !skid_valid_next;
  end

  // Return a credit to the launch side for each pooled command sent
  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= 1'b0;
    else
      credit_return <= take_pooled;
  end

endmodule
