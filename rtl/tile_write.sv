// ----------------------------------------------------------------------------
// tile_write.sv  tile port buffer, window state and writes
// ----------------------------------------------------------------------------

module tile_write (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_core_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [11:0]  tile_addr,
  input  logic [127:0] tile_data,

  input  logic         window_release,

  output logic         wr_last_en,
  output logic         wr_golden_en,
  output logic         wr_src_en,
  output logic [6:0]   wr_row,
  output logic [2:0]   wr_group,
  output logic [127:0] wr_data,

  output logic [1:0]   window_state,
  output logic [3:0]   window_id,
  output logic         ev_beat_dropped,
  output logic         ev_beat_discarded
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_LOADING = 2'd1;
  localparam logic [1:0] STATE_HELD    = 2'd2;

  localparam logic [1:0] WINDOW_SOURCE  = 2'd0;
  localparam logic [1:0] WINDOW_LAST    = 2'd1;
  localparam logic [1:0] WINDOW_GOLDEN  = 2'd2;
  localparam logic [1:0] WINDOW_COMMAND = 2'd3;

  localparam logic [3:0] COMMAND_START    = 4'd1;
  localparam logic [3:0] COMMAND_COMPLETE = 4'd2;

  // --------------------------------------------------------------------------
  // Input buffer, two entries
  // --------------------------------------------------------------------------

  logic [11:0]  entry_addr [2];
  logic [127:0] entry_data [2];
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;

  assign push = tile_valid & tile_ready;
  assign pop  = (count != 2'd0) & (window_state != STATE_HELD);

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // The free entry loads on every ready cycle, valid or not, to keep the late
  // tile_valid pin off the 280 load enables. Only push moves the tail.
  always_ff @(posedge clk) begin
    if (tile_ready) begin
      entry_addr[tail] <= tile_addr;
      entry_data[tail] <= tile_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      head  <= head ^ pop;
      tail  <= tail ^ push;
      count <= count_next;
    end
  end

  // Ready for the next edge means an entry is still free after this one
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= count_next != 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Head beat decode
  // --------------------------------------------------------------------------

  logic [11:0]  head_addr;
  logic [127:0] head_data;
  logic [1:0]   head_window;
  logic         is_command;
  logic         is_start;
  logic         is_complete;
  logic         outside;
  logic         loading;
  logic         write_beat;
  logic         drop_beat;
  logic         discard_beat;

  assign head_addr   = entry_addr[head];
  assign head_data   = entry_data[head];
  assign head_window = head_addr[11:10];

  assign is_command  = head_window == WINDOW_COMMAND;
  assign is_start    = is_command & (head_data[3:0] == COMMAND_START);
  assign is_complete = is_command & (head_data[3:0] == COMMAND_COMPLETE);

  // Source rows 64 and up or groups 4 and up lie outside the superblock
  assign outside = (head_window == WINDOW_SOURCE) & (head_addr[9] | head_addr[2]);

  assign loading      = window_state == STATE_LOADING;
  assign write_beat   = pop & loading & ~is_command & ~outside;
  assign drop_beat    = pop & loading & outside;
  assign discard_beat = pop & (loading ? is_command & ~is_start & ~is_complete
                                       : ~is_start);

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      window_state <= STATE_IDLE;
      window_id    <= 4'd0;
    end else begin
      case (window_state)
        STATE_IDLE, STATE_LOADING: begin
          if (pop & is_start) begin
            window_state <= STATE_LOADING;
            window_id    <= head_data[11:8];
          end else if (pop & loading & is_complete) begin
            window_state <= STATE_HELD;
          end
        end
        STATE_HELD: begin
          if (window_release) begin
            window_state <= STATE_IDLE;
          end
        end
        default: begin
          window_state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write and event registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      wr_src_en         <= 1'b0;
      wr_last_en        <= 1'b0;
      wr_golden_en      <= 1'b0;
      ev_beat_dropped   <= 1'b0;
      ev_beat_discarded <= 1'b0;
    end else begin
      wr_src_en         <= write_beat & (head_window == WINDOW_SOURCE);
      wr_last_en        <= write_beat & (head_window == WINDOW_LAST);
      wr_golden_en      <= write_beat & (head_window == WINDOW_GOLDEN);
      ev_beat_dropped   <= drop_beat;
      ev_beat_discarded <= discard_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wr_row   <= head_addr[9:3];
      wr_group <= head_addr[2:0];
      wr_data  <= head_data;
    end
  end

endmodule
