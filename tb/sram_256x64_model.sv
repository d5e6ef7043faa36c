`timescale 1ns / 1ps

// The kit's function of the 256x64 macro, with the access rules of the engine's memories checked at every
// clock edge. A broken rule ends the run with $fatal, because the bench cannot see inside the design.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] words [256];
  logic [63:0] read_word;

  assign A_DOUT = read_word;

  // a write with A_REN high also reads the written word, as the kit's model does
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b0) begin
      $fatal(1, "macro clocked without an access");
    end
    if (A_MEN === 1'b1) begin
      if (A_WEN === 1'b1 && A_REN === 1'b1) begin
        $fatal(1, "read enable high during the write to word %h", A_ADDR);
      end
      if (A_WEN === 1'b0 && A_REN === 1'b0) begin
        $fatal(1, "access at word %h neither reads nor writes", A_ADDR);
      end
      if (A_DLY !== 1'b1 || {A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM} !== '0) begin
        $fatal(1, "A_DLY or a BIST pin is not at its tie-off");
      end
    end

    if (A_MEN && A_WEN) begin
      words[A_ADDR] <= (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) read_word <= (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      read_word <= words[A_ADDR];
    end
  end

endmodule
