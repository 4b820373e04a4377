// Test mode buffer

module dcs_test_buf (
  input  a,
  output y
);

  // Keep a named cell so the constraints can find its output pin
  BUFx2_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule
