module lpm_tile_entries #(
  parameter int ENTRIES = 64
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     update_write,
  input  logic [5:0]               update_entry,
  input  logic [1:0]               update_field,
  input  logic [31:0]              update_data,
  output logic [ENTRIES-1:0][31:0] value,
  output logic [ENTRIES-1:0][31:0] mask,
  output logic [ENTRIES-1:0]       valid,
  output logic [31:0]              rbk_data
);

  localparam logic [1:0] FIELD_VALUE = 2'd0;
  localparam logic [1:0] FIELD_MASK = 2'd1;
  localparam logic [1:0] FIELD_CONTROL = 2'd2;

  // a write that meets the reset is dropped
  logic write;

  assign write = update_write & ~reset;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : store
    logic        selected;
    logic        value_enable;
    logic        mask_enable;
    logic        valid_enable;
    logic        value_clk;
    logic        mask_clk;
    logic        valid_clk;
    logic [31:0] value_word;
    logic [31:0] mask_word;
    logic        valid_bit;

    // write decode
    assign selected = write & (update_entry == 6'(entry));
    assign value_enable = selected & (update_field == FIELD_VALUE);
    assign mask_enable = selected & (update_field == FIELD_MASK);
    assign valid_enable = (selected & (update_field == FIELD_CONTROL)) | reset;

    lpm_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (value_enable),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    lpm_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    lpm_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (valid_enable),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge value_clk) begin
      value_word <= update_data;
    end

    always_ff @(posedge mask_clk) begin
      mask_word <= update_data;
    end

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= update_data[0];
      end
    end

    assign value[entry] = value_word;
    assign mask[entry] = mask_word;
    assign valid[entry] = valid_bit;
  end

  // read-back
  logic [31:0] readback;

  always_comb begin
    readback = '0;
    if (32'(update_entry) < ENTRIES) begin
      case (update_field)
        FIELD_VALUE: readback = value[update_entry];
        FIELD_MASK: readback = mask[update_entry];
        FIELD_CONTROL: readback = {31'd0, valid[update_entry]};
        default: readback = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    rbk_data <= readback;
  end

endmodule
