module lpm_secded_enc (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // data bit i takes the i-th weight-3 byte in increasing order as its column
  function automatic logic [7:0][55:0] check_masks();
    logic [7:0][55:0] masks;
    int column;
    int weight;
    masks = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        weight = weight + ((value >> bit_number) & 1);
      end
      if (weight == 3) begin
        for (int bit_number = 0; bit_number < 8; bit_number++) begin
          masks[bit_number][column] = ((value >> bit_number) & 1) == 1;
        end
        column = column + 1;
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][55:0] CHECK_MASK = check_masks();

  always_comb begin
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      check[bit_number] = ^(data & CHECK_MASK[bit_number]);
    end
  end

endmodule
