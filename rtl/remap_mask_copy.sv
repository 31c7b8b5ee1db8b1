// One copy of the failed-plane mask, loaded from the engine's input register.
//
// The engine keeps a copy beside each bank pair and one at the centre. The
// copies are equal registers with equal inputs, and synthesis merges equal
// registers: inline, the five copies became one register whose net crossed
// the whole engine. Each copy is therefore a module of its own, which
// synthesis keeps, so that each copy stays a register of its own in the
// netlist and the placer puts it beside its loads.
(* keep_hierarchy *)
module remap_mask_copy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] mask_input,
  output logic [3:0] mask
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 4'd0;
    end else begin
      mask <= mask_input;
    end
  end

endmodule
