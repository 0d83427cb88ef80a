// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv    Simulation model, two-clock 128x64 register file
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;

  // ===========================================================================
  // Collision window
  // ===========================================================================

  // A word is unstable from its write edge to the next falling edge of wclk,
  // and a read holds its address from its edge to the next falling edge of
  // rclk. A read and a write of one address that overlap give X read data.
  // The open flags are two-state and use blocking assignments, so that edges
  // in one time step see each other whichever process runs first. The
  // corruption of a read only ends with the next read's own update, so a flop
  // that samples the output on that edge still takes the X.
  bit         write_open;
  logic [6:0] write_open_addr;
  bit         read_open;
  logic [6:0] read_open_addr;
  bit         corrupt_toggle;
  bit         corrupt_seen;

  // ===========================================================================
  // Write port
  // ===========================================================================

  always @(wclk) begin
    if (wclk === 1'b1 && wen_in !== 1'b0) begin
      if ($isunknown(wen_in) || $isunknown(waddr_in)) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      write_open      = 1'b1;
      write_open_addr = waddr_in;
      if (read_open && (read_open_addr == waddr_in || $isunknown(waddr_in))) begin
        corrupt_toggle = ~corrupt_toggle;
      end
    end else if (wclk === 1'b0) begin
      write_open = 1'b0;
    end
  end

  // ===========================================================================
  // Read port
  // ===========================================================================

  always @(rclk) begin
    if (rclk === 1'b1) begin
      corrupt_seen <= corrupt_toggle;
      if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
        read_open      = 1'b1;
        read_open_addr = raddr_in;
        if (write_open && write_open_addr == raddr_in) begin
          read_word <= 'x;
        end else begin
          read_word <= memory[raddr_in];
        end
      end else begin
        read_word <= 'x;
      end
    end else if (rclk === 1'b0) begin
      read_open = 1'b0;
    end
  end

  assign rdata_out = (corrupt_toggle != corrupt_seen) ? 'x : read_word;

endmodule
