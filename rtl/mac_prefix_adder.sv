// Adder with a Sklansky parallel-prefix carry network and a carry input.
module mac_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH:0]   carry     // carry into each bit, carry[WIDTH] is the carry out
);

  localparam int NODES = WIDTH + 1;
  localparam int LEVELS = $clog2(NODES);

  // PREFIX NETWORK
  // Node 0 is the carry input, node i+1 is bit i, so the group generate of
  // nodes 0 to i is the carry into bit i.
  logic [NODES-1:0] generate_bits;
  logic [NODES-1:0] propagate_bits;

  always_comb begin
    generate_bits = {a & b, carry_in};
    propagate_bits = {a ^ b, 1'b0};

    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < NODES; node++) begin
        if (node[level]) begin
          generate_bits[node] = generate_bits[node] | (propagate_bits[node] & generate_bits[((node >> level) << level) - 1]);
          propagate_bits[node] = propagate_bits[node] & propagate_bits[((node >> level) << level) - 1];
        end
      end
    end
  end

  // SUM
  assign carry = generate_bits;
  assign sum = a ^ b ^ carry[WIDTH-1:0];

endmodule
