`timescale 1ns / 1ps

// Scan flops with 100 ps from clock to Q, which stand in for the kit's
// zero-delay models in this simulation only. Behind a clock tree the kit's
// models let a flop see its neighbour's new value on the same edge.

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 SCE ? SCD : D;
    end
  end
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 D;
    end
  end
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 D;
    end
  end
endmodule
