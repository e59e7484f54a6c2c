// ============================================================================
// hdc_rls_ring.sv : Rotating vector register of N entries
// ============================================================================

// The ring rotates on every edge, so entries need no hold multiplexer. An
// entry that is at position 0 in a cycle is back there N cycles later.
// In insert mode the loop passes through one extra stage, which delays
// every entry by one cycle per turn.
//
// A write into position p replaces the entry that was at position p + 1.
// The result port sits at position RESULT_POS. Where it shares the tail
// position (N = 6), the tail write wins.
//
// Odd positions store the complement of their entry. The kit's flops have
// an inverted output only, so each stage then feeds the next one without
// an inverter.

module hdc_rls_ring #(
  parameter int N          = 8,
  parameter int W          = 28,
  parameter int RESULT_POS = 1
) (
  input  logic           clk,
  input  logic           clear,
  input  logic           insert,
  input  logic           load,
  input  logic [N*W-1:0] load_data,
  input  logic           head_we,
  input  logic [W-1:0]   head_data,
  input  logic           result_we,
  input  logic [W-1:0]   result_data,
  input  logic           tail_we,
  input  logic [W-1:0]   tail_data,
  output logic [N*W-1:0] slots
);

  logic [W-1:0] entry [N];
  logic [W-1:0] value [N];
  logic [W-1:0] extra;

  for (genvar p = 0; p < N; p++) begin : g_value
    if (p % 2 == 1) begin : g_odd
      assign value[p] = ~entry[p];
    end else begin : g_even
      assign value[p] = entry[p];
    end
  end

  always_ff @(posedge clk) begin
    extra <= value[0];
  end

  // Next value of each position when nothing is written there
  logic [W-1:0] shifted [N];

  for (genvar p = 0; p < N - 1; p++) begin : g_shift
    assign shifted[p] = value[p+1];
  end

  assign shifted[N-1] = insert ? extra : value[0];

  for (genvar p = 0; p < N; p++) begin : g_entry
    logic         write;
    logic [W-1:0] data;
    logic [W-1:0] next;

    if (p == N - 1 && p == RESULT_POS) begin : g_tail_result
      assign write = tail_we | result_we;
      assign data  = tail_we ? tail_data : result_data;
    end else if (p == N - 1) begin : g_tail
      assign write = tail_we;
      assign data  = tail_data;
    end else if (p == RESULT_POS) begin : g_result
      assign write = result_we;
      assign data  = result_data;
    end else if (p == 0) begin : g_head
      assign write = head_we;
      assign data  = head_data;
    end else begin : g_plain
      assign write = 1'b0;
      assign data  = '0;
    end

    // A write wins over a clear, so a flag set in the cycle of a clear stays.
    always_comb begin
      if (write) begin
        next = data;
      end else if (clear) begin
        next = '0;
      end else if (load) begin
        next = load_data[W*p +: W];
      end else begin
        next = shifted[p];
      end
    end

    if (p % 2 == 1) begin : g_store_odd
      always_ff @(posedge clk) begin
        entry[p] <= ~next;
      end
    end else begin : g_store_even
      always_ff @(posedge clk) begin
        entry[p] <= next;
      end
    end
  end

  for (genvar p = 0; p < N; p++) begin : g_slot
    assign slots[W*p +: W] = value[p];
  end

endmodule
