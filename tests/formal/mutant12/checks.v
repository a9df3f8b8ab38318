// Mutant 12 sweep-end checks

module sweep_checks (
  input rst_n,
  input same_end,
  input early_end,
  input saturated
);

  // Start in the first cycle of the first reset
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Helper invariant, proved with the property
  always @* begin
    assert (saturated);
  end

`ifdef SAME_END
  // Claim that the two sweep ends never differ
  always @* begin
    assert (same_end);
  end
`else
  // The two sweep ends differ only where the original ends early
  always @* begin
    assert (same_end || early_end);
  end
`endif

endmodule
