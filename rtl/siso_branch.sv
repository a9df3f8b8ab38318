// Branch metrics of one step

module siso_branch (
  input  logic [31:0]     step_word,
  output logic [7:0][8:0] branch
);

  logic signed [7:0] sum_01;
  logic signed [7:0] sum_10;
  logic signed [8:0] sum_11;
  logic signed [6:0] parity;

  // Unpack the step word
  assign sum_01 = step_word[7:0];
  assign sum_10 = step_word[15:8];
  assign sum_11 = step_word[24:16];
  assign parity = step_word[31:25];

  // Index 2z+p, G(z,0) is the systematic part and G(z,1) adds the parity
  assign branch[0] = '0;
  assign branch[1] = 9'(parity);
  assign branch[2] = 9'(sum_01);
  assign branch[3] = 9'(sum_01) + 9'(parity);
  assign branch[4] = 9'(sum_10);
  assign branch[5] = 9'(sum_10) + 9'(parity);
  assign branch[6] = sum_11;
  assign branch[7] = sum_11 + 9'(parity);

endmodule
