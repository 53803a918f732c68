// Way choice for a line that misses

module dir_slice_victim
  import dir_pkg::*;
(
  input logic [WAYS-1:0] empty,
  input logic [WAYS-1:0] live,
  input logic [WAYS-1:0] poisoned,
  input logic [WAYS-1:0] held,
  input logic [WAYS-1:0] near,
  input logic [WAYS-1:0] own_victim,
  input logic [1:0] pointer,
  output logic found,
  output logic evict,
  output logic [1:0] way,
  output logic [WAYS-1:0] way_grant,
  output logic all_poisoned,
  output logic retry
);

  logic [WAYS-1:0] free;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] free_grant;
  logic [1:0] free_way;
  logic free_any;
  logic [1:0] victim_way;
  logic victim_any;

  // Own victim first, then an empty way that no other entry holds
  assign free = own_victim != '0 ? own_victim : (empty & ~held);

  dir_slice_first #(.WIDTH(WAYS), .INDEX_W(2)) u_first_free (
    .request(free),
    .grant(free_grant),
    .index(free_way),
    .any(free_any)
  );

  // Evict a live way that no entry holds and no younger lookup reads, from a rotating start
  assign candidate = live & ~held & ~near;

  always_comb begin
    victim_any = 1'b0;
    victim_way = pointer;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (candidate[2'(pointer + 2'(step))]) begin
        victim_any = 1'b1;
        victim_way = 2'(pointer + 2'(step));
      end
    end
  end

  assign found = free_any || victim_any;
  assign way_grant = free_any ? free_grant : (WAYS'(1) << victim_way);
  assign evict = !free_any;
  assign way = free_any ? free_way : victim_way;
  assign all_poisoned = &poisoned;
  assign retry = |(live & ~held & near);

endmodule
