// -----------------------------------------------------------------------------
// reset_enable_map.v: synchronous resets folded into flop enables
// -----------------------------------------------------------------------------

// Yosys clockgate takes only flops whose enable is the sole condition, so a
// reset beside an enable is moved into D and the enable.

module \$_SDFFE_PN0P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & R), .C(C), .E(E | ~R), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | ~R), .C(C), .E(E | ~R), .Q(Q));
endmodule

module \$_SDFFE_PP0P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~R), .C(C), .E(E | R), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | R), .C(C), .E(E | R), .Q(Q));
endmodule

// The CE forms reset only while enabled.

module \$_SDFFCE_PN0P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & R), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFCE_PN1P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | ~R), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFCE_PP0P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D & ~R), .C(C), .E(E), .Q(Q));
endmodule

module \$_SDFFCE_PP1P_ (input D, input C, input R, input E, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.D(D | R), .C(C), .E(E), .Q(Q));
endmodule
