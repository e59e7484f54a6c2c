// ============================================================================
// hdc_rls_seq.sv : RLS block and row sequencer
// ============================================================================

module hdc_rls_seq
  import hdc_pkg::*;
#(
  parameter int ROW_CYCLES  = 280,
  parameter int FETCH_CYCLE = 166
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    peer_rst,
  input  logic                    adapt_en,

  // Requests and handshakes
  input  logic                    block_ready,
  input  logic                    outstanding,
  input  logic                    init_pending,
  input  logic                    coef_pending,
  input  logic                    resync_pending,
  input  logic                    fetch_slot,
  input  logic                    coef_slot,
  output logic                    init_taken,
  output logic                    coef_taken,
  output logic                    resync_taken,
  output logic                    send,
  output logic                    release_block,
  output logic                    busy,
  output logic                    load_busy,

  // Row schedule
  output logic                    row_active,
  output logic [8:0]              cycle,
  output logic                    row_regularise,
  output logic                    row_end,
  output logic                    fetch,
  output logic [ROW_ADDR_W-1:0]   fetch_addr,
  output logic                    load_row,
  output logic                    load_regularise,
  output logic [3:0]              load_index,

  // Commands to the data path
  output logic                    init_apply,
  output logic                    coef_apply,
  output logic                    block_start,
  output logic                    rebase,
  output logic [3:0]              rebase_index,

  // Status
  output logic [15:0]             blocks_done,
  output logic [31:0]             row_cycles
);

  localparam logic [8:0] ROW_LAST   = 9'(ROW_CYCLES - 1);
  localparam logic [8:0] NEXT_FETCH = 9'(FETCH_CYCLE);
  localparam logic [3:0] LAST_INDEX = 4'(NB - 1);
  localparam int         ACK_HOLD   = 2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FETCH,
    S_ROW,
    S_SEND_WAIT,
    S_REBASE,
    S_ACK_WAIT,
    S_RELEASE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Command pick-up
  // --------------------------------------------------------------------------

  logic idle;
  logic block_last;
  logic take_resync;
  logic take_resync_end;
  logic take_send;
  logic take_init;
  logic take_block;
  logic send_needed;
  logic wait_low;

  assign idle        = (state == S_IDLE);
  assign take_resync = idle & resync_pending & ~peer_rst & ~resync_taken;
  assign take_send   = idle & ~take_resync & send_needed;
  assign take_init   = idle & ~take_resync & ~send_needed & init_pending & ~init_taken;
  assign take_block  = idle & ~take_resync & ~send_needed & ~take_init & ~init_pending & block_ready & ~wait_low;

  // The send and release that end a block also serve a resync request.
  assign take_resync_end = row_end & block_last & resync_pending & ~peer_rst & ~resync_taken;

  // A COEF write is taken in any state, as soon as its entry of the dw ring
  // passes the write point, so a write during a block reaches w within one
  // turn of the ring and the block's rows leave that coefficient alone.
  assign coef_apply = coef_pending & ~coef_taken & coef_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_taken <= 1'b0;
      init_taken <= 1'b0;
    end else begin
      coef_taken <= coef_apply;
      init_taken <= take_init;
    end
  end

  assign init_apply = take_init;
  assign busy       = ~idle | send_needed;

  // --------------------------------------------------------------------------
  // Row counters
  // --------------------------------------------------------------------------

  logic [6:0] row_count;
  logic [3:0] reg_index;
  logic       next_capture;
  logic       next_regularise;
  logic [3:0] next_index;

  assign row_active = (state == S_ROW);
  assign row_end    = row_active & (cycle == ROW_LAST);
  assign block_last = row_regularise & (reg_index == LAST_INDEX);

  // The next row is chosen at the fetch point, so a block that loses
  // ADAPT_EN goes on to its regularisation at the next row boundary.
  always_ff @(posedge clk) begin
    if (row_active && cycle == NEXT_FETCH) begin
      next_capture    <= ~row_regularise & (row_count != 7'd127) & adapt_en;
      next_regularise <= row_regularise | (row_count == 7'd127) | ~adapt_en;
      next_index      <= row_regularise ? reg_index + 4'd1 : 4'd0;
    end
  end

  // The first row of a block is fetched two cycles before phase 0 and loaded
  // in the last cycle of a ring turn, so every row starts at phase 0.
  assign fetch      = (state == S_FETCH & ~load_row & fetch_slot) | (row_active & (cycle == NEXT_FETCH) & ~row_regularise & (row_count != 7'd127) & adapt_en);
  assign fetch_addr = (state == S_FETCH) ? '0 : row_count + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_row <= 1'b0;
    end else begin
      load_row <= (state == S_FETCH & ~load_row & fetch_slot) | (row_active & (cycle == NEXT_FETCH) & ~block_last);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_FETCH) begin
      load_regularise <= 1'b0;
      load_index      <= 4'd0;
    end else if (row_active && cycle == NEXT_FETCH) begin
      load_regularise <= row_regularise | (row_count == 7'd127) | ~adapt_en;
      load_index      <= row_regularise ? reg_index + 4'd1 : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  logic                 release_after;
  logic                 block_end;
  logic [1:0]           hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      cycle          <= '0;
      row_count      <= '0;
      reg_index      <= '0;
      row_regularise <= 1'b0;
      rebase_index   <= '0;
      release_after  <= 1'b0;
      block_end      <= 1'b0;
      hold           <= '0;
      send           <= 1'b0;
      release_block  <= 1'b0;
      resync_taken   <= 1'b0;
      wait_low       <= 1'b0;
    end else begin
      send          <= 1'b0;
      release_block <= 1'b0;
      resync_taken  <= take_resync | take_resync_end;

      if (!block_ready) begin
        wait_low <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (take_resync) begin
            release_after <= 1'b1;
            block_end     <= 1'b0;
            state         <= S_SEND_WAIT;
          end else if (take_send) begin
            release_after <= 1'b0;
            block_end     <= 1'b0;
            state         <= S_SEND_WAIT;
          end else if (take_block && adapt_en) begin
            state <= S_FETCH;
          end else if (take_block) begin
            release_block <= 1'b1;
            wait_low      <= 1'b1;
          end
        end

        S_FETCH: begin
          row_count      <= '0;
          reg_index      <= '0;
          row_regularise <= 1'b0;
          cycle          <= '0;
          if (load_row) begin
            state <= S_ROW;
          end
        end

        S_ROW: begin
          if (cycle != ROW_LAST) begin
            cycle <= cycle + 9'd1;
          end else if (block_last) begin
            release_after <= 1'b1;
            block_end     <= 1'b1;
            state         <= S_SEND_WAIT;
          end else begin
            cycle          <= '0;
            row_regularise <= next_regularise;
            reg_index      <= next_index;
            if (next_capture) begin
              row_count <= row_count + 7'd1;
            end
          end
        end

        S_SEND_WAIT: begin
          rebase_index <= '0;
          if (!outstanding) begin
            state <= S_REBASE;
          end
        end

        S_REBASE: begin
          rebase_index <= rebase_index + 4'd1;
          if (rebase_index == LAST_INDEX) begin
            send  <= 1'b1;
            hold  <= 2'(ACK_HOLD);
            state <= S_ACK_WAIT;
          end
        end

        S_ACK_WAIT: begin
          if (hold != '0) begin
            hold <= hold - 2'd1;
          end else if (!outstanding) begin
            state <= release_after ? S_RELEASE : S_IDLE;
          end
        end

        S_RELEASE: begin
          release_block <= 1'b1;
          wait_low      <= 1'b1;
          state         <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign rebase      = (state == S_REBASE);
  assign load_busy   = send_needed | (state == S_SEND_WAIT) | (state == S_REBASE) | (state == S_ACK_WAIT);
  assign block_start = (state == S_FETCH);

  // --------------------------------------------------------------------------
  // Coefficient send request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      send_needed <= 1'b0;
    end else if (coef_apply) begin
      send_needed <= 1'b1;
    end else if (state == S_SEND_WAIT && !outstanding) begin
      send_needed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [15:0] row_length;
  logic [15:0] row_most;

  assign row_length = 16'(cycle) + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_done <= '0;
    end else if (state == S_RELEASE && block_end) begin
      blocks_done <= blocks_done + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_cycles <= '0;
    end else if (init_apply) begin
      row_cycles[31:16] <= '0;
    end else if (row_end && !row_regularise) begin
      row_cycles[15:0] <= row_length;
      if (row_length > row_most) begin
        row_cycles[31:16] <= row_length;
      end
    end
  end

  assign row_most = row_cycles[31:16];

endmodule
