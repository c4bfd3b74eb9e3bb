// Kept buffer wrapper

module keep_buffer (
  input  logic data_in,
  output logic data_out
);

  BUFx2_ASAP7_75t_R u_cell (
    .A (data_in),
    .Y (data_out)
  );

endmodule
