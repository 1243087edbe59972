// Simulation model of the fakeram_256x64 macro, never synthesized
module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The macro powers up with arbitrary content. A four-state run starts it unknown, or with
  // +sram_random_power_up holding random words, as the silicon does.
  initial begin
    if ($test$plusargs("sram_random_power_up")) begin
      foreach (memory[word]) begin
        memory[word] = {$urandom, $urandom};
      end
    end
  end

  // A write cycle also reads, and returns the word as it was before the write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
