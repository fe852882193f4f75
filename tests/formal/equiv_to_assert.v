module \$equiv (A, B, Y);
  input  A;
  input  B;
  output Y;

  assign Y = A;

  always @* assert (A == B);
endmodule
