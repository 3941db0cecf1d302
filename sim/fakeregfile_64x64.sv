// Register file macro, simulation model

// The read rule for the coming edge, which the top's bench sets from its
// ports (Louvar-CPR plan, Pipeline: a register file is read only at edge
// k + 27 of a word accepted at edge k), and the counts of the models'
// checks against it. Nothing is checked until a bench arms it.
package fakeregfile_64x64_reads;
  bit armed = 0;
  bit allowed = 0;
  bit required = 0;
  int instances = 0;
  int checks = 0;
  int reads = 0;
  int wrong = 0;
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, holding the data otherwise
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // read enable against the bench's rule, at each falling edge of the read
  // clock, when it holds the level that the next rising edge takes
  initial fakeregfile_64x64_reads::instances++;
  always @(negedge rclk) begin
    if (fakeregfile_64x64_reads::armed) begin
      fakeregfile_64x64_reads::checks++;
      if (ren_in === 1'b1)
        fakeregfile_64x64_reads::reads++;
      if (ren_in === 1'b1 ? !fakeregfile_64x64_reads::allowed
                          : (fakeregfile_64x64_reads::required || ren_in !== 1'b0)) begin
        fakeregfile_64x64_reads::wrong++;
        if (fakeregfile_64x64_reads::wrong <= 10)
          $error("%m: read enable %b, %s", ren_in,
                 fakeregfile_64x64_reads::allowed ? "a valid word's read falls at the next edge"
                                                  : "no valid word's read falls at the next edge");
      end
    end
  end

endmodule
