// Revision number of the release, one tie cell of the kit a bit, behind a wrapper like the
// clock gate's. Each bit is a net of its own, driven by its own cell, so that a metal-only
// change can set any bit by wiring its net to a tie cell of the other value; a constant in the
// read logic could only change in the base layers. The cells carry dont_touch, so that
// synthesis keeps them and folds no constant into the readers.
// Release 2.1 reads 3 (8'b0000_0011); release 2.0 read 2, release 1.2 read 1 and releases 1.0
// and 1.1 read 0.
module revision_ties (
  output logic [7:0] revision
);

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_bit0 (.H(revision[0]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_bit1 (.H(revision[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit2 (.L(revision[2]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit3 (.L(revision[3]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit4 (.L(revision[4]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit5 (.L(revision[5]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit6 (.L(revision[6]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_bit7 (.L(revision[7]));

endmodule
