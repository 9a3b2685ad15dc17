// Zero-delay models of the top's plain flops, after their Liberty functions

// Synchronizer first stages
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) begin
    QN <= !D;
  end
endmodule

// Larger sizes that the top's repair may choose
module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;

  DFFHQNx1_ASAP7_75t_R flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;

  DFFHQNx1_ASAP7_75t_R flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// Reset synchronizer, where set wins over reset as in the Liberty function
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end
endmodule
