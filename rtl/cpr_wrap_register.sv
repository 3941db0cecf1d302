// Louvar-CPR middle channel wrap register
module cpr_wrap_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
