// -----------------------------------------------------------------------------
// fakeram7_128x64.sv    Simulation model, single-port 128x64 SRAM
// -----------------------------------------------------------------------------

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Read data is valid only in the cycle after a read. Write and idle cycles
  // leave it unknown, so that no user can depend on it being held.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
