module lpm_tile_key_pipe (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            key_valid,
  input  logic [31:0]     key_value,
  output logic [7:0][3:0] stage_key,
  output logic            first_valid,
  output logic            last_valid
);

  logic [8:0] valid;

  // valid bits
  // They shift every cycle, so each lookup keeps its own slot across gaps.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:0], key_valid};
    end
  end

  assign first_valid = valid[0];
  assign last_valid = valid[8];

  // key shift register
  // Stage s loads only when the lookup moving into it is valid, and keeps only the
  // nibbles that stage s + 1 and later still compare.
  for (genvar stage = 0; stage < 8; stage++) begin : shift
    localparam int WIDTH = 32 - 4 * stage;

    logic [WIDTH-1:0] key;
    logic [WIDTH-1:0] key_next;
    logic             load;
    logic             gated_clk;

    if (stage == 0) begin : first
      assign key_next = key_value;
      assign load = key_valid;
    end else begin : later
      assign key_next = shift[stage-1].key[WIDTH-1:0];
      assign load = valid[stage-1];
    end

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key <= key_next;
    end

    assign stage_key[stage] = key[WIDTH-1 -: 4];
  end

endmodule
