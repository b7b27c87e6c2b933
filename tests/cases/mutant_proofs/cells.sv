// Models for the mutant proofs (tools/mutant_proofs.py), written for them.

// The kit's clock gate: a latch open while the clock is low, and an AND.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// The slice's register file, with its read data left free: the proved registers do not read it.
module hpm_sram_64x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);
  (* anyseq *) logic [63:0] free_data;
  assign rd_data = free_data;
endmodule
