// load sequencer

module egid_load_sequencer
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // load command from the decoder
  input  logic load_request,
  input  logic load_image,

  // events ahead of the load
  input  logic events_idle,
  input  logic pipeline_busy,

  // tree memory read
  output logic memory_read,
  output logic [6:0] memory_read_addr,
  input  logic [63:0] memory_read_data,

  // state
  output logic load_pending,
  output logic loaded,

  // load bus, one register per column
  output logic [NUM_COLUMNS-1:0] load_valid,
  output logic [NUM_COLUMNS-1:0][6:0] load_addr,
  output logic [NUM_COLUMNS-1:0][31:0] load_data
);

  localparam int LAST_STEP = LOAD_WORDS + 1;

  logic pending_q;
  logic copying_q;
  logic loaded_q;
  logic image_q;
  logic [7:0] step_q;

  logic bus_valid_q;
  logic [6:0] bus_addr_q;
  logic [31:0] bus_data_q;
  logic [NUM_COLUMNS-1:0] column_valid_q;
  logic [NUM_COLUMNS-1:0][6:0] column_addr_q;
  logic [NUM_COLUMNS-1:0][31:0] column_data_q;

  logic copy_start;
  logic copy_done;
  logic bus_step;

  // wait until the events ahead have left the tiles
  assign copy_start = pending_q & ~copying_q & events_idle & ~pipeline_busy;
  assign copy_done = copying_q & (step_q == 8'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      copying_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      if (load_request) begin
        pending_q <= 1'b1;
      end else if (copy_done) begin
        pending_q <= 1'b0;
      end
      if (copy_start) begin
        copying_q <= 1'b1;
      end else if (copy_done) begin
        copying_q <= 1'b0;
      end
      if (copy_done) begin
        loaded_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      image_q <= load_image;
    end
    if (copy_start) begin
      step_q <= '0;
    end else if (copying_q) begin
      step_q <= step_q + 8'd1;
    end
  end

  // Read a word on every even step. The memory output holds for two cycles, the low
  // half going out on the next step and the high half on the one after.
  assign memory_read = copying_q & ~step_q[0] & (step_q < 8'(LOAD_WORDS));
  assign memory_read_addr = {image_q, step_q[6:1]};

  assign bus_step = copying_q & (step_q != 8'd0) & (step_q <= 8'(LOAD_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= bus_step;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr_q <= step_q[6:0] - 7'd1;
    bus_data_q <= step_q[0] ? memory_read_data[31:0] : memory_read_data[63:32];
  end

  // repeat the bus in every column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      column_valid_q <= {NUM_COLUMNS{bus_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    column_addr_q <= {NUM_COLUMNS{bus_addr_q}};
    column_data_q <= {NUM_COLUMNS{bus_data_q}};
  end

  assign load_pending = pending_q;
  assign loaded = loaded_q;
  assign load_valid = column_valid_q;
  assign load_addr = column_addr_q;
  assign load_data = column_data_q;

endmodule
