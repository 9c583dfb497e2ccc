module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // plain flops sample the raw reset because no ASAP7 scan flop has an
  // asynchronous reset, so the pin must stay low for the whole stage chain
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~reset_n};
  end

  assign rst = stage[STAGES-1];

endmodule
