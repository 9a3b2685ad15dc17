// Zero-delay models of the partition's sequential cells, after their Liberty functions

// The kit's UDP models update their outputs in the same time step as the
// clock tree, so a flop a few clock buffers deeper can take its neighbour's
// new value. The flop updates below are nonblocking to keep every stage apart.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

// Larger scan flops, which B0's transition repair may choose for a flop that
// drives a long net (the B0 top has nine SDFHx2)
module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  SDFHx1_ASAP7_75t_R flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Larger clock gates, which the repair stage may use on a slow gated clock
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
