module lpm_key_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [11:0]  key_tag,
  input  logic [31:0]  key_addr,
  output logic         in_valid,
  output logic [11:0]  in_tag,
  output logic [3:0]   col_key_valid,
  output logic [127:0] col_key_value
);

  logic        input_clk;
  logic [31:0] in_key;

  // input register
  lpm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= key_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_tag <= key_tag;
    in_key <= key_addr;
  end

  // column copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_key_valid <= 4'd0;
    end else begin
      col_key_valid <= {4{in_valid}};
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic column_clk;
    logic [31:0] column_key;

    lpm_clock_gate u_gate_column (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_key <= in_key;
    end

    assign col_key_value[32*column +: 32] = column_key;
  end

endmodule
