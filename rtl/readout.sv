// ============================================================================
// readout.sv : fit record stream to the readout serializer
// ============================================================================

module readout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_first,
  output logic        out_ready,

  output logic        readout_valid,
  output logic [31:0] readout_data,
  output logic        readout_last,
  input  logic        readout_ready
);

  logic       take;
  logic [1:0] position;
  logic [1:0] position_taken;

  assign out_ready      = ~readout_valid | readout_ready;
  assign take           = out_valid & out_ready;
  assign position_taken = out_first ? 2'd0 : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last  <= 1'b0;
      position      <= 2'd0;
    end else begin
      if (take) begin
        readout_valid <= 1'b1;
        readout_last  <= position_taken == 2'd3;
        position      <= position_taken + 1'b1;
      end else if (readout_ready) begin
        readout_valid <= 1'b0;
      end
    end
  end

  // Output data
  always_ff @(posedge clk) begin
    if (take) begin
      readout_data <= out_data;
    end
  end

endmodule
