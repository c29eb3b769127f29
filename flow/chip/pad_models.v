// ============================================================================
// pad_models.v
// Models of the pad cells as the chip uses them
// ============================================================================

// The kit's models take every pad pin as inout, which a simulator refuses
// where the pad wrappers drive or read it one way; these give the direction
// in which the chip uses each pad.

module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule
