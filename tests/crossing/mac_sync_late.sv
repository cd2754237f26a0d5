// Two-flop synchronizer whose first stage may take a changing input one cycle late, for simulation only.
`timescale 1ns / 1ps
module mac_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  realtime source_period;                  // the speed grade's clk period (+period_ns)

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // LAST CHANGE OF EACH BIT
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] old_value;
  realtime          changed_at [WIDTH];
  int               late_samples [WIDTH];

  initial begin
    if (!$value$plusargs("period_ns=%f", source_period)) source_period = 0.9375;
    for (int index = 0; index < WIDTH; index++) begin
      changed_at[index] = -1.0e9;
      late_samples[index] = 0;
    end
  end

  always @(data_in) begin
    for (int index = 0; index < WIDTH; index++)
      if (data_in[index] !== previous[index]) begin
        old_value[index] = previous[index];
        changed_at[index] = $realtime;
      end
    previous = data_in;
  end

  // STAGES
  // A bit that changed within the last source period resolves late half the time.
  always @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++)
      if ($realtime - changed_at[index] < source_period && $urandom_range(1) == 0) begin
        stage1[index] <= old_value[index];
        late_samples[index]++;
      end else begin
        stage1[index] <= data_in[index];
      end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
