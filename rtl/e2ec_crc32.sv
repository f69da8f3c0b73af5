// CRC-32 checker of one port, one 128-bit flit a cycle (IEEE 802.3, reflected, as in zlib).
// The data term of the raw flit is computed and registered one cycle ahead, together with the decoder's correction
// of the header, so the 32-bit state loop adds only the fixed advance of the state and the correction's columns.
// At a packet's logical tail the next state is compared with the residue 0xDEBB20E3, and the result leaves as a
// one-cycle pulse.

module e2ec_crc32
  import e2ec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flit_valid,
  input  logic [DATA_WIDTH-1:0] flit_data,
  input  logic                  flit_first,
  input  logic                  flit_last,
  input  logic [63:0]           flip,
  output logic                  result_valid,
  output logic                  result_ok
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] PRESET = 32'hFFFF_FFFF;

  // Reflected register after 128 data bits, least significant bit first
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [DATA_WIDTH-1:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = state;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      feedback = crc[0] ^ data[i];
      crc = (crc >> 1) ^ (POLYNOMIAL & {32{feedback}});
    end
    return crc;
  endfunction

  // Bit k of the data term is the parity of the data bits selected by DATA_MASKS[128k +: 128]
  function automatic logic [32*DATA_WIDTH-1:0] data_masks();
    logic [32*DATA_WIDTH-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      column = crc_advance(32'h0, DATA_WIDTH'(1) << i);
      for (int k = 0; k < 32; k++) begin
        masks[DATA_WIDTH*k + i] = column[k];
      end
    end
    return masks;
  endfunction

  // Bit k of the advanced state is the parity of the state bits selected by STATE_MASKS[32k +: 32]
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_advance(32'h1 << j, '0);
      for (int k = 0; k < 32; k++) begin
        masks[32*k + j] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [32*DATA_WIDTH-1:0] DATA_MASKS = data_masks();
  localparam logic [32*32-1:0] STATE_MASKS = state_masks();
  localparam logic [31:0] PRESET_ADVANCED = crc_advance(PRESET, '0);

  logic [31:0] data_term;
  logic [31:0] term_q;
  logic [63:0] flip_q;
  logic [31:0] flip_term;
  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic [31:0] state;
  logic [31:0] state_advanced;
  logic [31:0] state_next;

  // Data term
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      data_term[k] = ^(flit_data & DATA_MASKS[DATA_WIDTH*k +: DATA_WIDTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= flit_valid;
      first_q <= flit_first;
      last_q <= flit_last;
    end
  end

  // The correction arrives late in cycle 1, so it is registered as it is and its columns are added in cycle 2.
  always_ff @(posedge clk) begin
    term_q <= data_term;
    flip_q <= flip & {64{flit_first}};
  end

  // The decoder flips at most one header bit, so the correction term is an OR of columns rather than a parity.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      flip_term[k] = |(flip_q & DATA_MASKS[DATA_WIDTH*k +: 64]);
    end
  end

  // State loop
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      state_advanced[k] = ^(state & STATE_MASKS[32*k +: 32]);
    end
  end

  assign state_next = (first_q ? PRESET_ADVANCED : state_advanced) ^ term_q ^ flip_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PRESET;
    end else if (valid_q) begin
      state <= state_next;
    end
  end

  // Residue check at the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_ok <= 1'b0;
    end else begin
      result_valid <= valid_q & last_q;
      result_ok <= valid_q & last_q & (state_next == CRC_RESIDUE);
    end
  end

endmodule
