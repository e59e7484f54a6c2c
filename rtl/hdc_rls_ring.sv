// ============================================================================
// hdc_rls_ring.sv : Eight-entry rotating vector register
// ============================================================================

// The ring rotates on every edge, so entries need no hold multiplexer. An
// entry that is at position 0 in a cycle is back there eight cycles later.
// In insert mode the loop passes through one extra stage, which delays
// every entry by one cycle per turn.
//
// Odd positions store the complement of their entry. The kit's flops have
// an inverted output only, so each stage then feeds the next one without
// an inverter.

module hdc_rls_ring #(
  parameter int W = 28
) (
  input  logic           clk,
  input  logic           clear,
  input  logic           insert,
  input  logic           load,
  input  logic [8*W-1:0] load_data,
  input  logic           head_we,
  input  logic [W-1:0]   head_data,
  input  logic           second_we,
  input  logic [W-1:0]   second_data,
  input  logic           tail_we,
  input  logic [W-1:0]   tail_data,
  output logic [8*W-1:0] slots
);

  logic [W-1:0] entry [8];
  logic [W-1:0] value [8];
  logic [W-1:0] extra;

  for (genvar p = 0; p < 8; p++) begin : g_value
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
  logic [W-1:0] shifted [8];

  for (genvar p = 0; p < 7; p++) begin : g_shift
    assign shifted[p] = value[p+1];
  end

  assign shifted[7] = insert ? extra : value[0];

  for (genvar p = 0; p < 8; p++) begin : g_entry
    logic         write;
    logic [W-1:0] data;
    logic [W-1:0] next;

    if (p == 0) begin : g_head
      assign write = head_we;
      assign data  = head_data;
    end else if (p == 1) begin : g_second
      assign write = second_we;
      assign data  = second_data;
    end else if (p == 7) begin : g_tail
      assign write = tail_we;
      assign data  = tail_data;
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

  for (genvar p = 0; p < 8; p++) begin : g_slot
    assign slots[W*p +: W] = value[p];
  end

endmodule
