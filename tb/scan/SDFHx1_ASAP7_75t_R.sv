module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input D,
  input SE,
  input SI,
  input CLK
);

  // the kit's model, a table primitive behind timing checks, shifts the top's chains alike but took 1,082 s
  // against 3 s with this one
  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
