// Next directory state of a request

module dir_slice_protocol
  import dir_pkg::*;
(
  input logic [3:0] opcode,
  input logic [3:0] requester,
  input logic [2:0] state,
  input logic [HOSTS-1:0] holders,
  input logic [3:0] owner,
  output logic [HOSTS-1:0] snoop_hosts,
  output logic [2:0] next_state,
  output logic [HOSTS-1:0] next_sharers,
  output logic [3:0] next_owner
);

  logic [HOSTS-1:0] requester_bit;
  logic [HOSTS-1:0] others;
  logic owned_by_requester;

  assign requester_bit = HOSTS'(1) << requester;
  assign others = holders & ~requester_bit;
  assign owned_by_requester = owner == requester;

  // Apply the request to a line in I, S or E; state is I when no holder is left
  always_comb begin
    snoop_hosts = '0;
    next_state = state;
    next_sharers = state == DIR_S ? holders : '0;
    next_owner = state == DIR_E ? owner : 4'd0;
    case (opcode)
      OP_MEMRDS: begin
        if (state == DIR_E && !owned_by_requester) begin
          snoop_hosts = holders;
        end else begin
          next_state = DIR_S;
          next_sharers = (state == DIR_S ? holders : '0) | requester_bit;
          next_owner = 4'd0;
        end
      end
      OP_MEMRDA, OP_MEMINV: begin
        if (state != DIR_I && others != '0) begin
          snoop_hosts = others;
        end else begin
          next_state = DIR_E;
          next_sharers = '0;
          next_owner = requester;
        end
      end
      OP_MEMRDI: begin
        if (state == DIR_E && !owned_by_requester)
          snoop_hosts = holders;
      end
      OP_MEMCLNEVCT: begin
        if (state == DIR_S) begin
          next_sharers = others;
          next_state = others == '0 ? DIR_I : DIR_S;
        end
        if (state == DIR_E && owned_by_requester) begin
          next_state = DIR_I;
          next_owner = 4'd0;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
