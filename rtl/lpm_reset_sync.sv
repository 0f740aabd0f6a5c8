module lpm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic catch_first;
  logic catch_second;
  logic release_first;
  logic release_second;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      catch_first <= 1'b0;
      catch_second <= 1'b0;
    end else begin
      catch_first <= 1'b1;
      catch_second <= catch_first;
    end
  end

  // The reset is retimed through two plain flops, so both of its edges reach the synchronous
  // reset inputs of the domain as timed paths.
  always_ff @(posedge clk) begin
    release_first <= catch_second;
    release_second <= release_first;
  end

  assign rst_n_out = release_second;

endmodule
