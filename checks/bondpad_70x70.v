// the kit has no model of its bond pad, which carries no logic
module bondpad_70x70 (
  inout pad
);
endmodule
