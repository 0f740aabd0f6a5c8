module lpm_secded_dec (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // data bit i takes the i-th weight-3 byte in increasing order as its column
  function automatic logic [55:0][7:0] data_columns();
    logic [55:0][7:0] columns;
    int column;
    int weight;
    columns = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        weight = weight + ((value >> bit_number) & 1);
      end
      if (weight == 3) begin
        columns[column] = 8'(value);
        column = column + 1;
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] COLUMN = data_columns();

  logic [7:0]  computed_check;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_error;

  lpm_secded_enc u_check (
    .data  (word[55:0]),
    .check (computed_check)
  );

  assign syndrome = word[63:56] ^ computed_check;

  // syndrome decode
  always_comb begin
    for (int bit_number = 0; bit_number < 56; bit_number++) begin
      flip[bit_number] = syndrome == COLUMN[bit_number];
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      check_error = check_error | (syndrome == 8'(1 << bit_number));
    end
  end

  assign data = word[55:0] ^ flip;
  assign corrected = check_error | (|flip);
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
