module lpm_tile_stage #(
  parameter int ENTRIES = 64,
  parameter int STAGE = 1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [3:0]              key_nibble,
  input  logic [ENTRIES-1:0][3:0] value_nibble,
  input  logic [ENTRIES-1:0][3:0] mask_nibble,
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0]      match_in,
  output logic [ENTRIES-1:0]      match_out
);

  localparam int GROUP = 8;

  logic [ENTRIES-1:0]       entry_enable;
  logic [ENTRIES/GROUP-1:0] group_clk;

  // match flop clock gates, one per group of eight entries
  // A gate per entry would cost as much area as the flop it gates, so eight
  // entries share one; a flop whose own enable is low then reloads its 0.
  for (genvar group = 0; group < ENTRIES/GROUP; group++) begin : gate
    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (|entry_enable[group*GROUP +: GROUP]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : row
    logic [3:0] key_isolated;
    logic [3:0] bit_match;
    logic       nibble_match;
    logic       match_next;
    logic       match;

    // operand isolation
    // This AND is redundant for the result and must survive synthesis, because it
    // holds the compare inputs still once the entry has missed.
    assign key_isolated = key_nibble & {4{match_in[entry]}};

    assign bit_match = ~(mask_nibble[entry] & (key_isolated ^ value_nibble[entry]));
    assign nibble_match = &bit_match;

    // the last stage also requires the entry to be valid now
    if (STAGE == 8) begin : last
      assign match_next = match_in[entry] & nibble_match & entry_valid[entry];
    end else begin : middle
      assign match_next = match_in[entry] & nibble_match;
    end

    // a missed entry clocks its match flop once to clear it, then stops
    assign entry_enable[entry] = match_in[entry] | match | reset;

    always_ff @(posedge group_clk[entry/GROUP]) begin
      if (reset) begin
        match <= 1'b0;
      end else begin
        match <= match_next;
      end
    end

    assign match_out[entry] = match;
  end

endmodule
