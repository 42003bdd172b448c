// stream feeder

module egid_feeder
  import egid_pkg::*;
#(
  parameter int MAX_ITEMS = MAX_TRACKS,
  parameter bit CONFIG_STREAM = 1'b0,
  localparam int COUNT_WIDTH = $clog2(MAX_ITEMS + 1),
  localparam int INDEX_WIDTH = $clog2(MAX_ITEMS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready_allow,
  input  logic load_pending,

  // stream port
  input  logic stream_valid,
  input  logic [63:0] stream_data,
  output logic stream_ready,

  // accepted word, one cycle later
  output logic word_valid,
  output logic [63:0] word,

  // item write
  output logic write_valid,
  output logic [1:0] write_slot,
  output logic [INDEX_WIDTH-1:0] write_index,

  // event slots
  output logic [1:0] head_slot,
  output logic head_valid,
  output logic [11:0] head_bx,
  output logic [NUM_SLOTS-1:0] slot_complete,
  output logic [NUM_SLOTS-1:0] slot_overflow,
  output logic [NUM_SLOTS-1:0] slot_truncated,
  output logic [NUM_SLOTS-1:0][COUNT_WIDTH-1:0] slot_count,

  // scheduler requests
  input  logic consume,
  input  logic consume_drop,
  input  logic release_valid,
  input  logic [1:0] release_slot
);

  logic ready_q;
  logic word_valid_q;
  logic [63:0] word_q;
  logic write_valid_q;
  logic [1:0] write_slot_q;
  logic [INDEX_WIDTH-1:0] write_index_q;

  logic open_q;
  logic [7:0] remaining_q;
  logic [COUNT_WIDTH-1:0] kept_q;
  logic [1:0] current_q;
  logic [1:0] alloc_q;
  logic [1:0] head_q;
  logic header_q;
  logic [1:0] header_slot_q;

  logic [NUM_SLOTS-1:0] busy_q;
  logic [NUM_SLOTS-1:0] waiting_q;
  logic [NUM_SLOTS-1:0] dropped_q;
  logic [NUM_SLOTS-1:0] complete_q;
  logic [NUM_SLOTS-1:0] overflow_q;
  logic [NUM_SLOTS-1:0] truncated_q;
  logic [NUM_SLOTS-1:0][11:0] bx_q;
  logic [NUM_SLOTS-1:0][COUNT_WIDTH-1:0] count_q;
  logic current_overflow_q;

  logic take;
  logic take_header;
  logic take_config_header;
  logic take_item;
  logic [7:0] header_count;
  logic closing;
  logic item_in_event;
  logic full;
  logic item_kept;
  logic item_last;
  logic [1:0] next_alloc;
  logic load_on_port;
  logic load_in_word;
  logic load_block;

  // decode the word on the port
  assign take = stream_valid & ready_q;
  assign take_header = take & (stream_data[63:62] == TYPE_EVENT_HEADER);
  assign take_config_header = take & (stream_data[63:62] == TYPE_CONFIG_HEADER);
  assign take_item = take & (stream_data[63:62] == TYPE_ITEM);
  assign header_count = stream_data[7:0];

  // frame the current event
  assign closing = open_q & (take_header | take_config_header);
  assign item_in_event = take_item & open_q;
  assign full = kept_q == COUNT_WIDTH'(MAX_ITEMS);
  assign item_kept = item_in_event & ~full;
  assign item_last = item_in_event & (remaining_q == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      alloc_q <= '0;
    end else begin
      if (take_header) begin
        open_q <= header_count != 8'd0;
        alloc_q <= alloc_q + 2'd1;
      end else if (take_config_header || item_last) begin
        open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      remaining_q <= header_count;
      kept_q <= '0;
      current_overflow_q <= 1'b0;
      current_q <= alloc_q;
    end else if (item_in_event) begin
      remaining_q <= remaining_q - 8'd1;
      if (full) begin
        current_overflow_q <= 1'b1;
      end else begin
        kept_q <= kept_q + 1'b1;
      end
    end
  end

  // register the word and its write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      word_valid_q <= take;
      write_valid_q <= item_kept;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= stream_data;
    write_slot_q <= current_q;
    write_index_q <= kept_q[INDEX_WIDTH-1:0];
  end

  // Record the new slot a cycle after its header to keep the port's fan-out small.
  // Neither the pairing nor the ready check needs that slot any earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_q <= 1'b0;
    end else begin
      header_q <= take_header;
    end
  end

  always_ff @(posedge clk) begin
    header_slot_q <= alloc_q;
  end

  // allocate, fill and free the event slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      waiting_q <= '0;
      head_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (header_q && header_slot_q == 2'(s)) begin
          busy_q[s] <= 1'b1;
          waiting_q[s] <= 1'b1;
        end else begin
          if ((release_valid && release_slot == 2'(s)) || (dropped_q[s] && complete_q[s])) begin
            busy_q[s] <= 1'b0;
          end
          if (consume && head_q == 2'(s)) begin
            waiting_q[s] <= 1'b0;
          end
        end
      end
      if (consume) begin
        head_q <= head_q + 2'd1;
      end
    end
  end

  // Items of the current event can arrive in the cycle that its slot is noted, so
  // their flags are set after the slot's start values.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (header_q && header_slot_q == 2'(s)) begin
        bx_q[s] <= word_q[43:32];
        complete_q[s] <= word_q[7:0] == 8'd0;
        truncated_q[s] <= 1'b0;
        dropped_q[s] <= 1'b0;
      end
      if (current_q == 2'(s)) begin
        if (take_header) begin
          count_q[s] <= kept_q;
          overflow_q[s] <= current_overflow_q;
        end
        if (item_last || closing) begin
          complete_q[s] <= 1'b1;
        end
        if (closing) begin
          truncated_q[s] <= 1'b1;
        end
      end
      if (consume && consume_drop && head_q == 2'(s)) begin
        dropped_q[s] <= 1'b1;
      end
    end
  end

  // Hold the stream when a header taken next cycle could find no free slot. On the
  // cluster stream also hold it from the cycle after a load command until the copy ends.
  assign next_alloc = alloc_q + 2'(take_header);
  assign load_on_port = take_config_header & (stream_data[61:60] == OPCODE_LOAD);
  assign load_in_word = word_valid_q & (word_q[63:62] == TYPE_CONFIG_HEADER) & (word_q[61:60] == OPCODE_LOAD);
  assign load_block = CONFIG_STREAM & (load_on_port | load_in_word | load_pending);

  always_ff @(posedge clk) begin
    ready_q <= ready_allow & ~busy_q[next_alloc] & ~load_block;
  end

  assign stream_ready = ready_q;
  assign word_valid = word_valid_q;
  assign word = word_q;
  assign write_valid = write_valid_q;
  assign write_slot = write_slot_q;
  assign write_index = write_index_q;
  assign head_slot = head_q;
  assign head_valid = waiting_q[head_q];
  assign head_bx = bx_q[head_q];
  assign slot_complete = complete_q;
  assign slot_truncated = truncated_q;

  // The current event keeps its item count and overflow flag in the framing
  // registers, which go to its slot when the next event header arrives.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    assign slot_count[s] = (current_q == 2'(s)) ? kept_q : count_q[s];
    assign slot_overflow[s] = (current_q == 2'(s)) ? current_overflow_q : overflow_q[s];
  end

  header_finds_free_slot: assert property (
    @(posedge clk) disable iff (!rst_n) take_header |-> !busy_q[alloc_q]
  );

  consume_only_waiting: assert property (
    @(posedge clk) disable iff (!rst_n) consume |-> waiting_q[head_q]
  );

endmodule
