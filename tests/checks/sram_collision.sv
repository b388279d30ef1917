// ============================================================================
// sram_collision.sv : two-port SRAM port collision monitor
// ============================================================================

// The kit's model returns the old word when one port reads an address that
// the other port writes at the same edge, while the macro itself has no
// conflict handling. The benches bind this monitor into both wrappers and
// stop at the first such edge.
module sram_collision #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    write_clk,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic                    read_clk,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address
);

  realtime                 write_time = -1.0;
  logic                    write_taken = 1'b0;
  logic [ADDRESS_BITS-1:0] write_word = '0;
  realtime                 read_time = -2.0;
  logic                    read_taken = 1'b0;
  logic [ADDRESS_BITS-1:0] read_word = '0;

  // Port access at each edge
  always @(posedge write_clk) begin
    write_time  <= $realtime;
    write_taken <= write_enable;
    write_word  <= write_address;
  end

  always @(posedge read_clk) begin
    read_time  <= $realtime;
    read_taken <= read_enable;
    read_word  <= read_address;
  end

  // The records are compared once both edges of a time step have updated
  // them, so the order in which the two clocks are evaluated does not matter.
  // Edges of unrelated clocks are judged only where they coincide.
  always @(write_time or write_taken or write_word or read_time or read_taken or read_word) begin
    if (write_taken && read_taken && write_word == read_word && write_time == read_time) begin
      $fatal(1, "SRAM COLLISION %m: address %0d read and written at the edge at %0.3f ns", read_word,
             read_time);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Both two-port wrappers
// ----------------------------------------------------------------------------
bind ipm_sram_2p512x32 sram_collision #(
  .ADDRESS_BITS (9)
) collision (
  .write_clk     (clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_clk      (clk),
  .read_enable   (read_enable),
  .read_address  (read_address)
);

bind ipm_sram_2p256x32 sram_collision #(
  .ADDRESS_BITS (8)
) collision (
  .write_clk     (write_clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_clk      (read_clk),
  .read_enable   (read_enable),
  .read_address  (read_address)
);
