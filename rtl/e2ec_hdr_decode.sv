// Header decoder of one port, working on the port's input register in cycle 1.
// It forms the syndrome of the (72,64) Hsiao code, flips back a single data bit and flags a check-bit hit or an
// uncorrectable word, and it checks the corrected initiator against the range. The freshness of the corrected
// timestamp is checked one cycle later, in cycle 2. Field checks are suppressed for an uncorrectable header.

module e2ec_hdr_decode
  import e2ec_pkg::*;
#(
  parameter int NUM_INITIATORS = 32
) (
  input  logic                  clk,

  // Only the header and its check bits are decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FLIT_WIDTH-1:0] flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0]           timebase,
  input  logic                  stale_enable,
  input  logic [11:0]           stale_limit,
  output header_t               header,
  output logic [63:0]           flip,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic                  initiator_bad,
  output logic                  stale
);

  // Column j is the j-th byte of weight 3 for j below 56, else the (j-56)-th byte of weight 5
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    int next_column;
    next_column = 0;
    columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        int ones;
        ones = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && next_column < 64) begin
          columns[8*next_column +: 8] = 8'(value);
          next_column++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  logic [63:0] data;
  logic [7:0]  check_received;
  logic [7:0]  check_computed;
  logic [7:0]  syndrome;
  logic [63:0] corrected_data;
  logic [11:0] timestamp_q;
  logic        timestamp_trusted_q;
  logic [11:0] age;

  assign data = flit[63:0];
  assign check_received = flit[SB_CHECK_LSB +: 8];

  // Check bit k covers the data bits whose column has bit k set
  function automatic logic [511:0] check_masks();
    logic [511:0] masks;
    masks = '0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 64; j++) begin
        masks[64*k + j] = COLUMNS[8*j + k];
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] CHECK_MASKS = check_masks();

  // Syndrome
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check_computed[k] = ^(data & CHECK_MASKS[64*k +: 64]);
    end
  end

  assign syndrome = check_received ^ check_computed;

  // Outcome of every syndrome, so that the flags come from an 8-input function rather than from the 64 matches
  function automatic logic [255:0] correctable_syndromes();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < 8; k++) begin
      table_bits[1 << k] = 1'b1;
    end
    for (int j = 0; j < 64; j++) begin
      table_bits[COLUMNS[8*j +: 8]] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [255:0] CORRECTABLE = correctable_syndromes();

  // Correction
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = (syndrome == COLUMNS[8*j +: 8]);
    end
  end

  assign corrected = CORRECTABLE[syndrome];
  assign uncorrectable = (syndrome != 8'h00) && !CORRECTABLE[syndrome];
  assign corrected_data = data ^ flip;
  assign header = header_t'(corrected_data);

  // Initiator range
  assign initiator_bad = !uncorrectable && (int'(header.initiator) >= NUM_INITIATORS);

  // The age is taken in cycle 2 because the subtraction and compare behind the correction do not fit in cycle 1.
  always_ff @(posedge clk) begin
    timestamp_q <= header.timestamp;
    timestamp_trusted_q <= !uncorrectable;
  end

  assign age = timebase - timestamp_q;
  assign stale = stale_enable && timestamp_trusted_q && (age > stale_limit);

endmodule
