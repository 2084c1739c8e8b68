// Kept tie-low cell

module tie_low (
  output logic low
);

  (* keep *) TIELOx1_ASAP7_75t_R u_tie (
    .L (low)
  );

endmodule
