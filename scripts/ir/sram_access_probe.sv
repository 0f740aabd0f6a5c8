module sram_access_probe #(
  parameter string PORT = "access"
) (
  input logic clk,
  input logic enable
);

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      $display("SRAM_ACCESS %m %s %0.3f", PORT, $realtime);
    end
  end

endmodule

// bound into the SRAM models, so the bench stays as it is
bind fakeram_256x64 sram_access_probe #(.PORT("access")) u_access_probe (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 sram_access_probe #(.PORT("read")) u_read_probe (.clk(rclk), .enable(ren_in));
bind fakeregfile_128x64 sram_access_probe #(.PORT("write")) u_write_probe (.clk(wclk), .enable(wen_in));
