// ============================================================================
// bondpad_70x70.v
// Model of the bond pad, which is metal alone
// ============================================================================
module bondpad_70x70 (
  input wire pad
);
endmodule
