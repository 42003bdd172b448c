// configuration decoder

module egid_config_decoder
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // accepted cluster stream word
  input  logic word_valid,
  input  logic [63:0] word,

  // tree memory write
  output logic memory_write,
  output logic [6:0] memory_write_addr,
  output logic [63:0] memory_write_data,

  // load command
  output logic load_request,
  output logic load_image
);

  logic open_q;
  logic high_half_q;
  logic [6:0] addr_q;
  logic [7:0] words_left_q;
  logic [31:0] low_half_q;

  logic memory_write_q;
  logic [6:0] memory_write_addr_q;
  logic [63:0] memory_write_data_q;

  logic any_header;
  logic config_header;
  logic write_header;
  logic data_in_packet;
  logic high_half_in;

  // decode the word
  assign any_header = word_valid & (word[63:62] == TYPE_EVENT_HEADER || word[63:62] == TYPE_CONFIG_HEADER);
  assign config_header = word_valid & (word[63:62] == TYPE_CONFIG_HEADER);
  assign write_header = config_header & (word[61:60] == OPCODE_WRITE);
  assign data_in_packet = word_valid & (word[63:62] == TYPE_CONFIG_DATA) & open_q;
  assign high_half_in = data_in_packet & high_half_q;

  // Any header ends a write packet that is still short of data words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (any_header) begin
      open_q <= write_header & (word[39:32] != 8'd0);
    end else if (high_half_in && words_left_q == 8'd1) begin
      open_q <= 1'b0;
    end
  end

  // pair the halves of each memory word
  always_ff @(posedge clk) begin
    if (any_header) begin
      high_half_q <= 1'b0;
      addr_q <= word[54:48];
      words_left_q <= word[39:32];
    end else if (data_in_packet) begin
      high_half_q <= ~high_half_q;
      if (high_half_q) begin
        addr_q <= addr_q + 7'd1;
        words_left_q <= words_left_q - 8'd1;
      end else begin
        low_half_q <= word[31:0];
      end
    end
  end

  // write when the high half arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_write_q <= 1'b0;
    end else begin
      memory_write_q <= high_half_in;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_addr_q <= addr_q;
    memory_write_data_q <= {word[31:0], low_half_q};
  end

  assign memory_write = memory_write_q;
  assign memory_write_addr = memory_write_addr_q;
  assign memory_write_data = memory_write_data_q;

  assign load_request = config_header & (word[61:60] == OPCODE_LOAD);
  assign load_image = word[48];

endmodule
