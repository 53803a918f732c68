// Response and memory command of a request

module dir_slice_grant
  import dir_pkg::*;
(
  input logic [3:0] opcode,
  output logic install,
  output logic respond,
  output logic [3:0] response,
  output logic memory_read,
  output logic [1:0] grant
);

  // Decode the opcode
  always_comb begin
    install = 1'b0;
    respond = 1'b1;
    response = RSP_ERR;
    memory_read = 1'b0;
    grant = GRANT_I;
    case (opcode)
      OP_MEMRDS: begin
        install = 1'b1;
        response = RSP_CMP_S;
        memory_read = 1'b1;
        grant = GRANT_S;
      end
      OP_MEMRDA: begin
        install = 1'b1;
        response = RSP_CMP_E;
        memory_read = 1'b1;
        grant = GRANT_E;
      end
      OP_MEMINV: begin
        install = 1'b1;
        response = RSP_CMP_E;
        grant = GRANT_E;
      end
      // The read data completes a MemRdI, so it gets no NDR
      OP_MEMRDI: begin
        respond = 1'b0;
        response = RSP_CMP;
        memory_read = 1'b1;
      end
      OP_MEMCLNEVCT: begin
        response = RSP_CMP;
      end
      default: begin
      end
    endcase
  end

endmodule
