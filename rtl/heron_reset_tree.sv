// Port reset register and replicated reset pipeline
module heron_reset_tree #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              reset_n_in,
  output logic [COPIES-1:0] reset
);

  // Port register
  logic port_reset_n;

  always_ff @(posedge clk)
    port_reset_n <= reset_n_in;

  // Distribution stage
  logic reset_stage;

  always_ff @(posedge clk)
    reset_stage <= ~port_reset_n;

  // Leaf copies, one per region. The keep attributes on the net and on the
  // flop stop synthesis from merging the copies back into one flop.
  for (genvar index = 0; index < COPIES; index++) begin : leaf
    (* keep *) logic reset_copy;

    (* keep *)
    always_ff @(posedge clk)
      reset_copy <= reset_stage;

    assign reset[index] = reset_copy;
  end

endmodule
