// ============================================================================
// sync_cell_model.sv
// Synchronizer model with random capture of changing bits
// ============================================================================

// Stands in for sre_sync_cell in crossing tests. A bit that changed within
// the capture window before an edge resolves to its old or new value at
// random, chosen per bit, so a code that changes several bits at once can be
// seen torn, as a real first stage can see it.
module sre_sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW = 0.4;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] d_before;
  realtime          changed_at [WIDTH];

  initial begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      changed_at[bit_index] = 0.0;
    end
  end

  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== d_before[bit_index]) begin
        changed_at[bit_index] = $realtime;
      end
    end
    d_before = d;
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (($realtime - changed_at[bit_index] < WINDOW) && (stage1[bit_index] !== 1'bx)
          && (($urandom % 2) == 0)) begin
        stage1[bit_index] <= !d[bit_index];
      end else begin
        stage1[bit_index] <= d[bit_index];
      end
    end
    q <= stage1;
  end

endmodule
