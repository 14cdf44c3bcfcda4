// Sub-pixel fit mutant 7 equivalence

module subpixel_fit_m7_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [28:0] m_minus,
  input  logic [28:0] m_center,
  input  logic [28:0] m_plus
);

  localparam int WIDTH = 29;

  logic              ready_original;
  logic signed [4:0] fraction_original;
  logic              ready_mutant;
  logic signed [4:0] fraction_mutant;

  subpixel_fit #(
    .WIDTH (WIDTH)
  ) original (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .m_minus  (m_minus),
    .m_center (m_center),
    .m_plus   (m_plus),
    .ready    (ready_original),
    .fraction (fraction_original)
  );

  subpixel_fit_mutant #(
    .WIDTH (WIDTH)
  ) mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .m_minus  (m_minus),
    .m_center (m_center),
    .m_plus   (m_plus),
    .ready    (ready_mutant),
    .fraction (fraction_mutant)
  );

  // Mark the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Start in reset
  always_comb
    if (first) begin
      assume (!rst_n);
      assume (original.work == mutant.work && original.den == mutant.den);
      assume (original.quotient == mutant.quotient && original.negative == mutant.negative);
    end

  // Compare the registers that the change leaves alone
  always_comb begin
    assert (original.phase == mutant.phase);
    assert (original.work == mutant.work);
    assert (original.den == mutant.den);
    assert (original.quotient == mutant.quotient);
  end

  // Compare the outputs as the correlator reads them
  // The sign register differs between the phase 1 and phase 3 loads, and
  // fraction with it. The correlator takes fraction only while ready is high.
  always_comb begin
    assert (ready_mutant == ready_original);
    if (ready_original)
      assert (fraction_mutant == fraction_original);
  end

endmodule
